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
release 1.0. The flow for it changes from the clock tree on; the RTL and
the outline are those of release 1.0:

- the scan chains are stitched again once the tree is built, in the order
  of a walk down the tree, so that most hops join two flops of one leaf
  (the specification, Scan order);
- each SRAM's clock buffer hangs two levels above the nearest leaf buffer,
  so that the SRAM is clocked before the registers that write it;
- the ECO aims every hold repair at 15 ps, holds the hold cells while it
  repairs setup, and repairs hold last; one script serves its three rounds,
  and the second and third route again only the signal nets they change and
  keep every clock wire (the first still routes the whole block again, see
  below);
- the hand-off views add, for each mode and corner, constraints that a top
  with the timing models only can read;
- signoff/harbinger_oau.toml holds the release's three goals: hold of at
  least 10 ps, cell area of at most 12,800 um2 and power at the workload of
  at most 46.03 mW.

Full run 10 ran this flow in the working build to sign-off, with the ECO
again from its first round at commit `a16d03e` (runs/closure_run10.rst).
Sign-off of its layout met the three goals of release 1.1 and missed two
limits:

    PASS  goals        6 of 6 items passed
    FAIL  electrical   slew/func/SS: 4 pins over; worst eco_slew13898/A 0.6111 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.007127 ns; 5 of 31000 endpoints miss
    SIGNOFF FAIL harbinger_oau (not signed off): 26 passed; failed: slack, electrical, rebuilt, record

| Figure (sign-off) | Release 1.0 | Full run 10 |
|---|---|---|
| Hold at SS, TT, FF (both modes alike) | +18.1, +11.6, +2.6 ps | +38.3, +22.9, +14.5 ps |
| Setup at SS, func | +2.8 ps | -7.1 ps (5 endpoints) |
| Cell area (goal <= 12,800 um2) | 13,235.5 um2 | 12,689.8 um2 |
| Power at the workload (goal <= 46.03 mW) | 46.026 mW | 46.027 mW |
| Cells; hold buffers; hold buffers only on scan inputs (`make cells`) | 89,791; 7,719; 6,665 | 84,197; 1,897; 495 |
| Wire length | 941,646 um | 981,210 um |

(`rebuilt` and `record` compare with the committed views and
runs/signoff.csv, which hold release 1.0's layout.) Both misses come from
the ECO. Its second round's route ran down to a floor of 9,369 violations
that the router did not repair (the cause is not known); the third round
cleared them by routing 8,554 nets again, which took setup from +10.3 to
-7.1 ps. And the slow-net split put a buffer at the centre of the slow
loads, so that a net with one far load, the port `ab_data[225]`, kept its
101 um of wire. The third round's setup repair now keeps 20 ps, and the
split buffer goes a third of the way from the driver (`flow/eco.tcl`).
Full run 11 ran the third round, finishing and sign-off again with these
two fixes, from run 10's first and second rounds: setup met (+5.8 ps at
SS), hold +35.3, +22.4 and +14.9 ps, cell area 12,690.1 um2, power
46.027 mW, and slew over the limit on seven pins by at most 8.1 ps, on nets
that the third round routed again after its repairs:

    FAIL  electrical   9 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF FAIL harbinger_oau (not signed off): 26 passed; failed: electrical, rebuilt, record; not applicable: lock, frozen, antenna, levels, faults

An experiment then found where the floor comes from: every route that
ended on one had stopped on a pin without access and been started again in
the same OpenROAD session. The ECO's first round with the clock wires kept,
its route started again in a new session from the database written before
the route, converged to one violation (the route stage's own M5 short),
against 40,390 in the same session, and kept hold at FF at +12.7 ps through
the route (whole-block route: -12.5 ps), with setup at -17.1 ps at SS
(whole-block route: -273.2 ps). The flow does not yet start a stopped
route in a new session, nor keep the clock wires in the first round.
The release run from a clean checkout (`make signoff`, then `--record` and
`--release`) has not been made, and the views in views/ are those of
release 1.0's layout; the constraints for a top with the models only
(`views/*.top.sdc`) were written from that layout by this flow's
`make views`, which built the other ten views equal to the committed ones.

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
  up to 27 ps in run 9. Release 1.1's flow keeps the clock wires in the
  second and third rounds only: routing only the first round's changed
  nets around the kept wires left 40,390 router violations in full run 10,
  because the route, stopped on a pin without access, was started again in
  the same session; started in a new session it converged
  (runs/closure_run10.rst);
- the ECO's later rounds route again the signal nets of every cell within
  1 um of a changed one, because the router stopped on a kept pin beside a
  new cell (DRT-1231);
- signals route on M2 to M6: the router takes the kit's Pad layer as the
  layer above M7 and crashes in track assignment, and no router setting
  that keeps the technology as specified avoids it;
- mutants 14 and 95 are proved only in part (runs/mutants.rst).

Open for release 1.1: a stopped ECO route started again in a new session
(the cause of the floor of violations, runs/closure_run10.rst), the first
round keeping the clock wires with it, a layout that passes sign-off (full
run 11 misses slew on seven pins by at most 8.1 ps), the views, worst paths
and pictures from the release layout, the before-and-after table from the
release run, the integration notes and specification for the release, and
the release run from a clean checkout.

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
| `make eco` | the ECO on the routed database in three rounds: slew, hold and setup repair with a new route of the block; what that route left, with only the changed signal nets and their neighbours routed again and the clock wires kept; routed nets still over the slew limit, setup with 20 ps kept, and hold last, routed the same way (part of `make signoff`) |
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
