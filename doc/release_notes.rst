Harbinger-OAU release 1.0
=========================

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
-------------------------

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
-------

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
------------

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
------------------------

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
----------

``make signoff`` rebuilds every result from the committed files and the
installed tools (README, Using the repository). At 8 threads it took
3 h 58 min on this machine, with the ECO's detailed routes at a peak
of about 19 GB. At a fixed thread count the flow repeats exactly: the
release run built the layout of full run 9, which had run stage by stage in
another build, byte for byte. ``make signoff`` should therefore be run with
``THREADS=8`` to reproduce this release.
