import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from check_floorplan import PHYSICAL_ONLY, read_lef_sizes  # noqa: E402

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def main():
    parser = argparse.ArgumentParser(description="cells and macros of a partition's netlist, taps, fill and decaps apart")
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    area = 0.0
    count = 0
    missing = set()
    for line in open(args.netlist):
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        master = match.group(1)
        if master not in sizes:
            missing.add(master)
            continue
        if master.startswith(PHYSICAL_ONLY):
            continue
        area += sizes[master][0] * sizes[master][1]
        count += 1
    if missing or not count:
        raise SystemExit(f"{args.netlist}: no LEF size for {', '.join(sorted(missing)[:5]) or 'any instance'}")
    print(f"{area:.1f}")


if __name__ == "__main__":
    main()
