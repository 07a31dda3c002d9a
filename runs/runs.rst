Runs
====

Each run is named by level and number, and a run that goes through several stages has a row for each.
Figures are the flow's own reports (``build/LEVEL/reports/``) with the locked uncertainty. Up to scan
they are setup slack at SS with ideal clocks. From the clock tree on, the session loads SS and FF, so
setup and hold are the worst of the two corners, with propagated clocks and estimated parasitics (placement for the
tree, global routes after global route). Hold, overflow and DRC are not measured before the stage that
gives them.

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
