#!/usr/bin/env python3
# ============================================================================
# prove_mutant.py : compaction mutant against the RTL, by proof
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "../../.."))
HERE = os.path.join(ROOT, "tests/cases/proofs")
PROVE = os.path.join(ROOT, "tools/prove.sh")
CONFIG = "compaction_mutant.sby"
UNITS = ("vdec_pkg", "vdec_list_sequencer", "vdec_boundary_finder", "vdec_compaction", "vdec_varint_decode")
FORMS = ("stuck0", "stuck1", "inverted")

FAILED = re.compile(r"failed assertion compaction_miter\.(\S+) at \S+(?: step (\d+))?")


def failed_assertions(log):
    found = []
    for name, step in FAILED.findall(log):
        entry = name + (" at step " + step if step else "")
        if entry not in found:
            found.append(entry)
    return ", ".join(found) or "no assertion named"


def run_task(folder, task, seconds):
    log_path = os.path.join(folder, task + ".log")
    start = time.time()
    status = subprocess.call([PROVE, os.path.join(folder, CONFIG), task, str(seconds), log_path])
    elapsed = time.time() - start
    log = open(log_path).read() if os.path.exists(log_path) else ""
    return status, log, elapsed


def tail(log, lines=8):
    return "\n".join("    " + line for line in log.strip().splitlines()[-lines:])


def prove(args, form):
    name = "coarse[%d] bit %d after the step-%d select, %s" % (args.slot, args.bit, args.step, form)
    folder = os.path.join(args.work, form)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "rtl"))
    os.makedirs(os.path.join(folder, "mutant"))

    # Reference RTL, mutant copy and harness
    for unit in UNITS:
        shutil.copy(os.path.join(ROOT, "rtl", unit + ".sv"), os.path.join(folder, "rtl"))
    shutil.copy(os.path.join(HERE, CONFIG), folder)
    shutil.copy(args.harness, os.path.join(folder, "compaction_miter.sv"))
    mutate = subprocess.run(
        [sys.executable, os.path.join(HERE, "mutate_compaction.py"), "--slot", str(args.slot),
         "--step", str(args.step), "--bit", str(args.bit), "--form", form, "--module", "vdec_compaction_mutant",
         os.path.join(ROOT, "rtl/vdec_compaction.sv"), os.path.join(folder, "mutant/vdec_compaction_mutant.sv")],
        capture_output=True, text=True)
    if mutate.returncode != 0:
        return False, "%s: no mutant made: %s" % (name, (mutate.stderr or mutate.stdout).strip())

    # Search for a difference at the outputs
    status, log, outputs_time = run_task(folder, "outputs", args.seconds)
    if status == 124:
        return False, "%s: no answer within %d s from the search of the outputs" % (name, args.seconds)
    if "DONE (FAIL" in log:
        return False, "%s: outputs differ, %s (trace in %s)" % (
            name, failed_assertions(log), os.path.join(folder, "compaction_mutant_outputs/engine_0"))
    if status != 0 or "DONE (PASS" not in log:
        return False, "%s: search of the outputs ended with status %d\n%s" % (name, status, tail(log))

    # Induction over every state that the invariants allow
    status, log, proof_time = run_task(folder, "proof", args.seconds)
    if status == 124:
        return False, "%s: not proved, no answer within %d s" % (name, args.seconds)
    if "returned FAIL for basecase" in log or "returned fail for basecase" in log:
        return False, "%s: not proved, %s from reset" % (name, failed_assertions(log))
    if status != 0 or "successful proof by k-induction" not in log:
        return False, "%s: not proved, the induction fails at %s\n%s" % (name, failed_assertions(log), tail(log))

    return True, "%s: outputs equal to depth 8 (%.0f s), proved by induction (%.0f s)" % (
        name, outputs_time, proof_time)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slot", type=int, default=3)
    parser.add_argument("--step", type=int, default=2)
    parser.add_argument("--bit", type=int, default=71)
    parser.add_argument("--forms", default=",".join(FORMS))
    parser.add_argument("--harness", default=os.path.join(HERE, "compaction_miter.sv"))
    parser.add_argument("--seconds", type=int, default=600)
    parser.add_argument("--work", default=os.path.join(ROOT, "build/proofs/compaction_mutant"))
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    args.harness = os.path.abspath(args.harness)

    forms = [form for form in args.forms.split(",") if form]
    unknown = [form for form in forms if form not in FORMS]
    if not forms or unknown:
        sys.exit("prove_mutant: FAIL forms %r, expected some of %s" % (unknown or args.forms, ", ".join(FORMS)))
    for path in [PROVE, args.harness, os.path.join(HERE, CONFIG)] + [
            os.path.join(ROOT, "rtl", unit + ".sv") for unit in UNITS]:
        if not os.path.exists(path):
            sys.exit("prove_mutant: FAIL %s not found" % path)

    start = time.time()
    failures = 0
    for form in forms:
        proved, message = prove(args, form)
        print("prove_mutant: %s%s" % ("" if proved else "FAIL ", message), flush=True)
        failures += 0 if proved else 1

    elapsed = time.time() - start
    if failures:
        print("prove_mutant: FAIL %d of %d forms not proved equivalent (%.0f s)" % (failures, len(forms), elapsed))
        sys.exit(1)
    print("prove_mutant: PASS %d of %d forms proved equivalent (%.0f s)" % (len(forms), len(forms), elapsed))


if __name__ == "__main__":
    main()
