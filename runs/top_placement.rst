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

Run T2
------

Run T2 placed the top again at commit 43b031d, with one reset pipeline for each lane and the lane views
written from the lane after its clock tree (run L4, ``ABSTRACT_STAGE=6_cts``). The views carry the
lane's real insertion delay (439 ps mean at the registers, SS), so the slack at the lane pins now means
something, although the lane is not routed yet. The top's own clock is still ideal at placement.

Setup missed by 454 ps (TNS -91.6 ns). Every failing path of the report ends at ``u_lane3``, the lane
furthest from the west region, and starts in the register block or the tracking controller.

::

   u_regs/cfg_valid[0]_reg/CLK                    0.00
   _433_/Y (AND4x2_ASAP7_75t_L)                 338.53   request selection in the west region
   _507_/Y (AO21x2_ASAP7_75t_L)                 658.43
   place8279/Y (BUFx6f_ASAP7_75t_R)            1112.67   six repeaters along the south channel
   u_lane3/upd_data[23] (vpe_lane)             1139.02
   u_lane3/clk_core                             862.00   macro clock tree delay -366.68
   library setup time                           685.36
   slack (VIOLATED)                            -453.66

The update bus leaves the tracking controller through about 340 ps of selection logic and then runs
some 600 um east to lane 3 through repeaters of about 70 ps each. The lane keeps 445 ps of its cycle
for that side of the path, and the wire alone takes more. Once the top's tree is built and delayed to
the lane's insertion, launch and capture both move by about 440 ps, so the miss stays. This is a fault
of the RTL, not of the flow: the update bus, and with it the coefficient and BIST buses that share
the channel, needs a register stage in the south channel next to each far lane. The update latency has
room for it (34 cycles against the bound of 40). The ready that returns from each lane enters the
tracking logic through ten cells without a register, so registering it as well costs one cycle of the
12-cycle update interval unless the lane raises its ready one cycle earlier, which means a change to
the lane. Neither change was made in this run.

The same run shows 88.7% of the top's own flops behind clock gates (4,700 of 5,298), below the 92%
that the specification asks for; the whole engine is at 95.1% (40,036 of 42,078 flops with the four
lanes). The lane gates stood 3.3 to 4.3 um from the ``clk_core`` pin after placement.

Clock tree trial on T2
----------------------

The top's clock tree was built on the T2 placement with the lane views after the lane's tree, to try
the flow's balance across the hierarchy before the lane is routed. The builder gave the top's own
registers a mean arrival of 803 ps at SS (placement parasitics), and the leaf balance took it to 854 ps
with 1,107 delay buffers. Each lane's registers arrive at the lane gate's output plus the lane's own
insertion (439 ps, run L4), which came to 638 ps, so the lanes were 268 ps early. Nine buffers ahead
of the four lane gates closed the gap to 3.6 ps.

::

   [INFO FLW-0004] delay stage 0: registers 905.2 ps, blocks 637.5 ps
   [INFO FLW-0004] delay stage 9: registers 873.2 ps, blocks 876.8 ps

Repair then stopped the stage. Setup after repair was -396.5 ps, worst at the enable of a clock gate in
the tracking controller, and hold at the fast corner was -172.3 ps at the tracking controller's sample
registers, behind the error-buffer SRAMs. Hold repair ran out of buffers after 7,526 of them.

::

   final |      29 |    1098 |       85 |      5 |    71 |    +0.0% | -396.538 |   -28378.9 |  -167952.1 |   1094 | u_tracking/_8494_/ENA
   final |       0 |    7526 |            0 |    +0.4% | -172.321 | -14690.662 | u_tracking/sample_b[32]_reg/D
   [ERROR RSZ-0060] Max buffer count reached.

The top's tree is twice as deep as the lane's for a fifth of the registers, because the builder puts
the clock gates on a tree of their own (79 sinks, five levels) and hangs a second tree below each gate.
With 870 ps of insertion, 5% of derate on each side of a path that crosses into a lane is worth about
45 ps. The next attempt should clock the top's gates from a shallow trunk next to the root, so that the
top's registers land near the lanes' 640 ps without delay at the lane gates, and look at how the
error-buffer SRAMs' clock pins join the tree, since the hold misses sit behind them.

IR drop on the T2 grid
----------------------

The project's IR check (``make ir-drop``) fed the top from bumps at 50 um for each rail, 64 VDD and 60
VSS, with each lane drawing its power at its own pins, the lanes' own drop from their grids (run L4
after the tree) added, and the SRAMs at the specification's figures, at 1.25 times full load. The first
measurement, on the grid with single 1.6 um M8 and M9 straps, gave VDD 4.56% and VSS 4.65%. Pairing
the straps (two 2 um straps for each bump, run T2 at 43b031d) changed almost nothing:

::

   VSS u_lane2: top grid 30.09 mV at its pins, own grid 2.52 mV, together 32.61 mV
   VSS top grid alone 4.30% (share 2.25%), worst lane grid 0.36% (share 0.75%)
   CHECK ir-drop FAIL VDD 4.64% (32.50 mV, u_lane1), VSS 4.66% (32.61 mV, u_lane2) at 1.25 times full load (3% per rail)

The drop therefore does not sit in M8 and M9. It lies between the M8 straps and the lanes' M6 pins, in
the 0.544 um M7 straps and the spread via arrays from M6 to M8, which carry each lane's 55 mW or so. The
next grid should widen M7 over the lanes and join M7 to M8 with full via arrays. The check lumps each
lane's current at its pins, which puts the whole lane's current through the nearest straps.
