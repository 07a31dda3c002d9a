# Clinker-VPE

Clinker-VPE is a G.fast vectoring engine for one quarter of the band: 4 lines by 512 tones, with downstream precoding and upstream post-compensation sharing one datapath. Each tone-vector is multiplied by a 4x4 complex matrix, and both matrices of every tone are corrected by Sherman-Morrison rank-one updates derived from error reports. The block is built in ASAP7 for 1.125 GHz (889 ps) at SS. The top level `vpe_top` holds the stream ports, the tracking controller with its two 2048x39 error-buffer SRAMs, the register port, the memory BIST controller and the lane clock gates. Four hardened `vpe_lane` instances hold the coefficient banks (four 256x128 SRAMs each), the MAC array, the update engine and the reciprocal.

<img src="runs/vpe_top_place.png" width="700" alt="vpe_top after scan (run T2), four lanes east of the error-buffer SRAMs">

<img src="runs/vpe_lane_grt.png" width="300" alt="vpe_lane after global route (run L4), banks in the north row, ports on the south edge">

The design is not signed off. The lane has its clock tree and global route, and its detailed route reached a third iteration with 3,026 router markers before it was stopped (run L4). The top is placed against lane views written after the lane's clock tree (run T2), and its update bus to the far lanes misses timing by design, so the top needs an RTL change before its layout can close. The RTL is not frozen.

## Targets and results

Each figure names its run (runs/runs.rst) and the commit of that run. The README is current at the commit that last changed it.

| target | specification | measured | run, commit |
|---|---|---|---|
| tone-vector rate | one per 4/C cycles (C = 4) | 1 cycle | bench test=workload, CI at b9b3a9f |
| update rate per lane | one per 48/C cycles | 12 cycles | bench test=workload, CI at b9b3a9f |
| tone-vector latency | 16 cycles | 16 cycles | bench, every run, CI at b9b3a9f |
| update latency | 40 cycles | 34 cycles from the first request beat | lane unit simulation, aa42c79 |
| lane cells | 27,000 (estimate), 81,000 for the `size` check | 93,368 at C = 4 | L4 synthesis, eade97a |
| top own cells | 18,000 (estimate) | 22,166 | T2 synthesis, 7b3f203 |
| lane standard-cell area | 3,400 to 5,000 um2 (floorplan window) | 10,858 um2 at synthesis | L4, eade97a |
| lane setup WNS at placement, with scan | -45 ps or better | +0.15 ps after repair (-74.7 ps before, no scan) | L4 scan stage, eade97a |
| lane setup WNS after the tree / global route | met at sign-off | -13.1 ps / -24.8 ps (hold +5.1 / +7.0 ps) | L4, 80aef38 and 43b031d |
| lane routing overflow | none | 0 (M3 at 48%) | L4 global route, 43b031d |
| top setup WNS at placement, with scan | -45 ps or better | -229.4 ps (-453.7 ps before repair) | T2, 43b031d |
| lane utilization | 54% | 55% after scan, 58.2% after the tree | L4, own check `check-utilization` |
| lane outline | 1.2:1 | 165.7 x 198.7 um (1.199) | L4, own check |
| top channels, aspect | 12 um, about 3.5:1 | 12.0 um, 781.8 x 217.1 um (3.60) | T2, own check |
| flops behind clock gates | 92% | 96.1% (lane), 88.7% (top own), 95.1% whole | L4 and T2, own check |
| SLVT share | at most 35% of cells | 3.4% (lane), 3.0% (top) | L4 after the tree, T2 after scan, own check |
| scan chains | at most 500 flops | lane 20 chains of 455 to 460, top 96 chains of 60 to 460 | scan shift simulation on the scan stage |
| clock skew within the lane | 100 ps across the hierarchy | registers 400 to 500 ps at SS, banks 500 to 575 ps | L4 after the tree, estimated parasitics |
| idle and showtime power | 15% and 35% of full load | 1.1% and 5.1% of 183 mW | own check on placed databases (scan stage of L4 and T2) |
| SRAMs enabled in idle | none | 0 of 18 | own check, idle run |
| IR drop at 1.25x full load | 3% per rail | VDD 4.64%, VSS 4.66% (top grid alone 4.30%) | own check on T2 after scan with L4 after the tree, 43b031d |
| mutants | 26 of 30, 14 of 20 | passed at both levels, 3 survivors at the top and 2 at the lane | signoff `mutants` on the bench of ac5d1b2 |
| coverage | 90% of lines and branches | passed at both levels | signoff `coverage` on the bench of ac5d1b2 |
| four-state simulation | no control output unknown after reset | passes | `make xcheck`, CI at b9b3a9f |

Not measured yet: parasitics from the routed layout, sign-off timing in every mode and corner, DRC, LVS, the whole `signoff run` at either level, flat timing and skew across the hierarchy on final netlists.

## Open and closed

Closed: specification, interface and review documents; coverage of 90% at both levels in CI; the review finding S4 case in the bench (a coefficient commit held by an update across a register reset); reference model and slot cycle model; the whole RTL at full size; the self-checking top-level bench (ten runs); constraints for both levels and all three modes; the flow through global route for the lane and through scan for the top; one reset pipeline for each lane; the project's own checks (floorplan figures, SLVT share, chains, clock gating, lane gates, flat timing and skew, power ratios, SRAM idle, IR drop, scan shift simulation, four-state simulation), each seen to fail on a bad input.

Open:
- Top timing. The update bus leaves the tracking controller in the west region and reaches lane 3 some 600 um east through about 340 ps of selection logic and six repeaters (run T2, top_placement.rst). It needs a register stage in the south channel next to the far lanes, and registering the lanes' ready costs one cycle of the update interval unless the lane raises it one cycle earlier.
- Lane routing, the lane's views from the routed lane, and the top's clock tree and routing. The top's tree is delayed to the lane's insertion (439 ps mean at the lane registers after the lane's tree, L4) by a chain of buffers at the root, with the lane gates ahead of it.
- Lane size. 93,368 cells against the 27,000 estimate, with `MAC_CELLS` = 4. The five complex 18x18 multipliers and the reciprocal take about 55,000 cells. `vpe_lane:size` is pending.
- Lane utilization after the tree is 58.2% against 54%, mostly hold buffers (5,925) and repair.
- The top's own flops are 88.7% behind clock gates against 92%.
- IR drop is 4.66% against 3%. Pairing the M8 and M9 straps changed almost nothing (4.65% before), so the drop lies in the M7 straps and the vias from the lanes' M6 pins up to M8 (top_placement.rst).
- The coefficient banks' clocks overshoot the register mean by up to 130 ps after the tree's balance (L4), which costs hold buffers at the bank inputs.
- C = 2 is specified and modelled but not built.
- Mutant survivors without an answering test, with the analysis so far. At the lane, a reciprocal deviation bit only adds 16 to the Newton sum, and over all 32,768 mantissas the low 17 bits never reach a carry into the kept bits. The pass-3 grant stuck at 1 (both levels) only enables a fixed 4-cycle pipe whose result is read when pass 3 returns. At the top, the load capture in lane 2's busy falls inside the window in which the top already holds the lane's gate open. The scale hold of the update engine delays a pass-3 row by one cycle, which shows at the ports only in orders that the interface leaves free. None of these is proved by a tool, so all stay listed.
- The S4 checks and the read-back after updates at the clamps have not yet been seen to fail on a bad input.
- The register block's state default is unreachable but stays uncovered, since a text exclusion would also cover a reachable default in the same module. Top coverage is 99.9% of lines and 99.8% of branches, the lane's 100%.
- The RTL is not frozen, since the top's update bus needs a register stage.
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
| runs/ | run table, run records and layout pictures |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Sign-off is the installed `signoff` command, which the project needs and does not contain.

## Use

    make ci                       # the test command: lane flow to scan, scan shift and four-state runs, benches, mutants, early checks
    make xcheck                   # four-state simulation from reset in Icarus
    make grt LEVEL=vpe_lane       # one level to a stage: synth floorplan pdn place scan cts grt route final gds
    make scan LEVEL=vpe_top       # the top, after the lane's views (ABSTRACT_STAGE picks the lane stage they come from)
    make scan-sim LEVEL=vpe_lane  # scan shift simulation of a level's final netlist
    make checks                   # the project's own checks on the final databases
    make power-ratios sram-idle ir-drop
    make signoff                  # both levels to GDS and the whole sign-off run, lane first

`build/` is where every result goes. Nothing under it is committed. A stage is rerun when the content of one of its source inputs changes.
