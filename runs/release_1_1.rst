Release 1.1: make signoff from a clean checkout
================================================

Release 1.1 is commit ``771b55f``. We cloned the repository at that commit
into an empty folder beside the locked limits, with an empty build folder,
and ran::

   make THREADS=8 signoff

on this machine (15 cores, 47 GB) with no other run of the flow beside it.
In the same checkout we then ran ``signoff run signoff/harbinger_oau.toml
--record`` and ``signoff run signoff/harbinger_oau.toml --release``, each
with a build folder of its own (``--out``). A second clean clone of the
same commit ran ``make sim`` at 4 threads while the flow placed the block.

Verdicts
--------

``make signoff`` started at 17:23 UTC and ended after 4 h 0 min 18 s
(14,418 s). The checkout lay beside the locked limits, so lock was
compared in this run (lines of its log):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      16 of 16 items passed, 2 s
   PASS  slack        36 of 36 items passed, 346 s
   PASS  drc          3 of 3 items passed, 458 s
   PASS  routing      7 of 7 items passed, 841 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS harbinger_oau: 30 passed; not applicable: frozen, antenna, levels, faults
   stack: PASS, nothing above M7
   strap_share: PASS
   slvt: PASS, SLVT is 5.68% of standard cells, limit 35%
   check_floorplan: PASS
   check_layers: PASS
   SCAN_SHIFT PASS 15008 flops
   RESET_X PASS
   CHECK_VIEWS FF: PASS
   clock-report: PASS (6 modes and corners)
   checks: PASS (11 checks)
   cells-bad-input: stopped on the missing database, as it must
   make signoff: PASS

In the same checkout we then ran ``signoff run --record`` and, a minute
later, ``signoff run --release`` side by side, while ``make pictures`` and
``make scan-hops`` ran at one thread each. They took 1,132 s and 1,226 s.
The record run wrote runs/signoff.csv with the content that was committed,
so the checkout stayed clean:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      16 of 16 items passed, 2 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS harbinger_oau: 29 passed; not applicable: frozen, antenna, levels, faults, record

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      16 of 16 items passed, 2 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS harbinger_oau: 30 passed; not applicable: frozen, antenna, levels, faults

The goals are the three of this release and the three of the
specification (throughput, latency, die area). The items of the three of
this release in the report of ``make signoff``'s sign-off
(``build/signoff/harbinger_oau/report.json``), each passed, read:

.. code-block:: text

   0.014256 (at least 0.01)
   12648 (at most 12800)
   45.987 (at most 46.03)

Same layout as full run 13
--------------------------

The release run built full run 13's final layout again byte for byte.
Each stage's database has the same checksum as the one in the working
build in which run 13 ran stage by stage, every detailed route took the
same number of violations in every iteration, and every ECO route stopped
on the same pins without access and started again in a new session as
often as in run 13:

.. list-table::
   :header-rows: 1

   * - Stage
     - Database
     - Same as full run 13
   * - synthesis
     - ``harbinger_oau.synth.v``
     - yes
   * - placement
     - ``3_place.odb``
     - yes
   * - clock tree, chains stitched again
     - ``4_cts.odb``, ``scan_chains.txt``
     - yes
   * - global route
     - ``5_1_grt.odb``
     - yes
   * - detailed route (1 violation after 12 iterations)
     - ``5_route.odb``
     - yes
   * - ECO first round (two sessions, the first stopped on
       ``u_descriptors.slot_prim[761]/SE``; 1 violation)
     - ``5_3_eco.unrouted.odb``, ``5_3_eco.odb``
     - yes
   * - ECO second round (five sessions, four stopped on a pin without
       access; 1 violation)
     - ``5_4_eco.unrouted.odb``, ``5_4_eco.odb``
     - yes
   * - ECO third round (one session, 0 violations)
     - ``5_5_eco.unrouted.odb``, ``5_5_eco.odb``
     - yes
   * - finish
     - ``6_final.odb``, ``6_final.v``
     - yes
   * - GDS
     - ``6_final.gds``
     - equal except the dates in the library's and the 176 cells' header
       records (BGNLIB, BGNSTR)
   * - views
     - the sixteen files in views/
     - yes, equal to the committed ones
   * - sign-off figures
     - ``report.json``
     - every figure equal but the RTL simulation's run time

So the figures that the documents give for full run 13's final layout are
the release run's too, and the worst paths (runs/paths_release_1_1.rst,
written by ``scripts/worst_paths.tcl`` from the release run's sign-off
reports) equal those of run 13's sign-off. The stage stamps of run 13's
second and third ECO rounds, which were written by hand, equal those that
the release run wrote. The first round's stamp differs only because it
covers the route stage's SPEF, whose header carries the date of
extraction.

Release 1.0 against release 1.1
-------------------------------

Release 1.0's figures are those of its release run (runs/release_1_0.rst,
commit ``9f707e3``), release 1.1's those of this release run. Both are
sign-off figures unless the row names another command. Setup and hold are
the worst slack of each mode and corner, as sign-off timed them on the
block's own extraction.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0
     - Release 1.1
     - Limit or goal
   * - sign-off (``make signoff``)
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     -
   * - cells without SRAMs, taps and fillers (``make cells``)
     - 89,791
     - 83,859
     - about 50,000 (plan)
   * - of these: logic from synthesis
     - 55,202
     - 55,202
     -
   * - scan flops
     - 15,008
     - 15,008
     -
   * - clock gates and their clones
     - 393
     - 393
     -
   * - clock tree buffers, loads and delay buffers
     - 4,171
     - 4,171
     -
   * - hold buffers
     - 7,719 (787.8 um2)
     - 1,652 (168.6 um2)
     -
   * - hold buffers that end only on scan inputs
     - 6,665 (680.2 um2)
     - 452 (46.1 um2)
     - under 1,000
   * - repair buffers, placement
     - 5,376
     - 5,376
     -
   * - repair buffers, slew, load and routing
     - 851 (221.4 um2)
     - 986 (252.0 um2)
     -
   * - port buffers, scan tails, tie cells
     - 1,056, 8, 7
     - 1,056, 8, 7
     -
   * - cell area (``cell_area_um2``)
     - 13,235.5 um2
     - 12,647.7 um2
     - at most 12,800 um2 (goal)
   * - utilization at the end
     - 58.1%
     - 56.3%
     -
   * - power at the workload, TT (``power_mw``)
     - 46.026 mW
     - 45.987 mW
     - at most 46.03 mW (goal)
   * - of it: clock network, SRAMs, leakage
     - 8.95, 25.11, 1.17 mW
     - 8.98, 25.11, 1.17 mW
     -
   * - setup, ``func``, SS / TT / FF
     - +2.8 / +157.5 / +219.6 ps
     - +16.4 / +147.4 / +213.2 ps
     - at least 0
   * - setup, ``shift``, SS / TT / FF
     - +956.0 / +1,054.3 / +1,107.5 ps
     - +958.5 / +1,055.5 / +1,108.3 ps
     - at least 0
   * - hold, ``func`` and ``shift`` alike, SS / TT / FF
     - +18.1 / +11.6 / +2.6 ps
     - +38.7 / +22.9 / +14.3 ps
     - at least 10 ps (goal)
   * - scan hops under 10 ps of hold at FF (``make scan-hops``)
     - 232 of 15,000
     - 0 of 15,000
     -
   * - scan wire, flop output to next scan input (``make scan-hops``)
     - 56,067 um
     - 72,967 um
     -
   * - total wire length, vias
     - 941,646 um, 1,193,875
     - 979,125 um, 1,222,638
     -
   * - router violations
     - 0
     - 0
     - 0
   * - deck: markers beyond the stock rules, stock markers, LVS
     - 0, 45,870, pass
     - 0, 48,849, pass
     - 0, listed, pass
   * - static drop at the workload, VDD / VSS
     - 1.465% / 1.293%
     - 1.466% / 1.293%
     - at most 2.5% each
   * - static drop at the floorplan, VDD / VSS (``make ir-floorplan``)
     - 1.61% / 2.11%
     - 1.61% / 2.11%
     - at most 2.5% each
   * - grid share of the M6 / M7 tracks (``make check-strap-share``)
     - 19.5% / 18.8%
     - 19.5% / 18.8%
     - at most 20%
   * - port-register skew at SS, ``core_clk`` / ``ring_clk``
     - 31.8 / 98.5 ps
     - 53.8 / 97.8 ps
     - at most 62.5 / 500 ps
   * - mean ``core_clk`` arrival at SS
     - 434.7 ps
     - 447.8 ps
     -
   * - clock-pin slew at TT
     - 42.5 ps
     - 35.9 ps
     - at most 60 ps
   * - SLVT share of cells (``make check-slvt``)
     - 5.15%
     - 5.68%
     - at most 35%
   * - ``make signoff`` at 8 threads
     - 3 h 58 min
     - 4 h 0 min
     -

The cell count falls by 5,932, and the hold buffers by 6,067: the tree
stage's hold repair added 304 buffers instead of 6,194, and the ECO added
1,348 (1,294, 48 and 6 in its three rounds) instead of 1,525. The slew,
load and routing repair buffers grew by 135. Among them are the ECO's 42
slow-net buffers (release 1.0: 5) and its one buffer at the load of the
net that the route stage had left shorted against VSS. Cell area falls by 587.8 um2 and power by
0.039 mW. The scan wire grows by 30%, because a leaf's flops lie in a
cluster rather than a row, and the total wire by 4%. The port-register
skew at SS grows to 53.8 ps at the first flop of chain 5
(``u_descriptors.group[1].stored_q[4]``, fed from ``scan_in[5]``): the
chains are stitched again after the latency trim, so their end flops,
which face the scan ports, are not aimed at the port latency. The beat-bus
and L2 registers also spread wider, +46 / -34 ps at SS by the clock
report against +39 / -21 ps, for a cause not traced.

Pictures
--------

``make pictures`` on the release layout wrote runs/layout.png,
runs/clock_tree.png and runs/congestion.png.

* runs/layout.png: the routed block, cells coloured by the unit of the
  registers on their nets, the SRAM strip along the north edge, the M6 and
  M7 straps and the pins. Its legend counts 1,652 hold buffers, against
  7,718 in release 1.0's picture (which did not count its one
  ``eco_hold`` cell); at this scale the two pictures look alike.
* runs/clock_tree.png: the clock nets from each port through the tree's
  buffers, the 393 gates and clones to the registers, and the eight SRAM
  clock buffers in the top row below the strip, each under its SRAM's
  clock pin.
* runs/congestion.png: the route stage's global route, M2 to M6, as routed
  tracks over free tracks per GCell; 47% overall (release 1.0: 45%). The
  picture marks 33 GCells whose usage in the database exceeds their
  capacity by one track (release 1.0: none): 9 on M4, 21 on M5 and 3 on
  M6, in the logic below the strip. The global router's own report of the
  same route reads no overflow on any layer. The detailed route left one
  violation, the short of ``net11528`` on M5 below bank 0, slice 0, two
  microns west of one of those GCells, which the ECO's third round
  removed.

Times
-----

Each stage's end is the time stamp of its database. The whole run took
4 h 0 min 18 s (14,418 s), against 3 h 58 min for release 1.0.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Took
   * - synthesis
     - 17:25
     - 2 min
   * - floorplan, grid, scan, placement
     - 17:44
     - 19 min
   * - clock tree, latency trim, chains stitched again, hold repair
     - 17:49
     - 5 min
   * - global route
     - 18:13
     - 23 min
   * - detailed route
     - 18:47
     - 34 min
   * - ECO, first round
     - 19:33
     - 46 min
   * - ECO, second round
     - 20:17
     - 44 min
   * - ECO, third round
     - 20:38
     - 21 min
   * - finish (fill, extraction, GDS)
     - 20:43
     - 5 min
   * - views, cell composition, floorplan IR analysis
     - 20:57
     - 14 min
   * - ``signoff run``
     - 21:11
     - 14 min
   * - project checks and their bad inputs
     - 21:23
     - 12 min

The ECO took 1 h 51 min of the run. In run 13 its rounds had taken 81, 79
and 31 minutes beside a second 8-thread run; alone they took 46, 44 and 21.

Not run
-------

``make ci`` and ``make model`` were not run in the release checkout, and
``make formal-mutants`` (the proofs of the surviving mutants, outside
``make signoff``) was not run again. ``make sim`` ran in the second clone:
all twelve runs passed in 250 s, with ``sustained_beats_per_cycle`` 1.000
and ``oldest_wave_latency_cycles`` 15. ``make pictures`` and ``make
scan-hops`` ran in the release checkout after ``make signoff``.
