# Clinker-VPE

Clinker-VPE is a G.fast vectoring engine for one quarter of the band: 4 lines by 512 tones, with downstream precoding and upstream post-compensation sharing one datapath. Each tone-vector is multiplied by a 4x4 complex matrix, and both matrices of every tone are corrected by Sherman-Morrison rank-one updates derived from error reports. The block is built in ASAP7 for 1.125 GHz (889 ps) at SS. The top level `vpe_top` holds the stream ports, the tracking controller with its two 2048x39 error-buffer SRAMs, the register port, the memory BIST controller and the lane clock gates. Four hardened `vpe_lane` instances hold the coefficient banks (four 256x128 SRAMs each), the MAC array, the update engine and the reciprocal.

<img src="runs/vpe_top_place.png" width="700" alt="vpe_top after global placement, four lanes east of the error-buffer SRAMs">

The design is not signed off. It has reached global placement at both levels, and the trial-netlist work is still open.

## Targets and results

Figures come from commit aa42c79 unless stated, and each names its run (see runs/runs.rst).

| target | specification | measured | run |
|---|---|---|---|
| tone-vector rate | one per 4/C cycles (C = 4) | 1 cycle | bench test=workload, signoff `bench` |
| update rate per lane | one per 48/C cycles | 12 cycles | bench test=workload |
| tone-vector latency | 16 cycles | 16 cycles | bench, every run |
| update latency | 40 cycles | 34 cycles from the first request beat, 35 back to back | lane unit simulation |
| lane cells | 27,000 (estimate), 81,000 for the `size` check | 93,364 at C = 4 | lane synthesis L2 |
| top own cells | 18,000 (estimate) | 22,178 | top synthesis T1 |
| lane standard-cell area | 3,400 to 5,000 um2 (floorplan window) | 10,857 um2 | lane synthesis L2 |
| lane setup WNS at placement | -45 ps or better | -74.7 ps (TNS -14.7 ns), -122.4 ps with scan flops | lane placement L3 |
| top setup WNS at placement | -45 ps or better | -1,593 ps against a lane view without a clock tree | top placement T1 |
| lane utilization | 54% | 52% | lane placement L2 |
| lane outline | 1.2:1 | 165.7 x 198.7 um (1.20:1) | lane floorplan L2 |
| flops behind clock gates | 92% | 96.1% (lane), 88.9% (top own) | placement reports |
| mutants | 26 of 30, 14 of 20 | passed at both levels, 4 survivors each, not yet answered by tests | signoff `mutants` |
| scan chains | at most 500 flops | 20 chains a lane, about 460 flops each | lane scan stage |
| four-state simulation | no control output unknown after reset | passes | `make xcheck` |

Not measured yet: routing, clock trees, parasitics, signoff timing in every mode and corner, power, IR drop, DRC, LVS, scan shift simulation, hold.

## Open and closed

Closed: specification, interface and review documents; reference model and slot cycle model; the whole RTL at full size; the self-checking top-level bench (ten runs); constraints for both levels and all three modes; the flow through scan stitching at both levels.

Open:
- Lane size. 93,364 cells against the 27,000 estimate, with `MAC_CELLS` = 4. The five complex 18x18 multipliers and the reciprocal take about 55,000 cells. The lane outline therefore grows to about 166 x 199 um and the top to about 820 x 225 um. `vpe_lane:size` is pending.
- Lane setup timing at placement is -74.7 ps, and -122.4 ps once the scan flops are in. The worst paths are the first stage of the scale multiplier and the reciprocal squares, with no timing repair run yet.
- The top's placed timing is read against a lane view written before the lane's clock tree, so its slack is not yet meaningful at the lane pins.
- C = 2 is specified and modelled but not built.
- Synthesis merges the four lane reset pipelines into one register chain, which then drives all four lanes.
- The top-level bench interrupts register accesses with a register reset at eight points, but not a coefficient commit held back by an update, which is the case of review finding S4.
- The mutant survivors (two in lane control, two in the update engine at each level) have not been answered with better tests.
- CI takes about 60 minutes on 8 threads (a clean run of `make ci` at commit 7558bf7), three times its 20-minute aim, mostly in the lane's synthesis and placement and the mutant runs.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level bench, memory models, four-state bench |
| model/ | bit-exact arithmetic model and issue-slot cycle model |
| tests/cases/ | generated model vectors, with their generator tests/make_cases.py |
| constraints/ | SDC for each level, all modes |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| signoff/ | sign-off configurations and the specification's limits |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records and layout pictures |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Sign-off is the installed `signoff` command, which the project needs and does not contain.

## Use

    make ci                       # the test command: lane flow to scan, four-state run, benches, mutants, early checks
    make xcheck                   # four-state simulation from reset in Icarus
    make place LEVEL=vpe_lane     # one level to global placement
    make scan LEVEL=vpe_top       # the top, after the lane's views
    signoff run signoff/vpe_lane.toml

`build/` is where every result goes. Nothing under it is committed.
