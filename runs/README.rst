Runs
====

Each row is a run that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) in the functional mode, in ps; TNS in ns. "Placement" slack
uses placement parasitics and ideal clocks. Records of the runs are the
other files in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synthesis 1
     - ``ee72e6a``, 16 buffers
     - synthesis
     - +235 (no wires)
     - 0
     - -13.6 (ports)
     -
     -
     - 11,866 cells + 5,504 SRAM
     - synthesis_first.rst
   * - placement 1
     - netlist of ``ee72e6a``
     - placement
     - -213
     -
     - not timed
     - 90 falling to 52 (placer's estimate)
     -
     - 15,797 movable
     - placement.rst
   * - floorplan grid 1 to 3
     - same
     - power grid
     -
     -
     -
     -
     -
     -
     - ir_floorplan.rst
   * - placement 2
     - netlist of ``a7a3bb8``
     - placement, global route estimate
     - -164 (-82 after global route)
     - -176.9 (-4.2)
     - not timed
     - none in global route
     -
     - 18,678 (53%)
     - placement.rst
   * - clock tree trial
     - placement 1
     - clock tree and repair
     - -86.3
     - -4.70
     - -77 (scan inputs)
     -
     -
     - +2.6% hold buffers
     - placement.rst
   * - placement 3
     - netlist of ``1488805``
     - placement
     - +34.6
     - 0
     - not timed
     - 1 tile by one track (placer's estimate 111.6)
     -
     - 17,339 (53%)
     - placement.rst
   * - floorplan grid 4
     - placement 3's floorplan
     - power grid
     -
     -
     -
     -
     -
     -
     - ir_floorplan.rst
   * - floorplan grid 5 (frozen outline)
     - netlist of ``1488805``
     - power grid
     -
     -
     -
     -
     -
     - core 255.10 x 127.71 um
     - ir_floorplan.rst
   * - full run 1
     - netlist of ``1488805``, flow ``0c3257d``
     - global route, hold repair stopped by hand
     - +57.1 after the tree; about -1 at global route
     - 0 after the tree
     - -68.3 after the tree (scan inputs)
     - none
     -
     - 19,110 after the tree (59%)
     - first_full_pass.rst
   * - full run 4
     - netlist of ``1488805``, flow ``268d199``
     - detailed routing (crash in track assignment), then sign-off
     - +1.3 at global route
     -
     - -97.0 at global route
     - none
     -
     - 19,110 after the tree (59%)
     - first_full_pass.rst
   * - full run 5
     - netlist of ``1488805``, flow ``a2f722b``
     - detailed routing, then filler placement stopped the stage
     - +0.1 at global route
     -
     - -180.3 (SS), -148.1 (FF) at global route
     - none
     - 1 (router)
     - 19,110 after the tree (59%)
     - first_full_pass.rst
   * - full run 6
     - netlist of ``1488805``, flow ``36e0f64``
     - GDS and sign-off (SIGNOFF FAIL)
     - -5.3 (extracted, sign-off)
     - -0.017
     - -128.9 (SS), -105.7 (FF)
     - none
     - 1 (router), 26,950 (deck)
     - 13,439 cells + 5,618 SRAM (58.7%)
     - first_full_pass.rst
   * - grid trials
     - floorplan of ``1488805``
     - power grid, deck on the grid alone
     -
     -
     -
     -
     - 599 V6 and 19 M6 bends, then none (76 windows, two draws)
     -
     - closure_run7.rst
   * - clock tree trials
     - run 6's placement
     - clock tree, timed on placement parasitics
     -
     -
     -
     -
     -
     -
     - closure_run7.rst
   * - ECO trials
     - run 6's routed database
     - hold repair, incremental detailed route (not converged)
     - -1.4 (SS, before the route)
     -
     - -6.1 (FF, one endpoint), +25.0 (SS), before the route
     - congestion left
     - 4,985,932, then 6,970 at half of the first iteration
     - +441.8 um2
     - eco_hold.rst
   * - M7 routing trials
     - run 6's clock-tree database
     - track assignment
     -
     -
     -
     - none (M2 to M7)
     -
     -
     - m7_track_assignment.rst
   * - full run 7
     - netlist of ``1488805``, flow ``1fb061f`` to ``f9f96e4``
     - GDS and sign-off (SIGNOFF FAIL), route stopped after iteration 12
     - -44.5 (extracted, sign-off)
     - -1.063
     - -92.2 (SS), -173.1 (FF)
     - none after repair
     - 85 (router), 0 beyond the stock rules (deck)
     - 13,154 cells + 5,618 SRAM (58%)
     - closure_run7.rst
   * - ECO trial on run 7
     - run 7's routed database
     - ECO, changed nets routed around the kept wires
     - +0.7 (before the route)
     -
     - +10.5 (SS), -12.2 (FF, 5 endpoints), before the route
     -
     - 146 (router, after iteration 12), 88 before
     - +3,000 cells
     - closure_run8.rst
   * - full run 8
     - netlist of ``1488805``, flow ``d698539`` to ``4be4d33``
     - GDS and sign-off (SIGNOFF FAIL), route stopped after iteration 12
     - -41.1 (extracted, sign-off)
     - -1.329
     - -36.5 (SS), -114.6 (FF)
     - none after repair
     - 87 (router), 0 beyond the stock rules (deck)
     - 13,219 cells + 5,618 SRAM (58%)
     - closure_run8.rst
   * - ECO on run 8
     - run 8's routed database
     - ECO, whole block routed again from the guides (not used)
     - -661.6 (extracted, finishing stage)
     - -63.2
     - +21.6 (SS), +7.1 (FF)
     -
     - 88 (router, after iteration 11)
     - +1,078 cells
     - closure_run8.rst
   * - full run 9, route stage
     - netlist of ``1488805``, flow ``d6396f4`` to ``7c7062b``
     - power grid to detailed route
     - -23.9 (extracted)
     -
     - -21.2 (SS), -30.8 (FF)
     - 0 (global route after repair)
     - 0 (router, after iteration 9)
     - 13,235 cells + 5,618 SRAM at the end (58%)
     - closure_run9.rst
   * - full run 9, ECO first round
     - run 9's routed database
     - repairs, new global and detailed route of the block
     - -29.4 (extracted)
     - -0.536
     - -4.7 (SS), -17.1 (FF)
     - 0
     - 0 (router)
     - +1,314 cells
     - closure_run9.rst
   * - full run 9, ECO second round and sign-off
     - first round's database
     - repairs, changed nets and neighbours routed again; GDS, views, sign-off (SIGNOFF OPEN, electrical)
     - +1.2 (sign-off)
     - 0
     - +18.2 (SS), +2.6 (FF)
     -
     - 0 (router), 0 beyond the stock rules (deck)
     - +375 cells changed
     - closure_run9.rst
   * - run 9 with a 30% slew margin in the second round
     - first round's database, clean clone
     - second round, stopped twice by the router (DRT-1231 in iteration 2), not used
     - +8.4 (before the route)
     -
     - +5.0 (FF, before the route)
     -
     -
     - 855 cells changed
     - closure_run9.rst
   * - full run 9, ECO third round, setup margin 0
     - second round's database
     - slew of routed wires, changed nets and neighbours routed again; sign-off (SIGNOFF FAIL, slack)
     - -0.06 (sign-off, one endpoint)
     - -0.0001
     - +18.1 (SS), +2.6 (FF)
     -
     - 0 (router)
     - +2 cells
     - closure_run9.rst
   * - full run 9, ECO third round, setup margin 10 ps
     - second round's database
     - as above with 10 ps of setup kept
     - +10.2 (extracted, in the session)
     - 0
     - +18.1 (SS), +2.6 (FF)
     -
     - 0 (router)
     - 3 cells changed
     - closure_run9.rst
   * - release 1.0, ``make signoff`` from a clean checkout of ``9f707e3``
     - netlist of ``1488805``
     - GDS, views, sign-off (SIGNOFF PASS), own checks; the same layout as
       full run 9, byte for byte
     - +2.8 (sign-off)
     - 0
     - +18.1 (SS), +11.6 (TT), +2.6 (FF)
     - 0 (global route after repair)
     - 0 (router), 0 beyond the stock rules (deck)
     - 13,236 cells + 5,618 SRAM (89,791 cells)
     - release_1_0.rst
   * - full run 10, scan chains in tree order, SRAM clocks earlier, ECO
       rounds keeping the clock wires, at ``a16d03e`` (ECO again from its
       first round)
     - netlist of ``1488805``, release 1.0's placement
     - GDS, views, sign-off (SIGNOFF FAIL: setup, slew; the three goals met)
     - -7.1 (sign-off; 5 endpoints)
     - -0.017
     - +38.3 (SS), +22.9 (TT), +14.5 (FF)
     - 0 (global route after repair)
     - 0 (router; the second ECO round stuck at 9,369, the third cleared
       them), 0 beyond the stock rules (deck)
     - 12,690 cells + 5,618 SRAM (84,197 cells, 1,897 hold buffers)
     - closure_run10.rst
   * - full run 11, run 10's first and second ECO rounds, third round with
       20 ps of setup kept and slow-net buffers a third of the way from the
       driver
     - netlist of ``1488805``, release 1.0's placement
     - GDS, views, sign-off (SIGNOFF FAIL: slew on 7 pins by at most
       8.1 ps; setup, hold and the three goals met)
     - +5.8 (sign-off)
     - 0
     - +35.3 (SS), +22.4 (TT), +14.9 (FF)
     - 0 (global route after repair)
     - 0 (router), 0 beyond the stock rules (deck)
     - 12,690 cells + 5,618 SRAM (84,200 cells, 1,900 hold buffers)
     - closure_run10.rst
   * - experiment, ECO first round keeping the clock wires, a stopped route
       started again in a new session
     - route stage database of full run 10
     - ECO first round, routed and extracted (outside ``make``)
     - -17.1 (extracted, in a session of its own)
     -
     - +38.7 (SS), +12.7 (FF)
     - 0 (incremental global route)
     - 1 (router; the route stage's own M5 short), against 40,390 with the
       route started again in the same session
     -
     - closure_run10.rst
   * - full run 12, ECO rounds keeping every clock wire, detailed routes in
       sessions of their own (``e89e4e4``)
     - netlist of ``1488805``, release 1.0's placement
     - ECO third round, routed and extracted; not finished (one short kept)
     - +18.3 (ECO, extracted)
     -
     - +38.7 (SS), +14.6 (FF), ECO
     - 0 (incremental global route)
     - 1 (router; the route stage's M5 short of ``net11528`` against VSS,
       kept by every route)
     -
     - closure_run12.rst
   * - full run 13, run 12's first and second ECO rounds, third round with
       nets shorted to a supply routed globally anew (``46efa04``)
     - netlist of ``1488805``, release 1.0's placement
     - GDS, views, sign-off (SIGNOFF PASS with the views and record written
       from it; release run not made)
     - +16.4 (sign-off)
     - 0
     - +38.7 (SS), +22.9 (TT), +14.3 (FF)
     - 0 (incremental global route)
     - 0 (router), 0 beyond the stock rules (deck)
     - 12,648 cells + 5,618 SRAM (83,859 cells, 1,652 hold buffers)
     - closure_run12.rst
   * - release 1.1, ``make signoff`` from a clean checkout of ``771b55f``
     - netlist of ``1488805``
     - GDS, views, sign-off (SIGNOFF PASS), own checks; the same layout as
       full run 13, byte for byte; 4 h 0 min at 8 threads
     - +16.4 (sign-off)
     - 0
     - +38.7 (SS), +22.9 (TT), +14.3 (FF)
     - 0 (incremental global route)
     - 0 (router), 0 beyond the stock rules (deck)
     - 12,648 cells + 5,618 SRAM (83,859 cells, 1,652 hold buffers)
     - release_1_1.rst
   * - full run 14, the clock tree rebuilt for power, route stage and ECO
       of release 1.1 (``6f5f45f``)
     - netlist of ``1488805``, release 1.1's placement
     - GDS, views, sign-off (SIGNOFF FAIL: clock-pin slew 118.7 ps at TT on
       leaf nets spread over up to 90 um; views and record not renewed);
       floorplan check failed on the chain lengths
     - +17.9 (sign-off)
     - 0
     - +32.1 (SS), +22.5 (TT), +13.9 (FF)
     - 0
     - 0 (router), 0 beyond the stock rules (deck)
     - 12,073 cells + 5,618 SRAM (80,182 cells, 1,679 hold buffers); 41.42 mW
     - clock_tree_release_1_2.rst
   * - full run 15, run 14's tree with the route stage's M5 blockages over
       the SRAMs (``433a628``)
     - netlist of ``1488805``, release 1.1's placement
     - detailed route; stopped in the ECO's first round to free the machine
     - -25.7 (detailed route, estimated)
     -
     - -28.3 (SS), -34.7 (FF), detailed route
     - 0
     - 0 (router)
     -
     - route_sram_bars.rst
   * - full run 16, the leaf drivers within a box of 30 um, chains of the
       old lengths, the route stage's M5 fix (``85d67b7``)
     - netlist of ``1488805``, release 1.1's placement
     - GDS and sign-off by hand (SIGNOFF FAIL: slew of 320.6 ps at FF on
       two pins of ``net11164``, against 320 ps; views and record not
       renewed); goals 6 of 6; own checks not run in the session
     - +14.5 (sign-off)
     - 0
     - +34.9 (SS), +23.0 (TT), +13.6 (FF)
     - 0
     - 0 (router), 0 beyond the stock rules (deck)
     - 12,276 cells + 5,618 SRAM (80,752 cells); 42.66 mW
     - clock_tree_release_1_2.rst
   * - full run 17, the OVERFLOW change, ``scan_en`` free in the shift
       mode, the ECO's slew split at 304 ps (``e017e56``)
     - ``e017e56``, synthesised again (82,148 cells)
     - global route; stopped by the stage's gate on two GCells over
       capacity at the SRAM strip's lower edge
     - -18.3 (global route, repaired)
     - -0.21
     - -10.3 (FF), global route
     - 2 GCells (11 units before repair)
     -
     -
     - closure_run17.rst
   * - full run 17's tree stage, route stage again with 100 congestion
       iterations (``flow/route.tcl`` after ``0645a05``)
     - ``e017e56``, synthesised again (82,148 cells)
     - global route; gate passed
     - +1.1 (global route, repaired)
     -
     - -4.4 (FF), global route
     - 0 (no overflow from the 64th iteration)
     -
     -
     - closure_run17.rst
   * - full run 18, the changed RTL and constraints laid out, the ECO's
       ``scan_en`` branch into the ring domain (``1dfdd5d``)
     - ``e017e56``, synthesised again (82,148 cells)
     - sign-off: SIGNOFF PASS (record run)
     - +16.2
     - 0
     - +14.3 (FF)
     - 0 (from the 64th iteration)
     - 0
     - 12,323.6
     - closure_run18.rst
