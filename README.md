# Clinker-VPE

Clinker-VPE is a G.fast vectoring engine for one quarter of the band: 4 lines by 512 tones, with downstream precoding and upstream post-compensation sharing one datapath. Each tone-vector is multiplied by a 4x4 complex matrix, and both matrices of every tone are corrected by Sherman-Morrison rank-one updates derived from error reports. The block is built in ASAP7 for 1.125 GHz (889 ps) at SS. The top level `vpe_top` holds the stream ports, the tracking controller with its two 2048x39 error-buffer SRAMs, the register port, the memory BIST controller and the lane clock gates. Four hardened `vpe_lane` instances hold the coefficient banks (four 256x128 SRAMs each), the MAC array, the update engine and the reciprocal.

<img src="runs/vpe_top_t30_final.png" width="700" alt="vpe_top routed and filled (run T30), four lanes east of the error-buffer SRAMs, the south channel along the row">

<img src="runs/vpe_lane_l11_final.png" width="300" alt="vpe_lane routed and filled (run L11), banks in the north row, ports on the south edge">

The design is not signed off. The RTL was frozen at commit 981a9be, and four changes have followed: a register at the lane's reset pin, with one stage less in the top's reset pipeline (c9933e3, from run T11's report), mends of five faults at the top's ports (8b08f23), a mend of coefficient accesses that a core reset meets on their way to the core side (18033d4), and a mend of the same accesses when a register reset follows the core reset (c6995b6), each mend with a bench test that fails on the RTL before it. The core reset root stays low for at least four edges, so that a pulse between two clock edges cannot let the lanes' state from before the reset through. The register port resets from its synchronizer, so `reg_ack` is low from the first `clk_reg` edge after `rst_reg_n` falls. The core side holds its core-up bit (PORT_STATUS) low for 64 cycles after its reset, so the register port sees every core reset and every request that the port sent before it saw the reset arrives while the bit is low, and the port marks an access that a core reset met after the port had seen the core up. A coefficient access that a core reset interrupts, marked, arriving while the core-up bit is low, or cut while on the core side, is acknowledged without effect, also when a register reset clears the port's mark, so no matrix or staging register is written with the reset COEF_SELECT, and an access already acknowledged keeps its read data while the register side takes it. The ingress turns after tone 511 also for a vector that starts to wait at that edge. The lane's sources are unchanged by these mends. Run L10 rebuilt the lane from synthesis on a new machine and repeated run L9 to the last digit; its latest whole `signoff run`, with the top RTL and bench of c6995b6, reads SIGNOFF OPEN, open on size, rtl and slack only (setup -37.2 ps at SS on 6 endpoints, hold -0.9 ps at FF on one), with the same slack table as its first. Run T29 built the top of c6995b6 from synthesis to GDS with the lane's views from L10's final database, routed with no marker. Its repair at global route now reads the constraints after the routed parasitics, since the port budgets take their reference register from the clock arrival, and that put T28's port hold misses right. Its whole `signoff run` reads SIGNOFF OPEN: slack, clocks, electrical and levels are open on their pending rows (setup -232.9 ps at SS on 610 endpoints, `scan_out[14]` 77.2 ps over its output budget, hold met at SS and TT and -14.6 ps at FF on 47 endpoints, 195 pins over the 320 ps slew limit at SS and none over a capacitance limit, port register skew 73.8 ps at SS and 45.0 ps at FF, clock slew up to 196.5 ps at TT), and the rtl check passes 7 of 7. The project's own checks on T29 with L10 pass except flat timing in func (setup -239.7 ps at SS, hold -43.6 ps at SS and -52.6 ps at FF), clock skew across the hierarchy (280.5 ps), IR drop (4.90% and 5.06%) and lane utilization (59.1%). The ECO on the routed database was tried on T29 and is not used: its whole route after the repair stopped at 93 markers. The machine was then replaced. Run L11 rebuilt the lane from synthesis with the present scripts: routed with no marker, its final stage reads setup -20.1 ps and hold +31.9 ps at SS on the flow's extraction (L10: -37.2 ps and +24.4 ps). Run T30 built the top of c6995b6 from synthesis on L11's views with the flow of 757caf1, which repairs clock slew on the routed estimate and balances the lanes with their insertion at the slew measured at their clock pins: routed with no marker, its final stage reads setup -196.4 ps and hold +5.86 ps at SS on the flow's extraction (T29: -232.9 ps and +4.15 ps). L11's whole sign-off run ended SIGNOFF FAIL on electrical (4 pins over the slew limit at SS, worst 361.4 ps; L10 had none), with size, rtl and slack open on their rows: it meets hold at every corner and misses setup by 20.1 ps at SS on 2 endpoints. T30's whole run ended SIGNOFF FAIL on rtl (below), with slack, clocks, electrical and levels open and 25 checks passing (faults 5 of 5); slack table runs/vpe_top_t30_slack.txt. It misses setup by 196.4 ps at SS and 28.5 ps at TT and hold by 22.2 ps at TT and 52.6 ps at FF (T29: hold met at SS and TT, -14.6 ps at FF), has 141 pins over the slew limit at SS and four outputs over their capacitance limit, its clocks check reads the worst register clock pin slew at 96.8 ps at TT (90 of 5,440 pins over 60 ps; T29: 196.5 ps, listed 155.2 ps) and port register skew of 114.3, 106.1 and 98.6 ps at SS, TT and FF (T29: 73.8, 55.5, 45.0 ps; listed 80.7 ps at FF), while its timing table puts lane 1's clock pin at 175.8 ps, and its rtl check failed after taking its second reading of the RTL (2,504 registers differing, as in T28), while the same check run alone on T30's files passed 7 of 7 in 157 s (`vpe_top:rtl`, pending with a 'tool:' reason). Flat timing of T30 with L11 meets hold at SS (+14.0 ps, where T29 with L10 read -43.6 ps) and misses it by 60.1 ps at FF. So T30 is past the figures listed for T22 in hold at TT and FF, flat hold at FF, capacitance and port register skew at FF, and within them in the worst clock slew, and IR drop was not measured on it; runs/top_layout.rst traces the hold misses to useful skew behind line 3's egress gate and to a repair estimate at FF that was at least 46 ps short, and the clock slew to lane pin nets that the second slew pass judged without their wires. Figures below that name T30 or L11 come from the sources of 757caf1; those that name T29 and L10 from commit c6995b6's RTL and the flow of 0b043c2. Commit da6f61c then changed the top's routed balance: the lane pin delay buffers go ahead of the sized driver of the pin net, and the tree stage's delay chain is taken from the side it delays (on T30's tree it stood ahead of the lanes' gates); a probe of T30's global route stage with it read lane pin slews of 21.5 to 38.3 ps at SS, but no run has gone past that stage with it, so `make` now builds a top that differs from T30 from the global route stage on. `make signoff` runs both levels' sign-off runs and then every own check, and fails when any of them fails; for T29 the same steps ran one by one, partly side by side, not as one `make signoff`.

## Targets and results

Each figure names its run (runs/runs.rst) and the commit of that run. The README is current at the commit that last changed it.

| target | specification | measured | run, commit |
|---|---|---|---|
| tone-vector rate | one per 4/C cycles (C = 4) | 1 cycle | bench test=workload, 981a9be |
| update rate per lane | one per 48/C cycles | 12 cycles | bench test=workload, 981a9be |
| tone-vector latency | 16 cycles | 16 cycles | bench, every run, 981a9be |
| update latency | 40 cycles | 34 cycles from the first request beat | lane unit simulation, aa42c79 |
| lane cells | 27,000 (estimate), 81,000 for the `size` check | 93,400 at C = 4 (L6's sign-off counted 84,598 without buffers and ties) | L7 synthesis, 84e0be3; `signoff` size on L6 |
| top own cells | 18,000 (estimate) | 30,740 (correction trees in gates), whole engine 404,336 | T10 synthesis, 56a70b4 |
| lane standard-cell area | 3,400 to 5,000 um2 (floorplan window) | 10,855 um2 at synthesis | L6, 56a70b4 |
| lane setup and hold, sign-off | met | L11: setup -20.1 ps at SS in func and bist (2 endpoints, TNS -0.03 ns), +157.7 ps at TT, +214.8 ps at FF, shift met; hold met at every corner (+31.9, +23.2 and +2.2 ps at SS, TT and FF); L9 and L10: setup -37.2 ps at SS (6 endpoints), hold -0.9 ps at FF on one scan input | L11 whole sign-off run's slack check, 757caf1; L9 whole sign-off run, sources of 812f37e |
| lane slew, sign-off | 320 ps | no pin over in any mode or corner, worst 292.6 ps at SS (L6: 34 pins over at SS) | L9 whole sign-off run, sources of 812f37e |
| lane routing | no violation | L11: 0 router markers in 8 iterations, 542,063 um of wire; L9: 0 router markers in 6 iterations, 542,108 um of wire (L6: 566,391 um) | L11 detailed route, 8f5e724; L9 detailed route, 812f37e |
| lane power and IR drop, sign-off | reported | 20.65 mW at TT on the workload, static drop 0.77 mV (0.11%) over the lane's M6 pins | L9 whole sign-off run, sources of 812f37e |
| lane setup WNS at placement, with scan | -45 ps or better | +25.0 ps in func and bist (TNS 0), +3,250 ps in shift | L6, 56a70b4 |
| top setup WNS at placement, with scan | -45 ps or better | func and bist -15.2 ps (TNS -20 ps, T11; -16.8 ps in T12; -32.7 ps in T14; -67.5 ps in T20 at 70cd6b5) at `scan_out[14]`, shift +85.2 ps (T12); T10 -33.7 ps at lane 3's reset pin, T8 -182.3 ps on upd_ready | T11 at 8dda574, T12 at b2122aa, T14 at 4053459, T10 at 56a70b4 |
| top setup after the tree | met at sign-off | T30, the RTL of c6995b6 with the lane's views from L11's final database: -201.9 ps (TNS -6.22 ns), hold -69.8 ps with 8,969 hold buffers; T29, the RTL of c6995b6 with the lane's views from L10's final database: -134.3 ps (TNS -7.46 ns), hold -62.2 ps with 7,691 hold buffers; T28, the RTL of 18033d4: -205.0 ps (TNS -21.1 ns), hold -56.9 ps with 7,989 | T30 tree stage, 757caf1; T29 tree stage, c6995b6 |
| top setup after global route | met at sign-off | T30: -132.0 ps (TNS -17.30 ns), hold -6.29 ps with 1,379 more hold buffers, after the clock slew repair and the balance at the lanes' pin slew; T29: -128.3 ps (TNS -10.29 ns), hold +2.46 ps with 2,149 more hold buffers, the constraints read after the routed estimate; T28: -157.1 ps, hold -18.7 ps with 54 | T30 global route stage, 757caf1; T29 global route stage, 23873f2 |
| top routing | no violation, no overflow | T30: no overflow at either global route of the stage (556,765 and 557,395 um), 0 router markers after 10 iterations (490,352 um of wire, 469,858 vias); T29: no overflow at either global route of the stage (548,682 and 549,084 um) with 7% of the horizontal tracks kept back, 0 router markers after 13 iterations (485,928 um of wire, 454,509 vias) | T30, 757caf1; T29, c6995b6 |
| top setup and hold, sign-off | met | T30: setup -196.4 ps at SS in func and bist (747 endpoints, TNS -45.5 ns, read from the run's timing tables), -28.5 ps at TT (25 endpoints), FF +57.2 ps, shift met (+42.4 ps at SS); `us_in_ready` 153.9 ps over its output budget at SS; hold +5.9 ps at SS, -22.2 ps at TT (55 endpoints), -52.6 ps at FF (321 endpoints, TNS -5.11 ns); T29: setup -232.9 ps at SS (610 endpoints), TT +1.6 ps, hold met at SS and TT, -14.6 ps at FF (47 endpoints); T28: setup -211.6 ps, hold -37.4, -38.9 and -54.3 ps | T30 whole sign-off run's slack check, 757caf1; T29 whole sign-off run, c6995b6 |
| top slew, sign-off | 320 ps | T30: 141 pins over at SS, 64 at TT, 70 at FF, worst 612.1 ps at `wire11323/A`; four outputs in line 1's egress slice over their 23.04 fF capacitance limit, worst 25.90 fF; T29: 195, 128 and 163 pins, worst 528.3 ps, none over its capacitance limit; T28: 277, 224 and 224 pins, one output at 23.62 fF | T30 whole sign-off run's electrical check reports, 757caf1; T29 whole sign-off run, c6995b6 |
| top routing overflow | none | no overflow after the first pass of the global route (560,334 um); 40 tracks in 37 cells with 15% of the horizontal tracks kept back | T14 at 4053459 |
| south channel, busiest cut | 369 wires (specification) | 534 nets along the channel at x = 337 um after scan (T11: 643) | T14, 4053459, `make congestion` |
| lane utilization | 54% | 59.1% routed and filled | L9 final, own check `check-utilization` |
| lane outline | 1.2:1 | 165.7 x 198.7 um (1.199) | L9 final, own check |
| top channels, aspect | 12 um, about 3.5:1 | 12.0 um, 781.8 x 217.1 um (3.60) | T29 final, own checks |
| flops behind clock gates | 92% | lane 96.0% of 9,190 (L10 final), top own 96.3% of 5,440 on T29's final database (T22: 91.7%, before synthesis gated flops whose reset overrides their enable) | own check `check-clock-gating`, L10 and T29 |
| lane gates at the root | one per lane near the root | 4 gates with their falling-edge enable registers next to `clk_core` | T10 placement |
| SLVT share | at most 35% of cells | 8.3% (lane, L10 final), 6.3% (top, T29 final) | own check |
| scan chains | at most 500 flops | lane 20 chains of at most 460 flops; top and lanes 96 chains of 61 to 460 flops (42,041 flops), flushed by the scan shift simulation of T29's and L10's final netlists (`make scan-sim LEVEL=vpe_top`: SCAN PASS, 508 shift cycles) | own check and `make scan-sim`, L10 and T29 |
| idle and showtime power | 15% and 35% of full load | 2.9% and 7.3% of 218.66 mW (standard cells at TT; the whole workload run 123.68 mW) | own check `make power-ratios` on T29's and L10's final databases, c6995b6 |
| SRAMs enabled in idle | none | 0 of 18 over 462.4 to 4,022.4 ns of the idle run | own check `make sram-idle`, c6995b6 |
| IR drop at 1.25x full load | 3% per rail | VDD 4.90%, VSS 5.06% (top grid alone 4.46% and 4.55% against its 2.25% share, lane grids 0.47% and 0.51% against 0.75%); T28 with L10: 4.89% and 4.98%; T22 with L9: 4.87% and 4.96% | own check `make ir-drop` on T29's and L10's final databases |
| mutants | 26 of 30, 14 of 20 | top 29 of 30 and 20 of 20, lane 29 of 30 and 19 of 20; survivors listed under Open | `signoff run --only lock,design,bench,coverage,mutants` at both levels on the RTL of c9933e3 with the present bench (c9933e3: top 28 and 19, lane 29 and 19) |
| coverage | 90% of lines and branches | top 99.86% and 99.83%, lane 100% and 100% | the same runs on the RTL of c9933e3 with the present bench |
| four-state simulation | no control output unknown after reset | passes | `make xcheck`, CI |

Flat timing and skew across both levels, T30 with L11 (`make check-flat-timing CHECK_THREADS=2`, sign-off's parasitics of T30's and L11's whole runs, read while both were going): in func, setup -227.7 ps at SS and +57.2 ps at FF, hold +14.0 ps at SS and -60.1 ps at FF (TNS -6.91 ns), and clock skew 252.7 ps at SS and 201.2 ps at FF in `clk_core` against 100 ps; shift reads setup +42.4 ps at SS and +441.8 ps at FF with the same hold. The hold misses at FF are the paths that sign-off reads: lane 2's `vec_out_data` into line 3's egress result registers and scan inputs into the tracking controller. The port inputs into the ingress's pin registers, which missed in T29's flat timing, meet: the routed balance now reckons each lane's insertion at the slew at its clock pin, and the lanes' registers and the top's meet in the flat session too. Lane 1's registers arrive 79 ps after lane 3's at SS, behind the slowest lane pin. Earlier: T29 with L10 (`make check-flat-timing`, sign-off's parasitics of T29's and L10's whole runs of c6995b6): in func, setup -239.7 ps at SS and +36.5 ps at FF, hold -43.6 ps at SS and -52.6 ps at FF, and clock skew 280.5 ps at SS and 244.1 ps at FF in `clk_core` against 100 ps. The hold misses are port inputs into the ingress's pin registers (`us_in_first` at SS, `ds_in_data` at FF), whose budgets the flat session takes from a lane register, since its mean clock arrival counts the lanes' registers with the top's. Shift reads setup +31.4 ps at SS and +426.5 ps at FF with the same hold misses; bist reads the same as func (T28 with L10: setup -279.7 ps, hold -63.0 and -94.0 ps, skew 286.8 ps; T22 with L9: -474.0 ps, hold -30.2 ps, skew 318.8 ps). All fail and are pending.

## Whole sign-off run of the lane

L11's whole run (`signoff run signoff/vpe_lane.toml -j 4 --record`, 17:20 to 20:50 beside T30's stages and whole run) judged L11's routed, filled lane with the top RTL and bench of c6995b6: SIGNOFF FAIL, 23 checks pass, electrical fails (4 pins over the 320 ps slew limit at SS in every mode, worst `update/_36851_/A2` at 361.4 ps; the row `vpe_lane:electrical` was added after the run), and size (84,599 cells), rtl (56 of 9,134 registers) and slack are open on their rows. Its slack table is runs/vpe_lane_l11_slack.txt: setup -20.1 ps at SS in func and bist (2 of 18,753 endpoints), +157.7 ps at TT and +214.8 ps at FF; hold +31.9, +23.2 and +2.2 ps. Of the recorded figures the setup and hold slack, the cell area (13,183.1 um2), the wire length (542,063 um) and the workload power (20.72 mW) moved. The lane's previous whole run (`signoff run signoff/vpe_lane.toml -j 4 --record`, 205 minutes beside T29's stages and top run) judged L10's routed, filled lane with the top RTL and bench of c6995b6: SIGNOFF OPEN, 24 checks pass, and size, rtl and slack are open on their pending rows only. Its slack table equals L10's first run's (runs/vpe_lane_l10_slack.txt); of the recorded figures the bench window (338.3 to 13,362.9 ns) and the workload power moved. The run before it, with the top RTL and bench of 18033d4, read the same verdict and slack table. The lane's second whole run (`signoff run signoff/vpe_lane.toml -j 8 --record`, sign-off configuration of fa8ddaa, about 75 minutes) judged the same routed, filled lane of run L9 after the stale electrical row had gone: SIGNOFF OPEN, 24 checks pass, and size, rtl and slack are open on their pending rows only. Every figure it recorded equals the first run's to the last digit, so runs/signoff.csv is unchanged; setup and hold by mode and corner are in runs/vpe_lane_l9_slack.txt (made by runs/slack_table.py from the run's report). The table below is the first run's, with the electrical row as the second run found it. The lane's first whole run (`signoff run signoff/vpe_lane.toml -j 10 --record`) ran on the routed, filled lane of run L9, built from the sources of commit 812f37e (the RTL of c9933e3). It took 65 minutes while the top's stages and the lane's ECO ran beside it. Its verdict is SIGNOFF FAIL on a single item: electrical found no pin over a limit, so the pending row `vpe_lane:electrical` had nothing under it, and the row was removed after the run. Size, rtl and slack failed only on items listed in `signoff/pending`. runs/signoff.csv holds this run's figures. The run before it, on L6 (64929a5, the RTL before c9933e3), ended SIGNOFF OPEN with 34 slew pins on the electrical row.

| check | result | figure |
|---|---|---|
| lock, design, structure, placement, grid, equiv, crossings, macros, parasitics, corners, sdc, constrained, exceptions, routing | pass | |
| bench, coverage, mutants, gatesim | pass | 13 runs; lines and branches 100%; mutants 29 of 30 and 19 of 20; 20 gate-level items on the synthesized and final netlists |
| drc | pass | the kit's deck on 68 of the die's 340 windows, 0 violations (37,929 markers in 13 rules that stock blocks break too are not judged) |
| lvs | pass | the kit has no LVS deck, so `signoff` traced the GDS's metal and vias to the cells' pins |
| clocks | pass | mean clock arrival 370 / 270 / 214 ps at SS / TT / FF, skew 123.4 ps, port skew 39.1 ps in func at SS (44.5 ps allowed) |
| power, ir | pass | 20.65 mW at TT on the workload (clock 2.86 mW, SRAMs 7.70 mW); static drop 0.77 mV (0.11%) |
| electrical | first run: fail (stale pending row, removed); second run: pass | no pin over the 320 ps slew limit in any mode or corner (worst 292.6 ps at SS), no capacitance over its limit |
| size | open (pending) | 84,599 cells against at most 81,000 |
| slack | open (pending) | setup -37.2 ps at SS in func and bist (6 of 18,753 endpoints, TNS -0.06 ns), from `update/select_row[0]_reg` into the MAC array's operand registers; TT +141.6 ps, FF +204.4 ps; shift met (+2.84 ns); hold -0.9 ps at FF in every mode at `update/context_rows[2][163]_reg/SI`, met at SS (+36.8 ps) and TT (+23.8 ps) |
| rtl | open (pending) | 56 of 9,134 registers' next states differ from the RTL; 16 RTL registers and 51 netlist registers have no partner |
| frozen, antenna, rebuilt, levels, goals, faults, record | not applicable | the kit has no antenna rules; nothing listed for the others at this level; the record was written |

The lane's own checks on L9's final database: utilization 59.1% (fails, 54% specified), outline 1.199, SLVT 8.3% of cells, 96.0% of flops behind clock gates, 20 chains of at most 460 flops, and the scan shift simulation of the final netlist passes (SCAN PASS, 508 shift cycles).

## Whole sign-off run of the top

T30's whole run (`signoff run signoff/vpe_top.toml -j 10 --record`, from 19:29 beside L11's) had finished every check but faults, coverage, macros and record when this README was last changed: lock, size, equiv, structure, design, crossings (11 of 11), parasitics, corners, lvs, placement, grid, bench (14 of 14), exceptions, constrained, sdc, routing, gatesim (20 of 20), power, ir, mutants (2 of 2), drc and goals pass; slack, electrical, clocks and levels are open on their rows; rtl failed (4 of 6 items) after its second reading of the RTL, and passed 7 of 7 run alone on the same files (`signoff run signoff/vpe_top.toml --only rtl -j 2 --out build/signoff-rtl-t30`, 157 s). It ended SIGNOFF FAIL: 25 pass, faults 5 of 5 (3,650 s), rtl failed, slack, clocks, electrical and levels open. The top's previous whole run (`signoff run signoff/vpe_top.toml -j 8 --record`, 190 minutes) ran on run T29's routed, filled top, built from synthesis with the RTL of c6995b6 and the flow of 0b043c2, with the lane's views and GDS of L10, beside the lane's own whole run for its first 95 minutes. It ended SIGNOFF OPEN: 26 checks pass, and slack, clocks, electrical and levels are open on their pending rows only. runs/signoff.csv holds its figures, and runs/vpe_top_t29_slack.txt its setup and hold by mode and corner.

| check | result | figure |
|---|---|---|
| lock, size, design, structure, equiv, crossings, grid, placement, parasitics, corners, macros, exceptions, constrained, sdc, goals, routing | pass | size counts the top's own cells only (28,949 against at most 54,000); crossings 11 of 11 with the handshake's synchronizers (the core reset mark and the core-up bit among them), both resets and the held data |
| rtl | pass | 7 of 7 items in 6,131 s, with 21 of 17,584 points resting on random cycles; in T28's whole run the same check had failed (2,504 registers differing) and passed alone, and run alone beside this run on T29's files it passed in 155 s while the run's own check was still going |
| bench, coverage, gatesim, mutants, faults | pass | 14 bench items, 5 coverage items, 20 gate-level items; mutants 2 of 2 items; faults 5 of 5 planted faults fail their named tests (3,192 s) |
| drc, lvs | pass | the kit's deck on 348 of the die's 1,738 windows, 0 violations (219,681 markers in 17 rules that stock blocks break too are not judged); lvs traces the GDS's metal to the cells' pins (the kit has no deck) and the lanes to their pins |
| power, ir | pass | 100.95 mW on the workload at TT (T28's run read 18.82 mW and T27's 99.25 mW; T28's figure was not traced); static drop 1.49% (VDD) and 1.74% (VSS) at most 1.8% |
| slack | open (pending) | setup -232.9 ps at SS in func and bist (610 of 11,896 endpoints, TNS -35.6 ns), from lane 0's `vec_out_valid` into line 0's egress clock gate enable; TT +1.6 ps; FF +71.6 ps; shift met (+31.4 ps at SS); `scan_out[14]` misses its output budget by 77.2 ps at SS; hold met at SS (+4.2 ps) and TT (+8.6 ps), -14.6 ps at FF (47 endpoints, TNS -0.17 ns) |
| electrical | open (pending) | 195 pins over the 320 ps slew limit at SS, 128 at TT and 163 at FF (worst `_675_/A`, 528.3 ps); no pin over its capacitance limit |
| clocks | open (pending) | the clock port drives the four lane gates' falling-edge enable registers directly, as the architecture places them; port register skew 73.8 ps at SS, 55.5 ps at TT and 45.0 ps at FF against 44.5 ps; clock slew over 60 ps at 493 of 5,440 pins at TT (worst 196.5 ps) |
| levels | open (pending) | the lane's latest whole run, with the top RTL and bench of c6995b6, reads SIGNOFF OPEN on size, rtl and slack |
| frozen, antenna, rebuilt, record | not applicable | the record was written |

The project's own checks on T29's and L10's final databases: channels 12.0 um, aspect 3.60, four lane gates within 4.4 um of `clk_core`, SLVT 6.3% of the top's cells, 96.3% of the top's own flops behind clock gates, chains of at most 460 flops, the scan shift simulation of the final netlists passes (96 chains, 42,041 flops), power ratios pass (2.9% and 7.3%), no SRAM is enabled in idle, and the four-state simulation passes. Flat timing fails as described above. IR drop at 1.25 times full load fails: VDD 4.90% and VSS 5.06% against 3%. Lane utilization fails as before (59.1%). The misses are in `signoff/pending`. These checks ran one by one beside and after the sign-off runs, not as one `make signoff`.

The tops before it: run T28 on the RTL of 18033d4 (setup -211.6 ps, hold -37.4, -38.9 and -54.3 ps at SS, TT and FF, 277 slew pins, port register skew 124.9 ps, SIGNOFF FAIL on its rtl check alone), run T27 on the RTL of 8b08f23 (setup -220.8 ps, hold -23.9 ps at FF, 236 slew pins, port register skew 91.0 ps, SIGNOFF OPEN), and run T22 on the RTL before 8b08f23, which read setup -247.2 ps at SS, hold -21.0, -10.3 and -22.5 ps at SS, TT and FF, 453 pins over the slew limit (worst 1,535 ps at lane 3's `vec_in_first`), port register skew 170.8 ps, and flat timing of -474.0 ps with 318.8 ps of skew (runs/top_layout.rst, runs T22 and T28).

## Open and closed

Closed: specification, interface and review documents; the whole RTL at full size, frozen at 981a9be, with one change after it for a reason from a run report (c9933e3), and the mends of five port faults (8b08f23), of coefficient accesses that a core reset meets on their way to the core side (18033d4) and of the same accesses when a register reset follows the core reset (c6995b6), each with a bench test that failed before it; the bench (ten runs) with coverage over 90% at both levels; the S4 check, the read-back at the clamps and the lane gate request check, each seen to fail on a planted fault (`signoff` faults); the idle run's check that every lane clock stops and the update slot check, each seen to fail on the mutant it answers, and on their planted faults (`signoff run signoff/vpe_top.toml --only faults` passed all five faults, 2,192 s, on the RTL and bench of 8b08f23 and 63ea5f3, again in T28's whole run on 18033d4 (2,880 s) and in T29's on c6995b6 (3,192 s)); constraints for both levels and all three modes; placed timing within 45 ps at both levels in func, bist and shift (L6, T11, T12 and T14); the lane from synthesis to GDS on the present RTL with its whole sign-off run (L9, repeated by L10 on a new machine with the top's RTL of 8b08f23: no slew pin over the limit, open only on size, rtl and slack); the top of the RTL of c6995b6 from synthesis to GDS with its whole sign-off run (T29: routed with no router marker; SIGNOFF OPEN, the rtl check passing 7 of 7; slack, electrical, clocks and levels open), after the tops on the RTL of 18033d4 (T28), 8b08f23 (T27) and before it (T22); the top's own clock gating (96.3% on T29's final database); the first full pass at both levels, with the lane's second whole run (SIGNOFF OPEN), flat timing of both levels in func, shift and bist at SS and FF, power ratios and SRAM idle on the final databases, and every miss in `signoff/pending`; the top's global route without overflow (T14, design review R13); the update bus leaving its send register with no logic after it and the lanes' `upd_ready` registered at the top; the result bus and read data merged in lane order; the lane gate enables registered at the root; the project's own checks (floorplan figures, SLVT share, chains, clock gating, lane gates, flat timing and skew, power ratios, SRAM idle, IR drop, scan shift simulation, four-state simulation), each seen to fail on a bad input.

Open:
- Lane electrical (L11). Four pins are over the 320 ps slew limit at SS in every mode, worst `update/_36851_/A2` at 361.4 ps, then `control/staging[143]_reg/SI` at 346.9 ps; L9 and L10 had none. L11's repair at global route reads the constraints after the routed estimate and differs from L10's there; the four pins were not traced, and the ECO stage, which repairs slew on extracted wires, was not run on L11.
- The top's rtl check in a whole run (`vpe_top:rtl`, 'tool:'). In T30's whole run the check did not end its comparison on its first reading of the RTL (from 19:29) and at 20:37 read the RTL again in a second form (`synth -run coarse:fine`, `opt -full`), whose comparison reported 2,504 of 5,369 registers differing, the lane gates' falling-edge enable registers first, as T28's run did; T29's run ended on the first form and passed. Run alone on T30's files the check passes 7 of 7 in 157 s. Why the first form does not end inside a whole run was not traced.
- Top of the mended RTL (run T30, on the sources of 757caf1). Setup misses by 196.4 ps at SS, from `u_ingress/pin_dir_reg` into the ingress's `vec_data` registers, and by 28.5 ps at TT; `us_in_ready` misses its output budget by 153.9 ps at SS from the core reset root. Hold misses by 22.2 ps at TT and 52.6 ps at FF: lane 2's `vec_out_data` into line 3's egress result registers, which four useful-skew delay buffers (72.4 ps) clock later behind their gate for its enable's setup, and scan inputs into the tracking controller; the repair at global route read -6.29 ps for the whole top. 141 pins are over the slew limit at SS and four outputs in line 1's egress slice over their capacitance limit (25.90 fF). The clock slew repair took the clock pins over 60 ps at TT from 493 to 93 by a reading of the run's TT timing table, but lane 1's clock pin reads 175.8 ps: its net was made by the routed balance after the first slew pass, and the second pass read it with no wire. IR drop was not measured on T30. T29 (previous layout of the same RTL, lane views of L10): Setup misses by 232.9 ps at SS on 610 endpoints, from lane 0's `vec_out_valid` into the enable of line 0's egress clock gate, on nets that cross the 782 um row in one cycle; global route read -128.3 ps, and the routed wires cost about 100 ps more (T28: -157.1 and -211.6 ps). `scan_out[14]` misses its output budget by 77.2 ps at SS. Hold is met at SS and TT and misses by 14.6 ps at FF on 47 endpoints, from the memory test's result registers into the register block's read data (T28: -37.4, -38.9 and -54.3 ps, mostly port paths, which the repair at global route had judged against a reference register chosen before any parasitics). 195 pins stay over the slew limit at SS (worst 528.3 ps), and the port register skew is 73.8 ps at SS and 45.0 ps at FF against 44.5 ps. The clock slew reaches 196.5 ps at TT at the ingress's `vec_data` registers against 60 ps (T28: 189.8 ps; T22: 155.2 ps), and IR drop reads 4.90% and 5.06% (T22: 4.87% and 4.96%): both stay past the figures listed for T22, and neither was worked on in T29. The ECO on the routed database (`make eco LEVEL=vpe_top`, flow of 0b043c2) put 170 slew buffers on 154 nets and 374 hold buffers on T29's extracted wires, but its whole route held at 93 markers in its ninth iteration and was stopped, so the final stage starts from the routed database; flow/eco.tcl stays in the tree, outside the chain and CI.
- Bench seeds. The bench runs pass with their default seed. A probe of test=backpressure with +seed=1 to 300 found the update slot check failing at a few seeds (2 of 300 on the RTL before 8b08f23, 6 on a tree with two of its changes), where an update read of the same tone and matrix comes before a vector read that the ingress held behind another lane's vector, and the bench then takes the update read for the vector read. On the RTL of 8b08f23, 23 of those 300 seeds fail the direction check's test that the ingress did not turn while the served input offered without a gap. A trace of seeds 19 and 162 shows turns that the interface allows (while neither input has had a `_first` vector, and after tone 511), where the served input's ready, registered at the edge before, lets one more transfer in at the change. So the check misjudges those seeds. A bench change that models both (the turn allowed for one transfer, and each vector's earliest release to the bus from the port transfers) gave 0 failing seeds of 300 in a probe. It still reported the 45 seeds at which the ingress before 8b08f23 turns one vector late. It is not in the bench yet, since coverage, mutants and the planted faults have not been run on it.
- Top after its first complete pass (T22, the RTL before 8b08f23, kept as history). Setup missed by 247.2 ps at sign-off (118.2 ps at global route) on the nets that cross the row in one cycle (the ingress's broadcast bus into the lanes, the BIST addresses into lane 3, the slot select that drives all 96 `vec_data` registers, the lanes' results into the egress). The net into the lanes' `vec_in_first` is one INVx5 with a slew of 1.5 ns at lane 3's pin, which repair never saw because the lanes' views carry no slew limit on their pins; the flat check, which carries that slew into the lane, reads -474.0 ps. The constraints now set the 320 ps limit on the whole design, so that repair and sign-off's electrical check see those pins. Three runs of the top's global route since T22 have not beaten it: T25 with the slew limit alone (-125.4 ps; the lanes' pins fall from 1,308 to at most 552 ps of slew, but 50 pins stay over the limit, among them the error-buffer SRAMs' clock pins at 561 ps, which repair leaves alone), T23 from synthesis (-573.9 ps after the incremental route; with 60 um clock repeaters the lanes' clock pins came 171 ps later on the routed wires and the balance delayed every register by about 100 ps), T24 on T21's tree (-70.5 ps after repair on the estimate, -173.4 ps and hold -33.8 ps once the incremental route put the repair's 1,668 cells on wires). The incremental route after repair is where the estimate breaks. Hold repair's buffers on registers that also start setup-critical paths (`slot_valid`, `pin_dir`) cost setup. The ECO stage on the routed top was stopped in its scratch route (14,617 markers after the first iteration). The tree gives port register skew of 170.8 ps and 436 clock pins over 60 ps of slew at TT. Next: the error-buffer SRAMs' clock pins buffered in the tree stage, repeaters planned on the row's long nets before placement's repair, and a route of the repair's cells that is judged after the incremental route rather than before it.
- Top timing. After global route T14 missed setup by 224.5 ps (TNS -35.1 ns) on the broadcast bus from the ingress into lanes 0, 2 and 3 and at lane 2's reset pin (-187.4 ps); repair stopped with `RSZ-0062`; hold was met (+4.4 ps). A probe of T14's global-routed database with placement parasitics put the cause in the clock tree and in single registers that serve the whole 782 um row: the lanes' clock pins spread by 107 ps, the top's registers ended about 40 ps after the lanes' on average, the gated branches' gates were clocked about 250 ps ahead of their registers, and the BIST, update and read-data buses crossed the row in one cycle. The present tree stage answers the first three (setup -101.9 ps after the tree on T14's scan database with the lane pin balance and the gate delay moved ahead of the gates, worst then the BIST write data into error-buffer SRAM B behind 17 hold buffers, which the SRAM clocking now addresses, then lane 3's BIST inputs and the update bus into lane 3). Lane port registers did not answer the fourth (runs T15 and T16, below). The first full run with the new tree stage (T17) and its repeats T18 and T19 diverged in global placement (`GPL-0305`) after the routability step. With the density penalty growing by at most 3% an iteration (70cd6b5), run T20 placed without divergence: -67.5 ps after scan and repair, -149.5 ps after the tree (TNS -6.84 ns, hold -26.8 ps, 7,308 hold buffers), where error-buffer SRAM B is still clocked 90 ps after the memory test register that drives its write data. T20's global route ended without overflow (548,431 um), and after repair on routed parasitics (`RSZ-0062` again) setup was -190.9 ps (TNS -17.5 ns) on the ingress's broadcast bus into lanes 3 and 0, against T14's -224.5 ps, and hold -4.2 ps. The top is therefore not routed in detail and has no GDS or whole sign-off run. Probes of T20's global route put the 190.9 ps in the clock: routed, the top's registers came 77 ps after the lanes' (826.7 against about 750 ps) and the ingress's another 63 ps later, while the egress's result clock gates, whose enable comes from the lanes, were clocked 230 ps ahead of their registers (the tree stage's hoist skips a gate whose branch holds a dummy load of the tree builder). Taking 71 ps of port delay out moved the miss from the lanes' inputs (-118.4 ps) to those gates (-220.9 ps), so both have to be answered together. The routed clock balance (above) answers both on T20's database (-110.7 ps before repair, TNS -5.1 ns against -24.1 ns), but it is off until the crash in the repair after it is understood. T21 (lane views from the routed lane) reached -86.6 ps after the tree.
- Lane run L7 (the RTL of c9933e3, with the lane's reset register) is built from synthesis through global route at commit 84e0be3: 93,400 cells, setup -3.2 ps and hold +17.9 ps after the tree with 12,467 hold buffers, setup -1.2 ps and hold -0.3 ps after global route with no overflow, 59% utilization. Run L8 built it again from synthesis at 8b4a819 on a new machine and repeated every stage report of L7 to the last digit through global route. Run L9 built it a third time at 812f37e, repeated L8 through global route, and routed it with no marker in six iterations (1 h 47 min on 12 threads, 542,108 um of wire). Its whole sign-off run is described below.
- Lane port registers. Runs T15 and T16 tried, for each lane, a copy of the last register of every bus that the top sends to all lanes and registers for the lane's returns (commit b99e4a9). Wherever the copies stood, the row's 450 to 550 um of wire either followed them into the lanes' port budget (T15, -175.6 ps after the tree) or came after the ingress's and the tracking controller's selection logic of about 625 ps ahead of them (T16, -179.0 ps after scan). The change was taken out again (e5f6e8b); a rework needs shorter selection logic ahead of the copies, since the vector latency bound leaves no cycle to add.
- Top shift mode at FF. Run T12 met shift at placement (+85.2 ps) with the tree for `scan_en`. On T14's global route, a probe in shift mode at SS alone (routed estimates, propagated clocks) gives setup +5.6 ps, on the register handshake bound as in func, and hold +6.2 ps; shift at FF and the routed slews of the `scan_en` tree were not measured.
- Lane sign-off (L9): setup -37.2 ps at SS on 6 endpoints and hold -0.9 ps at FF on one scan input, left for an ECO on the routed lane (L6 had -30.5 ps and 34 slew pins over 320 ps). The ECO stage is still out of the chain. Its incremental route in L4 broke because the stage extracted parasitics in the routing session, which drops the router's patches from the wires (141,178 patch shapes before the extraction, none after). `flow/eco.tcl` now extracts in a session of its own, whose SPEF matched sign-off's for L6, and routes the changed nets in a scratch session from the DEF with every other net held. On L6 the repair (4 slew buffers, 18 threshold-voltage swaps, 3 hold buffers) estimated setup +10.6 ps at SS and no slew pin over the limit, but the route of its 14 changed nets was stopped in its second iteration (986 markers after the first) to give a full lane route the memory, so the stage has not yet been seen to end clean. On L9 the repair (2 slew buffers, 2 cells sized up, 8 threshold-voltage swaps, 3 pin swaps, 3 hold buffers) estimated setup +11.4 ps at SS, and the scratch route of its 18 changed nets went from 667 markers to 2 and then held at 2 shorts on M2. The stage now also routes the held nets that its markers name and starts the scratch route again, for at most three rounds (7b5fb23); on L9 its second round ended with no marker. Its own extraction of the result then read setup -34.5 ps at SS (TNS -0.11 ns) and hold -5.2 ps at FF: the MAC array's operand paths are met, but `control/cfg_key[3]_reg` into `control/cfg_rdata[26]_reg`, -6.5 ps before, lost 28 ps in one NAND2 whose load is unchanged, and a scan shift path in the update engine misses hold. The repair ran with no parasitics on the nets that it changed (`EST-0027`), so its estimate could not see what their new wires cost. The final stage still starts from the routed database (runs/lane_layout.rst, "ECO rounds on L9's routed lane").
- Lane views from the routed lane. The routed views had given mean register latencies of 275.1, 198.1 and 154.9 ps at SS, TT and FF for L6, against sign-off's 396, 288 and 228 ps, because the extracted parasitics were never read into the timing engine. The views and the final report now read them back from a SPEF; a view written so from L6's final database gives 427.1 ps at SS. T27 and T28 used the views from L10's final database (mean register latency 399.7 ps at SS); T26 used those of L10's global route (427.6 ps), and its tree then needed 1,722 hold buffers against T27's 6,968.
- Lane size. 93,400 cells (L7; L6: 93,399) against the 27,000 estimate, with `MAC_CELLS` = 4. The five complex 18x18 multipliers and the reciprocal take about 55,000 cells. `vpe_lane:size` is pending (84,598 cells at sign-off against at most 81,000).
- Lane utilization is 59.1% routed and filled in L9 (59.0% in L6, 58% in L5) against 54%, mostly hold buffers and repair after placement at 52%.
- IR drop was not measured on T30's final database. It is 4.90% (VDD) and 5.06% (VSS) against 3% on T29's and L10's final databases (T28: 4.89% and 4.98%; T27: 4.73% and 5.03%; T22 with L9: 4.87% and 4.96%; 4.66% on the T2 grid). The top's grid takes 4.46% and 4.55% of it; the drop lies in the M7 straps and the vias from the lanes' M6 pins up to M8 (top_placement.rst). T29's full load (218.66 mW at TT) is 2.03 mW above T28's, and its repair at global route put in 2,149 hold buffers against T28's 54.
- Top own cells are 30,740 (T10) against the 18,000 estimate; the correction trees left in gates added about 7,000.
- C = 2 is specified and modelled but not built.
- Mutant survivors. The `signoff` mutants check on the RTL of c9933e3 with the present bench catches top 29 of 30 and 20 of 20 and lane 29 of 30 and 19 of 20, in runs of `signoff run --only lock,design,bench,coverage,mutants` at each level. Two top survivors of the earlier bench are now caught by checks of specified behaviour, and each fails on the mutant it answers:
  - Lane 0's gate request stuck at 1, so the lane's clock never stops, fails test=idle. Each bank model counts the edges at its clock pin. No bank may see an edge in the 4,000 idle cycles or in 200 cycles after a burst, and each must see at least its lane's 128 vector reads during the burst (specification, power and IR drop: the lane gates close whenever a lane has no work).
  - The scale hold term left out of lane 1's pass-3 readiness fails test=backpressure. The bench follows each lane's array slots from its bank port: a vector read takes the next four slots, and the rows of an update take the first free slot in the order of their starts, pass 3 row r once z and s_r are ready as the update pipeline table gives. Every bank write of an update must fall in the cycle that this schedule gives, in test=workload, showtime, reg_reset and backpressure (specification, update slot schedule: an update row that loses its slot waits for the next free one). With the mutant a row whose scale sits in the hold register skips a free slot, and its write comes late.
- Survivors and the on-demand checks. The survivors below change no port in a way that the bench may judge. Where a tool settles the reason, `tests/mutants/check_mutant.py` holds the check, run on demand and not in CI, and each check is seen to fail on the deliberately bad change kept beside it. All of them were run again on c9933e3, where side and idle first had to allow for the lane's reset register, which starts unknown and releases the lane one edge after its pin.
  - Lane, the negation bit of Booth digit 2 of the reciprocal's deviation stuck at 1. It adds 16 to the Newton sum whenever deviation bit 5 is set, which never carries into the kept bits. `check_mutant.py recip tests/mutants/recip_deviation_bit5.patch` runs the original and the mutated reciprocal over all 32,768 mantissas and finds the same inverse and quotient for each (31 s). The last digit's sign stuck at 1 (`recip_deviation_sign.patch`) changes 20 inverses and fails.
  - Top, lane 0's pass-3 issue flag stuck at 1, and lane, context 2's pass-3 term taken without its grant. Both only load the side pipeline of the scale carry correction in more cycles. `check_mutant.py side` proves by k-induction (depth 10, multipliers and reciprocal cut free) that a copy of that pipeline, loaded at every pass-3 issue and in any other cycles, gives the same correction at every pass-3 result after the first reset edge (347 s). A third stage that loads one cycle early (`side_stage_early.patch`) is not proved.
  - Top, the load capture left out of lane 2's busy. The lane's busy then drops for one cycle, two cycles after a load's bank read. `check_mutant.py busy` holds two PDR proofs. The first runs `vpe_clkrst` in both clock domains with the synchronizers' asynchronous resets and proves that the core reset root, once low, stays low for at least four core edges, whatever `rst_core_n` does. The second takes that as the only limit on a free reset root and wires the register block, the memory test and the four lanes' coefficient ports with the top's pending flags, registered returns and lane reset pipeline (`vpe_lane_reset` and the lane's pin register), with the register domain's requests free in every cycle, so that a reset of either domain alone is included. It proves that in the cycle where the mutant drops busy the lane still needs its clock (its coefficient request or pending flag, the memory test, or a reset), that a draining memory test sees the update bus taken, and that the memory test is not waiting for the lanes after its identity write, together with three relations between the memory test and the register block. The pending flag alone does not cover that cycle once resets are pipelined: a core reset clears the top's pending flag two edges before the lane's reset reaches it, and the lane's reset then holds the need. On the RTL of 18033d4 both proofs pass, with the register domain's core reset mark also free in every cycle. A load acknowledged at its bank read (`busy_early_ack.patch`) failed at step 264 and a core reset root taken from the pin (`busy_reset_bypass.patch`) failed the reset order at step 9, both on the RTL of 8b08f23; a coefficient access that no longer waits for a memory test (`busy_restore_hold.patch`, rewritten for the register block of 18033d4) fails at step 669 on the relation that the memory test is idle while the register block requests the bus. Left unchecked: the property that the memory test is not in its wait for the lanes has not failed on its own, since a counterexample would need the whole march (20,480 cycles); the lane's need is restated in the harness from `vpe_clkrst`, not taken from it; the lanes see every core edge, which rests on the gate request assertion that the bench checks; the lanes' memory test hold is taken one edge earlier than the collar's register gives it, and the busy that the memory test reads is free; a power-up reset shorter than one cycle starts the judging later; scan is tied off. The lane's busy reaches no port of the top, so no check of the bench can tell this mutant.
  - The idle check that preceded the gate test (`check_mutant.py idle`) compares every flip-flop of the lane with its next value in cycles whose gate request would be low, with the Booth rows and carry-save trees cut free. PDR proves that the banks stay disabled and that the vector path, the control, the collar, busy and the lane's reset register hold, but leaves the MAC array, the reciprocal and the update engine undecided after 40 minutes (2,411 s). The vector path's busy without the rows still in the array (`idle_flight.patch`) fails at step 262.
- The S4 fault is caught by test=coef only, although the review table also names test=reg_reset for S4.
- The register block's state default is unreachable but stays uncovered, since a text exclusion would also cover a reachable default in the same module.
- The scan shift simulation cannot see two flops swapped within one chain, since the stitcher records no chain order.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level bench, memory models, four-state bench, scan shift bench and chain tracer |
| model/ | bit-exact arithmetic model and issue-slot cycle model |
| tests/cases/ | generated model vectors, with their generator tests/make_cases.py |
| constraints/ | SDC for each level, all modes |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the settings of each level |
| checks/ | the project's own checks of targets that `signoff` does not measure |
| signoff/ | sign-off configurations and the specification's limits |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records, layout pictures, signoff.csv, which `signoff run --record` writes, and the tables of setup and hold by mode and corner that `runs/slack_table.py` makes from a sign-off run's report |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Sign-off is the installed `signoff` command, which the project needs and does not contain.

## Use

    make ci                       # the test command: lane flow to scan, scan shift and four-state runs, benches, mutants, early checks
    make xcheck                   # four-state simulation from reset in Icarus
    make grt LEVEL=vpe_lane       # one level to a stage: synth floorplan pdn place scan cts grt route final gds
    make eco LEVEL=vpe_top        # repair on extracted parasitics and route again (not in the chain; last run on T29 at 0b043c2)
    make channel-cut              # nets across the cuts of the top's south channel (CHANNEL_STAGE picks the database)
    make congestion               # the top's channel by region and x, and the router's congested cells (CONGESTION_STAGE)
    make scan LEVEL=vpe_top       # the top, after the lane's views (ABSTRACT_STAGE picks the lane stage they come from)
    make scan-sim LEVEL=vpe_lane  # scan shift simulation of a level's final netlist
    make checks                   # the project's own checks on the final databases
    make power-ratios sram-idle ir-drop
    make signoff                  # both levels to GDS, both whole sign-off runs, then every own check; fails if any failed
    make signoff-checks           # the sign-off runs and own checks alone, on the databases in build/

`.ci/run` starts from an empty `build/` and calls `make ci`. From a clean clone of commit 8dda574 with an empty HOME it passed in 105 minutes, on a machine that was running layout stages at the same time (93 minutes at 4d280cd). Most of it is the Verilator builds of the bench, coverage and mutant checks at both levels. At 49b0a27 the parts of `make ci` outside `signoff run --only` (the lane flow to scan with the floorplan check and its bad input, the scan shift simulation's fault, the four-state run, the cycle model, and the early checks at both levels) passed in 34 minutes on 4 threads in a separate worktree, not a clean clone; the bench, coverage and mutant runs at both levels passed on c9933e3, whose RTL, benches and sign-off configurations 49b0a27 keeps.

`build/` is where every result goes. Nothing under it is committed. A stage is rerun when the content of one of its source inputs changes.
