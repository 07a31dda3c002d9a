import os
import sys

import odb


def judge(name, limit, measure):
    try:
        passed, figure = measure()
    except Exception as error:
        print(f"CHECK {name} FAIL none ({limit}) cannot run: {error}")
        sys.exit(2)
    print(f"CHECK {name} {'PASS' if passed else 'FAIL'} {figure} ({limit})")
    sys.exit(0 if passed else 1)


def read_block(path):
    # read_db aborts on a missing file before the CHECK line is printed
    if not os.path.isfile(path):
        raise RuntimeError(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_physical(master):
    kind = master.getType()
    return kind in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL") or kind.startswith("ENDCAP")


def is_repeater(master):
    inputs = [term for term in master.getMTerms() if term.getIoType() == "INPUT" and term.getSigType() == "SIGNAL"]
    outputs = [term for term in master.getMTerms() if term.getIoType() == "OUTPUT" and term.getSigType() == "SIGNAL"]
    return not master.isBlock() and len(inputs) == 1 and len(outputs) == 1


def is_flop(master):
    return master.getName().startswith(("DFF", "SDF", "ASYNC_DFF"))


def is_clock_gate(master):
    return master.getName().startswith("ICG")


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


# The cell that sources a clock pin, seen through the tree's buffers and inverters: an ICG, a port or
# something else.
def clock_source(term):
    net = term.getNet()
    for _ in range(200):
        if net is None:
            return ("open", None)
        source = driver(net)
        if source is None:
            ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            return ("port", ports[0]) if ports else ("open", None)
        master = source.getInst().getMaster()
        if is_clock_gate(master):
            return ("gate", source.getInst())
        if not is_repeater(master):
            return ("other", source.getInst())
        net = next(pin for pin in source.getInst().getITerms() if pin.isInputSignal()).getNet()
    return ("loop", None)
