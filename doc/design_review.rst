Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second review of the
plan followed the same way, and so did reviews of the plans for release
1.1 (rows L1 to L3) and release 1.2 (rows C1 to C3). Each row gives the failing case, its severity,
the fix adopted (or why there is none), the test or run that covers it and
its result. Testbench runs are named by their ``+test`` value.

Results marked ``9f707e3`` were run at the commit of release 1.0, in a
clean checkout, with ``make sim`` and ``make model``. All twelve testbench
runs passed there, and both models finished without an error
(``oau_slots`` at 46,168,980 states in 192 s, ``oau_pipeline`` at
1,036,157 states in 115 s). Results marked release run come from the
release run of the same commit (``make signoff`` from a clean checkout,
runs/release_1_0.rst): its sign-off, its floorplan analysis and the
project's own checks. Rows L1 to L3 cite the release run of release 1.1
(commit ``771b55f``, runs/release_1_1.rst) in the same way. Rows C1 to C3
cite full runs 14 to 16 (runs/clock_tree_release_1_2.rst,
runs/route_sram_bars.rst); release 1.2 has no release run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 24 18 19

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - Three-beat and two-beat waves finishing interleaved with one-beat
       waves put six beats of the oldest waves into one bank and three into
       the other, so retire lost a cycle it never made up while ingress ran
       (about 0.96 beats per cycle). The first throughput figure counted
       only cycles with ``ab_valid`` high and read 1.000 by construction.
     - serious
     - Retire has the store first and reads in order. A pair's first beat
       goes to the bank retire is not reading, with one bank bit per pair,
       and a colliding second beat waits in a write buffer. The figure
       counts beats over all cycles of the steady-state window, with a
       source that launches whenever the credit allows.
     - ``workload`` (``sustained_beats_per_cycle``, at least 0.98),
       ``bank`` (``one_three_beat_beats_per_cycle``)
     - Pass at 1.000 and 1.000, with no cycle of ``ab_ready`` low in the
       workload's window (``9f707e3``).
   * - R2
     - The oldest wave with 64 records from word 4, arriving last, left its
       last two lines at cycles 16 and 17, because retire waited for the
       wave to complete.
     - serious
     - Retire streams the oldest wave, reading each beat in the cycle after
       it is written.
     - ``latency`` (``oldest_wave_latency_cycles``, at most 16), aligned
       and unaligned, one-beat and eight-beat, and 14 stream cases
     - Pass at 15 cycles in the worst case, and 14 in each stream case
       (``9f707e3``).
   * - R3
     - One-beat waves of eight records alternating between two buffers at
       word 4 need twelve writes for eight beats (at most 0.667 beats per
       cycle). Seven-record waves each to another buffer need 22 writes for
       16 beats (at most 0.727), over eight buffers or sixteen.
     - moderate
     - None in the design. Buffers change in wave order only at draw
       boundaries, and open lines per buffer would add about 2,500 flops to
       the most congested unit. The specification states the condition
       (section Throughput).
     - ``alternate`` (rates over two and all eight buffers, reported, and
       the run fails below 0.5)
     - Pass (``9f707e3``). The run's figures (0.720 and 0.815) are taken
       over a window of waves and are not sustained rates; the ceilings
       above bound the sustained rate.
   * - R4
     - The credit returned a slot whose rows were still to be read. With
       ``l2_ready`` low for 500 cycles, wave 74 could overwrite wave 10's
       rows or hang retire as a second header.
     - serious
     - A slot is released only after its wave's last row read is issued,
       and reads are issued only against staging credits.
     - ``l2_stall``, message model, pipeline model
     - Pass. Retire held at wave 192 with 64 waves in flight for 1,000
       cycles of ``l2_ready`` low, then every record was checked. Both
       models found no error (``9f707e3``).
   * - R5
     - After power-up a buffer's enable flop could hold 1 and its base a
       random value, because its clock gate opened only on a ring write,
       which the reset clears.
     - serious
     - Every clock gate's enable is forced on while its domain is in reset.
     - sign-off gate-level simulation from random and all-ones starts,
       ``make check-reset-x`` (four-state reset run on the RTL)
     - Gate-level simulation passed on the synthesized and final netlists
       (release run). The four-state run passed with buffer enables read
       as 0 (release run).
   * - R6
     - A core reset alone restarted the window at 0 while the shader
       engine's numbering carried on, and one lost beat could only be
       cleared by a reset.
     - serious
     - Ingress stays closed after a core reset until software writes the
       starting wave number and sets the enable. A close command retires
       the oldest wave.
     - ``core_reset`` (reset in mid-traffic, restart at wave 200, a lost
       beat cleared by a close), ``close``
     - Pass (``9f707e3``).
   * - R7
     - A repeated beat index completed a three-beat wave and sent stale
       words to memory. A count of 72 never completed or read the next
       slot's row.
     - serious
     - A received mask per descriptor drops a repeated index, and a count
       above 64 is flagged and kept as a wave with no records.
     - ``malformed`` (repeated beat, count above 64, beat past the count,
       tag mismatch, beats outside the window)
     - Pass, with 3 beats dropped as WINDOW, 2 as BEAT_RANGE, 2 as REPEAT
       and 4 as TAG, and every L2 write checked against the reference
       model (``9f707e3``).
   * - R8
     - After a short ring reset, the first access was answered with the
       response to the access before the reset.
     - serious
     - During a ring reset the node still acknowledges and discards core
       responses, and after it raises ``ring_in_ready`` only once the
       synchronized busy flag is low.
     - ``ring_reset`` (a reset in each of 17 ring cycles of a read and of
       a write, each followed by an access in the first cycle),
       ``min_reset`` (resets at the minimum length swept across an access)
     - Pass (``9f707e3``).
   * - R9
     - Static drop with one feed point per bump reached 2.2 to 4.6% over the
       SRAM strip, and up to 5.8% with logic.
     - serious
     - Sign-off is fed at points under each 16 um bump pad, a pad row of
       each rail crosses the SRAM strip, strap density is spent unevenly
       within 20% per layer, and the drop is checked at the floorplan.
     - ``make ir-floorplan``, sign-off ``ir``
     - Pass at 1.61% on VDD and 2.11% on VSS at the floorplan, and 1.47%
       on VDD and 1.29% on VSS at 46.03 mW in sign-off (release run). These
       are estimates, since each SRAM is taken at a fixed 3 mW.
   * - S1
     - Empty waves alternating between two buffers were released by retire
       faster than the allocator took them, so the allocator waited for a
       header in a slot that a later wave then reused, and gave that later
       wave an early address.
     - serious
     - Retire works on a wave only once the allocator has passed it, so the
       retire pointer never passes the allocator's.
     - ``registers`` (48 waves, mostly empty, alternating, wave 0 last),
       pipeline model
     - Pass. The pipeline model found no error (``9f707e3``).
   * - S2
     - One-beat waves arriving while retire read long waves all went to the
       bank retire was not reading, so the next sixteen reads came from one
       bank and stopped every pair's second beat, about 8 beats accepted
       in 32 cycles.
     - serious
     - A one-beat wave takes the bank opposite to the previous wave's last
       beat, so runs of one-beat waves alternate banks in retire order. Both
       banks are written when retire idles, and retire gives up a read when
       the four-beat write buffer is full.
     - ``bank`` (``bank_run_beats_per_cycle``, and the run fails on an
       ingress stall longer than 2 cycles)
     - Pass at 1.000, with no ingress stall (``9f707e3``).
   * - S3
     - A core reset set ``ab_retire_seq`` to 0, so the shader engine, not
       in reset, launched waves that later fell outside the restarted
       window and were lost.
     - serious
     - A new output ``ab_retire_seq_valid`` is low from the core reset until
       software has written the starting wave number and set the enable.
       The engine launches only while it is high.
     - ``core_reset`` (``ab_retire_seq_valid`` and ``ab_ready`` checked low
       after the reset, then a restart at wave 200)
     - Pass (``9f707e3``).
   * - S4
     - A core reset during a ring read cleared the response fields while the
       ring side was still synchronizing the response, so software could
       read 0 with good status.
     - serious
     - The response data and status registers are left out of the core
       reset and change only when a new request is served.
     - ``ring_reset`` (a core reset at 24 points of a ring read)
     - Pass, with no wrong value returned with good status
       (``9f707e3``).
   * - S5
     - Closing a stuck wave that was already allocated and partly written
       could not make it a wave with no records, because the counter
       already included it and some records were in memory.
     - moderate
     - A close keeps the allocated range and the written records, skips the
       missing beats, and captures the buffer, address, count and received
       mask for software. Only a wave whose header never arrived is closed
       as empty.
     - ``close`` (a close in each of the 64 slots), ``core_reset``, message
       model
     - Pass. The message model found no error (``9f707e3``).

Protocol model findings
-----------------------

The two Murphi models (``model/README.rst``) were run against the rules as
first written, and each rule below failed with a counterexample. The fix is
in the specification, and ``make model`` rebuilds each failing rule and
requires its counterexample, so every one stays a regression test. The
rule's name in the model is given in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 24 17 16

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - M1
     - An empty wave's only beat is lost and nothing else is in flight. The
       close did nothing "with no wave in flight", so the wave never
       retired.
     - serious
     - The close acts on the named oldest wave whenever it is incomplete.
     - ``model_cases`` (a lost empty wave with nothing in flight),
       ``close`` (whole waves lost with younger waves in flight), message
       model (``CLOSE_LAUNCHED``)
     - Pass. The rule as first written stops with a deadlock
       (``9f707e3``).
   * - M2
     - A close before the allocator reached a wave with a header reported
       no address, and the wave was allocated later with its full count.
     - moderate
     - A close of a wave with a header waits for its allocation.
     - ``model_cases`` (header and close stepped a cycle apart), message
       model (``CLOSE_ALLOCATED``)
     - Pass. The rule as first written stops with its counterexample
       (``9f707e3``).
   * - M3
     - A late beat of a closed wave was accepted and written, although the
       close report called it missing.
     - serious
     - Ingress drops every beat of a closed wave as CLOSED.
     - ``close`` (a late beat of a closed wave), both models
       (``FREEZE_CLOSED``)
     - Pass, with the late beat dropped as CLOSED. Both models stop with
       their counterexamples under the rule as first written
       (``9f707e3``).
   * - M4
     - A buffered write of a released slot landed in the slot's next wave.
     - serious
     - The store drops buffered writes of a released slot.
     - ``model_cases`` (empty and clipped waves behind a wave being read),
       message model (``DRAIN``)
     - Pass. The rule as first written stops with its counterexample
       (``9f707e3``).
   * - M5
     - Release only in the cycle of the last read never came when an
       unkept beat completed the wave later.
     - serious
     - Release is a level, set once the wave is complete and all kept reads
       are issued.
     - ``model_cases`` (clipped waves with a late unkept beat), both models
       (``LATE_RELEASE``)
     - Pass. The message model stops with a deadlock and the pipeline
       model with a wave that never retires under the rule as first
       written (``9f707e3``).
   * - M6
     - A beat delivered 192 waves after its wave retired aliases into the
       window and lands in a later wave's slot.
     - moderate
     - None in the block, because the 8-bit wave number cannot tell. The
       interface requires the shader engine never to deliver such a beat.
     - Message model only (``LATE_BEAT_AGE``). The block cannot tell such
       a beat from a new one, so no testbench run covers it.
     - The model without the requirement stops with a beat accepted into a
       slot its wave does not own (``9f707e3``).
   * - M7
     - A pair whose first beat was lost had no bank for its second beat.
     - serious
     - Whichever beat of a pair is written first sets the pair's bank.
     - ``close`` (a pair's first beat lost), pipeline model
       (``PAIR_BANK``)
     - Pass. The rule as first written stops on a read of an undefined
       bank bit (``9f707e3``).
   * - M8
     - A close written just as the oldest wave retired closed the next,
       healthy wave.
     - serious
     - COMMAND names the wave, and the close acts only on that wave.
     - ``model_cases`` (close and completion stepped a cycle apart),
       pipeline model (``CLOSE_TARGET``)
     - Pass. The rule as first written stops with its counterexample
       (``9f707e3``).
   * - M9
     - A close and the header of the same wave in one cycle wrote the slot
       with no priority.
     - moderate
     - Ingress wins, and the close acts on the wave with its header once it
       is allocated.
     - ``model_cases`` (header and close stepped a cycle apart), pipeline
       model (``CLOSE_WAIT``)
     - Pass. The rule as first written stops with its counterexample
       (``9f707e3``).
   * - L1
     - The ECO's last hold repair aimed at 5 ps. In full run 9 its second
       round repaired hold to 5.0 ps at FF, routed 11,307 nets again and
       read 2.6 ps, which sign-off read too, so sign-off could never read
       the 10 ps that a top needs.
     - serious
     - Every hold repair of the ECO aims at 15 ps. Every round keeps the
       clock wires, and the third repairs setup first and hold last, with
       the hold cells held during setup repair.
     - Hold at SS, TT and FF in both modes, and the goal ``hold_slack_ns``
       of at least 10 ps, at sign-off of the release run
     - Pass. The release run's sign-off read hold of +38.7 ps at SS,
       +22.9 ps at TT and +14.3 ps at FF in both modes, against 2.6 ps at FF
       in release 1.0, with setup at SS +16.4 ps, and the goal passed. The
       ECO's last routed figure at FF was 14.3 ps in the session too
       (full run 13, runs/closure_run12.rst).
   * - L2
     - A hop rule by clock order alone fails across high splits of the
       tree. At FF a hop across a split near the root loses about 16 ps to
       the derates on both branches, so even a hop that launches 2 ps
       later than it captures ends near 8 ps.
     - serious
     - The rule is an arrival difference by how far up the tree the two
       leaves part (the specification, Scan order). The chains follow a
       walk down the tree, and a delay cell is budgeted for each hop across
       a split of six levels or more. The order is judged on the route
       stage's extraction.
     - ``make scan-hops``, ``make cells`` (hold buffers that end only on
       scan inputs) and the hold figures of the release run
     - Pass: in the release run 452 hold buffers (46.1 um2) end only on
       scan inputs, against 6,665 in release 1.0, and hold at FF is
       +14.3 ps at sign-off. Of the 15,000 hops none is under 10 ps at FF
       on the final layout (``make scan-hops`` in the release checkout;
       release 1.0: 232), and 48 were at the tree stage before repair
       (placement parasitics, full run 10; release 1.0: 5,828).
   * - L3
     - Stitching again after placement meets the port buffers. The first
       stitch runs before they are added, so stitching again with the same
       procedure deletes the ``scan_out`` buffers and leaves the
       ``scan_in`` buffers driving nothing.
     - serious
     - The chains keep their ends: the new first flop joins the net that
       the ``scan_in`` buffer drives, and the new last flop drives the
       chain's tail cell in front of the ``scan_out`` buffer.
     - Sign-off's port buffer check, the scan shift simulation of every
       chain on the final netlist and the floorplan check's chain walk, in
       the release run
     - Pass in the release run: sign-off's port buffer check passed (no
       port meets logic without a buffer), the scan shift simulation passed
       on all eight chains of the final netlist (2,106 or 2,107 flops on
       ``core_clk``, 264 on ``ring_clk``), and so did the floorplan check
       with the chain file.
   * - C1
     - The port-skew goal was set on the project's clock report, which
       counts only the beat-bus and L2 registers about their own mean and
       cannot see the chain-end flop that sign-off read at 53.8 ps. The
       walk down the tree runs from the latest branch to the earliest, so
       cuts at fixed places put the chain ends at the tree's extremes, and
       aiming them after the stitch would edit the tree in a late session.
     - serious
     - The goal is judged on sign-off's port-skew items. Every register
       hangs one leaf driver below a balanced tree, so all sit within about
       20 ps of the mean, and the chain ends are chosen in the stitch by
       turning the walk to the best start, without editing the tree. The
       clock report is not brought to sign-off's set of registers and mean:
       that would copy sign-off's port-skew check, which the project does
       not write.
     - Sign-off's port-skew items at SS, TT and FF in both modes; the chain
       ends and their arrivals in the tree stage's log
     - Full run 14 (chains cut within 30 flops of even places): 30.4,
       27.6 and 26.2 ps at SS, TT and FF, at ``u_ingress.head_data_q[128]``,
       a beat-bus register, with the chain ends within 7.7 ps of the mean
       at the tree stage (release 1.1: 53.8 ps). Full run 16 (chains of
       the old lengths): chain ends within 4.0 ps of the mean at the tree
       stage, and sign-off read 27.1, 21.0 and 17.9 ps at SS, TT and FF,
       again at a beat-bus register (``u_ingress.head_data_q[206]``). Pass
       on run 16; the clock report's part is not done, as stated in the
       fix.
   * - C2
     - The SRAM write pins' hold depended on the trim's delay buffers below
       the taps, which the rebuild removes. Release 1.1's worst SRAM input
       had +14.7 ps at FF, so taking a 21 ps buffer out with the tap rule
       unchanged leaves it near -7 ps.
     - serious
     - The taps are checked by measured hold at FF once the tree is final,
       in two sessions of their own, and an SRAM whose worst input is
       under 20 ps moves to a tap earlier by the shortfall.
     - The tree stage's report of each SRAM's clock against its write
       registers at FF; sign-off hold; hold buffers on SRAM input nets
       (``make cells``)
     - Pass. At the tree stage every SRAM is clocked about 63 ps before its
       write registers at FF and its worst input keeps 23.1 to 41.3 ps, so
       no tap moved (full runs 14 and 16). Hold buffers on SRAM input nets:
       0 in full run 14, as in release 1.1. Sign-off of full run 16 read
       +13.6 ps of hold at FF over every endpoint, the SRAM inputs
       included; run 16's count of hold buffers on SRAM inputs was not
       taken in this session.
   * - C3
     - Changing the route stage in the run that changes the tree would
       leave the tree's comparison undecided, since routing alone has
       moved setup by 17.4 ps before.
     - moderate
     - The tree was built and closed with the route stage and ECO of
       release 1.1 (full run 14), and the route stage's fix was routed on
       its own on run 14's tree (full run 15) and on release 1.1's tree.
     - Full runs 14 and 15, and the route of release 1.1's tree with the
       fix
     - Pass. Full run 14 measured the tree with release 1.1's routing
       (power 41.42 mW against 45.99 mW, setup +17.9 ps). Full run 15 then
       routed the same tree with the fix to 0 router violations, as run 14
       had without it. On release 1.1's tree, where the short was, the fix
       leaves no M5 guide over a bar; its detailed route there was stopped
       unfinished.
