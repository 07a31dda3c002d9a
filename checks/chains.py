import re
import sys

from verdict import is_repeater, judge, read_block

LEVEL, DATABASE, BLOCK_DATABASES = sys.argv[1], sys.argv[2], sys.argv[3:]
LIMIT = 500


def scan_ports(block, name):
    ports = {}
    for bterm in block.getBTerms():
        match = re.fullmatch(name + r"\[(\d+)\]", bterm.getName())
        if match:
            ports[int(match[1])] = bterm
    return ports


# Loads of a net, seen through buffers, inverters and delay cells: scan inputs of flops and of hardened
# blocks, and scan output ports.
def loads(net):
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        found += [("port", bterm) for bterm in current.getBTerms() if bterm.getName().startswith("scan_out[")]
        for term in current.getITerms():
            if not term.isInputSignal():
                continue
            master = term.getInst().getMaster()
            pin = term.getMTerm().getName()
            if master.isBlock() and pin.startswith("scan_in["):
                found.append(("block", term))
            elif pin == "SI" and not master.isBlock():
                found.append(("flop", term))
            elif is_repeater(master):
                output = next(other for other in term.getInst().getITerms() if other.isOutputSignal())
                if output.getNet() is not None:
                    pending.append(output.getNet())
    return found


def output_net(inst):
    for term in inst.getITerms():
        if term.isOutputSignal():
            return term.getNet()
    return None


# Each chain runs from scan_in[i] to scan_out[i]. A chain through a hardened block takes that block's
# chain of the same scan_in bit with its length.
def trace(block, block_lengths):
    inputs = scan_ports(block, "scan_in")
    outputs = scan_ports(block, "scan_out")
    if not inputs or sorted(inputs) != sorted(outputs):
        raise RuntimeError(f"{len(inputs)} scan_in and {len(outputs)} scan_out ports")
    lengths = {}
    problems = []
    chained = set()
    for index in sorted(inputs):
        net = inputs[index].getNet()
        length = 0
        finish = None
        while net is not None and finish is None:
            found = loads(net)
            if len(found) != 1:
                problems.append(f"chain {index} has {len(found)} scan loads after {length} flops")
                break
            kind, term = found[0]
            if kind == "port":
                finish = term
            elif kind == "flop":
                inst = term.getInst()
                if inst.getName() in chained:
                    problems.append(f"chain {index} meets {inst.getName()} a second time")
                    break
                chained.add(inst.getName())
                length += 1
                net = output_net(inst)
            else:
                inst = term.getInst()
                bit = term.getMTerm().getName()
                if (inst.getName(), bit) in chained:
                    problems.append(f"chain {index} enters {inst.getName()}/{bit} a second time")
                    break
                chained.add((inst.getName(), bit))
                master = inst.getMaster().getName()
                if master not in block_lengths:
                    raise RuntimeError(f"no database given for {master}")
                chain = int(re.search(r"\d+", bit)[0])
                length += block_lengths[master][chain]
                net = inst.findITerm(bit.replace("scan_in", "scan_out")).getNet()
        if finish is None:
            problems.append(f"chain {index} does not reach a scan output")
        elif finish.getName() != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {finish.getName()}")
        lengths[index] = length

    loose = [inst.getName() for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.getMaster().findMTerm("SI") is not None
             and inst.getName() not in chained]
    if loose:
        problems.append(f"{len(loose)} scan flops are on no chain, for example {loose[0]}")
    return lengths, problems


def measure():
    block_lengths = {}
    for path in BLOCK_DATABASES:
        inner = read_block(path)
        lengths, problems = trace(inner, {})
        if problems:
            raise RuntimeError(f"{inner.getName()}: {problems[0]}")
        block_lengths[inner.getName()] = lengths

    block = read_block(DATABASE)
    lengths, problems = trace(block, block_lengths)
    for problem in problems:
        print(f"  {problem}")
    longest = max(lengths, key=lengths.get)
    figure = f"{lengths[longest]} flops (chain {longest} of {len(lengths)}, {sum(lengths.values())} flops in all)"
    if problems:
        figure += f", {len(problems)} faults"
    return not problems and lengths[longest] <= LIMIT, figure


judge(f"{LEVEL}_scan_chains", f"at most {LIMIT} flops a chain, each from scan_in to its scan_out", measure)
