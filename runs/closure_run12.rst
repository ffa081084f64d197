Full runs 12 and 13: an ECO that keeps every clock wire, its routes in sessions of their own
============================================================================================

Run 12 is ``make THREADS=8 signoff`` at commit ``e89e4e4`` in the working
build of run 10, so every stage up to the route stage was taken as it was
(its inputs are equal in content) and the ECO ran again from its first
round. A clean checkout of the same commit ran ``make THREADS=8 signoff``
beside it at 8 threads. Its placement and clock tree databases had the same
checksums as the working build's, and it was stopped in the ECO's first
round once run 12's third round showed the short described below.

What changed in the ECO
-----------------------

Full run 10 left two open points in the ECO (runs/closure_run10.rst). The
first round routed the whole block again, clock nets included, which moved
the clock arrivals and took setup at SS to -273.2 ps. And a detailed route
that stopped on a pin without access (DRT-1231) and was started again in
the same OpenROAD session ran down to a floor of violations that the router
never cleared (9,369 in the second round). An experiment on run 10's route
stage showed that the same route, started in a new session, converges.

At ``e89e4e4`` every round repairs, legalizes and routes globally in one
session (``flow/eco.tcl``) and writes the database unrouted. Each round
keeps every clock wire and routes again only the signal nets of its new and
resized cells, of the cells within 1 um of them, and of the violations that
the route before left. The detailed route runs in a session of its own
(``flow/eco_route.tcl``). When it stops on a pin without access, the pin is
written to a list and the session ends with code 3. make then starts a new
session, which first clears the signal nets of every cell within 2 um of
each listed pin. At most six sessions are started for a round.

The rounds of run 12
--------------------

.. list-table:: Run 12, worst slack in ps after each step (func mode; shift alike or better)
   :header-rows: 1

   * - Round
     - Changed cells
     - Nets routed again
     - Route sessions
     - Router violations
     - Setup at SS, repaired / routed
     - Hold at FF, repaired / routed
   * - before the ECO (route stage)
     -
     -
     -
     - 1
     - -36.9
     - -40.2
   * - 1
     - 1,468
     - 29,193
     - 2 (46.0 min for the one that ran)
     - 1
     - +2.1 / -17.1
     - +15.0 / +12.7
   * - 2
     - 64
     - 3,206
     - 5 (27.8 min for the one that ran)
     - 1
     - +1.3 / -18.5
     - +15.0 / +14.7
   * - 3
     - 52
     - 2,379
     - 1 (25.0 min)
     - 1
     - +27.8 / +18.3
     - +15.0 / +14.6

The first round's sessions went exactly as in the experiment. The first
stopped on the SE pin of ``u_descriptors.slot_prim[761]`` in iteration 0;
the second cleared 161 nets near it and converged:

.. code-block:: text

   [ERROR DRT-1231] Pin u_descriptors.slot_prim\[761\]$_SDFFE_PP0P_/SE does not have access point
   eco round 1: 1 pins without access before, 161 nets near them routed again
   [INFO DRT-0199]   Number of violations = 76323.
   ...
   eco round 1: 1 router violations, detailed route 46.0 min

Keeping the clock wires held hold at FF at +12.7 ps through the route,
where the whole-block route of run 10 left -12.5 ps, and setup at SS at
-17.1 ps against -273.2 ps. The second round took four stopped sessions to
find every pin without access. Each session names only the pin that its
router met first, and the second session met two
(``u_buffer_regs.g_buffer[0].counter_reg[27]``, ``u_retire.read_row[7]``,
``u_descriptors.slot_draw[767]`` and again ``slot_prim[761]``, every one an
SE pin). The fifth session converged, with a peak of 16.1 GB. No route
ended on a floor.

Setup moved by -19.8 ps in the second round's route, on 64 changed cells.
The third round's setup repair keeps 20 ps for that reason, and after its
route setup was +18.3 ps at SS with hold +14.6 ps at FF.

The short that every route kept
-------------------------------

Every route of run 12 ended on one violation, a short of the same net
against VSS at the same place (x = 81.84 to 81.91 um). The third round's:

.. code-block:: text

   violation type: Short
           srcs: net:net11528 net:VSS
           bbox = (81.8400, 87.8610) - (81.8640, 87.9150) on Layer M5

``net11528`` runs 100 um from ``wire11538`` (left of the SRAM strip) to
``wire11537`` (below it). Its global route climbs on M5 at x = 84 um into
bank 0, slice 0 to reach the M6 channel between the VSS and VDD straps.
Over an SRAM each row of the grid is a via stack from the macro's M4 supply
pins to the M6 strap, with an M5 bar across the whole macro (VSS at y =
87.840 to 87.936 um here), so no M5 wire can cross that row. The global
router counts the M5 tracks there all the same. The ECO's rounds route the
net again in detail only, and a net that is routed again in detail keeps
its global route. It had 68 guide boxes in the route stage and the same
boxes over the SRAM after the second round. In scratch sessions on the
second round's database, with the net's wires cleared, reconnecting its
load pin, moving its load away and back, swapping the load's master
through the database or calling ``grt::add_net_to_route`` each left the
incremental global router with nothing to route ("rerouting 0 nets"). A
buffer inserted at its load by ``insert_buffer`` made it route the net
and the buffer's new net: ``net11528`` got 29 guide boxes, none of them
over an SRAM.

Commit ``46efa04`` makes the third round do that for every signal net that
the route before left shorted against a supply. The run 12 layout was not
finished, and the clean checkout, which would have ended on the same short,
was stopped.

Run 13: the third round again
-----------------------------

Run 13 is ``make THREADS=8 signoff`` at ``46efa04`` in the same working
build, from the third round. The first and second rounds were taken from
run 12, because the change touches only the third round. Their stage
stamps (``eco.digest``, ``eco_round2.digest``) were set by hand to the new
script's checksum so that make would not run them again.

The third round put ``eco_short13585`` (BUFx4f) at ``wire11537/A`` and
routed 2,432 nets again, in one session of 15.8 min, to 0 violations:

.. code-block:: text

   eco: net11528, shorted to a supply, given a buffer at its 1 loads
   eco round 3 repaired: func  slow  setup    27.8 ps  hold    38.7 ps  hold under 10 ps 0
   eco round 3 repaired: func  fast  setup   217.9 ps  hold    15.0 ps  hold under 10 ps 0
   eco round 3: 0 router violations, detailed route 15.8 min
   eco round 3 routed: func  slow  setup    16.4 ps  hold    38.7 ps  hold under 10 ps 0
   eco round 3 routed: func  fast  setup   218.4 ps  hold    14.3 ps  hold under 10 ps 0

Sign-off of run 13's final layout (15:48 UTC) passed every check but the
two that compare with the committed views and runs/signoff.csv, which then
still held release 1.0's layout:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 456 s
   PASS  slack        36 of 36 items passed, 458 s
   PASS  drc          3 of 3 items passed, 654 s
   PASS  routing      7 of 7 items passed, 1090 s
   PASS  goals        6 of 6 items passed, 0 s
   FAIL  record       20 of 22 items passed, 0 s
   SIGNOFF FAIL harbinger_oau (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Run 11
     - Run 13
   * - setup at SS, func
     - +2.8 ps
     - +5.8 ps
     - +16.4 ps
   * - hold at SS, TT, FF (both modes alike)
     - +18.1, +11.6, +2.6 ps
     - +35.3, +22.4, +14.9 ps
     - +38.7, +22.9, +14.3 ps
   * - pins over the slew limit
     - 0
     - 7
     - 0
   * - router violations
     - 0
     - 0
     - 0
   * - cells (``placed_cells``)
     - 89,791
     - 84,200
     - 83,859
   * - cell area (goal at most 12,800 um2)
     - 13,235.5 um2
     - 12,690.1 um2
     - 12,647.7 um2
   * - power at the workload (goal at most 46.03 mW)
     - 46.026 mW
     - 46.027 mW
     - 45.987 mW
   * - wire length
     - 941,646 um
     - 979,819 um
     - 979,125 um
   * - static drop, VDD
     - 1.47%
     - 1.47%
     - 1.47%

``make cells`` on the final layout counted 83,859 cells, of them 1,652 hold
buffers (168.6 um2), and 452 of those (46.1 um2) end only on scan inputs
(release 1.0: 89,791, 7,719 and 6,665). ``make scan-hops`` found none of
the 15,000 hops under 10 ps of hold at FF (release 1.0: 232), with
72,967 um from output to scan input. The project's own checks passed
(``checks: PASS (11 checks)``, scan shift through all eight chains, the
clock report at six modes and corners, the views at SS, TT and FF). make
signoff ended ``FAIL: cells signoff``: sign-off for the reason above, and
the cell composition because it had no kind for the new ``eco_short``
buffer. It now counts that buffer with the slew and load repair buffers,
and ``make cells`` passed on the same layout.

The views were then written from run 13's layout (``make views-update``,
which changed the timing models and constraints and left the abstract and
pin order as they were), and ``signoff run --record`` wrote
runs/signoff.csv from it (16:04 UTC, ``SIGNOFF PASS harbinger_oau: 29
passed; not applicable: frozen, antenna, levels, faults, record``). A
plain ``signoff run`` of the same working build against them ended at
16:23 UTC:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      16 of 16 items passed, 3 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS harbinger_oau: 30 passed; not applicable: frozen, antenna, levels, faults

This is the working build, with two rounds of the ECO run at ``e89e4e4``
and stamps set by hand, not the release run. That run, ``make signoff``
from a clean checkout of the release commit, is still to be made.

Not done in these runs: the layout, clock-tree and congestion pictures
and the clock report's insertion table were not written again from this
layout, and the integration notes, specification and runs/cells.rst still
give release 1.0's figures.

The release run of release 1.1 (release_1_1.rst) built run 13's final layout
again byte for byte from a clean checkout of ``771b55f``, with the same
route sessions, and its sign-off passed.
