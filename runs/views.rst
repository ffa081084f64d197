Hand-off views from run 6
=========================

The hand-off views were built with ``make views`` from the finished block of
full run 6 (flow at ``36e0f64``), pointed at a copy of its route folder with
``VIEWS_INPUT``, and checked with ``make check-views``. The committed files
in ``views/`` are this build.

What was built
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Result
   * - abstract
     - 259.416 x 132.030 um, 1,107 signal pins (948 south and 138 north on
       M5, 21 west on M4), VDD and VSS on 40 and 39 M7 straps, 2,412
       obstruction rectangles over M1 to M7
   * - timing models
     - SS, TT and FF, each with a companion library of early
       clock-to-output delays
   * - constraints
     - ``func`` and ``shift``, written with the routed block at SS
   * - netlists
     - without physical cells, and with taps, fillers and supply pins
   * - parasitics
     - one SPEF per corner, all three the same extraction, because the kit
       has one set of extraction rules

Nothing of the shader engine routes over the block, so M1 to M7 are
obstructed everywhere except for a window of one spacing around each pin.
M7 stays 82% obstructed because the supply straps are pins.

How the models were checked
---------------------------

The routed block is timed at each corner with its SPEF and the integration
constraints, leaving out ``set_driving_cell`` and the derates, because the
model generator sets both aside. A wrapper then instantiates the block as a
cell of its model and is timed in OpenSTA with the same port delays, moved
from the reference register to the wrapper's clock ports by that
register's clock arrival in the block. Every data port is compared for
setup and hold (2,198 checks a corner), and the model's clock insertion is
compared with the earliest and latest clock arrival over the block's 14,752
``core_clk`` and 264 ``ring_clk`` register and SRAM clock pins.

Models straight from the generator
----------------------------------

The first models came straight from ``write_timing_model``. Inputs and
clock insertion matched, the outputs did not (SS)::

   slack: SS setup worst difference +18.31 ps at l2_byte_en[33] (block 433.98, model 452.28)
   slack: SS hold  worst difference +32.73 ps at ab_retire_seq[4] (block 302.58, model 335.31)
   CHECK_VIEWS SS: 748 failures

The generator writes one clock-to-output arc per output, from the late
arrival, so a top reads the late delay in hold checks too. The ASAP7 cells
give each input a range of capacitance, so early delays are shorter than
late ones even without derates: the early arrival at ``l2_data[0]`` is
448.9 ps against 476.5 ps late. Its load table also
follows the output's driver alone, which left the long port wires of
``l2_byte_en`` 18 ps short.

We now measure the early and late arrivals of every output on the routed
block, with the 2 fF port loads of the constraints, in a session of their
own. The model's tables are moved to give the late arrival at the top's
load (the port load plus the model pin's capacitance, which OpenSTA adds).
A second library per corner carries the early arrivals and is read with
``read_liberty -min``. Two arcs between the same pins in one cell did not
work, because OpenSTA took the first arc's delays for both. A separate
session is needed because a session that had been timed kept its first
port loads whatever ``set_load`` said later. Paths from the resets arrive
unclocked there and are left out.

Results
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` insertion, model / block (ps)
     - ``ring_clk`` insertion, model / block (ps)
     - Worst setup difference (ps)
     - Worst hold difference (ps)
   * - SS
     - 339.34 to 526.08 / 339.34 to 526.08
     - 128.40 to 146.06 / 128.40 to 146.06
     - +1.17 (``ab_ready``)
     - +4.35 (``ring_in_ready``)
   * - TT
     - 265.16 to 428.44 / 265.16 to 428.44
     - 94.61 to 107.96 / 94.61 to 107.96
     - +1.06 (``ab_ready``)
     - +2.85 (``ring_in_ready``)
   * - FF
     - 221.97 to 371.92 / 221.97 to 371.92
     - 75.41 to 86.45 / 75.41 to 86.45
     - +1.11 (``ab_ready``)
     - -2.05 (``core_rst_n``)

A positive difference means the model shows more slack than the block.
Inputs differ by at most 0.72 ps in setup and 2.05 ps in hold, and the
clocked outputs by less than 0.01 ps. The remaining differences are the
four outputs with a path from a reset, whose reset-to-output arc keeps the
generator's late delay in both libraries, and the reset inputs themselves.
Before and after at SS:

.. list-table::
   :header-rows: 1

   * - SS
     - Generator's model
     - Final models
   * - worst output setup difference
     - +18.31 ps
     - +1.17 ps
   * - worst output hold difference
     - +32.73 ps
     - +4.35 ps
   * - worst input difference
     - 0.65 ps
     - 0.65 ps
   * - checks over 5 ps
     - 748
     - 0

The abstract's pins equal the pin-order file and the RTL ports at every
position along the three edges, and the six libraries have exactly the RTL
ports with their directions. ``make check-views-bad`` exchanges
``ab_data[10]`` and ``ab_data[11]`` in a copy of the abstract, and the check
fails with::

   CHECK_VIEWS FAIL south edge position 12 holds ab_data[11], the pin-order file has ab_data[10]

Not checked
-----------

The comparison leaves out on-chip variation, which the models do not carry.
The SRAM has a typical view only, so figures through it are estimates at
every corner. The models are of the functional mode; the ``shift``
constraints were written but not timed against a model. The abstract was
read by OpenROAD only, not by a top's router. The generator figures before the fix were
taken at SS only. The release run of release 1.0 later built the views
with ``make signoff`` in a clean checkout: they equal the committed files
(sign-off rebuilt 10 of 10), and ``make check-views`` passed at SS, TT and
FF with every port slack within 0.01 ps of the block's. The committed
views now come from full run 13's layout, whose ``make check-views`` passed
at SS, TT and FF. The release run of release 1.1 built the same files from
that layout again (sign-off rebuilt 16 of 16), and its ``make check-views``
passed at SS, TT and FF.
