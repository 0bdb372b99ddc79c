#!/usr/bin/env python3
# ============================================================================
# run_directed.py : drain engine mutants against the directed cases
# ============================================================================

import argparse
import json
import os
import shutil
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "../../.."))
sys.path.insert(0, os.path.join(ROOT, "tests/cases/mutants"))

from run_mutants import DESIGN, ListError, apply_mutant, read_mutants, run_bench  # noqa: E402

BENCH = "tests/cases/directed/directed_tb.sv"
CASE_FOLDER = "tests/cases/directed"


def read_cases(path):
    cases = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if any(not word.startswith("+") for word in words[1:]):
            raise ListError("%s:%d: settings are not plusargs: %r" % (path, number, line.strip()))
        for suffix in ("_beats.hex", "_rows.hex"):
            if not os.path.isfile(os.path.join(ROOT, CASE_FOLDER, words[0] + suffix)):
                raise ListError("%s:%d: no %s%s" % (path, number, words[0], suffix))
        cases[words[0]] = " ".join(["+case=%s/%s" % (CASE_FOLDER, words[0])] + words[1:])
    if not cases:
        raise ListError("%s: no case" % path)
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", nargs="+", default=[os.path.join(HERE, "mutants.txt")])
    parser.add_argument("--cases", default=os.path.join(HERE, "cases.txt"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build/mutants_directed"))
    parser.add_argument("--all", action="store_true", help="every case on every mutant")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one run")
    options = parser.parse_args()
    simulate = os.environ.get("SIMULATE", os.path.join(ROOT, "tools/simulate.sh"))
    start = time.time()

    # Inputs
    try:
        design = json.load(open(os.path.join(ROOT, DESIGN)))
        cases = read_cases(options.cases)
        mutants = [mutant for path in options.list for mutant in read_mutants(path)]
    except (OSError, ValueError, ListError) as error:
        print("run_directed: FAIL: %s" % error)
        return 1
    design["bench"] = {"top": "directed_tb", "files": [BENCH]}
    source = os.path.join(ROOT, os.path.dirname(design["files"][0]))
    for mutant in mutants:
        if mutant["first"] not in cases:
            print("run_directed: FAIL: mutant %s: %s is not a case of %s" % (mutant["name"], mutant["first"], options.cases))
            return 1
        if not os.path.isfile(os.path.join(source, mutant["file"])):
            print("run_directed: FAIL: %s has no %s" % (source, mutant["file"]))
            return 1
    shutil.rmtree(options.work, ignore_errors=True)
    os.makedirs(options.work)

    # Unmutated RTL, on every case
    work = os.path.join(options.work, "rtl")
    os.makedirs(work)
    for name, plusargs in cases.items():
        verdict, message, log = run_bench(design, source, plusargs, work, simulate, options.timeout)
        print("rtl                   %-16s %s %s" % (name, verdict, message))
        if verdict != "pass":
            print("run_directed: FAIL: the RTL fails %s (%s)" % (name, log))
            return 1

    # Mutants, on their own case first
    wrong = []
    for mutant in mutants:
        work = os.path.join(options.work, mutant["name"])
        rtl_dir = os.path.join(work, "rtl")
        shutil.copytree(source, rtl_dir)
        try:
            apply_mutant(os.path.join(source, mutant["file"]), mutant, os.path.join(rtl_dir, mutant["file"]))
        except ListError as error:
            print("run_directed: FAIL: %s" % error)
            return 1
        killed_by = []
        for name in [mutant["first"]] + [name for name in cases if name != mutant["first"]]:
            verdict, message, log = run_bench(design, rtl_dir, cases[name], work, simulate, options.timeout)
            if verdict == "error":
                print("run_directed: FAIL: mutant %s, case %s: %s" % (mutant["name"], name, message))
                return 1
            if verdict != "pass":
                killed_by.append("%s (%s)" % (name, message))
                if not options.all and mutant["expect"] == "killed":
                    break
        verdict = "killed" if killed_by else "survived"
        print("%-21s %-10s expected %-10s %s" % (mutant["name"], verdict, mutant["expect"],
                                                  "; ".join(killed_by) if killed_by else "every case passes"))
        if (mutant["expect"] == "killed") != bool(killed_by):
            wrong.append(mutant["name"])

    if wrong:
        print("run_directed: FAIL: %d of %d mutants not as listed: %s" % (len(wrong), len(mutants), ", ".join(wrong)))
        return 1
    print("run_directed: PASS: %d mutants killed, %d equivalent ones pass every case (%.0f s)" %
          (sum(m["expect"] == "killed" for m in mutants), sum(m["expect"] == "equivalent" for m in mutants),
           time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
