import re
import sys

import odb

LEVEL, DATABASE = sys.argv[1], sys.argv[2]

# floorplan and scan targets of each level
TARGETS = {
    "vpe_lane": {
        "utilisation_pct": (51.0, 57.0),
        "core_ratio": (1.17, 1.23),
        "top_layer": "M6",
        "port_sides": {"*": "south"},
        "macro": "fakeram_256x128",
        "macros": 4,
    },
    "vpe_top": {
        "die_ratio": (3.2, 3.8),
        "top_layer": "M7",
        "supply_top_layer": "M9",
        "port_sides": {
            "ds_*": "south", "us_*": "south", "clk_core": "south", "rst_core_n": "south",
            "err_*": "west", "reg_*": "west", "clk_reg": "west", "rst_reg_n": "west",
            "scan_*": "north", "test_mode": "north",
        },
        "macro": "fakeram7_2048x39",
        "macros": 2,
        "block": "vpe_lane",
        "blocks": 4,
        "channel_um": 12.0,
    },
}
SCAN_MAX_FLOPS = 500

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def settings(level):
    values = {}
    with open(f"flow/{level}.mk") as file:
        for line in file:
            match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*)", line)
            if match:
                values[match[1]] = match[2].strip()
    return values


def microns(value):
    return value / block.getDbUnitsPerMicron()


def layer_level(name):
    return tech.findLayer(name).getRoutingLevel()


def is_flop(inst):
    return inst.getMaster().getName().startswith(("DFF", "SDF"))


def is_buffer(inst):
    return re.match(r"(BUF|INV|CKINV|HB)", inst.getMaster().getName()) is not None


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def clock_domain(flop):
    net = flop.findITerm("CLK").getNet()
    for _ in range(100):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        term = driver(net)
        if term is None:
            return None
        inst = term.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif is_buffer(inst):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def source_flop(net):
    for _ in range(100):
        if net is None:
            return None
        term = driver(net)
        if term is None:
            return None
        inst = term.getInst()
        if is_flop(inst):
            return inst
        if not is_buffer(inst):
            return None
        net = inst.findITerm("A").getNet()
    return None


def side(box, die):
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    return "inside"


def wildcard(pattern, name):
    return re.fullmatch(pattern.replace("*", ".*"), name) is not None


database = odb.dbDatabase.create()
odb.read_db(database, DATABASE)
block = database.getChip().getBlock()
tech = database.getTech()
targets = TARGETS[LEVEL]
flow = settings(LEVEL)
die = block.getDieArea()
core = block.getCoreArea()
instances = list(block.getInsts())

# routing layers
top = targets["top_layer"]
if flow["MAX_ROUTING_LAYER"] != top:
    fail(f"the flow routes signals up to {flow['MAX_ROUTING_LAYER']}, the level's top layer is {top}")
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer().getRoutingLevel() > layer_level(top):
                fail(f"port {bterm.getName()} is on {box.getTechLayer().getName()}, above {top}")
supply_top = targets.get("supply_top_layer", top)
for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            if layer is not None and layer.getType() == "ROUTING" and layer.getRoutingLevel() > layer_level(supply_top):
                fail(f"{net.getName()} has a wire on {layer.getName()}, above {supply_top}")
                break

# supplies
floating = [f"{inst.getName()}/{term.getMTerm().getName()}" for inst in instances for term in inst.getITerms()
            if term.getMTerm().getSigType() in ("POWER", "GROUND")
            and (term.getNet() is None or term.getNet().getSigType() != term.getMTerm().getSigType())]
if floating:
    fail(f"{len(floating)} supply pins are on no supply net, for example {floating[0]}")

# port sides
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    wanted = next((edge for pattern, edge in targets["port_sides"].items() if wildcard(pattern, name)), None)
    if wanted is None:
        fail(f"port {name} has no side in the floorplan")
        continue
    placed = {side(box, die) for pin in bterm.getBPins() for box in pin.getBoxes()}
    if placed != {wanted}:
        fail(f"port {name} is not on the {wanted} edge ({', '.join(sorted(placed)) or 'unplaced'})")

# macros
macros = sorted((inst for inst in instances if inst.getMaster().getName() == targets["macro"]),
                key=lambda inst: inst.getBBox().xMin())
if len(macros) != targets["macros"]:
    fail(f"expected {targets['macros']} {targets['macro']}, found {len(macros)}")
for inst in macros:
    box = inst.getBBox()
    if inst.getPlacementStatus() not in ("FIXED", "LOCKED", "FIRM"):
        fail(f"macro {inst.getName()} is not fixed")
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        fail(f"macro {inst.getName()} is not inside the core")

if LEVEL == "vpe_lane" and macros:
    north = {inst.getBBox().yMax() for inst in macros}
    if len(north) != 1 or microns(core.yMax() - max(north)) > 1.0:
        fail("the coefficient banks do not form one row along the north edge of the core")

# Macro pins are on the macro's west side in R0. Each pair is one macro turned MY on the west with
# its pins to the east and one in R0 to the east of it, and the pins face a column of rows.
for west, east in zip(macros[0::2], macros[1::2]):
    if (west.getOrient(), east.getOrient()) != ("MY", "R0"):
        fail(f"macro pair {west.getName()} and {east.getName()} has orientation {west.getOrient()} and "
             f"{east.getOrient()}, not MY and R0 with pins facing")
        continue
    column = microns(east.getBBox().xMin() - west.getBBox().xMax())
    if column < 10.0:
        fail(f"the logic column between {west.getName()} and {east.getName()} is {column:.1f} um wide")

# keep-outs
halo = round(float(flow["MACRO_HALO"]) * block.getDbUnitsPerMicron())
fixed = [inst for inst in instances if inst.getMaster().isBlock()]
for macro in fixed:
    keep_out = macro.getBBox()
    inside = [inst.getName() for inst in instances
              if not inst.getMaster().isBlock() and inst.isPlaced()
              and inst.getBBox().xMax() > keep_out.xMin() - halo and inst.getBBox().xMin() < keep_out.xMax() + halo
              and inst.getBBox().yMax() > keep_out.yMin() - halo and inst.getBBox().yMin() < keep_out.yMax() + halo]
    if inside:
        fail(f"{len(inside)} cells lie in the keep-out of {macro.getName()}, for example {inside[0]}")

for a in range(len(fixed)):
    for b in range(a + 1, len(fixed)):
        one, other = fixed[a].getBBox(), fixed[b].getBBox()
        if one.xMax() > other.xMin() and other.xMax() > one.xMin() and one.yMax() > other.yMin() and other.yMax() > one.yMin():
            fail(f"macros {fixed[a].getName()} and {fixed[b].getName()} overlap")

# utilisation and shape
core_area = core.dx() * core.dy()
used = sum(inst.getBBox().getDX() * inst.getBBox().getDY() for inst in instances if inst.isPlaced())
utilisation = 100.0 * used / core_area
print(f"core {microns(core.dx()):.2f} x {microns(core.dy()):.2f} um, utilisation {utilisation:.1f}%")
if "utilisation_pct" in targets:
    low, high = targets["utilisation_pct"]
    if not low <= utilisation <= high:
        fail(f"utilisation is {utilisation:.1f}%, outside {low} to {high}%")
if "core_ratio" in targets:
    ratio = core.dy() / core.dx()
    low, high = targets["core_ratio"]
    if not low <= ratio <= high:
        fail(f"core height to width is {ratio:.3f}, outside {low} to {high}")
if "die_ratio" in targets:
    ratio = die.dx() / die.dy()
    low, high = targets["die_ratio"]
    if not low <= ratio <= high:
        fail(f"die width to height is {ratio:.2f}, outside {low} to {high}")

# lanes and channels
if "block" in targets:
    lanes = sorted((inst for inst in instances if inst.getMaster().getName() == targets["block"]),
                   key=lambda inst: inst.getBBox().xMin())
    if len(lanes) != targets["blocks"]:
        fail(f"expected {targets['blocks']} {targets['block']}, found {len(lanes)}")
    names = [inst.getName() for inst in lanes]
    if names != sorted(names, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
        fail(f"lanes are not in order from west to east: {', '.join(names)}")
    limit = targets["channel_um"]
    for west, east in zip(lanes, lanes[1:]):
        gap = microns(east.getBBox().xMin() - west.getBBox().xMax())
        if gap > limit:
            fail(f"the channel between {west.getName()} and {east.getName()} is {gap:.1f} um wide")
    if lanes:
        gaps = {
            "south": microns(min(inst.getBBox().yMin() for inst in lanes) - core.yMin()),
            "north": microns(core.yMax() - max(inst.getBBox().yMax() for inst in lanes)),
            "east": microns(core.xMax() - lanes[-1].getBBox().xMax()),
        }
        for edge, gap in gaps.items():
            if gap > limit + 0.01:
                fail(f"the {edge} channel beside the lanes is {gap:.1f} um wide")
        for inst in macros:
            if inst.getBBox().xMax() > lanes[0].getBBox().xMin():
                fail(f"SRAM {inst.getName()} is not in the west region")

    # Stream pins run west to east in the modem's line-major order, with the handshake, clock and
    # reset pins between lines 1 and 2.
    def position(name):
        bterm = block.findBTerm(name)
        return bterm.getBBox().xMin() if bterm is not None else None

    groups = []
    for line in range(4):
        bits = [f"{stream}[{bit}]" for stream in ("ds_in_data", "ds_out_data", "us_in_data", "us_out_data")
                for bit in range(24 * line, 24 * line + 24)]
        groups.append([position(name) for name in bits])
    control = [position(name) for name in ("ds_in_valid", "ds_in_ready", "ds_in_first", "ds_out_valid",
                                            "ds_out_ready", "ds_out_first", "us_in_valid", "us_in_ready",
                                            "us_in_first", "us_out_valid", "us_out_ready", "us_out_first",
                                            "clk_core", "rst_core_n")]
    order = groups[:2] + [control] + groups[2:]
    if any(None in group for group in order):
        fail("a stream port is missing")
    else:
        for before, after in zip(order, order[1:]):
            if max(before) >= min(after):
                fail("the stream pins on the south edge are not in line-major order")
                break

# scan chains
chains = {}
for bterm in block.getBTerms():
    match = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())
    if match:
        chains[int(match[1])] = bterm

domains = []
words = flow["SCAN_DOMAIN_CHAINS"].split()
for clock, count in zip(words[0::2], words[1::2]):
    domains += [clock] * int(count)

chained = set()
for index, clock in enumerate(domains):
    net = chains[index].getNet() if index in chains else None
    flops = []
    finish = None
    while net is not None and finish is None:
        following = None
        for bterm in net.getBTerms():
            if bterm.getName() == f"scan_out[{index}]":
                finish = bterm
        pending = [net]
        seen = set()
        while pending and following is None:
            current = pending.pop()
            seen.add(current.getName())
            for term in current.getITerms():
                if not term.isInputSignal():
                    continue
                inst = term.getInst()
                if term.getMTerm().getName() == "SI":
                    following = inst
                    break
                if is_buffer(inst):
                    output = inst.findITerm("Y").getNet()
                    if output is not None and output.getName() not in seen:
                        for bterm in output.getBTerms():
                            if bterm.getName() == f"scan_out[{index}]":
                                finish = bterm
                        pending.append(output)
        if following is None or following.getName() in chained:
            break
        flops.append(following)
        chained.add(following.getName())
        net = following.findITerm("QN").getNet()
    if not flops:
        fail(f"scan chain {index} reaches no flop from scan_in[{index}]")
        continue
    if finish is None:
        fail(f"scan chain {index} does not end at scan_out[{index}]")
    if len(flops) > SCAN_MAX_FLOPS:
        fail(f"scan chain {index} holds {len(flops)} flops, more than {SCAN_MAX_FLOPS}")
    if int(flow["SCAN_MAX_FLOPS"]) > SCAN_MAX_FLOPS:
        fail(f"the flow allows {flow['SCAN_MAX_FLOPS']} flops a chain")
    others = {clock_domain(flop) for flop in flops} - {clock}
    if others:
        fail(f"scan chain {index} of {clock} holds flops of {', '.join(sorted(map(str, others)))}")
    last = flops[-1]
    source = source_flop(last.findITerm("D").getNet())
    if source is not None and clock_domain(source) != clock_domain(last):
        fail(f"scan chain {index} ends on {last.getName()}, the first stage of a synchronizer")
    print(f"chain {index}: {clock}, {len(flops)} flops")

loose = [inst.getName() for inst in instances
         if inst.getMaster().getName().startswith("SDF") and inst.getName() not in chained]
if loose:
    fail(f"{len(loose)} scan flops are in no chain, for example {loose[0]}")
for inst in instances:
    if inst.getMaster().getName().startswith("DFFASR") and inst.getName() in chained:
        fail(f"reset synchronizer {inst.getName()} is in a chain")

if failures:
    print(f"check_floorplan: {len(failures)} failures in {DATABASE}")
    sys.exit(1)
print(f"check_floorplan: {DATABASE} meets the floorplan and scan targets")
