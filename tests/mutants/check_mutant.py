#!/usr/bin/env python3
"""Machine checks for mutants that no port of the engine can show.

    check_mutant.py recip PATCH   reciprocal, original against PATCH, over all mantissas
    check_mutant.py side [PATCH]  the pass 3 side pipeline of the update engine may load in any extra cycle
    check_mutant.py busy [PATCH]  a lane's load capture lies inside the lane's clock need without busy, away
                                  from the memory test's reads of busy, under the top's reset pipeline
    check_mutant.py idle [PATCH]  an idle lane whose gate request is low keeps every register and its banks disabled

A PATCH is a unified diff against rtl/ with one line of description and a blank line before it. For side,
busy and idle it is applied to the RTL before the check, so that a change the check must refuse can be tried.
The script prints EQUIVALENT or PROVED and exits 0, or prints what failed and exits 1. A time-out, a tool
error or an undecided proof is a failure.
"""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
HERE = Path(__file__).resolve().parent
RTL = ROOT / "rtl"

LANE_FILES = ["vpe_pkg.sv", "vpe_sram_256x128.sv", "vpe_booth_rows.sv", "vpe_carry_save.sv", "vpe_cmul.sv",
              "vpe_mac_array.sv", "vpe_recip.sv", "vpe_bank_collar.sv", "vpe_vector_path.sv", "vpe_update.sv",
              "vpe_lane_control.sv", "vpe_lane.sv"]

SLANG = "read_slang --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing --unroll-limit 100000"

SIDE_SIGNALS = ["side1_valid", "side2_valid", "side3_valid", "side1_select", "side2_select", "side1_scale",
                "side2_scale", "side3_scale", "side1_carry", "side2_carry", "carry_term", "z_limit", "correction",
                "issue_pass3"]


def run(command, cwd, log, timeout):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"FAILED: {command[0]} timed out after {timeout} s, see {log}")
    return result.returncode


def copy_rtl(out, patch):
    rtl = out / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(RTL, rtl)
    if patch is not None:
        diff = patch.read_text().split("\n\n", 1)[1]
        result = subprocess.run(["patch", "-p1", "-s", "--no-backup-if-mismatch"], cwd=out, input=diff, text=True,
                                capture_output=True)
        if result.returncode != 0:
            sys.exit(f"FAILED: {patch} does not apply: {result.stdout}{result.stderr}")
    return rtl


# reciprocal over all mantissas
def check_recip(patch, out, jobs, timeout):
    rtl = copy_rtl(out, patch)
    gate = rtl / "vpe_recip.sv"
    text = gate.read_text()
    if text == (RTL / "vpe_recip.sv").read_text():
        sys.exit("FAILED: the patch leaves rtl/vpe_recip.sv unchanged")
    gate.write_text(re.sub(r"^module vpe_recip\b", "module vpe_recip_gate", text, count=1, flags=re.M))
    sources = [str(RTL / name) for name in ("vpe_pkg.sv", "vpe_booth_rows.sv", "vpe_carry_save.sv", "vpe_recip.sv")]
    sources += [str(gate), str(HERE / "recip_mantissas_tb.sv")]
    command = ["verilator", "--binary", "-j", str(jobs), "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--Mdir", str(out / "obj"), "--top-module", "recip_mantissas_tb", "-o", "sim"] + sources
    if run(command, out, out / "build.log", 900) != 0:
        sys.exit(f"FAILED: verilator, see {out / 'build.log'}")
    run([str(out / "obj" / "sim")], out, out / "sim.log", 600)
    lines = (out / "sim.log").read_text().splitlines()
    print("\n".join(line for line in lines if line.startswith("mantissas")))
    if "EQUIVALENT" not in lines:
        sys.exit("FAILED: the mutated reciprocal differs from the original")
    print("EQUIVALENT")


# side pipeline loaded in extra cycles
# The block from the correction comment to the pass 3 rounding comment is copied under new names and loaded
# at every pass-3 issue and wherever a free input says. The copy must agree with the original wherever a
# pass 3 result reads it. A mutant whose issue_pass3 is the original one or more is then equivalent. A
# result in a reset cycle is skipped, since delta_valid clears there and the delta it loads is never used.
# So is every result before the first reset edge, because the lane's reset register starts unknown.
def instrument_update(rtl):
    source = rtl / "vpe_update.sv"
    text = source.read_text()
    start = text.index("  // correction for the scale carry")
    end = text.index("  // pass 3 rounding, then subtract")
    shadow = text[start:end]
    for name in SIDE_SIGNALS:
        shadow = re.sub(r"\b%s\b" % name, "shadow_" + name, shadow)
    shadow = ("  // proof shadow\n"
              "  logic shadow_extra;\n"
              "  logic shadow_issue_pass3;\n"
              "  assign shadow_extra = 1'b0;\n"
              "  assign shadow_issue_pass3 = issue_pass3 | shadow_extra;\n"
              "  logic shadow_armed = 1'b0;\n\n"
              + shadow +
              "  always_ff @(posedge clk)\n"
              "    if (!rst_n)\n"
              "      shadow_armed <= 1'b1;\n\n"
              "  always_ff @(posedge clk)\n"
              "    if (shadow_armed && rst_n && pass3_result)\n"
              "      assert (shadow_correction == correction);\n\n")
    source.write_text(text[:end] + shadow + text[end:])


def check_side(patch, out, jobs, timeout):
    rtl = copy_rtl(out, patch)
    instrument_update(rtl)
    (out / "boxes.v").write_text("module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in,\n"
                                 "  input [127:0] wd_in, input clk, input ce_in);\nendmodule\n")
    files = " ".join(str(rtl / name) for name in LANE_FILES)
    # the multipliers and the reciprocal are cut: their outputs are free, which only adds behaviour
    (out / "prepare.ys").write_text(
        "read_verilog -lib boxes.v\n"
        f"{SLANG} --best-effort-hierarchy --top vpe_lane -I{rtl} {files}\n"
        "hierarchy -top vpe_lane\n"
        "blackbox vpe_cmul* vpe_recip*\n"
        "cutpoint -blackbox\n"
        "proc\n"
        "flatten\n"
        "cutpoint w:update.shadow_extra\n"
        "opt_clean\n"
        "write_rtlil lane.il\n")
    if run(["yosys", "-q", "-s", "prepare.ys"], out, out / "prepare.log", 900) != 0:
        sys.exit(f"FAILED: yosys, see {out / 'prepare.log'}")
    if not re.search(r"cell \$anyseq \S+\n(    parameter .*\n)*    connect \\Y \\update\.shadow_extra\n",
                     (out / "lane.il").read_text()):
        sys.exit("FAILED: the extra loads of the shadow pipeline are not free")
    shutil.copy(HERE / "side_harness.sv", out / "side_harness.sv")
    (out / "side.sby").write_text(
        "[options]\nmode prove\ndepth 10\n\n"
        "[engines]\nsmtbmc yices\n\n"
        "[script]\nread_rtlil lane.il\nread_verilog -formal -sv side_harness.sv\nprep -top side_harness\n\n"
        "[files]\nlane.il\nside_harness.sv\n")
    prove(out, "side")


# load capture inside the lane's clock need and away from the memory test's reads of busy
# The reset order is proved first, in both clock domains with the synchronizers' asynchronous resets,
# and the main proof takes it as an assumption on its free reset root.
def check_busy(patch, out, jobs, timeout):
    rtl = copy_rtl(out, patch)
    shutil.copy(HERE / "busy_harness.sv", out / "busy_harness.sv")
    (out / "boxes.v").write_text("module DFFLQNx1_ASAP7_75t_R (input CLK, input D, output QN);\nendmodule\n"
                                 "module ICGx2_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);\nendmodule\n")
    files = " ".join(str(rtl / name) for name in ["vpe_pkg.sv", "vpe_sync.sv", "vpe_lane_reset.sv",
                                                 "vpe_clock_gate.sv", "vpe_clkrst.sv"])
    # the gate request assertion is left out, since its lane inputs are tied off here
    (out / "busy_reset.sby").write_text(
        f"[options]\nmode prove\nmulticlock on\ntimeout {timeout}\n\n"
        "[engines]\nabc pdr\n\n"
        "[script]\nread_verilog -lib boxes.v\n"
        f"{SLANG} --top busy_reset_order -I{rtl} {files} busy_harness.sv\n"
        "chformal -remove a:src=*vpe_clkrst.sv*\n"
        "cutpoint -blackbox\n"
        "prep -top busy_reset_order\n\n"
        "[files]\nboxes.v\nbusy_harness.sv\n")
    log = prove(out, "busy_reset", timeout + 60, strict=False)
    if "DONE (PASS, rc=0)" not in log:
        sys.exit(f"FAILED: the reset order is not proved, see {out / 'busy_reset'}")
    files = " ".join(str(rtl / name) for name in ["vpe_pkg.sv", "vpe_sync.sv", "vpe_regs.sv", "vpe_mbist.sv",
                                                 "vpe_lane_control.sv", "vpe_lane_reset.sv"])
    (out / "busy.sby").write_text(
        f"[options]\nmode prove\ntimeout {timeout}\n\n"
        "[engines]\nabc pdr\n\n"
        f"[script]\n{SLANG} --top busy_harness -I{rtl} {files} busy_harness.sv\nprep -top busy_harness\n\n"
        "[files]\nbusy_harness.sv\n")
    prove(out, "busy", timeout + 60)


# idle lane
# Every flip-flop of the lane is compared with its next value, one flag for each unit, so that PDR
# reports which units it settles. The bank macros become ports and the Booth rows and carry-save trees
# are cut free, which only adds behaviour.
IDLE_UNITS = ["array", "busy", "collar", "control", "recip", "reset", "update", "vector"]


def add_change_flags(source, target):
    text = source.read_text()
    start = text.index("module \\vpe_lane\n")
    end = text.index("\nend\n", start)
    body = text[start:end]
    port = max(int(number) for number in re.findall(r"^  wire .*?(?:input|output) (\d+) ", body, re.M))
    flags = {unit: [] for unit in IDLE_UNITS}
    extra = []
    for number, cell in enumerate(re.findall(r"^  cell \$dff \S+\n(.*?)^  end\n", body, re.M | re.S)):
        width = int(re.search(r"parameter \\WIDTH (\d+)", cell).group(1))
        d = re.search(r"^    connect \\D (.*)$", cell, re.M).group(1)
        q = re.search(r"^    connect \\Q (.*)$", cell, re.M).group(1)
        wire = re.search(r"\\(\S+)", q)
        unit = wire.group(1).split(".")[0] if wire else ""
        if unit == "update" and ".reciprocal." in q:
            unit = "recip"
        if unit == "rst_n":
            unit = "reset"
        if unit not in flags:
            sys.exit(f"FAILED: flip-flop {q} belongs to no known unit")
        flag = f"\\__changed_{number}"
        extra.append(f"  wire {flag}\n  cell $ne $__changed_{number}\n    parameter \\A_SIGNED 0\n"
                     f"    parameter \\B_SIGNED 0\n    parameter \\A_WIDTH {width}\n    parameter \\B_WIDTH {width}\n"
                     f"    parameter \\Y_WIDTH 1\n    connect \\A {d}\n    connect \\B {q}\n    connect \\Y {flag}\n  end\n")
        flags[unit].append(flag)
    for unit, names in flags.items():
        port += 1
        extra.append(f"  wire width {len(names)} \\__changed_{unit}\n"
                     f"  connect \\__changed_{unit} {{ {' '.join(reversed(names))} }}\n"
                     f"  wire output {port} \\changed_{unit}\n"
                     f"  cell $reduce_or $__any_{unit}\n    parameter \\A_SIGNED 0\n    parameter \\A_WIDTH {len(names)}\n"
                     f"    parameter \\Y_WIDTH 1\n    connect \\A \\__changed_{unit}\n    connect \\Y \\changed_{unit}\n  end\n")
    target.write_text(text[:end] + "\n" + "".join(extra).rstrip("\n") + text[end:])


def check_idle(patch, out, jobs, timeout):
    rtl = copy_rtl(out, patch)
    (out / "boxes.v").write_text("module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in,\n"
                                 "  input [127:0] wd_in, input clk, input ce_in);\nendmodule\n")
    files = " ".join(str(rtl / name) for name in LANE_FILES)
    (out / "prepare.ys").write_text(
        "read_verilog -lib boxes.v\n"
        f"{SLANG} --ignore-assertions --best-effort-hierarchy --top vpe_lane -I{rtl} {files}\n"
        "hierarchy -top vpe_lane\n"
        "blackbox vpe_booth_rows* vpe_carry_save*\n"
        "proc\n"
        "flatten\n"
        "expose -evert vpe_lane/t:fakeram_256x128\n"
        "cutpoint -blackbox\n"
        "memory\n"
        "expose w:vector_busy w:update_busy w:control_busy w:collar_busy w:collar.macro_enable\n"
        "opt_clean\n"
        "dffunmap\n"
        "opt_clean\n"
        "write_rtlil lane.il\n")
    if run(["yosys", "-q", "-s", "prepare.ys"], out, out / "prepare.log", 900) != 0:
        sys.exit(f"FAILED: yosys, see {out / 'prepare.log'}")
    add_change_flags(out / "lane.il", out / "lane_flags.il")
    shutil.copy(HERE / "idle_harness.sv", out / "idle_harness.sv")
    (out / "idle.sby").write_text(
        f"[options]\nmode prove\ntimeout {timeout}\n\n"
        "[engines]\nabc pdr\n\n"
        "[script]\nread_rtlil lane_flags.il\nread_verilog -formal -sv idle_harness.sv\nprep -top idle_harness\n\n"
        "[files]\nlane_flags.il\nidle_harness.sv\n")
    checks = []
    for line, text in enumerate((HERE / "idle_harness.sv").read_text().splitlines(), 1):
        found = re.search(r"assert \(!(\w+)\)", text)
        if found:
            checks.append((found.group(1), line))
    log = prove(out, "idle", timeout + 600, strict=False)
    proved = {int(number) for number in re.findall(r"Proved output (\d+)", log)}
    failed = {int(line) for line in re.findall(r"failed assertion .* at idle_harness\.sv:(\d+)\.", log)}
    for index, (name, line) in enumerate(checks):
        if index in proved or "DONE (PASS, rc=0)" in log:
            state = "proved"
        elif line in failed:
            state = "failed"
        else:
            state = "undecided"
        print(f"{name}: {state}")
    if "DONE (PASS, rc=0)" not in log:
        sys.exit(f"FAILED: not proved, see {out / 'idle'}")
    print("PROVED")


def prove(out, name, timeout=3600, strict=True):
    folder = out / name
    if folder.exists():
        shutil.rmtree(folder)
    run(["sby", "-f", f"{name}.sby"], out, out / f"{name}.log", timeout)
    log = (out / f"{name}.log").read_text()
    print("\n".join(line for line in log.splitlines() if "summary" in line or "DONE" in line))
    if strict:
        if "DONE (PASS, rc=0)" not in log:
            sys.exit(f"FAILED: not proved, see {out / name}")
        print("PROVED")
    return log


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("check", choices=["recip", "side", "busy", "idle"])
    parser.add_argument("patch", nargs="?", type=Path)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "mutants")
    parser.add_argument("-j", "--jobs", type=int, default=4, help="threads for the Verilator build")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each PDR run of busy and idle")
    arguments = parser.parse_args()
    if arguments.check == "recip" and arguments.patch is None:
        parser.error("recip needs a patch")
    out = arguments.out.resolve() / arguments.check
    out.mkdir(parents=True, exist_ok=True)
    patch = arguments.patch.resolve() if arguments.patch else None
    checks = {"recip": check_recip, "side": check_side, "busy": check_busy, "idle": check_idle}
    checks[arguments.check](patch, out, arguments.jobs, arguments.timeout)


if __name__ == "__main__":
    main()
