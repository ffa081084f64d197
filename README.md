# Harbinger-OAU

Harbinger-OAU is the ordered append and export unit of a shader engine.
Shader waves finish out of order and send append records over a 256-bit
beat bus; the unit parks them in a reorder store of eight SRAMs, gives each
wave its address in draw order from a per-buffer counter, and writes the
records to L2 as 512-bit lines through a word-granular aligner. It is one
hardened block, closed on ASAP7 at 800 MHz with the metal stack cut at M7.

![Placed block: SRAM pairs along the north edge, L2 and beat-bus pins along the south](runs/layout.png)

**Not signed off.** The first whole `make signoff` from a clean checkout
(commit `268d199`) ran to its verdict, SIGNOFF FAIL, without a routed
database: detailed routing crashed in track assignment with M7 as the top
routing layer. With routing on M2 to M6 (commit `a2f722b`), a run of the
route stage on that clean run's clock tree left one router violation and
then stopped at filler placement, which commit `36e0f64` corrects. Figures
below come from the clean run (full run 4) unless a row names another run;
runs/first_full_pass.rst has the records.

## RTL freeze

The RTL is frozen at commit `1488805` (`rtl/` is unchanged since). Its
synthesis has 81,874 cells and 10,647.0 um2 of standard cells, and the
eight SRAMs take 5,617.9 um2. At 50% utilization and 2:1 that gives a core
of 255.096 x 127.710 um inside a die of 259.416 x 132.030 um (2.16 um
margin), and this outline is now fixed in `flow/floorplan.tcl`. A later RTL
change needs a reason from a report, a review or a failing test.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.25 ns, setup slack >= 0 | +57.1 ps after the clock tree, +1.3 ps after repair at global route (M2 to M7), +0.1 ps on M2 to M6; no extracted figure yet | full runs 4 and 5, runs/first_full_pass.rst |
| Hold, SS and FF | >= 0 | -68.3 ps after the tree (scan inputs); -97.0 ps (SS) and -96.4 ps (FF) at global route, -180.3 ps and -148.1 ps on M2 to M6 | full runs 4 and 5 |
| Routing | no router violation | 1 (M3 spacing, VSS to a signal) on M2 to M6 | full run 5 |
| Sustained throughput | >= 0.98 beats per cycle | 1.000 | full run 4 (bench) |
| Oldest-wave latency | <= 16 cycles | 15 | full run 4 (bench) |
| Static IR drop per rail | <= 2.5% | 1.61% VDD, 2.46% VSS at the floorplan (logic at 1.6 W/mm2); no sign-off figure yet | full run 4 (`make ir-floorplan`), runs/ir_floorplan.rst |
| Grid share of M6 / M7 tracks | <= 20% | 19.9% / 18.8% | `make strap-share` on the grid of `0c3257d` |
| SLVT share of cells | <= 35% | not measured on a final netlist yet | `make check-slvt` |
| No shape above M7 in the GDS | none | not measured: no GDS yet | `make check-stack-gds` |
| Cells | about 50,000 (plan) | 81,874 at synthesis, 96,317 after the clock tree | full run 4 |
| Starting utilization, outline | 50%, 2:1 | 49.9%, 1.997:1 (core 255.10 x 127.71 um) | full run 4 (`make floorplan`) |

`NUM_BUFFERS` is 8, the legal value nearest the 50,000-cell estimate (96,670
cells at 16 buffers in the first synthesis); see runs/synthesis_first.rst.

## What is closed and what is open

Closed: the specification and interface (doc/), the Murphi models of the
ordering protocol (`make model`), the RTL of every unit at full size, frozen
with its outline, the self-checking testbench with its reference model
(twelve runs; 100% of lines and branches covered, checked in CI; 28 of 30
mutants caught, 18 of 20 in control logic), the constraints of both modes,
the M7 technology set-up, synthesis, floorplan, pins, power grid, scan
insertion, placement, clock trees, the `make signoff` target and the
project's own checks, each seen to fail on a bad input (stack, strap share,
SLVT share, floorplan targets and outline, wire layers, pad feed points,
scan shift, reset from an unknown state).

Open, each listed in signoff/pending with its figure:
- no routed database yet from a clean checkout, so routing, DRC, LVS,
  extracted timing, power and IR drop have no sign-off figure;
- hold: the tree stage repairs hold on placement parasitics; on
  global-route parasitics about 100 ps is missing again, and hold repair
  there did not end (runs/first_full_pass.rst), so hold is to be repaired
  on the routed database;
- the eight SRAM clock pins hang on register leaves 30 to 51 um away and
  see 95 to 136 ps of slew at the slow corner.

## Using the repository

Tools the project needs: OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python
module (`$PYTHON_EXE`), tclsh, jq, rumur (for `make model` only) and
`signoff`, the project's sign-off command. Only a SIGNOFF PASS from
`signoff` counts as signed off. The repository builds into `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants; synthesis, floorplan, grid and placement; early sign-off of the placed database; floorplan targets |
| `make signoff` | the whole flow to GDS and the hand-off views, the floorplan IR analysis, `signoff run` with every check, and the project's own checks with their bad inputs; fails if any step fails |
| `make sim` | every testbench run in Verilator |
| `make model` | the Murphi models of the ordering protocol (outside CI) |
| `make synth` | synthesis in OpenROAD-flow-scripts on the M7 platform copy |
| `make place` | floorplan, pins, power grid, scan, placement |
| `make ir-floorplan`, `make strap-share` | static drop at the floorplan, grid share of the M6 and M7 tracks |
| `make pad-sources` | copies the floorplan's pad feed points into the sign-off configuration |
| `make cts route finish` | clock tree, routing, GDS and hand-off views (LEF, Liberty for each corner, netlist, SPEF, SDC) |
| `make checks`, `make checks-bad-inputs` | the project's own checks on the final layout, and each check on its bad input |

## Documents

- doc/specification.rst: the plan and specification, with floorplan, clocks and resets
- doc/interface.rst: ports, protocols, registers, and what happens when requests meet
- doc/integration.rst: what the chip must provide around the block
- doc/design_review.rst: review findings and their fixes
- model/README.rst: the protocol models and what they found
- runs/: the run table and records
