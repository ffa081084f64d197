Cell composition of release 1.1
===============================

Release 1.1 (commit ``771b55f``, RTL unchanged since ``1488805``,
``NUM_BUFFERS`` 8) synthesized to 81,866 standard cells, as release 1.0
did, and ended with 83,859 placed cells (release 1.0: 89,791). Its layout
is the final layout of full run 13, which the release run built again, and
the tables below are the release run's ``make cells``
(``scripts/cell_composition.tcl``). It counts both netlists: the synthesis
by unit against the customer's estimate, and the final database by kind
against the synthesis. Release 1.0's counts are those of its commit's
release run, in the same classes.

Synthesis by unit
-----------------

The flat netlist keeps the RTL path only in the names of registers, clock
gates and SRAMs (15,083 standard cells and the eight SRAMs). ABC names the
other 66,783 cells ``_012345_``, so names alone cannot place them in a unit.
``make cells`` therefore runs a second synthesis with the settings of
``make synth``, in which every module above 500 NAND2 equivalents stays a
module.
The nine units stay, the clock gate and synchronizer wrappers fold into
their parents, and every cell falls in a unit or at the top level (15 cells:
the two reset registers, four inverters, and the tie cell and eight buffers
that hold ``scan_out`` low before the chains are stitched). No cell is left
unattributed, and Yosys's own statistics of that synthesis give the same
count for every unit. That netlist has 87,746 cells and 10,974.1 um2, 7%
more cells and 3% more area than the flat one, since synthesis can no
longer optimize across a unit boundary.

=====================================  ========  ======  ========  =====  ==========
Line of the estimate                   Estimate  Cells   Area um2  Ratio  Named flat
=====================================  ========  ======  ========  =====  ==========
aligner and its pipeline                 12,000  15,287   2,274.6   1.27       4,622
descriptors and completion tracking       8,000  31,198   3,706.0   3.90       4,432
allocator                                 7,000  16,248   1,896.1   2.32       1,451
ring node and buffer registers            6,000   4,992     659.5   0.83       1,188
ingress, store datapath and retire        7,000  17,090   2,078.2   2.44       2,981
control                                   8,000   2,916     358.2   0.36         407
top level                                            15       1.5                  2
no unit in the name                                                           66,783
total                                    48,000  87,746  10,974.1   1.83      81,866
=====================================  ========  ======  ========  =====  ==========

Cells and area are standard cells of the synthesis with the units kept, so
the eight SRAMs (5,617.9 um2, in ``u_store``) are not counted. "Named flat"
is the count of cells in the flat netlist whose names carry the unit.
The six lines add up to 48,000, against the customer's "about 50,000".
These figures have not changed since run 6, because neither the RTL nor the
synthesis settings have.

Within the shared lines, the ring node has 705 cells and the buffer
registers 4,287, and ingress, store and retire have 2,746, 11,934 and 2,410.
The descriptors are the largest miss, at 3.9 times their line. Only 4,432 of
their 31,198 cells are registers and gates, so about six logic cells sit on
each register. The allocator and the store datapath are over twice their
lines, while control is at a third of its line. The estimate assumed 16
buffers, and the block is built with 8.

Final database against synthesis
--------------------------------

Each instance of ``6_final.odb`` takes the first rule that matches. Library
cells come first: fillers and decaps, tap cells (``TAPCELL``, row ends and
taps alike), tie cells, flops by master (``SDFH`` is a scan flop), SRAMs,
and clock gates (``ICG``, with the clock stage's copies named
``*_clone_*``). Then every other cell with an input on the clock network,
which is walked from ``core_clk`` and ``ring_clk`` through buffers,
inverters and gates as the clock stage walks it (3,493 nets). These split by
the names that clock tree synthesis gives. Then the names the flow gives the
cells it adds: ``hold*`` from hold repair, ``place*`` from timing-driven
global placement, ``wire*`` and ``load_slew*`` from ``repair_design``,
``rebuffer*``, ``split*`` and ``clone*`` from setup repair, ``input*`` and
``output*`` for port buffers, and ``scan_tail_*`` from chain stitching. The
ECO's own delay cells (``eco_hold*``, one in this run) and slew buffers
(``eco_slew*``, three from the second round and two from the third) count as hold and slew repair. What is left must
carry a name from the synthesized netlist and counts as logic. Anything else
is counted as not classified, and the script then fails after writing the
table. The synthesis column goes through the same rules.

===============================================================================  =========  ========  =======  ========  ===========
Kind                                                                             Synthesis  Area um2  Final    Area um2  Release 1.0
===============================================================================  =========  ========  =======  ========  ===========
logic from synthesis                                                                66,778   6,249.9   55,202   5,408.1       55,202
scan flops (SDFH*)                                                                       0       0.0   15,008   5,471.3       15,008
flops and latches without scan                                                      15,008   4,376.3        0       0.0            0
clock gates (ICG*)                                                                      79      20.7       79      24.2           79
clock gate clones (\*_clone_\*)                                                          0       0.0      314      96.1          314
clock tree buffers (clkbuf\_\*)                                                          0       0.0    2,149     501.3        2,149
clock tree loads (clkload*)                                                              0       0.0    1,073      74.3        1,073
clock delay buffers (delaybuf*, clkdelay\_\*)                                            0       0.0      949      99.6          949
other cells on the clock network                                                         0       0.0        0       0.0            0
hold buffers (hold*, eco_hold*)                                                          0       0.0    1,652     168.6        7,719
repair buffers, placement (place*)                                                       0       0.0    5,376     474.1        5,376
repair buffers, slew, load, routing (wire*, load*, eco_slew*, eco_short*)                0       0.0      986     252.0          851
repair cells, setup (rebuffer*, split*, clone*)                                          0       0.0        0       0.0            0
port buffers (input*, output*)                                                           0       0.0    1,056      77.2        1,056
scan chain tails (scan_tail\_\*)                                                         0       0.0        8       0.6            8
tie cells                                                                                1       0.0        7       0.3            7
SRAM macros                                                                              8   5,617.9        8   5,617.9            8
tap and row-end cells                                                                    0       0.0    2,666      77.7        2,666
fillers                                                                                  0       0.0  411,003  11,536.6      391,363
decaps                                                                                   0       0.0        0       0.0            0
not classified                                                                           0       0.0        0       0.0            0
all instances                                                                       81,874  16,265.0  497,536  29,879.9      483,828
cells without SRAMs, taps, fillers and decaps                                       81,866  10,647.0   83,859  12,647.7       89,791
===============================================================================  =========  ========  =======  ========  ===========

The script also printed::

   Clock network: 3493 nets from core_clk and ring_clk.
   Synthesized cells still present by name in the final database: 70297 of 81874.
   Hold buffers that end only on scan inputs (SI): 452 of 1652, 46.1 um2.

From synthesis to the final database the block gained 1,993 cells and
2,000.7 um2 (2% and 19%; release 1.0: 7,925 cells and 2,588.5 um2).
Placement removed 11,576 of the 11,648 buffers that synthesis left and
added 5,376 of its own, as many as remain at the end. The synthesized tie
cell became seven at placement. The scan flops add 1,095.0 um2 over plain
flops of the same count, 55% of the added area. The clock trees take 4,171
cells and 675.2 um2, plus 314 gate clones, as in release 1.0: the delay
buffers are the latency trim's (313 ``clkdelay_1_*`` and 615
``clkdelay_2_*``) and the builder's 21 ``delaybuf*``. Repair buffers take
6,362 cells and 726.1 um2, and port buffers 1,056 cells (353 on inputs,
703 on outputs). The flow places no decaps.

The release 1.0 column is ``make cells`` on release 1.0's final database
in another build, with the classes of commit ``b39e9e0`` (the report
carries that commit's labels), which count the 928 trim delay buffers with
the delay buffers (release 1.0's own table counted them as other cells on
the clock network). The script of this release adds only the
``eco_short`` name to the slew and load class. That run left no cell unclassified, so release 1.0 has no cell
of those names, and the script of this release would count it alike.

Hold buffers
------------

Hold buffers take 1,652 cells and 168.6 um2 (release 1.0: 7,719 and
787.8 um2). The tree stage placed 304 of them, after the chains were
stitched again in the order of the tree (release 1.0: 6,194). The ECO
placed the other 1,348: 1,294 in its first round, 48 in its second and 6
in its third. Of the 1,652, 452 (46.1 um2) end only on flops' scan inputs
(release 1.0: 6,665 of 7,719, 680.2 um2).

==========================  ======  ============  =========================
Full run                    Cells   Hold buffers  Only on scan inputs
==========================  ======  ============  =========================
6                           96,424        16,045  11,824
7                           90,695         9,374  not counted
8                           89,524         6,637  not counted
9 (release 1.0)             89,791         7,719  6,665
10                          84,197         1,897  495
13 (release 1.1)            83,859         1,652  452
==========================  ======  ============  =========================

Run 8's figures are of the route stage's database, because its ECO result
was set aside. The other runs' include the ECO's three rounds.

Commands
--------

``make signoff`` ran both in the release run, in a clean checkout, with
the defaults of ``mk/cells.mk`` (``build/synth/harbinger_oau.synth.v`` and
``build/route/6_final.odb``)::

   make cells
   make cells-bad-input

The first built the synthesis with the units kept and wrote the tables at
one thread. The second runs ``make cells`` on a database that does not
exist and passes only if it stops with ``cells: no database at ...``,
which it did.

Not checked
-----------

The split of a row by name (trim delay buffers, port buffers) and the hold
buffers of each stage come from a separate count of instance names in run
13's ``4_cts.odb``, ``5_route.odb`` and the three ECO databases, which the
release run built again unchanged, not from ``make cells``. That ``place*`` buffers come from global
placement is read from those databases, not from a tool message. No cell
matched the setup repair rules in this run.
