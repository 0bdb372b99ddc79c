#!/usr/bin/env python3
# ============================================================================
# mutate_compaction.py : one coarse-shift bit of the compaction, mutated
# ============================================================================

import argparse
import re
import sys

STEP_LOOP = """\
      for (int step = 1; step < 8; step++) begin
        if (slot_start[k][4:2] == 3'(step)) begin
          coarse[k] = window_padded[32*step +: 104];
        end
"""

FORMS = {
    "stuck0": "1'b0",
    "stuck1": "1'b1",
    "inverted": "!coarse[k][{bit}]",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slot", type=int, required=True)
    parser.add_argument("--step", type=int, required=True)
    parser.add_argument("--bit", type=int, required=True)
    parser.add_argument("--form", choices=sorted(FORMS), required=True)
    parser.add_argument("--module", default="vdec_compaction")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    if not 0 <= args.slot < 6 or not 1 <= args.step < 8 or not 0 <= args.bit < 104:
        sys.exit("mutate_compaction: FAIL slot %d, step %d or bit %d out of range"
                 % (args.slot, args.step, args.bit))

    text = open(args.source).read()
    if text.count(STEP_LOOP) != 1:
        sys.exit("mutate_compaction: FAIL the step loop of coarse stands %d times in %s, not once"
                 % (text.count(STEP_LOOP), args.source))

    # The bit is changed on the value that leaves the step's select, so the
    # later steps can still replace it, as in the sign-off's mutant
    value = FORMS[args.form].format(bit=args.bit)
    mutant = STEP_LOOP + (
        "        if (k == %d && step == %d) begin\n"
        "          coarse[k][%d] = %s;\n"
        "        end\n" % (args.slot, args.step, args.bit, value))
    text = text.replace(STEP_LOOP, mutant)

    declaration = re.compile(r"^module vdec_compaction\b", re.M)
    if len(declaration.findall(text)) != 1:
        sys.exit("mutate_compaction: FAIL module vdec_compaction not declared once in %s" % args.source)
    text = declaration.sub("module " + args.module, text)

    open(args.target, "w").write(text)
    print("mutate_compaction: coarse[%d] bit %d after the step-%d select %s, module %s in %s"
          % (args.slot, args.bit, args.step, args.form, args.module, args.target))


if __name__ == "__main__":
    main()
