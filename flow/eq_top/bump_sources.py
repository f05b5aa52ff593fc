import argparse
import re

BUMP_PITCH = 50.0
PAD_POINTS = (-6.0, 0.0, 6.0)


def read_straps(path, layer):
    straps = {}
    net = None
    dbu = 1000.0
    in_special = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            dbu = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) / dbu for word in re.findall(r"-?\d+", line)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] == "SPECIALNETS":
            in_special = True
        elif words[0] == "END" and words[1:2] == ["SPECIALNETS"]:
            in_special = False
        elif in_special and words[0] == "-":
            net = words[1]
        elif in_special and net:
            match = re.search(rf"(?:ROUTED|NEW) {layer} \d+ .*?\( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (-?\d+) \)", line)
            if match and match.group(3) in ("*", match.group(1)):
                straps.setdefault(net, set()).add(int(match.group(1)) / dbu)
    return die, {name: sorted(xs) for name, xs in straps.items()}


def count(length):
    return int((length - BUMP_PITCH / 2) // BUMP_PITCH) + 1


def column_plan(width, straps, nets):
    """the first rail and the west margin that keep every rail's columns on the die with the least step to a
    strap of its own rail"""
    best = None
    for first in range(len(nets)):
        order = nets[first:] + nets[:first]
        for tenth in range(int(BUMP_PITCH / 2 * 10) + 1):
            start = tenth / 10
            columns = {net: [start + BUMP_PITCH / 2 * index + BUMP_PITCH * k for k in range(count(width))]
                       for index, net in enumerate(order)}
            if any(column > width for xs in columns.values() for column in xs):
                continue
            step = max(min(abs(strap - column) for strap in straps[net]) for net, xs in columns.items() for column in xs)
            if best is None or step < best[0]:
                best = (step, columns)
    if best is None:
        raise SystemExit("no bump columns fit the die")
    return best[1]


def main():
    parser = argparse.ArgumentParser(description="print the bump feed points of the supply nets for power.sources")
    parser.add_argument("def_file", help="a DEF with the power grid")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    die, straps = read_straps(args.def_file, args.layer)
    width = die[2] - die[0]
    height = die[3] - die[1]
    for net in args.nets:
        if net not in straps:
            raise SystemExit(f"no {args.layer} straps of {net} in {args.def_file}")
    plans = column_plan(width, {net: [x - die[0] for x in straps[net]] for net in args.nets}, args.nets)
    for index, net in enumerate(args.nets):

        # each rail's bumps lie 50 um apart, the two rails staggered by half a pitch both ways
        # Both rails keep as many columns as the die allows, and the array is anchored where every column lies
        # nearest a strap of its own rail. Anchored at the west corner with VDD first, a die under about
        # 287.5 um wide drops a column of VSS; centred, VDD's columns move off the east region's memories.
        offset = BUMP_PITCH / 2 * index
        columns = [die[0] + column for column in plans[net]]
        rows = [die[1] + (height - (count(height) - 1) * BUMP_PITCH - BUMP_PITCH / 2) / 2 + offset + BUMP_PITCH * k
                for k in range(count(height))]
        points = []
        for column in columns:
            if column > die[2]:
                continue
            x = min(straps[net], key=lambda strap: abs(strap - column))
            for row in rows:
                if row > die[3]:
                    continue
                points += [(x, row + dy) for dy in PAD_POINTS if die[1] < row + dy < die[3]]
        print(f"sources.{net} = [")
        for x, y in sorted(set(points)):
            print(f'  ["{args.layer}", {x:.3f}, {y:.3f}],')
        print("]")


if __name__ == "__main__":
    main()
