Top placement, run T1
=====================

Run T1 placed ``vpe_top`` with its own 22,178 cells (3,161 um2 at synthesis) around four lane
instances, using the lane views written from the lane's placement in run L1. The lanes stand in a row
east of the two error-buffer SRAMs, above the south channel.

Setup missed by 1,593 ps, and every failing path ended at a lane pin.

::

   lane_rst_n[0]_reg/CLK                 0.00
   u_lane3/rst_core_n                  538.08   five repeaters along the channel
   u_lane3/clk_core                   -314.26   macro clock tree delay -1176.26
   library setup time                -1054.84   -740.58
   slack (VIOLATED)                  -1592.92

The lane views were written from a lane without a clock tree, so they carry an estimated insertion
delay of 1.18 ns and a setup time of 0.74 ns at the reset pin. Neither is a property of the finished
lane, and the top's slack at the lane pins has no meaning until the lane has its tree and its views
are written again from the routed lane. The same run shows a second fault that is real: synthesis
merged the four per-lane reset pipelines into one, so a single register (``lane_rst_n[0]_reg``) drives
all four lanes across the whole width. The reset pipeline must keep one register chain per lane. A
keep attribute set on the clock and reset unit's registers after elaboration did not hold the chains
apart (the next top synthesis still had one chain), so this stays open.

The report lists the worst path of each group. Apart from the lane pins, the worst listed is the
bounded clock crossing into ``u_regs/xrdata``, with 157 ps to spare. Slack of the top's own register
paths was not separated from the lane-pin paths in this run, so the TNS of -779.7 ns is mostly, but
not provably only, the lane pins. Routing, clock trees and hold were not run.
