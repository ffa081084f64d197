Harbinger-OAU release notes
===========================

Release 1.1
-----------

Release 1.1 is the second hand-off of Harbinger-OAU to shader-engine
integration. It is the block ``harbinger_oau`` with the RTL frozen at
commit ``1488805`` and the outline, pins, grid and port budgets of release
1.0. The layout is new from the clock tree on. The release is commit
``771b55f``.

We built the release with ``make signoff`` from a clean checkout of that
commit at 8 threads, and ran ``signoff run --record`` and ``signoff run
--release`` in the same checkout after it. runs/release_1_1.rst keeps the
run's verdict lines and times, and the table of release 1.0 against
release 1.1.

What changes for integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Hold inside the block is at least 14.3 ps at FF, 22.9 ps at TT and
  38.7 ps at SS, in both modes (release 1.0: 2.6, 11.6 and 18.1 ps). A top
  that reads hold 4 to 6 ps worse than the block alone thus keeps about
  10 ps at FF.
* The timing models (``views/*.lib``) and the constraints are new, written
  from the release 1.1 layout. The abstract and the pin-order file are
  unchanged.
* New: constraints for a top that reads the models only,
  ``views/harbinger_oau_{func,shift}_{SS,TT,FF}.top.sdc``, one for each mode
  and corner. They name no pin inside the block. The block's own
  ``harbinger_oau_func.sdc`` and ``harbinger_oau_shift.sdc`` serve a top
  that times the block flat with its netlist and SPEF (the integration
  notes, Hand-off views).
* The scan chains are stitched in the order of the clock tree. Chains 0 to
  6 are on ``core_clk`` with 2,106 or 2,107 flops, chain 7 on ``ring_clk``
  with 264, and the ports are where they were. The chain list of the
  release is ``build/route/scan_chains.txt``.
* The clock insertion moved by up to 13 ps (mean ``core_clk`` arrival at
  SS 448 ps, against 435 ps), and the port registers spread further about
  their mean (53.8 ps at SS, against 31.8 ps, limit 62.5 ps), the widest
  being a scan chain's first flop. The models carry the new insertion.

What integration receives
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - abstract LEF, pin-order file, Liberty models for SS, TT and FF (late
       and early), constraints for the ``func`` and ``shift`` modes, for the
       block with its netlist and for a top with the models only
     - views/, committed, equal to the views that the release run built
   * - routed database, DEF and GDS on the M7 stack, final netlists with and
       without physical cells, SPEF for each corner, the scan chain list
     - built by ``make signoff`` under build/, not committed
   * - integration notes (pins, clocks, resets, port budgets, hold at the
       top, scan, power, routing over the block, stated limits, views)
     - the Harbinger-OAU integration notes
   * - ports, protocols and registers
     - the Harbinger-OAU interface description

Results
~~~~~~~

The figures are those of the release run. runs/release_1_1.rst sets every
figure beside release 1.0's, and the README gives the full target table.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - sign-off
     - ``make signoff``: PASS, its sign-off SIGNOFF PASS (30 passed, lock
       compared); ``--record`` and ``--release``: SIGNOFF PASS (29 and 30
       passed, the record equal to runs/signoff.csv)
   * - goals of this release
     - hold 14.3 ps (at least 10 ps), cell area 12,647.7 um2 (at most
       12,800 um2), power at the workload 45.987 mW (at most 46.03 mW)
   * - setup at SS
     - +16.4 ps in the ``func`` mode
   * - hold at SS, TT and FF, both modes
     - +38.7 ps at SS, +22.9 ps at TT, +14.3 ps at FF
   * - port skew at SS, clock-pin slew at TT
     - 53.8 ps (limit 62.5 ps), 35.9 ps (limit 60 ps)
   * - routing, DRC, LVS
     - 0 router violations, no deck marker beyond the stock rules, LVS passes
   * - static drop, VDD and VSS
     - 1.47% and 1.29% at the workload (45.99 mW), 1.61% and 2.11% at the floorplan (limit 2.5%)
   * - grid share of the M6 and M7 tracks
     - 19.5% of M6 and 18.8% of M7 (limit 20%)
   * - shapes above M7 in the GDS
     - none
   * - cells
     - 81,866 at synthesis, 83,859 at the end, 1,652 of them hold buffers,
       452 of those only on scan inputs

How the figures moved
~~~~~~~~~~~~~~~~~~~~~

* Scan order. Stitched by location, a scan hop often joined flops under
  different gates and leaves, and 6,665 of release 1.0's 7,719 hold
  buffers served only scan inputs. Stitched in tree order after the clock
  tree, 13,418 of the 15,000 hops join two flops of one leaf, the tree
  stage needs 304 hold buffers instead of 6,194, and 452 hold buffers end
  only on scan inputs. The hold buffers take 168.6 um2 against 787.8 um2,
  which is more than the 587.8 um2 of cell area that the release recovers
  in all: the slew, load and routing repair buffers grew by 30.6 um2. The
  hops are 30% longer (72,967 um against 56,067 um).
* SRAM clocks. Each SRAM's clock buffer hangs two levels above the nearest
  leaf buffer, so that the SRAM is clocked before the registers that write
  it. The write pin that limited release 1.0 at FF (``wd_in[49]`` of bank
  0, slice 1, +2.6 ps) has +27.3 ps.
* ECO. Every round keeps the clock wires as the clock stage left them,
  routes again only the signal nets it changes, with their neighbours, and
  routes in detail in OpenROAD sessions of its own, started again in a new
  session when the router stops on a pin without access. Every hold repair
  aims at 15 ps, and the last round repairs setup with the hold cells held
  and hold last, so routing no longer takes hold below 10 ps.

Known limits
~~~~~~~~~~~~

The limits of release 1.0 (below) stay: small waves alternating between
append buffers, signals on M2 to M6, and the SRAM's typical view only.

Weaknesses and open work
~~~~~~~~~~~~~~~~~~~~~~~~

* A detailed route that stops on a pin without access names only the
  first such pin, so a route can take several sessions: the ECO's second
  round took five, four of them stopped after 4 to 7 minutes in the
  release run.
* The route stage's global router counts the M5 tracks over the SRAMs,
  where the grid's via bars leave no crossing, so the route stage leaves
  one short of ``net11528`` against VSS, which only the ECO's third round
  removes, by giving the net a buffer at its load.
* The ECO's incremental global route sees only the nets that it routes, so
  the changed nets are routed without the congestion of the kept ones.
* The port registers spread 53.8 ps about their mean at SS (limit
  62.5 ps), wider than release 1.0's 31.8 ps. The widest is the first
  flop of chain 5, because the chains are stitched again after the latency
  trim and their end flops are not aimed at the port latency. The
  beat-bus and L2 registers spread wider too (+46 / -34 ps at SS against
  +39 / -21 ps), for a cause not traced.
* Mutants 14 and 95 are proved equivalent only in part
  (runs/mutants.rst), and the block has about 82,000 cells at synthesis,
  against the plan's estimate of 50,000.

Rebuilding
~~~~~~~~~~

``make signoff`` rebuilds every result from the committed files and the
installed tools (README, Using the repository). At 8 threads it took
4 h 0 min on this machine (release 1.0: 3 h 58 min), 1 h 51 min of it in
the ECO, with the detailed routes at a peak of about 16 GB. At a fixed
thread count the flow repeats exactly: the release run built the layout
of full run 13, which had run stage by stage in another build, byte for
byte (runs/release_1_1.rst). ``make signoff`` should therefore be run with
``THREADS=8`` to reproduce this release.
Release 1.0 is rebuilt from its own commit, ``9f707e3``.

Release 1.0
-----------

Release 1.0 is the first hand-off of Harbinger-OAU, the ordered append and
export unit, to shader-engine integration. It is the block ``harbinger_oau``
at ``NUM_BUFFERS`` = 8, hardened on ASAP7 with the stack cut at M7, at
800 MHz. The release is commit ``9f707e3``. Its RTL is the one
frozen at commit ``1488805``.

We built the release with ``make signoff`` from a clean checkout of that
commit at 8 threads, and ran ``signoff run --record`` and ``signoff run
--release`` in the same checkout after it. runs/release_1_0.rst keeps the
run's verdict lines and times.

What integration receives
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - abstract LEF, pin-order file, Liberty models for SS, TT and FF (late
       and early), constraints for the ``func`` and ``shift`` modes
     - views/, committed, equal to the views that the release run built
   * - routed database, DEF and GDS on the M7 stack, final netlists with and
       without physical cells, SPEF for each corner
     - built by ``make signoff`` under build/, not committed
   * - integration notes (pins, clocks, resets, port budgets, hold margin,
       scan, power, routing over the block, stated limits)
     - the Harbinger-OAU integration notes
   * - ports, protocols and registers
     - the Harbinger-OAU interface description

Results
~~~~~~~

The figures are those of the release run. The README gives the full target
table.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - sign-off
     - ``make signoff``: PASS, its sign-off SIGNOFF PASS (29 passed); ``--record`` and ``--release``: SIGNOFF PASS (29 and 30 passed, the record equal to runs/signoff.csv)
   * - setup at SS
     - +2.8 ps, from ``ab_valid``
   * - hold at SS, TT and FF, both modes
     - +18.1 ps at SS, +11.6 ps at TT, +2.6 ps at FF
   * - port skew at SS, clock-pin slew at TT
     - 31.8 ps (limit 62.5 ps), 42.5 ps (limit 60 ps)
   * - routing, DRC, LVS
     - 0 router violations, no deck marker beyond the stock rules, LVS passes
   * - static drop, VDD and VSS
     - 1.47% and 1.29% at the workload (46.03 mW), 1.61% and 2.11% at the floorplan (limit 2.5%)
   * - grid share of the M6 and M7 tracks
     - 19.5% of M6 and 18.8% of M7 (limit 20%)
   * - shapes above M7 in the GDS
     - none
   * - cells
     - 81,866 at synthesis, 89,791 at the end, 7,719 of them hold buffers

Known limits
~~~~~~~~~~~~

These are stated in the specification and the integration notes, and they
stay in this release.

* Small waves that alternate between append buffers can take up to two L2
  writes a beat, and the input rate then falls towards half a beat a cycle.
* Signals route on M2 to M6. With M7 as the router's top layer, track
  assignment crashes on the kit's Pad layer directly above it, and M7 holds
  the grid only. Nothing of the chip routes over the block.
* The SRAM has a typical view only, so every figure through an SRAM pin is
  an estimate.

Weaknesses and open work
~~~~~~~~~~~~~~~~~~~~~~~~

* Hold at FF is met by 2.6 ps only, at an SRAM write pin. A top reads
  hold 4 to 6 ps worse than the block alone, so the chip should check hold
  at FF with flat timing of the block's netlist and SPEF.
* The ECO's first round routes the clock nets again, which moves hold by up
  to 27 ps before the second round repairs it.
* The ECO's later rounds route again the signal nets of every cell within
  1 um of a changed cell, to keep the router from stopping on a kept pin
  (DRT-1231), and they repeat two blocks of the first round's script.
* Most hold buffers (6,665 of 7,719) serve scan inputs fed straight from
  the previous flop.
* Mutants 14 and 95 of the mutant draw are proved equivalent only in part
  (runs/mutants.rst).
* The block has about 82,000 cells at synthesis, against the plan's
  estimate of 50,000, at the smallest legal number of append buffers.

Rebuilding
~~~~~~~~~~

``make signoff`` rebuilds every result from the committed files and the
installed tools (README, Using the repository). At 8 threads it took
3 h 58 min on this machine, with the ECO's detailed routes at a peak
of about 19 GB. At a fixed thread count the flow repeats exactly: the
release run built the layout of full run 9, which had run stage by stage in
another build, byte for byte. ``make signoff`` should therefore be run with
``THREADS=8`` to reproduce this release.
