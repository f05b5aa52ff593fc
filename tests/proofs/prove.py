import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
RTL = ROOT / "rtl"

CHOLESKY = ["eq_cholesky.sv", "eq_rsqrt.sv", "eq_rsqrt_table.sv", "eq_scale.sv", "eq_round_sat.sv", "eq_saturate.sv",
            "eq_lane_bank.sv", "eq_lane.sv"]

# the draw's own edit, applied to a renamed copy of the module so that design and mutant can
# stand side by side
CHOLESKY_EDIT = {
    "file": "eq_cholesky.sv",
    "line": 211,
    "old": "(phase >= 4'd10)",
    "new": "(1'b1)",
    "module": ("eq_cholesky", "eq_cholesky_mutant"),
}

# the draw inverts the value that the if on line 54 gives access_write, so the copy assigns that
# value, inverted, after the if: ~in_data[7] on a header and ~access_write on every other byte
RING_NODE_EDIT = {
    "file": "eq_ring_node.sv",
    "line": 57,
    "old": "end",
    "new": "end\n      access_write <= ~(header ? in_data[7] : access_write);",
    "module": ("eq_ring_node", "eq_ring_node_mutant"),
}

# value[18] at 0 in the detector's compare, in a copy that the engine's copy takes for lane 1's
# imaginary part alone (eq_saturate_lane, in the checker)
SATURATE_EDITS = [
    {
        "file": "eq_saturate.sv",
        "line": 8,
        "old": "value[24:15] != {10{value[15]}}",
        "new": "{value[24:19], 1'b0, value[17:15]} != {10{value[15]}}",
        "module": ("eq_saturate", "eq_saturate_mutant"),
    },
    {
        "file": "eq_cholesky.sv",
        "line": 226,
        "old": "eq_saturate u_saturate_im (",
        "new": "eq_saturate_lane #(.LANE (l)) u_saturate_im (",
        "module": ("eq_cholesky", "eq_cholesky_mutant"),
    },
]

# both engines with their registers turned into shared inputs and their next states into outputs,
# so that one step covers every state. The reader makes the reciprocal square root's table a ROM,
# which the solver would hold as free state in each copy, so it goes back to logic first.
ENGINE_MITER = [
    "setattr -mod -unset top",
    "hierarchy -check",
    "proc",
    "flatten",
    "memory_map -rom-only",
    "opt_clean",
    "dffunmap",
    "expose -dff -evert-dff saturate_design saturate_mutant",
    "miter -equiv -flatten -make_assert saturate_design saturate_mutant saturate_miter",
    "hierarchy -top saturate_miter",
]

# survivors of the mutant draws that no input can tell apart from the design, or their parts that can be proved;
# each proof must pass, and fail once its checker is given a real difference
PROOFS = {
    "substitution_row": {
        "mutant": "rtl/eq_substitution.sv:133, bit 1 of 10'sd257 inverted in band_read",
        "top": "eq_substitution",
        "rtl": ["eq_substitution.sv", "eq_scale.sv", "eq_saturate.sv", "eq_round_sat.sv", "eq_clock_gate.sv"],
        "check": "substitution_row.sv",
        "engine": "smtbmc yices",
        "depth": 12,
        "bad": ("row <= 10'sd259", "row <= 10'sd256"),
    },
    "gram_slot_taps": {
        "mutant": "rtl/eq_gram.sv:155, sample[4] stuck at 1 in slot_taps",
        "top": "eq_gram",
        "rtl": ["eq_gram.sv", "eq_clock_gate.sv"],
        "check": "gram_slot_taps.sv",
        "engine": "smtbmc yices",
        "depth": 2,
        "bad": ("9'd16", "9'd256"),
    },
    "frame_scales_reset": {
        "mutant": "rtl/eq_frame_scales.sv:170, reset of amplitude_valid lost",
        "top": "frame_scales_reset",
        "rtl": ["eq_frame_scales.sv", "eq_reset_sync.sv"],
        "check": "frame_scales_reset.sv",
        "engine": "smtbmc yices",
        "depth": 6,
        "bad": (".scan_mode   (1'b0)", ".scan_mode   (1'b1)"),
    },
    "cholesky_issue": {
        "mutant": "rtl/eq_cholesky.sv:211, phase >= 4'd10 stuck at 1 in lane_valid, control side",
        "top": "cholesky_issue",
        "rtl": CHOLESKY,
        "edit": CHOLESKY_EDIT,
        "check": "cholesky_lane_valid.sv",
        "part": True,
        "engine": "smtbmc yices",
        "depth": 4,
        "bad": ("(row == -10'sd7 || row == 10'sd255)))", "(row == 10'sd255)))"),
    },
    "cholesky_lead_in": {
        "mutant": "rtl/eq_cholesky.sv:211, phase >= 4'd10 stuck at 1 in lane_valid, rows -7 to 0",
        "top": "cholesky_lead_in",
        "rtl": CHOLESKY,
        "edit": CHOLESKY_EDIT,
        "check": "cholesky_lane_valid.sv",
        "part": True,
        "engine": "smtbmc yices",
        "mode": "bmc",
        "depth": 106,
        "bad": ("u_pair.row == 10'sd0 && u_pair.phase == 4'd0", "u_pair.row == -10'sd1 && u_pair.phase == 4'd0"),
    },
    "lane_tags": {
        "mutant": "rtl/eq_substitution.sv:359, lane 0 tag 4 compare stuck at 0 in the partial-sum store",
        "top": "eq_partition",
        "rtl": None,
        "check": "lane_tags.sv",
        "engine": "abc pdr",
        "depth": 20,
        "bad": ("reset_cycles >= 4'd8", "reset_cycles >= 4'd0"),
    },
    "ring_node_access": {
        "mutant": "rtl/eq_ring_node.sv:54, the value of the if (header) inverted in access_write",
        "top": "ring_node_access",
        "rtl": ["eq_ring_node.sv"],
        "edit": RING_NODE_EDIT,
        "check": "ring_node_access.sv",
        "engine": "smtbmc yices",
        "depth": 4,
        "bad": ("u_design.byte_index == 2'd0", "u_design.byte_index == 2'd1"),
    },
    "saturate_lane_tags": {
        "mutant": "rtl/eq_saturate.sv:8, value[18] stuck at 0 in lane 1's imaginary detector, lane 1 tags",
        "top": "eq_partition",
        "rtl": None,
        "check": "saturate_lane_tags.sv",
        "part": True,
        "engine": "abc pdr",
        "depth": 20,
        "bad": ("reset_cycles >= 4'd8", "reset_cycles >= 4'd0"),
    },
    "saturate_engine": {
        "mutant": "rtl/eq_saturate.sv:8, value[18] stuck at 0 in lane 1's imaginary detector, engine",
        "top": "saturate_miter",
        "rtl": CHOLESKY,
        "edit": SATURATE_EDITS,
        "check": "saturate_engine.sv",
        "part": True,
        "tops": ["saturate_design", "saturate_mutant"],
        "script": ENGINE_MITER,
        "engine": "smtbmc yices",
        "depth": 1,
        "bad": ("lane_out_tag[1][7:3] != 5'b00001", "1'b1"),
    },
}


def partition_files():
    import json
    design = json.loads((ROOT / "designs" / "eq_partition.json").read_text())
    return [ROOT / name for name in design["files"]]


def build_mutant(edit, folder):
    lines = (RTL / edit["file"]).read_text().splitlines(keepends=True)
    index = edit["line"] - 1
    if lines[index].count(edit["old"]) != 1:
        raise SystemExit(f"{edit['file']}:{edit['line']} no longer holds {edit['old']!r} once")
    lines[index] = lines[index].replace(edit["old"], edit["new"])
    original, renamed = edit["module"]
    text = "".join(lines)
    if text.count(f"module {original} (") != 1:
        raise SystemExit(f"{edit['file']} does not declare module {original} once")
    path = folder / ("mutant_" + edit["file"])
    path.write_text(text.replace(f"module {original} (", f"module {renamed} (", 1))
    return path


def build_mutants(edits, folder):
    return [build_mutant(edit, folder) for edit in (edits if isinstance(edits, list) else [edits])]


def run(name, spec, out, bad):
    folder = out / (name + ("_bad" if bad else ""))
    folder.mkdir(parents=True, exist_ok=True)
    check = (HERE / spec["check"]).read_text()
    if bad:
        old, new = spec["bad"]
        if old not in check:
            raise SystemExit(f"{name}: the bad variant's text {old!r} is not in {spec['check']}")
        check = check.replace(old, new, 1)
    (folder / spec["check"]).write_text(check)
    rtl = partition_files() if spec["rtl"] is None else [RTL / f for f in spec["rtl"]]
    if "edit" in spec:
        rtl = rtl + build_mutants(spec["edit"], folder)
    files = [str(f) for f in rtl] + [str(HERE / "formal_icg.v"), str(folder / spec["check"])]
    tops = " ".join(f"--top {module}" for module in spec.get("tops", [spec["top"]]))
    script = spec.get("script", [f"prep -top {spec['top']}"])
    (folder / "proof.sby").write_text(
        "[options]\nmode {mode}\ndepth {depth}\n\n[engines]\n{engine}\n\n[script]\n"
        "read_verilog -formal {memories}\nread_slang {tops} {files}\n{script}\n".format(
            mode=spec.get("mode", "prove"), depth=spec["depth"], engine=spec["engine"], tops=tops,
            memories=HERE / "formal_memories.v", files=" ".join(files), script="\n".join(script)))
    result = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, capture_output=True, text=True)
    (folder / "sby.log").write_text(result.stdout + result.stderr)
    status = "PASS" if result.returncode == 0 and "DONE (PASS" in result.stdout else \
             "FAIL" if "DONE (FAIL" in result.stdout else \
             "UNKNOWN" if "DONE (UNKNOWN" in result.stdout else "ERROR"
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    out = Path(args.out).resolve()
    failed = 0
    for name in args.names or PROOFS:
        spec = PROOFS[name]
        proved = run(name, spec, out, bad=False)
        refuted = run(name, spec, out, bad=True)
        # the real difference may lie beyond the unrolled depth, so an undecided result also refutes
        good = proved == "PASS" and refuted != "PASS"
        failed += not good
        shown = "part shown" if spec.get("part") else "equivalent"
        print(f"{name:20} proof {proved}, with a real difference {refuted}: "
              f"{shown if good else 'NOT SHOWN'} ({spec['mutant']})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
