import json
import os
import re
import subprocess
import sys
import tomllib

NET_LINE = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)\s*$")
FIGURE_LINE = re.compile(r"^FIGURE (\S+) (\S+)$")
BENCH = "vpe_top_tb/dut"
STREAM_VALIDS = [BENCH + "/ds_in_valid", BENCH + "/us_in_valid"]
MACRO_PINS = {"ce_in", "we_in", "addr_in[0]", "clk"}
MACRO_ADDRESS_BITS = {"fakeram_256x128": 8, "fakeram7_2048x39": 11}
MACRO_COUNTS = {"fakeram_256x128": 16, "fakeram7_2048x39": 2}


def bench_files():
    design = json.load(open("designs/vpe_top.json"))
    config = tomllib.load(open("signoff/vpe_top.toml", "rb"))
    models = [path for macro in config.get("macro", []) for path in macro.get("model", [])]
    # the memory models import the bench package, so they follow it
    return design["files"] + design["bench"]["files"] + models


# saif files

def read_saif(path):
    # Net names keep their escapes. Verilator escapes the bit index of a vector, counted from 0 at its
    # least significant bit whatever the declared range, and leaves the declared index of an unpacked
    # array element bare (d[1]\[5\] is bit 5 of element 1).
    nets = {}
    stack = []
    duration = None
    with open(path) as file:
        for line in file:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                stack.append(text.split(None, 1)[1].replace("\\", ""))
            elif text == "(NET":
                stack.append(None)
            elif text == ")":
                if stack:
                    stack.pop()
            elif text.startswith("(DURATION "):
                duration = int(text.split()[1].rstrip(")"))
            elif stack and stack[-1] is None:
                match = NET_LINE.match(line)
                if not match:
                    raise RuntimeError(f"{path}: unread line {text}")
                scope = "/".join(name for name in stack if name)
                nets[scope + "/" + match.group(1)] = (int(match.group(3)), int(match.group(4)))
    if duration is None or stack:
        raise RuntimeError(f"{path}: incomplete file")
    return duration, nets


def write_saif(path, duration, nets):
    tree = {}
    for key, value in nets.items():
        *scopes, name = key.split("/")
        node = tree
        for scope in scopes:
            node = node.setdefault(scope, {})
        node.setdefault(None, []).append((name, value))

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )", "(TIMESCALE 1ps)",
             f"(DURATION {duration})"]

    def emit(node, depth):
        indent = " " * depth
        if None in node:
            lines.append(indent + "(NET")
            for name, (high, toggles) in node[None]:
                lines.append(f"{indent} ({name} (T0 {duration - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0)"
                             f" (TC {toggles}))")
            lines.append(indent + ")")
        for scope, child in node.items():
            if scope is None:
                continue
            lines.append(f"{indent}(INSTANCE {scope}")
            emit(child, depth + 1)
            lines.append(indent + ")")

    emit(tree, 1)
    lines.append(")")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


# bench runs

def run_bench(simulator, test, saif, until_ps, log):
    command = [simulator, f"+test={test}", f"+saif={saif}"]
    if until_ps is not None:
        command.append(f"+saif_until_ns={until_ps / 1000.0:.3f}")
    with open(log, "w") as file:
        result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0:
        raise RuntimeError(f"{' '.join(command)} exited with {result.returncode}")
    return open(log).read().splitlines()


def figures(lines):
    values = {}
    for line in lines:
        match = FIGURE_LINE.match(line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def same_run(cut_lines, full_lines, log):
    # A cut run must print what the full run printed up to the cut, or the runs differ.
    printed = [line for line in cut_lines if not line.startswith("SAIF stopped")]
    if full_lines[:len(printed)] != printed:
        raise RuntimeError(f"{log} differs from the full run before its cut")


def stream_toggles(simulator, test, folder, until_ps, full_lines):
    saif = os.path.join(folder, "probe.saif")
    log = os.path.join(folder, "probe.log")
    same_run(run_bench(simulator, test, saif, until_ps, log), full_lines, log)
    nets = read_saif(saif)[1]
    os.remove(saif)
    return sum(nets[name][1] for name in STREAM_VALIDS)


def first_burst(simulator, test, folder, start_ps, end_ps, full_lines):
    # first stream input after start_ps, to 10 ns
    before = stream_toggles(simulator, test, folder, start_ps, full_lines)
    if stream_toggles(simulator, test, folder, end_ps, full_lines) == before:
        raise RuntimeError("no stream input in the bench's window")
    low, high = start_ps, end_ps
    while high - low > 10000:
        middle = (low + high) // 2
        if stream_toggles(simulator, test, folder, middle, full_lines) > before:
            high = middle
        else:
            low = middle
    return low


def run_test(simulator, test, out):
    folder = os.path.join(out, test)
    os.makedirs(folder, exist_ok=True)
    full_lines = run_bench(simulator, test, os.path.join(folder, "full.saif"), None, os.path.join(folder, "full.log"))
    if "BENCH PASS" not in full_lines:
        raise RuntimeError(f"test={test} did not pass, see {folder}/full.log")
    values = figures(full_lines)

    # The whole run, from time 0 as signoff takes it, for a figure comparable with signoff's own.
    if test == "workload":
        duration, nets = read_saif(os.path.join(folder, "full.saif"))
        whole = {key: value for key, value in nets.items() if key.startswith("vpe_top_tb/")}
        os.makedirs(os.path.join(out, test + "-run"), exist_ok=True)
        write_saif(os.path.join(out, test + "-run", "window.saif"), duration, whole)
        json.dump({"test": test, "window_ns": [0.0, duration / 1000], "signals": len(whole)},
                  open(os.path.join(out, test + "-run", "window.json"), "w"), indent=1)

    if "window_start_ns" not in values or "window_end_ns" not in values:
        raise RuntimeError(f"test={test} printed no window")
    bench_start = round(float(values["window_start_ns"]) * 1000)
    end = round(float(values["window_end_ns"]) * 1000)

    # The workload's window opens while two reports are loaded with tracking off and the lanes stopped,
    # so full load is counted from the first burst vector on.
    start = bench_start
    if test == "workload":
        start = first_burst(simulator, test, folder, bench_start, end, full_lines)

    cuts = {}
    for name, time in (("start", start), ("end", end)):
        saif = os.path.join(folder, f"{name}.saif")
        log = os.path.join(folder, f"{name}.log")
        same_run(run_bench(simulator, test, saif, time, log), full_lines, log)
        cuts[name] = read_saif(saif)[1]
        os.remove(saif)
    if cuts["start"].keys() != cuts["end"].keys():
        raise RuntimeError(f"test={test}: the two cuts trace different signals")

    window = {}
    for key, (high, toggles) in cuts["end"].items():
        if not key.startswith("vpe_top_tb/"):
            continue
        high_before, toggles_before = cuts["start"][key]
        window[key] = (high - high_before, toggles - toggles_before)
    write_saif(os.path.join(folder, "window.saif"), end - start, window)
    summary = {"test": test, "bench_window_ns": [bench_start / 1000, end / 1000],
               "window_ns": [start / 1000, end / 1000], "signals": len(window)}
    json.dump(summary, open(os.path.join(folder, "window.json"), "w"), indent=1)
    print(f"test={test}: window {start / 1000:.1f} to {end / 1000:.1f} ns, {len(window)} bits")


# netlist annotation

SAIF_NET = re.compile(r"^(.*?)((?:\[\d+\])*)(?:\\\[(\d+)\\\])?$")
NETLIST_NET = re.compile(r"^(.*?)((?:\[\d+\])*)$")


def register_bits(nets, prefix):
    registers = {}
    for key, value in nets.items():
        if not key.startswith(prefix):
            continue
        match = SAIF_NET.match(key[len(prefix):])
        base, elements, bit = match.groups()
        element = tuple(int(index) for index in re.findall(r"\d+", elements))
        registers.setdefault(base, {}).setdefault(element, {})[None if bit is None else int(bit)] = value
    return registers


def netlist_register(name):
    name = name.replace("\\", "")
    if not name.endswith("_reg"):
        return None, None
    base, indices = NETLIST_NET.match(name[:-4]).groups()
    return base.replace(".", "/"), [int(index) for index in re.findall(r"\d+", indices)]


def find_bit(register, indices, top_index):
    # Synthesis names bits by their declared index, so a vector declared [9:1] is offset by its highest
    # index in the netlist. It merges an unpacked array into one word, so an array bit is found by its
    # position, with the lowest element in the low bits.
    elements = sorted(register)
    width = max(len(bits) for bits in register.values())
    if len(indices) == 2 and (indices[0],) in register and indices[1] < width:
        return register[(indices[0],)].get(indices[1]), "exact"
    if elements == [()]:
        bits = register[()]
        if not indices:
            return bits.get(None), "exact"
        if len(indices) != 1:
            return None, None
        offset = max(0, top_index - (width - 1))
        return bits.get(indices[0] - offset), "exact" if offset == 0 else "offset"
    if len(indices) == 1:
        position = indices[0]
    elif len(indices) == 2:
        position = indices[0] * width + indices[1]
    else:
        return None, None
    if position >= len(elements) * width:
        return None, None
    bits = register[elements[position // width]]
    bit = position % width
    value = bits.get(None) if width == 1 and None in bits else bits.get(bit)
    return value, "array"


def map_sources(sources_file, window_dir, scope, clocks, out_file):
    # A source is a flop output (Q, or QN with the inverse) or a macro's or block's output port.
    duration, nets = read_saif(os.path.join(window_dir, "window.saif"))
    prefix = scope.rstrip("/") + "/"
    registers = register_bits(nets, prefix)
    sources = [line.split() for line in open(sources_file) if line.strip()]
    top_index = {}
    for instance, pin, mode in sources:
        base, indices = netlist_register(instance)
        if mode != "port" and base is not None and len(indices) == 1:
            top_index[base] = max(top_index.get(base, 0), indices[0])

    counts = {"flops": 0, "exact": 0, "offset": 0, "array": 0, "ports": 0, "ports_found": 0}
    missed = []
    lines = []
    for instance, pin, mode in sources:
        if mode == "port":
            counts["ports"] += 1
            base, indices = NETLIST_NET.match(pin).groups()
            base = instance.replace("\\", "").replace(".", "/") + "/" + base
            indices = [int(index) for index in re.findall(r"\d+", indices)]
            value, rule = None, None
            if base in registers:
                value, rule = find_bit(registers[base], indices, 0)
            if value is not None:
                counts["ports_found"] += 1
        else:
            counts["flops"] += 1
            base, indices = netlist_register(instance)
            value, rule = None, None
            if base in registers:
                value, rule = find_bit(registers[base], indices, top_index.get(base, 0))
            if value is not None:
                counts[rule] += 1
        if value is None:
            missed.append(f"{instance}/{pin}")
            continue
        high, toggles = value
        duty = high / duration
        if mode == "QN":
            duty = 1.0 - duty
        # density in transitions per second
        lines.append(f"{instance}/{pin} {toggles / (duration * 1e-12):.6e} {duty:.6f}")
    with open(out_file, "w") as file:
        file.write("\n".join(lines) + "\n")
    with open(out_file + ".missed", "w") as file:
        file.write("\n".join(missed) + "\n")

    # clock ports, in transitions per second
    rates = []
    for clock in clocks.split(","):
        toggles = nets.get(prefix + clock, (0, None))[1]
        if toggles is None:
            raise RuntimeError(f"no clock {clock} under {scope}")
        rates.append(f"{toggles / (duration * 1e-12):.6e}")
    matched = counts["exact"] + counts["offset"] + counts["array"]
    print(matched, counts["flops"], counts["exact"], counts["offset"], counts["array"], counts["ports_found"],
          counts["ports"], *rates)


# sram enables

def sram_idle(out):
    name = "sram-idle"
    try:
        summary = json.load(open(os.path.join(out, "idle", "window.json")))
        duration, nets = read_saif(os.path.join(out, "idle", "window.saif"))
    except (OSError, RuntimeError, ValueError) as error:
        print(f"CHECK {name} FAIL cannot run: {error}")
        return 1

    # macros are told by their pins, and their kind by the width of the address
    macros = {}
    for key in nets:
        instance, pin = key.rsplit("/", 1)
        macros.setdefault(instance, set()).add(pin.replace("\\", ""))
    found = {kind: [] for kind in MACRO_COUNTS}
    for instance, pins in macros.items():
        if not MACRO_PINS <= pins:
            continue
        width = sum(1 for pin in pins if pin.startswith("addr_in["))
        for kind, bits in MACRO_ADDRESS_BITS.items():
            if width == bits:
                found[kind].append(instance)
    counts = {kind: len(instances) for kind, instances in found.items()}
    if counts != MACRO_COUNTS:
        print(f"CHECK {name} FAIL {counts} SRAMs found in the idle run, expected {MACRO_COUNTS}")
        return 1

    enabled = []
    for kind, instances in sorted(found.items()):
        for instance in sorted(instances):
            high, toggles = nets[instance + "/ce_in"]
            if high > 0 or toggles > 0:
                enabled.append(f"{instance} ({high / 1000:.1f} ns high, {toggles} edges)")
    start, end = summary["window_ns"]
    total = sum(counts.values())
    figure = f"{len(enabled)} of {total} SRAMs enabled over {start:.1f} to {end:.1f} ns of test={summary['test']}"
    for line in enabled:
        print(f"  enabled: {line}")
    if enabled:
        print(f"CHECK {name} FAIL {figure} (none allowed)")
        return 1
    print(f"CHECK {name} PASS {figure} (none allowed)")
    return 0


def main():
    command = sys.argv[1] if len(sys.argv) > 1 else ""
    try:
        if command == "files":
            print(" ".join(bench_files()))
            return 0
        if command == "run" and len(sys.argv) == 5:
            run_test(sys.argv[2], sys.argv[3], sys.argv[4])
            return 0
        if command == "sources" and len(sys.argv) == 7:
            map_sources(*sys.argv[2:7])
            return 0
        if command == "sram-idle" and len(sys.argv) == 3:
            return sram_idle(sys.argv[2])
    except (OSError, RuntimeError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
        print(f"activity.py {command}: {error}", file=sys.stderr)
        return 1
    print("usage: activity.py files | run SIMULATOR TEST OUT | sources SOURCES WINDOW SCOPE CLOCKS OUT | sram-idle OUT",
          file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main())
