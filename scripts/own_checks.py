#!/usr/bin/env python3
"""The project's own checks on the sign-off layout, held against signoff/pending.

Each check runs as a make target of its own (own-NAME, the name with '-' for
'_'), its output goes to WORK/NAME.log, and its result is read from that
output: the verdict line that the check prints, and, where it prints items,
each item that failed. A check that prints no verdict, contradicts its exit
status, or runs out of time cannot run, and fails here whatever the pending
list says.

The pending list's rows for these checks have the key NAME for a check that
prints no items, or NAME:ITEM for a failed item, where ITEM is the item's
name as the check prints it, in lower case, with each run of other
characters than letters and digits written as one '-'
(clock_tree:ram-clock-pins-on-own-buffers-near-the-clk-mean). A miss that no
row lists fails, and so does a row under which nothing failed in this run.

The result is PASS when every check passed, OPEN when all that failed is
listed (exit 0 for both), and FAIL otherwise (exit 1).
"""

import argparse
import os
import re
import signal
import subprocess
import sys

# Each check: its verdict line (group 1 PASS or FAIL), its failed items
# (group 1 the item's text) and its count line (group 1 passed, group 2
# failed), the last two where it has items.
CHECKS = {
    "floorplan": {
        "verdict": None,
        "item": re.compile(r"^FAIL: (.+)$"),
        "count": re.compile(r"^(\d+) passed, (\d+) failed$"),
    },
    "scan_shift": {"verdict": re.compile(r"^SCAN SHIFT (PASS|FAIL)\b")},
    "reset_xsim": {"verdict": re.compile(r"^RESET XSIM (PASS|FAIL)\b")},
    "gating_share": {"verdict": re.compile(r"^GATING SHARE (PASS|FAIL)\b")},
    "vt_share": {"verdict": re.compile(r"^VT SHARE (PASS|FAIL)\b")},
    "clock_tree": {
        "verdict": None,
        "item": re.compile(r"^FAIL  (\S.*)$"),
        "count": re.compile(r"^Clock tree check: (\d+) passed, (\d+) failed$"),
    },
    "power_ratios": {"verdict": re.compile(r"^POWER RATIOS (PASS|FAIL)\b")},
    "ir_two_rows": {"verdict": re.compile(r"^IR TWO ROWS (PASS|FAIL)\b")},
}


def slug(text):
    return re.sub(r"[^a-z0-9]+", "-", text.lower()).strip("-")


def read_pending(path):
    """Rows of the pending list whose key names one of the checks here."""
    rows = []
    if not os.path.exists(path):
        return rows
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key = line.split()[0]
        name, _, item = key.partition(":")
        if name in CHECKS:
            rows.append({"line": number, "key": key, "name": name, "item": item, "used": False})
    return rows


def judge(name, lines, status, timed_out):
    """(result, misses, note): result is pass, fail or error; misses are
    (name, item) pairs, item "" for the check as a whole."""
    spec = CHECKS[name]
    if timed_out:
        return "error", [], "ran out of time"
    if spec["verdict"] is not None:
        verdicts = [m.group(1) for m in map(spec["verdict"].match, lines) if m]
        if len(verdicts) != 1:
            return "error", [], f"{len(verdicts)} verdict lines, not one"
        if (verdicts[0] == "PASS") != (status == 0):
            return "error", [], f"verdict {verdicts[0]} with exit status {status}"
        if verdicts[0] == "PASS":
            return "pass", [], "PASS"
        return "fail", [(name, "")], "FAIL"
    counts = [m.groups() for m in map(spec["count"].match, lines) if m]
    if len(counts) != 1:
        return "error", [], f"{len(counts)} count lines, not one"
    passed, failed = int(counts[0][0]), int(counts[0][1])
    items = [m.group(1) for m in map(spec["item"].match, lines) if m]
    if len(items) != failed:
        return "error", [], f"{failed} failed by its count but {len(items)} failed items printed"
    if (failed == 0) != (status == 0):
        return "error", [], f"{failed} failed with exit status {status}"
    note = f"{passed} passed, {failed} failed"
    if failed == 0:
        if passed == 0:
            return "error", [], "nothing checked"
        return "pass", [], note
    return "fail", [(name, slug(item)) for item in items], note


def covers(row, miss):
    name, item = miss
    if row["name"] != name:
        return False
    if not item or not row["item"]:
        return item == row["item"]
    return item == row["item"] or item.startswith(row["item"] + "-")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("checks", nargs="+", help=f"checks to run, in order: {', '.join(CHECKS)}")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--work", default="build/own_checks")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for each check")
    parser.add_argument("--command", action="append", default=[], metavar="NAME=COMMAND",
                        help="a shell command in place of a check's make target")
    args = parser.parse_args()

    unknown = [name for name in args.checks if name not in CHECKS]
    if unknown:
        print(f"own checks: no check {', '.join(unknown)}")
        print("OWN CHECKS FAIL")
        return 1
    commands = {name: f"make --no-print-directory own-{name.replace('_', '-')}" for name in args.checks}
    for entry in args.command:
        name, _, command = entry.partition("=")
        if name not in commands or not command:
            print(f"own checks: --command {entry} names no check of this run")
            print("OWN CHECKS FAIL")
            return 1
        commands[name] = command

    os.makedirs(args.work, exist_ok=True)
    rows = read_pending(args.pending)
    results = {}
    unlisted = []
    for name in args.checks:
        log_path = os.path.join(args.work, f"{name}.log")
        print(f"own checks: {name}: {commands[name]} (log {log_path})", flush=True)
        timed_out = False
        with open(log_path, "w") as log:
            process = subprocess.Popen(commands[name], shell=True, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
            try:
                status = process.wait(timeout=args.timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                status, timed_out = None, True
        lines = [line.rstrip("\n") for line in open(log_path, errors="replace")]
        result, misses, note = judge(name, lines, status, timed_out)
        listed = []
        for miss in misses:
            covering = [row for row in rows if covers(row, miss)]
            for row in covering:
                row["used"] = True
            if covering:
                listed.append(miss)
            else:
                unlisted.append(miss)
        if result == "error":
            shown = "ERROR"
        elif result == "pass":
            shown = "PASS"
        else:
            shown = "OPEN" if len(listed) == len(misses) else "FAIL"
        results[name] = shown
        print(f"{shown:<5} {name:<13} {note}")
        for miss in misses:
            where = "listed" if miss in listed else "not listed"
            print(f"        miss {miss[0]}{':' + miss[1] if miss[1] else ''} ({where})")
        if result == "error":
            for line in lines[-15:]:
                print(f"        | {line}")

    stale = [row for row in rows if row["name"] in args.checks and not row["used"]]
    for row in stale:
        print(f"own checks: pending row {row['key']} (line {row['line']}) lists no miss of this run")
    if any(shown in ("ERROR", "FAIL") for shown in results.values()) or unlisted or stale:
        verdict, code = "FAIL", 1
    elif any(shown == "OPEN" for shown in results.values()):
        verdict, code = "OPEN", 0
    else:
        verdict, code = "PASS", 0
    counts = {shown: sum(1 for value in results.values() if value == shown) for shown in ("PASS", "OPEN", "FAIL", "ERROR")}
    print(f"OWN CHECKS {verdict}: " + ", ".join(f"{count} {shown.lower()}" for shown, count in counts.items() if count)
          + (f"; {len(unlisted)} misses not listed" if unlisted else "")
          + (f"; {len(stale)} pending rows list nothing" if stale else ""))
    return code


if __name__ == "__main__":
    sys.exit(main())
