#!/usr/bin/env python3
# ============================================================================
# rtl_counter.py : stall counter of the configuration copy, cut out
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Stall counter of vdec_config_copy as a module of its own")
    parser.add_argument("source", help="vdec_config_copy.sv, 1.2 or patched")
    parser.add_argument("--module", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = open(arguments.source).read().split("\n")
    try:
        first = next(index for index, line in enumerate(lines) if re.match(r"\s*logic\s+\[15:0\]\s+stalls;", line))
        block = next(index for index in range(first, len(lines)) if "always_ff" in lines[index])
    except StopIteration:
        print("rtl_counter: FAIL: no stall counter in %s" % arguments.source)
        return 1

    # The counter's always_ff ends at the first 'end' with its own indent
    indent = re.match(r"\s*", lines[block]).group(0)
    last = next((index for index in range(block + 1, len(lines)) if lines[index] == indent + "end"), None)
    if last is None:
        print("rtl_counter: FAIL: the counter's block has no end")
        return 1
    body = [line for line in lines[first:last + 1]
            if not re.match(r"\s*logic\s+(\[15:0\]\s+stalls|low_full)\s*;", line)]

    text = ["// %s, cut out of %s by rtl_counter.py" % (arguments.module, arguments.source),
            "module %s (" % arguments.module,
            "  input  logic        clk,",
            "  input  logic        rst_n,",
            "  input  logic        output_valid,",
            "  input  logic        output_ready,",
            "  input  logic        take,",
            "  output logic [15:0] stalls,",
            "  output logic        low_full,",
            "  output logic [15:0] snapshot",
            ");"] + body + [
            "",
            "  // Snapshot bits 223 to 208 of copy_status, on a free load",
            "  always_ff @(posedge clk) begin",
            "    if (take) begin",
            "      snapshot <= stalls;",
            "    end",
            "  end",
            "endmodule", ""]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(text))
    print("rtl_counter: %s, lines %d to %d of %s" % (arguments.module, first + 1, last + 1, arguments.source))
    return 0


if __name__ == "__main__":
    sys.exit(main())
