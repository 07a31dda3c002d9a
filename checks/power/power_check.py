import csv
import json
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import activity

LANES = [f"u_lane{index}" for index in range(4)]
TESTS = ["workload", "showtime", "idle"]
RATIO_LIMITS = {"idle": 0.15, "showtime": 0.35}
MIN_FLOPS_ANNOTATED = 0.95
IR_LIMIT_PCT = 3.0

# the limit's shares at 1.25 times full load, reported beside the verdict
IR_SHARE_PCT = {"top": 1.8 * 1.25, "lane": 0.6 * 1.25}

# macro power from the specification, in W, accessed and deselected
MACRO_POWER = {"fakeram_256x128": (3.0e-3, 0.2e-3), "fakeram7_2048x39": (4.0e-3, 0.3e-3)}


class CannotRun(Exception):
    pass


def load_json(path):
    try:
        return json.load(open(path))
    except (OSError, ValueError) as error:
        raise CannotRun(f"{path}: {error}")


def run_names(level, test):
    if level == "vpe_top":
        return [(test, "vpe_top_tb/dut")]
    return [(f"{test}_{lane}", f"vpe_top_tb/dut/{lane}") for lane in LANES]


def standard_cell_power(folder, name):
    report = load_json(os.path.join(folder, f"{name}.power.json"))
    summary = load_json(os.path.join(folder, f"{name}.json"))
    try:
        power = report["Total"]["total"] - report["Macro"]["total"] - report["Pad"]["total"]
    except (KeyError, TypeError):
        raise CannotRun(f"{folder}/{name}.power.json has no Total, Macro or Pad group")
    if summary["flops"] == 0 or summary["flops_matched"] < MIN_FLOPS_ANNOTATED * summary["flops"]:
        raise CannotRun(f"{folder}/{name}: only {summary['flops_matched']} of {summary['flops']} flops annotated")
    counts = {}
    try:
        lines = open(os.path.join(folder, f"{name}.annotation.txt")).read().splitlines()
    except OSError as error:
        raise CannotRun(str(error))
    for line in lines:
        fields = line.split()
        if len(fields) == 2 and fields[1].isdigit():
            counts[fields[0]] = int(fields[1])
    if "unannotated" not in counts:
        raise CannotRun(f"{folder}/{name}.annotation.txt has no count of unannotated pins")
    summary["pins_annotated"] = sum(value for key, value in counts.items() if key != "unannotated")
    summary["pins"] = sum(counts.values())
    return power, summary


# power ratios

def ratios(out):
    name = "power-ratios"
    try:
        totals = {}
        lines = []
        for test in TESTS + ["workload-run"]:
            total = 0.0
            for level in ["vpe_top", "vpe_lane"]:
                for run, scope in run_names(level, test):
                    power, summary = standard_cell_power(os.path.join(out, level), run)
                    total += power
                    lines.append(f"  {test:12} {scope:26} {power * 1e3:8.3f} mW  flops {summary['flops_matched']}/"
                                 f"{summary['flops']}  macro outputs {summary['macro_outputs_matched']}/"
                                 f"{summary['macro_outputs']}  pins set {summary['pins_annotated']}/{summary['pins']}"
                                 f"  clocks {summary['clocks']}  {summary['parasitics']}")
            window = load_json(os.path.join(out, "activity", test, "window.json"))["window_ns"]
            lines.append(f"  {test:12} {'engine':26} {total * 1e3:8.3f} mW over {window[0]:.1f} to {window[1]:.1f} ns")
            totals[test] = total
            if test == "workload-run":
                macros = sum(load_json(os.path.join(out, level, f"{run}.power.json"))["Macro"]["total"]
                             for level in ["vpe_top", "vpe_lane"] for run, _ in run_names(level, test))
                lines.append(f"  {test:12} {'engine with macros':26} {(total + macros) * 1e3:8.3f} mW, macros by"
                             f" their Liberty as signoff counts them")
    except CannotRun as error:
        print(f"CHECK {name} FAIL cannot run: {error}")
        return 1

    print("\n".join(lines))
    full = totals["workload"]
    if full <= 0:
        print(f"CHECK {name} FAIL full-load power is {full} W")
        return 1
    figures = []
    failed = False
    for test, limit in RATIO_LIMITS.items():
        ratio = totals[test] / full
        failed |= ratio > limit
        figures.append(f"{test} {100 * ratio:.1f}% ({100 * limit:.0f}%)")
    verdict = "FAIL" if failed else "PASS"
    print(f"CHECK {name} {verdict} {', '.join(figures)} of full load {full * 1e3:.2f} mW, standard cells at TT;"
          f" whole workload run {totals['workload-run'] * 1e3:.2f} mW")
    return 1 if failed else 0


def ratios_fault(out, target):
    import shutil
    shutil.rmtree(target, ignore_errors=True)
    for test in TESTS + ["workload-run"]:
        os.makedirs(os.path.join(target, "activity", test))
        source = "workload" if test == "idle" else test
        shutil.copy(os.path.join(out, "activity", source, "window.json"), os.path.join(target, "activity", test))
    for level in ["vpe_top", "vpe_lane"]:
        os.makedirs(os.path.join(target, level))
        for test in TESTS + ["workload-run"]:
            source = "workload" if test == "idle" else test
            for (run, _), (source_run, _) in zip(run_names(level, test), run_names(level, source)):
                for suffix in [".json", ".power.json", ".annotation.txt"]:
                    shutil.copy(os.path.join(out, level, source_run + suffix), os.path.join(target, level, run + suffix))


# ir drop inputs

def macro_map(out, level, scope, target):
    # A macro draws its accessed power for the share of the window its enable is high.
    duration, nets = activity.read_saif(os.path.join(out, "activity", "workload", "window.saif"))
    sources = os.path.join(out, level, "sources.txt")
    instances = sorted({line.split()[0] for line in open(sources) if line.split()[2:] == ["port"]})
    lines = []
    for instance in instances:
        path = scope + "/" + instance.replace("\\", "").replace(".", "/")
        kind = None
        for macro, bits in activity.MACRO_ADDRESS_BITS.items():
            if sum(1 for key in nets if key.startswith(path + "/addr_in\\[")) == bits:
                kind = macro
        if kind is None:
            continue
        high = nets[path + "/ce_in"][0]
        duty = high / duration
        accessed, deselected = MACRO_POWER[kind]
        lines.append(f"{instance} {duty * accessed + (1 - duty) * deselected:.6e}")
    with open(target, "w") as file:
        file.write("\n".join(lines) + "\n")
    return len(lines)


def map_total(path):
    return sum(float(line.split(" ")[1]) for line in open(path) if line.strip())


def ir_inputs(out):
    folder = os.path.join(out, "ir")
    os.makedirs(folder, exist_ok=True)
    lane_power = {}
    for lane in LANES:
        count = macro_map(out, "vpe_lane", f"vpe_top_tb/dut/{lane}", os.path.join(folder, f"{lane}.macros"))
        if count != 4:
            raise CannotRun(f"{count} coefficient banks found in {lane}, expected 4")
        lane_power[lane] = (map_total(os.path.join(out, "vpe_lane", f"workload_{lane}.instances.tsv"))
                            + map_total(os.path.join(folder, f"{lane}.macros")))
    count = macro_map(out, "vpe_top", "vpe_top_tb/dut", os.path.join(folder, "top.macros"))
    if count != 2:
        raise CannotRun(f"{count} error-buffer SRAMs found in the top, expected 2")
    with open(os.path.join(folder, "top.lanes"), "w") as file:
        for lane in LANES:
            file.write(f"{lane} {lane_power[lane]:.6e}\n")
    for lane in LANES:
        print(f"{lane} {lane_power[lane] * 1e3:.3f} mW")


# ir drop verdict

def worst_drop(voltage_file, supply, ground):
    if not os.path.exists(voltage_file):
        raise CannotRun(f"no {voltage_file}, see {os.path.dirname(voltage_file)}.log")
    worst = {}
    with open(voltage_file) as file:
        for row in csv.DictReader(file):
            voltage = float(row["Voltage"])
            drop = voltage if ground else supply - voltage
            instance = row["Instance"]
            worst[instance] = max(worst.get(instance, 0.0), drop)
    if not worst:
        raise CannotRun(f"{voltage_file} is empty")
    return worst


def ir_verdict(out, supply):
    name = "ir-drop"
    try:
        folder = os.path.join(out, "ir")
        lines = []
        figures = []
        failed = False
        for net in ["VDD", "VSS"]:
            ground = net == "VSS"
            top = worst_drop(os.path.join(folder, "top", f"{net}.voltage.csv"), supply, ground)
            worst_total = max(top.values())
            where = "top"
            lane_drops = []
            for lane in LANES:
                if lane not in top:
                    raise CannotRun(f"no {net} terminal of {lane} in the top's analysis")
                inside = max(worst_drop(os.path.join(folder, lane, f"{net}.voltage.csv"), supply, ground).values())
                lane_drops.append(inside)
                total = top[lane] + inside
                lines.append(f"  {net} {lane}: top grid {1e3 * top[lane]:.2f} mV at its pins, own grid {1e3 * inside:.2f} mV,"
                             f" together {1e3 * total:.2f} mV")
                if total > worst_total:
                    worst_total, where = total, lane
            percent = 100 * worst_total / supply
            failed |= percent > IR_LIMIT_PCT
            own = max(lane_drops)
            lines.append(f"  {net} top grid alone {100 * max(top.values()) / supply:.2f}% (share {IR_SHARE_PCT['top']:.2f}%),"
                         f" worst lane grid {100 * own / supply:.2f}% (share {IR_SHARE_PCT['lane']:.2f}%)")
            figures.append(f"{net} {percent:.2f}% ({1e3 * worst_total:.2f} mV, {where})")
    except (CannotRun, OSError, KeyError, ValueError) as error:
        print(f"CHECK {name} FAIL cannot run: {error}")
        return 1
    print("\n".join(lines))
    verdict = "FAIL" if failed else "PASS"
    print(f"CHECK {name} {verdict} {', '.join(figures)} at 1.25 times full load ({IR_LIMIT_PCT:.0f}% per rail)")
    return 1 if failed else 0


def main():
    command = sys.argv[1] if len(sys.argv) > 1 else ""
    if command == "ratios" and len(sys.argv) == 3:
        return ratios(sys.argv[2])
    if command == "ratios-fault" and len(sys.argv) == 4:
        try:
            ratios_fault(sys.argv[2], sys.argv[3])
        except OSError as error:
            print(f"power_check.py ratios-fault: {error}", file=sys.stderr)
            return 1
        return 0
    if command == "ir-inputs" and len(sys.argv) == 3:
        try:
            ir_inputs(sys.argv[2])
        except (CannotRun, OSError, KeyError, ValueError) as error:
            print(f"power_check.py ir-inputs: {error}", file=sys.stderr)
            return 1
        return 0
    if command == "ir" and len(sys.argv) == 4:
        return ir_verdict(sys.argv[2], float(sys.argv[3]))
    print("usage: power_check.py ratios OUT | ratios-fault OUT TARGET | ir-inputs OUT | ir OUT SUPPLY", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main())
