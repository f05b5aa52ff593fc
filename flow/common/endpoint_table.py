import argparse
import collections
import re
import sys

LINE = re.compile(r"^(\S+) \(([^)]*)\)\s+(\S+) \(([^)]*)\)\s+(-?[0-9.]+)$")


def unit(name, kind):
    if kind in ("input", "output"):
        return "ports"
    name = name.replace("\\", "")
    head = name.split(".")[0] if "." in name else ""
    return head if head.startswith("u_") else "own registers"


def kind(cell):
    if cell in ("input", "output"):
        return cell
    return "memory" if cell.startswith("fakeram") else "register"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary")
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--stage", default="")
    args = parser.parse_args()

    ends = {}
    unread = 0
    for line in open(args.summary):
        line = line.strip()
        if not line or line.startswith(("Startpoint", "---")):
            continue
        match = LINE.match(line)
        if not match:
            unread += 1
            print(f"endpoints: unread line: {line}")
            continue
        start, start_cell, end, end_cell, slack = match.groups()
        start_kind, end_kind = kind(start_cell), kind(end_cell)
        # a register's pins are named by instance and pin
        end_name = end.rsplit("/", 1)[0] if end_kind != "output" else end
        start_name = start.rsplit("/", 1)[0] if start_kind != "input" else start
        slack = float(slack)
        if end not in ends or slack < ends[end][0]:
            ends[end] = (slack, unit(end_name, end_kind), f"{start_kind} to {end_kind}", start, end)
    if unread:
        sys.exit(1)

    by_unit = collections.Counter()
    by_class = collections.Counter()
    failing = collections.Counter()
    worst = {}
    for slack, end_unit, path_class, start, end in ends.values():
        by_unit[end_unit] += 1
        by_class[path_class] += 1
        failing[end_unit] += slack < 0
        if end_unit not in worst or slack < worst[end_unit][0]:
            worst[end_unit] = (slack, start, end)

    print(f"{len(ends)} path ends within {args.limit:g} ps of setup at {args.stage}, {sum(failing.values())} failing")
    print(f"{'unit of the end':24s} {'ends':>6s} {'failing':>8s} {'worst ps':>9s}  worst path")
    for name, count in by_unit.most_common():
        slack, start, end = worst[name]
        print(f"{name:24s} {count:6d} {failing[name]:8d} {slack:9.1f}  {start} -> {end}")
    print(f"{'class':24s} {'ends':>6s}")
    for name, count in by_class.most_common():
        print(f"{name:24s} {count:6d}")


main()
