#!/usr/bin/env python3
"""Hand-off views against one another: files, outline, pins and clocks."""

import argparse
import gzip
import os
import re
import sys

DESIGN = "lacquer_pmi"
MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
CLOCKS = ["clk", "pclk"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, name, detail):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        return ok


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def verilog_ports(path):
    """Directions of the top module's ports, bit by bit."""
    ports = {}
    inside = False
    with open_text(path) as stream:
        for line in stream:
            if re.match(rf"\s*module\s+{DESIGN}\b", line):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([\w$\\]+)\s*;", line)
            if match:
                direction, msb, lsb, name = match.groups()
                msb = None if msb is None else int(msb)
                lsb = None if lsb is None else int(lsb)
                for bit in expand(name, msb, lsb):
                    ports[bit] = direction
                continue
            if re.match(r"\s*(wire|assign|endmodule)\b", line) or re.match(r"\s*\w+\s+[\w\\]", line) and ports:
                break
    return ports


def lef_macro(path):
    """Size, signal pins with directions and supply pins with their use."""
    size = None
    pins = {}
    supplies = {}
    macro = None
    pin = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro == DESIGN:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": 0}
            elif pin and words[0] == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif pin and words[0] == "USE":
                pin["use"] = words[1]
            elif pin and words[0] == "RECT":
                pin["shapes"] += 1
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                if pin["use"] in ("POWER", "GROUND"):
                    supplies[pin["name"]] = pin
                else:
                    pins[pin["name"]] = pin
                pin = None
    return macro, size, pins, supplies


def liberty_cell(path):
    """Pins with directions, clock pins and the count of timing groups.

    write_timing_model names every bit of a bus in a pin group of its own.
    """
    pins = {}
    supplies = {}
    clocks = set()
    timing = 0
    found = False
    pin = None
    supply = None
    with open_text(path) as stream:
        for line in stream:
            if re.match(rf'\s*cell\s*\(\s*"?{DESIGN}"?\s*\)', line):
                found = True
                continue
            if not found:
                continue
            match = re.match(r'\s*pg_pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                supply = match.group(1)
                pin = None
                continue
            match = re.match(r"\s*pg_type\s*:\s*(\w+)", line)
            if match and supply is not None:
                supplies[supply] = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                supply = None
                continue
            match = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if match and pin is not None:
                pins[pin] = match.group(1)
                continue
            if re.match(r"\s*clock\s*:\s*true", line) and pin is not None:
                clocks.add(pin)
            if re.match(r"\s*timing\s*\(\s*\)", line):
                timing += 1
            if re.match(r'\s*bus\s*\(', line):
                pin = None
    if not found:
        return None
    return pins, supplies, clocks, timing


def die_size(path):
    with open(path) as stream:
        for number, line in enumerate(stream):
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x0, y0, x1, y1 = map(int, match.groups())
                return (x1 - x0) / units, (y1 - y0) / units
            if number > 1000:
                break
    return None


def gds_top(path):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.top_cells()[0].dbbox() if len(tops) == 1 else None
    return tops, box


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--no-gds", action="store_true", help="leave the GDS out (the small test cases)")
    args = parser.parse_args()
    checks = Checks()
    views = args.views

    # Files
    wanted = [f"{DESIGN}.lef", f"{DESIGN}.v"]
    wanted += [f"{DESIGN}_{corner}.spef" for corner in CORNERS]
    wanted += [f"{DESIGN}_{mode}_{corner}.{kind}" for mode in MODES for corner in CORNERS for kind in ("lib", "sdc")]
    if not args.no_gds:
        wanted.append(f"{DESIGN}.gds")
    missing = [name for name in wanted if not os.path.isfile(os.path.join(views, name))
               or os.path.getsize(os.path.join(views, name)) == 0]
    if not checks.item(not missing, "files", f"{len(wanted) - len(missing)} of {len(wanted)} present"
                       + (f", missing or empty: {' '.join(missing)}" if missing else "")):
        print(f"Views check: {checks.passed} passed, {checks.failed} failed")
        return 1

    # Outline
    die = die_size(args.def_file)
    macro, size, lef_pins, supplies = lef_macro(os.path.join(views, f"{DESIGN}.lef"))
    checks.item(macro == DESIGN, "LEF macro", f"{macro}")
    checks.item(die is not None and size is not None and abs(size[0] - die[0]) < 0.001 and abs(size[1] - die[1]) < 0.001,
                "LEF size", f"{size} against the die {die}")
    for name, use in SUPPLIES.items():
        pin = supplies.get(name)
        checks.item(pin is not None and pin["use"] == use and pin["shapes"] > 0, f"LEF supply {name}",
                    "missing" if pin is None else f"USE {pin['use']}, {pin['shapes']} shapes")

    # Pins
    ports = verilog_ports(os.path.join(views, f"{DESIGN}.v"))
    checks.item(len(ports) > 0, "netlist ports", f"{len(ports)} bits")
    names = set(ports)
    only_lef = sorted(set(lef_pins) - names)
    only_verilog = sorted(names - set(lef_pins))
    checks.item(not only_lef and not only_verilog, "LEF pins against the netlist",
                f"{len(lef_pins)} pins" + (f", only in LEF {only_lef[:5]}" if only_lef else "")
                + (f", only in the netlist {only_verilog[:5]}" if only_verilog else ""))
    wrong = [name for name in sorted(names & set(lef_pins)) if lef_pins[name]["direction"] != ports[name]]
    checks.item(not wrong, "LEF pin directions", f"{len(wrong)} differ" + (f": {wrong[:5]}" if wrong else ""))
    unshaped = [name for name, pin in lef_pins.items() if pin["shapes"] == 0]
    checks.item(not unshaped, "LEF pin shapes", f"{len(unshaped)} pins without a shape" + (f": {unshaped[:5]}" if unshaped else ""))

    # Timing models and constraints
    for mode in MODES:
        for corner in CORNERS:
            lib = os.path.join(views, f"{DESIGN}_{mode}_{corner}.lib")
            parsed = liberty_cell(lib)
            if not checks.item(parsed is not None, f"Liberty {mode} {corner} cell", "found" if parsed else "no cell lacquer_pmi"):
                continue
            pins, lib_supplies, clocks, timing = parsed
            only_lib = sorted(set(pins) - names)
            only_verilog = sorted(names - set(pins))
            checks.item(not only_lib and not only_verilog, f"Liberty {mode} {corner} pins",
                        f"{len(pins)} pins" + (f", only in Liberty {only_lib[:5]}" if only_lib else "")
                        + (f", only in the netlist {only_verilog[:5]}" if only_verilog else ""))
            wrong = [name for name in sorted(names & set(pins)) if pins[name] != ports[name]]
            checks.item(not wrong, f"Liberty {mode} {corner} directions", f"{len(wrong)} differ" + (f": {wrong[:5]}" if wrong else ""))
            wanted_supplies = {name: f"primary_{use.lower()}" for name, use in SUPPLIES.items()}
            checks.item(lib_supplies == wanted_supplies, f"Liberty {mode} {corner} supplies", f"pg_pin {lib_supplies}")
            checks.item(set(CLOCKS) <= clocks, f"Liberty {mode} {corner} clocks", f"clock pins {sorted(clocks)}")
            checks.item(timing > 0, f"Liberty {mode} {corner} arcs", f"{timing} timing groups")
            with open(os.path.join(views, f"{DESIGN}_{mode}_{corner}.sdc")) as stream:
                sdc = stream.read()
            defined = [clock for clock in CLOCKS if re.search(rf"create_clock\s.*-name\s+{clock}\s", sdc)]
            checks.item(defined == CLOCKS, f"SDC {mode} {corner} clocks", f"create_clock for {defined}")

    # GDS
    if args.no_gds:
        print("      GDS left out (--no-gds)")
    else:
        tops, box = gds_top(os.path.join(views, f"{DESIGN}.gds"))
        checks.item(tops == [DESIGN], "GDS top cell", f"{tops}")
        inside = box is not None and die is not None and box.left >= -0.001 and box.bottom >= -0.001 \
            and box.right <= die[0] + 0.001 and box.top <= die[1] + 0.001
        checks.item(inside, "GDS extent", f"{box} inside the die {die}")

    print(f"Views check: {checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
