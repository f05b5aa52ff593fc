import argparse
import difflib
import math
import re
import sys
from pathlib import Path


class LefError(Exception):
    pass


def fail(message):
    print(f"lef pins: {message}")
    sys.exit(1)


def tokens(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error}")
    found = []
    for line in text.splitlines():
        found += line.split("#", 1)[0].replace(";", " ; ").split()
    return found


def read_lef(path):
    words = tokens(path)
    position = 0

    def statement():
        nonlocal position
        end = position
        while end < len(words) and words[end] != ";":
            end += 1
        if end == len(words):
            raise LefError(f"{path} ends inside the statement {' '.join(words[position:end])!r}")
        found = words[position:end]
        position = end + 1
        return found

    macro = None
    dbu = None
    block = []
    pin = port = layer = None
    while position < len(words):
        keyword = words[position]
        where = block[-1] if block else "top"
        if keyword == "END":
            # a port and the obstructions end bare, every other block by its name
            if where in ("PORT", "OBS"):
                position += 1
                if where == "PORT":
                    pin["ports"].append(port)
                block.pop()
                continue
            if position + 1 == len(words):
                raise LefError(f"{path} ends after END")
            name = words[position + 1]
            position += 2
            if not block and name == "LIBRARY":
                continue
            if where == "PIN":
                if name != pin["name"]:
                    raise LefError(f"{path}: PIN {pin['name']} ends as {name}")
            elif where == "MACRO":
                if name != macro["name"]:
                    raise LefError(f"{path}: MACRO {macro['name']} ends as {name}")
            elif where != name:
                raise LefError(f"{path}: END {name} inside {where}")
            block.pop()
            continue
        if keyword in ("MACRO", "PIN"):
            if position + 1 == len(words):
                raise LefError(f"{path} ends after {keyword}")
            name = words[position + 1]
            position += 2
            if keyword == "MACRO":
                if where != "top":
                    raise LefError(f"{path}: MACRO inside {where}")
                if macro is not None:
                    raise LefError(f"{path} holds more than one macro")
                macro = {"name": name, "attributes": [], "pins": {}, "obs": []}
            else:
                if where != "MACRO":
                    raise LefError(f"{path}: PIN {name} outside the macro")
                if name in macro["pins"]:
                    raise LefError(f"{path}: PIN {name} twice")
                pin = {"name": name, "attributes": {}, "ports": []}
                macro["pins"][name] = pin
            block.append(keyword)
            continue
        if keyword in ("PORT", "OBS", "UNITS"):
            expected = {"PORT": "PIN", "OBS": "MACRO", "UNITS": "top"}[keyword]
            if where != expected:
                raise LefError(f"{path}: {keyword} inside {where}")
            position += 1
            if keyword == "PORT":
                port = []
            elif keyword == "OBS":
                port = macro["obs"]
            layer = None
            block.append(keyword)
            continue

        found = statement()
        if where == "top":
            if keyword not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                raise LefError(f"{path}: unexpected {keyword} outside the macro")
        elif where == "UNITS":
            if found[:2] == ["DATABASE", "MICRONS"]:
                dbu = int(found[2])
        elif where == "MACRO":
            if keyword not in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "EEQ"):
                raise LefError(f"{path}: unexpected {keyword} in MACRO {macro['name']}")
            macro["attributes"].append(found)
        elif where == "PIN":
            if keyword.startswith("ANTENNA"):
                pin["attributes"].setdefault("ANTENNA", []).append(" ".join(found))
            elif keyword in ("DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "PROPERTY"):
                pin["attributes"][keyword] = " ".join(found[1:])
            else:
                raise LefError(f"{path}: unexpected {keyword} in PIN {pin['name']}")
        else:
            if keyword == "LAYER":
                layer = " ".join(found[1:])
            elif keyword in ("RECT", "POLYGON"):
                if layer is None:
                    raise LefError(f"{path}: {keyword} before any LAYER in {where}")
                port.append((layer, keyword, found[1:]))
            elif keyword in ("VIA", "CLASS"):
                port.append(("", keyword, found[1:]))
            else:
                raise LefError(f"{path}: unexpected {keyword} in {where}")
    if block:
        raise LefError(f"{path} ends inside {block[-1]}")
    if macro is None:
        raise LefError(f"{path} holds no macro")
    if dbu is None:
        raise LefError(f"{path} gives no DATABASE MICRONS")
    return macro, dbu


NUMBER = re.compile(r"-?[\d.]+(e-?\d+)?")


def coordinates(values, dbu):
    digits = round(math.log10(dbu))
    shown = []
    for value in values:
        if NUMBER.fullmatch(value):
            shown.append(f"{round(float(value) * dbu) / dbu:.{digits}f}")
        else:
            shown.append(value)
    return " ".join(shown)


def shape_lines(shapes, dbu):
    def key(shape):
        layer, kind, values = shape
        return layer, kind, [float(value) if NUMBER.fullmatch(value) else math.inf for value in values], values
    return [f"{layer or '-'} {kind} {coordinates(values, dbu)}" for layer, kind, values in sorted(shapes, key=key)]


def pin_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def listing(macro, dbu):
    lines = [f"MACRO {macro['name']}"]
    for attribute in sorted(macro["attributes"], key=lambda statement: statement[0]):
        lines.append(f"{attribute[0]} {coordinates(attribute[1:], dbu)}")
    for name in sorted(macro["pins"], key=pin_key):
        pin = macro["pins"][name]
        attributes = " ".join(f"{key} {value}" for key, value in sorted(pin["attributes"].items()) if key != "ANTENNA")
        lines.append(f"PIN {name} {attributes}".rstrip())
        for antenna in sorted(pin["attributes"].get("ANTENNA", [])):
            lines.append(f"  {antenna}")
        ports = sorted(shape_lines(port, dbu) for port in pin["ports"])
        for number, shapes in enumerate(ports, start=1):
            lines += [f"  port {number} {shape}" for shape in shapes]
    layers = sorted({layer for layer, kind, _ in macro["obs"] if layer})
    lines.append(f"OBS layers {' '.join(layers) if layers else 'none'}")
    lines += [f"OBS {shape}" for shape in shape_lines(macro["obs"], dbu)]
    return lines


def read_listing(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error}")
    body = [line for line in lines if not line.startswith("#")]
    if not body or not body[0].startswith("MACRO "):
        raise LefError(f"{path} is no pin listing")
    return [line for line in body if not line.startswith("OBS")], [line for line in body if line.startswith("OBS")]


def compare(reference_path, listing_path):
    """Outline and pins must match the reference; the obstructions are only reported."""
    reference, reference_obs = read_listing(reference_path)
    current, current_obs = read_listing(listing_path)
    name = current[0].split()[1]
    moved = len(set(reference_obs) ^ set(current_obs))
    obs = "the same" if reference_obs == current_obs else f"different in {moved} lines, not compared"
    if reference == current:
        print(f"lef pins: {name} has the outline and {sum(line.startswith('PIN ') for line in current)} pins of "
              f"{reference_path}; obstructions {obs}")
        return True
    changed = []
    matcher = difflib.SequenceMatcher(None, reference, current, autojunk=False)
    for tag, first, last, start, end in matcher.get_opcodes():
        if tag == "equal":
            continue
        changed += [f"- {owner(reference, number)}{reference[number].strip()}" for number in range(first, last)]
        changed += [f"+ {owner(current, number)}{current[number].strip()}" for number in range(start, end)]
    print(f"lef pins: {name} differs from {reference_path} in outline or pins; obstructions {obs}")
    for line in changed[:40]:
        print(f"  {line}")
    if len(changed) > 40:
        print(f"  ... {len(changed) - 40} lines more")
    return False


def owner(lines, number):
    """The pin that a shape line belongs to, for the report of a difference."""
    if not lines[number].startswith("  "):
        return ""
    while number > 0 and not lines[number].startswith("PIN "):
        number -= 1
    return f"{lines[number].split()[1]}: "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", nargs="?")
    parser.add_argument("--output")
    parser.add_argument("--header", help="the first line of the listing, after '# '")
    parser.add_argument("--compare", nargs=2, metavar=("REFERENCE", "LISTING"))
    args = parser.parse_args()

    try:
        if args.compare:
            sys.exit(0 if compare(*args.compare) else 1)
        if not args.lef:
            fail("no LEF given")
        macro, dbu = read_lef(args.lef)
        lines = ([f"# {args.header}"] if args.header else []) + listing(macro, dbu)
    except LefError as error:
        fail(str(error))
    text = "\n".join(lines) + "\n"
    if args.output:
        Path(args.output).write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
