import argparse
import shutil
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--file", required=True)
    parser.add_argument("--line", type=int, required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(args.rtl, out)

    path = out / args.file
    lines = path.read_text().splitlines(keepends=True)
    line = lines[args.line - 1]
    if line.count(args.old) != 1:
        raise SystemExit(f"{args.file}:{args.line} does not hold {args.old!r} once")
    lines[args.line - 1] = line.replace(args.old, args.new)
    path.write_text("".join(lines))
    print(f"{args.file}:{args.line}: {line.strip()}")
    print(f"{args.file}:{args.line}: {lines[args.line - 1].strip()}")


if __name__ == "__main__":
    main()
