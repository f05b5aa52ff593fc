import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_targets  # noqa: E402
from check_floorplan import UTILIZATION_TOLERANCE, content, top_utilization, utilization  # noqa: E402

# the specification's targets
SLVT_SHARE_MAX = 32.0
HOLD_AREA_MAX = 10.0
UTILIZATION = {"partition": 54.0, "top": 52.0}
CHANNEL_MAX = 12.0
PARTITION_ASPECT = 1.5
TOP_ASPECT = (1.35, 1.5)
CHAIN_COUNT = 20
CHAIN_SPREAD = 0.05
TOP_SETUP_MIN_PS = 25.0
FLAT_SETUP_GAP_PS = 3.0
SETUP_MODES = ("func", "scan_capture", "mbist")
# the top's hold repair of release 1.4 (eq_top 34), of which half is the bar
RELEASE_HOLD_CELLS = 789
RELEASE_HOLD_SHARE = 4.1
# and release 1.6's count (eq_top 38), which no later layout may exceed
RELEASE_1_6_HOLD_CELLS = 461

# rows and sites round the outline, so the partition's aspect is held to 1% of 1.5
ASPECT_TOLERANCE = 0.01

# repair names each buffer it inserts for hold holdN and marks it SOURCE TIMING
HOLD_BUFFER = re.compile(r"hold\d+$")
# the layout flow names every spare cell, tie cells included, spareN_ after its cluster
SPARE = re.compile(r"spare\d+_")
# classes counted as logic in the spare cells' share, tie cells included
LOGIC_CLASSES = ("CORE", "CORE TIEHIGH", "CORE TIELOW")
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R)$")


class MissingInput(Exception):
    pass


def need(path):
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise MissingInput(f"missing {path}")
    return path


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(need(path)):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": None, "size": None}
            elif name and words[:1] == ["CLASS"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and len(words) >= 4 and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words == ["END", name]:
                name = None
    return masters


def read_components(path):
    design = {"components": {}, "name": None}
    inside = False
    statement = ""
    for line in open(need(path)):
        words = line.split()
        if not words:
            continue
        if not inside:
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+\.?\d*", line)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "COMPONENTS":
                inside = True
                design["declared"] = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            design["ended"] = True
            break
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        fields = statement.split()
        component = {"master": fields[2], "source": None, "place": None}
        match = re.search(r"\+ SOURCE (\w+)", statement)
        if match:
            component["source"] = match.group(1)
        match = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match:
            component["place"] = (int(match.group(1)), int(match.group(2)), match.group(3))
        design["components"][fields[1]] = component
        statement = ""
    if "die" not in design or "dbu" not in design or not design["components"]:
        raise MissingInput(f"{path} has no outline or no components")
    if not design.get("ended") or design.get("declared") != len(design["components"]):
        raise MissingInput(f"{path} lists {len(design['components'])} components against the {design.get('declared')} "
                           "it declares, or ends before END COMPONENTS")
    return design


def without_spares(design):
    own = dict(design)
    own["components"] = {name: component for name, component in design["components"].items()
                         if not SPARE.match(name)}
    return own


def spare_figures(design, masters):
    cells = 0
    flops = 0
    area = 0.0
    own_area = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise MissingInput(f"no LEF for {component['master']}")
        if master["class"] not in LOGIC_CLASSES:
            continue
        width, height = master["size"]
        if SPARE.match(name):
            cells += 1
            area += width * height
            flops += component["master"].startswith("DFF")
        else:
            own_area += width * height
    return cells, flops, area, own_area


def die_size(design):
    die = design["die"]
    return (die[2] - die[0]) / design["dbu"], (die[3] - die[1]) / design["dbu"]


class Table:
    def __init__(self):
        self.rows = []

    def add(self, level, target, measured, passed, source):
        self.rows.append((level, target, measured, "pass" if passed else "FAIL", source))

    def info(self, level, target, measured, source):
        self.rows.append((level, target, measured, "info", source))

    def missing(self, level, target, error):
        self.rows.append((level, target, str(error), "FAIL", "missing input"))

    def print(self):
        header = ("level", "target", "measured", "result", "source")
        widths = [max(len(str(row[i])) for row in self.rows + [header]) for i in range(4)]
        for row in [header] + self.rows:
            print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)) + "  " + row[4])

    def failures(self):
        return sum(row[3] == "FAIL" for row in self.rows)

    def open_rows(self):
        return sum(row[3] == "open" for row in self.rows)


# Targets left open with a reason, one a line: level | the start of the target's text | reason.
# A missed target that a row names is reported as open, not missed; a missing input is never open;
# a row that names no missed target is itself a miss, so that it is removed once the target is met.
def read_open(path):
    rows = []
    for number, line in enumerate(open(need(path)), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("|")]
        if len(fields) != 3 or not all(fields):
            raise MissingInput(f"{path}:{number}: not 'level | target | reason': {line}")
        rows.append(tuple(fields))
    return rows


def apply_open(table, path):
    try:
        rows = read_open(path)
    except MissingInput as error:
        table.missing("all", "open targets", error)
        return []
    reasons = []
    for level, start, reason in rows:
        matched = 0
        for index, row in enumerate(table.rows):
            if row[0] == level and row[1].startswith(start) and row[3] == "FAIL" and row[4] != "missing input":
                table.rows[index] = row[:3] + ("open",) + row[4:]
                matched += 1
        if matched:
            reasons.append(f"open: {level}, {start}: {reason}")
        else:
            table.add(level, f"open row '{start}'", "names no missed target; remove it", False, path)
    return reasons


def cell_figures(design, masters):
    cells = 0
    slvt = 0
    area = 0.0
    hold_area = 0.0
    hold_count = 0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise MissingInput(f"no LEF for {component['master']}")
        if master["class"] != "CORE":
            continue
        width, height = master["size"]
        cells += 1
        area += width * height
        match = THRESHOLD.search(component["master"])
        if match and match.group(1) == "SL":
            slvt += 1
        if HOLD_BUFFER.match(name) and component["source"] == "TIMING":
            hold_area += width * height
            hold_count += 1
    if not cells:
        raise MissingInput("no standard cells in the layout")
    return 100.0 * slvt / cells, cells, 100.0 * hold_area / area, hold_count, hold_area


def check_cells(table, level, design, masters, source):
    slvt, cells, hold, hold_count, hold_area = cell_figures(without_spares(design), masters)
    table.add(level, f"SLVT share of cells <= {SLVT_SHARE_MAX:.0f}%, spare cells apart", f"{slvt:.1f}% of {cells} cells",
              slvt <= SLVT_SHARE_MAX, source)
    table.add(level, f"hold-buffer area < {HOLD_AREA_MAX:.0f}% of cell area, spare cells apart",
              f"{hold:.1f}% ({hold_count} buffers, {hold_area:.1f} um2)",
              hold < HOLD_AREA_MAX, source)


def sizes_of(masters):
    return {name: master["size"] for name, master in masters.items() if master["size"]}


def check_utilization(table, level, design, masters, source):
    measured, missing = utilization(without_spares(design), sizes_of(masters))
    if missing:
        raise MissingInput(f"no LEF size for {', '.join(sorted(missing)[:5])}")
    with_spares, _ = utilization(design, sizes_of(masters))
    target = UTILIZATION[level]
    table.add(level, f"utilization {target:.0f}% within {UTILIZATION_TOLERANCE:.0f} points, spare cells apart",
              f"{measured:.1f}% ({with_spares:.1f}% with them)", abs(measured - target) <= UTILIZATION_TOLERANCE, source)


def report_spares(table, level, design, masters, source):
    cells, flops, area, own_area = spare_figures(design, masters)
    table.info(level, "spare cells, apart from the other figures",
               f"{cells} cells ({flops} flip-flops), {area:.1f} um2, {100 * area / own_area:.2f}% of "
               f"{own_area:.0f} um2 of the design's own cells", source)


def check_top_utilization(table, top, top_masters, name, partition, partition_masters, source):
    figures = {}
    for spares, top_design, partition_design in ((False, without_spares(top), without_spares(partition)),
                                                 (True, top, partition)):
        inside, _, missing = content(partition_design, sizes_of(partition_masters))
        if missing:
            raise MissingInput(f"no LEF size for {', '.join(sorted(missing)[:5])}")
        figures[spares] = top_utilization(top_design, sizes_of(top_masters), name, inside)
        if figures[spares][3]:
            raise MissingInput(f"no LEF size for {', '.join(sorted(figures[spares][3])[:5])}")
    measured, channels, areas, _ = figures[False]
    target = UTILIZATION["top"]
    table.add("top", f"utilization of the die {target:.0f}% within {UTILIZATION_TOLERANCE:.0f} points, "
              "spare cells apart",
              f"{measured:.1f}% ({areas['top']:.0f} + {areas['partitions']} x {areas['partition']:.0f} um2 "
              f"over {areas['die']:.0f} um2; {figures[True][0]:.1f}% with them)",
              abs(measured - target) <= UTILIZATION_TOLERANCE, source)
    table.info("top", "top's own density outside the partitions, spare cells apart",
               f"{channels:.1f}% ({figures[True][1]:.1f}% with them)", source)


def footprints(top, partition, size):
    dbu = top["dbu"]
    boxes = {}
    for name, component in top["components"].items():
        if component["master"] != partition:
            continue
        if not component["place"]:
            raise MissingInput(f"{name} is not placed")
        x, y, orientation = component["place"]
        width, height = size if orientation in ("N", "S", "FN", "FS") else size[::-1]
        boxes[name] = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)
    if not boxes:
        raise MissingInput(f"no {partition} placed at the top")
    return boxes


def channels(boxes):
    found = []
    names = sorted(boxes)
    for first in names:
        for second in names:
            if first >= second:
                continue
            a, b = boxes[first], boxes[second]
            for low, high in ((0, 2), (1, 3)):
                across = 1 - low
                overlap = min(a[across + 2], b[across + 2]) - max(a[across], b[across])
                gap = max(b[low] - a[high], a[low] - b[high])
                if overlap <= 0 or gap < 0:
                    continue
                start, end = sorted((a[high], b[low]) if b[low] >= a[high] else (b[high], a[low]))
                between = any(boxes[other][low] < end and boxes[other][high] > start
                              and min(boxes[other][across + 2], a[across + 2], b[across + 2])
                              > max(boxes[other][across], a[across], b[across])
                              for other in names if other not in (first, second))
                if not between:
                    found.append((gap, first, second))
    return found


def overlaps(boxes):
    names = sorted(boxes)
    return [(first, second) for first in names for second in names if first < second
            and min(boxes[first][2], boxes[second][2]) > max(boxes[first][0], boxes[second][0])
            and min(boxes[first][3], boxes[second][3]) > max(boxes[first][1], boxes[second][1])]


def check_channels(table, top, partition, size, source):
    boxes = footprints(top, partition, size)
    crossed = overlaps(boxes)
    if crossed:
        table.add("top", "partitions apart", ", ".join(f"{a} overlaps {b}" for a, b in crossed[:3]), False, source)
    found = channels(boxes)
    if not found:
        table.add("top", f"channel width <= {CHANNEL_MAX:.0f} um", "no channel between partitions", False, source)
        return
    widest = max(found)
    narrowest = min(found)
    table.add("top", f"channel width <= {CHANNEL_MAX:.0f} um",
              f"{narrowest[0]:.2f} to {widest[0]:.2f} um ({widest[1]}, {widest[2]})",
              widest[0] <= CHANNEL_MAX and narrowest[0] > 0, source)


def check_partition_aspect(table, design, source):
    width, height = die_size(design)
    aspect = height / width
    table.add("partition", f"aspect {PARTITION_ASPECT}:1 within {100 * ASPECT_TOLERANCE:.0f}%",
              f"{aspect:.3f} ({width:.2f} x {height:.2f} um)",
              abs(aspect / PARTITION_ASPECT - 1) <= ASPECT_TOLERANCE, source)


def check_top_aspect(table, design, source):
    width, height = die_size(design)
    aspect = max(width, height) / min(width, height)
    low, high = TOP_ASPECT
    table.add("top", f"aspect {low} to {high}", f"{aspect:.3f} ({width:.2f} x {height:.2f} um)",
              low <= aspect <= high, source)


def check_outline(table, partition_design, lef_size, source):
    width, height = die_size(partition_design)
    same = abs(width - lef_size[0]) < 1e-3 and abs(height - lef_size[1]) < 1e-3
    table.add("top", "partition abstract matches the partition's layout",
              f"abstract {lef_size[0]:.3f} x {lef_size[1]:.3f}, layout {width:.3f} x {height:.3f} um", same, source)


def partition_chain_lengths(path):
    lengths = {}
    for line in open(need(path)):
        words = line.split()
        if len(words) == 2 and words[0].isdigit():
            lengths[int(words[0])] = lengths.get(int(words[0]), 0) + 1
    if not lengths:
        raise MissingInput(f"no chains in {path}")
    return lengths


def check_chains(table, top_path, partition_path, partitions, source):
    inside = partition_chain_lengths(partition_path)
    lengths = []
    unknown = []
    for line in open(need(top_path)):
        words = line.split()
        if not words or words[0] != "chain":
            continue
        match = re.match(r"(\S+)/scan_in\[(\d+)\]$", words[4])
        if not match or match.group(1) not in partitions or int(match.group(2)) not in inside:
            unknown.append(words[1])
            continue
        lengths.append(int(words[3]) + inside[int(match.group(2))])
    if unknown:
        table.add("top", "chains end in a partition chain", f"chains {', '.join(unknown[:5])} do not", False, source)
    table.add("top", f"{CHAIN_COUNT} chains", f"{len(lengths)} chains", len(lengths) == CHAIN_COUNT, source)
    if lengths:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        table.add("top", f"chains within {100 * CHAIN_SPREAD:.0f}% of the longest",
                  f"{min(lengths)} to {max(lengths)} flip-flops, {100 * spread:.1f}% below the longest",
                  spread <= CHAIN_SPREAD, source)


def check_hold_repair(table, design, masters, source):
    _, _, share, count, area = cell_figures(without_spares(design), masters)
    table.add("top", f"hold repair cells <= {RELEASE_HOLD_CELLS // 2}, half of release 1.4's {RELEASE_HOLD_CELLS}",
              f"{count} cells, {area:.1f} um2", count <= RELEASE_HOLD_CELLS // 2, source)
    table.add("top", f"hold repair cells no more than release 1.6's {RELEASE_1_6_HOLD_CELLS}",
              f"{count} cells", count <= RELEASE_1_6_HOLD_CELLS, source)
    table.add("top", f"hold repair area <= {RELEASE_HOLD_SHARE / 2:.2f}% of cell area, half of release 1.4's "
              f"{RELEASE_HOLD_SHARE}%", f"{share:.2f}% ({area:.1f} um2 in {count} cells)",
              share <= RELEASE_HOLD_SHARE / 2, source)


def setup_paths(path):
    paths = []
    path_text = open(need(path)).read()
    for block in re.split(r"(?m)^(?=Startpoint: )", path_text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.match(r"Startpoint: (\S+)", block).group(1)
        end = re.search(r"(?m)^Endpoint: (\S+)", block)
        group = re.search(r"(?m)^Path Group: (.+)$", block)
        kind = re.search(r"(?m)^Path Type: (\S+)", block)
        slack = re.search(r"(?m)^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)", block)
        if not (end and group and kind and slack) or kind.group(1) != "max":
            raise MissingInput(f"{path} has a setup path that does not parse, from {start}")
        borrow = re.search(r"(?m)^\s+(-?[0-9.]+)\s+-?[0-9.]+\s+time borrowed from endpoint", block)
        paths.append({"start": start, "end": end.group(1), "group": group.group(1).strip(),
                      "slack": float(slack.group(1)), "borrow": float(borrow.group(1)) if borrow else 0.0})
    if not paths:
        raise MissingInput(f"{path} has no setup path")
    return paths


def check_top_setup(table, signoff, mode):
    report_path = need(os.path.join(signoff, "report.json"))
    path = os.path.join(signoff, "timing", mode, "SS", "setup.rpt")
    paths = setup_paths(path)
    try:
        recorded = json.load(open(report_path))["figures"][f"setup_slack_{mode}_SS_ns"]
    except (ValueError, KeyError, TypeError):
        raise MissingInput(f"{report_path} has no setup slack of {mode} at SS")
    # the report lists a few paths of each group in ns, and the sign-off's own worst must be among them
    if not any(abs(found["slack"] - recorded) < 5e-5 for found in paths):
        raise MissingInput(f"{path} does not list the sign-off's worst setup of {recorded} ns")
    listed = {}
    for found in paths:
        listed.setdefault(found["group"], []).append(found)
    most = max(len(group) for group in listed.values())
    worst = None
    for group, found in listed.items():
        if group == "asynchronous":
            continue
        ordinary = [one for one in found if one["borrow"] <= 0]
        if not ordinary and len(found) == most:
            raise MissingInput(f"{path} lists only latches that borrow in the group {group}, so its worst other end is unknown")
        for one in ordinary:
            if worst is None or one["slack"] < worst["slack"]:
                worst = one
    if worst is None:
        raise MissingInput(f"{path} has no setup path apart from latches that borrow and recovery")
    borrowed = sum(one["borrow"] > 0 for one in paths)
    slack = 1000 * worst["slack"]
    table.add("top", f"worst setup >= +{TOP_SETUP_MIN_PS:.0f} ps in {mode} at SS, latch borrow apart",
              f"{slack:+.1f} ps, {worst['start']} to {worst['end']}"
              + (f" ({borrowed} borrowing latch paths apart)" if borrowed else ""),
              slack >= TOP_SETUP_MIN_PS, path)


FLAT_SUMMARY = re.compile(r"^(\S+)\s+(\S+)\s+setup\s+(\S+) \(latch borrow (\S+) at (\S+), other ends (\S+)\)")


def check_flat_setup(table, flat, partition_report, mode):
    path = os.path.join(flat, mode, "SS", "summary.txt")
    lines = open(need(path)).read().splitlines()
    match = FLAT_SUMMARY.match(lines[0]) if len(lines) == 1 else None
    if not match or match.group(1) != mode or match.group(2) != "SS":
        raise MissingInput(f"{path} is no flat timing summary of {mode} at SS")
    try:
        flat_setup = float(match.group(6))
    except ValueError:
        raise MissingInput(f"{path} gives no setup slack of the ends apart from borrowing latches")
    try:
        partition_setup = 1000 * float(json.load(open(need(partition_report)))["figures"][f"setup_slack_{mode}_SS_ns"])
    except (ValueError, KeyError, TypeError):
        raise MissingInput(f"{partition_report} has no setup slack of {mode} at SS")
    gap = flat_setup - partition_setup
    table.add("flat", f"worst setup within {FLAT_SETUP_GAP_PS:.0f} ps of the partition's at sign-off, {mode} at SS",
              f"{flat_setup:+.1f} ps flat against {partition_setup:+.1f} ps, {gap:+.1f} ps",
              abs(gap) <= FLAT_SETUP_GAP_PS, f"{path}, {partition_report}")


def add_clock_rows(table, rows):
    for target, measured, passed, source in rows.rows:
        if passed is None:
            table.info("top", target, measured, source)
        else:
            table.add("top", target, measured, passed, source)


def check_clocks(table, clocks, signoff):
    rows = clock_targets.Rows(clocks)
    try:
        data = clock_targets.load(clocks)
    except clock_targets.MissingInput as error:
        table.missing("top", "clock targets from the clock measurements", error)
        return
    clock_targets.check_ports(rows, data)
    clock_targets.check_top_skew(rows, data)
    clock_targets.check_streams(rows, data, os.path.join(signoff, "report.json"))
    clock_targets.check_memories(rows, data)
    clock_targets.check_holds(rows, data)
    add_clock_rows(table, rows)


def guarded(table, level, target, step):
    try:
        step()
    except (MissingInput, OSError) as error:
        table.missing(level, target, error)


def main():
    parser = argparse.ArgumentParser(description="the specification's layout targets of both levels")
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-lef", action="append", default=[], help="LEF files of the partition's masters")
    parser.add_argument("--top-lef", action="append", default=[], help="LEF files of the top's masters")
    parser.add_argument("--partition-chains", required=True, help="the partition's scan chain report")
    parser.add_argument("--top-chains", required=True, help="the top's scan chain report")
    parser.add_argument("--clocks", required=True, help="the clock measurements of make clock-insertion, in JSON")
    parser.add_argument("--top-signoff", required=True, help="the top's sign-off folder, with report.json and timing/")
    parser.add_argument("--partition-report", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--flat", required=True, help="the flat timing folder, with MODE/CORNER/summary.txt")
    parser.add_argument("--open", required=True, help="targets left open, one a line: level | target | reason")
    args = parser.parse_args()

    table = Table()
    partition = {}
    top = {}
    guarded(table, "partition", "layout", lambda: partition.update(read_components(args.partition_def)))
    guarded(table, "top", "layout", lambda: top.update(read_components(args.top_def)))
    partition_masters = {}
    top_masters = {}
    guarded(table, "partition", "LEF", lambda: partition_masters.update(read_lef(args.partition_lef)))
    guarded(table, "top", "LEF", lambda: top_masters.update(read_lef(args.top_lef)))

    if partition and partition_masters:
        source = args.partition_def
        guarded(table, "partition", "SLVT share and hold buffers",
                lambda: check_cells(table, "partition", partition, partition_masters, source))
        guarded(table, "partition", "utilization",
                lambda: check_utilization(table, "partition", partition, partition_masters, source))
        guarded(table, "partition", "spare cells",
                lambda: report_spares(table, "partition", partition, partition_masters, source))
        check_partition_aspect(table, partition, source)

    if top and top_masters:
        source = args.top_def
        name = partition.get("name")
        guarded(table, "top", "SLVT share and hold buffers", lambda: check_cells(table, "top", top, top_masters, source))
        guarded(table, "top", "spare cells", lambda: report_spares(table, "top", top, top_masters, source))
        if name and top_masters.get(name, {}).get("size"):
            size = top_masters[name]["size"]
            check_outline(table, partition, size, f"{source}, {args.partition_def}")
            guarded(table, "top", "utilization",
                    lambda: check_top_utilization(table, top, top_masters, name, partition, partition_masters,
                                                  f"{source}, {args.partition_def}"))
            guarded(table, "top", "channel width", lambda: check_channels(table, top, name, size, source))
            boxes = {}
            guarded(table, "top", "partitions placed", lambda: boxes.update(footprints(top, name, size)))
            if boxes:
                guarded(table, "top", "chain balance",
                        lambda: check_chains(table, args.top_chains, args.partition_chains, set(boxes),
                                             f"{args.top_chains}, {args.partition_chains}"))
        else:
            table.missing("top", "utilization, channels and chains", f"no LEF size for the partition {name}")
        check_top_aspect(table, top, source)
        guarded(table, "top", "hold repair", lambda: check_hold_repair(table, top, top_masters, source))
    else:
        table.missing("top", "hold repair cells and area", f"no layout or LEF of the top from {args.top_def}")

    guarded(table, "top", "clock targets", lambda: check_clocks(table, args.clocks, args.top_signoff))
    for mode in SETUP_MODES:
        guarded(table, "top", f"worst setup in {mode} at SS", lambda: check_top_setup(table, args.top_signoff, mode))
    for mode in SETUP_MODES:
        guarded(table, "flat", f"flat setup against the partition's in {mode} at SS",
                lambda: check_flat_setup(table, args.flat, args.partition_report, mode))

    reasons = apply_open(table, args.open)
    table.print()
    for reason in reasons:
        print(reason)
    failures = table.failures()
    opened = table.open_rows()
    counted = sum(row[3] != "info" for row in table.rows)
    left = f", {opened} open with a reason" if opened else ""
    print(f"{failures} of {counted} targets missed{left}" if failures else f"{counted - opened} of {counted} targets met{left}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
