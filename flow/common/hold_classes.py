import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--classes", choices=("top", "partition"), required=True)
parser.add_argument("--measurements", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corner", required=True)
parser.add_argument("--rule", required=True)
parser.add_argument("--snapshot", nargs="+", action="append", required=True,
                    help="label, DEF (or - for the final database) and the log of the repair that led to it")
parser.add_argument("--run", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--append", action="store_true")
args = parser.parse_args()

TOP_CLASSES = ("ports", "boundary", "ring and TAP crossings", "top internal", "ring and TAP internal", "no hold path")
PARTITION_CLASSES = ("ports", "internal, scan input", "internal, data", "no hold path")
BUFFERS = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
INSERTED = re.compile(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers")
# buffers that a repair removed; after a hold repair in the same stage they may include its cells
REMOVED = re.compile(r"\[INFO RSZ-0059\] Removed (\d+) buffers")
# delays that the flow places itself for hold ahead of the repair, under the repair's rule
PLACED = re.compile(r"^clock: (hold\d+) delays ", re.M)
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(.*?);", re.M | re.S)


def fail(message):
    print(f"hold classes: {args.level}: {message}")
    sys.exit(1)


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing {path}")
    return path


def rows(path, width):
    found = []
    for line in need(path).read_text().splitlines():
        values = line.split("\t")
        if len(values) != width:
            fail(f"unparsed line in {path}: {line}")
        found.append(values)
    return found


# the final database's cells, the same in every mode
cells = {}
level_area = 0.0
others = []
first = Path(args.measurements) / args.modes[0] / "cells.tsv"
for kind, name, master, area, source in rows(first, 5):
    area = float(area)
    if kind == "cell":
        if source != "TIMING":
            fail(f"{name} matches {args.rule} but was placed by {source}, not by timing repair")
        if not BUFFERS.match(master):
            fail(f"{name} matches {args.rule} but is a {master}, not a buffer or delay cell")
        cells[name] = (master, area)
        level_area += area
    elif kind == "other":
        others.append(f"{name} ({master}, {source})")
    else:
        level_area += area
if not cells:
    fail(f"the rule {args.rule} matches no cell")


# the rule against the repair's own counts: the cells that each repair added between two saved stages
def def_cells(path):
    text = need(path).read_text()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        fail(f"no COMPONENTS section in {path}")
    return {match.group(1) for match in COMPONENT.finditer(text[start:end])
            if re.match(args.rule, match.group(1)) and "+ SOURCE TIMING" in match.group(3)}


def log_count(path):
    text = need(path).read_text()
    counts = [int(match.group(1)) for match in INSERTED.finditer(text)]
    placed = len(PLACED.findall(text))
    first = INSERTED.search(text)
    later = [int(match.group(1)) for match in REMOVED.finditer(text, first.end())] if first else []
    return sum(counts) + placed, sum(later), placed


stages = []
previous = None
for snapshot in args.snapshot:
    if len(snapshot) not in (2, 3):
        fail(f"a snapshot takes a label, a DEF and at most one log, not {snapshot}")
    label, source = snapshot[:2]
    present = set(cells) if source == "-" else def_cells(source)
    inserted, removable, placed = log_count(snapshot[2]) if len(snapshot) == 3 else (0, 0, 0)
    if previous is not None:
        added = present - previous
        removed = previous - present
        # a repair after the hold repair in the same stage may remove some of its cells again, up to the
        # buffers that the log gives it as removed; more cells than the log inserted fail at once
        if len(added) > inserted or inserted - len(added) > removable:
            fail(f"{len(added)} cells by the rule appear at {label}, where the log gives {inserted} hold buffers inserted"
                 f" and {removable} buffers removed after them")
        stages.append((label, len(added), inserted, placed, len(removed), len(present)))
    elif present:
        fail(f"{len(present)} cells by the rule already stand at {label}, before any repair")
    previous = present
if previous != set(cells):
    fail("the last snapshot is not the final database")


def classify(start_kind, end_kind, end, launch, capture):
    if args.classes == "partition":
        if "port" in (start_kind, end_kind):
            return "ports"
        return "internal, scan input" if end.endswith("/SI") else "internal, data"
    if "port" in (start_kind, end_kind):
        return "ports"
    if "partition" in (start_kind, end_kind):
        return "boundary"
    if launch != capture:
        return "ring and TAP crossings"
    if launch == "clk":
        return "top internal"
    return "ring and TAP internal"


# each cell's worst path in every mode; the cell goes to the class of its worst one
worst = {}
served = defaultdict(set)
for mode in args.modes:
    found = rows(Path(args.measurements) / mode / "paths.tsv", 10)
    names = {values[0] for values in found}
    if names != set(cells):
        fail(f"{mode}: {len(names ^ set(cells))} cells timed and listed differ")
    for name, slack, start, start_kind, end, end_kind, launch, capture, cell_delay, wire_delay in found:
        if slack == "none":
            continue
        path_class = classify(start_kind, end_kind, end, launch, capture)
        served[name].add(path_class)
        entry = (float(slack), mode, path_class, float(cell_delay), float(wire_delay), start, end)
        if name not in worst or entry[0] < worst[name][0]:
            worst[name] = entry

classes = TOP_CLASSES if args.classes == "top" else PARTITION_CLASSES
totals = {name: [0, 0.0, 0.0, 0.0, None] for name in classes}
by_mode = {name: Counter() for name in classes}
examples = {}
for name, (master, area) in cells.items():
    if name in worst:
        slack, mode, path_class, cell_delay, wire_delay, start, end = worst[name]
    else:
        slack, mode, path_class, cell_delay, wire_delay = None, "-", "no hold path", 0.0, 0.0
    total = totals[path_class]
    total[0] += 1
    total[1] += area
    total[2] += cell_delay
    total[3] += wire_delay
    if slack is not None and (total[4] is None or slack < total[4]):
        total[4] = slack
        examples[path_class] = (mode, start, end)
    by_mode[path_class][mode] += 1
several = sum(1 for name in cells if len(served[name]) > 1)

lines = []
if not args.append:
    lines.append(f"generated by make hold-classes from the final databases, the sign-off's extraction at {args.corner} "
                 f"and the flow logs of {args.run}; do not edit")
    lines.append("")
lines.append(f"{args.level}: {len(cells)} hold cells, {sum(area for _, area in cells.values()):.2f} um2, "
             f"{100.0 * sum(area for _, area in cells.values()) / level_area:.2f}% of {level_area:.1f} um2 of standard cells, "
             f"spare cells apart")
lines.append(f"  rule: instance name {args.rule}, placed by timing repair or as the flow's own hold delay, a buffer or delay cell; "
             f"{len(others)} other cells have hold in their names{': ' + ', '.join(others[:5]) if others else ''}")
for label, added, inserted, placed, removed, present in stages:
    again = f", {inserted - added} of them removed again in the stage" if inserted > added else ""
    own = f", {placed} of them placed by the flow" if placed else ""
    lines.append(f"  {label:8} {added:5} added ({inserted} in the log{own}{again}), {removed} removed, {present} in all")
masters = Counter(master for master, _ in cells.values())
lines.append("  cells: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
lines.append(f"  modes timed at {args.corner}: {' '.join(args.modes)}; each cell counts once, in the class of its worst "
             f"hold path over all modes; {several} cells have worst paths of more than one class in different modes")
lines.append(f"  delay: each cell's own arc and the wire it drives on that worst path, early derate included, summed over "
             f"the class's cells; where modes tie, the first mode listed counts")
unplaced = sorted(name for name in cells if name not in worst)
if unplaced:
    lines.append(f"  no constrained hold path in any mode: {', '.join(unplaced[:8])}")
lines.append("")
lines.append(f"  {'class':24} {'cells':>6} {'area um2':>9} {'share %':>8} {'cell ps':>9} {'wire ps':>8} "
             f"{'total ps':>9} {'worst ps':>9}  worst mode counts")
for name in classes:
    count, area, cell_delay, wire_delay, slack = totals[name]
    if not count:
        continue
    modes = ", ".join(f"{mode} {number}" for mode, number in sorted(by_mode[name].items()))
    lines.append(f"  {name:24} {count:6} {area:9.2f} {100.0 * area / level_area:8.2f} {cell_delay:9.1f} "
                 f"{wire_delay:8.1f} {cell_delay + wire_delay:9.1f} {'-' if slack is None else f'{slack:9.2f}':>9}  {modes}")
count = sum(total[0] for total in totals.values())
area = sum(total[1] for total in totals.values())
cell_delay = sum(total[2] for total in totals.values())
wire_delay = sum(total[3] for total in totals.values())
lines.append(f"  {'all':24} {count:6} {area:9.2f} {100.0 * area / level_area:8.2f} {cell_delay:9.1f} "
             f"{wire_delay:8.1f} {cell_delay + wire_delay:9.1f}")
lines.append("")
lines.append("  worst path of each class")
for name in classes:
    if name in examples:
        mode, start, end = examples[name]
        lines.append(f"  {name:24} {mode:12} {start} to {end}")
lines.append("")

with open(args.output, "a" if args.append else "w") as table:
    table.write("\n".join(lines) + "\n")
print("\n".join(lines))
