import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

EDGE_ORDER = ("west", "south", "east", "north")


def fail(message):
    print(f"pin table: {message}")
    sys.exit(1)


def read_pins(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path} has no units, die area or pin section")
    scale = int(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    pins = []
    for entry in re.split(r"^\s+- ", section.group(2), flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in entry.split("+ PORT")[1:]:
            origin = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not origin:
                fail(f"pin {name} has a port without a placement")
            if origin.group(3) != "N":
                fail(f"pin {name} is placed in orientation {origin.group(3)}, which this table does not turn")
            x0, y0 = int(origin.group(1)), int(origin.group(2))
            for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                left, bottom, right, top = (int(value) for value in box)
                shapes.append((layer, [(x0 + left) / scale, (y0 + bottom) / scale, (x0 + right) / scale, (y0 + top) / scale]))
        if not direction or not shapes:
            fail(f"pin {name} has no direction or no shape")
        pins.append({"name": name, "direction": direction.group(1).lower(),
                     "use": use.group(1).lower() if use else "signal", "shapes": shapes})
    if len(pins) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} pins and lists {len(pins)}")
    return die, pins


def edges_of(box, die, margin):
    found = []
    if box[0] - die[0] <= margin:
        found.append("west")
    if box[1] - die[1] <= margin:
        found.append("south")
    if die[2] - box[2] <= margin:
        found.append("east")
    if die[3] - box[3] <= margin:
        found.append("north")
    return found


def signal_row(pins, die, margin):
    edges, layers, along = set(), set(), []
    for pin in pins:
        if len(pin["shapes"]) != 1:
            fail(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes")
        layer, box = pin["shapes"][0]
        touched = edges_of(box, die, margin)
        if len(touched) != 1:
            fail(f"pin {pin['name']} at {box} touches the edges {touched or 'none'}")
        edges.add(touched[0])
        layers.add(layer)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        along.append(centre[1] if touched[0] in ("west", "east") else centre[0])
    if len(edges) != 1:
        fail(f"bus {pins[0]['name']} spans the edges {sorted(edges)}")
    edge = edges.pop()
    axis = "y" if edge in ("west", "east") else "x"
    position = f"{axis} = {along[0]:.3f}" if len(along) == 1 else f"{axis} = {min(along):.3f} to {max(along):.3f}"
    return edge, ", ".join(sorted(layers)), position, min(along)


def supply_row(pin, die, margin):
    by_layer = defaultdict(int)
    edges = set()
    for layer, box in pin["shapes"]:
        by_layer[layer] += 1
        edges.update(edges_of(box, die, margin))
    layers = ", ".join(sorted(by_layer))
    shapes = ", ".join(f"{count} on {layer}" for layer, count in sorted(by_layer.items()))
    edge = ", ".join(edge for edge in EDGE_ORDER if edge in edges)
    return edge, layers, f"shapes: {shapes}", 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--run", required=True)
    parser.add_argument("--target", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--margin", type=float, default=0.5, help="distance from the die edge, um, that counts as on it")
    args = parser.parse_args()
    if not args.run.strip():
        fail("no run is named for the layout")

    die, pins = read_pins(args.def_file)
    buses = defaultdict(list)
    for pin in pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base = match.group(1) if match else pin["name"]
        buses[base].append((int(match.group(2)) if match else None, pin))

    rows = []
    for base, members in buses.items():
        indices = [index for index, _ in members]
        if None in indices and len(members) > 1:
            fail(f"{base} is both a bus and a single pin")
        directions = {pin["direction"] for _, pin in members}
        if len(directions) != 1:
            fail(f"bus {base} has the directions {sorted(directions)}")
        if indices != [None]:
            if sorted(indices) != list(range(min(indices), max(indices) + 1)):
                fail(f"bus {base} has gaps in {sorted(indices)}")
            name = f"{base}[{max(indices)}:{min(indices)}]"
        else:
            name = base
        pin_list = [pin for _, pin in members]
        if pin_list[0]["use"] in ("power", "ground"):
            edge, layers, position, order = supply_row(pin_list[0], die, args.margin)
            group = len(EDGE_ORDER)
        else:
            edge, layers, position, order = signal_row(pin_list, die, args.margin)
            group = EDGE_ORDER.index(edge)
        rows.append((group, order, name, directions.pop(), edge, layers, position))

    rows.sort()
    lines = [f".. generated by flow/common/pin_table.py (make {args.target}) from the final DEF; do not edit",
             "",
             f".. list-table:: Ports of ``eq_top``, {args.run}, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um,"
             " positions of pin centres in um from the lower left corner",
             "   :header-rows: 1",
             "",
             "   * - Port",
             "     - Direction",
             "     - Edge",
             "     - Layer",
             "     - Position"]
    for _, _, name, direction, edge, layers, position in rows:
        lines += [f"   * - ``{name}``", f"     - {direction}", f"     - {edge}", f"     - {layers}", f"     - {position}"]
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"pin table: {len(pins)} pins in {len(rows)} rows")


if __name__ == "__main__":
    main()
