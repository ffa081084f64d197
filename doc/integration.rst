Harbinger-OAU integration notes
===============================

Harbinger-OAU is hardened once as one flat block, ``harbinger_oau``, and the
chip places eight copies of it, one in each shader engine. The block is
259.416 x 132.030 um, with its origin at the lower-left corner and the core
2.16 um inside every edge. The beat bus and the L2 write face the shader
engine along the long south edge, the register ring leaves from the west end
of the north edge, and clocks, resets and scan enter on the west edge. These
notes give what the shader engine and the chip must provide around it. What
is seen at the ports and registers is in the Harbinger-OAU interface
description.

These notes belong to release 1.1 (commit ``771b55f``). Its release run,
``make signoff`` from a clean checkout, built the final layout of full run
13 again byte for byte and signed it off (runs/release_1_1.rst), so the
figures that name run 13 are the release's. Release 1.0 (commit
``9f707e3``) had the same RTL, outline, pins, grid and port budgets; what
changed for integration is listed in the release notes. Figures are for
the block in its own orientation.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pitch
     - Pins
     - Extent
   * - South
     - M5
     - 0.240 um (five tracks)
     - 948 (beat bus, wave credit, L2 write)
     - x = 16.092 to 243.372 um
   * - North
     - M5
     - 0.192 um (four tracks)
     - 138 (register ring)
     - x = 2.172 to 28.476 um
   * - West
     - M4
     - 6.048 um
     - 21 (clocks, resets, scan)
     - y = 5.196 to 126.156 um

Each pin is a 0.024 x 0.400 um shape on the die edge. ``flow/pins.tcl``
places the pins on the tracks of the frozen outline in the order of the
pin-order file, so the positions change only when the port list does.

The pin-order file, ``flow/harbinger_oau.pins``, lists every pin with its
edge, west to east on the south and north edges and south to north on the
west edge. ``scripts/pin_order.tcl`` generates it from the port list of
``rtl/harbinger_oau.sv``::

   tclsh scripts/pin_order.tcl rtl/harbinger_oau.sv flow/harbinger_oau.pins

The requirements ask for the south edge in the shader engine's bit order,
written from the neighbour's port list. The project has no such list. The
file therefore gives the order that the block proposes: the beat bus and its
credit west of the L2 write, each port in the order in which the top module
declares it, and each bus from bit 0 up. The shader engine must follow this
order or send its port list, from which the file will be generated again.

.. list-table:: South edge, west to east
   :header-rows: 1

   * - Ports
     - Pins
     - x (um)
   * - ``ab_valid``, ``ab_ready``
     - 2
     - 16.092, 16.332
   * - ``ab_data[0]`` to ``ab_data[255]``
     - 256
     - 16.572 to 77.772
   * - ``ab_wave_seq``, ``ab_draw_seq``, ``ab_prim_seq``, ``ab_buffer``,
       ``ab_count``, ``ab_beat``
     - 55
     - 78.012 to 90.972
   * - ``ab_retire_seq``, ``ab_retire_seq_valid``
     - 9
     - 91.212 to 93.132
   * - ``l2_valid``, ``l2_ready``
     - 2
     - 93.372, 93.612
   * - ``l2_addr[0]`` to ``l2_addr[47]``
     - 48
     - 93.852 to 105.132
   * - ``l2_data[0]`` to ``l2_data[511]``
     - 512
     - 105.372 to 228.012
   * - ``l2_byte_en[0]`` to ``l2_byte_en[63]``
     - 64
     - 228.252 to 243.372

On the north edge the ring input link comes first, then the output link and
``ring_node_id``. ``ring_node_id`` is tied at the chip, and each of the
eight copies gets its own number. On the west edge each chain's
``scan_in`` and ``scan_out`` sit side by side at the height of the band of
flops that the chain covers, ``core_clk``, ``core_rst_n`` and ``scan_en``
lie in the middle (chains 0 to 3 below them), and ``ring_rst_n`` and
``ring_clk`` at the north end beside the ring node.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - West pin
     - Period, ``func``
     - Period, ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - y = 53.580 um
     - 1.25 ns (800 MHz)
     - 10 ns
     - 38 ps
     - 8 ps
   * - ``ring_clk``
     - y = 126.156 um
     - 10 ns
     - 10 ns
     - 300 ps
     - 8 ps

The two clocks are asynchronous. Every signal between them crosses by a
four-phase handshake through two-flop synchronizers, so the chip needs no
phase relation between them. The block is timed with the uncertainties
above, and the jitter of the clocks that the chip delivers must fit within
them.

Each clock's tree is rooted at its west pin. The chip brings the clock to
the pin, and the block's own tree takes it from there to the registers. The
timing models carry the insertion delay of both clocks at each corner, and
the chip balances its tree against them. The figures below are those of
full run 13, measured on its final layout by the clock report of
``make clock-report`` (``scripts/clock_report.tcl``, rise arrivals at the
clock pins measured from the clock port, without derates) and by its
sign-off. Both modes give the same figures.

.. list-table:: Clock insertion in full run 13, in ps
   :header-rows: 1

   * - Figure
     - SS (0.63 V, 100 C)
     - TT (0.7 V, 25 C)
     - FF (0.77 V, 0 C)
   * - ``core_clk`` registers (14,744): min, mean, max
     - 411, 454, 531
     - 309, 350, 417
     - 252, 291, 353
   * - ``core_clk`` SRAM clock pins (8): min, mean, max
     - 343, 357, 370
     - 265, 279, 291
     - 222, 235, 248
   * - ``core_clk`` port registers (961): mean, spread about it
     - 447, +46 / -34
     - 343, +42 / -32
     - 284, +39 / -30
   * - ``ring_clk`` registers (264): min, mean, max
     - 131, 231, 243
     - 97, 170, 180
     - 77, 135, 142
   * - mean arrival that sign-off takes for the port budgets, ``core_clk``
       and ``ring_clk``
     - 448, 227
     - 345, 168
     - 287, 133

The ``core_clk`` tree is built as the specification's Clock tree section
describes: the builder builds the whole tree with its levels balanced, and
a latency trim delays the early leaves so that the port registers sit
within 62.5 ps of their mean. Sign-off reads the widest at 53.8 ps from
the mean at SS (release 1.0: 31.8 ps). It is the first flop of chain 5
(``u_descriptors.group[1].stored_q[4]``), which ``scan_in[5]`` feeds: the
chains are stitched again after the trim, so their end flops lie wherever
the walk down the tree starts and ends, and the trim did not aim them at
the port latency. The beat-bus and L2 registers spread +46 / -34 ps about
their mean at SS by the clock report (release 1.0: +39 / -21 ps); that
widening was not traced. The SRAMs are clocked about 90 ps before the
registers' mean at SS, on purpose (the specification, Clock tree). The
``ring_clk`` tree stays as the builder makes it; level balancing left 11
of its port registers about 100 ps early, which hold repair covers inside
the block.

Resets
------

Both resets are active low and synchronous to their own clock at the pin,
so the chip drives each from a register on that clock, for assertion and
release alike. Either reset may be asserted alone or both together.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Held low during the reset
   * - ``core_rst_n``
     - ``core_clk``
     - 16 ``ring_clk`` cycles (160 ns), which also covers the 16
       ``core_clk`` cycles that it needs
     - ``ab_ready``, ``l2_valid``
   * - ``ring_rst_n``
     - ``ring_clk``
     - 16 ``ring_clk`` cycles
     - ``ring_in_ready``, ``ring_out_valid``

The lengths are the specification's, from its Resets section. No port takes
or offers a transfer in any cycle in which its domain's reset is low,
because the ready and valid outputs above are gated by the reset pin itself
as well as by the registered reset.

A core reset clears every core register and disables every append buffer.
Afterwards ``ab_retire_seq_valid`` and ``ab_ready`` stay low until software
writes the starting wave number into START_SEQ and sets the ingress enable
in CONTROL, both over the register ring. The shader engine's wave numbers
carry on across the block's reset, so the starting number is the next wave
that the shader engine will launch. The shader engine launches no wave while
``ab_retire_seq_valid`` is low, and a beat offered in the first cycle after
the reset is not taken. During a core reset the ring node still forwards
the flits of other nodes and answers requests to its own node with error
responses. A ring access in the first three ``ring_clk`` cycles after
``core_rst_n`` rises can still get an error response, and software repeats
it.

After a ring reset the node serves the first access normally. It raises
``ring_in_ready`` only once the core has no request in progress and no
response pending.

Port timing budgets
-------------------

The budgets below are the time left outside the block, taken against the
mean clock arrival at the block's registers, not against the clock pin.
When the chip's tree brings the neighbour's registers to that same arrival,
the neighbour has exactly these budgets. Against the clock pin, add the
mean arrival (448 ps for ``core_clk`` at SS in run 13). The constraints of
both modes carry them (``constraints/harbinger_oau.sdc``). The block's
integration constraints in the hand-off views refer them to a register near
the mean arrival, which only a top with the block's netlist can find. The
constraints for a top with the models only add that register's clock
arrival at their corner instead. It is measured from the clock pin itself,
without the ``BUFx4_ASAP7_75t_L`` that the constraints put on every input,
because the models' arcs start there too. At SS this takes about 40 ps off
the arrival. For example, the register's late arrival from the pin at SS is
435 ps, so the beat bus's max input delay of 560 ps becomes 995 ps in
``harbinger_oau_func_SS.top.sdc``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Direction
     - Max outside (ps)
     - Min (ps)
   * - ``ab_valid``, ``ab_data``, ``ab_wave_seq``, ``ab_draw_seq``,
       ``ab_prim_seq``, ``ab_buffer``, ``ab_count``, ``ab_beat``
     - ``core_clk``
     - in
     - 560
     - 0
   * - ``ab_ready``, ``ab_retire_seq``, ``ab_retire_seq_valid``
     - ``core_clk``
     - out
     - 500
     - 0
   * - ``l2_ready``
     - ``core_clk``
     - in
     - 500
     - 0
   * - ``l2_valid``, ``l2_addr``, ``l2_data``, ``l2_byte_en``
     - ``core_clk``
     - out
     - 625
     - 0
   * - ``ring_in_valid``, ``ring_in_flit``, ``ring_out_ready``,
       ``ring_node_id``
     - ``ring_clk``
     - in
     - 4,000
     - 0
   * - ``ring_in_ready``, ``ring_out_valid``, ``ring_out_flit``
     - ``ring_clk``
     - out
     - 4,000
     - 0
   * - ``core_rst_n``, ``scan_en``, ``scan_in[6:0]``
     - ``core_clk``
     - in
     - 250
     - 0
   * - ``scan_out[6:0]``
     - ``core_clk``
     - out
     - 250
     - 0
   * - ``ring_rst_n``, ``scan_in[7]``
     - ``ring_clk``
     - in
     - 4,000
     - 0
   * - ``scan_out[7]``
     - ``ring_clk``
     - out
     - 4,000
     - 0

The beat bus, L2 write, ready and ring budgets are the specification's. It
gives none for the resets and scan, so the constraints give the core side a
fifth of the core period (250 ps), because ``core_rst_n`` also gates
``ab_ready`` and ``l2_valid`` on their way out, and the ring side the ring
budget. ``scan_en`` reaches both domains but has the core side's budget
only: its paths to the ring chain and the ring node's clock gates are a
crossing, bound like every path from ``core_clk`` to ``ring_clk`` to
1.25 ns, here counted from the mean ``core_clk`` arrival at the registers
(the reference of its input delay) with the 250 ps budget in it, and with
no hold check. A budget against ``ring_clk`` as well would put its 4 ns input
delay on the paths to the core registers, which that bound cannot meet.
The same budgets apply in the ``shift`` mode, where ``scan_en`` changes
and is timed. Every input is assumed to be driven by
a ``BUFx4_ASAP7_75t_L`` and every output to see 2 fF. A weaker driver or a
larger load at the top must be timed again with the models.

Hold at the top
---------------

Hold read in a top comes out 4 to 6 ps worse than in the block alone. The
block therefore keeps at least 10 ps of hold slack at every endpoint, at SS,
TT and FF and in both modes, on its own extracted parasitics, which leaves
the top at least 4 ps. This is a goal of release 1.1 that sign-off checks
(``hold_slack_ns`` at least 0.010). In full run 13 the worst hold slack is
+38.7 ps at SS, +22.9 ps at TT and +14.3 ps at FF, the same in both modes
(release 1.0: +18.1, +11.6 and +2.6 ps). The worst FF path is a scan
hop between descriptor registers under two clock gate clones
(``u_descriptors.slot_draw[763]`` to the scan input of ``slot_draw[816]``,
runs/paths_release_1_1.rst). The worst SRAM write pin
at FF has +14.7 ps (``u_store.wdata_q[278]`` to ``wd_in[22]`` of bank 1,
slice 0), and the pin that limited release 1.0 (``wd_in[49]`` of bank 0,
slice 1) has +27.3 ps. Figures through an SRAM pin are estimates, because
the SRAM has a typical view only, so the chip should still check hold at FF
with flat timing of the block's netlist and SPEF, not with the models
alone.

Scan
----

Scan is stitched twice. After placement, chains 0 to 6 share the
``core_clk`` flops in horizontal bands of equal count and chain 7 takes the
``ring_clk`` flops, so no chain crosses a clock, and the port buffers are
added to both ends. Once the clock tree is built, the flops between the
ends are stitched again in the order of a walk down the tree, so that most
hops join two flops of one leaf (the specification, Scan order). The
chains keep their lengths and their port buffers, and a chain's two ends
then lie wherever its first and last leaf are, joined to the west-edge pins
by buffered wires. The clock tree stage writes the final chain list to
``build/route/scan_chains.txt``, with every flop by chain and position (the
placement stage's list in ``build/pnr`` is only the first stitch). The
table gives the chains of release 1.1.

.. list-table:: Chains in release 1.1
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Cell before ``scan_out``
   * - 0, 1, 2, 4, 5
     - ``core_clk``
     - 2,106
     - buffer
   * - 3, 6
     - ``core_clk``
     - 2,107
     - inverter
   * - 7
     - ``ring_clk``
     - 264
     - buffer

On the final layout of full run 13 the hops from one flop's output to the
next flop's scan input add up to 72,967 um (release 1.0: 56,067 um), since
a leaf's flops lie in a cluster rather than a row, and 13,418 of the 15,000
hops join two flops of one leaf. None of them has less than 10 ps of hold
at FF (release 1.0: 232), and 452 hold buffers serve only scan inputs
(release 1.0: 6,665), by ``make scan-hops`` and ``make cells``.

The scan flops (SDFH) have only an inverted output, so every stage of a
chain inverts. A flop at an odd position holds the complement of the bit
shifted in, and the chain list marks it ``inverted``. The cell before
``scan_out`` restores the polarity, a buffer after an even number of flops
and an inverter after an odd one, so ``scan_out`` returns the bits in the
order and polarity in which they were shifted in.

In the ``shift`` mode both clocks run at 10 ns and ``scan_en`` is free, so
shift (``scan_en`` high), capture (low) and ``scan_en``'s own paths to
every SE pin and clock gate test enable are timed at the slow and fast
corners. ``scan_en`` drives the test enable of every clock gate as well, so
the gated registers shift. The constraints have no other test mode; the
``func`` mode holds ``scan_en`` at 0.

``make scan-en-settle`` gives the tester the window around each clock's
edge at its port in which ``scan_en`` must not change, measured with the
budget taken out, and fails if any SE pin or test enable has no timed path
from ``scan_en``. On the final layout of full run 18 it reached all 16,150:

.. list-table:: ``scan_en`` settle window, full run 18
   :header-rows: 1

   * - Clock edge at the port
     - Corner
     - Stable from, before the edge
     - Stable until, after the edge
     - SE pins and test enables
   * - ``core_clk``
     - SS
     - 2,825 ps
     - 310 ps
     - 15,870
   * - ``core_clk``
     - FF
     - 2,139 ps
     - 206 ps
     - 15,870
   * - ``ring_clk``
     - SS
     - 517 ps
     - none (may change up to 29 ps before the edge)
     - 280
   * - ``ring_clk``
     - FF
     - 448 ps
     - none (may change up to 19 ps before the edge)
     - 280

``scan_en`` reaches the core registers through a chain of buffers that the
electrical repair built, which sets the first column for ``core_clk``; the
ring registers and the ring node's clock gates hang on a branch of their
own from the port buffer (a trunk and five leaf buffers). The second column
follows each clock's insertion delay.

Power
-----

The block's grid ends on M7 straps, and the chip must land bump pads of
each rail on them, 16 um square on a 50 um pitch for each rail, in the
pattern with which the block was analysed. Both rails share three pad rows,
centred on the core height. The VDD columns are centred on the core width
and the VSS columns lie half a pitch east of them. In the block's
coordinates the pad centres are:

.. list-table::
   :header-rows: 1

   * - Rail
     - Columns, x (um)
     - Rows, y (um)
     - Pads
   * - VDD
     - 4.708, 54.708, 104.708, 154.708, 204.708, 254.708
     - 16.015, 66.015, 116.015
     - 18
   * - VSS
     - 29.708, 79.708, 129.708, 179.708, 229.708
     - 16.015, 66.015, 116.015
     - 15

``flow/ir_floorplan.tcl`` derives these from the frozen core. The outer
rows lie 13.855 um inside the core's south and north edges, and the top row
crosses the SRAM strip along the north edge, which draws most of the
current. VSS has five columns, the outer ones 27.5 um inside the core's east
and west edges. ``make ir-floorplan`` writes the list to
``build/pnr/ir_floorplan.pads``. Sign-off feeds each rail only at points on
its M7 straps under these pads (committed in
``signoff/harbinger_oau.sources.toml``), so a chip that feeds the block
elsewhere must have the drop analysed again.

In run 13 the block drew 45.99 mW at the typical corner (0.7 V) with the
sustained workload of the testbench, which is 65.7 mA on each rail. That is
3.7 mA a pad on VDD and 4.4 mA a pad on VSS on average. The eight SRAMs
take 25.1 mW of it, an estimate, since the macro has a typical model only.

.. list-table:: Static drop of the block
   :header-rows: 1

   * - Analysis
     - Load
     - VDD
     - VSS
   * - floorplan analysis of the grid (the specification's Power grid
       section), unchanged since release 1.0
     - 0.63 V, each SRAM at 3 mW, logic at 1.2 W/mm2
     - 1.61% (10.1 mV)
     - 2.11% (13.3 mV)
   * - full run 13 sign-off
     - 0.7 V, the workload's own power (45.99 mW)
     - 1.47% (10.3 mV)
     - 1.29% (9.1 mV)

Both rows are of the same grid, the one with two-cut rail via stacks. The
floorplan analysis takes the larger load (53.1 mW at 0.63 V, against the
workload's 45.99 mW at 0.7 V), so it gives the larger drop on both rails.

The block's drop and the drop of the chip's grid up to the bumps add, and
the specification's 2.5% per rail holds for their sum. The block keeps its
own drop within the floorplan figures above, the larger on each rail. The
chip's grid must keep the drop at the bumps within the rest of 2.5%, which
is 0.89% on VDD (5.6 mV of 0.63 V) and 0.39% on VSS (2.5 mV). Note that
this leaves the chip little on VSS. The block has little room to lower its
own share, because in run 13 its straps already take 19.5% of the M6 tracks
and 18.8% of the M7 tracks against the specification's 20%.

Routing over the block
----------------------

Nothing of the chip routes over the block. Its signals use M2 to M6 and its
grid M1, M2, M6 and M7, and the stack ends at M7, so no layer is free above
it. The abstract LEF obstructs M1 to M7 over the whole outline, except for a
window of one spacing around each pin. A route across the block needs the
chip team's agreement with the block team, and the obstructions of its
layers are then opened in ``flow/views.tcl``.

Stated limits
-------------

The block sustains one beat per cycle while the aligner needs at most one
L2 write per beat (1.000 beats per cycle in run 13's workload). Small waves
that alternate between buffers need up to two writes a beat, and the rate
then falls below one beat per cycle, towards one half, as the
specification's Throughput section states. Consecutive waves of one draw
share a buffer, so this happens only when buffers change wave by wave. The
sustained rate can never pass beats over L2 writes, one write a cycle:

.. list-table:: Small waves alternating between buffers: ceilings from the writes each case needs
   :header-rows: 1

   * - Case
     - Writes per beat
     - Beats per cycle, at most
   * - one-beat waves of eight records, alternating between two buffers
       whose counters start at word 4
     - 12 for 8
     - 0.667 (2/3)
   * - seven-record waves, each to the next of eight or sixteen buffers
     - 22 for 16
     - 0.727 (8/11)

The testbench's ``alternate`` run reports a rate over a window of waves
inside each case; that window is not the sustained rate and can read above
these ceilings.

Signals route on M2 to M6, inside the specification's M2 to M7, and M7
carries only the grid. With M7 as the top signal layer, the router stops in
track assignment. It takes the kit's Pad layer, which lies directly above
M7 once V7 to V9 are removed, as the next layer up and finds no via to it
(``runs/m7_track_assignment.rst``). When M7 was allowed, global routing put
6.7% of its capacity to use, so the signals lose little without it.

Hand-off views
--------------

``make views`` writes the views to ``build/views`` from the finished block,
and ``make views-update`` copies the committed ones into ``views/``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Committed in ``views/``
   * - abstract
     - ``harbinger_oau.lef``
     - yes
   * - timing model of each corner (SS, TT, FF), functional mode
     - ``harbinger_oau_SS.lib``, ``harbinger_oau_TT.lib``,
       ``harbinger_oau_FF.lib``, and an ``_early.lib`` of each
     - yes
   * - constraints of each mode, for the block with its netlist and SPEF
     - ``harbinger_oau_func.sdc``, ``harbinger_oau_shift.sdc``
     - yes
   * - constraints of each mode and corner, for a top with the models only
     - ``harbinger_oau_func_SS.top.sdc``, ``harbinger_oau_func_TT.top.sdc``,
       ``harbinger_oau_func_FF.top.sdc``, and the same three for ``shift``
     - yes
   * - pin order
     - ``harbinger_oau.pins``
     - yes
   * - netlists
     - ``harbinger_oau.v``, and ``harbinger_oau_physical.v`` with taps,
       fillers and supply pins
     - no
   * - parasitics of each corner
     - ``harbinger_oau_SS.spef``, ``harbinger_oau_TT.spef``,
       ``harbinger_oau_FF.spef``
     - no
   * - layout
     - ``build/route/6_final.gds`` (``make finish``)
     - no

Each clock-to-output arc comes with its late arrival in the corner's model
and its early arrival in the ``_early`` model, which the top reads for its
min analysis (``read_liberty -min``). The models carry no on-chip variation
and no SRAM derate, and the top applies its own. The SRAM has a typical
model only, so every figure through it is an estimate. The kit has one set
of extraction rules, and the three SPEF files hold the same extraction.

The two kinds of constraints serve different tops. Where the chip times the
block flat, with its netlist and SPEF, or the block is timed alone, it reads
``harbinger_oau_func.sdc`` or ``harbinger_oau_shift.sdc``. A shader-engine
top that reads only the models reads the ``.top.sdc`` file of its mode and
of the models' corner, for example ``harbinger_oau_func_FF.top.sdc`` with
``harbinger_oau_FF.lib`` and ``harbinger_oau_FF_early.lib``. Its port delays
are taken against the clock at the block's clock pins, and it names no pin
inside the block. The models already hold their corner's clock insertion in
their arcs, so each file fits the models of its own corner only. Because
the models' setup and hold arcs carry no on-chip variation, a top with the
models reads the inputs' setup and hold more optimistic than the block's
own timing does.
