#!/usr/bin/env python3
# ============================================================================
# run_banks.py : tensor-bank testbench on both releases and mutants
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "../../.."))
sys.path.insert(0, os.path.join(ROOT, "tests/cases/mutants"))
from run_mutants import ListError, apply_mutant, read_mutants  # noqa: E402

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
UNITS = ("vdec_tensor_banks.sv", "vdec_output_assembler.sv", "vdec_sram_256x128.sv", "vdec_clock_gate.sv")
BEFORE = "8b93103^"


def simulate(build, name, rtl_dir, seed, stage):
    files = [os.path.join(KIT, "asap7sc7p5t_SEQ_RVT_TT_220101.v"), os.path.join(ROOT, "macros/fakeram_256x128.sv")]
    files += [os.path.join(rtl_dir, unit) for unit in UNITS]
    files += [os.path.join(HERE, "banks_tb.sv"), "+seed=%d" % seed]
    if stage:
        files.append("+define+REVIEW_STAGE")
    file_list = os.path.join(build, name + ".f")
    log = os.path.join(build, name + ".log")
    with open(file_list, "w") as out:
        out.write("\n".join(files) + "\n")
    status = subprocess.run([os.path.join(ROOT, "tools/simulate.sh"), "banks_tb", file_list, log],
                            cwd=ROOT, timeout=600).returncode
    text = open(log, errors="replace").read() if os.path.isfile(log) else ""
    lines = [line for line in text.splitlines() if line.startswith("REVIEW")]
    if status == 0 and "REVIEW PASS" in lines:
        return "pass", lines
    if not any(line.startswith("REVIEW") for line in lines):
        return "error", ["no REVIEW line in %s (status %d)" % (log, status)]
    return "fail", lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="work folder")
    parser.add_argument("--seeds", type=int, default=3)
    options = parser.parse_args()
    build = os.path.abspath(options.build)
    os.makedirs(build, exist_ok=True)

    # RTL of release 1.2.1, from the commit before the change
    old_dir = os.path.join(build, "rtl_1_2_1")
    os.makedirs(old_dir, exist_ok=True)
    for unit in UNITS:
        text = subprocess.run(["git", "-C", ROOT, "show", "%s:rtl/%s" % (BEFORE, unit)],
                              capture_output=True, text=True)
        if text.returncode != 0:
            print("run_banks: FAIL: git show %s:rtl/%s: %s" % (BEFORE, unit, text.stderr.strip()))
            return 1
        open(os.path.join(old_dir, unit), "w").write(text.stdout)

    failed = 0

    # Both releases must pass every seed
    for seed in range(1, options.seeds + 1):
        for release, rtl_dir, stage in (("1.3", os.path.join(ROOT, "rtl"), True), ("1.2.1", old_dir, False)):
            verdict, lines = simulate(build, "banks_%s_seed%d" % (release, seed), rtl_dir, seed, stage)
            print("%-6s seed %d  %s" % (release, seed, verdict))
            for line in lines:
                print("    " + line)
            if verdict != "pass":
                failed += 1

    # Each mutant of the write stage must fail
    try:
        mutants = read_mutants(os.path.join(HERE, "banks_mutants.txt"))
    except (OSError, ListError) as error:
        print("run_banks: FAIL: %s" % error)
        return 1
    for mutant in mutants:
        mutant_dir = os.path.join(build, "mutant_" + mutant["name"])
        os.makedirs(mutant_dir, exist_ok=True)
        for unit in UNITS:
            source = os.path.join(ROOT, "rtl", unit)
            target = os.path.join(mutant_dir, unit)
            if unit == mutant["file"]:
                try:
                    apply_mutant(source, mutant, target)
                except ListError as error:
                    print("run_banks: FAIL: %s" % error)
                    return 1
            else:
                open(target, "w").write(open(source).read())
        verdict, lines = simulate(build, "mutant_" + mutant["name"], mutant_dir, 1, True)
        first = next((line for line in lines if "ERROR" in line or "FAIL" in line), lines[0] if lines else "")
        print("mutant %-20s %s  %s" % (mutant["name"], verdict, first))
        if verdict != "fail":
            failed += 1

    print("run_banks: %s" % ("PASS" if failed == 0 else "FAIL, %d runs not as expected" % failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
