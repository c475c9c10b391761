#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist or database."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import Counter

TARGET_PCT = 35.0
RESULTS = "build/flow/results/asap7/lacquer_pmi/base"
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fakeram")
FLAVORS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}

DUMP_MASTERS = """
read_db {database}
foreach inst [[ord::get_db_block] getInsts] {{
    puts "MASTER [[$inst getMaster] getName]"
}}
"""


def fail(message):
    print(f"vt_share: {message}")
    print("VT SHARE FAIL")
    sys.exit(1)


def netlist_cells(path):
    """Cell counts of the top module, with every submodule counted once for each instance."""
    modules = {}
    module = None
    for line in open(path):
        text = line.strip()
        match = re.match(r"^module\s+(\\\S+|\w+)", text)
        if match:
            module = modules.setdefault(match.group(1).lstrip("\\"), Counter())
            continue
        if text.startswith("endmodule"):
            module = None
            continue
        match = re.match(r"^(\\\S+|\w+)\s+(\\\S+|\w+)\s*\(", text)
        if module is not None and match and match.group(1) not in ("module", "assign"):
            module[match.group(1).lstrip("\\")] += 1

    children = {child for counts in modules.values() for child in counts if child in modules}
    tops = [name for name in modules if name not in children]
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top modules")

    def flatten(name, depth=0):
        if depth > 100:
            fail(f"module {name} instantiates itself")
        total = Counter()
        for child, count in modules[name].items():
            if child in modules:
                for cell, inner in flatten(child, depth + 1).items():
                    total[cell] += count * inner
            else:
                total[child] += count
        return total

    return flatten(tops[0])


def database_cells(path):
    if shutil.which("openroad") is None:
        fail("openroad is not on PATH")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DUMP_MASTERS.format(database=os.path.abspath(path)))
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                             capture_output=True, text=True, timeout=1200)
    except subprocess.TimeoutExpired:
        fail("openroad timed out")
    finally:
        os.unlink(script.name)
    masters = [line[7:] for line in run.stdout.splitlines() if line.startswith("MASTER ")]
    if run.returncode != 0 or not masters:
        print(run.stdout[-2000:] + run.stderr[-2000:])
        fail(f"openroad could not read {path}")
    return Counter(masters)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", nargs="?", default=os.path.join(RESULTS, "1_2_yosys.v"),
                        help="a Verilog netlist or an OpenROAD database (.odb)")
    args = parser.parse_args()
    if not os.path.exists(args.design):
        fail(f"{args.design} is missing")

    cells = database_cells(args.design) if args.design.endswith(".odb") else netlist_cells(args.design)

    # Standard cells by Vt
    flavors = Counter()
    physical = 0
    others = Counter()
    for master, count in cells.items():
        match = STANDARD_CELL.match(master)
        if match and PHYSICAL_ONLY.match(master):
            physical += count
        elif match:
            flavors[FLAVORS[match.group(1)]] += count
        else:
            others[master] += count
    total = sum(flavors.values())
    if total == 0:
        fail(f"no standard cell in {args.design}")

    print(f"Design {args.design}: {total} standard cells, {physical} tap, filler and decap cells left out")
    print(f"{'Vt':<6}{'cells':>9}{'share':>9}")
    for flavor in ("SLVT", "LVT", "RVT", "SRAM"):
        print(f"{flavor:<6}{flavors[flavor]:>9}{100.0 * flavors[flavor] / total:>8.1f}%")
    for master, count in sorted(others.items()):
        print(f"not a standard cell: {count} x {master}")
    unknown = [master for master in others if not MACRO.match(master)]
    if unknown:
        fail(f"cells of unknown kind: {', '.join(sorted(unknown))}")

    share = 100.0 * flavors["SLVT"] / total
    if share > TARGET_PCT:
        print(f"vt_share: {share:.1f}% SLVT cells, target at most {TARGET_PCT:.0f}%")
        print("VT SHARE FAIL")
        sys.exit(1)
    print(f"VT SHARE PASS: {share:.1f}% SLVT cells, target at most {TARGET_PCT:.0f}%")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"stopped on {type(error).__name__}: {error}")
