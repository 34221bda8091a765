#!/usr/bin/env python3
"""Write the release cells that ECO 1 removes into the [frozen] table of its
sign-off configuration, between the two marker lines, from the patch report
of flow/eco1/patch.tcl. With --check, fail if the configuration's list differs."""

import argparse
import re
import sys

BEGIN = "# REMOVED CELLS: written by flow/eco1/frozen_except.py from the ECO's patch report; do not edit"
END = "# END OF REMOVED CELLS"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--report", required=True, help="the ECO's patch report")
    parser.add_argument("--config", required=True, help="the ECO's sign-off configuration")
    parser.add_argument("--check", action="store_true", help="compare only")
    args = parser.parse_args()

    removed = []
    count = None
    with open(args.report) as handle:
        for line in handle:
            match = re.match(r"^dead release cells removed: (\d+)$", line.strip())
            if match:
                count = int(match.group(1))
            match = re.match(r"^\s+removed (\S+) (\S+)$", line)
            if match:
                removed.append(match.group(1).replace("\\", ""))
    if count is None:
        sys.exit(f"frozen_except.py: no count of removed cells in {args.report}")
    if count != len(removed):
        sys.exit(f"frozen_except.py: {args.report} counts {count} removed cells and names {len(removed)}")

    with open(args.config) as handle:
        text = handle.read()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        sys.exit(f"frozen_except.py: {args.config} needs one line each of '{BEGIN}' and '{END}'")
    head, rest = text.split(BEGIN + "\n", 1)
    old, tail = rest.split(END, 1)
    block = "except = [\n" + "".join(f'    "{name}",\n' for name in sorted(removed)) + "]\n"
    if args.check:
        if old != block:
            sys.exit(f"frozen_except.py: the removed cells in {args.config} differ from {args.report}")
        print(f"frozen_except.py: {len(removed)} removed cells, as listed")
        return
    with open(args.config, "w") as handle:
        handle.write(head + BEGIN + "\n" + block + END + tail)
    print(f"frozen_except.py: {len(removed)} removed cells written to {args.config}")


if __name__ == "__main__":
    main()
