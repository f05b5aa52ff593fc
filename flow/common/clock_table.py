import argparse
import math
import sys
from pathlib import Path

GROUPS = ("top", "partitions", "ports")
GROUP_TITLES = {"top": "Top's registers", "partitions": "Partitions' registers", "ports": "Port registers"}
LEVELS = ("partitions", "top")


def fail(message):
    print(f"clock table: {message}")
    sys.exit(1)


def read_run(path, mode, corner):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing measurement {path}")
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 9 or words[0] != mode or words[1] != corner or words[3] not in GROUPS:
            fail(f"{path}:{number} is no measurement of {mode} {corner}: {line!r}")
        try:
            count = int(words[4])
            low, mean, high, spread = (float(word) for word in words[5:])
        except ValueError:
            fail(f"{path}:{number} has a field that is no number: {line!r}")
        values = (low, mean, high, spread)
        if count <= 0 or not all(math.isfinite(value) for value in values) or not low <= mean <= high:
            fail(f"{path}:{number} is out of order or empty: {line!r}")
        if abs(spread - (high - low)) > 0.15:
            fail(f"{path}:{number} gives a skew that is not max less min: {line!r}")
        key = (words[2], words[3])
        if key in rows:
            fail(f"{path}:{number} repeats {key[0]} {key[1]}")
        rows[key] = (count, low, mean, high, high - low)
    return rows


def read_memories(path, mode, corner, rows):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing measurement {path}")
    memories = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 10 or words[0] != mode or words[1] != corner or words[3] not in LEVELS:
            fail(f"{path}:{number} is no memory measurement of {mode} {corner}: {line!r}")
        clock, level, name = words[2:5]
        try:
            latency, launch_mean, capture_mean = (float(words[index]) for index in (5, 7, 9))
            launch_count, capture_count = int(words[6]), int(words[8])
        except ValueError:
            fail(f"{path}:{number} has a field that is no number: {line!r}")
        if launch_count <= 0 or capture_count <= 0:
            fail(f"{path}:{number} has no launching or no capturing register: {line!r}")
        if not all(math.isfinite(value) for value in (latency, launch_mean, capture_mean)):
            fail(f"{path}:{number} has a time that is not finite: {line!r}")
        if (clock, level) not in rows:
            fail(f"{path}:{number} is clocked by {clock}, which reaches no register of the {level}: {line!r}")
        if name in memories:
            fail(f"{path}:{number} repeats {name}")
        memories[name] = (clock, level, latency, launch_count, launch_mean, capture_count, capture_mean)
    return memories


def read_depths(path, mode, corner, rows):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing measurement {path}")
    depths = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 7 or words[0] != mode or words[1] != corner or words[3] != "top":
            fail(f"{path}:{number} is no depth measurement of {mode} {corner}: {line!r}")
        try:
            count, low, high = (int(word) for word in words[4:])
        except ValueError:
            fail(f"{path}:{number} has a field that is no whole number: {line!r}")
        if count <= 0 or not 0 < low <= high:
            fail(f"{path}:{number} is out of order or empty: {line!r}")
        clock = words[2]
        if (clock, "top") not in rows:
            fail(f"{path}:{number} gives a depth for {clock}, which has no arrival at the top's registers: {line!r}")
        if clock in depths:
            fail(f"{path}:{number} repeats {clock}")
        depths[clock] = (count, low, high)
    return depths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--measurements", required=True, help="folder with MODE/CORNER/insertion.txt and memories.txt")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--expect", nargs="+", required=True, help="CLOCK:GROUP,GROUP")
    parser.add_argument("--memories", nargs="+", required=True, help="LEVEL:COUNT")
    parser.add_argument("--memory-mode", required=True, help="mode of the memory table in the include")
    parser.add_argument("--run", required=True)
    parser.add_argument("--target", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--include", required=True)
    args = parser.parse_args()
    if not args.run.strip():
        fail("no run is named for the layouts")

    expected = []
    for item in args.expect:
        clock, _, groups = item.partition(":")
        expected += [(clock, group) for group in groups.split(",")]

    memory_counts = {}
    for item in args.memories:
        level, _, count = item.partition(":")
        if level not in LEVELS or not count.isdigit():
            fail(f"--memories takes LEVEL:COUNT with a level of {', '.join(LEVELS)}, not {item!r}")
        memory_counts[level] = int(count)
    if args.memory_mode not in args.modes:
        fail(f"the memory table's mode {args.memory_mode} is not measured")

    measured = {}
    memories = {}
    depths = {}
    for mode in args.modes:
        for corner in args.corners:
            rows = read_run(Path(args.measurements, mode, corner, "insertion.txt"), mode, corner)
            missing = [f"{clock} {group}" for clock, group in expected if (clock, group) not in rows]
            if missing:
                fail(f"{mode} {corner} has no measurement of {', '.join(missing)}")
            measured[mode, corner] = rows
            found = read_memories(Path(args.measurements, mode, corner, "memories.txt"), mode, corner, rows)
            for level in LEVELS:
                count = sum(1 for memory in found.values() if memory[1] == level)
                if count != memory_counts.get(level, 0):
                    fail(f"{mode} {corner} has {count} memories in the {level}, not {memory_counts.get(level, 0)}")
            memories[mode, corner] = found
            found_depths = read_depths(Path(args.measurements, mode, corner, "depth.txt"), mode, corner, rows)
            missing = sorted({clock for clock, group in expected if group == "top"} - set(found_depths))
            if missing:
                fail(f"{mode} {corner} has no tree depth of {', '.join(missing)}")
            depths[mode, corner] = found_depths
    (first_mode, first_corner), first = next(iter(memories.items()))
    for (mode, corner), found in memories.items():
        for name in sorted(set(first) ^ set(found)):
            where = f"{mode} {corner}" if name in found else f"{first_mode} {first_corner}"
            fail(f"only {where} measures {name}")

    source = f"make {args.target}, from the layouts of {args.run}"
    table = [f"# generated by {source}; clock arrival at the register clock pins in ps, midway between early and late",
             "",
             f"{'mode':<13} {'corner':<6} {'clock':<9} {'registers':<11} {'count':>6} {'min':>8} {'mean':>8} {'max':>8} {'skew':>8}"]
    for (mode, corner), rows in measured.items():
        for (clock, group), (count, low, mean, high, skew) in sorted(rows.items(), key=lambda item: (item[0][0], GROUPS.index(item[0][1]))):
            table.append(f"{mode:<13} {corner:<6} {clock:<9} {group:<11} {count:>6} {low:>8.1f} {mean:>8.1f} {high:>8.1f} {skew:>8.1f}")
    table += ["",
              "# tree depth: buffers, inverters and clock gates from the clock port to the top's register clock pins",
              "",
              f"{'mode':<13} {'corner':<6} {'clock':<9} {'registers':>9} {'min':>6} {'max':>6}"]
    for (mode, corner), found in depths.items():
        for clock, (count, low, high) in sorted(found.items()):
            table.append(f"{mode:<13} {corner:<6} {clock:<9} {count:>9} {low:>6} {high:>6}")
    table += ["",
              "# memories: arrival at the clk pin in ps, midway between early and late, beside the mean arrival of the registers "
              "of its clock that launch into its inputs and capture from its outputs; offset is the memory less that mean",
              "",
              f"{'mode':<13} {'corner':<6} {'clock':<9} {'memory':<52} {'arrival':>8} {'launching':>9} {'mean':>8} {'offset':>7} "
              f"{'capturing':>9} {'mean':>8} {'offset':>7}"]
    for (mode, corner), found in memories.items():
        for name, (clock, _, latency, launch_count, launch_mean, capture_count, capture_mean) in sorted(found.items()):
            table.append(f"{mode:<13} {corner:<6} {clock:<9} {name:<52} {latency:>8.1f} {launch_count:>9} {launch_mean:>8.1f} "
                         f"{latency - launch_mean:>+7.1f} {capture_count:>9} {capture_mean:>8.1f} {latency - capture_mean:>+7.1f}")
    Path(args.table).write_text("\n".join(table) + "\n")

    clocks = sorted({clock for clock, _ in expected})
    include = [f".. generated by flow/common/clock_table.py (make {args.target}); do not edit",
               "",
               f".. list-table:: Clock arrival at the registers in ps, {args.run}",
               "   :header-rows: 1",
               "",
               "   * - Mode",
               "     - Corner",
               "     - Clock"]
    include += [f"     - {GROUP_TITLES[group]}, mean (min to max)" for group in GROUPS]
    include += ["     - Port register skew"]
    for (mode, corner), rows in measured.items():
        for clock in clocks:
            include += [f"   * - {mode}", f"     - {corner}", f"     - ``{clock}``"]
            for group in GROUPS:
                if (clock, group) in rows:
                    count, low, mean, high, _ = rows[clock, group]
                    include.append(f"     - {mean:.0f} ({low:.0f} to {high:.0f})")
                else:
                    include.append("     - none")
            include.append(f"     - {rows[clock, 'ports'][4]:.1f}" if (clock, "ports") in rows else "     - none")

    include += ["",
                f".. list-table:: Depth of the top's clock trees in {args.memory_mode}, in cells from the clock port to the "
                f"top's register clock pins, {args.run}",
                "   :header-rows: 1",
                "",
                "   * - Clock"]
    include += [f"     - {corner} depth" for corner in args.corners]
    for clock in sorted(depths[args.memory_mode, args.corners[0]]):
        include.append(f"   * - ``{clock}``")
        for corner in args.corners:
            _, low, high = depths[args.memory_mode, corner][clock]
            include.append(f"     - {low}" if low == high else f"     - {low} to {high}")

    include += ["",
                f".. list-table:: Clock arrival at the memories in {args.memory_mode} in ps, and its offset from the "
                f"launching and capturing registers, {args.run}",
                "   :header-rows: 1",
                "",
                "   * - Memory"]
    for corner in args.corners:
        include += [f"     - {corner} arrival", f"     - {corner} offset from launching", f"     - {corner} offset from capturing"]
    for name in sorted(memories[args.memory_mode, args.corners[0]]):
        include.append(f"   * - ``{name}``")
        for corner in args.corners:
            _, _, latency, _, launch_mean, _, capture_mean = memories[args.memory_mode, corner][name]
            include += [f"     - {latency:.0f}", f"     - {latency - launch_mean:+.1f}", f"     - {latency - capture_mean:+.1f}"]
    Path(args.include).write_text("\n".join(include) + "\n")


if __name__ == "__main__":
    main()
