import json
import math
import re
from pathlib import Path

# the specification's clock targets
PORT_CLOCKS = ("clk", "ring_clk", "jtag_tck")
PORT_LOAD_MAX_FF = 5.0
PORT_TRANSITION_MAX_PS = 60.0
TOP_SKEW_MAX_PS = {"SS": 50.0, "FF": 35.0}
STREAMS = ("s_axis_smp", "s_axis_path", "m_axis_sym")
STREAM_MODES = ("func", "scan_capture", "mbist")
STREAM_SKEW_MAX_PS = 25.0
MEMORY_OFFSET_MAX_PS = 20.0
REORDER_MEMORY = re.compile(r"u_reorder\.g_write\[\d+\]\.u_sram\.u_macro$")
HOLD_PORT = "m_axis_sym_tready"
# hold cells after the port in release 1.6 (eq_top 38), which no later layout may exceed
RELEASE_1_6_HOLD_PORT_CELLS = 5
TAP_DIFFERENCE_MAX_PS = 5.0
CORNERS = ("SS", "FF")

PORT_SKEW_ITEM = re.compile(r"port_skew/([^/]+)/([^/]+)/([^/]+)$")
PORT_SKEW_LIMIT = re.compile(r"\(at most (-?[0-9.]+(?:e[-+]?\d+)?)\)")


class MissingInput(Exception):
    pass


class Rows:
    def __init__(self, source):
        self.source = source
        self.rows = []

    def add(self, target, measured, passed, source=None):
        self.rows.append((target, measured, passed, source or self.source))

    def info(self, target, measured):
        self.rows.append((target, measured, None, self.source))

    def missing(self, target, error):
        self.rows.append((target, str(error), False, self.source))


def load(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise MissingInput(f"missing {path}")
    try:
        data = json.loads(path.read_text())
    except ValueError as error:
        raise MissingInput(f"{path} is no JSON: {error}")
    if not isinstance(data, dict) or not isinstance(data.get("sessions"), dict) or not data["sessions"]:
        raise MissingInput(f"{path} holds no sessions")
    for key in ("modes", "corners", "run"):
        if key not in data:
            raise MissingInput(f"{path} has no {key}")
    for mode in data["modes"]:
        for corner in data["corners"]:
            if corner not in data["sessions"].get(mode, {}):
                raise MissingInput(f"{path} has no session of {mode} {corner}")
    return data


def session(data, mode, corner, part):
    try:
        return data["sessions"][mode][corner][part]
    except (KeyError, TypeError):
        raise MissingInput(f"no {part} measured in {mode} {corner}")


def figure(value):
    if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
        raise MissingInput(f"{value!r} is no figure")
    return float(value)


def guarded(rows, target, step):
    try:
        step()
    except (MissingInput, KeyError, TypeError, ValueError) as error:
        rows.missing(target, error)


def port_skew_limits(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise MissingInput(f"missing {path}")
    try:
        report = json.loads(path.read_text())
        items = report["checks"]["clocks"]["items"]
    except (ValueError, KeyError, TypeError):
        raise MissingInput(f"{path} has no clocks check")
    limits = {}
    for item in items:
        match = PORT_SKEW_ITEM.match(str(item.get("name", "")))
        if not match:
            continue
        text = str(item.get("text", ""))
        found = PORT_SKEW_LIMIT.search(text)
        if " ns " not in text or not found:
            raise MissingInput(f"{path}: {item.get('name')} gives no limit in ns: {text!r}")
        limits[match.groups()] = 1000.0 * float(found.group(1))
    if not limits:
        raise MissingInput(f"{path} gives no port skew limit")
    return limits


def check_ports(rows, data):
    for clock in PORT_CLOCKS:
        def step(clock=clock):
            worst = {}
            for mode in data["modes"]:
                ports = session(data, mode, "SS", "ports")
                if clock not in ports:
                    raise MissingInput(f"no port of {clock} measured in {mode} SS")
                port = ports[clock]
                for key in ("total_ff", "transition_ps"):
                    if key not in worst or figure(port[key]) > worst[key][0]:
                        worst[key] = (figure(port[key]), mode, port)
            total, mode, port = worst["total_ff"]
            rows.add(f"{clock} port load <= {PORT_LOAD_MAX_FF:.0f} fF, pins and wire, at SS",
                     f"{total:.2f} fF ({figure(port['pin_ff']):.2f} pins, {figure(port['wire_ff']):.2f} wire, "
                     f"{port['loads']} {'cell' if port['loads'] == 1 else 'cells'}; {mode})", total <= PORT_LOAD_MAX_FF)
            slew, mode, port = worst["transition_ps"]
            rows.add(f"{clock} port transition <= {PORT_TRANSITION_MAX_PS:.0f} ps at the first cell, SDC's driver, at SS",
                     f"{slew:.1f} ps at {port['first_pin']} ({mode})", slew <= PORT_TRANSITION_MAX_PS)
        guarded(rows, f"{clock} port load and transition", step)


def worst_row(data, corner, modes, part, pick):
    worst = None
    for mode in modes:
        found = pick(session(data, mode, corner, part), mode)
        if found is None:
            continue
        if worst is None or found[0] > worst[0]:
            worst = found
    return worst


def check_top_skew(rows, data):
    for corner in CORNERS:
        bar = TOP_SKEW_MAX_PS[corner]

        def step(corner=corner, bar=bar):
            def pick(registers, mode):
                if "top" not in registers.get("clk", {}):
                    raise MissingInput(f"no clk top row in {mode} {corner}")
                row = registers["clk"]["top"]
                return (figure(row["skew"]), mode, row)
            skew, mode, row = worst_row(data, corner, data["modes"], "registers", pick)
            rows.add(f"top's clk skew <= {bar:.0f} ps at {corner}, every mode",
                     f"{skew:.1f} ps ({figure(row['min']):.1f} to {figure(row['max']):.1f}, {row['count']} pins; {mode})",
                     skew <= bar)
        guarded(rows, f"top's clk skew at {corner}", step)


def check_streams(rows, data, limits_source):
    modes = [mode for mode in STREAM_MODES if mode in data["modes"]]
    for corner in CORNERS:
        def step(corner=corner):
            if len(modes) != len(STREAM_MODES):
                raise MissingInput(f"the stream modes {', '.join(STREAM_MODES)} are not all measured")

            def pick(groups, mode):
                found = groups.get("streams", {}).get("clk")
                if not found:
                    raise MissingInput(f"no clk register of the streams in {mode} {corner}")
                return (figure(found["skew"]), mode, found)
            skew, mode, row = worst_row(data, corner, modes, "port_registers", pick)
            rows.add(f"stream port registers' skew <= {STREAM_SKEW_MAX_PS:.0f} ps at {corner}, {', '.join(modes)}",
                     f"{skew:.1f} ps ({row['count']} registers, {figure(row['min']):.1f} to {figure(row['max']):.1f}; {mode})",
                     skew <= STREAM_SKEW_MAX_PS)
            groups = session(data, mode, corner, "port_registers")
            top = session(data, mode, corner, "registers")["clk"]["top"]
            means = ", ".join(f"{group} {figure(groups[group]['clk']['mean']):.1f}" for group in STREAMS
                              if groups.get(group, {}).get("clk"))
            rows.info(f"stream port registers' mean beside the top's at {corner}",
                      f"{means}, all {figure(row['mean']):.1f} against the top's {figure(top['mean']):.1f} ps ({mode})")
        guarded(rows, f"stream port registers at {corner}", step)

    limits = {}
    try:
        limits = port_skew_limits(limits_source)
    except MissingInput as error:
        for group in ("rst_n", "scan_in"):
            rows.add(f"{group} port registers' skew <= the sign-off's port skew limit", str(error), False,
                     str(limits_source))
        return
    for group in ("rst_n", "scan_in"):
        for corner in CORNERS:
            def step(corner=corner, group=group):
                worst = None
                empty = []
                for mode in data["modes"]:
                    clocks = session(data, mode, corner, "port_registers").get(group)
                    if clocks is None:
                        raise MissingInput(f"no {group} row in {mode} {corner}")
                    if not clocks:
                        empty.append(mode)
                        continue
                    for clock, row in clocks.items():
                        if (mode, corner, clock) not in limits:
                            raise MissingInput(f"{limits_source} has no port skew limit of {clock} in {mode} {corner}")
                        limit = limits[mode, corner, clock]
                        margin = figure(row["skew"]) - limit
                        if worst is None or margin > worst[0]:
                            worst = (margin, mode, clock, row, limit)
                if worst is None:
                    raise MissingInput(f"no register lies on a clocked path of {group} in any mode at {corner}")
                margin, mode, clock, row, limit = worst
                note = f"; none in {', '.join(empty)}" if empty else ""
                rows.add(f"{group} port registers' skew <= the sign-off's port skew limit at {corner}",
                         f"{figure(row['skew']):.1f} ps against {limit:.0f} ps ({row['count']} registers of {clock}, "
                         f"{mode}{note})", margin <= 0, f"{rows.source}, {limits_source}")
            guarded(rows, f"{group} port registers at {corner}", step)


def reorder_memories(data):
    names = set()
    for mode in data["modes"]:
        for corner in data["corners"]:
            names |= {name for name in session(data, mode, corner, "memories") if REORDER_MEMORY.search(name)}
    if not names:
        raise MissingInput("no reorder memory among the measured memories")
    return sorted(names)


def check_memories(rows, data):
    try:
        names = reorder_memories(data)
    except MissingInput as error:
        rows.missing("reorder memories within 20 ps of their registers", error)
        return
    for corner in CORNERS:
        for name in names:
            def step(corner=corner, name=name):
                worst = None
                for mode in data["modes"]:
                    memories = session(data, mode, corner, "memories")
                    if name not in memories:
                        raise MissingInput(f"{name} is not measured in {mode} {corner}")
                    memory = memories[name]
                    arrival = figure(memory["arrival"])
                    launch = arrival - figure(memory["launch_mean"])
                    capture = arrival - figure(memory["capture_mean"])
                    if worst is None or max(abs(launch), abs(capture)) > worst[0]:
                        worst = (max(abs(launch), abs(capture)), launch, capture, mode)
                largest, launch, capture, mode = worst
                rows.add(f"{name} within {MEMORY_OFFSET_MAX_PS:.0f} ps of its registers at {corner}",
                         f"{launch:+.1f} ps from the launching mean, {capture:+.1f} ps from the capturing ({mode})",
                         largest <= MEMORY_OFFSET_MAX_PS)
            guarded(rows, f"{name} at {corner}", step)


def check_holds(rows, data):
    def step():
        worst = None
        for mode in data["modes"]:
            holds = session(data, mode, "FF", "holds")
            if holds.get("port") != HOLD_PORT:
                raise MissingInput(f"the hold count of {mode} FF is of {holds.get('port')}, not {HOLD_PORT}")
            if worst is None or len(holds["cells"]) > len(worst[0]):
                worst = (holds["cells"], mode)
        cells, mode = worst
        listed = ", ".join(cells[:4]) + (f" and {len(cells) - 4} more" if len(cells) > 4 else "")
        rows.add(f"no hold cell on the paths from {HOLD_PORT} into registers, at FF",
                 f"{len(cells)} cells{' (' + listed + ')' if cells else ''}; {mode}", not cells)
        rows.add(f"hold cells on the paths from {HOLD_PORT} no more than release 1.6's {RELEASE_1_6_HOLD_PORT_CELLS}, at FF",
                 f"{len(cells)} cells; {mode}", len(cells) <= RELEASE_1_6_HOLD_PORT_CELLS)
    guarded(rows, f"hold cells after {HOLD_PORT}", step)


def compare(rows, first, second):
    modes = [mode for mode in first["modes"] if mode in second["modes"]]
    if not modes:
        rows.missing("the same modes in both builds", "no mode is measured in both")
        return
    for corner in CORNERS:
        for part, label in (("trunk", "tap"), ("memories", "memory")):
            def step(corner=corner, part=part, label=label):
                flagged = []
                largest = None
                count = 0
                for mode in modes:
                    one = arrivals_of(first, mode, corner, part)
                    other = arrivals_of(second, mode, corner, part)
                    for name in sorted(set(one) | set(other)):
                        if name not in one or name not in other:
                            flagged.append(f"{name} only in {'the first' if name in one else 'the second'} ({mode})")
                            continue
                        count += 1
                        difference = other[name] - one[name]
                        if largest is None or abs(difference) > abs(largest[0]):
                            largest = (difference, name, mode)
                        if abs(difference) > TAP_DIFFERENCE_MAX_PS:
                            flagged.append(f"{name} {one[name]:.1f} to {other[name]:.1f} ps ({mode})")
                if not count:
                    raise MissingInput(f"no {label} is measured in both builds at {corner}")
                shown = "; ".join(flagged[:6]) + (f"; and {len(flagged) - 6} more" if len(flagged) > 6 else "")
                measured = (f"largest {largest[0]:+.1f} ps at {largest[1]} ({largest[2]}) of {count} arrivals"
                            if largest else "none matched")
                if flagged:
                    measured += f"; {len(flagged)} flagged: {shown}"
                rows.add(f"each {label}'s arrival within {TAP_DIFFERENCE_MAX_PS:.0f} ps between the builds at {corner}",
                         measured, not flagged)
            guarded(rows, f"{label} arrivals at {corner}", step)


def arrivals_of(data, mode, corner, part):
    found = session(data, mode, corner, part)
    if part == "memories":
        return {name: figure(memory["arrival"]) for name, memory in found.items()}
    return {f"{clock} {name}": figure(buffer["arrival"]) for clock, buffers in found.items()
            for name, buffer in buffers.items() if buffer["role"] == "tap"}
