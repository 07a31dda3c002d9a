import re
import sys

import odb

from verdict import clock_source, is_clock_gate, is_physical, read_block

KIND, SOURCE, TARGET = sys.argv[1], sys.argv[2], sys.argv[3]

block = read_block(SOURCE)
database = block.getDataBase()
micron = block.getDbUnitsPerMicron()

if KIND == "floorplan" and block.getName() == "vpe_lane":
    # the core a quarter shorter and the outline a fifth narrower
    core = block.getCoreArea()
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMax() - core.dy() // 4))
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() - die.dx() // 5, die.yMax()))

elif KIND == "floorplan":
    # the east lane pushed 13 um from its neighbour, and the outline a third wider
    lanes = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "vpe_lane"),
                   key=lambda inst: inst.getBBox().xMin())
    west, east = lanes[-2], lanes[-1]
    shift = west.getBBox().xMax() + 13 * micron - east.getBBox().xMin()
    status = east.getPlacementStatus()
    east.setPlacementStatus("PLACED")
    x, y = east.getLocation()
    east.setLocation(x + shift, y)
    east.setPlacementStatus(status)
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + die.dx() // 3, die.yMax()))

elif KIND == "slvt":
    # cells turned to SLVT, one in every two
    for number, inst in enumerate(block.getInsts()):
        master = inst.getMaster()
        if number % 2 or master.isBlock() or is_physical(master) or master.getName().endswith("_SL"):
            continue
        twin = database.findMaster(re.sub(r"_(R|L)$", "_SL", master.getName()))
        if twin is not None:
            inst.swapMaster(twin)

elif KIND == "chains":
    # chain 1 hung behind the last flop of chain 0, whose port is cut off
    scan_out = block.findBTerm("scan_out[0]")
    tail = scan_out.getNet()
    scan_out.disconnect()
    head = [term for term in block.findBTerm("scan_in[1]").getNet().getITerms() if term.isInputSignal()][0]
    head.disconnect()
    head.connect(tail)

elif KIND == "gating":
    # every gated clock taken back to the gate's own clock input
    for inst in list(block.getInsts()):
        if not is_clock_gate(inst.getMaster()):
            continue
        source = inst.findITerm("CLK").getNet()
        gated = inst.findITerm("GCLK").getNet()
        if source is None or gated is None or gated.getBTerms():
            continue
        for term in list(gated.getITerms()):
            if term.isInputSignal() and not term.getInst().getMaster().isBlock():
                term.disconnect()
                term.connect(source)

elif KIND == "lane_gates":
    # the gate of the second lane moved 40 um east
    kind, gate = clock_source(block.findInst("u_lane1").findITerm("clk_core"))
    if kind != "gate":
        raise SystemExit(f"u_lane1/clk_core comes from {kind}, not a gate")
    status = gate.getPlacementStatus()
    gate.setPlacementStatus("PLACED")
    x, y = gate.getLocation()
    gate.setLocation(x + 40 * micron, y)
    gate.setPlacementStatus(status)

else:
    raise SystemExit(f"unknown fault {KIND}")

odb.write_db(database, TARGET)
print(f"{TARGET}: {KIND} fault from {SOURCE}")
