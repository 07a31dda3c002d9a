#!/usr/bin/env python3
import argparse
import random
import re
import sys
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "vpe_pkg.sv"

ROWS = 4
CMUL_LATENCY = 2
FIRST_ISSUE = 3
LONG_RUN = 1000

# The second request beat is on the bus one cycle after the first and is
# registered in the lane one cycle later, so s is two cycles after the first beat.
REQUEST_LEAD = 2


def package_constants(path):
    text = path.read_text()
    values = {}
    for name, value in re.findall(r"parameter\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text):
        values[name] = int(value)
    for name in ("MAC_CELLS", "MAC_LATENCY", "RECIP_LATENCY", "UPDATE_CONTEXTS"):
        if name not in values:
            raise ValueError(f"{path}: no integer parameter {name}")
    return values


class Schedule:
    def __init__(self, name, cells, passes, write, bound):
        self.name = name
        self.cells = cells
        self.passes = passes
        self.cycles_per_row = ROWS // cells
        self.spacing = 48 // cells
        self.write = write
        self.bound = bound

    def row_issues(self, index, row):
        start = self.passes[index] + row * self.cycles_per_row
        return list(range(start, start + self.cycles_per_row))

    def slots(self):
        result = []
        for index in range(len(self.passes)):
            for row in range(ROWS):
                for cycle in self.row_issues(index, row):
                    result.append((cycle, index + 1, row))
        return result

    def last_issue(self, index):
        return self.row_issues(index, ROWS - 1)[-1]

    def describe(self):
        ranges = []
        for index in range(len(self.passes)):
            ranges.append(f"pass {index + 1} s+{self.passes[index]}..s+{self.last_issue(index)}")
        return ", ".join(ranges) + f", write s+{self.write}"


# The bank write takes the last pass-3 row one cycle after its product, which
# leaves a stage for the subtraction and saturation.
def derived_write(cells, passes, constants):
    last = passes[2] + ROWS * (ROWS // cells) - 1
    return last + constants["MAC_LATENCY"] + 1


def check_residues(schedule, constants):
    count = {}
    for cycle, _, _ in schedule.slots():
        residue = cycle % schedule.spacing
        count[residue] = count.get(residue, 0) + 1
    twice = sorted(residue for residue, number in count.items() if number > 1)
    never = sorted(residue for residue in range(schedule.spacing) if residue not in count)
    detail = f"{len(schedule.slots())} slots over {schedule.spacing} residues"
    if twice or never:
        return False, detail + f", twice {twice}, never {never}"
    return True, detail + ", each once"


def check_long_run(schedule, constants):
    owner = {}
    collisions = []
    for number in range(LONG_RUN):
        start = number * schedule.spacing
        for cycle, index, row in schedule.slots():
            slot = start + cycle
            if slot in owner:
                collisions.append((slot, owner[slot], (number, index, row)))
            else:
                owner[slot] = (number, index, row)
    if collisions:
        slot, first, second = collisions[0]
        return False, (f"{len(collisions)} slots wanted twice, first at cycle {slot} "
                       f"(update {first[0]} pass {first[1]} row {first[2]}, "
                       f"update {second[0]} pass {second[1]} row {second[2]})")
    busy = [slot for slot in range(schedule.spacing * 3, schedule.spacing * (LONG_RUN - 2))
            if slot in owner]
    steady = len(busy) / (schedule.spacing * (LONG_RUN - 5))
    return True, f"{LONG_RUN} updates {schedule.spacing} cycles apart, array use {steady:.0%} in steady state"


def check_contexts(schedule, constants):
    limit = constants["UPDATE_CONTEXTS"]
    changes = {}
    for number in range(LONG_RUN):
        start = number * schedule.spacing
        changes[start] = changes.get(start, 0) + 1
        changes[start + schedule.write + 1] = changes.get(start + schedule.write + 1, 0) - 1
    level = 0
    peak = 0
    for cycle in sorted(changes):
        level += changes[cycle]
        peak = max(peak, level)
    return peak <= limit, f"at most {peak} in flight, {limit} contexts"


def check_dependencies(schedule, constants):
    mac = constants["MAC_LATENCY"]
    faults = []

    if min(schedule.passes[0], schedule.passes[1]) < FIRST_ISSUE:
        faults.append(f"pass issued before the rows are captured at s+{FIRST_ISSUE - 1}")

    d_ready = schedule.last_issue(0) + mac + 1
    q_ready = d_ready + constants["RECIP_LATENCY"]
    for row in range(ROWS):
        scale_ready = q_ready + CMUL_LATENCY + row
        issue = schedule.row_issues(2, row)[0]
        if issue < scale_ready:
            faults.append(f"pass 3 row {row} at s+{issue} before s_{row} at s+{scale_ready}")

    z_ready = schedule.last_issue(1) + mac + 1
    if schedule.passes[2] < z_ready:
        faults.append(f"pass 3 at s+{schedule.passes[2]} before z at s+{z_ready}")

    rows_ready = schedule.last_issue(2) + mac + 1
    if schedule.write < rows_ready:
        faults.append(f"write at s+{schedule.write} before the last row is subtracted at s+{rows_ready}")

    detail = f"d at s+{d_ready}, 1/d at s+{q_ready}, s_0 at s+{q_ready + CMUL_LATENCY}, rows ready s+{rows_ready}"
    if faults:
        return False, detail + ", " + "; ".join(faults)
    return True, detail


def check_latency(schedule, constants):
    latency = REQUEST_LEAD + schedule.write
    return latency <= schedule.bound, f"{latency} cycles from the first request beat, bound {schedule.bound}"


def colliding_gaps(schedule):
    own = {cycle for cycle, _, _ in schedule.slots()}
    reach = max(own) - min(own) + 1
    gaps = []
    for gap in range(schedule.spacing, reach):
        if own & {cycle + gap for cycle in own}:
            gaps.append(gap)
    return gaps, reach


def check_gaps(schedule, constants):
    gaps, reach = colliding_gaps(schedule)
    allowed = [gap for gap in range(schedule.spacing, reach) if gap not in gaps]
    rule = f"starts at least {reach} cycles apart"
    if allowed:
        rule = f"starts {format_ranges(allowed)} or at least {reach} cycles apart"

    generator = random.Random(1)
    start = 0
    owner = set()
    for _ in range(LONG_RUN):
        for cycle, _, _ in schedule.slots():
            if start + cycle in owner:
                return False, f"{rule} collide at cycle {start + cycle}"
            owner.add(start + cycle)
        start += generator.choice(allowed + [reach + generator.randrange(8)])
    return True, f"{rule} never collide, {format_ranges(gaps) if gaps else 'no others'} apart do"


def format_ranges(values):
    parts = []
    low = values[0]
    high = values[0]
    for value in values[1:] + [None]:
        if value is not None and value == high + 1:
            high = value
            continue
        parts.append(str(low) if low == high else f"{low} to {high}")
        if value is not None:
            low = value
            high = value
    return ", ".join(parts)


CHECKS = [
    ("residues", check_residues),
    ("long run", check_long_run),
    ("contexts", check_contexts),
    ("dependencies", check_dependencies),
    ("latency", check_latency),
    ("start gaps", check_gaps),
]


def run(schedule, constants, expect):
    print(f"{schedule.name}: C = {schedule.cells}, {schedule.describe()}")
    results = {}
    for name, check in CHECKS:
        passed, detail = check(schedule, constants)
        results[name] = passed
        print(f"  {'ok  ' if passed else 'fail'} {name}: {detail}")

    if expect is None:
        good = all(results.values())
        print(f"  {'PASS' if good else 'FAIL'} accepted schedule")
    else:
        good = not results[expect]
        verdict = "PASS" if good else "FAIL"
        print(f"  {verdict} rejected schedule, {expect} check {'fails' if good else 'does not fail'}")
    return good


def slot_table(schedule):
    print(f"{schedule.name}: issue slots modulo {schedule.spacing}, update started at s")
    owners = {}
    for cycle, index, row in schedule.slots():
        owners[cycle % schedule.spacing] = (cycle, index, row)
    for residue in range(schedule.spacing):
        cycle, index, row = owners[residue]
        earlier = cycle // schedule.spacing
        source = "s" if earlier == 0 else f"s-{earlier * schedule.spacing}"
        print(f"  s+{residue:<3d} pass {index} row {row} of the update started at {source}")


def offsets(text):
    values = [int(value) for value in text.split(",")]
    if len(values) not in (3, 4):
        raise argparse.ArgumentTypeError("expected P1,P2,P3 or P1,P2,P3,WRITE")
    return values


def make_schedule(name, cells, values, bound, constants):
    passes = values[:3]
    write = values[3] if len(values) == 4 else derived_write(cells, passes, constants)
    return Schedule(name, cells, passes, write, bound)


def main():
    parser = argparse.ArgumentParser(description="Issue-slot schedule of the lane's update engine.")
    parser.add_argument("--c4", type=offsets, default=[3, 7, 23],
                        help="accepted schedule for C = 4 as P1,P2,P3[,WRITE] offsets from s")
    parser.add_argument("--c2", type=offsets, default=[3, 19, 35],
                        help="accepted schedule for C = 2 as P1,P2,P3[,WRITE] offsets from s")
    parser.add_argument("--contexts", type=int, help="update contexts instead of the package's")
    parser.add_argument("--table", action="store_true", help="print the slot table of the C = 4 schedule")
    arguments = parser.parse_args()

    try:
        constants = package_constants(PACKAGE)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the package: {error}")
        return 1
    if arguments.contexts is not None:
        constants["UPDATE_CONTEXTS"] = arguments.contexts

    accepted_c4 = make_schedule("accepted", 4, arguments.c4, 40, constants)
    accepted_c2 = make_schedule("accepted", 2, arguments.c2, 54, constants)

    # schedules the plan gave up
    rejected_c4 = make_schedule("rejected", 4, [3, 7, 25], 40, constants)
    original_c2 = make_schedule("original", 2, [3, 11, 43, 53], 54, constants)

    if arguments.table:
        slot_table(accepted_c4)
        print()

    results = [
        run(accepted_c4, constants, None),
        run(rejected_c4, constants, "residues"),
        run(accepted_c2, constants, None),
        run(original_c2, constants, "latency"),
    ]
    print(f"built: C = {constants['MAC_CELLS']}")
    if constants["MAC_CELLS"] not in (2, 4):
        print(f"FAIL MAC_CELLS = {constants['MAC_CELLS']} has no schedule")
        results.append(False)

    print("SCHEDULE PASS" if all(results) else "SCHEDULE FAIL")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
