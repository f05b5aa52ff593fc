import argparse
import json
import re
import sys


def fail(message):
    print(f"revision difference: {message}")
    sys.exit(1)


def register(point):
    """The RTL register of a compare point such as u_tap.dr_shift[28]$_DFFE_PN0P_:data."""
    name = point.split(":", 1)[0]
    return name.split("$", 1)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--exit", type=int, required=True)
    parser.add_argument("--patch", required=True)
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
        comparison = report["comparison"]
        differences = comparison["differences"]
        truncated = comparison["differences_truncated"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"no readable report in {args.report}: {error}")

    # the check must find the designs unequal and list every difference
    if args.exit != 1 or verdict != "NOT-EQUIVALENT":
        fail(f"the check ended with exit {args.exit} and verdict {verdict}, not with a list of differences")
    if truncated or not differences:
        fail("the list of differences is empty or cut short")
    points = [difference["golden"] for difference in differences]
    if any(not point.endswith(":data") for point in points):
        fail(f"a difference is not at a register's data: {[p for p in points if not p.endswith(':data')]}")
    differing = {register(point) for point in points}

    targets = set()
    for line in open(args.patch):
        match = re.match(r"\s*target\s+(\S+)\s*$", line)
        if match and match.group(1) != "{}":
            targets.add(register(match.group(1).rsplit("/", 1)[0]))
    if not targets:
        fail(f"{args.patch} names no target register")

    for name in sorted(differing):
        print(f"revision difference: {name} differs, patched: {'yes' if name in targets else 'no'}")
    if differing != targets:
        fail(f"registers that differ without a patch entry: {sorted(differing - targets)}; "
             f"patched without a difference: {sorted(targets - differing)}")
    print(f"revision difference: {len(differing)} registers differ, and the patch changes exactly those")


if __name__ == "__main__":
    main()
