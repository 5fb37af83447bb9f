#!/usr/bin/env python3
# ============================================================================
# prove_mutants.py
# Sequential equivalence of mutated modules with the originals
# ============================================================================

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# Each case copies the named RTL files twice, applies its edits to the gate
# copy only, and proves that the outputs agree from a start of zeros. An
# equal case answers a surviving mutant. A differ case is an observable
# mutant of the same module, which the proof must reject.
CLOCK_GATE = "rtl/common/spl_clock_gate.v"
BANK       = "rtl/lane/spl_splitter_bank.v"
TREE       = "rtl/lane/spl_tree_flops.v"
CONTROL    = "rtl/top/spl_control.v"

CASES = [
    {
        "name": "start_pending",
        "about": "control 99, spl_control.v:114, stop_flush stuck at 1 in 'stop_flush || stop_start'",
        "expect": "equal",
        "files": [CONTROL],
        "top": "spl_control",
        "edits": [
            (CONTROL, "if (state == RUN && (stop_flush || stop_start))",
             "if (state == RUN && (1'b1 || stop_start))"),
        ],
    },
    {
        "name": "start_pending_on_flush",
        "about": "observable: a FLUSH marks a pass start pending",
        "expect": "differ",
        "files": [CONTROL],
        "top": "spl_control",
        "edits": [
            (CONTROL, "start_pending <= stop_start;", "start_pending <= stop_flush;"),
        ],
    },
    {
        "name": "level4_gate_clock",
        "about": "all 14, spl_clock_gate.v:21, clk inverted in 'clk & enable_latch' "
                    "of the level-4 node-11 splitter gate",
        "expect": "equal",
        "files": [CLOCK_GATE, BANK, TREE],
        "top": "spl_tree_flops",
        "bench": "tree_flops_proof.sv",
        "multiclock": True,
        "edits": [
            (CLOCK_GATE, "module spl_clock_gate (",
             "module spl_clock_gate #(parameter MUTANT = 0) ("),
            (CLOCK_GATE, "assign gated_clk = clk & enable_latch;",
             "assign gated_clk = (MUTANT ? ~clk : clk) & enable_latch;"),
            (BANK, "spl_clock_gate u_gate (",
             "spl_clock_gate #(.MUTANT(NODES == 16 && j == 11)) u_gate ("),
        ],
    },
    {
        "name": "level4_gate_enable",
        "about": "observable: the level-4 node-11 splitter is written in every cycle",
        "expect": "differ",
        "files": [CLOCK_GATE, BANK, TREE],
        "top": "spl_tree_flops",
        "bench": "tree_flops_proof.sv",
        "multiclock": True,
        "edits": [
            (BANK, ".enable      (write & (node == j)),",
             ".enable      ((NODES == 16 && j == 11) | (write & (node == j))),"),
        ],
    },
]

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

def copy_sources(case, work):
    gold, gate = [], []
    for path in case["files"]:
        text = (ROOT / path).read_text()
        edited = text
        for target, old, new in case["edits"]:
            if target != path:
                continue
            count = edited.count(old)
            if count != 1:
                raise RuntimeError(f"{path}: '{old}' found {count} times, the edit needs exactly one")
            edited = edited.replace(old, new)
        name = pathlib.Path(path).name
        (work / f"gold_{name}").write_text(text)
        (work / f"gate_{name}").write_text(edited)
        gold.append(f"gold_{name}")
        gate.append(f"gate_{name}")
    return gold, gate


def model_script(case, gold, gate):
    top = case["top"]
    lines = [
        f"read_verilog -sv {' '.join(gold)}",
        f"hierarchy -top {top}",
        "proc",
        "memory -nomap",
        "flatten",
        "design -stash gold",
        f"read_verilog -sv {' '.join(gate)}",
        f"hierarchy -top {top}",
        "proc",
        "memory -nomap",
        "flatten",
        "design -stash gate",
        f"design -copy-from gold -as gold {top}",
        f"design -copy-from gate -as gate {top}",
    ]
    if "bench" in case:
        bench = HERE / case["bench"]
        bench_top = re.search(r"^module\s+(\w+)", bench.read_text(), re.M).group(1)
        lines += [f"read_verilog -formal {bench}", f"hierarchy -top {bench_top}", "proc", "flatten"]
    else:
        lines += ["miter -equiv -flatten -make_assert gold gate miter", "hierarchy -top miter"]

    # Both copies and the bench start from zeros
    lines.append("setundef -zero -init")
    if case.get("multiclock"):
        lines.append("clk2fflogic")
    else:
        lines += ["async2sync", "dffunmap"]
    lines += [
        "chformal -cover -live -fair -remove",
        "setundef -undriven -anyseq",
        "opt -full",
        "memory_map -formal",
        "techmap",
        "opt -fast",
        "formalff -clk2ff",
        "setundef -zero -init",
        "simplemap",
        "dffunmap",
        "aigmap",
        "opt_clean",
        "stat",
        "write_aiger -I -B -zinit proof.aig",
    ]
    return "\n".join(lines) + "\n"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# Signal correspondence pairs the registers of the two copies first, and PDR
# then proves what is left.
ABC_SCRIPT = "read_aiger proof.aig; fold; strash; scorr; pdr -T {limit}; write_cex -a cex.aiw"


def prove(case, out, limit):
    work = out / case["name"]
    work.mkdir(parents=True, exist_ok=True)
    gold, gate = copy_sources(case, work)
    (work / "model.ys").write_text(model_script(case, gold, gate))

    model = subprocess.run(["yosys", "-q", "-l", "model.log", "model.ys"], cwd=work,
                           capture_output=True, text=True)
    if model.returncode != 0:
        return "error", "model did not build (model.log)"

    try:
        abc = subprocess.run(["yosys-abc", "-c", ABC_SCRIPT.format(limit=limit)], cwd=work,
                             capture_output=True, text=True, timeout=limit + 60)
    except subprocess.TimeoutExpired:
        return "undecided", f"no answer in {limit} s"
    (work / "abc.log").write_text(abc.stdout + abc.stderr)
    if "Property proved" in abc.stdout:
        return "equal", "proved"
    if re.search(r"was asserted in frame \d+", abc.stdout):
        frame = re.search(r"was asserted in frame (\d+)", abc.stdout).group(1)
        return "differ", f"counterexample at step {frame}"
    return "undecided", "no proof and no counterexample (abc.log)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/checks/mutant_proofs")
    parser.add_argument("--limit", type=int, default=900, help="seconds for each proof")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()

    out = (ROOT / args.out).resolve()
    failed = 0
    for case in CASES:
        if args.cases and case["name"] not in args.cases:
            continue
        verdict, detail = prove(case, out, args.limit)
        status = "PASS" if verdict == case["expect"] else "FAIL"
        failed += status == "FAIL"
        print(f"{case['name']:<24} {status}  expected {case['expect']:<6} got {verdict} ({detail})")
        print(f"{'':<24} {case['about']}")
        sys.stdout.flush()
    print(f"{failed} of the cases failed" if failed else "every case gave its expected answer")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
