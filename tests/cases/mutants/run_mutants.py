#!/usr/bin/env python3
# ============================================================================
# run_mutants.py : hand-made mutants of chosen RTL lines against the bench
# ============================================================================

import argparse
import glob
import json
import os
import re
import shutil
import signal
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "../../.."))
DESIGN = "designs/vdec_cluster.json"
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
KIT_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")


class ListError(Exception):
    pass


def read_mutants(path):
    # "file NAME" names the RTL file of the mutants after it, and "first
    # +test=RUN" the bench run that each of them meets first
    settings = {}
    mutants = []
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if line.startswith("#") or not line.strip():
            continue
        if line[0] in "-+":
            if not mutants:
                raise ListError("%s:%d: replacement line before a header" % (path, number))
            hunks = mutants[-1]["hunks"]
            if line[0] == "-" and (not hunks or hunks[-1][1]):
                hunks.append(([], []))
            if not hunks:
                raise ListError("%s:%d: lines put in before any taken out" % (path, number))
            hunks[-1][0 if line[0] == "-" else 1].append(line[1:])
            continue
        words = line.split()
        if words[0] in ("file", "first") and len(words) == 2:
            settings[words[0]] = words[1]
            continue
        if len(words) != 2 or words[1] not in ("killed", "equivalent"):
            raise ListError("%s:%d: header is not NAME killed|equivalent: %r" % (path, number, line))
        mutants.append({"name": words[0], "expect": words[1], "hunks": [],
                        "file": settings.get("file"), "first": settings.get("first")})
    for mutant in mutants:
        if not mutant["hunks"]:
            raise ListError("%s: mutant %s takes out no line" % (path, mutant["name"]))
        if not mutant["file"] or not mutant["first"]:
            raise ListError("%s: mutant %s has no file or first run above it" % (path, mutant["name"]))
    if not mutants:
        raise ListError("%s: no mutant" % path)
    return mutants


def apply_mutant(source, mutant, target):
    text = open(source).read()
    for old_lines, new_lines in mutant["hunks"]:
        old = "\n".join(old_lines) + "\n"
        new = "\n".join(new_lines) + "\n" if new_lines else ""
        if text.count(old) != 1:
            raise ListError("mutant %s: lines %r stand %d times in %s, not once"
                            % (mutant["name"], old_lines[0].strip(), text.count(old), source))
        text = text.replace(old, new)
    open(target, "w").write(text)


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def run_bench(design, rtl_dir, plusargs, work, simulate, timeout):
    source_rtl = os.path.dirname(os.path.join(ROOT, design["files"][0]))
    files = [os.path.join(KIT, name) for name in KIT_FILES]
    files += sorted(glob.glob(os.path.join(ROOT, "macros/*.sv")))
    files += [os.path.join(rtl_dir, os.path.basename(path)) if os.path.dirname(os.path.join(ROOT, path)) == source_rtl
              else os.path.join(ROOT, path) for path in design["files"]]
    files += [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    files += plusargs.split() + ["+period_ns=%g" % design["clocks"][0]["period_ns"]]
    name = re.sub(r"[^A-Za-z0-9_=]+", "_", plusargs.strip("+"))
    file_list = os.path.join(work, name + ".f")
    log = os.path.join(work, name + ".log")
    with open(file_list, "w") as out:
        out.write("\n".join(files) + "\n")
    # The simulator runs in its own process group, so that a hung run ends whole
    process = subprocess.Popen([simulate, design["bench"]["top"], file_list, log], cwd=ROOT,
                               start_new_session=True)
    try:
        status = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        return "hung", "no end in %d s" % timeout, log
    text = open(log, errors="replace").read() if os.path.isfile(log) else ""
    failure = re.search(r"^BENCH FAIL: (.*)$", text, re.M)
    if status == 0 and not failure and re.search(r"^BENCH PASS$", text, re.M):
        return "pass", "", log

    # A mutant that does not build, or a bench that never starts, kills nothing
    if not re.search(r"^run \S+, clk ", text, re.M):
        return "error", "simulator status %d and the bench never started (%s)" % (status, log), log
    if failure:
        return "fail", failure.group(1), log
    return "fail", "simulator status %d, no BENCH PASS" % status, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", nargs="+", default=sorted(path for path in glob.glob(os.path.join(ROOT, "tests/cases/mutants/*.txt"))
                                                            if not path.endswith("_planted.txt")))
    parser.add_argument("--work", default=os.path.join(ROOT, "build/mutants"))
    parser.add_argument("--all", action="store_true", help="every run on every mutant")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one run")
    options = parser.parse_args()
    simulate = os.environ.get("SIMULATE", os.path.join(ROOT, "tools/simulate.sh"))

    # Inputs
    try:
        design = json.load(open(os.path.join(ROOT, DESIGN)))
        mutants = [mutant for path in options.list for mutant in read_mutants(path)]
    except (OSError, ValueError, ListError) as error:
        print("run_mutants: FAIL: %s" % error)
        return 1
    runs = design["bench"]["plusargs"]
    source = os.path.join(ROOT, os.path.dirname(design["files"][0]))
    for mutant in mutants:
        if mutant["first"] not in runs:
            print("run_mutants: FAIL: %s is not among the bench runs of %s" % (mutant["first"], DESIGN))
            return 1
        if not os.path.isfile(os.path.join(source, mutant["file"])):
            print("run_mutants: FAIL: %s has no %s" % (source, mutant["file"]))
            return 1
    shutil.rmtree(options.work, ignore_errors=True)
    os.makedirs(options.work)

    # Unmutated RTL, on the first run of each list, or on every run
    work = os.path.join(options.work, "rtl")
    os.makedirs(work)
    firsts = sorted(set(mutant["first"] for mutant in mutants))
    for run in runs if options.all else firsts:
        verdict, message, log = run_bench(design, source, run, work, simulate, options.timeout)
        print("rtl      %-22s %s %s" % (run, verdict, message))
        if verdict != "pass":
            print("run_mutants: FAIL: the RTL fails %s (%s)" % (run, log))
            return 1

    # Mutants
    wrong = []
    for mutant in mutants:
        work = os.path.join(options.work, mutant["name"])
        rtl_dir = os.path.join(work, "rtl")
        shutil.copytree(source, rtl_dir)
        try:
            apply_mutant(os.path.join(source, mutant["file"]), mutant, os.path.join(rtl_dir, mutant["file"]))
        except ListError as error:
            print("run_mutants: FAIL: %s" % error)
            return 1
        killed_by = []
        for run in [mutant["first"]] + [run for run in runs if run != mutant["first"]]:
            verdict, message, log = run_bench(design, rtl_dir, run, work, simulate, options.timeout)
            if verdict == "error":
                print("run_mutants: FAIL: mutant %s, run %s: %s" % (mutant["name"], run, message))
                return 1
            if verdict != "pass":
                killed_by.append("%s (%s)" % (run, message))
                if not options.all and mutant["expect"] == "killed":
                    break
        verdict = "killed" if killed_by else "survived"
        print("%-18s %-10s expected %-10s %s" % (mutant["name"], verdict, mutant["expect"],
                                                  "; ".join(killed_by) if killed_by else "every run passes"))
        if (mutant["expect"] == "killed") != bool(killed_by):
            wrong.append(mutant["name"])

    if wrong:
        print("run_mutants: FAIL: %d of %d mutants not as listed: %s" % (len(wrong), len(mutants), ", ".join(wrong)))
        return 1
    print("run_mutants: PASS: %d mutants killed, %d equivalent ones pass every run" %
          (sum(m["expect"] == "killed" for m in mutants), sum(m["expect"] == "equivalent" for m in mutants)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
