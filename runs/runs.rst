Runs
====

Each run is named by level and number, and a run that goes through several stages has a row for each.
Figures are the flow's own reports (``build/LEVEL/reports/``) with the locked uncertainty. Up to scan
they are setup slack at SS with ideal clocks. From the clock tree on, the session loads SS and FF, so
setup and hold are the worst of the two corners, with propagated clocks and estimated parasitics (placement for the
tree, global routes after global route). Hold, overflow and DRC are not measured before the stage that
gives them.

Runs T5 to T8 ran on working states that were committed afterwards, together, as 1dfe75d (RTL,
constraints and tests), e0bdf4b (flow) and 4d280cd (records). T5 ran on the RTL of 1dfe75d before
its enables were taken from registers (run T6's record). T6 and T7 ran on the RTL of 1dfe75d, whose only
later change, the start value of the gate request assertion's guard, does not reach the netlist. T8 ran
on the flow of e0bdf4b.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Standard-cell area (um2)
     - Record
   * - L1
     - f1996bd
     - global placement, scan
     - -543.6
     - -622.9
     - not run
     - not run
     - not run
     - 10,722 (synthesis)
     - lane_placement.rst
   * - L2
     - 1e42378
     - global placement
     - -66.8
     - -9.37
     - not run
     - not run
     - not run
     - 10,857 (synthesis)
     - lane_placement.rst
   * - T1
     - 7ac985a
     - global placement, scan
     - -1,592.9
     - -779.7
     - not run
     - not run
     - not run
     - 3,161 (synthesis, own cells)
     - top_placement.rst
   * - L3
     - aa42c79
     - global placement, scan
     - -74.7 (placement), -122.4 (after scan cells)
     - -14.7, -51.6
     - not run
     - not run
     - not run
     - 10,857 (synthesis)
     - lane_placement.rst
   * - L4
     - eade97a to 5a33ada
     - global placement, scan with repair
     - -74.7 (placement), +0.15 (after scan and repair)
     - -14.7, 0
     - not run
     - not run
     - not run
     - 10,858 (synthesis); 17,555 um2 with macros (55%)
     - lane_layout.rst
   * - L4
     - 80aef38
     - clock tree with repair
     - -13.1
     - -0.22
     - +5.1 (5,925 hold buffers)
     - not run
     - not run
     - 18,633 um2 with macros (58%)
     - lane_layout.rst
   * - L4
     - 43b031d
     - global route with repair
     - -24.8
     - -0.38
     - +7.0
     - 0
     - not run
     - 18,736 um2 with macros (58%)
     - lane_layout.rst
   * - T2
     - 43b031d
     - global placement, scan with repair
     - -453.7 (placement), -229.4 (after scan and repair)
     - -91.6, -25.1
     - not run
     - not run
     - not run
     - 142,754 um2 with lanes and macros (86%)
     - top_placement.rst
   * - L4
     - 5a33ada
     - detailed route, stopped in iteration 2
     - not measured
     - not measured
     - not measured
     - 0
     - 3,026 router markers at 60% of iteration 2
     - 18,736 um2 with macros (58%)
     - lane_layout.rst
   * - T2
     - 3671885
     - clock tree trial, stopped in hold repair
     - -396.5
     - -28.4
     - -172.3 (7,526 hold buffers, out of buffers)
     - not run
     - not run
     - not measured
     - top_placement.rst
   * - L4
     - 512b5c9
     - detailed route, second run
     - not measured
     - not measured
     - not measured
     - 0
     - 0 router markers after 7 iterations
     - 18,736 um2 with macros (58%)
     - lane_layout.rst
   * - L4
     - b7b2f00
     - ECO on extracted parasitics, stopped in its incremental route
     - -35.5 before, +0.07 after repair
     - -0.42 before
     - -5.1 before, +10.0 after 514 buffers
     - not run
     - over a million markers in iteration 0, stopped
     - not measured
     - lane_layout.rst
   * - L4
     - b7b2f00
     - fill, extraction, GDS (from the routed database, without the ECO), whole sign-off run
     - -437.6 at SS (sign-off), -35.5 (flow's extraction)
     - -66.8 at SS (sign-off)
     - -352.0 at SS, -231.5 at FF (sign-off)
     - 0
     - 0 router markers
     - 18,736 um2 with macros (58.5%)
     - lane_layout.rst
   * - T3
     - 512b5c9
     - global placement, scan with repair
     - -245.7 (placement), -139.9 (after scan and repair)
     - -30.8, -10.6
     - not run
     - not run
     - not run
     - 142,734 um2 with lanes and macros (86%)
     - top_layout.rst
   * - T3
     - 512b5c9
     - clock tree, first (SRAMs left on the port net)
     - -826.7
     - -130.8
     - out of buffers after 7,724
     - not run
     - not run
     - not measured
     - top_layout.rst
   * - T3
     - b2eae38 (flow only)
     - clock tree, second
     - -458.2
     - -64.1
     - -17.9 (8,501 hold buffers)
     - not run
     - not run
     - 143,882 um2 with lanes and macros (87%)
     - top_layout.rst
   * - T4
     - b2eae38
     - global placement, scan with repair
     - -235.4 (placement), -157.3 (after scan and repair)
     - -19.2, -10.4
     - not run
     - not run
     - not run
     - 143,509 um2 with lanes and macros (87%)
     - top_layout.rst
   * - T4
     - b2eae38
     - clock tree with repair
     - -574.8 (lane gate enables), -216.6 elsewhere
     - -19.1
     - -14.2 (8,239 hold buffers)
     - not run
     - not run
     - 144,474 um2 with lanes and macros (87%)
     - top_layout.rst
   * - T4
     - b7b2f00
     - global route, stopped in its overflow iterations
     - not measured
     - not measured
     - not measured
     - overflow not removed after about 80 minutes of extra iterations
     - not run
     - not measured
     - top_layout.rst
   * - L5
     - 835da2b
     - floorplan (constant-enable gates taken out) to clock tree with repair
     - -0.06 (after scan and repair), -4.9 (after the tree)
     - not measured
     - -16.7 after the tree
     - not run
     - not run
     - 18,441 um2 with macros (58%)
     - lane_layout.rst
   * - L5
     - 835da2b
     - global route with repair
     - -1.05
     - -0.003
     - +8.8
     - none
     - not run
     - 18,520 um2 with macros (58%)
     - lane_layout.rst
   * - T5
     - an earlier state of 1dfe75d
     - global placement, scan with repair; tree stopped in setup repair
     - -113.7 (after scan and repair); repair after the tree started at -596
     - -8.1 (after scan)
     - not measured
     - not run
     - not run
     - not measured
     - top_layout.rst
   * - T6
     - an earlier state of 1dfe75d (see below) with the flow of e0bdf4b
     - global placement, scan with repair; tree stopped in setup repair
     - -84.9 (after scan and repair); -593 at the tree's repair start
     - -1.5 (after scan)
     - not measured
     - overflow in the channel after the first pass of an exploratory route
     - not run
     - 143,675 um2 with lanes and macros (87%)
     - top_layout.rst
   * - T7
     - 1dfe75d
     - global placement (second attempt), scan with repair
     - -240.3 (after scan and repair, upd_ready from lane 3)
     - -15.2 (after scan)
     - not measured
     - not run
     - not run
     - 143,849 um2 with lanes and macros (87%)
     - top_layout.rst
   * - T7
     - 1dfe75d
     - clock tree with repair
     - -500.8 (lane gate request), -317.3 (upd_ready)
     - -35.0
     - -15.4 (9,253 hold buffers)
     - not run
     - not run
     - 145,024 um2 with lanes and macros (88%)
     - top_layout.rst
   * - T7
     - 1dfe75d with the flow of e0bdf4b
     - global route, in a scratch folder
     - not measured
     - not measured
     - not measured
     - overflow left after 30 extra iterations; a second round was stopped in its seventh
     - not run
     - not measured
     - top_layout.rst
   * - T8
     - e0bdf4b
     - global placement, scan with repair (root lead 800 ps), clock tree with repair
     - -182.3 (after scan), -239.9 (after the tree)
     - -9.4, -6.1
     - -16.9 (1,807 hold buffers)
     - not run
     - not run
     - 145,100 um2 with lanes and macros (88%)
     - top_layout.rst
   * - T8
     - e0bdf4b
     - global route
     - not measured
     - not measured
     - not measured
     - overflow left after 30 extra iterations; stopped in a second round
     - not run
     - not measured
     - top_layout.rst
   * - L6
     - 56a70b4
     - synthesis to global route with repair, with margins of 25 ps setup, 20 ps hold and 20% slew
     - +25.0 (after scan), +1.8 (after the tree), +1.9 (global route)
     - 0 at each stage
     - +16.3 (tree), +14.4 (global route)
     - none
     - not run
     - 18,891 um2 with macros (59%)
     - lane_layout.rst
   * - T9
     - 56a70b4
     - global placement, scan with repair, against lane views from L6's scan database
     - -44.2 (after scan and repair)
     - -0.085
     - not measured
     - not run
     - not run
     - 143,814 um2 with lanes and macros (87%)
     - top_layout.rst
   * - T10
     - 56a70b4
     - global placement, scan with repair, against lane views from L6's tree
     - -33.7 (after scan and repair, lane 3's reset pin)
     - -0.054
     - not measured
     - not run
     - not run
     - 143,872 um2 with lanes and macros (87%)
     - top_layout.rst
   * - T10
     - 56a70b4
     - clock tree with repair
     - -265.6 (lane 3's reset pin)
     - -4.4
     - -11.1 (8,808 hold buffers)
     - not run
     - not run
     - 145,038 um2 with lanes and macros (88%)
     - top_layout.rst
   * - T11
     - 8dda574
     - global placement, scan with repair, lane reset registers under the lanes' reset pins
     - -15.2 (after scan and repair, ``scan_out[14]``)
     - -0.020
     - not measured
     - not run
     - not run
     - 143,871 um2 with lanes and macros (87%)
     - top_layout.rst
   * - T11
     - 8dda574
     - clock tree with repair
     - -160.9 (update bus into lane 3)
     - -6.6
     - -11.3 (9,469 hold buffers)
     - not run
     - not run
     - 145,090 um2 with lanes and macros (88%)
     - top_layout.rst
   * - T12
     - b2122aa
     - global placement, scan with repair, scan_en tree, register-started handshake bounds, in a scratch folder
     - func and bist -15.2, shift +85.2 (after scan and repair)
     - -0.017 (func), 0 (shift)
     - shift +19.4
     - not run
     - not run
     - not measured
     - top_layout.rst
   * - T11
     - 8dda574
     - global route
     - not measured
     - not measured
     - not measured
     - overflow left after 30 extra iterations; stopped in a second round
     - not run
     - not measured
     - top_layout.rst
   * - L6
     - 56a70b4
     - detailed route (from L6's global route)
     - not measured
     - not measured
     - not measured
     - none
     - 0 router markers after 7 iterations (22,751, 4,200, 3,009, 129, 1, 1, 0)
     - not measured
     - lane_layout.rst
   * - T13
     - 2ea7f61
     - global placement, scan with repair
     - -84.6 (after scan and repair, BIST mode into the lane gate enables)
     - -0.59
     - not measured
     - not run
     - not run
     - 143,791 um2 with lanes and macros (87%)
     - top_layout.rst
   * - T13
     - 2ea7f61
     - clock tree with repair
     - -316.8 (``ds_out_ready`` into the egress slice of line 3)
     - -22.4
     - -46.5 (12,075 hold buffers)
     - not run
     - not run
     - 145,263 um2 with lanes and macros (88%)
     - top_layout.rst
   * - T13
     - 2ea7f61
     - global route
     - not measured
     - not measured
     - not measured
     - overflow left after two rounds of 30 extra iterations; stopped in a third
     - not run
     - not measured
     - top_layout.rst
   * - T14
     - 4053459
     - global placement, scan with repair
     - -32.7 (after scan and repair)
     - -0.046
     - not measured
     - not run
     - not run
     - 143,803 um2 with lanes and macros (87%)
     - top_layout.rst
   * - T14
     - 4053459
     - clock tree with repair
     - -183.2 (``us_out_ready`` into the egress slice of line 3)
     - -18.4
     - -18.1 (6,441 hold buffers)
     - not run
     - not run
     - 144,910 um2 with lanes and macros (88%)
     - top_layout.rst
   * - T14
     - 4053459 with the horizontal reserve at 15%
     - global route
     - not measured
     - not measured
     - not measured
     - 40 tracks in 37 cells after 30 extra iterations
     - not run
     - not measured
     - top_layout.rst
   * - T14
     - 4053459
     - global route
     - see top_layout.rst
     - see top_layout.rst
     - see top_layout.rst
     - none after the first pass
     - not run
     - not measured
     - top_layout.rst
   * - T14 tree probe
     - 6c53fdd, T14's scan database and netlist
     - clock tree with repair
     - -101.9 (the memory BIST's write data into error-buffer SRAM B)
     - -3.5
     - -17.2 (2,538 hold buffers)
     - not run
     - not run
     - not measured
     - top_layout.rst
   * - L7
     - 84e0be3
     - global placement, scan with repair
     - -92.8 before repair, +25.1 after scan
     - -15.2 before repair, 0 after scan
     - not measured
     - not run
     - not run
     - 16,666 (52%), 17,542 (55%)
     - lane_layout.rst
   * - L7
     - 84e0be3
     - clock tree with repair
     - -3.2
     - -0.015
     - +17.9 (12,467 hold buffers)
     - not run
     - not run
     - 18,794 (59%)
     - lane_layout.rst
   * - L7
     - 84e0be3
     - global route with repair
     - -1.2
     - -0.001
     - -0.3
     - none
     - not run
     - 18,919 (59%)
     - lane_layout.rst
   * - L8
     - 8b4a819
     - synthesis to global route with repair (repeat of L7 on a new machine)
     - -92.8 placement, +25.1 scan, -3.2 tree, -1.2 global route
     - -15.2, 0, -0.015, -0.001
     - +17.9 tree, -0.3 global route
     - none
     - not run
     - 18,919 (59%) after global route
     - lane_layout.rst
   * - L9
     - 812f37e
     - synthesis to global route with repair (repeat of L8)
     - -92.8 placement, +25.1 scan, -3.2 tree, -1.2 global route
     - -15.2, 0, -0.015, -0.001
     - +17.9 tree, -0.3 global route
     - none
     - not run
     - 18,919 (59%) after global route
     - lane_layout.rst
   * - L9
     - 812f37e
     - detailed route, final (flow's extraction)
     - -37.2
     - -0.060
     - +24.4
     - none
     - 0 router markers in 6 iterations
     - 18,919 (59%)
     - lane_layout.rst
   * - L10
     - 63ea5f3 to d0346a4 (lane sources of L9)
     - synthesis to GDS, 8 threads to global route and 12 after, and the whole sign-off run
     - -92.8 placement, +25.1 scan, -3.2 tree, -1.2 global route, -37.2 final and sign-off
     - -0.060 at sign-off
     - +24.4 final, -0.9 at FF in sign-off
     - none
     - 0 router markers, 542,108 um
     - 18,919 (59%)
     - lane_layout.rst
   * - L9
     - 7b5fb23 (ECO stage on L9's routed database)
     - ECO: repair on extracted parasitics, scratch route in two rounds
     - -34.5 (estimate +11.4)
     - -0.112
     - -5.2 (estimate +6.9)
     - none
     - 0 router markers in the second round (2 shorts after the first)
     - 18,919 (59%)
     - lane_layout.rst
   * - T15
     - 5d2750b (lane port registers of b99e4a9)
     - scan with repair
     - -37.8
     - -0.071
     - not measured
     - not run
     - not run
     - 144,046 um2 with lanes and macros (87%)
     - top_layout.rst
   * - T15
     - 5d2750b
     - clock tree with repair
     - -175.6 (lane 0's vector valid into the egress slice of line 0)
     - -2.9
     - -22.6 (7,504 hold buffers)
     - not run
     - not run
     - not measured
     - top_layout.rst
   * - T16
     - a804a29 (port registers under their lanes)
     - scan with repair
     - -179.0 (into lane 3's copy of the vector valid)
     - -28.5
     - not measured
     - not run
     - not run
     - not measured
     - top_layout.rst
   * - T17
     - e5f6e8b
     - global placement
     - not measured (``GPL-0305``, diverged)
     - not measured
     - not run
     - not run
     - not run
     - not measured
     - top_layout.rst
   * - T18
     - 812f37e
     - global placement
     - not measured (diverged as T17, stopped)
     - not measured
     - not run
     - not run
     - not run
     - not measured
     - top_layout.rst
   * - T19
     - 812f37e, one timing reweight
     - global placement
     - not measured (diverged as T17, stopped)
     - not measured
     - not run
     - not run
     - not run
     - not measured
     - top_layout.rst
   * - T20
     - 70cd6b5
     - global placement, scan with repair
     - -67.5 (after scan and repair)
     - -0.138
     - not measured
     - not run
     - not run
     - 143,821 um2 with lanes and macros (87%)
     - top_layout.rst
   * - T20
     - 70cd6b5
     - clock tree with repair
     - -149.5 (memory test write data into error-buffer SRAM B)
     - -6.84
     - -26.8 (7,308 hold buffers)
     - not run
     - not run
     - 144,934 um2 with lanes and macros (88%)
     - top_layout.rst
   * - T20
     - 70cd6b5
     - global route with repair
     - -190.9 (ingress broadcast bus into lane 3)
     - -17.5
     - -4.2 (2,100 more hold buffers)
     - none after four extra iterations (548,431 um)
     - not run
     - 145,141 um2 with lanes and macros (88%)
     - top_layout.rst
   * - T21
     - 0b72792 (lane views from L9's final database)
     - floorplan to scan with repair
     - -54.0 (after scan and repair)
     - -0.067
     - not measured
     - not run
     - not run
     - 143,826 um2 with lanes and macros (87%)
     - top_layout.rst
   * - T21
     - 0b72792
     - clock tree with repair
     - -86.6 (error-buffer SRAM B write data)
     - -3.15
     - -9.7 (7,152 hold buffers)
     - not run
     - not run
     - 144,869 um2 with lanes and macros (88%)
     - top_layout.rst
   * - T21
     - 7b5fb23
     - global route with the routed clock balance, five attempts (EST-0104 three times, then a crash in repair twice)
     - -170.7 (before repair, after the balance)
     - not measured
     - not measured
     - not measured
     - not run
     - not measured
     - top_layout.rst
   * - T21
     - f05a423 (the step off)
     - global route, setup repair (hold repair not finished)
     - -232.4 before repair, -133.9 after setup repair (lane 3's bist_valid)
     - -12.7, -1.78
     - not measured
     - none after five extra iterations (551,824 um)
     - not run
     - not measured
     - top_layout.rst
   * - T22
     - a4146ee to 7aabdb6 (T21's tree database)
     - global route, six attempts at the routed clock balance with repair (a to f; stopped, or GRT-0183)
     - -86.4 after setup repair (a, hold -185.6); -115.4 (b to d); -118.5 (e)
     - -0.13 (a), -0.45 (c), -0.29 (e)
     - -185.6 (a), -95.5 (b to d) before hold repair
     - none (551,824 um)
     - not run
     - not measured
     - top_layout.rst
   * - T22
     - 68c6cfe
     - global route, balance, new global route and repair (h)
     - -118.2 (ingress vec_first into lane 3)
     - -4.72
     - -0.08 (1,674 hold buffers)
     - none (551,608 um)
     - not run
     - 145,033 um2 with lanes and macros (88%)
     - top_layout.rst
   * - T22
     - 68c6cfe (final stage of 5a96006)
     - detailed route, fill, GDS (flow's extraction at SS)
     - -247.2 (-211.5 before the nets were renamed)
     - -23.5
     - -21.0 at SS
     - none
     - 0 router markers in 8 iterations
     - 145,033 um2 (88%)
     - top_layout.rst
   * - L9
     - fa8ddaa (sign-off configuration)
     - second whole sign-off run of the routed lane
     - -37.2 at SS (6 endpoints)
     - -0.06
     - -0.9 at FF
     - none
     - drc passes
     - unchanged
     - lane_layout.rst
   * - T23
     - 85e6433 (with 120 um repeaters, 60 um clock repeaters and the resistance-aware route)
     - synthesis to global route, 8 threads
     - -203.5 after setup repair; -573.9 after the incremental route (``scan_out[14]``)
     - -10.2
     - +0.9 (1,429 hold buffers)
     - none (550,349 um)
     - not run
     - 145,147 um2 (88%)
     - top_layout.rst
   * - T24
     - 68c6cfe's stage with 85e6433's constraints, 120 um repeaters and the resistance-aware route (T21's tree database)
     - global route, balance, new route and repair, 6 threads
     - -70.5 after setup repair; -173.4 after the incremental route (``u_ingress/pin_dir_reg`` into ``read_slot_reg``)
     - -12.5
     - -33.8 (524 hold buffers)
     - none (552,452 um)
     - not run
     - 145,183 um2 (88%)
     - top_layout.rst
   * - T25
     - 42b459f (T21's tree database)
     - global route, balance, new route and repair, 6 threads
     - -87.4 after setup repair; -125.4 after the incremental route (lane 3 into ``cfg_rdata_q[6]_reg``)
     - -5.27
     - -0.78 (1,581 hold buffers)
     - none (551,608 um)
     - not run
     - 145,101 um2 (88%)
     - top_layout.rst
   * - T26
     - 8b08f23 RTL, flow of d0346a4 (lane views from L10's global route)
     - synthesis to the repair session, 3 threads; repair again on 8 threads as a probe
     - -0.88 scan, -110.4 tree, -178.4 after setup repair
     - -0.001 scan, -10.6 tree, -3.18 after repair
     - -72.0 tree (1,722 hold buffers), -120.0 before hold repair
     - none at the first route (552,888 um); the incremental route after repair stopped with GRT-0232
     - not run
     - 144,844 um2 (88%) after the tree
     - top_layout.rst
   * - T27
     - 8b08f23 RTL, flow of 40a1815 (lane views from L10's final database)
     - synthesis to GDS, 8 threads to global route, 12 for the detailed route
     - -6.49 scan, -117.5 tree, -148.4 after setup repair, -172.6 after global route, -220.8 final (flow's extraction)
     - -0.01 scan, -8.88 tree, -11.73 after global route, -30.09 final
     - -22.7 tree (6,968 hold buffers), +3.66 after global route (734 more), -7.98 final
     - one track in one cell at the first route with 10% kept back; none with 7% (545,732 um), none after repair
     - 0 router markers after 12 iterations (478,833 um)
     - 144,954 um2 (88%) after global route
     - top_layout.rst
   * - T28
     - 18033d4 RTL, flow of 40a1815 (lane views from L10's final database)
     - synthesis to GDS, 8 threads to global route, 10 for the detailed route
     - -56.0 scan, -205.0 tree, -114.2 after setup repair, -157.1 after global route, -211.6 final (flow's extraction)
     - -0.06 scan, -21.1 tree, -17.42 after global route, -48.49 final
     - -56.9 tree (7,989 hold buffers), -18.7 after global route (54 more), +8.23 final
     - none at either route of the global route stage (560,249 and 559,929 um)
     - 0 router markers after 13 iterations (490,522 um)
     - 145,347 um2 (88%) final
     - top_layout.rst
   * - T29
     - c6995b6 RTL, flow of 23873f2 and 0b043c2 (lane views from L10's final database)
     - synthesis to GDS, 8 threads to placement, 10 from scan on; ECO tried and stopped in its whole route
     - -10.9 scan, -134.3 tree, -128.3 after global route, -232.9 routed and final (flow's extraction)
     - -0.01 scan, -7.46 tree, -10.29 after global route, -36.07 final
     - -62.2 tree (7,691 hold buffers), +2.46 after global route (2,149 more), -14.6 routed (SS and FF), +4.15 final (SS)
     - none at either route of the global route stage (548,682 and 549,084 um)
     - 0 router markers after 13 iterations (485,928 um); the ECO's whole route held at 93 markers and was stopped
     - 145,123 um2 (88%) final
     - top_layout.rst
   * - L11
     - 8f5e724 (lane sources of L9, shared scripts of 23873f2), on a new machine
     - synthesis to GDS and views, 10 threads, and the whole sign-off run (SIGNOFF FAIL on electrical)
     - -92.8 placement, +25.1 scan, -3.2 tree, -1.2 global route, -20.1 final and sign-off
     - -0.028 final and sign-off
     - +17.9 tree (12,467 hold buffers), +19.7 global route (1,209 more), +31.9 final; met at every corner in sign-off (+2.2 at FF)
     - none (705,201 um)
     - 0 router markers after 8 iterations (542,063 um)
     - 18,907 (59%) final
     - lane_layout.rst
   * - T30
     - c6995b6 RTL, flow of 757caf1 (lane views from L11's final database), on a new machine
     - synthesis to GDS, 8 threads to global route, 10 from detailed route on
     - -5.3 scan, -201.9 tree, -206.6 after the routed balance, -132.0 after global route, -196.4 final (flow's extraction)
     - -0.01 scan, -6.22 tree, -17.30 after global route, -46.19 final
     - -69.8 tree (8,969 hold buffers), -6.29 after global route (1,379 more), +5.86 final (SS)
     - none at either route of the global route stage (556,765 and 557,395 um)
     - 0 router markers after 10 iterations (490,352 um)
     - 145,231 um2 (88%) final
     - top_layout.rst
