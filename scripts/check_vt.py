#!/usr/bin/env python3
# ============================================================================
# check_vt.py
# SLVT share of standard cells in a netlist
# ============================================================================

import re
import sys
from collections import Counter

LIMIT_PERCENT = 35.0

CELL = re.compile(r"^[A-Za-z0-9_]+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^(" + IDENTIFIER + r")\s*(?:#\s*\(.*?\)\s*)?(" + IDENTIFIER + r")\s*\((.*)\)$", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire|tri|supply0|supply1|assign|reg)\b")


def fail(message):
    print(f"FAIL slvt: {message}")
    print("VT FAIL")
    sys.exit(1)


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    for word in re.split(r"\bendmodule\b", text):
        yield from (" ".join(part.split()) for part in word.split(";"))
        yield "endmodule"


def parse(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    modules = {}
    current = None
    for statement in statements(text):
        if not statement:
            continue
        if statement == "endmodule":
            current = None
            continue
        if statement.startswith("module "):
            name = statement.split()[1].split("(")[0]
            current = modules.setdefault(name, Counter())
            continue
        if current is None:
            if statement.startswith("`timescale"):
                continue
            fail(f"cannot parse outside a module: '{statement[:60]}'")
        if DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"cannot parse in a module: '{statement[:60]}'")
        current[match.group(1)] += 1
    return modules


def count(modules, name, totals, depth=0):
    if depth > 64:
        fail(f"module {name} instantiates itself")
    for master, number in modules[name].items():
        if master in modules:
            inner = Counter()
            count(modules, master, inner, depth + 1)
            for key, value in inner.items():
                totals[key] += value * number
        else:
            totals[master] += number


def main():
    if len(sys.argv) != 2:
        fail("usage: check_vt.py NETLIST")
    modules = parse(sys.argv[1])
    if not modules:
        fail(f"no module in {sys.argv[1]}")

    instantiated = {master for body in modules.values() for master in body if master in modules}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        fail(f"expected one top module, found {len(tops)}")

    totals = Counter()
    count(modules, tops[0], totals)
    flavours = Counter()
    others = Counter()
    for master, number in totals.items():
        match = CELL.match(master)
        if match and not PHYSICAL.match(master):
            flavours[match.group(1)] += number
        elif not match:
            others[master] += number

    cells = sum(flavours.values())
    if cells == 0:
        fail(f"no standard cell in {tops[0]}")
    share = 100.0 * flavours["SL"] / cells

    print(f"{'flavour':<10}{'cells':>10}{'share':>9}")
    for flavour, label in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        print(f"{label:<10}{flavours[flavour]:>10}{100.0 * flavours[flavour] / cells:>8.1f}%")
    for master, number in sorted(others.items()):
        print(f"{master:<30}{number:>6} (not counted)")

    if share > LIMIT_PERCENT:
        fail(f"{share:.1f}% of {cells} cells are SLVT, above {LIMIT_PERCENT:.0f}%")
    print(f"VT PASS ({share:.1f}% SLVT of {cells} cells)")


if __name__ == "__main__":
    main()
