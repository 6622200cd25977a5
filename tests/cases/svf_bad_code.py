#!/usr/bin/env python3
# ============================================================================
# svf_bad_code.py : MBIST SVF with one wrong instruction code
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "mbist"))
import svf_write  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--instruction", default="MBIST_RUN")
    parser.add_argument("--code", type=lambda text: int(text, 0), default=0x5)
    args = parser.parse_args()

    try:
        instructions = svf_write.tap_instructions(svf_write.traced_macros(args.netlist))
    except (svf_write.ToolError, OSError) as error:
        sys.exit(f"svf_bad_code: {error}")
    if args.instruction not in instructions:
        sys.exit(f"svf_bad_code: unknown instruction {args.instruction}")
    if instructions[args.instruction]["code"] == args.code:
        sys.exit(f"svf_bad_code: 0x{args.code:X} is already the code of {args.instruction}")
    instructions[args.instruction]["code"] = args.code

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    svf_write.write_svf(args.output, instructions, source="tests/cases/svf_bad_code.py")
    print(f"svf_bad_code: {args.output} written with {args.instruction} as 0x{args.code:X}")


if __name__ == "__main__":
    main()
