First full pass
===============

The first runs of ``make signoff`` on the frozen RTL and outline, from a
clean checkout, with 10 to 14 threads. Slack is in ps at the slow corner in
the functional mode unless a corner is named.

Run 1: clock tree, and a hold repair that did not end
-----------------------------------------------------

Commit ``0c3257d`` was cloned and ``make signoff
THREADS=10`` started. Placement gave +110.8 ps on placement parasitics with
ideal clocks, 17,311 um2 of cells (53%), 80,272 cells.

The clock tree stage took seven minutes. Before the SDC was read again
with the tree's mean arrival, the slack was -124 ps, all of it on port
paths; after it, setup repair found no violation. Hold repair then ran
twice, as planned:

.. code-block:: text

   [INFO RSZ-0046] Found 14778 endpoints with hold violations.
       final |       0 |   15063 |            0 |    +6.1% | -64.218 | -3258.417 | u_allocator.history_draw[10]$_SDFFE_PP0P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0046] Found 586 endpoints with hold violations.
       final |       0 |     982 |            0 |    +0.4% |  20.001 |   0.000 | u_store.buffer_data[64]$_DFFE_PP_/SI
   worst slack max 57.11
   worst slack min -68.27

The first pass is the functional mode (``scan_en`` at 0) and the second the
shift mode (``scan_en`` at 1). The functional pass is dominated by the
scan inputs (SI), since the Liberty hold check on SI holds whatever
``scan_en`` is. What it left are the paths from each ``scan_in`` port to
its chain's first flop: the port's earliest input delay is 0 at the mean
clock arrival, and the first flops lie on leaves 60 to 80 ps later. The
tree stage ended with +57.1 ps setup, -68.3 ps hold (slow) and -52.2 ps
hold (fast), 96,317 cells and 19,110 um2 (59%). The eight SRAM clock pins,
hung on store leaves 30 to 51 um away, had 95 to 136 ps of slew at the
slow corner, and so did the root buffer's input (136 ps); 138 clock pins
were over 60 ps at the slow corner.

At global route the design had no overflow (M2 61.8%, M3 52.8%, M4 56.8%,
M5 29.3%, M6 37.4%, M7 6.1%) and 1,142,380 um of wire. Setup repair took
the slow corner from -156.9 ps to about -1 ps. Functional hold repair then
started on 5,961 endpoints:

.. code-block:: text

         390 |       0 |     806 |            0 |    +0.3% | -35.398 | -24863.271 | u_descriptors.group[15].received_q[19]$_SDFFE_PP0P_/SI
        2590 |       0 |      66 |            0 |    +1.2% | -35.398 |  -3428.093 | u_descriptors.group[15].received_q[19]$_SDFFE_PP0P_/SI
        3410 |       0 |     554 |            0 |    +1.6% | -35.398 |  -3421.488 | u_descriptors.group[15].received_q[19]$_SDFFE_PP0P_/SI

TNS stopped at -3.42 ns by about the 2,800th endpoint, while area kept
growing, and the run was stopped after ten minutes without change. The
worst endpoint, position 1,571 of chain 3, never moved.

Fix. ``-max_iterations 2500`` was added (commit ``c993687``) and run 2
started, but a separate run of the same stage on run 1's tree passed the
2,800th endpoint regardless, and ``-max_buffer_percent 1`` did not stop a
third one either, so neither limit acts within a pass. Run 2 was stopped
before it reached global route, and hold repair now runs at the tree
stage only (commit ``2acad24``). The hold left at global route is reported
after routing; repairing it on the routed database is the next step.

Runs 3 and 4: detailed routing stops in track assignment
--------------------------------------------------------

Run 3 (commit ``2acad24``, ``THREADS=14``) reached detailed routing in 45
minutes and stopped there at once:

.. code-block:: text

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The layers already came from ``set_routing_layers``, so the two options
were dropped (commit ``268d199``) and run 4 started from a fresh clone. At
global route it gave, without hold repair:

.. code-block:: text

   global route: slow  setup -156.9 ps  hold -53.4 ps
   global route: fast  setup 268.9 ps  hold -79.0 ps
   global route, repaired: slow  setup 1.3 ps  hold -97.0 ps
   global route, repaired: fast  setup 243.2 ps  hold -96.4 ps
   route: 0 congested gcells after repair, slow-corner setup 1.3 ps

The worst hold paths are functional ones, such as
``u_ingress.head_data_q[153]`` to ``u_descriptors.group[15].received_q[19]``
at the fast corner; the tree stage had repaired them to +20 ps on
placement parasitics. Detailed routing then crashed in track assignment:

.. code-block:: text

   [INFO DRT-0181] Start track assignment.
   Signal 11 received
    2# drt::FlexTAWorker::assignIroute_availTracks(drt::taPin*, int&, int&, int&) in /usr/local/bin/openroad.bin

The same crash came from run 3's global-route database read in a new
session, from a new global route in the same session as the detailed
route, and with the Pad layer's tracks removed. With the signal layers cut
to M2 to M6 the same database passed track assignment and started detailed
routing. The M7 technology keeps the kit's Pad layer directly above M7,
with no cut layer between, because V7 to V9 are removed, and that is the
likely cause. Routing now uses M2 to M6 and leaves M7 to the grid (commit
``a2f722b``); M7 carried 6% of the global route's wire.

Run 4 went on to its verdict in 54 minutes, without a routed database:

.. code-block:: text

   SIGNOFF FAIL harbinger_oau (not signed off): 5 passed; failed: size, sdc, constrained, exceptions, goals;
     open: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir,
     drc, lvs, corners, parasitics, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults
   make signoff: FAIL: finish signoff checks checks-bad-inputs

``size`` and ``goals`` failed only because their pending rows had nothing
left to hold (70,217 logic cells at synthesis against a bar of 150,000;
1.000 beats per cycle and 15 cycles), so the rows were removed. ``sdc``,
``constrained`` and ``exceptions`` need the routed database. The floorplan
IR analysis passed (VDD 1.61%, VSS 2.46%), as did the pad feed points, the
reset simulations on RTL and netlist, and every bad input that needs no
routed database (stack, strap share, SLVT, floorplan, layers). The checks
on the final layout failed for want of it.

Run 5: detailed routing
-----------------------

Commit ``a2f722b``, ``make signoff THREADS=14`` in the working build that
holds run 4's synthesis, placement and clock tree. Their inputs are equal
in content at both commits, so make started at the route stage. Global
routing on M2 to M6 had no overflow (M2 62.4%, M3 54.7%, M4 57.2%, M5
29.9%, M6 36.9%) and 1,137,932 um of wire:

.. code-block:: text

   global route: slow  setup -111.5 ps  hold -111.2 ps
   global route: fast  setup 260.9 ps  hold -100.5 ps
   global route, repaired: slow  setup 0.1 ps  hold -180.3 ps
   global route, repaired: fast  setup 260.9 ps  hold -148.1 ps

Setup repair found 3,696 failing endpoints and left +0.1 ps; hold became
worse by 70 ps while it did so, since no hold repair follows. Detailed
routing took 41 minutes (7 h 48 min of CPU, 42.4 GB at its peak) and left
one violation after its last iteration:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:VSS net:net9981
           bbox = (220.9320, 65.3090) - (220.9500, 65.3230) on Layer M3

It laid 968,768 um of wire (M2 155,006, M3 283,948, M4 281,463, M5
135,888, M6 112,462, none on M1 or M7) and 1,251,996 vias. The stage then
stopped in filler placement:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for RVTN.

Only the LVT fillers were listed, and rows beside RVT cells need the RVT
ones. Every flavour's fillers are now listed, and the database is written
right after detailed routing, so that a later failure in the stage does not
cost the routing again (commit ``36e0f64``). The rest of run 5, a sign-off
run without a routed database, was stopped.

Run 6: routing, finishing and sign-off
--------------------------------------

Commit ``36e0f64``, ``make signoff THREADS=14`` in the same working build,
again from the route stage.

Global routing, repair and detailed routing repeated run 5 exactly (the
same figures, one M3 spacing violation, 968,768 um of wire and 1,251,996
vias, 42 minutes of detailed routing), and filler placement passed. With
the routed database extracted:

.. code-block:: text

   detailed route: slow  setup -5.3 ps  hold -145.1 ps
   detailed route: fast  setup 248.1 ps  hold -118.5 ps
   finish: slow  setup -11.1 ps  hold -84.5 ps
   finish: fast  setup 235.1 ps  hold -90.2 ps

The route stage reads one extraction into both corners; the finishing
stage reads it again for each corner, as sign-off does, and its figures
are the ones to compare. Setup TNS is -27.9 ps. Cell area is 19,134 um2
(59%). The finishing stage wrote the final database, DEF, netlist, SPEF,
SDC, abstract LEF, a Liberty model for each corner (each in a session of
its own) and the GDS, streamed with the M7 platform's layer map. The
layout picture in this folder is drawn from that GDS's DEF.


The sign-off run took 25 minutes and ended:

.. code-block:: text

   SIGNOFF FAIL harbinger_oau (not signed off): 7 passed; failed: gatesim, equiv, rtl, structure, crossings,
     placement, macros, grid, antenna, power, ir, corners, parasitics, sdc, constrained, exceptions;
     open: routing, drc, lvs, slack, clocks, electrical, record

Each check in the failed list failed only on its pending row, which had
nothing left to hold, so those rows were removed: every one of them passed
on the routed block. The misses that remain, now the pending list:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup -5.3 ps at SS (7 endpoints, -16.8 ps in all); hold -128.9 ps
       SS, -114.9 ps TT, -105.7 ps FF (629, 1,033 and 1,406 endpoints),
       worst from ``scan_in[0]``
   * - clocks
     - port skew 77.4 ps at SS against 62.5 ps (121 of 976 port registers)
   * - electrical
     - 332 pins over 320 ps of slew at SS (worst 685 ps); 175 input ports
       reach logic without a buffer
   * - routing
     - one M3 spacing violation; one VDD to VSS short on M6 at
       (5.92, 22.13) um
   * - drc
     - 26,506 V6.S.1-2-3 markers in the grid's M2 to M7 via stacks, 444
       M6.AUX.3 bends
   * - lvs
     - the same VDD to VSS short
   * - record
     - runs/signoff.csv not yet written

Sign-off's own figures: static drop 1.44% (10.0 mV of 0.7 V, typical
corner) at 45.2 mW, of which the SRAMs take 25.1 mW and the clock 7.7 mW;
clock latency 423 ps at SS; 96,424 placed cells; 58.7% utilization.

Diagnosis. The V6 markers come from the grid's M2 to M7 connection, which
has no ``-cut_pitch`` (the M6 to M7 connections have one). The short and
the bends come from the M6 straps widened near the east and west edges
this session: the wider boxes overlap the narrow ones, and the short lies
where a widened VDD strap crosses the VSS M7 strap at x = 5.92 um: read
from the final database, the VDD box spans y = 21.598 to 22.142 um and the
M6 landing of the VSS via stack there 22.113 to 22.167 um. Hold is left from the
tree stage's repair on placement parasitics. The next steps are the grid
fixes, a hold repair on the routed database as an ECO stage, buffers on
the input ports and the SRAM clock leaves.

The project's own checks then ran on the final layout and all passed:

.. code-block:: text

   stack: PASS, nothing above M7
   strap_share: M6: 19.9% of 2063 tracks taken by the grid, within the specification's 20%
   strap_share: M7: 18.8% of 4053 tracks taken by the grid, within the specification's 20%
   slvt: PASS, SLVT is 5.14% of standard cells, limit 35%
   check_floorplan: PASS
   check_layers: signal wires by layer: M2 470737, M3 453767, M4 167336, M5 75090, M6 27635; PASS
   check_layers: supply wires by layer: M1 474, M2 474, M6 257, M7 79; PASS
   SCAN_SHIFT PASS 15008 flops
   RESET_X PASS
   checks: PASS (9 checks)

and each failed on its bad input, as it must (stack, strap share, SLVT,
floorplan, layers, a swapped and a cut scan chain, unreset buffer
enables). ``make signoff`` took 116 minutes from the route stage and ended
``make signoff: FAIL: signoff``, the sign-off command being its only
failing step.

