Lane placement, runs L1 and L2
==============================

Run L1 placed the first full lane netlist (C = 4, 92,405 cells, 10,722 um2 of standard cells at
synthesis) in a core of 163 x 195.5 um at 52% utilization. Setup missed by 544 ps, with 3,108 failing
endpoints. Every failing path ended in the first stage of a complex multiplier inside the MAC array.

::

   update/scale_multiplier/product[70]_reg/CLK      0.00
   update/_40175_/Y (OR3x1_ASAP7_75t_R)           571.90   operand selection in the update engine
   array/mac_cell[2].multiplier/booth_im_re/...   817.54   Booth rows
   array/mac_cell[2].multiplier/tree_im/...      1295.76   carry-save rows
   slack (VIOLATED)                              -463.76

The array took its operands straight from the lane's issue selection, which chose between vector rows,
update rows and the pass-3 scale through up to 580 ps of logic. The first multiplier stage then
added about 500 ps of Booth rows and carry-save compression. The stage had room for one of the two.

The fix registers the operands at the array input, so each multiplier starts at a flop. The array
latency grows from 3 to 4 cycles. To keep pass 3 at s+23 to s+26, where its four slots fill the
residues that passes 1 and 2 leave free, the reciprocal's last two stages were merged (11 to 10
cycles). The vector latency becomes 16 cycles, the bound, and the update interval stays 12. The bench
passed all ten runs after the change. Two paths in the update engine that the first run also showed
(the row under subtraction and the scale multiplier's input select) were retimed in the same change.

Run L2 placed the changed netlist (93,364 cells) in the same floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - L1
     - L2
   * - WNS (ps)
     - -543.6
     - -66.8
   * - TNS (ns)
     - -622.9
     - -9.37
   * - Failing endpoints
     - 3,108
     - 531
   * - Flops behind clock gates
     - 95.9%
     - 96.1%

The worst remaining paths are the scale multiplier's first stage (a Booth input with high fanout
followed by four full-adder levels), the reciprocal's squares (-49 ps), the pass-3 correction (-43 ps)
and the context rows (-41 ps). The flow ran no timing repair at placement in either run. Routing, clock
trees and hold were not run.

Run L3 repeated the flow from a clean build folder after the lane's scan ports grew from 16 to 20
chains, which the 500-flop limit needs for 9,195 flops (460 a chain). Placement gave -74.7 ps (TNS
-14.7 ns), close to L2. Swapping in the scan flops, which are slower than the plain ones, took the
worst slack to -122.4 ps (TNS -51.6 ns). Scan costs about 50 ps on the worst paths, which the timing
repair still to come must absorb.
