#!/usr/bin/env python3
"""Share of flops behind a clock gate, and flops per clock domain, in a netlist."""

import argparse
import glob
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

TARGET_PCT = 90.0
RESULTS = "build/flow/results/asap7/lacquer_pmi/base"
LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
DEFAULT_LIBERTY = [os.path.join(LIB_DIR, "asap7sc7p5t_*VT_TT_*.lib*"), os.path.join(LIB_DIR, "fakeram*.lib")]

GROUP = re.compile(r'^\s*(cell|pin|bus|pg_pin|ff|latch)\s*\(\s*"?([^")]*)"?\s*\)')
ATTRIBUTE = re.compile(r'^\s*(direction|function|clocked_on|clock|clock_gating_integrated_cell'
                       r'|clock_gate_clock_pin|clock_gate_out_pin)\s*:\s*"?([^";]*)"?\s*;')


def fail(message):
    print(f"gating_share: {message}")
    print("GATING SHARE FAIL")
    sys.exit(1)


def read_liberty(patterns):
    """Cells with their pins (direction, function), flop clock and clock gate pins."""
    cells = {}
    paths = sorted({path for pattern in patterns for path in glob.glob(pattern)})
    if not paths:
        fail(f"no Liberty file matches {' '.join(patterns)}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = GROUP.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = cells.setdefault(name, {"pins": {}, "flop_clock": None, "latch": False,
                                                       "gate": False, "gate_clock": None, "gate_out": None})
                        pin = None
                    elif kind in ("pin", "bus"):
                        pin = cell["pins"].setdefault(name, {"direction": None, "function": None})
                        pin["name"] = name
                    elif kind == "pg_pin":
                        pin = None
                    elif kind == "latch":
                        cell["latch"] = True
                    continue
                match = ATTRIBUTE.match(line)
                if not match or cell is None:
                    continue
                key, value = match.groups()
                if key == "clocked_on":
                    cell["flop_clock"] = value.strip().lstrip("!")
                elif key == "clock_gating_integrated_cell":
                    cell["gate"] = True
                elif pin is not None and key in ("direction", "function"):
                    pin[key] = value.strip()
                elif pin is not None and key == "clock_gate_clock_pin" and value.strip() == "true":
                    cell["gate_clock"] = pin["name"]
                elif pin is not None and key == "clock_gate_out_pin" and value.strip() == "true":
                    cell["gate_out"] = pin["name"]
    return cells


def flat_netlist(netlist, top, work):
    """The top module, flattened by Yosys, with nets as bit numbers."""
    if shutil.which("yosys") is None:
        fail("yosys is not on PATH")
    flat = os.path.join(work, "flat.json")
    script = (f"read_verilog {netlist}; hierarchy -top {top}; setattr -mod -unset keep_hierarchy *; "
              f"flatten; opt_clean; write_json {flat}")
    run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=1800)
    if run.returncode != 0 or not os.path.exists(flat):
        print(run.stdout[-2000:] + run.stderr[-2000:])
        fail("yosys could not read and flatten the netlist")
    modules = json.load(open(flat))["modules"]
    if top not in modules:
        fail(f"no module {top} in the netlist")
    return modules[top]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=os.path.join(RESULTS, "1_2_yosys.v"))
    parser.add_argument("--top", default="lacquer_pmi")
    parser.add_argument("--liberty", nargs="+", default=DEFAULT_LIBERTY)
    args = parser.parse_args()
    if not os.path.exists(args.netlist):
        fail(f"{args.netlist} is missing")

    library = read_liberty(args.liberty)
    with tempfile.TemporaryDirectory() as work:
        top = flat_netlist(args.netlist, args.top, work)

    # Net drivers
    drivers = {}
    for name, port in top["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                drivers[bit] = ("port", name)
    for name, instance in top["cells"].items():
        cell = library.get(instance["type"])
        if cell is None:
            if instance["connections"]:
                fail(f"{name} is a {instance['type']}, which no Liberty file describes")
            continue
        for pin, bits in instance["connections"].items():
            if pin not in cell["pins"]:
                fail(f"{name} connects pin {pin}, which {instance['type']} does not have")
            if cell["pins"][pin]["direction"] == "output":
                for bit in bits:
                    drivers[bit] = (name, pin)

    def single_input(instance):
        """The input pin of a buffer or inverter, else None."""
        cell = library[instance["type"]]
        inputs = [p for p, v in cell["pins"].items() if v["direction"] == "input"]
        outputs = [v for v in cell["pins"].values() if v["direction"] == "output"]
        if len(inputs) == 1 and len(outputs) == 1 and outputs[0]["function"] in (inputs[0], f"!{inputs[0]}",
                                                                                  f"(!{inputs[0]})"):
            return inputs[0]
        return None

    def trace(bit):
        """Whether a clock pin sits behind a gate, and the port or cell its clock comes from."""
        gated = None
        for _ in range(1000):
            driver = drivers.get(bit)
            if driver is None:
                return bool(gated), "undriven"
            if driver[0] == "port":
                return bool(gated), driver[1]
            instance = top["cells"][driver[0]]
            cell = library[instance["type"]]
            if cell["gate"] and driver[1] == cell["gate_out"]:
                gated = True if gated is None else gated
                bit = instance["connections"][cell["gate_clock"]][0]
                continue
            through = single_input(instance)
            if through is None:
                return bool(gated), instance["type"]
            bit = instance["connections"][through][0]
        return bool(gated), "loop"

    # Flops
    domains = {}
    for name, instance in top["cells"].items():
        cell = library.get(instance["type"])
        if cell is None or cell["flop_clock"] is None:
            continue
        clock_bits = instance["connections"].get(cell["flop_clock"])
        if not clock_bits:
            fail(f"flop {name} has no clock connection")
        gated, source = trace(clock_bits[0])
        counts = domains.setdefault(source, [0, 0])
        counts[0] += 1
        counts[1] += gated

    flops = sum(total for total, _ in domains.values())
    gated = sum(behind for _, behind in domains.values())
    if flops == 0:
        fail("the netlist holds no flop")
    share = 100.0 * gated / flops
    gates = sum(1 for instance in top["cells"].values()
                if library.get(instance["type"], {}).get("gate"))

    print(f"Netlist {args.netlist}: {len(top['cells'])} cells, {gates} clock gates")
    print(f"{'clock source':<24}{'flops':>8}{'gated':>8}{'share':>9}")
    for source, (total, behind) in sorted(domains.items(), key=lambda item: -item[1][0]):
        print(f"{source:<24}{total:>8}{behind:>8}{100.0 * behind / total:>8.1f}%")
    print(f"{'all':<24}{flops:>8}{gated:>8}{share:>8.1f}%")
    unknown = [source for source in domains if source not in top["ports"]]
    if unknown:
        print(f"gating_share: flops clocked from other than a port: {', '.join(unknown)}")
    if share < TARGET_PCT or unknown:
        print(f"gating_share: {share:.1f}% of flops behind a clock gate, target at least {TARGET_PCT:.0f}%")
        print("GATING SHARE FAIL")
        sys.exit(1)
    print(f"GATING SHARE PASS: {share:.1f}% of flops behind a clock gate, target at least {TARGET_PCT:.0f}%")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"stopped on {type(error).__name__}: {error}")
