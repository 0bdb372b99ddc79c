#!/usr/bin/env python3
# ============================================================================
# mutate_drain.py : head_pad of one slot position's upper-value select
# ============================================================================

import argparse
import re
import sys

UPPER_SELECT = "      assign upper_here = take_pair && !head_pad\n"

FORMS = {
    "stuck0": "1'b0",
    "stuck1": "1'b1",
    "inverted": "!head_pad",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slot", type=int, required=True)
    parser.add_argument("--position", type=int, required=True)
    parser.add_argument("--form", choices=sorted(FORMS), required=True)
    parser.add_argument("--module", default="vdec_drain_engine")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    if not 0 <= args.slot < 2 or not 0 <= args.position < 8:
        sys.exit("mutate_drain: FAIL slot %d or position %d out of range" % (args.slot, args.position))

    text = open(args.source).read()
    if text.count(UPPER_SELECT) != 1:
        sys.exit("mutate_drain: FAIL the upper-value select stands %d times in %s, not once"
                 % (text.count(UPPER_SELECT), args.source))

    # Slot and position are generate indices, so only the chosen select changes
    mutant = ("      assign upper_here = take_pair && !((s == %d && p == %d) ? %s : head_pad)\n"
              % (args.slot, args.position, FORMS[args.form]))
    text = text.replace(UPPER_SELECT, mutant)

    declaration = re.compile(r"^module vdec_drain_engine\b", re.M)
    if len(declaration.findall(text)) != 1:
        sys.exit("mutate_drain: FAIL module vdec_drain_engine not declared once in %s" % args.source)
    text = declaration.sub("module " + args.module, text)

    open(args.target, "w").write(text)
    print("mutate_drain: head_pad %s in the upper-value select of slot %d, position %d, module %s in %s"
          % (args.form, args.slot, args.position, args.module, args.target))


if __name__ == "__main__":
    main()
