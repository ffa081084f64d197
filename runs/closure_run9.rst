Full run 9: two-cut rail stacks, SRAM clock buffers in their columns, ECO in two rounds
=======================================================================================

Run 9 starts again from the power grid, with the RTL and the outline of
run 8. It ran stage by stage in one build at 8 threads (placement, tree,
global route, both detailed routes and both ECO rounds), with the flow of
commits ``d6396f4`` to ``7c7062b``. The floorplan and the netlist are the
files that a clean clone of ``014b499`` built again byte for byte.

Rail via stacks
---------------

Each rail reaches the M7 straps through a V2 to V6 stack at every strap of
its net. The stacks were as wide as the strap, so each left a 0.51 um bar
across M3 and M5 (both vertical) at every rail of its net, one every
1.08 um under every M7 strap:

.. code-block:: text

   VSS via VIA34_1_7_80_80 188049 75043 188569 75077
       M3 -254 -17 254 17

No vertical wire could pass under a strap on M3 or M5, and 78 of run 8's 87
router violations were signal wires against these bars. ``flow/pdn.tcl``
now limits the stack to two cuts (``-max_columns 2``), a bar of 0.11 um.
A rail feeds a few microamperes into each stack, so the drop hardly moves:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 8's grid
     - Run 9's grid
   * - Floorplan drop, VDD / VSS
     - 1.59% / 2.04%
     - 1.61% / 2.11%
   * - Deck on the grid alone (``make grid-drc``)
     - passes
     - passes
   * - Global route after repair: usage, overflow
     - 52.8%, 18 before repair
     - 44.5%, 0
   * - Route stage: violations, iterations, time at 8 threads
     - 87 after 12 (stopped), 52 min
     - 0 after 9, 31 min (detailed routing)

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 47148.
   [INFO DRT-0199]   Number of violations = 11488.
   [INFO DRT-0199]   Number of violations = 10170.
   [INFO DRT-0199]   Number of violations = 507.
   [INFO DRT-0199]   Number of violations = 36.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   route: 0 router violations
   detailed route: slow  setup -23.9 ps  hold -21.2 ps
   detailed route: fast  setup 223.8 ps  hold -30.8 ps

The route never reached the stubborn-tile iteration that ran the machine
out of memory in runs 7 and 8 (peak 15.6 GB).

SRAM clock buffers
------------------

The rows stop below the SRAM strip, so a clock buffer placed at an SRAM's
clock pin is legalized into the nearest free row. In run 8 that put the
buffer of ``u_store.bank[0].slice[0]`` 24 um west of the strip, and its wire
round the macro gave the pin 334.7 ps of slew. Each buffer now goes into
the top row below its SRAM, straight under the pin, and the tree stage
stops if one ends more than 5 um from that column:

.. code-block:: text

   cts: clkbuf_sram_u_store_bank_0_slice_0_u_sram_u_macro at (91.75, 85.32) um, 0.0 um from its pin's column, 44.2 um below it

ECO
---

The ECO now runs in ``make signoff``, in two rounds. The first
(``flow/eco.tcl``) repairs slew, hold in both modes and setup on the route
stage's extraction, and routes the whole block again. In run 8 the changed
nets went through an incremental global route, which sent some round the
congested tiles (one flop output net from 53 guide boxes and 12.9 fF to 292
boxes and 67.6 fF, setup -661.6 ps). The first round now makes a new global
route of the whole block, as the route stage does. Tried on run 8's
repaired database, the same net got 74 guide boxes.

.. code-block:: text

   eco repaired: func  slow  setup     6.0 ps  hold    23.8 ps  hold endpoints 0
   eco repaired: func  fast  setup   223.8 ps  hold    10.0 ps  hold endpoints 0
   eco: 1314 cells added
   eco: 0 router violations, detailed route 35.6 min
   eco routed: func  slow  setup   -29.4 ps  hold    -4.7 ps  hold endpoints 2
   eco routed: func  fast  setup   219.3 ps  hold   -17.1 ps  hold endpoints 152

The new route moved the clock nets too, and with them every register's
clock arrival, so hold fell from +10.0 to -17.1 ps at FF (92 of the 152
endpoints at aligner skid registers, 50 at descriptor scan inputs), and
setup from +6.0 to -29.4 ps at SS (53 endpoints, all but one behind
``u_ingress.lookup_select[17]``).

The second round (``flow/eco_incremental.tcl``) keeps every wire. It
repairs slew, setup and hold in both modes on the first round's extraction
with a 5 ps margin, and routes again only the nets of the changed cells and
the signal nets of the cells within 1 um of them. Its first attempt routed
only the changed cells' nets, and the router stopped on a kept net beside a
new cell:

.. code-block:: text

   [ERROR DRT-1231] Pin u_descriptors.group\[5\].received_q\[19\]$_SDFFE_PP0P_/SE does not have access point

With the neighbours' nets:

.. code-block:: text

   eco round 2 repaired: func  slow setup     8.4 ps  hold    18.5 ps
   eco round 2 repaired: func  fast setup   219.3 ps  hold     5.0 ps
   eco round 2: 375 new or resized cells
   eco round 2: 10549 nets of neighbouring cells routed again
   eco round 2: 11307 nets routed again
   eco round 2: 0 router violations, detailed route 23.2 min
   eco round 2 routed: func  slow setup     6.8 ps  hold    18.2 ps
   eco round 2 routed: func  fast setup   219.6 ps  hold     2.6 ps
   eco round 2 routed: shift slow setup    11.3 ps  hold    24.2 ps
   eco round 2 routed: shift fast setup   486.5 ps  hold     2.6 ps

The second round's repairs were 61 slew buffers, 5 cells swapped to a
faster Vt and 300 hold buffers. Its router started with 47,503 violations,
so it works over most of the block even though only an eighth of the nets
lost their wires, but it left the clock wires alone and timing moved by at
most 2.4 ps. The shift lines are timed at the functional period, which is
stricter than the mode's own.

First sign-off
--------------

``signoff run --record`` on this layout (flow of ``7c7062b``, the record
kept only in the build folder) gave:

.. code-block:: text

   FAIL  routing      7 of 8 items passed, 1054 s
           fail pending/*: nothing fails under the pending row harbinger_oau:routing: remove the row
   FAIL  lvs          7 of 8 items passed, 428 s
   FAIL  slack        36 of 37 items passed, 564 s
   OPEN  electrical   7 of 13 items passed, 554 s
   SIGNOFF FAIL harbinger_oau (not signed off): 25 passed; failed: routing, lvs, slack; open: electrical; not applicable: frozen, antenna, levels, faults, record

Routing, LVS and timing passed, and failed only on their pending rows:
0 router violations, 0 shorts and 0 opens, setup +1.2 ps at SS (``ab_valid``
to ``u_ingress.head_data_q[3]``) and hold +2.6 ps at FF (``u_store.wdata_q[113]``
to ``wd_in[49]`` of bank 0, slice 1). Electrical failed on one net: the
second round's ``repair_design`` had put a repeater (``wire19206``, BUFx16f)
on the ``scan_en`` net to 28 clock gate clones spread over about 50 um, and
the routed wire gave 11 of their SE pins up to 342 ps of slew at SS against
320 ps. Its estimate had been within the 10% margin. The project's own
checks all passed on this layout (floorplan and scan targets, stack, strap
share, SLVT share, wire layers, views at SS, TT and FF, clock report in
every mode and corner, scan shift and reset simulations), and every check
failed on its bad input. ``make cells`` stopped on the ECO's ``eco_hold``
and ``eco_slew`` cells, which its classes did not cover.

The cell composition now counts the ECO's cells as hold and slew repair
(``98a389f``). For the slew miss, the second round's ``repair_design`` was
given a 30% slew margin and run in a clean clone of the flow from the first
round's database, which it reproduced exactly (the same figures before the
repairs). It placed 434 slew buffers instead of 61, changed 855 cells and
routed 23,891 nets again, and the router stopped in its third iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 59035.
   [INFO DRT-0199]   Number of violations = 9361.
   [ERROR DRT-1231] Pin u_aligner.shift_addr\[9\]$_DFF_P_/SE does not have access point

The retry that destroys the named pin's wire first failed to find the pin
(its name is escaped in the log as in the database). With the lookup
mended (``0da8336``) the round stopped on the same pin again and the retry
gave up once more. The mended lookup finds the pin in the first round's
database, so its net (``net10360``, part of ``scan_en``) had no wire left to
destroy: it was already among the nets being routed again, and no retry can
help there.
The margin went back to 10% (``279f2e8``), and the electrical miss stays
open with its figure.

Third round
-----------

``repair_design`` judges every net by its Steiner estimate, so it cannot
see a routed wire that is longer than that. The same script now runs a
third time (``ECO_ROUND=3``) on the second round's extraction. It reads the
slew violators of the extracted wires and gives each net one buffer at the
centre of its failing loads, and routes only the changed nets and their
neighbours again. The second round's database was kept, since its code
path is the same in the script with the round parameter.

.. code-block:: text

   eco round 3: net19196, 10 loads over the slew limit given a buffer at 173.599 39.852 um
   eco round 3: net6614, 1 loads over the slew limit given a buffer at 119.178 46.17 um
   eco round 3: 2 new or resized cells
   eco round 3: 152 nets routed again
   eco round 3: 0 router violations, detailed route 12.1 min
   eco round 3 routed: func  slow setup     7.0 ps  hold    18.1 ps
   eco round 3 routed: func  fast setup   219.6 ps  hold     2.6 ps

``signoff run --record`` on that layout passed electrical (no pin over the
limit) and every other check but one:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 385 s
           fail setup/func/SS: -5.8e-05 ns (at least 0), ab_valid to u_ingress.head_data_q[3]$_DFFE_PP_/D; 1 of 31000 endpoints miss, by 5.8e-05 ns in all
   SIGNOFF FAIL harbinger_oau (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, levels, faults, record

The path from ``ab_valid`` had +1.2 ps after the second round and lost
1.3 ps when the third round routed its neighbours again, while the ECO
session read +7.0 ps for the worst setup path. Sign-off reads some paths a
few ps worse than the session, among other things because it takes the
input delays from another register near the mean clock arrival. The third
round's last setup repair now keeps 10 ps instead of 0; run again from the
second round's database it swapped one cell to a faster Vt and changed
three cells in all:

.. code-block:: text

   [INFO RSZ-0099] Repairing 5 out of 5 (100.00%) violating endpoints...
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   eco round 3: 3 new or resized cells
   eco round 3: 217 nets routed again
   eco round 3: 0 router violations, detailed route 12.7 min
   eco round 3 routed: func  slow setup    10.2 ps  hold    18.1 ps
   eco round 3 routed: func  fast setup   219.6 ps  hold     2.6 ps

The second round's database of this run was made by the script before the
round parameter and the margin were added, which leave its code path as it
was, and the third round's by the script before its last comment edit, so
both stages' stamps were written by hand rather than rerun.

Sign-off
--------

The finishing stage, the views and ``make views-update`` ran on the third
round's database, then ``signoff run --record``:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 314 s
   PASS  electrical   13 of 13 items passed, 393 s
   PASS  slack        36 of 36 items passed, 402 s
   PASS  drc          3 of 3 items passed, 600 s
   SIGNOFF PASS harbinger_oau: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Full run 8
     - Full run 9
   * - Setup, SS
     - -41.1 ps, 104 endpoints
     - +2.8 ps (``ab_valid`` to ``u_ingress.head_data_q[3]``)
   * - Hold, SS / TT / FF
     - -36.5 / -85.6 / -114.6 ps
     - +18.1 / +11.6 / +2.6 ps
   * - Slew over 320 ps at SS
     - 577 pins, worst 1,075 ps
     - none, worst 312.7 ps
   * - Router violations, LVS
     - 87, the same shorts
     - 0, clean
   * - Port skew at SS, clock-pin slew at TT
     - 40.4 ps, 44.1 ps
     - 31.8 ps, 42.5 ps
   * - Static drop, VDD / VSS
     - 1.44% / 1.87%
     - 1.47% / 1.29% at 46.03 mW
   * - Cells, hold buffers
     - 89,524, 6,637
     - 89,791, 7,719

``make checks`` passed its 11 checks on this layout and ``make cells``
counted it without an unclassified cell; ``make checks-bad-inputs`` passed
on the layout of the first third round, which differs by one resized cell.
runs/signoff.csv is recorded from this run and signoff/pending is empty.
``signoff run --release`` on the same build and layout then compared the
figures with that record too:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS harbinger_oau: 30 passed; not applicable: frozen, antenna, levels, faults

It ran in the working build, not from a clean checkout, so it is not the
release run.
The hold margin at FF (2.6 ps, at an SRAM write pin) is below the 4 to 6 ps
by which a top reads hold worse than the block alone.

Not done in this run: ``make signoff`` as one command from a clean
checkout. A clean clone of ``014b499`` reproduced the route stage and the
ECO's first round exactly (the same violation counts in every router
iteration and the same slack before the second round), but its second
round ran with the 30% slew margin that was then dropped.

The release run of release 1.0 (runs/release_1_0.rst) later ran ``make
signoff`` as one command from a clean checkout of ``9f707e3`` and built
this run's final layout again byte for byte, with SIGNOFF PASS.
