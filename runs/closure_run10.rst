Full run 10: scan chains in tree order, SRAM clocks earlier, an ECO that keeps the clock wires
=============================================================================================

Run 10 starts from release 1.0's placement (the RTL of ``1488805`` and the
frozen outline, unchanged) and changes the flow from the clock tree on. It
ran as ``make THREADS=8 signoff`` in the working build that held release
1.0, so synthesis, floorplan, grid and placement were taken as they were
(their inputs are equal in content), and every stage from the clock tree
to the sign-off ran again. The ECO's first round stopped once (below) and
the run was started again from that round.

Scan chains in tree order
-------------------------

In release 1.0 the chains were stitched at placement in horizontal bands,
before the tree existed. A hop then often joined two flops under different
gates or leaves, and at FF such a hop loses the derates of both branches
below their last shared buffer. ``scripts/scan_hops.tcl`` sorts the 15,000
hops by the number of levels from the launching leaf up to that shared net.
With placement parasitics, before the tree stage's hold repair:

.. code-block:: text

   release 1.0 (chains in bands):
   scan_hops:  0   2466    14.8    19.4      0
   scan_hops:  3   1796    -1.7    12.3    330
   scan_hops:  4   3446   -10.0     9.4   1890
   scan_hops:  9   1512   -38.1    -8.4   1313
   scan_hops: 15000 hops from flops, 8 from scan_in ports, 5828 under 10 ps, 56067 um from output to scan input

   run 10 (chains in tree order):
   scan_hops:  0  13418    14.2    20.0      0
   scan_hops:  3    240     6.1    17.4     12
   scan_hops:  4    140     0.4    18.2     14
   scan_hops:  9      2    21.4    65.7      0
   scan_hops: 15000 hops from flops, 8 from scan_in ports, 48 under 10 ps, 72963 um from output to scan input

(The columns are the levels, the hops, the worst and the median hold at FF
in ps, and the hops under 10 ps.) The chains are now stitched again at the
tree stage (``flow/scan_order.tcl``), in the order of a walk down the tree,
and 13,418 hops join two flops of one leaf. The tree stage's hold repair
then found 381 endpoints below its 10 ps margin and added 304 buffers,
against 6,407 endpoints and 6,194 buffers in release 1.0:

.. code-block:: text

   [INFO RSZ-0046] Found 381 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 304 hold buffers.
   [INFO RSZ-0033] No hold violations found.

The hops are 30% longer from output to scan input (72,963 against
56,067 um), because a leaf's flops lie in a cluster rather than a row.

SRAM clocks
-----------

The worst hold of release 1.0 at FF (+2.6 ps, runs/paths_release_1_0.rst)
ended at ``wd_in[49]`` of bank 0, slice 1. The write data register there
was clocked at 256 ps and the SRAM at 288 ps, 31 ps later, although the
SRAM buffer was meant to clock it before its registers: the buffer stands
in the row below the strip, 44 um below the pin, and its wire took 38 ps.
The SRAM's 50 ps of hold then had to come from delay cells, which the ECO
repaired to 5 ps only. The buffer's input now hangs two levels above the
nearest free-running leaf buffer instead of one (``flow/cts.tcl``).

ECO
---

In release 1.0 the ECO's first round took every wire off and routed the
whole block again, the clock nets included, which moved every register's
clock arrival: hold at FF went from +10.0 to -17.1 ps on 152 endpoints, and
the second round had to repair it again on the new extraction. Its last
hold repair aimed at 5 ps, read 5.0 ps, and after its own route 2.6 ps,
which sign-off read too. The second and third rounds were a script of their
own that repeated the first round's legalization, fill and extraction.

``flow/eco.tcl`` now serves all three rounds (``ECO_ROUND``). Every hold
repair aims at 15 ps, the hold cells are held while setup is repaired, and
the third round repairs setup with 10 ps kept first and hold last, with
setup held at 10 ps. The second and third rounds route again only the
signal nets of the cells they changed, of the cells within 1 um of them
and of the previous route's violations, and every clock net keeps its
wires.

First round, routing only the changed nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We first gave the first round the same incremental route, keeping the
clock wires. It changed 1,468 cells, which brought 29,288 signal nets to
route again with their neighbours. Its route stopped in its first
iteration on a pin without access point, on a net that was itself being
routed again:

.. code-block:: text

   [ERROR DRT-1231] Pin u_descriptors.slot_prim\[761\]$_SDFFE_PP0P_/SE does not have access point
   Error: eco.tcl, 513 DRT-1231

The script's way round this error read the pin from the log file, which
was not yet written at that moment, so the round stopped. A site of
padding on each changed cell did not help: the same pin stopped the route
again. The script now copies the router's messages into a string
(``utl::teeStringBegin``), takes the pin from there, takes the wires off
the signal nets of every cell within 2 um of it (161 nets), and routes
again. That worked, but the route did not converge around the kept wires:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 116785.
   [INFO DRT-0199]   Number of violations = 51957.
   [INFO DRT-0199]   Number of violations = 48975.
   [INFO DRT-0199]   Number of violations = 40949.
   ...
   [INFO DRT-0199]   Number of violations = 40390.
   eco round 1: 40390 router violations, detailed route 46.3 min
   eco round 1 routed: func  slow  setup  -108.4 ps  hold    38.6 ps  hold under 10 ps 0
   eco round 1 routed: func  fast  setup   220.4 ps  hold    12.5 ps  hold under 10 ps 0

The report held 10,000 shorts, 10,000 end-of-line keep-out markers, 7,173
corner spacing and 2,482 metal spacing markers, spread over the block. In
release 1.0 the second round routed 11,307 nets this way without a
violation, so we first took the size of the first round's change, a third
of the block's nets, for the cause. The second round, below, points to
another one: the route that stopped left its wires in the database, and
the route after it kept them. The run was stopped there. The first round now routes the whole block again from a new
global route, clock nets included, as in release 1.0, and keeping the
clock wires in it stays open.

First round, routing the whole block again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the whole block routed again, the first round's repairs were the same
(1,468 cells changed, hold repaired to 15.0 ps in the session), and the
route converged to one violation, again an M5 short against VSS just below
the SRAM strip. Timing moved far more than in release 1.0:

.. code-block:: text

   eco round 1: 82173 wires removed
   eco round 1: 1 router violations, detailed route 43.2 min
   eco round 1 routed: func  slow  setup  -273.2 ps  hold     3.3 ps  hold under 10 ps 8
   eco round 1 routed: func  fast  setup   109.3 ps  hold   -12.5 ps  hold under 10 ps 122
   eco round 1 routed: shift slow  setup   -87.6 ps  hold    25.9 ps  hold under 10 ps 0
   eco round 1 routed: shift fast  setup   375.3 ps  hold     1.7 ps  hold under 10 ps 1

In release 1.0 the same round read -29.4 ps of setup at SS and -17.1 ps of
hold at FF after its route. A session reading the round's database and SPEF at
SS alone gives the worst path from ``u_ingress.check_wave_q[3]`` to
``u_descriptors.group[3].stored_q[31]``, six endpoints of that group
between -243 and -273 ps:

.. code-block:: text

                        0.0    0.0   clock core_clk (rise edge)
                      503.7  503.7   clock network delay (propagated)
        7   56.9   27.1   31.8 1472.1 v place3675/Y (BUFx6f_ASAP7_75t_L)
        1    0.7   35.4  374.1 1846.2 v _143095_/Y (AO32x1_ASAP7_75t_R)
                      423.1 1673.1   clock network delay (propagated)
                            -273.2   slack (VIOLATED)

Two things stand out: the launching register is clocked 80 ps after the
capturing one, and the AO32 behind ``place3675`` takes 374 ps, with 445 ps
of slew at its input. The same session also warned 1,001 times that the
SPEF names a pin that does not exist, for example ``eco_slew12205:291``
(the round's own session and the second round's gave the same warnings,
and release 1.0's ECO logs none). The ECO gives its slew buffers and their
output nets the same names (``insert_buffer -buffer_name eco_slew
-net_name eco_slew``), so a node of net ``eco_slew12205`` may read as a pin
of instance ``eco_slew12205``, which would drop part of those nets'
parasitics. Release 1.0 named its three slew buffers the same way without
the warning, so this is not settled. Whether it or a real detour causes the
slow input, and why the launching branch is late after the clock nets were
routed again, is not yet known.

The second round repaired that in its session, with 420 cells changed:

.. code-block:: text

   eco round 2 repaired: func  slow  setup     0.6 ps  hold    39.7 ps  hold under 10 ps 0
   eco round 2 repaired: func  fast  setup   225.8 ps  hold    15.0 ps  hold under 10 ps 0
   eco round 2: 12919 nets routed again

Its route stopped twice on a pin without access (the D pins of
``u_buffer_regs.g_buffer[6].size_reg[0]`` and
``u_buffer_regs.g_buffer[0].counter_reg[30]``). Each time the script found
the pin in the router's messages, cleared the wires around it (146 and 390
nets) and routed again; after the first restart the violations fell from
64,185 to 9,360 in two iterations. The round was still routing when the
session ended, so the third round, the finishing stage, the views and
sign-off did not run on this flow, and the run has no sign-off figures.

Results
-------

Figures from the stages that have run:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0
     - Run 10
   * - tree stage: hold endpoints below 10 ps, hold buffers placed
     - 6,407 and 97, 6,194
     - 381, 304
   * - global route before repair: wire length, setup at SS
     - 1,109,212 um, -211.8 ps
     - 1,142,277 um, -262.4 ps
   * - global route after repair: overflow, setup at SS, hold at SS and FF
     - 0, +0.1 ps, -38.3 and -45.7 ps
     - 0, -7.9 ps, -52.2 and -59.2 ps
   * - route stage: violations, setup at SS, hold at SS and FF
     - 0 after 9 iterations, -23.9 ps, -21.2 and -30.8 ps
     - 1 after 12 (an M5 short of net11528 against VSS), -36.9 ps, -31.0 and -40.2 ps
   * - ECO first round, repaired in the session: setup at SS, hold at SS and FF
     - +6.0 ps, +23.8 and +10.0 ps (1,330 cells changed)
     - +2.1 ps, +38.2 and +15.0 ps (1,468 cells changed)
   * - ECO first round, whole block routed again: violations, setup at SS, hold at SS and FF
     - 0, -29.4 ps, -4.7 and -17.1 ps
     - 1, -273.2 ps, +3.3 and -12.5 ps

The routed figures above are read in the ECO's own sessions from their
extraction, not by sign-off.

The ECO again, to sign-off
--------------------------

Commit ``a16d03e`` gave the slow nets' buffers and their output nets
different name stems (``eco_slew``, ``eco_slew_net``; ``eco_hold``,
``eco_hold_net``), and the working build ran ``make THREADS=8 signoff``
again from the ECO's first round, at 8 threads, beside a clean checkout of
the same commit (stopped later, see below).

First round
~~~~~~~~~~~

The session no longer warns about the SPEF (no STA-1652), and every figure
of the round is the same as before, -273.2 ps of setup at SS included. The
names were therefore not the cause. The net behind the slow AO32 input,
``net3675`` (``place3675``, a BUFx6f, and seven loads between x = 77 and
190 um), shows what the new route of the whole block did to it:

.. list-table::
   :header-rows: 1

   * - Extraction of ``net3675``
     - Capacitance
     - Resistance, sum of segments
   * - route stage
     - 33.6 fF
     - 6,255 ohm in 112 segments
   * - ECO first round, whole block routed again
     - 53.9 fF
     - 10,176 ohm in 139 segments

The repair of the round had timed that net on the route stage's extraction;
the new global and detailed route gave it a longer path, and gave the
launching register a later clock. Both come from routing the whole block
again, which is what keeping the clock wires in the first round is meant to
end.

Second round: a floor of violations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second round changed 421 cells and routed 12,930 nets again. Its route
stopped twice on a pin without access, and the script routed again each
time:

.. code-block:: text

   [ERROR DRT-1231] Pin u_buffer_regs.g_buffer\[6\].size_reg\[0\]$_DFF_P_/D does not have access point
   eco round 2: ... without access, 146 nets near it routed again
   [INFO DRT-0199]   Number of violations = 64206.
   [INFO DRT-0199]   Number of violations = 9369.
   [ERROR DRT-1231] Pin u_buffer_regs.g_buffer\[0\].counter_reg\[30\]$_SDFF_PP0_/D does not have access point
   eco round 2: ... without access, 390 nets near it routed again
   [INFO DRT-0199]   Number of violations = 74155.
   [INFO DRT-0199]   Number of violations = 18864.
   ...
   [INFO DRT-0199]   Number of violations = 9369.
   eco round 2: 9369 router violations, detailed route 67.8 min

The first stop came in pin access, before any iteration. The second came at
the start of the third iteration, when the route held 9,369 violations, and
the route after it ended on the same 9,369, unchanged from its eighth to its
thirteenth iteration. The report held 3,844 corner spacing, 2,210
end-of-line keep-out, 1,600 short and 637 metal spacing markers and 560
areas left to check, spread over 75 of the block's 20 um tiles, 1,195 of
them against VDD or VSS.

We first read this as the stopped route's wires kept in the database, since
the script had cleared only the wires near the pin, and changed the script
to clear every net of the round before it routes again. Run 11 (below)
showed that this was not the cause: with every net of the round cleared,
the route after the second stop began on the same 74,155 violations. That
change is taken out again (below). Both
routes rather ran down to one floor of 9,369 violations that the router
does not repair. The first round's incremental attempt (above) ended
likewise on a floor, 40,390, from its seventh iteration. The third round
cleared the floor by routing the violation nets again; why the router
leaves them in the second round is not known.

A script that compares the first and second rounds' databases found the
round's 421 changed cells and, with the cells within 1 um, the same 12,930
nets that the round routed. Of the 9,369 violations, 6,330 lie between a
net of the round and a kept net, 2,893 between nets of the round only
(1,176 of them with a supply net as well), and 146 between kept nets only.
So most of the floor involves a net that the router was free to route
again. Every route that ended on a floor (the first round's incremental
attempt, the second round in runs 10 and 11) had stopped on a pin without
access and been started again in the same session; the third round and the
first round's whole-block route, which did not stop, converged. The logs
kept from earlier runs hold no route that was started again in its session
and converged. A route started again in a new session, from the database
and guides written before the first attempt, would test this; it has not
been tried.

Third round and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

The third round takes the previous route's violation nets into its route:
with 5,613 of them, 2,817 neighbours and the nets of its 56 changed cells,
it routed 8,554 nets and converged to no violation in eight iterations
(64,016, 10,226, 7,312, 465, 19, 5, 5, 0) in 40.6 min. That route moved
setup at SS from +10.3 ps, as repaired, to -7.1 ps:

.. code-block:: text

   eco round 3 repaired: func  slow  setup    10.3 ps  hold    37.8 ps  hold under 10 ps 0
   eco round 3 repaired: func  fast  setup   226.0 ps  hold    15.0 ps  hold under 10 ps 0
   eco: 41 nets over the slew limit split
   eco round 3 routed: func  slow  setup    -7.1 ps  hold    38.3 ps  hold under 10 ps 0
   eco round 3 routed: func  fast  setup   228.7 ps  hold    14.1 ps  hold under 10 ps 0

Sign-off of this layout (``signoff run`` in ``make signoff``, working
build, 07:47 UTC) ended:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 1214 s
        fail slew/func/SS: 4 pins over; worst eco_slew13898/A 0.6111 ns (at most 0.32), eco_slew13901/A 0.4417 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed, 1233 s
        fail setup/func/SS: -0.007127 ns (at least 0), u_store.head[0]$_SDFF_PP0_/QN to u_descriptors.group[6].stored_q[1]$_SDFF_PP0_/D; 5 of 31000 endpoints miss, by 0.01654 ns in all
   PASS  goals        6 of 6 items passed, 0 s
   FAIL  record       20 of 22 items passed, 0 s
        fail cell_area_um2: 12690, recorded as 13236 (within 265)
        fail wire_length_um: 9.8121e+05, recorded as 9.4165e+05 (within 1.88e+04)
   SIGNOFF FAIL harbinger_oau (not signed off): 26 passed; failed: slack, electrical, rebuilt, record; not applicable: frozen, antenna, levels, faults

``rebuilt`` and ``record`` compare with the committed views and
runs/signoff.csv, which still hold release 1.0's layout, and fail as they
must until a release renews them. The two real misses:

- Setup at SS, -7.1 ps on five endpoints: the third round's route of 8,554
  nets took 17.4 ps from the repaired +10.3 ps. The third round's setup
  repair now keeps 20 ps rather than 10: sign-off
  read 7.0 and 7.4 ps worse than the session's last figure in full run 9 and
  release 1.0 (here it read the same -7.1 ps).
- Slew on four pins: ``split_slow_nets`` put each new buffer at the centre of
  the slow loads. Port ``ab_data[225]`` (pin at x = 70.6 um) has one load,
  the BUFx16f ``wire3627`` at x = 171.8 um (release 1.0 had it there too);
  the new buffer landed on top of it and the port still drove 101 um of wire
  (48.4 fF, 611 ps at SS). ``place6623``, a BUFx2 at x = 194 um, drove 72 um
  to its new buffer at x = 122 um (442 ps). The buffer now goes a third of
  the way from the driver to the loads' centre.

Results of run 10
~~~~~~~~~~~~~~~~~

Sign-off's figures of this layout against release 1.0's (both from
``signoff run``; release 1.0 from its release layout):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Run 10
   * - setup at SS, func / shift
     - +2.8 / +956.0 ps
     - -7.1 / +958.8 ps
   * - setup at TT and FF, func
     - +157.5 and +219.6 ps
     - +158.8 and +224.9 ps
   * - hold at SS, TT and FF (both modes alike)
     - +18.1, +11.6, +2.6 ps
     - +38.3, +22.9, +14.5 ps
   * - cell area (goal at most 12,800 um2)
     - 13,235.5 um2
     - 12,689.8 um2
   * - power at the workload (goal at most 46.03 mW)
     - 46.026 mW
     - 46.027 mW
   * - cells; hold buffers; hold buffers that end only on scan inputs (``make cells``)
     - 89,791; 7,719 (787.8 um2); 6,665 (680.2 um2)
     - 84,197; 1,897 (193.6 um2); 495 (50.5 um2)
   * - wire length, vias
     - 941,646 um, 1,193,875
     - 981,210 um, 1,222,633
   * - router violations, deck markers judged
     - 0, 0
     - 0, 0
   * - static IR drop (worst rail)
     - 1.465%
     - 1.467%
   * - clock-pin slew at TT, port skew of ``core_clk`` at SS (limit 62.5 ps)
     - 42.5 ps, 31.8 ps
     - 45.4 ps, 32.2 ps

The scan hops on the final layout (``make scan-hops``, extraction at FF)
against release 1.0's final layout:

.. code-block:: text

   release 1.0:
   scan_hops: 15000 hops from flops, 8 from scan_in ports, 232 under 10 ps, 56067 um from output to scan input

   run 10:
   scan_hops:  0  13418    15.0    20.1      0
   scan_hops:  3    240    15.2    40.1      0
   scan_hops:  6      7    19.9    62.0      0
   scan_hops:  9      2    67.4    70.0      0
   scan_hops: 15000 hops from flops, 8 from scan_in ports, 0 under 10 ps, 72967 um from output to scan input

Power did not fall with 5,822 hold buffers fewer. By group (mW, release 1.0
against run 10): combinational 4.209 against 4.188, sequential 7.749
against 7.747, clock 8.954 against 8.977, SRAMs 25.114 against 25.116;
leakage 1.170 against 1.172. The hold buffers' share was small, and the
clock network, which the scan order does not change, takes 0.02 mW more;
why is not known. Power meets the goal of 46.03 mW by 0.003 mW and is
0.002 mW above release 1.0's unrounded figure.

The clean checkout
~~~~~~~~~~~~~~~~~~

A clean checkout of ``a16d03e`` started ``make THREADS=8 signoff`` at the
same time, to serve as the release run. Its placement, clock tree, global
route and detailed route databases had the working build's sizes to the
byte. Once the working build showed the second round's stuck route and the
setup miss, which the clean run would repeat, it was stopped in its ECO
first round. Release 1.1 has no release run yet.

Run 11: the ECO's fixes, from run 10's first round
--------------------------------------------------

Run 11 runs the ECO's later rounds, the finishing stage and sign-off again
with the fixes above, in a build of its own that took run 10's stages up
to and including the ECO's first round. The first round was not run again:
the fixes change the third round's setup margin and the placement of a
slow net's buffer (which the first round also uses: run 10's first round
placed its 31 buffers the earlier way). Its stamp was written by hand for
the new script.

The second round repaired and stopped on the same pins as in run 10. After
the second stop, with all 13,466 nets of the round cleared, its route began
on the same 74,155 violations and ended on the same 9,369:

.. code-block:: text

   eco round 2: u_buffer_regs.g_buffer\[0\].counter_reg\[30\]$_SDFF_PP0_/D without access, 390 nets near it and the round's 13466 routed again
   [INFO DRT-0199]   Number of violations = 74155.
   ...
   eco round 2 routed: func  slow  setup  -209.0 ps  hold    37.8 ps  hold under 10 ps 0
   Error: eco.tcl, 571 invalid command name "u_buffer_regs.g_buffer\[0\].counter_reg\[30\]$_SDFF_PP0_/D"

The session then ended on that Tcl error, after the round's last report,
and make deleted the round's database. The same two restarts in run 10,
with the earlier script, ended without it; how the new lines raise it was
not found, and the change to clear the round's nets is taken out again.
The round's extraction and violation report were equal to run 10's byte
for byte (the SPEF below its date line), so run 10's second-round database
stands for run 11's, with its stamp written by hand, and run 11 goes on
from the third round.

The third round split 41 slow nets with the new placement, repaired setup
to +21.2 ps at SS with 20 ps kept, changed 104 cells and, with the 5,060
violation nets of the second round and 4,134 neighbours, routed 9,429 nets
again to no violation in 35.3 min:

.. code-block:: text

   eco round 3 repaired: func  slow  setup    21.2 ps  hold    35.6 ps  hold under 10 ps 0
   eco round 3 repaired: func  fast  setup   226.0 ps  hold    15.0 ps  hold under 10 ps 0
   eco round 3: 0 router violations, detailed route 35.3 min
   eco round 3 routed: func  slow  setup     5.8 ps  hold    35.3 ps  hold under 10 ps 0
   eco round 3 routed: func  fast  setup   227.1 ps  hold    14.5 ps  hold under 10 ps 0

Sign-off of run 11's layout (``make THREADS=8 signoff`` in its build,
09:57 UTC; the build lay where the command finds no locked limits, so lock
read not applicable):

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 505 s
        fail slew/func/SS: 2 pins over; worst _139628_/B2 0.3281 ns (at most 0.32), _129685_/A2 0.328 ns (at most 0.32)
        fail slew/func/FF: 5 pins over; worst u_aligner.lane_line[26]$_DFF_P_/SE 0.3221 ns (at most 0.32), u_aligner.lane_line[35]$_DFF_P_/SE 0.3221 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 511 s
   PASS  goals        6 of 6 items passed, 0 s
   FAIL  record       20 of 22 items passed, 0 s
   SIGNOFF FAIL harbinger_oau (not signed off): 26 passed; failed: electrical, rebuilt, record; not applicable: lock, frozen, antenna, levels, faults

Setup is met (+5.8 ps at SS), hold is +35.3, +22.4 and +14.9 ps at SS, TT
and FF, cell area 12,690.1 um2, power 46.027 mW, 84,200 cells of which
1,900 hold buffers (498 of them only on scan inputs, 50.8 um2), wire length
979,819 um, no router violation and no judged deck marker. The slew misses
are small (at most 8.1 ps over 320 ps) and lie on nets that the third round
routed again without a slew repair after that route: the ECO session's own
report after the route listed the same seven pins. They follow, like run
10's setup miss, from routing the second round's floor again last.
The project's own checks on run 11's layout passed (``checks: PASS (11
checks)``, the scan shift of all eight chains and the reset check among
them), and ``make signoff`` ended ``make signoff: FAIL: signoff``.

Experiment: the first round keeping the clock wires, its route started again in a new session
---------------------------------------------------------------------------------------------

To test whether starting a route again in the same session makes the
floor, an experiment ran the first round as rounds 2 and 3 run (only the
changed signal nets and their neighbours routed again, every clock wire
kept), from the route stage's database, with the slow-net split of
``bd69b7e``, at 6 threads, outside ``make`` (scripts in the experiment's
own folder, not committed). The repair session wrote its database after
the incremental global route and stopped; each route then ran in a session
of its own, from that database, with the signal nets within 2 um of every
pin that had stopped a route before taken off.

.. code-block:: text

   eco round 1 repaired: func  slow  setup     2.1 ps  hold    38.2 ps  hold under 10 ps 0
   eco round 1 repaired: func  fast  setup   224.0 ps  hold    15.0 ps  hold under 10 ps 0
   eco round 1: 29193 nets routed again
   attempt 1: [ERROR DRT-1231] Pin u_descriptors.slot_prim\[761\]$_SDFFE_PP0P_/SE does not have access point
   attempt 2 (new session, 161 nets near that pin also cleared):
     violations by iteration 76323 11327 8365 423 35 7 7 1 1 1 1 1
     btest: 1 router violations

The route in a new session converged to one violation, the M5 short of
``net11528`` against VSS below the SRAM strip that the route stage itself
left, in 47.1 min at a peak of 14.7 GB. The same first round with the
route started again in the session that stopped (the incremental attempt above) ended on
40,390. So the floor comes from starting the route again in the session
that stopped, and the first round can keep the clock wires once a stopped
route is started again in a new session. The flow does not yet do that.

Extracted in a session of its own, the experiment's routed database timed:

.. code-block:: text

   btest routed: func  slow  setup   -17.1 ps  hold    38.7 ps  hold under 10 ps 0
   btest routed: func  fast  setup   217.4 ps  hold    12.7 ps  hold under 10 ps 0
   btest routed: shift fast  setup   428.7 ps  hold    13.8 ps  hold under 10 ps 0

against -273.2 ps and -12.5 ps when the first round routes the whole block
again: with the clock wires kept, hold at FF stayed above 10 ps through the
route (15.0 ps as repaired), and setup moved by 19 ps rather than 275. The
later rounds would repair the -17.1 ps from this database; that was not
run.
