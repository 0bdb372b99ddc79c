#!/usr/bin/env python3
# ============================================================================
# prove_drain.py : drain engine's pad mutant against the RTL, by proof
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "../../../.."))
HERE = os.path.join(ROOT, "tests/cases/proofs/drain_pad")
PROVE = os.path.join(ROOT, "tools/prove.sh")
CONFIG = "drain_mutant.sby"
UNITS = ("vdec_pkg", "vdec_drain_engine")
FORMS = ("stuck0", "stuck1", "inverted")

FAILED = re.compile(r"failed assertion drain_miter\.(\S+) at \S+(?: step (\d+))?")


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


def search(folder, seconds, name, reason):
    """After a failed induction, tell a real difference from a missing invariant."""
    status, log, elapsed = run_task(folder, "outputs", seconds)
    if status == 124:
        return "%s: not proved, %s, and no difference found within %d s" % (name, reason, seconds)
    if "DONE (FAIL" in log:
        return "%s: outputs differ, %s (trace in %s)" % (
            name, failed_assertions(log), os.path.join(folder, "drain_mutant_outputs/engine_0"))
    if status != 0 or "DONE (PASS" not in log:
        return "%s: not proved, %s, and the search ended with status %d\n%s" % (name, reason, status, tail(log))
    return "%s: not proved, %s, and no difference to depth 10 (%.0f s)" % (name, reason, elapsed)


def prove(args, form):
    name = "slot %d position %d, head_pad %s" % (args.slot, args.position, form)
    folder = os.path.join(args.work, "slot_%d_position_%d_%s" % (args.slot, args.position, form))
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "rtl"))
    os.makedirs(os.path.join(folder, "mutant"))

    # Reference RTL, mutant copy, harness and the open clock gate
    for unit in UNITS:
        shutil.copy(os.path.join(ROOT, "rtl", unit + ".sv"), os.path.join(folder, "rtl"))
    shutil.copy(os.path.join(HERE, CONFIG), folder)
    shutil.copy(os.path.join(HERE, "clock_gate_model.sv"), folder)
    shutil.copy(args.harness, os.path.join(folder, "drain_miter.sv"))
    mutate = subprocess.run(
        [sys.executable, os.path.join(HERE, "mutate_drain.py"), "--slot", str(args.slot),
         "--position", str(args.position), "--form", form, "--module", "vdec_drain_engine_mutant",
         os.path.join(ROOT, "rtl/vdec_drain_engine.sv"), os.path.join(folder, "mutant/vdec_drain_engine_mutant.sv")],
        capture_output=True, text=True)
    if mutate.returncode != 0:
        return False, "%s: no mutant made: %s" % (name, (mutate.stderr or mutate.stdout).strip())

    # Induction over every state that the invariants allow
    status, log, proof_time = run_task(folder, "proof", args.seconds)
    if status == 124:
        return False, "%s: not proved, no answer within %d s" % (name, args.seconds)
    if "returned FAIL for basecase" in log or "returned fail for basecase" in log:
        return False, "%s: outputs differ, %s from the zero start" % (name, failed_assertions(log))
    if status == 0 and "successful proof by k-induction" in log:
        return True, "%s: proved by induction (%.0f s)" % (name, proof_time)
    if "DONE (PASS" in log or "Temporal induction successful" in log:
        return False, "%s: proof ended with status %d\n%s" % (name, status, tail(log))
    reason = "the induction fails at %s" % failed_assertions(log)
    return False, search(folder, args.seconds, name, reason)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slot", type=int, default=0)
    parser.add_argument("--position", type=int, default=5)
    parser.add_argument("--forms", default="stuck0")
    parser.add_argument("--harness", default=os.path.join(HERE, "drain_miter.sv"))
    parser.add_argument("--seconds", type=int, default=600)
    parser.add_argument("--work", default=os.path.join(ROOT, "build/proofs/drain_pad"))
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    args.harness = os.path.abspath(args.harness)

    forms = [form for form in args.forms.split(",") if form]
    unknown = [form for form in forms if form not in FORMS]
    if not forms or unknown:
        sys.exit("prove_drain: FAIL forms %r, expected some of %s" % (unknown or args.forms, ", ".join(FORMS)))
    for path in [PROVE, args.harness, os.path.join(HERE, CONFIG), os.path.join(HERE, "clock_gate_model.sv")] + [
            os.path.join(ROOT, "rtl", unit + ".sv") for unit in UNITS]:
        if not os.path.exists(path):
            sys.exit("prove_drain: FAIL %s not found" % path)

    start = time.time()
    failures = 0
    for form in forms:
        proved, message = prove(args, form)
        print("prove_drain: %s%s" % ("" if proved else "FAIL ", message), flush=True)
        failures += 0 if proved else 1

    elapsed = time.time() - start
    if failures:
        print("prove_drain: FAIL %d of %d forms not proved equivalent (%.0f s)" % (failures, len(forms), elapsed))
        sys.exit(1)
    print("prove_drain: PASS %d of %d forms proved equivalent (%.0f s)" % (len(forms), len(forms), elapsed))


if __name__ == "__main__":
    main()
