Full run 17: the OVERFLOW change and scan_en in the shift mode
==============================================================

What was run
------------

``make THREADS=8 finish`` in an empty working build, at ``e017e56``: the
allocator's overflow flag needing a nonzero group total, the shift mode's
SDC with ``scan_en`` free, the ECO's slew split at 304 ps, and the flow of
release 1.2's clock network (``85d67b7`` onwards) unchanged otherwise. It
is the first synthesis of the changed RTL: 82,148 cells with the eight
SRAMs, 16,179.8 um2 in all (yosys's statistics).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement
     - 53% utilization; 122 slew violations repaired with 382 buffers
   * - clock tree
     - 1,142 clock gates (1,063 clones), 298 free-running leaf buffers;
       SRAMs clocked at 73.0 to 73.5 ps at FF against their write
       registers' 133.9 to 140.1 ps, worst SRAM input hold 22.7 ps, no tap
       moved; 275 and 3 hold buffers in the two hold passes; slack after
       repair +1.96 ps setup, +8.51 ps hold (placement parasitics)
   * - global route
     - stopped by the stage's own gate (below)

The global route's lines::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3              992594        539403           54.34%             0 /  1 /  2
    M4              764350        454192           59.42%             1 /  0 /  1
    M5              785335        204617           26.05%             0 /  1 /  7
    M6              537289        188434           35.07%             1 /  0 /  1
    Total          3552294       1685528           47.45%             2 /  2 / 11
    [WARNING GRT-0115] Global routing finished with congestion.
    global route: slow  setup -433.4 ps  hold 25.8 ps
    global route, repaired: slow  setup -18.3 ps  hold 12.2 ps
    global route, repaired: fast  setup 204.1 ps  hold -10.3 ps
    route: 2 congested gcells after repair, slow-corner setup -18.3 ps
    Error: route.tcl, 201 route: stopped after global route

The 30 congestion iterations of the full global route ended with 11 units
of overflow, and the incremental routes after the electrical and timing
repair kept two GCells over capacity, both in the GCell rows at the lower
edge of the SRAM strip (y = 87.84 um):

- (137.37, 87.21) to (137.94, 87.78), vertical, 17 on a capacity of 16:
  the column at the pin edge of bank 0, slice 1 (mirrored, so its pins
  face the channel to bank 1, slice 1), with 13 of that SRAM's data nets,
  one of its neighbour's and three logic nets;
- (125.40, 87.78) to (125.97, 88.35), vertical, 1 on a capacity of 0:
  ``net6772`` crossing the edge that the M5 blockage of the SRAM's bottom
  grid bar closes.

At the tree stage the three logic nets of the first GCell (``net8549``,
``_050656_``, ``net5012``) have their pins 18 to 60 um below the SRAM
strip; why the router takes them up to its edge is not yet traced. Full
run 16 (the same flow, the RTL before the change) passed this gate; the
placement here differs, since the netlist was synthesised again. Not yet
done: the cause, and a fix that holds for any placement.

The global route again, with 100 congestion iterations
------------------------------------------------------

The route stage was run again by hand on this run's tree-stage database,
with only ``-congestion_iterations 100`` in place of 30 (the SDC of
``01c521c``, whose changes touch ``scan_en`` only, held at 0 in this
stage). The router's overflow fell to 0 at its 64th iteration, and the
stage's gate passed::

    M3              992594        512821           51.66%             0 /  0 /  0
    M5              785335        205411           26.16%             0 /  0 /  0
    Total          3552294       1665507           46.89%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1161772 um
    [INFO GRT-0303] Global routing runtime = 01:19:08
    global route, repaired: slow  setup 1.1 ps  hold 22.6 ps
    global route, repaired: fast  setup 221.6 ps  hold -4.4 ps
    route: 0 congested gcells after repair, slow-corner setup 1.1 ps

The flow's limit is now 100 (``flow/route.tcl``). The runtime includes a
CI run on the same machine; the detailed route and the ECO of this
database were not run.

Constraints: the early sign-off
-------------------------------

``make early`` on this placement failed ``constrained``: the two false
paths that kept each of ``scan_en``'s budgets to its own clock left 268
ring SE pins and 14,819 core pins on paths between the clocks without the
bound that every crossing keeps::

    FAIL  constrained  18 of 19 items passed
          fail crossings/shift: core_clk to ring_clk: no bound on the paths to
          ring_reset$_DFF_P_/SE, u_ring_node.cross_addr[0]$_DFF_P_/SE and 266 more;
          ring_clk to core_clk: no bound on the paths to _145248_/SE, _145249_/SE and 14817 more

A ``ring_clk`` budget on ``scan_en`` cannot be bound, since its 4 ns input
delay reaches the core registers and the longest max delay allowed is one
core period. ``scan_en`` now has the core side's budget only, and its
paths into the ring domain fall under the crossing constraint (``01c521c``).
The early sign-off then passed (constrained 19 of 19, exceptions 3 of 3,
sdc 23 of 23), and ``crossings`` passed on the tree-stage database.

scan_en at the tree stage
-------------------------

``scripts/scan_en_settle.tcl`` on this run's tree-stage database, with
placement parasitics in place of the SPEF (an estimate), reached all
16,150 SE pins and clock gate test enables at SS and FF:

.. list-table::
   :header-rows: 1

   * - Clock edge
     - Corner
     - Stable from, before the edge (ps)
     - Until, after the edge (ps)
   * - ``core_clk``
     - SS
     - 1,998.0
     - 342.3
   * - ``core_clk``
     - FF
     - 1,247.9
     - 235.1
   * - ``ring_clk``
     - SS
     - 1,080.7
     - -347.3
   * - ``ring_clk``
     - FF
     - 751.8
     - -217.3

The worst path at SS runs from the port buffer through 25 buffers of the
electrical repair in a chain (``wire10616`` to ``wire10581``, 2.27 ns to
the SE pin of ``u_ingress.write_data[232]``). That chain is no fault at
10 ns, but a tree would give the tester a window near 0.5 ns. With the
functional SDC the script failed, as it must: no path from ``scan_en``,
16,150 pins not reached.

Open
----

A full run of the committed flow from synthesis (the route stage with the
new limit), the detailed route, the ECO, sign-off of the changed RTL and constraints, and the settle window
on a finished layout.
