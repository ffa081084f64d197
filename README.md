# Harbinger-OAU

Harbinger-OAU is the ordered append and export unit of a shader engine.
Shader waves finish out of order and send append records over a 256-bit
beat bus; the unit parks them in a reorder store of eight SRAMs, gives each
wave its address in draw order from a per-buffer counter, and writes the
records to L2 as 512-bit lines through a word-granular aligner. It is one
hardened block, closed on ASAP7 at 800 MHz with the metal stack cut at M7.

![Routed block, cells coloured by unit: the SRAM strip along the north edge, the logic below, beat-bus and L2 pins along the south](runs/layout.png)

**Release 1.0 is commit `9f707e3`, and it is signed off.** `make signoff`
from a clean checkout of that commit, at 8 threads, ran the whole flow to
GDS, the hand-off views, the sign-off command and the project's own checks
in 3 h 58 min and ended `make signoff: PASS`, with

    SIGNOFF PASS harbinger_oau: 29 passed; not applicable: lock, frozen, antenna, levels, faults

`signoff run --record` and `signoff run --release` in the same checkout
then ended

    SIGNOFF PASS harbinger_oau: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS harbinger_oau: 30 passed; not applicable: frozen, antenna, levels, faults

(runs/release_1_0.rst). The lock comparison read "not applicable" in the
first run only, because the checkout then lay in a folder where the command
found no locked limits to compare with, and it was moved beside them for
the other two runs. The release run built full run 9's final layout
(runs/closure_run9.rst) again byte for byte, so the figures below are those
of both. signoff/pending is empty. The release notes
(doc/release_notes.rst) list what integration receives and what stays
open. Commits after `9f707e3` change the flow towards release 1.1 (below),
the documents and the run records; release 1.0 is rebuilt from its own
commit.

## Release 1.1, in preparation

Release 1.1 takes hold at every corner to 10 ps, so that a shader-engine
top, which reads hold 4 to 6 ps worse than the block alone, still meets it,
and recovers the area and power that the scan hops' hold buffers took in
release 1.0. The flow for it changes from the clock tree on. The RTL and
the outline are those of release 1.0:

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
  with the timing models only can read;
- signoff/harbinger_oau.toml holds the release's three goals: hold of at
  least 10 ps, cell area of at most 12,800 um2 and power at the workload of
  at most 46.03 mW.

Full run 13 is the layout of this flow at commit `46efa04`, built with
`make THREADS=8 signoff` in the working build: full run 12 (commit
`e89e4e4`) ran the ECO's three rounds from the route stage, and run 13 ran
the third round again with the fix for the one short that run 12's routes
had kept (runs/closure_run12.rst). Run 13's first two rounds are therefore
run 12's, whose code path the fix leaves as it was, and their stage stamps
were set by hand. Its sign-off passed every check but the
two that compare with the committed views and record. The views in views/
and runs/signoff.csv were then written from run 13's layout
(`make views-update`, `signoff run --record`), and sign-off of the same
layout with them ended

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      16 of 16 items passed, 3 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS harbinger_oau: 30 passed; not applicable: frozen, antenna, levels, faults

| Figure (sign-off) | Release 1.0 | Full run 13 |
|---|---|---|
| Setup at SS, func | +2.8 ps | +16.4 ps |
| Hold at SS, TT, FF (both modes alike; goal at least 10 ps) | +18.1, +11.6, +2.6 ps | +38.7, +22.9, +14.3 ps |
| Cell area (goal at most 12,800 um2) | 13,235.5 um2 | 12,647.7 um2 |
| Power at the workload (goal at most 46.03 mW) | 46.026 mW | 45.987 mW |
| Cells; hold buffers; hold buffers only on scan inputs (`make cells`) | 89,791; 7,719; 6,665 | 83,859; 1,652; 452 |
| Wire length | 941,646 um | 979,125 um |
| Router violations, pins over the slew limit | 0, 0 | 0, 0 |

These figures are not yet those of a release. The release run
(`make signoff` from a clean checkout, then `--record` and `--release`)
has not been made at this flow.

## RTL freeze

The RTL is frozen at commit `1488805` (`rtl/` is unchanged since). Its
synthesis has 81,874 cells and 10,647.0 um2 of standard cells, and the
eight SRAMs take 5,617.9 um2. At 50% utilization and 2:1 that gives a core
of 255.096 x 127.710 um inside a die of 259.416 x 132.030 um (2.16 um
margin), fixed in `flow/floorplan.tcl` and, as the die area, in the locked
limits. A later RTL change needs a reason from a report, a review or a
failing test.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.25 ns, setup slack >= 0 | +2.8 ps, from `ab_valid` (run 8: -41.1 ps on 104 endpoints) | release 1.0, sign-off |
| Hold, SS, TT and FF, both modes | >= 0, a few ps left for the top | +18.1 ps SS, +11.6 ps TT, +2.6 ps FF (run 8: -36.5 / -85.6 / -114.6 ps); the FF margin, at an SRAM write pin, is below the 4 to 6 ps that a top reads worse | release 1.0, sign-off |
| Port skew | <= 62.5 ps (5% of the period) | 31.8 ps at SS for `core_clk` (run 8: 40.4 ps) | release 1.0, sign-off |
| Clock-pin slew at TT | <= 60 ps | 42.5 ps | release 1.0, sign-off |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits, a buffer at each switching port | no pin over 320 ps at SS (worst 312.7 ps; run 8: 577 pins, worst 1,075 ps); capacitance and fanout within limits; every port buffered | release 1.0, sign-off |
| Sustained throughput | >= 0.98 beats per cycle | 1.000 | release 1.0, sign-off (bench) |
| Oldest-wave latency | <= 16 cycles | 15 | release 1.0, sign-off (bench) |
| Static IR drop per rail | <= 2.5% | 1.47% VDD, 1.29% VSS at the workload's power (46.03 mW); 1.61% VDD, 2.11% VSS at the floorplan (logic at 1.2 W/mm2) | release 1.0, sign-off; `make ir-floorplan` |
| Grid share of M6 / M7 tracks | <= 20% | 19.5% / 18.8% | release 1.0 (`make check-strap-share`) |
| SLVT share of cells | <= 35% | 5.15% | release 1.0 (`make check-slvt`) |
| No shape or via above M7 in the GDS | none | none | release 1.0 (`make check-stack-gds`) |
| Signal layers M2 to M7, grid on M1, M2, M6, M7 | as stated | signals on M2 to M6 (runs/m7_track_assignment.rst), grid on M1, M2, M6, M7 | release 1.0 (`make check-layers`) |
| Routing, DRC, LVS | clean | 0 router violations, 0 shorts, 0 opens; no deck marker beyond the stock rules; LVS passes (run 8: 87 violations at the rails' via stacks) | release 1.0, sign-off |
| Die area | <= 34,251 um2 | 34,251 um2 (259.416 x 132.030 um) | frozen outline |
| Cells | about 50,000 (plan) | 81,866 at synthesis, 89,791 at the end, 7,719 of them hold buffers (run 8: 89,524 and 6,637) | release 1.0 (`make cells`) |
| Starting utilization, outline | 50%, 2:1 | 49.9%, 1.997:1 (core 255.10 x 127.71 um); 58% at the end | release 1.0 |
| Mutants caught | >= 26 of 30, >= 14 of 20 in control | 29 of 30, 18 of 20; survivor 110 proved equivalent | release 1.0, sign-off |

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
clock slew, cell composition). runs/signoff.csv is recorded from full run
9's final layout, and signoff/pending is empty. Release 1.0: `make signoff`
from a clean checkout of its commit ends SIGNOFF PASS, the record and
release runs pass, the committed views equal those built, and the release
notes are in doc/release_notes.rst.

Open in release 1.0 (none of these is a sign-off miss of that release):
- hold at FF is met by 2.6 ps only, at an SRAM write pin, which leaves less
  than the 4 to 6 ps that hold reads worse inside a top (release 1.1's
  hold goal, with the SRAM clocks earlier and the ECO aiming at 15 ps);
- scan hops: most hold buffers (6,665 of 7,719) serve only scan inputs fed
  straight from the previous flop (release 1.1's chains in tree order);
- the ECO's first round routes the clock nets again too, which moved hold by
  up to 27 ps in run 9. Release 1.1's flow keeps the clock wires in every
  round (full run 12: hold at FF +12.7 ps after the first round's route,
  against -12.5 ps with the whole block routed again);
- the ECO's later rounds route again the signal nets of every cell within
  1 um of a changed one, because the router stopped on a kept pin beside a
  new cell (DRT-1231);
- signals route on M2 to M6: the router takes the kit's Pad layer as the
  layer above M7 and crashes in track assignment, and no router setting
  that keeps the technology as specified avoids it;
- mutants 14 and 95 are proved only in part (runs/mutants.rst).

Open for release 1.1: the release run from a clean checkout of the release
commit (`make signoff`, then `--record` and `--release`), and from it the
before-and-after table, the worst paths of each corner and mode, the
pictures, the integration notes and specification, and the release notes.
Weaknesses of the flow found in runs 12 and 13, none of them a sign-off
miss:
- a stopped detailed route names only the first pin without access that
  its router met, so the second round of run 12 took five sessions, four of
  them stopped after 6 to 12 minutes each;
- the route stage's global router counts the M5 tracks over the SRAMs,
  where the grid's via bars leave no crossing, so the route stage still
  leaves the short of `net11528`, and only the ECO's third round removes
  it;
- the ECO's incremental global route sees only the nets that it routes: in
  a scratch session it reported a demand of 183 on the whole grid after
  routing two nets, so the changed nets are routed without the congestion
  of the kept ones;
- the ECO took 3 h 11 min at 8 threads (81, 79 and 31 minutes for its
  rounds in runs 12 and 13, beside a second 8-thread run for the first two),
  so `make signoff` from a clean checkout is expected to take about six
  and a half hours (release 1.0: 3 h 58 min).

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
| `make signoff` | the whole flow to GDS, the hand-off views, the cell composition, the floorplan IR analysis, `signoff run` with every check, and the project's own checks with their bad inputs; fails if any step fails |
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
| `make scan-hops` | scan hops by where their two leaves part in the clock tree, with their hold at FF and their length, on the final layout |

## Documents

- doc/specification.rst: the plan and specification, with floorplan, power grid, clock tree, clocks and resets
- doc/interface.rst: ports, protocols, registers, and what happens when requests meet
- doc/integration.rst: what the chip must provide around the block
- doc/design_review.rst: review findings and their fixes
- doc/release_notes.rst: release 1.0, what integration receives and what stays open
- model/README.rst: the protocol models and what they found
- runs/: the run table and records
