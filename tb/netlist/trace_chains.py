import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "signed"}


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.ports = []
        self.instances = {}
        self.drivers = {}


class ChainError(Exception):
    pass


def tokens(text):
    for token in TOKEN.findall(text):
        if not token.startswith("//") and not token.startswith("/*"):
            yield token


def interfaces(paths):
    # port directions of cells and memories, from their simulation models
    found = {}
    declaration = re.compile(r"\b(input|output|inout)\b([^;]*)")
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(errors="replace"), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            directions = {}
            for direction, rest in declaration.findall(match.group(2)):
                rest = re.sub(r"\[[^\]]*\]", " ", rest)
                for word in re.split(r"[\s,()]+", rest):
                    if word in ("input", "output", "inout"):
                        break
                    if word and word not in KEYWORDS and re.match(r"[A-Za-z_]\w*$", word):
                        directions.setdefault(word, direction)
            found[match.group(1)] = directions
    return found


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise ChainError(f"netlist syntax: expected {expected!r}, found {token!r}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def bit(name, index):
    return f"{name}[{index}]"


def expression(parser, module):
    # one connection, as a list of bits, most significant first
    token = parser.peek()
    if token == ")":
        return []
    if token == "{":
        parser.take("{")
        bits = []
        while True:
            bits += expression(parser, module)
            if parser.peek() == ",":
                parser.take(",")
                continue
            parser.take("}")
            return bits
    token = parser.take()
    if re.match(r"\d+'", token):
        width = int(token.split("'")[0])
        return [f"constant:{token}"] * width
    name = name_of(token)
    if parser.peek() == "[":
        parser.take("[")
        high = int(parser.take())
        low = high
        if parser.peek() == ":":
            parser.take(":")
            low = int(parser.take())
        parser.take("]")
        step = -1 if high >= low else 1
        return [bit(name, i) for i in range(high, low + step, step)]
    if name in module.widths:
        high, low = module.widths[name]
        step = -1 if high >= low else 1
        return [bit(name, i) for i in range(high, low + step, step)]
    return [name]


def parse_netlist(path):
    parser = Parser(Path(path).read_text())
    modules = {}
    while parser.peek() is not None:
        if parser.take() != "module":
            continue
        module = Module(name_of(parser.take()))
        modules[module.name] = module
        parser.skip_statement()
        while parser.peek() != "endmodule":
            word = parser.take()
            if word in ("input", "output", "inout", "wire"):
                width = None
                if parser.peek() == "[":
                    parser.take("[")
                    high = int(parser.take())
                    parser.take(":")
                    low = int(parser.take())
                    parser.take("]")
                    width = (high, low)
                while True:
                    name = name_of(parser.take())
                    if width:
                        module.widths[name] = width
                    if word != "wire":
                        module.directions[name] = word
                        module.ports.append(name)
                    if parser.take() == ";":
                        break
            elif word == "assign":
                left = expression(parser, module)
                parser.take("=")
                right = expression(parser, module)
                parser.take(";")
                for target, source in zip(left, right):
                    module.drivers[target] = ("assign", source)
            else:
                cell = name_of(word)
                instance = name_of(parser.take())
                pins = {}
                parser.take("(")
                while parser.peek() != ")":
                    parser.take(".")
                    pin = name_of(parser.take())
                    parser.take("(")
                    bits = expression(parser, module)
                    parser.take(")")
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, net in enumerate(bits):
                            pins[bit(pin, len(bits) - 1 - index)] = net
                    if parser.peek() == ",":
                        parser.take(",")
                parser.take(")")
                parser.take(";")
                module.instances[instance] = (cell, pins)
        parser.take("endmodule")
    return modules


def connect(modules, known):
    # the driver of every net, once all netlists are read
    for module in modules.values():
        for port in module.ports:
            if module.directions[port] == "input":
                high, low = module.widths.get(port, (None, None))
                if high is None:
                    module.drivers[port] = ("port", port)
                else:
                    step = -1 if high >= low else 1
                    for i in range(high, low + step, step):
                        module.drivers[bit(port, i)] = ("port", bit(port, i))
    for module in modules.values():
        for instance, (cell, pins) in module.instances.items():
            directions = modules[cell].directions if cell in modules else known.get(cell)
            if directions is None:
                raise ChainError(f"no model gives the pins of {cell} ({instance})")
            for pin, net in pins.items():
                if directions.get(pin.split("[")[0]) == "output":
                    module.drivers[net] = ("cell", instance, pin)


def kind(cell):
    if cell.startswith(("SDFH", "SDFL")):
        return "scan"
    if cell.startswith(("DLL", "DHL")):
        return "latch"
    if cell.startswith(("INV", "CKINV")):
        return "inverter"
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    return None


def trace(modules, top, net, stop_port):
    # walk back from a chain's output to its input; each net has one driver
    elements = []
    inverters = 0
    scope = []
    module = modules[top]
    limit = sum(len(m.instances) for m in modules.values()) + 10
    for _ in range(limit):
        driver = module.drivers.get(net)
        if driver is None:
            raise ChainError(f"net {'.'.join(s[0] for s in scope + [(net, None)])} has no driver")
        if driver[0] == "assign":
            net = driver[1]
            continue
        if driver[0] == "port":
            if not scope:
                if driver[1] != stop_port:
                    raise ChainError(f"chain starts at {driver[1]}, not {stop_port}")
                elements.reverse()
                return elements, inverters
            instance, module = scope.pop()
            net = module.instances[instance][1].get(driver[1])
            if net is None:
                raise ChainError(f"{instance} pin {driver[1]} is not connected")
            continue
        _, instance, pin = driver
        cell, pins = module.instances[instance]
        path = ".".join([s[0] for s in scope] + [instance])
        if cell in modules:
            scope.append((instance, module))
            module = modules[cell]
            net = pin
            continue
        role = kind(cell)
        if role == "scan" and pin == "QN":
            elements.append(("flop", path, cell))
            net = pins.get("SI")
        elif role == "latch" and pin == "Q":
            elements.append(("latch", path, cell))
            net = pins.get("D")
        elif role == "inverter":
            inverters += 1
            net = pins.get("A")
        elif role == "buffer":
            net = pins.get("A")
        else:
            raise ChainError(f"chain broken at {path} ({cell} pin {pin})")
        if net is None or net.startswith("constant:"):
            raise ChainError(f"chain broken at {path} ({cell}): input tied or open")
    raise ChainError("chain does not end")


def flow_report(path):
    # the flow's record of the stitched order, keyed by chain
    chains = {}
    for line in Path(path).read_text().splitlines():
        fields = line.replace("\\", "").split()
        if not fields:
            continue
        if fields[0] == "chain":
            chains[int(fields[1])] = ("segment", fields[6:])
        else:
            chains.setdefault(int(fields[0]), ("chain", []))[1].append(fields[1])
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--report")
    parser.add_argument("--out", required=True)
    parser.add_argument("--list")
    args = parser.parse_args()

    known = interfaces(args.models)
    modules = {}
    for path in args.netlist:
        modules.update(parse_netlist(path))
    connect(modules, known)
    if args.top not in modules:
        raise ChainError(f"module {args.top} is not in the netlists")
    top = modules[args.top]
    high, low = top.widths.get("scan_out", (0, 0))
    count = abs(high - low) + 1
    recorded = flow_report(args.report) if args.report else None

    lines = []
    listing = []
    failed = False
    for chain in range(count):
        try:
            elements, inverters = trace(modules, args.top, bit("scan_out", chain), bit("scan_in", chain))
        except ChainError as error:
            print(f"chain {chain}: {error}", file=sys.stderr)
            failed = True
            continue
        flops = [e for e in elements if e[0] == "flop"]
        latches = [e for e in elements if e[0] == "latch"]
        parity = (len(flops) + inverters) % 2
        lines.append(f"{len(flops):08x} {parity:x}")
        listing += [f"{chain} {e[0]} {e[1]} {e[2]}" for e in elements]
        print(f"chain {chain}: {len(flops)} flip-flops, {len(latches)} lockup latches, "
              f"{inverters} inverters, output {'inverted' if parity else 'true'}")
        if recorded is not None:
            form, names = recorded.get(chain, (None, []))
            ours = [e[1].replace("\\", "") for e in elements]
            if form == "chain":
                ours = [e[1].replace("\\", "") for e in flops]
            else:
                ours = ours[:len(names)]
            if ours != names:
                print(f"chain {chain}: netlist order differs from the flow's report", file=sys.stderr)
                failed = True
    if failed:
        sys.exit(1)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    if args.list:
        Path(args.list).write_text("\n".join(listing) + "\n")


if __name__ == "__main__":
    try:
        main()
    except ChainError as error:
        print(f"trace: {error}", file=sys.stderr)
        sys.exit(1)
