#!/usr/bin/env python3
"""Idle and partial-load standard-cell power against full load, from gate-level activity of the layout's netlist."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

RESULTS = "build/flow/results/asap7/lacquer_pmi/base"
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms/asap7")
LIB_DIR = os.path.join(PLATFORM, "lib/NLDM")
TT_LIBS = ["AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz", "OA_{vt}_TT_nldm_211120.lib.gz",
           "SEQ_{vt}_TT_nldm_220123.lib", "SIMPLE_{vt}_TT_nldm_211120.lib.gz"]
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
RAM_LIBS = ["fakeram_256x64.lib", "fakeram7_128x64.lib"]
RAM_MODELS = ["tb/models/fakeram_256x64.v", "tb/models/fakeram7_128x64.v"]
BENCH = "tb/lacquer_pmi_tb.sv"
TRACE_MAIN = "tests/power_trace.cpp"
POWER_TCL = "scripts/power_report.tcl"
SDC = "constraints/func.sdc"
RC = "flow/parasitics.tcl"
THREADS = 4

RUNS = ["workload", "partial", "idle"]
LIMITS = {"idle": 15.0, "partial": 45.0}
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

WRITE_NETLIST = """
read_db {database}

# A net named like an instance makes the netlist illegal Verilog, so such
# nets are renamed in this copy and named back when activity is read.
set block [ord::get_db_block]
foreach net [$block getNets] {{
    if {{[$block findInst [$net getName]] ne "NULL"}} {{
        puts "RENAMED [$net getName]"
        $net rename "[$net getName]_net"
    }}
}}
write_verilog {netlist}
puts "NETLIST WRITTEN"
"""

# The kit's clock gates are statetables that read_liberty leaves out.
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;
  always_latch
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


class Failure(Exception):
    pass


def run(command, timeout, what, log, env=None):
    start = time.time()
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, env=env)
    except subprocess.TimeoutExpired:
        raise Failure(f"{what} timed out after {timeout} s (log {log})")
    text = open(log, errors="replace").read()
    if result.returncode != 0:
        print(text[-3000:])
        raise Failure(f"{what} failed with exit code {result.returncode} (log {log})")
    return text, time.time() - start


def figures(text):
    return {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (-?\d+)$", text, re.M)}


def bench_outcome(text, what):
    lines = text.splitlines()
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        raise Failure(f"{what} did not pass the bench")
    found = figures(text)
    for name in ("traffic_start_ns", "traffic_end_ns"):
        if name not in found:
            raise Failure(f"{what} printed no FIGURE {name}")
    if found["traffic_end_ns"] <= found["traffic_start_ns"]:
        raise Failure(f"{what} has an empty traffic window")
    return found


def verilator_flags():
    return ["--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
            "-Wno-MULTIDRIVEN", "--x-initial", "unique", "--x-assign", "unique", "-j", str(THREADS),
            "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"]


def cell_models(netlist, work, timeout):
    """Verilog of every cell in the netlist, from the kit's TT Liberty read at run time."""
    text = open(netlist).read()
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|SL|R))\s", text, re.M))
    # The RTL's own cells too: the tree sizes its ICGx1 gates up, so a netlist
    # after the tree no longer holds the cell that the RTL names.
    for path in json.load(open("design.json"))["files"]:
        used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|SL|R))\s", open(path).read(), re.M))
    flavours = sorted({name.rsplit("_", 1)[1] for name in used})
    libs = [os.path.join(LIB_DIR, "asap7sc7p5t_" + name.format(vt=VT_NAMES[vt])) for vt in flavours for name in TT_LIBS]
    for path in libs:
        if not os.path.isfile(path):
            raise Failure(f"{path} is missing")

    models = os.path.join(work, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in libs)
    script += f"opt_clean -purge\nwrite_verilog -noattr {models}\n"
    with open(os.path.join(work, "cells.ys"), "w") as out:
        out.write(script)
    run(["yosys", "-q", "-s", os.path.join(work, "cells.ys")], timeout, "yosys", os.path.join(work, "cells.log"))

    have = set(re.findall(r"^module\s+(\w+)", open(models).read(), re.M))
    extra = []
    missing = []
    for name in sorted(used - have):
        if name.startswith("ICG"):
            gating = subprocess.run(["zgrep", "-A3", f"cell ({name})"] + libs, capture_output=True, text=True).stdout
            if "latch_posedge_precontrol" not in gating:
                missing.append(f"{name} (not a latch_posedge_precontrol clock gate)")
            extra.append(CLOCK_GATE.format(name=name))
        elif PHYSICAL_ONLY.match(name) and not re.search(rf"^\s*{name}\s+\S+\s*\(\s*\.", text, re.M):
            extra.append(f"module {name};\nendmodule\n")
        else:
            missing.append(name)
    if missing:
        raise Failure(f"no cell model for {', '.join(missing)}")
    with open(models, "a") as out:
        out.write("\n// Clock gates and cells without pins, added by scripts/power_ratios.py\n")
        out.write("\n".join(extra))
    return models, libs


def read_saif(path):
    """{net: (transitions, time at 1)} of the top-level nets of lacquer_pmi_tb.dut, and the duration."""
    scope = []
    nets = {}
    duration = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("(DURATION"):
                duration = int(text.split()[1].rstrip(")"))
            elif text.startswith("(TIMESCALE"):
                if text != "(TIMESCALE 1ps)":
                    raise Failure(f"{path} counts time in other units than ps: {text}")
            elif text.startswith("(INSTANCE "):
                scope.append(text.split(None, 1)[1])
            elif text == "(NET":
                scope.append("NET")
            elif text == ")":
                if scope:
                    scope.pop()
            elif text.startswith("(") and "(TC " in text:
                if scope == ["TOP", "lacquer_pmi_tb", "dut", "NET"]:
                    match = re.match(r"^\((\S+) \(T0 \d+\) \(T1 (\d+)\) .*\(TC (\d+)\)\)$", text)
                    if not match:
                        raise Failure(f"unparsed SAIF line in {path}: {text}")
                    nets[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(2)))
            elif text and not text.startswith(("//", "(SAIF", "(DIRECTION", "(PROGRAM", "(DIVIDER")):
                raise Failure(f"unparsed SAIF line in {path}: {text}")
    if scope:
        raise Failure(f"{path} ends inside a scope")
    return nets, duration


def activity_file(saif, renamed, path):
    """Writes each net's transitions a second and its share of time at 1. The start file counts
    the bits that are 1 as the trace opens, which the main file took for a transition."""
    nets, duration = read_saif(saif)
    start, _ = read_saif(saif + ".start")
    if not duration or not nets:
        raise Failure(f"{saif} has no duration or no net of the design")
    if start.keys() != nets.keys():
        raise Failure(f"{saif} and its start file name different nets")
    back = {f"{name}_net": name for name in renamed}
    with open(path, "w") as out:
        for name, (toggles, high) in nets.items():
            toggles -= start[name][0]
            density = toggles / (duration * 1e-12)
            out.write(f"{back.get(name, name)}\t{density:.6g}\t{high / duration:.6g}\n")
    return len(nets), duration


def power_groups(text, what):
    groups = {}
    for name in GROUPS:
        match = re.search(rf"^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(?:\s+[\d.]+%)?\s*$", text, re.M)
        if not match:
            raise Failure(f"the power report of {what} has no {name} row")
        try:
            groups[name] = [float(value) for value in match.groups()]
        except ValueError:
            raise Failure(f"unparsed {name} row in the power report of {what}")
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", default=os.environ.get("POWER_DB", os.path.join(RESULTS, "6_final.odb")),
                        help="layout database whose netlist is simulated and measured")
    parser.add_argument("--spef", default=os.environ.get("POWER_SPEF", ""),
                        help="extracted parasitics at TT; without them, parasitics are estimated from placement")
    parser.add_argument("--work", default=os.environ.get("POWER_WORK", "build/power"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each step")
    args = parser.parse_args()
    started = time.time()

    for tool in ("openroad", "yosys", "verilator", "make", "g++", "zgrep"):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} is not on PATH")
    inputs = [args.db, BENCH, TRACE_MAIN, POWER_TCL, SDC, RC, "design.json"] + RAM_MODELS
    inputs += [os.path.join(LIB_DIR, name) for name in RAM_LIBS] + ([args.spef] if args.spef else [])
    for path in inputs:
        if not os.path.isfile(path):
            raise Failure(f"{path} is missing")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    design = json.load(open("design.json"))
    period_ns = design["clocks"][0]["period_ns"]
    timing = {}

    # Netlist of the layout
    netlist = os.path.join(work, "netlist.v")
    with open(os.path.join(work, "write_netlist.tcl"), "w") as out:
        out.write(WRITE_NETLIST.format(database=os.path.abspath(args.db), netlist=netlist))
    text, timing["netlist"] = run(["openroad", "-no_init", "-no_splash", "-exit", os.path.join(work, "write_netlist.tcl")],
                                  args.timeout, "openroad", os.path.join(work, "write_netlist.log"))
    if "NETLIST WRITTEN" not in text or not os.path.isfile(netlist):
        raise Failure(f"openroad wrote no netlist from {args.db}")
    renamed = re.findall(r"^RENAMED (\S+)$", text, re.M)
    models, cell_libs = cell_models(netlist, work, args.timeout)

    # Traffic windows from the RTL
    # The bench prints its traffic window, and the gate-level runs must print
    # the same one. Partial load takes one subband every full-load subband
    # period, as measured on the full-load run.
    rtl = os.path.join(work, "rtl")
    bench_files = design["files"] + design["bench"]["files"]
    _, timing["rtl build"] = run(["verilator", "--cc", "--exe", "--build", *verilator_flags(), "--trace-saif",
                                  "--prefix", "Vpower_bench", "--top-module", design["bench"]["top"], "--Mdir", rtl,
                                  "-o", "bench", models, *bench_files, os.path.abspath(TRACE_MAIN)],
                                 args.timeout, "verilator on the RTL", os.path.join(work, "rtl_build.log"))
    plusargs = {"workload": ["+test=workload"], "idle": ["+test=idle"]}
    rtl_figures = {}
    for name in ("workload", "partial", "idle"):
        if name == "partial":
            if "subband_cycles" not in rtl_figures["workload"]:
                raise Failure("the full-load run printed no FIGURE subband_cycles")
            plusargs["partial"] = ["+test=partial", f"+subband_period={rtl_figures['workload']['subband_cycles']}"]
        command = [os.path.join(rtl, "bench"), "+verilator+seed+1", *plusargs[name], f"+period_ns={period_ns}"]
        text, _ = run(command, args.timeout, f"the RTL run {name}", os.path.join(work, f"rtl_{name}.log"))
        rtl_figures[name] = bench_outcome(text, f"the RTL run {name}")

    # Gate-level bench
    config = os.path.join(work, "power.vlt")
    with open(config, "w") as out:
        out.write("`verilator_config\n")
        out.write(f'tracing_off -file "{models}"\n')
        for path in RAM_MODELS:
            out.write(f'tracing_off -file "{os.path.abspath(path)}"\n')
    gates = os.path.join(work, "gates")
    _, timing["gate-level build"] = run(
        ["verilator", "--cc", "--exe", "--build", *verilator_flags(), "--trace-saif", "--trace-underscore",
         "--prefix", "Vpower_bench", "--top-module", design["bench"]["top"], "--Mdir", gates, "-o", "power_bench",
         config, models, netlist, *[os.path.abspath(path) for path in RAM_MODELS], os.path.abspath(BENCH),
         os.path.abspath(TRACE_MAIN)], args.timeout, "verilator on the netlist", os.path.join(work, "gates_build.log"))

    def simulate(name):
        folder = os.path.join(work, name)
        os.makedirs(folder, exist_ok=True)
        saif = os.path.join(folder, "activity.saif")
        for path in (saif, saif + ".start"):
            if os.path.exists(path):
                os.remove(path)
        window = rtl_figures[name]
        command = [os.path.join(gates, "power_bench"), "+verilator+seed+1", "+verilator+rand+reset+2", *plusargs[name],
                   f"+period_ns={period_ns}", f"+trace_from_ps={window['traffic_start_ns'] * 1000}",
                   f"+trace_to_ps={window['traffic_end_ns'] * 1000}", f"+saif={saif}"]
        text, seconds = run(command, args.timeout, f"the gate-level run {name}", os.path.join(folder, "gates.log"))
        found = bench_outcome(text, f"the gate-level run {name}")
        for figure in ("traffic_start_ns", "traffic_end_ns"):
            if found[figure] != window[figure]:
                raise Failure(f"the gate-level run {name} gives {figure} {found[figure]}, the RTL {window[figure]}")
        if not re.search(r"^POWER_TRACE close \d+$", text, re.M):
            raise Failure(f"the gate-level run {name} never closed its trace")
        return seconds

    with ThreadPoolExecutor(max_workers=len(RUNS)) as pool:
        for name, seconds in zip(RUNS, pool.map(simulate, RUNS)):
            timing[f"gate-level run {name}"] = seconds

    # Power at TT
    power_libs = cell_libs + [os.path.join(LIB_DIR, name) for name in RAM_LIBS]

    def measure(name):
        folder = os.path.join(work, name)
        count, duration = activity_file(os.path.join(folder, "activity.saif"), renamed, os.path.join(folder, "activity.tsv"))
        env = dict(os.environ, POWER_DB=os.path.abspath(args.db), POWER_LIBS=" ".join(power_libs),
                   POWER_SDC=os.path.abspath(SDC), POWER_ACTIVITY=os.path.join(folder, "activity.tsv"),
                   POWER_OUT=os.path.join(folder, "power"), POWER_SPEF=os.path.abspath(args.spef) if args.spef else "",
                   POWER_RC=os.path.abspath(RC), PLATFORM_DIR=PLATFORM)
        text, seconds = run(["openroad", "-no_init", "-no_splash", "-exit", os.path.abspath(POWER_TCL)], args.timeout,
                            f"openroad power of {name}", os.path.join(folder, "power.log"), env=env)
        if "POWER REPORT DONE" not in text:
            raise Failure(f"the power report of {name} did not finish")
        if re.search(r"^\[ERROR", text, re.M):
            raise Failure(f"the power report of {name} has errors; see {folder}/power.log")
        pins = re.search(r"^PINS (\d+) ANNOTATED (\d+)$", text, re.M)
        clocks = re.search(r"^CLOCK_PINS (\d+) KEPT (\d+)$", text, re.M)
        parasitics = re.search(r"^PARASITICS (.+)$", text, re.M)
        if not pins or not clocks or not parasitics:
            raise Failure(f"the power report of {name} lacks its pin counts or parasitics line")
        total, annotated = int(pins.group(1)), int(pins.group(2))
        if total == 0 or annotated < total:
            raise Failure(f"{name}: {total - annotated} of {total} pins have no simulated activity "
                          f"(list in {folder}/power.unannotated.txt)")
        if int(clocks.group(1)) == 0 or clocks.group(1) != clocks.group(2):
            raise Failure(f"{name}: {int(clocks.group(1)) - int(clocks.group(2))} of {clocks.group(1)} clock pins "
                          f"do not keep their simulated activity (list in {folder}/power.clock_pins.txt)")
        if re.search(r"\.spef line \d+, .* not found", text):
            raise Failure(f"the parasitics of {name} do not fit the database")
        groups = power_groups(text, name)
        return {"groups": groups, "nets": count, "ns": duration / 1000.0, "pins": total,
                "parasitics": parasitics.group(1), "seconds": seconds}

    with ThreadPoolExecutor(max_workers=len(RUNS)) as pool:
        measured = dict(zip(RUNS, pool.map(measure, RUNS)))

    # Ratios
    cells = {}
    for name, found in measured.items():
        groups = found["groups"]
        cells[name] = [groups["Total"][i] - groups["Macro"][i] - groups["Pad"][i] for i in range(4)]
        timing[f"power {name}"] = found["seconds"]
    lines = [f"Standard-cell power at TT of {args.db}, parasitics: {measured['workload']['parasitics']}",
             "Activity from gate-level runs of the bench on that database's netlist, within each run's traffic window.",
             "SRAM macros are excluded: the Macro group, "
             + ", ".join(f"{name} {measured[name]['groups']['Macro'][3] * 1e3:.3f} mW" for name in RUNS)
             + ", is not counted, and neither is the Pad group. Glitches are not counted (zero-delay simulation).",
             "",
             f"{'run':<10}{'window_ns':>10}{'internal_mw':>13}{'switching_mw':>14}{'leakage_mw':>12}{'total_mw':>10}"
             f"{'of_full':>9}{'limit':>7}"]
    failed = []
    for name in RUNS:
        internal, switching, leakage, total = (value * 1e3 for value in cells[name])
        share = 100.0 * cells[name][3] / cells["workload"][3] if cells["workload"][3] > 0 else None
        limit = LIMITS.get(name)
        lines.append(f"{name:<10}{measured[name]['ns']:>10.0f}{internal:>13.3f}{switching:>14.3f}{leakage:>12.4f}"
                     f"{total:>10.3f}{'' if share is None else f'{share:.1f}%':>9}{'' if limit is None else f'{limit:.0f}%':>7}")
        if total <= 0:
            failed.append(f"{name} has no standard-cell power")
        elif limit is not None and (share is None or share > limit):
            failed.append(f"{name} is {share:.1f}% of full load, over {limit:.0f}%")
    lines.append(f"(partial load at one subband every {rtl_figures['workload']['subband_cycles']} cycles, "
                 "the full-load subband interval)")
    lines.append("")
    lines.append("run times: " + ", ".join(f"{step} {seconds:.0f} s" for step, seconds in timing.items())
                 + f", total {time.time() - started:.0f} s")
    report = "\n".join(lines)
    print(report)
    with open(os.path.join(work, "power_ratios.txt"), "w") as out:
        out.write(report + "\n")
    if failed:
        for reason in failed:
            print(f"power_ratios: {reason}")
        print("POWER RATIOS FAIL")
        sys.exit(1)
    print(f"POWER RATIOS PASS: idle {100 * cells['idle'][3] / cells['workload'][3]:.1f}%, "
          f"partial {100 * cells['partial'][3] / cells['workload'][3]:.1f}% of full load")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"power_ratios: {failure}")
        print("POWER RATIOS FAIL")
        sys.exit(1)
    except Exception as error:
        print(f"power_ratios: stopped on {type(error).__name__}: {error}")
        print("POWER RATIOS FAIL")
        sys.exit(1)
