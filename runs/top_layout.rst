Top layout, runs T3 and T4
==========================

Run T3 placed the top at commit 512b5c9 against the lane views written after the lane's clock tree
(run L4, ``ABSTRACT_STAGE=6_cts``) and built its clock tree twice. Run T4 followed with the RTL and
flow changes that T3 called for.

Update bus and clock gating
---------------------------

Run T2 had missed by 229 ps on the update bus to lane 3, since the bus passed a mux for the
coefficient write data and about 340 ps of selection logic before its 600 um run east. In T3 the
tracking controller loads the coefficient write data into its own send register while the register
block holds the bus, so ``upd_data`` leaves a register with no logic after it. The round-robin grant
was rewritten with priority masks that depend on registers only. The stream pin registers and the
error arrival registers now load only with their valid, which put the top's own flops behind clock
gates at 93.3% (4,943 of 5,298) against 88.7% in T2.

Measured with the T3 placement, the paths into the lanes' update pins no longer fail. The worst
paths were the scan outputs in the functional mode, which had the shift budget of 40% of the core
period, and the returns from lane 3.

.. list-table::
   :header-rows: 1

   * - Figure (SS, ideal clocks)
     - T2, after scan and repair
     - T3, after scan and repair
   * - WNS (ps)
     - -229.4
     - -139.9
   * - TNS (ns)
     - -25.1
     - -10.6
   * - own flops behind gates
     - 88.7%
     - 93.3%

No chain shifts in the functional modes, and nothing outside drives ``scan_in`` or samples
``scan_out`` at speed then, so the scan ports now keep only 5% of the period outside the block in
``func`` and ``bist`` (in the top's SDC and its sign-off configuration). A budget of 0 was refused by
``signoff``'s ``sdc`` check (max above 0). T3's placement and scan stages ran with the former 40%
budget and its second tree with a budget of 0.

First tree
----------

The first tree put the error-buffer SRAMs' clock pins on the clock port's net, since the search for
the nearest register's clock net stopped at the builder's own delay buffers (``delaybuf_*``), which
it had not been told to pass. The port net then ran some 400 um to the SRAMs behind the port's
driving cell, and every register arrived 600 ps later than the leaf balance had left it:

::

   [WARNING FLW-0002] u_tracking/u_collar.u_buffer_a.u_macro clock pin keeps the root net clk_core
   [INFO FLW-0004] delay stage 0: registers 1357.8 ps, blocks 886.2 ps
       final |     160 |    2554 |      120 |      8 |   284 |    +0.0% | -826.735 |    -1947.5 |  -130813.1 |    306 | u_regs/_2101_/ENA
   [ERROR RSZ-0060] Max buffer count reached.

The search now passes the builder's delay buffers too.

Second tree
-----------

With the SRAMs on register nets, the top's registers arrived between 650 and 800 ps at SS after the
leaf balance (mean 748 ps), and two buffers ahead of the lane gates brought the lanes' estimate to
754 ps. Hold repair closed with 8,501 buffers. Setup stayed at -458.2 ps (TNS -64.1 ns), and the
worst paths start in lane 3:

::

   u_clkrst.gen_gate[3].u_gate.u_cell/GCLK (ICGx2_ASAP7_75t_R)     209.5
   u_lane3/clk_core (vpe_lane)                                     383.4
   u_lane3/cfg_ack (vpe_lane)                                     1194.1
   u_regs/_2101_/ENA (ICGx1_ASAP7_75t_SL)                         1683.7
   u_regs/_2101_/CLK (ICGx1_ASAP7_75t_SL)                         1287.9   (next edge)
   slack (VIOLATED)                                               -458.2

Two faults show here. The balance counted each lane from its gate's output, but the gates stand at
the root and the wire from a gate to the far lanes' clock pins takes up to 174 ps, so the lanes'
registers were that much later than the top's. The balance now counts from the lanes' clock pins.
Second, ``cfg_ack`` from lane 3 reached a clock gate's enable in the register block, whose clock
comes 200 ps ahead of the registers. The lane returns (``cfg_ack``, ``cfg_rdata``, ``cfg_ready``,
``upd_done``, ``upd_drop``) are now registered once in the channel, which adds one core cycle to a
coefficient access. ``upd_ready`` cannot be registered without losing a cycle of the 12-cycle
update interval, so the next bus word is written as an OR of one-hot terms with the ready-dependent
grant last. The correction multipliers in the tracking controller missed by about 140 ps with the
carry-save trees in FAx1 cells, so the top's synthesis now leaves those trees in gates.

Run T4
------

Run T4 placed the top at commit b2eae38. Synthesis gave 29,110 cells of the top's own (3,950 um2),
about 7,000 more than T3 for the correction trees in gates. After scan and repair the top missed by
157.3 ps (TNS -10.4 ns), and 72 of the 83 failing endpoints were the send register of the update bus,
behind ``upd_ready``.

The tree met the lanes within 10 ps, this time by seven buffers at the root ahead of the top's own
tree, since the lanes counted from their pins were the later side:

::

   [INFO FLW-0005] mean register clock arrival 603.0 ps, 499 clock nets, 441 delay buffers
   [INFO FLW-0004] delay stage 0: registers 681.3 ps, blocks 895.3 ps
   [INFO FLW-0004] delay stage 7: registers 823.0 ps, blocks 813.5 ps

Hold repair closed with 8,239 buffers. Setup after repair was -574.8 ps, at the enables of the four
lane clock gates. The gates stand at the root, on the port's net, and clock the lane about 790 ps
before the lane's registers (the wire from the gate to the lane's pin and the lane's own tree). With
the top's registers balanced to the lanes, an enable launched by a register has about 100 ps of the
cycle to reach its gate:

::

   u_ingress/slot_tone[1][0]_reg/CLK                              853.2
   u_clkrst.gen_gate[0].u_gate.u_cell/ENA (ICGx2_ASAP7_75t_SL)   1424.2
   u_clkrst.gen_gate[0].u_gate.u_cell/CLK                         912.2   (next edge)
   slack (VIOLATED)                                               -574.8

No placement or sizing closes this. The enable needs a register at each gate clocked on the falling
edge of the gate's own clock, which gives half a cycle on each side, and every source of a lane's
work must then be raised one cycle earlier than now. That is an RTL change, not made in this run.
Apart from the gates, the worst path was ``upd_ready`` from lane 3 into the send register
(-216.6 ps), then the update bus into lanes 2 and 3 (-138.8 ps) and two clock gates in the egress
(-92.5 ps).

.. list-table::
   :header-rows: 1

   * - Figure (SS and FF, propagated clocks, placement parasitics)
     - T3, second tree
     - T4
   * - setup WNS (ps)
     - -458.2
     - -574.8 (gates), -216.6 (elsewhere)
   * - setup TNS (ns)
     - -64.1
     - -19.1
   * - hold WNS (ps)
     - -17.9
     - -14.2
   * - hold buffers
     - 8,501
     - 8,239
   * - own flops behind gates
     - 93.3%
     - 93.1%

.. image:: vpe_top_cts.png
   :width: 700
   :alt: vpe_top after its clock tree, the two error-buffer SRAMs in the west region and four lanes

Global route
------------

The top's global route (``make grt``, adjustment 0.3 on M2 to M7) did not remove its overflow. The
router was still in its extra iterations after about 80 minutes and was stopped, since the routed top
could not have been reached in the time left.

The south channel (design review R13) was measured on the T4 database after the tree, before routing,
with ``make channel-cut CHANNEL_STAGE=6_cts``. A net counts at a cut when its pins lie on both sides
and one of them is in the channel or on a lane's south edge:

::

   south channel 12.0 um high, from y 2.2 to 14.2 um
   cut                         nets   M2 tracks   M4 tracks   M6 tracks
   west region | u_lane0        216         333         250         187
   u_lane0 | u_lane1            613         333         250         187
   u_lane1 | u_lane2            672         333         250         187
   u_lane2 | u_lane3            513         333         250         187

The busiest cut lies between lanes 1 and 2, not between lanes 0 and 1 as the specification's count
assumes, and carries 672 nets against the 369 wires of that count. At that cut 288 of the nets are
repeater segments of buffered buses, 57 are branches of the ingress and egress clock trees, and the
rest are lane pins (``vec_in_data`` 85, ``upd_data`` 63, ``vec_out_data`` 47, ``cfg_rdata`` 23 and
fewer). The three horizontal layers give 770 tracks in 12 um before the M2 rails, the M6 straps and
the router's 30% reserve, which leaves about 500. The channel is therefore too narrow for the buses
as placed, which matches the overflow that the global route could not remove. A wider channel, a
result bus combined next to the lanes, or the vector buses on M7 over the lanes are the candidates,
and none was tried in run T4. The router's own map is not kept in the database, so the picture
below is the GUI's RUDY estimate on the same database (``save_image`` warned that the heat map was not
yet populated when it was requested, and drew it).

.. image:: vpe_top_cts_congestion.png
   :width: 700
   :alt: estimated routing demand of vpe_top after its clock tree, highest along the south channel

Runs T5 and T6
--------------

Run T5 placed the top at an earlier state of commit 1dfe75d against lane views written after the lane's tree (run L5,
``ABSTRACT_STAGE=6_cts``). The result bus and the coefficient read data are now merged in lane order by
two-input merges that keep their boundary (``vpe_bus_merge``), the egress line slices keep their own
clock gates (``vpe_egress_slice``), and each lane gate takes its request through a falling-edge register
at the root (specification, lane reset and clock gates). The lane views are written without the SDC's
port drivers, and the lane's mean register latency (438.1 ps at SS) is measured with them.

After scan and repair, T5 missed by 113.7 ps (TNS -8.1 ns). At the south channel the result bus now
crosses each cut once (96 nets between lanes 1 and 2, 193 in T4), and the read data once (32, 64 in T4).
The line 1 and line 2 pin groups still spanned the cuts between lanes 0 and 1 and between lanes 2 and 3,
and the egress slices followed their pins across them:

::

   cut (T5, after scan)      nets
   west region | u_lane0      310
   u_lane0 | u_lane1          541
   u_lane1 | u_lane2          484
   u_lane2 | u_lane3          514

T5's tree was stopped in setup repair, which started at -596 ps at a clone of an ingress clock gate.
Setup repair at the scan stage had cloned the gate and placed the clone far from the inverter that
drives both enables, whose slew then reached 1.1 ns. The same report showed a ``test_mode`` inverter at
1.46 ns, since ``test_mode`` is held by case analysis and repair did not see its fanout.

Run T6 kept the RTL of T5 with three flow changes: each line's pin group stands under the lane of the
same index, with the handshake, clock and reset pins across the channel between lanes 1 and 2; the scan
stage lifts the case analysis on ``test_mode`` as well as ``scan_en`` for electrical repair; and the top's
setup repair clones no gates (``SETUP_REPAIR_FLAGS``). After placement the cuts carried 190, 424, 426
and 407 nets, now mostly the broadcast bus (96), the update bus (72), the result bus (96) and the read
data (32). After scan and repair the top missed by 84.9 ps (TNS -1.5 ns).

Timed with propagated clocks on T6's tree, before the balance and repair, three groups of paths failed,
all into clock gates or the enable registers at the root:

::

   u_clkrst.gen_gate[0].u_gate.u_enable/D (DFFLQNx1, falling edge)      -593 (setup repair start)
   u_ingress/_2370_/ENA (ICGx1_ASAP7_75t_R)                              -416.7
   u_egress/line_slice[3].u_slice/_2372_/ENA (ICGx1_ASAP7_75t_R)         -190.3

The lane gate request reached its falling-edge register about 930 ps after the launching flop, since
the ingress term went through the pin register's keep condition and the tone decode, and then about
300 um to the root. The ingress gates of the broadcast register and the spacing slots had their enable
from the send decision, ten gates deep, and the gates were clocked 170 ps ahead of the launching flop.
The egress slices decoded the central write pointer. The T6 tree was stopped, and commit 1dfe75d
takes every such enable from registers: the lane request asks every lane while the ingress pin register
holds a vector, the broadcast register and a free spacing slot load whenever the pin register holds a
vector (the lanes read the bus only with ``vec_valid``), and each egress slice keeps its own copy of the
result valid register and a one-hot copy of the write pointer. The bench passes with the same figures
(tone interval 1, update interval 12, vector latency 16).

An exploratory global route of T6's tree with the stock adjustment of 0.3 reported overflow of one to
four tracks in many channel cells of 0.57 um (capacities of 17 to 22) after its first pass, and the
process ended in its third extra iteration without writing a result. The top's global route now keeps
back 15% of the horizontal layers (M2, M4 and M6, ``HORIZONTAL_ADJUSTMENT``) against 30% of the vertical
ones, and stops after 30 iterations with its report and database when overflow remains. A region
adjustment that was to lower the reserve in the channel alone scaled what the layer adjustment left,
and then gave negative reductions above the channel, so it was dropped.

Run T7
------

Run T7 placed the top at commit 1dfe75d. Its first global placement diverged after the placer kept
the buffers of its own timing repair at an overflow of 0.19: the wire length rose from 0.39 m to
19 m over some 3,000 iterations, and the run was stopped. The top's placement now keeps none of the
placer's own repair (``-keep_resize_below_overflow 0``), and the second attempt converged. Own flops
behind clock gates came to 91.7% (4,975 of 5,426) after placement, just under the 92% of the
specification, since the egress slices' one-hot write pointers run free.

After scan and repair the top missed by 240.3 ps (TNS -15.2 ns), on ``upd_ready`` from lane 3 into
the send register of the update bus. The wire from the lane took about 700 ps, and setup repair strung
eleven ``rebuffer`` cells behind it without gain:

::

   u_lane3/upd_ready (vpe_lane)                       191.4
   u_tracking/wire11190/Y (BUFx16f_ASAP7_75t_SL)      435.9
   u_tracking/_5355_/Y (INVx5_ASAP7_75t_SL)           725.7
   ...
   u_tracking/after_last[2]_reg/D                    1062.0   (required 821.7)

After the tree, with 9,253 hold buffers, setup was -500.8 ps (TNS -35.0 ns) and hold -15.4 ps:

::

   u_regs/coef_tone[0]_reg/CLK                        694.0
   u_regs/_2081_/Y (AND3x4_ASAP7_75t_SL)              794.8
   ... eleven wire buffers across the core ...
   u_clkrst.gen_gate[3].u_gate.u_enable/D            1818.4   (falling edge, required 1317.6)
   slack (VIOLATED)                                  -500.8

The coefficient term of the lane gate request (a coefficient access waiting for the bus) starts in the
register block in the west region and reached the root's enable register after about 1,000 ps of wire,
since placement and repair before the tree see ideal clocks, in which the path has a full period and a
half. ``upd_ready`` from lane 3 followed at -317.3 ps. The worst hold paths, at -15.4 ps, end in the
memory BIST controller's address and element registers. The report lists the five worst setup paths
only, so whether any ingress or egress clock gate enable still failed was not read.

T7's tree was routed globally in a scratch folder with the horizontal layers' reserve at 15%. After
its 30 extra iterations overflow remained; the router then dropped the non-default rule of one egress
clock net (``GRT-0273``) and began a second round, which was stopped in its seventh iteration, since
T8 had replaced T7 by then.

Run T8 keeps T7's placement flow and adds two changes for the request paths: the request logic (113
cells between the sources and the four enable registers) is moved next to the gates after global
placement, and the scan stage's repair clocks the enable registers 800 ps ahead of the rest
(``ROOT_LEAD``), as the tree will. A first attempt also set that lead on the gates themselves, and
repair then saw the lanes' pins 800 ps early (-1,143 ps at ``u_lane3/bist_addr[0]``), since an ideal
latency on a gate reaches the sinks behind it. It was stopped and the lead is set on the enable
registers alone. A second attempt moved every cell of the request cones, shared ones too, and the
scan stage's repair then started at -888.6 ps at ``err_ready``, since a shared inverter of the core
reset had gone to the root with them. The third attempt moves only the cells that serve the requests
alone (``FLW-0041 62 of 113 lane request cells moved next to the gates``).

Run T8
------

The third attempt of T8, at commit e0bdf4b, missed by 182.3 ps after scan and repair (TNS -9.4 ns, with
the root's lead), again on ``upd_ready`` from lane 3. After the tree the lane gate requests were no
longer among the failing paths, setup was -239.9 ps (TNS -6.1 ns against -35.0 ns in T7) and hold
-16.9 ps with 1,807 hold buffers (9,253 in T7). Timed again at SS alone on the tree's database, the
worst endpoints are pins of the far lanes and the error-buffer SRAMs:

::

   u_lane2/rst_core_n (vpe_lane)                        -239.9   lane reset pipeline
   u_lane3/upd_valid (vpe_lane)                         -161.4   update bus
   u_lane3/bist_addr[6] (vpe_lane)                      -136.9   memory BIST bus
   cfg_rdata_q[19]_reg/D                                -134.0   read data from lane 2
   u_tracking/u_collar.u_buffer_b.u_macro/wd_in[38]      -95.0   error-buffer SRAM
   u_tracking/upd_data[25]_reg/D                         -74.1   upd_ready from lane 3

.. list-table::
   :header-rows: 1

   * - Figure (after the tree, SS and FF)
     - T7
     - T8
   * - setup WNS (ps)
     - -500.8
     - -239.9
   * - setup TNS (ns)
     - -35.0
     - -6.1
   * - hold WNS (ps)
     - -15.4
     - -16.9
   * - hold buffers
     - 9,253
     - 1,807

T8's global route (``make grt``, horizontal layers at 15%) behaved as T7's. After 30 extra iterations
overflow remained, the router dropped the non-default rule of an egress clock net (``GRT-0273``) and
began a second round, in which it was stopped. The first pass of T6's exploratory route
had put 4,082 congested cells with 19,115 tracks of overflow in the channel, and 5,917 horizontal and
973 vertical cells with no capacity at all over the lanes, where nets were routed through the lanes'
obstructions. The next step is to read the router's guides at the cuts (``make channel-cut`` on the
congested database) and to find which nets cross the lanes, before the channel or the pin plan is
changed again.

Runs T9 and T10
---------------

Runs T9 and T10 placed the top at commit 56a70b4, on the frozen RTL. The top now registers each
lane's ``upd_ready`` once in the channel, and the lane raises it a cycle earlier, so the far lanes'
ready no longer reaches the update bus's send register in the cycle it is used. Synthesis gave 30,740
cells of the top's own (4,149 um2; T4: 29,110). Run T9 ran early against lane views written from L6's
scan database, to give the channel study a placed top. Run T10 ran against the views written from
L6's tree, as T5 to T8 did from L5's.

.. list-table::
   :header-rows: 1

   * - Figure
     - T8
     - T9 (lane views from scan)
     - T10 (lane views from the tree)
   * - setup WNS after scan and repair (ps)
     - -182.3
     - -44.2
     - -33.7
   * - setup TNS after scan and repair (ns)
     - -9.4
     - -0.085
     - -0.054
   * - worst endpoint
     - ``upd_ready`` from lane 3
     - not read
     - lane 3's reset pin
   * - failing endpoints
     - not recorded
     - not read
     - 6

T10's six failing endpoints after scan were lane 3's reset pin (-33.7 ps), ``scan_out[14]`` from the
egress slice of line 3 (-15.2 ps), two egress data registers of line 3 (-2.0 and -1.0 ps), lane 3's
``cfg_addr[3]`` (-1.8 ps) and one memory BIST address bit (-0.1 ps). Placed timing at SS with scan
flops, clock gates, the 5% derate and the locked uncertainty is therefore within 45 ps at both levels
(lane +25.0 ps in L6).

After T10's tree the repair started from -370.7 ps at ``u_lane3/vec_in_data[13]`` and ended at
-288.6 ps (111 endpoints) with 8,808 hold buffers. The report after the stage gives -265.6 ps
(TNS -4.4 ns) and hold -11.1 ps. The top's registers were delayed by six stages to meet the lanes'
mean arrival (``delay stage 6: registers 848.0 ps, blocks 844.7 ps``). The worst paths are the lane
reset pins and the output ready inputs into the egress slices' clock gates:

::

   u_clkrst.gen_lane_reset[3].u_reset/lane_rst_n_reg -> u_lane3/rst_core_n    -265.55
   u_clkrst.gen_lane_reset[2].u_reset/lane_rst_n_reg -> u_lane2/rst_core_n    -220.48
   ds_out_ready -> u_egress/line_slice[0].u_slice/_2446_/ENA                  -160.64
   ds_out_ready -> u_egress/line_slice[3].u_slice/_2451_/ENA                  -153.18
   u_clkrst.gen_lane_reset[1].u_reset/lane_rst_n_reg -> u_lane1/rst_core_n    -139.14

The reset path leaves its register at 759.9 ps and crosses the row through four buffers (290 ps) to
a lane clock pin that the gate at the root reaches at 238.1 ps, where the lane's view asks 212.2 ps
of setup, since the lane's own insertion delay lies behind that pin. Placed next to the pin, the
register would meet it with about 20 ps to spare. The top's placement now moves the last register of
each lane's reset pipeline, with its inverter, under that lane's reset pin (``FLW-0042``); its path
back to the lane gate request has two cycles. The egress gate enables from ``ds_out_ready`` and
``us_out_ready`` carry four hold buffers each, since the gates' clocks are 200 ps ahead of the port
budget's propagated clock, and are left for the next run.

Run T11
-------

Run T11 repeated T10 at commit 8dda574 with the last register of each lane's reset pipeline and its
inverter moved under the lane's reset pin (``FLW-0042 8 lane reset cells moved under the lanes' reset
pins``). After scan and repair it missed by 15.2 ps at ``scan_out[14]`` (TNS -20.1 ps), and the reset
pins no longer appeared among the failing endpoints. After the tree:

.. list-table::
   :header-rows: 1

   * - Figure
     - T10
     - T11
   * - setup WNS after scan and repair (ps)
     - -33.7
     - -15.2
   * - setup WNS after the tree (ps)
     - -265.6
     - -160.9
   * - setup TNS after the tree (ns)
     - -4.4
     - -6.6
   * - hold WNS after the tree (ps)
     - -11.1
     - -11.3
   * - hold buffers
     - 8,808
     - 9,469

::

   u_tracking/upd_valid[3]_reg -> u_lane3/upd_valid                    -160.90
   u_mbist/buf_bist_value_reg -> u_tracking/u_collar.u_buffer_b.u_macro  -147.44
   u_clkrst.gen_lane_reset[2].u_reset/lane_rst_n_reg -> u_lane2/rst_core_n  -144.75

The reset register now drives lane 2's pin through its inverter alone (0.12 ps of wire), and still
misses, because the register is clocked at 837.5 ps, after the balanced tree, while the lane's view
asks 226.7 ps of setup at the reset pin behind a clock pin that the gate reaches at 185.8 ps. The
reset fans out to about 9,000 registers inside the lane without a register at the pin, and that
fan-out sets the requirement. Placement cannot meet it. A register at the lane's reset pin, with one
stage less in the top's reset pipeline so that the reset latency stays the same, would turn the pin
into an ordinary registered input. That is an RTL change of both levels and is listed for the next
lane build. The update bus into lane 3 (-160.9 ps) crosses the row from the send register in the west
region through four buffers (about 390 ps) to a lane clock pin 527 ps ahead of the top's registers,
and the memory BIST value reaches the second error-buffer SRAM late. Neither was changed in this run.

.. image:: vpe_top_t11_cts.png
   :width: 700
   :alt: vpe_top after its clock tree, run T11

Run T12: scan shift
-------------------

A probe per mode on T10's scanned database found shift mode far off (-3,706 ps), with func and bist
at -33.7 ps. Two causes:

::

   scan_en (in) -> ... 10 buffers ... -> reg_rst_n_reg/SE      max_delay 889   -3705.95
   scan_en (in) -> ... 143 buffers ... -> u_egress/line_slice[3].u_slice/us_out_data[5]_reg/SE   -711.88

The register handshake bounds were written from clock to clock, so they also caught ``scan_en``, an
input budgeted against ``clk_core``, on its 62 paths into the ``clk_reg`` scan flops and clock gate,
and held them to 889 ps after a 4,000 ps input delay. In func every one of the 151 crossing paths
starts at a register. The bounds now start at each clock's registers and still end on the other
clock, since one crossing ends on a clock gate enable, which ``all_registers`` leaves out. Func and
bist endpoints kept exactly the same setup and hold slack under the old and new constraints.

The scan enable reaches 5,442 loads, most of them along the 782 um south channel, and the scan
stage's ``repair_design`` buffered it as one chain of 440 buffers, up to 143 in series (6.6 ns). The
top's scan stage now builds the net as a tree (``flow/vpe_top_scan.tcl``, ``FLW-0043``): the loads are
cut into clusters of 24 for each leaf buffer and 4 above, each buffer stands on the load nearest its
cluster's middle, and a root buffer stands at the port. The same step reads the constraints again,
since the scan flops are new instances that the bounds read at the start of the stage do not name
(without it, repair in the first attempt was misled and func ended at -415.9 ps).

Run T12 placed and scanned the top in a scratch folder with these changes, against L6's views from
the tree:

.. list-table::
   :header-rows: 1

   * - Figure
     - T10 after scan
     - T12 after scan
   * - func and bist WNS / TNS (ps)
     - -33.7 / -53.8
     - -15.2 / -16.8
   * - shift WNS / TNS (ps)
     - -3,706.0 / -383,780.8
     - +85.2 / 0
   * - worst ``scan_en`` path into ``clk_core`` / ``clk_reg`` (ps)
     - -711.9 / -3,706.0
     - +4,897.6 / +5,139.0
   * - ``scan_en`` buffers, most in series
     - 440, 143
     - 308, 6 to 9
   * - worst slew on the ``scan_en`` net (ps)
     - 94
     - 224

The func and bist gain over T10 comes from T11's reset placement, which T12 also has. The worst shift
path is now the handshake bound from ``u_regport.xwdata[1]_reg`` to ``u_regs/xrdata[15]_reg``
(+85.2 ps), the same as in func. Shift hold is +19.4 ps at worst (+329.4 ps on ``scan_en``). Stages
after scan were not run on T12, and the tree's slew after routing is not known, since later repair
holds ``scan_en`` constant. ``test_mode`` has three loads behind five repeaters and is held constant
in every mode, so it was left alone.

T11's global route (``make grt``, horizontal layers at 15%) behaved as T7's and T8's. After its 30
extra iterations overflow remained, the router took the non-default rule off seven clock nets of the
egress slice of line 1 (``GRT-0273``) and began a second round, in which it was stopped. Which nets
the router takes over the lanes is still not read.

Global route study on run T9
----------------------------

Run T9's database was taken through a tree (against lane views from L6's scan database, so the
balance is not representative) and routed globally twice in a scratch folder with the flow of
56a70b4, to find where the channel runs out of room. ``flow/vpe_top_congestion.py`` (``make
congestion``) counts the cells by region, the nets along the channel at each x, the guides across the
cuts and over the lanes, and the router's congested cells by region.

The first route (flow as committed, 30 extra iterations) ended with 14,759 tracks of overflow. Of its
11,422 congested cells, 909 lay in the channel (2,263 overflow) and most of the rest over the lanes,
where no layer below M7 has any capacity: 5,774 horizontal cells over lane 1 (7,058), 2,203 over lane
0 and 561 over lane 2. Two causes put wires there:

- The top's own scan chains in the channel. The scan stage cut each domain's flops into strips by x
  and ran each chain up and down its strip by height, which suits the tall strips of the west region.
  A strip in the 12 um channel is far wider than tall, so its chain crossed the strip's width once
  for every row of cells, about a hundred wires side by side along the channel. Re-stitched along the
  channel, the eight such chains needed 5,383 um of flop-to-flop wire instead of 30,310 um.
- Cells in the gaps beside the lanes. Repair puts its buffers on the straight line between a net's
  pins, and where that line crosses a lane they are legalised into the gap beside it. The lanes block
  M2 to M6, so a net between two such gaps, or between a gap and the west region, has no horizontal
  path but the channel, and the router took such nets through the lanes. 26 such cells were moved
  down into the channel.

With both changes applied to the same database, the second route ended with 1,871 tracks of overflow
(M2 830, M4 674, M6 152, M3 145) after 35 iterations (58 min of routing) and 588,384 um of wire
(632,498 um before). Its 1,279 congested cells lay in the channel (482 cells, 977 overflow) and over
lane 1 (593 horizontal cells, 677), where 27 nets were taken through the lane. The nets along the
channel peaked at 649 at x = 329 um, under lane 1's own pins, against about 575 tracks on M2, M4 and
M6 after the horizontal reserve of 15%:

::

   south channel Horizontal: 1330 nets; scan SI 176, u_egress/line_slice[1].u_slice 154, clock 124,
     lane pin vec_in_data 112, u_ingress repeated 99, lane pin vec_out_data repeated 90,
     lane pin upd_data 71, u_tracking repeated 61, u_egress/line_slice[1].u_slice repeated 46

At that x the lane's own pins (broadcast, update and result buses and the read data) meet the
buses that pass on to lanes 2 and 3, and the egress and ingress slices of line 1, whose stream pins
spanned the whole width of lane 1. The lanes' pins occupy the west 121 um of each lane's south edge
(scan, BIST, coefficient port, update bus, clock and reset, then the vector buses from 65 um to
121 um), and the east 45 um carry none.

Run T13
-------

Run T13 placed the top with the flow of commit 2ea7f61 on the frozen RTL (the top's RTL is that of 8dda574),
against L6's views from its tree, with four changes drawn from the study above:

- Each line's stream pins stand under the east part of the lane of the same index, past that lane's
  own pins, and over the gap east of it (line 1 up to the control pins), so that the line's slices
  keep clear of the lane's pins.
- The scan stage runs a strip that is wider than tall along its length: out through the half nearer
  the ports' edge and back through the other half. Strips taller than wide, which are all of the
  lane's (20 strips, at most 22.9 um wide and at least 109.6 um tall at L6's placement), are run as
  before.
- Each lane's scan pins at the top stand over the gap west of the lane and over the lane's own scan
  pins, so their wires run down the gap.
- Soft placement blockages keep global placement out of the gaps east of the lanes, and the global
  route stage moves the cells that repair left there with nets to another column into the channel
  (``FLW-0045``). A first attempt with hard blockages failed in the scan stage's legalisation
  (``DPL-0036``, ten repeaters of wires running down the gaps with no legal site within reach).

.. list-table::
   :header-rows: 1

   * - Nets along the channel, peak (``make congestion``)
     - T11
     - T13
   * - after placement
     - 546 at x = 343 um
     - 507 at x = 343 um
   * - after scan
     - 643 at x = 343 um
     - 531 at x = 345 um
   * - lane 1's middle, after scan
     - 631
     - 528

After scan and repair T13 missed by 84.6 ps (TNS -0.59 ns), on the memory BIST mode into the lane gate
enables. After the tree it missed by 316.8 ps (TNS -22.4 ns), hold -46.5 ps with 12,075 hold buffers
(T11: -160.9 ps, -6.6 ns, 9,469). The tree builder's own balance between its tree of clock gates and
its tree of registers put 26 delay buffers at the root of the registers' tree (8 in T11), and every
register of the top arrived about 300 ps later than in T11 (mean 933.6 ps after the leaf balance,
T11 616.4 ps). The latest clock gates are those of the egress slice of line 0 (about 950 to 1,000 ps).
The worst paths then end at the clock gate enables of the egress slice of line 3, whose group now
stands at the east end, from ``ds_out_ready`` (-316.8 ps), at the ingress clock gates (-173.3 ps) and
at the memory BIST's paths into lanes 2 and 3 and the error-buffer SRAMs (-166.2 ps).

T13's global route (``make grt``, horizontal layers at 15%) behaved as T7's to T11's: after 30 extra
iterations it took the non-default rule off a clock net of the egress slice of line 1 (``GRT-0273``)
and began another 30, twice, and was stopped in its third round. The tree builder gives the root
wire of every gated net a rule of double spacing (384 nets in T13), and the router restarts its
iterations each time it drops one.

Run T14
-------

Run T14 kept T13's scan order, lane scan pins and gap blockages, and changed two things:

- The line groups stand as in T11, each across the lane of its index, except line 1's, which stands
  under the east part of lane 1, past the lane's pins and next to the control pins. T13's tree showed
  that the groups at the east ends of the lanes had moved the egress and ingress slices, and their
  clock gates, away from the clock root, and the tree builder then balanced its whole tree of
  registers 300 ps later.
- The tree's nets keep the default width and spacing at the top (``CTS_APPLY_NDR = none``), since the
  channel's horizontal tracks are the scarce resource. The lane keeps the builder's default.

T14 ran with 4 threads (T13 with 6).

.. list-table::
   :header-rows: 1

   * - Figure
     - T11
     - T13
     - T14
   * - nets along the channel, peak after placement
     - 546
     - 507
     - 503
   * - nets along the channel, peak after scan
     - 643
     - 531
     - 534
   * - setup WNS / TNS after scan and repair (ps)
     - -15.2 / -20
     - -84.6 / -586
     - -32.7 / -46
   * - mean register clock arrival after the leaf balance (ps)
     - 616.4
     - 933.6
     - 617.8
   * - setup WNS / TNS after the tree (ps, ns)
     - -160.9 / -6.6
     - -316.8 / -22.4
     - -183.2 / -18.4
   * - hold WNS after the tree (ps), hold buffers
     - -11.3, 9,469
     - -46.5, 12,075
     - -18.1, 6,441

T14's first global route kept the horizontal layers' reserve at 15%. It ended after its 30 extra
iterations (13 min 43 s of routing) with 40 tracks of overflow in 37 cells, one track in each, all in
three columns of the channel at x = 327 to 336 um, under lane 1's first vector pins, where line 1's
egress slice, the result merges and the broadcast bus meet:

::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1069833        241737           22.60%             1 /  0 / 10
   M4              976311        201167           20.60%             2 /  0 / 20
   M6              763460        141017           18.47%             1 /  0 / 8
   Total          5183091        856707           16.53%             4 /  2 / 40
   [ERROR FLW-0040] global route left overflow (37 congested cells)

The picture is drawn by ``make congestion`` (``flow/vpe_top_congestion.py``) from the router's report.

.. image:: vpe_top_t14_congestion.png
   :width: 700
   :alt: vpe_top run T14, first global route: 37 congested cells in three columns of the channel under lane 1

The horizontal layers now keep back 10% for the detailed router. The scan and tree stages do not read
that setting, so T14's database from the tree was routed again with it (the stamp of the settings file
was set to the new content without rerunning those two stages). The second global route had no overflow after
its first pass, in 1 min 31 s of routing, with 560,334 um of wire:

::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1106975        237753           21.48%             0 /  0 /  0
   M3             1016267        198646           19.55%             0 /  0 /  0
   M4              990760        197173           19.90%             0 /  0 /  0
   M5              781168         52993            6.78%             0 /  0 /  0
   M6              864635        151000           17.46%             0 /  0 /  0
   M7              576052          5369            0.93%             0 /  0 /  0
   Total          5335857        842934           15.80%             0 /  0 /  0

This is the top's first global route without overflow (design review R13).

The stage then repaired with the routed parasitics. Setup repair started from -477.7 ps at
``u_lane0/vec_in_data[86]`` (1,142 endpoints) and ended with ``RSZ-0062`` (unable to repair all setup
violations) after about 80 minutes; hold repair inserted 880 buffers and closed at +5.3 ps. The
incremental route after repair left no congestion report. The stage's report:

::

   Design area 145209 um^2 88% utilization.
   worst slack max -224.54
   tns max -35135.23
   worst slack min 4.41

   u_ingress/vec_data[67]_reg -> u_lane0/vec_in_data[67]                  -224.54
   u_ingress/vec_data[17]_reg -> u_lane3/vec_in_data[17]                  -198.84
   u_ingress/vec_data[17]_reg -> u_lane2/vec_in_data[17]                  -188.69
   u_clkrst.gen_lane_reset[2].u_reset/lane_rst_n_reg -> u_lane2/rst_core_n -187.35

The broadcast bus register is clocked at 814 ps, and its bit 67 reaches lane 0, whose clock pin the
gate reaches at 244 ps, through a last stage of 443 ps on the routed estimate. A probe on the routed
database at SS alone (``estimate_parasitics -global_routing``, propagated clocks) gives func -224.5 ps
as the stage's report, and shift mode setup +5.6 ps (the register handshake bound into
``u_regs/xrdata``) and hold +6.2 ps; shift at FF was not measured. The lane
reset pins wait for the lane reset register of commit c9933e3, which no lane build has yet. The top
was not routed in detail, since its timing is not nearly met.

.. image:: vpe_top_t14_grt.png
   :width: 700
   :alt: vpe_top after its global route, run T14; stream pins of line 1 under the east part of lane 1, lane scan pins over the gaps

Tree probe on T14's scan database
---------------------------------

Run T14's probe after global route (placement parasitics, SS, func) read the lanes' clock pins at
329, 281, 222 and 282 ps, a spread of 107 ps, since the four gates stand at the root and the wires
from them to the lanes differ by up to 340 um. The tree stage had balanced the top's registers
against the lanes before those wires got their repeaters, which then took about 110 ps off the
pins, so the top's registers ended about 40 ps after the lanes' on average, and the broadcast bus
register at 814 ps. The gated branches had their balance delay below the gate, so a gate was clocked
about 250 ps ahead of its registers and the enables from ports (``us_out_ready``, ``err_valid``)
missed by about 60 ps.

The tree stage now buffers the wires from the lane gates first, then delays the lanes nearer the
root behind their gates to the latest lane pin, and only then balances the top's registers against
the lanes. The delay that every register behind a clock gate needs goes ahead of the gate
(``CTS_GATE_HOIST``, top only). T14's scan database was run through the new tree stage (commit
6c53fdd) in a scratch folder, with T14's netlist and L6's views:

::

   [INFO FLW-0007] 36 delay buffers ahead of 8 clock gates
   [INFO FLW-0007] 65 delay buffers ahead of 31 clock gates
   [INFO FLW-0006] u_lane0 clock pin 395.9 ps with 0 delay buffers, latest pin 395.9 ps
   [INFO FLW-0006] u_lane1 clock pin 406.6 ps with 5 delay buffers, latest pin 395.9 ps
   [INFO FLW-0006] u_lane2 clock pin 408.2 ps with 7 delay buffers, latest pin 395.9 ps
   [INFO FLW-0006] u_lane3 clock pin 402.3 ps with 3 delay buffers, latest pin 395.9 ps

.. list-table::
   :header-rows: 1

   * - After the tree and repair
     - T14
     - T14's scan database, new tree stage
   * - setup WNS / TNS (ps, ns)
     - -183.2 / -18.4
     - -101.9 / -3.5
   * - hold WNS (ps), hold buffers
     - -18.1, 6,441
     - -17.2, 2,538
   * - lane clock pins, spread (ps, probe)
     - 107
     - 13

The worst path was then the memory BIST's write data into error-buffer SRAM B (-101.9 ps), through
17 hold buffers: the SRAMs had joined the clock net of their nearest register, which came 160 to 180
ps after the collar's data registers that drive them. They now join the clock net of the nearest
register among those that drive their inputs (``MACRO_CLOCK_JOIN = driver``); on this database those
are the collar's data registers at 772 to 776 ps, against 934 and 952 ps at the SRAMs' clock pins. No
run has measured the result yet. The gate enables from
ports still missed by about 60 ps, since a gate is the root of a tree of several hundred registers.
Gates whose enables miss setup on the new tree are now swapped for the SLVT gate, whose enable setup
is about 40 ps shorter at SS (``FAST_CLOCK_GATES``); on this database that took the two worst from
-60.7 and -60.1 ps to -26.5 and -28.4 ps.

Run T15
-------

Run T15 built the top from synthesis at commit 5d2750b with lane port registers in the RTL
(``vpe_lane_port``, commit b99e4a9: for each lane a copy of the last register of every bus that the top
sends to all lanes, and registers for the lane's returns; bench, coverage and the four-state run passed),
the new tree stage, and the lane views from L7's tree (``ABSTRACT_STAGE = 6_cts``), whose reset pin is
registered inside the lane. The lane's stamps for the tree and latency scripts and the RTL file list
were set to their new content without rebuilding the lane, since none of those changes reaches a
level without blocks and the lane's file list is unchanged.

Placement showed the register-clock crossing from ``u_regport``'s held address through the register
block's decode into lane 3's copy of the coefficient address at -181.3 ps against its 889 ps bound.
After scan and repair, setup was -37.8 ps (TNS -71 ps). After the tree it was -175.6 ps (TNS -2.9 ns)
with 7,504 hold buffers. A probe at SS gave:

::

   GROUP 2 -175.6 u_egress/line_slice[*].u_slice/result_valid_reg/D
   GROUP 9 -156.5 u_lane3/upd_data[*]
   GROUP 3 -131.1 u_egress/line_slice[*].u_slice/_2451_/ENA
   GROUP 1 -123.3 u_lane3/cfg_valid
   GROUP 1 -111.3 u_port3/_534_/ENA

Lane 3's port registers stood where the placer had put them, at x = 158 um, next to the tracking
controller and 450 um west of lane 3, so the wire to the lane's pins came after the registers again.
The clock gates swapped to SLVT after the leaf balance had also left their registers early. T15 was
stopped at the start of its global route. For run T16 the register block registered the coefficient
operation and address beside itself (so that the crossing ends in the west region), and the gates are
swapped ahead of the leaf balance, which then allows for them.

Run T16
-------

Run T16 (commit d52866a) first placed each lane's port registers in an inclusive region in the channel
under that lane.
Global placement stopped at once:

::

   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan. Re-run with a smaller init_density_penalty value.

The regions were dropped, and the port registers were moved under their lanes after global placement
instead (commit a804a29, 2,048 cells), to be legalised with the rest. After scan and repair, setup was -179.0 ps (TNS
-28.5 ns). A probe of the scan database (ideal clocks, SS):

::

   GROUP 1 -179.0 u_port3/vec_in_valid_reg/D
   GROUP 26 -156.4 u_port0/vec_in_data[*]_reg/D
   GROUP 22 -154.4 u_port3/vec_in_data[*]_reg/D
   GROUP 67 -151.7 u_port3/upd_data[*]_reg/D
   GROUP 18 -147.6 u_regs/xrdata[*]_reg/D

The ingress's selection of the next vector takes about 625 ps from ``slot_valid`` to the valid of the
broadcast bus, and the tracking controller's send logic is similar, so with the copies under the lanes
the 450 to 550 um of the row no longer fit ahead of them. Where the placer put them (T15) the wire came
after them and missed the lanes' port budget instead. Neither placement gives the row's wire a cycle of
its own, and the vector latency bound leaves no cycle to add. T16 was stopped in its tree stage, and
the port registers were taken out of the RTL again (commit e5f6e8b); they stay on their branch for a
rework that shortens the selection logic ahead of them.

Run T17
-------

Run T17 started from synthesis at commit e5f6e8b, with the top's RTL of c9933e3 (no port registers), the
new tree stage and L7's views from its tree. Global placement diverged when its routability step
inflated the cells, at an overflow of 0.15: the wirelength jumped from 4.0e5 to 1.1e7 um and the density
penalty grew without bound until the placer stopped:

::

   [INFO GPL-1014] Final placement area: 6303.79 (+15.42%)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

T14 and T15 had placed the same floorplan with the same settings; the cause of this divergence was not
traced, and no setting was changed for a retry in this session. The new tree stage therefore has only
the probe on T14's scan database above as its measured result.

Runs T18 to T20
---------------

Run T18 placed the top again from synthesis at commit 812f37e, on 4 threads, with the lane views from
L9's tree (L9 repeats L7 and L8). Its global placement repeated T17's divergence: the routability step
ended without reaching its target and went back to its snapshot, and 40 iterations later, at an
overflow of 0.15, the wirelength began to rise by 9% to 37% every ten iterations while the density
penalty kept growing:

::

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
        1740 |   0.1483 |  4.372469e+05 |   +8.74% |  1.84e-05 |
        1750 |   0.2469 |  5.263361e+05 |  +20.38% |  2.70e-05 |
        1760 |   0.2765 |  7.114046e+05 |  +35.16% |  3.91e-05 |
        2030 |   0.6688 |  1.362844e+07 |  +17.68% |  4.55e-01 |

The second timing-driven reweighting of the nets had come just before, at an overflow of 0.195. Run
T19 weighted the nets only once, at 0.64 (``-timing_driven_net_reweight_overflow 64``). Its
wirelength matched T18's to the last digit up to iteration 1710 and then diverged in the same way, so
the reweighting was not the cause, and the setting was dropped again. Both runs were stopped before
the placer gave up.

Two probes placed T19's power grid database outside the flow, on 2 threads:

.. list-table::
   :header-rows: 1

   * - Probe
     - Setting
     - Global placement
     - Setup at placement, before repair
   * - E1
     - density penalty growth at most 3% an iteration (``-max_phi_coef 1.03``, the placer's default 1.05)
     - converged, 3.53e5 um, area +12.47% after the routability step
     - -594.6 ps, TNS -122.9 ns
   * - E2
     - no routability step
     - converged in 400 iterations, 3.98e5 um
     - -589.0 ps, TNS -100.0 ns

In both, the worst path runs from the egress's read pointer along the south edge into the slices of
lines 0 and 3 behind ten BUFx16f buffers. Earlier runs recorded the top's setup only after scan and
repair, so the figure before repair has no older value to compare with. E2 drops the routability
step, which had kept the south channel's inflation in T14, so the flow keeps the step and takes E1's
slower penalty growth for the top (``PLACE_FLAGS`` in flow/vpe_top.mk). The lane's setting is
unchanged.

Run T20 (commit 70cd6b5, 3 threads) placed without divergence, at
the same area and wirelength as E1. After scan and repair, setup was -67.5 ps (TNS -138 ps), against
-32.7 ps in T14, with 38 pins over the 320 ps slew limit, most of them in the ingress (worst 640.7 ps
at a top-level cell).


T20's tree stage (3 threads) is the first full run of the present tree stage. It swapped 14 clock gates
to SLVT, put 17 delay buffers ahead of 11 gates, brought the lanes' clock pins to 398.1 to 410.1 ps (a
spread of 12.0 ps) and the top's registers to a mean of 771.8 ps against the lanes' 764.5 ps:

::

   [INFO FLW-0006] u_lane2 clock pin 410.1 ps with 7 delay buffers, latest pin 398.1 ps
   [INFO FLW-0004] delay stage 3: registers 771.8 ps, blocks 764.5 ps
   [INFO RSZ-0032] Inserted 7308 hold buffers.

After the tree, setup was -149.5 ps at SS (TNS -6.84 ns) and hold -26.8 ps, with 7,308 hold buffers,
against the probe's -101.9 ps and 2,538 buffers on T14's database. The worst path is the one the SRAM
clocking was meant to answer: the memory test's write data from ``u_mbist/buf_bist_value_reg``
(clocked at 712.4 ps) into error-buffer SRAM B's ``wd_in`` (clocked at 802.5 ps) behind 20 hold
buffers. Joined to the clock net of a register that drives it, the SRAM still ends about 90 ps after
that register, so the join did not bring the two together; why was not traced in this session. Hold
misses at the ingress's stream inputs (``ds_in_data[*]``), whose budget follows the mean clock arrival
of 661.1 ps while their registers are clocked at 783.1 ps.
