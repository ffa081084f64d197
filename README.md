# Harbinger-OAU

Harbinger-OAU is the ordered append and export unit of a shader engine.
Shader waves finish out of order and send append records over a 256-bit
beat bus; the unit parks them in a reorder store of eight SRAMs, gives each
wave its address in draw order from a per-buffer counter, and writes the
records to L2 as 512-bit lines through a word-granular aligner. It is one
hardened block, closed on ASAP7 at 800 MHz with the metal stack cut at M7.

![Routed block, cells coloured by unit: the SRAM strip along the north edge, the logic below, beat-bus and L2 pins along the south](runs/layout.png)

**Release 1.1 is commit `771b55f`, and it is signed off.** `make signoff`
from a clean checkout of that commit, at 8 threads, ran the whole flow to
GDS, the hand-off views, the sign-off command and the project's own checks
in 4 h 0 min and ended `make signoff: PASS`, with

    SIGNOFF PASS harbinger_oau: 30 passed; not applicable: frozen, antenna, levels, faults

`signoff run --record` and `signoff run --release` in the same checkout
then ended

    SIGNOFF PASS harbinger_oau: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS harbinger_oau: 30 passed; not applicable: frozen, antenna, levels, faults

(runs/release_1_1.rst). The release run built full run 13's final layout
(runs/closure_run12.rst) again byte for byte, so the figures below, from
the release run of `771b55f`, are those of both. signoff/pending is empty. The
release notes (doc/release_notes.rst) list what integration receives, what
changed since release 1.0 and what stays open. The commits after `0c9c52a`
carry the work of release 1.2, and the target table below stays that of
release 1.1 until release 1.2 is signed off.

**Release 1.0 is commit `9f707e3`**, the previous release, signed off in
the same way (runs/release_1_0.rst). It is rebuilt from its own commit.

**Main's layout is signed off in the working build; it is not released.**
Full run 18 (runs/closure_run18.rst) built the flow of `1dfdd5d` from
synthesis to GDS: the RTL with the OVERFLOW change, the constraints that
time `scan_en` in the `shift` mode (section Changes after the RTL freeze)
and release 1.2's clock network. `signoff run --record` on its final
layout, with its views committed, ended

    SIGNOFF PASS harbinger_oau: 29 passed; not applicable: frozen, antenna, levels, faults, record

and wrote runs/signoff.csv; a plain `signoff run` on the same layout,
with that file in place (committed unchanged in `8267435`), then ended

    SIGNOFF PASS harbinger_oau: 30 passed; not applicable: frozen, antenna, levels, faults

No release run from a clean
checkout has been made of main, so release 1.1 stays the signed-off
release and the target table below stays release 1.1's; full run 18's
figures are in the release 1.2 table. The committed views and
runs/signoff.csv are full run 18's. Release 1.1 has both faults that the
changes after the RTL freeze mend, and is built from its own commit
`771b55f`.

## Release 1.2 (in progress)

Release 1.2 rebuilds the clock network for power, keeps release 1.1's
outline, pins, grid and placement and its scan chains in tree order, and
takes in the changes after the RTL freeze (below): the RTL of `e017e56`,
the `shift` mode's constraints that time `scan_en`, and the ECO's
`scan_en` branch and its split of nets within 5% of the slew limit. The
measurement that started it (`make clock-power`,
runs/clock_power_release_1_1.rpt) put 9.12 mW of release 1.1's power in
4,564 clock cells, 3.66 mW of it in 448
BUFx12 leaf buffers and 1.71 mW in the BUFx12 trees below the gates. The
new tree (the specification, Clock tree) hangs every register on one leaf
driver, its clock gate or a BUFx4f, of at most 20 registers within a box
of 30 um, below a balanced BUFx12 tree with no dummy loads and no delay
buffers; the SRAM taps are checked by measured hold at FF, and the scan
chains are cut where their end flops arrive nearest the registers' mean.
The route stage now blocks M5 on the grid's via bars over the SRAMs for
its global route and routes round every overflow (runs/route_sram_bars.rst).

The goals of release 1.2 are `[[goal]]`s of signoff/harbinger_oau.toml;
the other two rows are read from sign-off's report:

| Figure | Bound | Release 1.1 | Full run 16 | Full run 18 (main) |
|---|---|---|---|---|
| Power at the workload, TT (`power_mw`, goal) | at most 43.5 mW | 45.987 mW | 42.662 mW | 42.698 mW |
| Cell area (`cell_area_um2`, goal) | at most 12,500 um2 | 12,647.7 um2 | 12,276.1 um2 | 12,323.6 um2 |
| Hold at SS, TT, FF, both modes (`hold_slack_ns`, goal) | at least 10 ps | +38.7, +22.9, +14.3 ps | +34.9, +23.0, +13.6 ps | +34.1, +23.2, +14.3 ps |
| Port skew of `core_clk` at SS, TT, FF (sign-off's items) | at most 35 ps at SS, 62.5 ps everywhere | 53.8, 49.9, 47.3 ps | 27.1, 21.0, 17.9 ps | 26.6, 21.0, 19.2 ps |
| Clock-pin slew at TT | at most 60 ps | 35.9 ps | 48.8 ps | 47.6 ps |
| Setup at SS, `func` and `shift` | at least 0 | +16.4, +958.5 ps | +14.5, +959.8 ps | +16.2, +299.2 ps (`scan_en` into the ring domain) |
| Clock network power (sign-off's clock figure) | near 6.5 mW | 8.98 mW | 5.64 mW | 5.63 mW |
| Clock network by kind of cell | `make clock-power` | runs/clock_power_release_1_1.rpt | runs/clock_tree_release_1_2.rst | `make clock-power` run, report not committed |

Where it stands: full run 16 (runs/clock_tree_release_1_2.rst), `make
THREADS=8 signoff` in the working build with the flow of `85d67b7`, built
the new tree, routed and closed it, and its sign-off (run by hand on the
final layout while the make went on) read

    SIGNOFF FAIL harbinger_oau (not signed off): 27 passed; failed: electrical, rebuilt, record; not applicable: frozen, antenna, levels, faults

with the three goals met. `electrical` failed on two pins of one net,
`net11164`, at 320.6 and 320.3 ps of slew at FF against 320 ps; `rebuilt`
and `record` fail as they must until the views and runs/signoff.csv are
written from the new layout. The project's own checks, the views and the
record were not run on run 16's layout in this session, and there is no
release run yet. Full run 14, the tree before its leaf box limit, failed
the clock-pin slew at TT (118.7 ps) and the floorplan check's chain
balance, which run 16 fixed; full run 15 routed run 14's tree with the
route stage's fix.

Full run 18, the same flow with the ECO's slew split at 5% below the limit
and the changes after the RTL freeze, passed sign-off with the three goals
met (above): its worst slew is 301.1 ps at SS and 298.6 ps at FF. What
release 1.2 still lacks is listed under What is closed and what is open.

## Changes after the RTL freeze

- The allocator sets a buffer's OVERFLOW bit only when a wave of the group
  keeps fewer records than its count: the group's total is nonzero and
  its end lies past the size (`rtl/oau_allocator.sv`). The testbench's
  `malformed` run holds the cases of a wave of count 0, a header with a
  count above 64 and a wave closed before its header arrived.
- The `shift` mode leaves `scan_en` free, so that its paths to every SE
  pin and clock gate test enable are timed at SS, TT and FF. It is timed
  against `core_clk` (250 ps outside), and its paths into the ring domain
  are bound as a crossing (1.25 ns, no hold check). The tree stage's and
  the ECO's hold passes time the same mode, and the ECO's third round
  gives the ring registers a `scan_en` branch of their own from the port
  buffer. `make scan-en-settle` gives the tester the window around each
  clock edge; the integration notes give it from full run 18.
- The ECO splits every routed net within 5% of the slew limit.

runs/closure_run17.rst and runs/closure_run18.rst record the runs that
found and closed these.

## Release 1.1

Release 1.1 takes hold at every corner to 10 ps, so that a shader-engine
top, which reads hold 4 to 6 ps worse than the block alone, still meets it,
and recovers the area and power that the scan hops' hold buffers took in
release 1.0. The RTL and the outline are those of release 1.0, and the
flow changes from the clock tree on:

- the scan chains are stitched again once the tree is built, in the order
  of a walk down the tree, so that most hops join two flops of one leaf
  (the specification, Scan order);
- each SRAM's clock buffer hangs two levels above the nearest leaf buffer,
  so that the SRAM is clocked before the registers that write it;
- the ECO aims every hold repair at 15 ps, holds the hold cells while it
  repairs setup, and repairs hold last. Its three rounds keep every clock
  wire and route again only the signal nets that they change, with their
  neighbours. The detailed routes run in OpenROAD sessions of their own,
  and a route stopped on a pin without access starts again in a new one.
  The third round gives a net that the route before left shorted against
  a supply a buffer at its loads, so that it is routed globally anew;
- the hand-off views add, for each mode and corner, constraints that a top
  with the timing models only can read.

The release's three goals are `[[goal]]`s of signoff/harbinger_oau.toml,
and sign-off checks them with the locked limits:

| Goal (sign-off) | Bound | Release 1.0 | Release 1.1 |
|---|---|---|---|
| Hold at SS, TT and FF, both modes (`hold_slack_ns`) | at least 10 ps | +2.6 ps (FF) | +14.3 ps (FF); +22.9 ps TT, +38.7 ps SS |
| Cell area (`cell_area_um2`) | at most 12,800 um2 | 13,235.5 um2 | 12,647.7 um2 |
| Power at the workload (`power_mw`) | at most 46.03 mW | 46.026 mW | 45.987 mW |

runs/release_1_1.rst sets every figure of the two releases side by side.
Full run 13 (runs/closure_run12.rst) is the stage-by-stage build in which
the layout was closed; the release run built it again.

## RTL freeze

The RTL was frozen at commit `1488805`, and `rtl/` is unchanged since but
for the OVERFLOW change of `e017e56`, which three failing testbench cases
called for (section above). The frozen RTL's synthesis has 81,874 cells
and 10,647.0 um2 of standard cells, and the eight SRAMs take 5,617.9 um2;
the changed RTL's has 82,148 cells with the SRAMs and 16,179.8 um2 in all
(full run 17). At 50% utilization and 2:1 that gives a core
of 255.096 x 127.710 um inside a die of 259.416 x 132.030 um (2.16 um
margin), fixed in `flow/floorplan.tcl` and, as the die area, in the locked
limits. A later RTL change needs a reason from a report, a review or a
failing test.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.25 ns, setup slack >= 0 | +16.4 ps in the `func` mode, from `u_ingress.check_wave_q[2]` (release 1.0: +2.8 ps) | release 1.1, sign-off |
| Hold, SS, TT and FF, both modes | >= 0, 10 ps left for the top (goal of release 1.1) | +38.7 ps SS, +22.9 ps TT, +14.3 ps FF (release 1.0: +18.1, +11.6, +2.6 ps) | release 1.1, sign-off |
| Cell area (goal of release 1.1) | <= 12,800 um2 | 12,647.7 um2 (release 1.0: 13,235.5 um2) | release 1.1, sign-off |
| Power at the workload (goal of release 1.1) | <= 46.03 mW | 45.987 mW at TT (release 1.0: 46.026 mW) | release 1.1, sign-off |
| Port skew | <= 62.5 ps (5% of the period) | 53.8 ps at SS for `core_clk` (release 1.0: 31.8 ps) | release 1.1, sign-off |
| Clock-pin slew at TT | <= 60 ps | 35.9 ps (release 1.0: 42.5 ps) | release 1.1, sign-off |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits, a buffer at each switching port | no pin over 320 ps at SS (worst 316.7 ps); capacitance and fanout within limits; every port buffered | release 1.1, sign-off |
| Sustained throughput | >= 0.98 beats per cycle | 1.000 | release 1.1, sign-off (bench) |
| Oldest-wave latency | <= 16 cycles | 15 | release 1.1, sign-off (bench) |
| Static IR drop per rail | <= 2.5% | 1.47% VDD, 1.29% VSS at the workload's power (45.99 mW); 1.61% VDD, 2.11% VSS at the floorplan (logic at 1.2 W/mm2) | release 1.1, sign-off; `make ir-floorplan` |
| Grid share of M6 / M7 tracks | <= 20% | 19.5% / 18.8% | release 1.1 (`make check-strap-share`) |
| SLVT share of cells | <= 35% | 5.68% | release 1.1 (`make check-slvt`) |
| No shape or via above M7 in the GDS | none | none | release 1.1 (`make check-stack-gds`) |
| Signal layers M2 to M7, grid on M1, M2, M6, M7 | as stated | signals on M2 to M6 (runs/m7_track_assignment.rst), grid on M1, M2, M6, M7 | release 1.1 (`make check-layers`) |
| Routing, DRC, LVS | clean | 0 router violations, 0 shorts, 0 opens; no deck marker beyond the stock rules; LVS passes | release 1.1, sign-off |
| Die area | <= 34,251 um2 | 34,251 um2 (259.416 x 132.030 um) | frozen outline |
| Cells | about 50,000 (plan) | 81,866 at synthesis, 83,859 at the end, 1,652 of them hold buffers and 452 of those only on scan inputs (release 1.0: 89,791, 7,719 and 6,665) | release 1.1 (`make cells`) |
| Starting utilization, outline | 50%, 2:1 | 49.9%, 1.997:1 (core 255.10 x 127.71 um); 56% at the end | release 1.1 |
| Mutants caught | >= 26 of 30, >= 14 of 20 in control | 29 of 30, 18 of 20; survivor 110 proved equivalent | release 1.1, sign-off |

`NUM_BUFFERS` is 8, the legal value nearest the 50,000-cell estimate (96,670
cells at 16 buffers in the first synthesis); runs/cells.rst gives the cells
by unit against the estimate and by kind from synthesis to the final layout
(`make cells`).

## What is closed and what is open

Closed: the specification and interface (doc/), the Murphi models of the
ordering protocol, the RTL of every unit at full size, frozen with its
outline, the self-checking testbench with its reference model (100% of
lines and branches; 29 of 30 mutants caught, 18 of 20 in control logic, the
latency run checked cycle by cycle), the constraints of both modes, the M7
technology set-up, synthesis, floorplan, pins, the power grid, scan
insertion, placement with port buffers and tie cells, the clock tree,
routing, LVS and DRC, setup, hold and slew at SS, TT and FF in both modes,
the ECO stage in `make signoff`, the hand-off views and their check
(runs/views.rst), the integration notes, the clock report, the cell
composition, and the project's own checks, each seen to fail on a bad
input (stack, strap share, SLVT share, floorplan targets and outline, wire
layers, pad feed points, scan shift, reset from an unknown state, views,
clock slew, cell composition). runs/signoff.csv and the committed views
are full run 18's (main), and signoff/pending is empty. Release 1.1: `make signoff` from a clean checkout
of its commit ends SIGNOFF PASS with the three goals met, the record and
release runs pass, the committed views equal those built, tb/ equals the
locked testbench, and the release notes are in doc/release_notes.rst, with
those of release 1.0. The release's work items are closed: the scan chains
in tree order with their port buffers kept, hold of at least 10 ps at every
corner and mode on the block's own extraction, the SRAM write pins
included, the area and power goals, the ECO that keeps the clock wires
with its rounds sharing one script, and the constraints for a top that
reads only the models.

Release 1.2, closed: the measurement of release 1.1's clock network by kind
of cell (`make clock-power`, in `make signoff`), the plan in the
specification's Clock tree section, the tree rebuilt for power with no
dummy loads and no delay buffers, the SRAM taps checked by measured hold at
FF (every SRAM input at 23.1 ps or more at the tree stage, no tap moved, no
hold buffer on an SRAM input in full run 14), the chain ends cut within 4.0 ps of the
registers' mean, sign-off's port skew at 27.1 ps at SS, the three goals
met on full run 16, the route stage's M5 fix with its own run, the
congestion picture's 33 GCells explained (the router's report under-reads),
and the cause of the ECO's stops on kept SE pins (a kept wire that ends on
a boundary of the router's first iteration, not the changed cells).

Release 1.2, open:
- full run 16's electrical miss (`net11164` at FF) did not recur in full
  run 18, whose ECO splits every net within 5% of the limit; why the
  route moved that net's slew past the limit in run 16 is not traced;
- the release candidate is full run 18's layout, with its views,
  runs/signoff.csv and the project's own checks; still open are the
  release run (`make signoff`, `--record`,
  `--release` from a clean checkout), the release notes, the integration
  notes' clock insertion and power, the worst paths, the pictures and the
  final table of release 1.1 against 1.2;
- the project's clock report is not brought to sign-off's set of port
  registers and mean, because that would copy sign-off's port-skew check,
  which the project does not write; sign-off's own items are read instead;
- the ECO still stops on kept pins (full run 18: twice in the first round
  and twice in the third, each stop a new session of 6 to 26 minutes): the
  fix found (remove the wires of nets that end on a first-iteration
  boundary inside their own pin before each route) is not in the ECO;
- the detailed route of release 1.1's tree with the M5 fix was stopped
  unfinished, so the fix is shown on the global route there and on run
  14's tree, where no short occurred with or without it;
- scan-only hold buffers rose to 956 in full run 14 and are 951 of 1,388
  in full run 18 (release 1.1: 452 of 1,652).

Changes after the RTL freeze, closed: the OVERFLOW change in the RTL with
the testbench's three cases, the `shift` mode's constraints that time
`scan_en`, the ECO's `scan_en` branch into the ring domain, the
settle-window script with its bad input and the window from the final
layout in the integration notes, the route stage with 100 congestion
iterations, all laid out in full run 18 and signed off (SIGNOFF PASS,
record run); and the documents' missing rules: throughput ceilings for
small alternating waves (2/3 and 8/11 beats per cycle, from the writes
each case needs), the ring node's gates as the exception to enables forced
on in reset, and the rules for `ab_retire_seq_valid`, the event counters,
COUNT waves, unnamed register bits, CLOSE_INFO and CLOSE_ADDR, ORDER, ring
flit order, STATUS idle and FIRST_ERROR.

Changes after the RTL freeze, open:
- `scan_en` reaches its 15,870 core pins through a chain of buffers that
  the electrical repair built (2.8 ns at SS on the final layout), not a
  tree; only the ring registers have a branch of their own;
- `scan_en`'s paths into the ring domain have a crossing's bound and no
  hold check; the settle window gives their hold against `ring_clk`;
- the ECO's `scan_en` branch was added while full run 18's first ECO round
  ran; the second and third rounds ran the committed script, and the
  first round's code is unchanged, but no run has built the layout from
  the committed flow in one go (runs/closure_run18.rst);
- the session lines of the ECO time the `shift` mode at the functional
  period, so they show `scan_en`'s core paths 2.2 ns short where sign-off,
  at 10 ns, finds +299 ps as the mode's worst.

Open in release 1.1 (none of these is a sign-off miss; release 1.2 takes
up the OVERFLOW and `scan_en` faults, the M5 tracks over the SRAMs and the
port registers' spread):
- its RTL sets OVERFLOW for waves that drop no record, and its
  constraints hold `scan_en` constant in both modes, so the `scan_en`
  budgets that its integration notes state are timed nowhere; both are
  changed on main and laid out in full run 18, not in a release;
- a stopped detailed route names only the first pin without access that
  its router met, so the ECO's second round took five sessions, four of
  them stopped after 4 to 7 minutes each in the release run;
- the route stage's global router counts the M5 tracks over the SRAMs,
  where the grid's via bars leave no crossing, so the route stage still
  leaves the short of `net11528` against VSS, and only the ECO's third
  round removes it;
- the ECO's incremental global route sees only the nets that it routes: in
  a scratch session it reported a demand of 183 on the whole grid after
  routing two nets, so the changed nets are routed without the congestion
  of the kept ones;
- the port registers spread 53.8 ps about their mean at SS, within the
  62.5 ps limit but wider than release 1.0's 31.8 ps. The widest is the
  first flop of chain 5, since the chains are stitched again after the
  latency trim, which thus does not aim their end flops at the port
  latency; the beat-bus and L2 registers spread wider too (+46 / -34 ps at
  SS by the clock report, against +39 / -21 ps), for a cause not traced;
- the ECO's later rounds route again the signal nets of every cell within
  1 um of a changed one, because the router stopped on a kept pin beside a
  new cell (DRT-1231);
- signals route on M2 to M6: the router takes the kit's Pad layer as the
  layer above M7 and crashes in track assignment, and no router setting
  that keeps the technology as specified avoids it;
- mutants 14 and 95 are proved only in part (runs/mutants.rst);
- the block has about 82,000 cells at synthesis, against the plan's
  estimate of 50,000, at the smallest legal number of append buffers.

## Using the repository

Tools the project needs: OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python
module (`$PYTHON_EXE`), ImageMagick (`convert`, for `make pictures`),
SymbiYosys with z3 (for `make formal-mutants`), tclsh, jq, rumur (for
`make model` only) and `signoff`, the project's sign-off command. Only a
SIGNOFF PASS from `signoff` counts as signed off. The repository builds
into `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants; synthesis, floorplan, grid and placement; early sign-off of the placed database; floorplan targets |
| `make signoff` | the whole flow to GDS, the hand-off views, the cell composition, the clock network's power, the floorplan IR analysis, `signoff run` with every check, and the project's own checks with their bad inputs; fails if any step fails |
| `make sim` | every testbench run in Verilator |
| `make model` | the Murphi models of the ordering protocol (outside CI) |
| `make formal-mutants` | the equivalence proofs of the surviving mutants (outside CI) |
| `make synth` | synthesis in OpenROAD-flow-scripts on the M7 platform copy |
| `make place` | floorplan, pins, power grid, scan, placement |
| `make ir-floorplan`, `make strap-share`, `make grid-drc` | static drop at the floorplan, grid share of the M6 and M7 tracks, the sign-off deck on the grid alone |
| `make pad-sources` | copies the floorplan's pad feed points into the sign-off configuration |
| `make cts global-route route finish` | clock tree, global and detailed routing, final database, netlist, SPEF and GDS |
| `make eco` | the ECO on the routed database in three rounds: slew, hold and setup repair; what the route before left; routed nets still over the slew limit, nets shorted against a supply, setup with 20 ps kept, and hold last. Every round keeps the clock wires, routes again only the signal nets it changes and their neighbours, and routes in detail in sessions of its own (part of `make signoff`) |
| `make views`, `make views-update` | abstract LEF, Liberty for SS, TT and FF, netlists, SPEF, SDC for each mode; the committed copies in views/ |
| `make checks`, `make checks-bad-inputs` | the project's own checks on the final layout, and each check on its bad input |
| `make clock-report`, `make cells`, `make pictures` | clock tree figures at each corner and mode, cell composition, the pictures in runs/ |
| `make clock-power` | the clock network's power at the workload by kind of cell, with the gates' enable rates from the workload run on RTL (part of `make signoff`) |
| `make scan-en-settle` | the window around each clock's edge at its port in which `scan_en` must not change, at SS and FF, on the final layout; fails if an SE pin or test enable has no path from `scan_en` (part of `make checks`) |
| `make scan-hops` | scan hops by where their two leaves part in the clock tree, with their hold at FF and their length, on the final layout |

## Documents

- doc/specification.rst: the plan and specification, with floorplan, power grid, clock tree, clocks and resets
- doc/interface.rst: ports, protocols, registers, and what happens when requests meet
- doc/integration.rst: what the chip must provide around the block
- doc/design_review.rst: review findings and their fixes
- doc/release_notes.rst: releases 1.1 and 1.0, what integration receives, what changed and what stays open
- model/README.rst: the protocol models and what they found
- runs/: the run table and records
