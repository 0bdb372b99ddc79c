#!/usr/bin/env python3
# ============================================================================
# run_bench_both.py : design testbench runs on the RTL of 1.3 and 1.2.1
# ============================================================================

import argparse
import glob
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "../../.."))
sys.path.insert(0, os.path.join(ROOT, "tests/cases/mutants"))
from run_mutants import KIT, KIT_FILES  # noqa: E402

BEFORE = "8b93103^"
FULL_RATES = ("input_bytes_per_cycle", "one_lane_input_bytes_per_cycle", "mixed_input_bytes_per_cycle",
              "one_beat_segment_bytes_per_cycle")
RUNS = ("+test=workload", "+test=backpressure", "+test=one_lane", "+test=idle")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--runs", nargs="+", default=list(RUNS))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder taken as release 1.3")
    options = parser.parse_args()
    work = os.path.abspath(options.build)
    design = json.load(open(os.path.join(ROOT, "designs/vdec_cluster.json")))

    old_dir = os.path.join(work, "rtl_1_2_1")
    os.makedirs(old_dir, exist_ok=True)
    for path in design["files"]:
        text = subprocess.run(["git", "-C", ROOT, "show", "%s:%s" % (BEFORE, path)], capture_output=True, text=True)
        if text.returncode != 0:
            print("run_bench_both: FAIL: git show %s:%s" % (BEFORE, path))
            return 1
        open(os.path.join(old_dir, os.path.basename(path)), "w").write(text.stdout)

    failed = 0
    figures = {}
    for release, rtl_dir in (("1.3", os.path.abspath(options.rtl)), ("1.2.1", old_dir)):
        for run in options.runs:
            files = [os.path.join(KIT, name) for name in KIT_FILES]
            files += sorted(glob.glob(os.path.join(ROOT, "macros/*.sv")))
            files += [os.path.join(rtl_dir, os.path.basename(path)) for path in design["files"]]
            files += [os.path.join(ROOT, path) for path in design["bench"]["files"]]
            files += run.split() + ["+period_ns=%g" % design["clocks"][0]["period_ns"]]
            name = "%s_%s" % (release, re.sub(r"[^A-Za-z0-9]+", "_", run.strip("+")))
            file_list = os.path.join(work, name + ".f")
            log = os.path.join(work, name + ".log")
            with open(file_list, "w") as out:
                out.write("\n".join(files) + "\n")
            status = subprocess.run([os.path.join(ROOT, "tools/simulate.sh"), design["bench"]["top"], file_list, log],
                                    cwd=ROOT, timeout=900).returncode
            text = open(log, errors="replace").read() if os.path.isfile(log) else ""
            passed = status == 0 and re.search(r"^BENCH PASS$", text, re.M) is not None
            found = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M))
            figures[(release, run)] = found
            shown = ", ".join("%s %s" % item for item in sorted(found.items()) if "ns" not in item[0])
            print("%-6s %-20s %s  %s" % (release, run, "pass" if passed else "FAIL", shown))
            if not passed:
                failed += 1

    # The rates at the bus width must be the same; the rates of uneven loads
    # may move with the extra cycle and are only printed
    for run in options.runs:
        new = figures.get(("1.3", run), {})
        old = figures.get(("1.2.1", run), {})
        for key in sorted(set(new) & set(old)):
            if key in FULL_RATES and new[key] != old[key]:
                print("run_bench_both: %s %s is %s at 1.3 and %s at 1.2.1" % (run, key, new[key], old[key]))
                failed += 1
    print("run_bench_both: %s" % ("PASS" if failed == 0 else "FAIL"))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
