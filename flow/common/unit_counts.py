import argparse
import re
import sys
from pathlib import Path

# the partition's own registers, by the first name of their path
OWN_GROUPS = (
    ("path lists of the sample banks", r"g_bank_list"),
    ("staging path list", r"g_staging_path|staging_\w+"),
    ("path list check", r"list_open|list_beat"),
    ("frame gain scale of each bank", r"bank_scale_gain"),
    ("input registers", r"\w+_q"),
    ("output registers", r"sym_data|sym_valid|sym_last|bist_fail"),
    ("status counters", r"stat_\w+"),
)

CELL_LINE = re.compile(r"^\s*(\d+)\s+([0-9.]+)\s+(\S+)$")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
FLIP_FLOP = re.compile(r"^(DFF|SDF)")
INSTANCE = re.compile(r"^\s*(eq_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\(", re.MULTILINE)


def fail(message):
    print(f"unit counts: {message}")
    sys.exit(1)


def read_text(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing report {path}")
    return path.read_text()


def read_cells(path, module):
    total = None
    counted = 0
    standard = 0
    flops = 0
    name = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        stripped = line.strip()
        if not stripped or stripped.endswith("- ports") or stripped.endswith("- port bits"):
            continue
        if stripped.startswith("Chip area for module") or stripped.startswith("of which used for sequential"):
            continue
        heading = re.fullmatch(r"=== (\S+) ===", stripped)
        if heading:
            if name is not None:
                fail(f"{path}:{number}: a second design {heading.group(1)}")
            name = heading.group(1)
            continue
        match = CELL_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line: {stripped}")
        count, cell = int(match.group(1)), match.group(3)
        if cell == "cells":
            total = count
            continue
        counted += count
        if STANDARD_CELL.search(cell):
            standard += count
            if FLIP_FLOP.match(cell):
                flops += count
    if name != module:
        fail(f"{path} reports design {name}, not {module}")
    if total is None:
        fail(f"{path} has no cell total")
    if counted != total:
        fail(f"{path}: cells listed add up to {counted}, not the total {total}")
    return {"cells": standard, "macros": total - standard, "flops": flops}


def read_registers(path):
    kept = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: unparsed line: {line.strip()}")
        if fields[1] == "kept":
            kept.append(fields[0])
        elif fields[1] != "removed":
            fail(f"{path}:{number}: unknown fate {fields[1]}")
    if not kept:
        fail(f"{path} lists no kept register")
    return kept


def read_instances(rtl_dir):
    children = {}
    for path in sorted(rtl_dir.glob("*.sv")):
        text = re.sub(r"//.*", "", path.read_text())
        modules = re.findall(r"^module\s+(\w+)", text, re.MULTILINE)
        if len(modules) != 1:
            continue
        children[modules[0]] = {instance: module for module, instance in INSTANCE.findall(text)}
    return children


def unit_path(register, top, children):
    # the units that a register lies in, outermost first, with their instance paths
    units = []
    module = top
    prefix = []
    for part in register.split("."):
        prefix.append(part)
        child = children.get(module, {}).get(re.sub(r"\[.*", "", part))
        if child is None:
            continue
        units.append((child, ".".join(prefix)))
        module = child
    return units


def own_group(register):
    first = re.sub(r"\[.*", "", register.split(".")[0])
    for label, pattern in OWN_GROUPS:
        if re.fullmatch(pattern, first):
            return label
    return first


def number(value):
    return "-" if value is None else f"{value:,}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl-dir", type=Path, required=True)
    parser.add_argument("--registers", type=Path, required=True)
    parser.add_argument("--cells", type=Path, required=True)
    parser.add_argument("--unit", action="append", default=[], help="MODULE=CELLS_REPORT")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--target", required=True)
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    total = read_cells(args.cells, args.top)
    kept = read_registers(args.registers)
    if len(kept) != total["flops"]:
        fail(f"{args.registers} keeps {len(kept)} registers, {args.cells} has {total['flops']} flip-flops")

    alone = {}
    for item in args.unit:
        module, _, report = item.partition("=")
        if not report:
            fail(f"--unit {item} is not MODULE=REPORT")
        alone[module] = read_cells(Path(report), module)

    children = read_instances(args.rtl_dir)
    if not children.get(args.top):
        fail(f"no unit instances found in {args.top} under {args.rtl_dir}")

    # flip-flops of each unit, by depth, and the partition's own by group
    unit_flops = {}
    unit_instances = {}
    own_flops = {}
    for register in kept:
        units = unit_path(register, args.top, children)
        if not units:
            group = own_group(register)
            own_flops[group] = own_flops.get(group, 0) + 1
            continue
        for depth, (module, path) in enumerate(units):
            key = (units[0][0], depth, module)
            unit_flops[key] = unit_flops.get(key, 0) + 1
            unit_instances.setdefault(key, set()).add(path)

    missing = sorted(set(alone) - {key[2] for key in unit_flops})
    if missing:
        fail(f"no register of the partition lies in {', '.join(missing)}")

    rows = []
    unit_cells = 0
    outer = sorted({key[0] for key in unit_flops}, key=lambda module: -unit_flops[(module, 0, module)])
    for module in outer:
        for key in sorted((key for key in unit_flops if key[0] == module), key=lambda key: (key[1], -unit_flops[key])):
            _, depth, name = key
            count = len(unit_instances[key])
            cells = alone[name]["cells"] * count if name in alone else None
            if depth == 0 and cells is not None:
                unit_cells += cells
            label = ("  " * depth) + name + (f" x {count}" if count > 1 else "")
            flops_alone = alone[name]["flops"] * count if name in alone else None
            rows.append((label, unit_flops[key], flops_alone, cells))
    own_total = sum(own_flops.values())
    rows.append((f"{args.top}'s own registers", own_total, None, None))
    for label, flops in sorted(own_flops.items(), key=lambda item: -item[1]):
        rows.append(("  " + label, flops, None, None))
    # units synthesized alone keep logic that the whole partition's synthesis shares or removes across their
    # ports, so their sum is given as it is and no remainder is taken from it
    rows.append(("units alone, summed", None, None, unit_cells))

    width = max(len(row[0]) for row in rows) + 2
    lines = [
        f"# generated by make {args.target} with {Path(*Path(__file__).parts[-3:]).as_posix()}, do not edit",
        f"# commit {args.commit}; flip-flops from {args.registers.name} of the {args.top} synthesis, "
        f"cells from each unit synthesized alone (standard cells, memories apart)",
        "",
        f"{'unit':<{width}}{'flip-flops':>12}{'alone':>10}{'cells alone':>14}",
    ]
    for label, flops, flops_alone, cells in rows:
        lines.append(f"{label:<{width}}{number(flops):>12}{number(flops_alone):>10}{number(cells):>14}")
    lines.append(f"{args.top + ', synthesized whole':<{width}}{number(len(kept)):>12}{'':>10}{number(total['cells']):>14}")
    lines.append("")
    lines.append(f"{args.top} also holds {total['macros']} memories; "
                 f"units nested in another are indented and counted in it")
    args.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
