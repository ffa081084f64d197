Release 1.0: make signoff from a clean checkout
================================================

Release 1.0 is commit ``9f707e3``. We cloned the repository at that commit
into an empty folder, with an empty build folder, and ran::

   make THREADS=8 signoff

on this machine (15 cores, 47 GB) with nothing else of the flow running.
In the same checkout we then ran ``signoff run signoff/harbinger_oau.toml
--record`` and ``signoff run signoff/harbinger_oau.toml --release``, each
with a build folder of its own (``--out``). A second clean clone of the
same commit ran ``make sim`` and ``make model`` beside the flow at 4
threads.

Verdicts
--------

``make signoff`` started at 10:49 UTC and ended after 3 h 57 min 45 s (14,265 s):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 381 s
   PASS  drc          3 of 3 items passed, 536 s
   PASS  routing      7 of 7 items passed, 934 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS harbinger_oau: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   stack: PASS, nothing above M7
   strap_share: PASS
   slvt: PASS, SLVT is 5.15% of standard cells, limit 35%
   check_floorplan: PASS
   check_layers: PASS
   SCAN_SHIFT PASS 15008 flops
   RESET_X PASS
   CHECK_VIEWS FF: PASS
   clock-report: PASS (6 modes and corners)
   checks: PASS (11 checks)
   cells-bad-input: stopped on the missing database, as it must
   make signoff: PASS

The checkout lay in a folder where the sign-off command found no locked
limits to compare with, so lock read "not applicable" in this run. We then
moved the checkout, build folder and all, beside the locked limits and ran
``signoff run --record`` and, 2.5 minutes later, ``signoff run
--release`` side by side. They took 1,529 s and 1,447 s, and lock passed
in both. The record run wrote runs/signoff.csv with the content that was
committed, so the checkout stayed clean:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 2 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS harbinger_oau: 29 passed; not applicable: frozen, antenna, levels, faults, record

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 3 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS harbinger_oau: 30 passed; not applicable: frozen, antenna, levels, faults

Same layout as full run 9
-------------------------

The release run built full run 9's final layout again byte for byte.
Each stage's database has the same checksum as the one in the working
build in which run 9 ran stage by stage, and every detailed route took the
same number of violations in every iteration:

.. list-table::
   :header-rows: 1

   * - Stage
     - Database
     - Same as full run 9
   * - synthesis
     - ``harbinger_oau.synth.v``
     - yes
   * - placement
     - ``3_place.odb``
     - yes
   * - clock tree
     - ``4_cts.odb``
     - yes
   * - global route
     - ``5_1_grt.odb``
     - yes
   * - detailed route (0 violations after 9 iterations)
     - ``5_route.odb``
     - yes
   * - ECO first round (0 after 8)
     - ``5_3_eco.odb``
     - yes
   * - ECO second round (0 after 8)
     - ``5_4_eco.odb``
     - yes
   * - ECO third round (0 after 7)
     - ``5_5_eco.odb``
     - yes
   * - finish
     - ``6_final.odb``, ``6_final.v``
     - yes
   * - GDS
     - ``6_final.gds``
     - equal except the dates in the library's and the 163 cells' header records
   * - views
     - the ten files in views/
     - yes, equal to the committed ones

So the figures that the documents give for full run 9's final layout are
the release run's too. The two stage stamps of run 9 that were written by
hand (the ECO's second and third rounds) equal the stamps that the release
run wrote. The first round's stamp differs, only because it covers the
route stage's SPEF, whose header carries the date of extraction. runs/signoff.csv was not changed by the new record.

Stack results
-------------

The two results that the cut stack needs, from the release run's own
checks:

.. code-block:: text

   stack: V7      75/*            0 shapes
   stack: M8      80/*            0 shapes
   stack: V8      85/*            0 shapes
   stack: M9      90/*            0 shapes
   stack: V9      95/*            0 shapes
   stack: Pad     96/*            0 shapes
   stack: PASS, nothing above M7
   strap_share: M6: 19.5% of 2063 tracks taken by the grid, within the specification's 20%
   strap_share: M7: 18.8% of 4053 tracks taken by the grid, within the specification's 20%
   strap_share: PASS

Times
-----

Each stage's end is the time stamp of its database. Detailed routing ran
at a peak of 15.8 GB at the route stage and 18.9 GB in the ECO's rounds.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Took
   * - synthesis
     - 10:52
     - 3 min
   * - floorplan, grid, scan, placement
     - 11:18
     - 25 min
   * - clock tree
     - 11:25
     - 7 min
   * - global route
     - 11:35
     - 10 min
   * - detailed route
     - 12:15
     - 40 min
   * - ECO, first round
     - 13:08
     - 53 min
   * - ECO, second round
     - 13:40
     - 32 min
   * - ECO, third round
     - 13:59
     - 19 min
   * - finish (fill, extraction, GDS)
     - 14:05
     - 6 min
   * - views, cell composition, floorplan IR analysis
     - 14:16
     - 11 min
   * - ``signoff run``
     - 14:33
     - 17 min
   * - project checks and their bad inputs
     - 14:47
     - 14 min

Testbench and models at the release commit
------------------------------------------

``make sim`` (Verilator, 12 runs) passed every run in 287 s, with
``sustained_beats_per_cycle`` 1.000 and ``oldest_wave_latency_cycles`` 15.
``make model`` passed both Murphi models (``oau_slots``: 46,168,980 states
in 192 s; ``oau_pipeline``: 1,036,157 states in 115 s), and each of the
eleven stated rules failed with its recorded counterexample, in 360 s.

Not run
-------

``make ci`` was not run in the release checkout. ``make formal-mutants``
(the proofs of the surviving mutants, outside ``make signoff``) and
``make pictures`` were not run again: the pictures in runs/ come from full
run 9's final layout, which is the release layout.
