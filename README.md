# Harbinger-OAU

Harbinger-OAU is the ordered append and export unit of a shader engine.
Shader waves finish out of order and send append records over a 256-bit
beat bus; the unit parks them in a reorder store of eight SRAMs, gives each
wave its address in draw order from a per-buffer counter, and writes the
records to L2 as 512-bit lines through a word-granular aligner. It is one
hardened block, closed on ASAP7 at 800 MHz with the metal stack cut at M7.

![Routed block: the SRAM strip along the north edge under its M6 and M7 straps, the logic below, beat-bus and L2 pins along the south](runs/layout.png)

**Not signed off.** The first whole `make signoff` from a clean checkout
(commit `268d199`, full run 4) ran to its verdict, SIGNOFF FAIL, without a
routed database: detailed routing crashed in track assignment with M7 as
the top routing layer. With routing on M2 to M6 and every filler flavour
listed, `make signoff` at commit `36e0f64` (full run 6, in the build that
holds run 4's synthesis, placement and clock tree, whose inputs are
unchanged) routed, streamed the GDS and ran every check: SIGNOFF FAIL,
with the misses below and in signoff/pending. Every one of the project's
own checks passed on that layout and failed on its bad input. The figures below come from
full run 6 unless a row names another run; runs/first_full_pass.rst has
the records.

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
| Core clock, SS 0.63 V 100 C | 1.25 ns, setup slack >= 0 | -5.3 ps (7 of 30,900 endpoints, -16.8 ps in all) | full run 6, sign-off |
| Hold, SS and FF | >= 0 | -128.9 ps SS, -105.7 ps FF (629 and 1,406 endpoints) | full run 6, sign-off |
| Port skew | <= 62.5 ps (5% of the period) | 77.4 ps at SS | full run 6, sign-off |
| Sustained throughput | >= 0.98 beats per cycle | 1.000 | full run 6 (bench) |
| Oldest-wave latency | <= 16 cycles | 15 | full run 6 (bench) |
| Static IR drop per rail | <= 2.5% | 1.44% on VDD and 1.28% on VSS (10.0 and 9.0 mV of 0.7 V at the typical corner) at the workload's power, 45.2 mW of which the SRAMs take 25.1 mW; 1.61% VDD, 2.46% VSS at the floorplan with logic at 1.6 W/mm2 | full run 6, sign-off and `make ir-floorplan` |
| Grid share of M6 / M7 tracks | <= 20% | 19.9% / 18.8% | full run 6 (`make check-strap-share`) |
| SLVT share of cells | <= 35% | 5.14% | full run 6 (`make check-slvt`) |
| No shape or via above M7 in the GDS | none | none | full run 6 (`make check-stack-gds`) |
| Signal layers M2 to M7, grid on M1, M2, M6, M7 | as stated | signals on M2 to M6, grid on M1, M2, M6, M7 | full run 6 (`make check-layers`) |
| Routing, DRC, LVS | clean | 1 router violation and 1 VDD to VSS short; 26,950 DRC markers (V6 spacing in the grid's via stacks, M6 bends) | full run 6, sign-off |
| Cells | about 50,000 (plan) | 81,866 at synthesis, 96,424 placed at the end | full run 6, sign-off |
| Starting utilization, outline | 50%, 2:1 | 49.9%, 1.997:1 (core 255.10 x 127.71 um); 58.7% at the end | full run 6 |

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
SLVT share, floorplan targets and outline, wire layers, scan shift, reset
from an unknown state). The comparison of the committed pad feed points
with the floorplan's is a plain `cmp` and has not been run on a bad input.

Open, each listed in signoff/pending with its figure:
- hold: repaired at the tree stage on placement parasitics only, since
  hold repair on global-route parasitics did not end; about 130 ps is
  missing after routing, to be repaired on the routed database;
- setup misses by 5.3 ps on seven endpoints, and port skew is 77 ps;
- the grid's M2 to M7 via stacks need a cut pitch (V6 spacing), and the
  M6 straps widened at the east and west edges bend where they overlap
  the narrow ones; the one VDD to VSS short lies where a widened VDD strap
  crosses a VSS M7 strap and covers the M6 landing of a VSS via stack;
- 332 pins over the slew limit and 175 input ports without a buffer;
- the eight SRAM clock pins hang on register leaves 30 to 51 um away;
- signals route on M2 to M6 only, since the router crashed with M7 on top;
- runs/signoff.csv is not recorded yet.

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
