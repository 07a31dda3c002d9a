import sys

from verdict import clock_source, is_clock_gate, is_flop, is_repeater, judge, microns, read_block

CHECK, DATABASE = sys.argv[1], sys.argv[2]
GATED_PCT = 92.0

# The specification puts the lane gates next to the clock root in the 12 um south channel, and clk_core
# enters at the south edge. A gate counts as near the root when its clock pin is within one channel
# width of the clk_core port, counted along x and y together.
NEAR_UM = 12.0


def clock_loads(net):
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        found += list(current.getBTerms())
        for term in current.getITerms():
            if not term.isInputSignal():
                continue
            if is_repeater(term.getInst().getMaster()):
                pending += [pin.getNet() for pin in term.getInst().getITerms() if pin.isOutputSignal()]
            else:
                found.append(term)
    return found


def gating():
    block = read_block(DATABASE)
    flops = 0
    gated = 0
    sources = {}
    for inst in block.getInsts():
        if not is_flop(inst.getMaster()):
            continue
        flops += 1
        clock = inst.findITerm("CLK")
        if clock is None or clock.getNet() is None:
            raise RuntimeError(f"{inst.getName()} has no clock")
        net = clock.getNet().getName()
        if net not in sources:
            sources[net] = clock_source(clock)[0]
        gated += sources[net] == "gate"
    if flops == 0:
        raise RuntimeError("no flops")
    share = 100.0 * gated / flops
    return share >= GATED_PCT, f"{share:.1f}% ({gated} of {flops} flops)"


def center(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def lane_gates():
    block = read_block(DATABASE)
    port = block.findBTerm("clk_core")
    if port is None or not port.getBPins():
        raise RuntimeError("no placed clk_core port")
    root = center(port.getBBox())
    lanes = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "vpe_lane"),
                   key=lambda inst: inst.getName())
    if len(lanes) != 4:
        raise RuntimeError(f"{len(lanes)} vpe_lane instances, not 4")

    problems = []
    distances = []
    gates = {}
    for lane in lanes:
        kind, gate = clock_source(lane.findITerm("clk_core"))
        if kind != "gate":
            problems.append(f"{lane.getName()}/clk_core comes from {kind} {gate.getName() if gate else ''}")
            continue
        if gate.getName() in gates:
            problems.append(f"{gate.getName()} clocks {gates[gate.getName()]} and {lane.getName()}")
            continue
        if not gate.isPlaced():
            raise RuntimeError(f"{gate.getName()} is not placed")
        gates[gate.getName()] = lane.getName()
        loads = clock_loads(gate.findITerm("GCLK").getNet())
        wanted = f"{lane.getName()}/clk_core"
        others = [load for load in loads if load.getName() != wanted]
        if others or not loads:
            problems.append(f"{gate.getName()} clocks {len(others)} pins besides {lane.getName()}/clk_core")
        x, y = center(gate.findITerm("CLK").getBBox())
        distance = microns(block, abs(x - root[0]) + abs(y - root[1]))
        distances.append((distance, gate.getName(), lane.getName()))
        print(f"  {lane.getName()}: {gate.getName()} ({gate.getMaster().getName()}), {distance:.1f} um from clk_core")
        if distance > NEAR_UM:
            problems.append(f"{gate.getName()} is {distance:.1f} um from clk_core")

    for problem in problems:
        print(f"  {problem}")
    figure = f"{len(gates)} gates for 4 lanes"
    if distances:
        farthest = max(distances)
        figure += f", farthest {farthest[0]:.1f} um from clk_core ({farthest[1]})"
    return not problems, figure


checks = {
    "vpe_lane_clock_gating": (gating, f"at least {GATED_PCT:.0f}% of flops behind a clock gate"),
    "vpe_top_clock_gating": (gating, f"at least {GATED_PCT:.0f}% of the top's own flops behind a clock gate"),
    "vpe_top_lane_gates": (lane_gates, f"one gate a lane on its clk_core pin alone, within {NEAR_UM:.0f} um of the clk_core port"),
}
if CHECK not in checks:
    raise SystemExit(f"CHECK {CHECK} FAIL none (no such check) cannot run")
measure, limit = checks[CHECK]
judge(CHECK, limit, measure)
