Static drop at the floorplan
============================

The drop is analysed right after the power grid, before placement
(``make ir-floorplan``, ``flow/ir_floorplan.tcl``). Each SRAM draws 3 mW and
the logic 1.6 W/mm2, hung on the tap cells because nothing else is placed
yet (42.7 mW over the rows). The supply enters at the points under 16 um
bump pads on a 50 um pitch per rail, VSS offset by 25 um in both
directions, with one pad row of each rail inside the SRAM strip.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - M6 / M7 share
   * - M1/M2 rails, M7 straps at 8.1 um, per-SRAM M6 only
     - 8.1%
     - 10.5%
     -
   * - plus M6 straps over logic on their own rails, 4.86 um
     - 6.7%
     - 7.3%
     -
   * - M7 at 7.02 um, M6 over the SRAMs along their pins
     - 8.17%
     - 5.80%
     - 16.1% / 17.3%

The tool's own lines for the last run::

   VDD worst drop 51.5 mV, 8.17% of 0.63 V, over the specification's 2.5%
   VSS worst drop 36.6 mV, 5.80% of 0.63 V, over the specification's 2.5%

Cause. An SRAM that lies under a pad column of its rail drops 2 to 5 mV,
the others 31 to 52 mV. The M6 straps over the SRAMs stop at each macro, so
nothing carries current sideways along the strip from the pad rows, and an
SRAM away from a pad is fed through long M7 straps and the narrow M6 over
the logic. pdngen could not build a continuous M6 run along the strip:
overlapping SRAM halos delete a neighbour's straps, a separate strip grid
does not reach the pins, butting grids drops the pin vias (PDN-0195), and a
region grid did not connect.

Fix. ``flow/pdn.tcl`` now lets pdngen build each SRAM's own M6 straps and
pin vias, then joins every track of them from the west SRAM to the east one
with M6 runs added by odb, with M6 to M7 vias in the channels and gaps.
The pads of both rails share columns centred on the core, so each column
falls over an SRAM pair, and M7 got a VDD strap just inside each core edge.

.. list-table::
   :header-rows: 1

   * - Step
     - VDD
     - VSS
     - M6 / M7 share
     - Worst spot
   * - starting grid (above)
     - 8.17%
     - 5.80%
     - 16.1% / 17.3%
     - SRAMs away from a pad of their rail
   * - M6 joined along the strip, M6 over the ring-node corner
     - 2.61%
     - 2.90%
     - 19.8% / 17.3%
     - rows at the east and west core edges
   * - pads of both rails in shared columns
     - 2.63%
     - 1.57%
     - 19.8% / 17.3%
     - VDD at the east edge, 6 um from an M7 strap
   * - VDD strap at both core edges, SRAM M6 at 6.912 um per pair
     - 2.29%
     - 1.90%
     - 18.1% / 17.7%
     - row ends of the ring-node corner
   * - 39 M7 pairs (final)
     - 1.83%
     - 1.84%
     - 18.2% / 18.1%
     - VDD at (78.8, 131.5) um, VSS at (2.2, 50.8) um

The SRAMs now drop 2.8 to 9.3 mV. Both worst spots are row-end cells,
which the floorplan analysis loads with a tap's share of its row, so they
read on the high side. The analysis ran on the floorplan of the netlist of
``a7a3bb8`` (core 264.49 x 132.30 um). Not yet checked: the grid's DRC
(V6 cut spacing included) and its effect on routing, since no routed run
has used it yet. One analysis run broke because its script was edited while
OpenROAD was still reading it; it was run again unchanged.

On the smaller floorplan of placement 3 (core 255.10 x 127.71 um, netlist
of ``1488805``) the same grid and pad rule give:

.. code-block:: text

   VDD worst drop 19.79 mV, 3.14% of 0.63 V, over the specification's 2.5%, on PHY_EDGE_ROW_9_Right_9 at (257.2, 4.6)
   VSS worst drop 11.95 mV, 1.90% of 0.63 V, within the specification's 2.5%, on PHY_EDGE_ROW_164_Right_164 at (257.2, 46.4)

The pad rows are set from the SRAM strip, and on a core 4.6 um lower the
lowest VDD row lies 46 um above the south edge, so the south-east corner
is fed only through 40 um of M7 strap. Both rails have rows every 50 um but
interleaved by 25 um, so on a core of this height one rail always has a
row missing near one edge: setting the rows from the south edge instead
moved the miss to VSS (VDD 1.62%, VSS 3.18%). The outline is fixed at RTL
freeze, and the pad rows and the outline will be chosen together then.
This stays open in signoff/pending.

Frozen outline
--------------

At RTL freeze the core was fixed at 255.096 x 127.710 um, the outline that
the netlist of ``1488805`` needs at 50% and 2:1. Since a pad row of one
rail always missed an edge when the rails' rows were interleaved, both
rails now share three rows centred on the core height (14 um inside the
south and north edges, the top one across the SRAM strip), and the VSS
columns move half a pitch east of the VDD columns. Run on the grid of
commit ``fec6cfd`` (``make ir-floorplan``):

.. code-block:: text

   VDD worst drop 10.15 mV, 1.61% of 0.63 V, within the specification's 2.5%, on u_store.bank\[0\].slice\[0\].u_sram.u_macro at (83.9, 109.0)
   VSS worst drop 18.79 mV, 2.98% of 0.63 V, over the specification's 2.5%, on PHY_EDGE_ROW_144_Right_144 at (257.2, 41.0)

.. list-table::
   :header-rows: 1

   * - Pads on the frozen core
     - VDD
     - VSS
   * - rows interleaved by 25 um, set from the SRAM strip
     - 3.14%
     - 1.90%
   * - shared rows centred on the core, VSS columns 25 um east
     - 1.61%
     - 2.98%

VSS now has five columns, so its east and west edges lie 27.5 um from the
nearest pad column and their row ends are fed sideways through the thin M6
logic straps (0.288 um). Within 30 um of the east and west edges every
logic strap of both rails was then widened to 0.544 um, which takes M6
from 18.2% to 19.9% of its tracks (M7 stays at 18.8%):

.. code-block:: text

   VDD worst drop 10.15 mV, 1.61% of 0.63 V, within the specification's 2.5%, on u_store.bank\[0\].slice\[0\].u_sram.u_macro at (83.9, 109.0)
   VSS worst drop 15.49 mV, 2.46% of 0.63 V, within the specification's 2.5%, on PHY_EDGE_ROW_144_Right_144 at (257.2, 41.0)

.. list-table::
   :header-rows: 1

   * - Frozen core
     - VDD
     - VSS
     - M6 / M7 share
   * - pad rows interleaved by 25 um, set from the SRAM strip
     - 3.14%
     - 1.90%
     - 18.2% / 18.8%
   * - shared pad rows centred on the core, VSS columns 25 um east
     - 1.61%
     - 2.98%
     - 18.2% / 18.8%
   * - the same, M6 logic straps widened near the east and west edges
     - 1.61%
     - 2.46%
     - 19.9% / 18.8%

Both rails are now within 2.5% at the floorplan, VSS by 0.04 points, and
M6 is 0.1 points inside its share limit, so neither has room left. The
estimate loads the logic at 1.6 W/mm2 on the tap cells, an upper figure;
sign-off computes the drop at the workload's own power on the routed
block. The M7 share on this core is 18.8%, not the 18.1% of the taller
core above.
