import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(")


def module_text(paths, top):
    for path in paths:
        text = Path(path).read_text(errors="replace")
        match = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule\b", text, re.S)
        if match:
            return match.group(1)
    return None


def netlist_macros(text, label, register):
    # a register keeps its RTL name, followed by the synthesis suffix after '$'
    found = []
    for cell, name, pins in INSTANCE.findall(text):
        plain = name[1:] if name.startswith("\\") else name
        pin_names = PIN.findall(pins)
        if (plain == register or plain.startswith(register + "$")) and "CLK" in pin_names:
            found.append((cell, name, pin_names))
    if len(found) != 1:
        raise SystemExit(f"{len(found)} flip-flops named {register} in the netlist, expected one")
    cell, name, pins = found[0]
    if "D" not in pins or "CLK" not in pins or ("Q" in pins) == ("QN" in pins):
        raise SystemExit(f"{name} ({cell}) has pins {pins}, expected D, CLK and one of Q or QN")
    instance = f"dut.{name} " if name.startswith("\\") else f"dut.{name}"
    value = f"(~{instance}.QN)" if "QN" in pins else f"{instance}.Q"
    return [f"`define {label}_D {instance}.D",
            f"`define {label}_CLK {instance}.CLK",
            f"`define {label}_VALUE {value}"], f"{register}: {cell} {name}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--register", action="append", required=True, metavar="LABEL=NAME")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = module_text(args.netlist, args.top) if args.netlist else None
    if args.netlist and text is None:
        raise SystemExit(f"no module {args.top} in {' '.join(args.netlist)}")

    lines = []
    for entry in args.register:
        label, register = entry.split("=", 1)
        if text is None:
            lines += [f"`define {label}_VARIABLE dut.{register}", f"`define {label}_VALUE dut.{register}"]
            print(f"{register}: RTL variable")
        else:
            macros, found = netlist_macros(text, label, register)
            lines += macros
            print(found)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
