import argparse
import re
from pathlib import Path

MODULE = re.compile(r"(`celldefine\s*)?\bmodule\s+(\w+).*?\bendmodule\b(\s*`endcelldefine)?", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--replace", action="append", default=[], help="project model that takes the kit's place")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    replaced = set()
    own = []
    for path in args.replace:
        text = Path(path).read_text()
        replaced.update(re.findall(r"\bmodule\s+(\w+)", text))
        own.append(text)

    parts = []
    for path in sorted(Path(args.kit).glob("asap7sc7p5t_*_RVT_*.v")):
        text = path.read_text()
        parts.append(MODULE.sub(lambda m: "" if m.group(2) in replaced else m.group(0), text))

    # the kit models the regular threshold only; the others share its logic
    out = []
    for flavor in ("R", "L", "SL"):
        for text in parts + own:
            out.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(out))


if __name__ == "__main__":
    main()
