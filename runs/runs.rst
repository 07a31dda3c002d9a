Runs
====

Each run is named by level and number. Figures are setup slack at SS with ideal clocks and the locked
uncertainty, from the flow's own report after global placement (``build/LEVEL/reports/4_place.txt``).
Hold, overflow and DRC are not measured before routing.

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
