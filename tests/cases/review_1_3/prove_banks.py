#!/usr/bin/env python3
# ============================================================================
# prove_banks.py : proof of the tensor banks' schedule, and wrong stages
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "../../.."))
sys.path.insert(0, os.path.join(ROOT, "tests/cases/mutants"))
from run_mutants import ListError, apply_mutant, read_mutants  # noqa: E402

# Mutants that break the schedule. The others of banks_mutants.txt change
# only data or rate, which the proof leaves to banks_tb.sv.
SCHEDULE_MUTANTS = ("no_room", "no_phase", "stage_overwritten", "read_in_idle")

SBY = """[options]
mode {mode}
{depth}
timeout {timeout}

[engines]
{engine}

[script]
read_slang vdec_tensor_banks.sv banks_formal.sv --top banks_formal
prep -top banks_formal

[files]
{rtl}
{properties}
"""


def run(work, name, rtl, mode, timeout):
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    config = os.path.join(folder, "banks.sby")
    with open(config, "w") as out:
        out.write(SBY.format(mode=mode, depth="depth 80" if mode == "bmc" else "", timeout=timeout,
                             engine="abc pdr" if mode == "prove" else "abc bmc3",
                             rtl=rtl, properties=os.path.join(HERE, "banks_formal.sv")))
    result = subprocess.run(["sby", "-f", config], cwd=folder, capture_output=True, text=True)
    text = result.stdout + result.stderr
    open(os.path.join(folder, "sby.log"), "w").write(text)
    status = re.search(r"DONE \((\w+), rc=\d+\)", text)
    failed = re.findall(r"Assert failed in \S+: (\S+)", text)
    return (status.group(1) if status else "ERROR"), failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each proof")
    parser.add_argument("--mutants-only", action="store_true", help="leave out the proof of rtl/")
    options = parser.parse_args()
    work = os.path.abspath(options.build)
    os.makedirs(work, exist_ok=True)
    wrong = 0

    if not options.mutants_only:
        status, _ = run(work, "rtl", os.path.join(ROOT, "rtl/vdec_tensor_banks.sv"), "prove", options.timeout)
        print("rtl/vdec_tensor_banks.sv  prove  %s" % status)
        if status != "PASS":
            wrong += 1

    try:
        mutants = {mutant["name"]: mutant for mutant in read_mutants(os.path.join(HERE, "banks_mutants.txt"))}
    except (OSError, ListError) as error:
        print("prove_banks: FAIL: %s" % error)
        return 1
    for name in SCHEDULE_MUTANTS:
        if name not in mutants:
            print("prove_banks: FAIL: no mutant %s in banks_mutants.txt" % name)
            return 1
        folder = os.path.join(work, "source_" + name)
        os.makedirs(folder, exist_ok=True)
        source = os.path.join(folder, "vdec_tensor_banks.sv")
        try:
            apply_mutant(os.path.join(ROOT, "rtl/vdec_tensor_banks.sv"), mutants[name], source)
        except ListError as error:
            print("prove_banks: FAIL: %s" % error)
            return 1
        status, failed = run(work, "mutant_" + name, source, "bmc", options.timeout)
        print("mutant %-18s bmc    %s  %s" % (name, status, failed[0] if failed else ""))
        if status != "FAIL":
            wrong += 1

    print("prove_banks: %s" % ("PASS" if wrong == 0 else "FAIL, %d runs not as expected" % wrong))
    return 0 if wrong == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
