"""Tests of scripts/own_checks.py on stand-in commands that print what the checks print."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RUNNER = os.path.join(ROOT, "scripts", "own_checks.py")

CLOCK_FAIL = (
    "printf '%s\\n' 'PASS  clk port registers off the mean, slow        -23.4 ps over 230 registers        limit 30.0 ps' "
    "'FAIL  clk skew over all registers, slow            130.8 ps                           limit 50.0 ps' "
    "'FAIL  RAM clock pins on own buffers, near the clk mean 4 of 10 RAMs, worst -67.3 ps       limit 10 of 10 within 50.0 ps' "
    "'Clock tree check: 1 passed, 2 failed'; exit 1"
)
CLOCK_PASS = "printf '%s\\n' 'PASS  clk skew over all registers, slow   12.0 ps  limit 50.0 ps' 'Clock tree check: 1 passed, 0 failed'"
VT_PASS = "echo 'VT SHARE PASS: 10.9% SLVT cells, target at most 35%'"
VT_FAIL = "echo 'vt_share: 40.0% SLVT cells'; echo 'VT SHARE FAIL'; exit 1"


def run(tmp_path, checks, commands, pending="", timeout=60):
    pending_file = tmp_path / "pending"
    pending_file.write_text(pending)
    args = [sys.executable, RUNNER, "--pending", str(pending_file), "--work", str(tmp_path / "work"),
            "--timeout", str(timeout)] + checks
    for name, command in commands.items():
        args += ["--command", f"{name}={command}"]
    done = subprocess.run(args, capture_output=True, text=True, cwd=ROOT)
    return done.returncode, done.stdout


def test_all_pass(tmp_path):
    code, out = run(tmp_path, ["vt_share", "clock_tree"], {"vt_share": VT_PASS, "clock_tree": CLOCK_PASS})
    assert code == 0
    assert out.splitlines()[-1].startswith("OWN CHECKS PASS")


def test_unlisted_verdict_fail(tmp_path):
    code, out = run(tmp_path, ["vt_share"], {"vt_share": VT_FAIL})
    assert code == 1
    assert "miss vt_share (not listed)" in out
    assert out.splitlines()[-1].startswith("OWN CHECKS FAIL")


def test_listed_verdict_fail_is_open(tmp_path):
    code, out = run(tmp_path, ["vt_share"], {"vt_share": VT_FAIL}, "vt_share    40% SLVT, the swaps\n")
    assert code == 0
    assert out.splitlines()[-1].startswith("OWN CHECKS OPEN")


def test_items_each_need_a_row(tmp_path):
    one = "clock_tree:clk-skew-over-all-registers-slow    skew\n"
    code, out = run(tmp_path, ["clock_tree"], {"clock_tree": CLOCK_FAIL}, one)
    assert code == 1
    assert "miss clock_tree:ram-clock-pins-on-own-buffers-near-the-clk-mean-4-of-10-rams" in out
    both = one + "clock_tree:ram-clock-pins-on-own-buffers-near-the-clk-mean    banks early\n"
    code, out = run(tmp_path, ["clock_tree"], {"clock_tree": CLOCK_FAIL}, both)
    assert code == 0
    assert out.splitlines()[-1].startswith("OWN CHECKS OPEN")


def test_whole_check_row_does_not_cover_items(tmp_path):
    code, out = run(tmp_path, ["clock_tree"], {"clock_tree": CLOCK_FAIL}, "clock_tree    everything\n")
    assert code == 1


def test_item_row_matches_whole_words_only(tmp_path):
    rows = ("clock_tree:clk-skew-over-all-registers-sl    part of a word\n"
            "clock_tree:ram-clock-pins-on-own-buffers-near-the-clk-mean    banks early\n")
    code, out = run(tmp_path, ["clock_tree"], {"clock_tree": CLOCK_FAIL}, rows)
    assert code == 1


def test_stale_row_fails(tmp_path):
    code, out = run(tmp_path, ["vt_share"], {"vt_share": VT_PASS}, "vt_share    no longer true\n")
    assert code == 1
    assert "lists no miss of this run" in out


def test_rows_of_checks_not_run_are_left_alone(tmp_path):
    code, out = run(tmp_path, ["vt_share"], {"vt_share": VT_PASS},
                    "scan_shift    another check\nlacquer_pmi:ir    the command's own\n")
    assert code == 0


def test_no_verdict_cannot_run(tmp_path):
    code, out = run(tmp_path, ["vt_share"], {"vt_share": "echo Traceback; exit 1"}, "vt_share    listed\n")
    assert code == 1
    assert "ERROR vt_share" in out


def test_verdict_against_exit_status(tmp_path):
    code, out = run(tmp_path, ["vt_share"], {"vt_share": "echo 'VT SHARE PASS: 1%'; exit 3"})
    assert code == 1
    assert "verdict PASS with exit status 3" in out


def test_count_against_items(tmp_path):
    command = "printf '%s\\n' 'FAIL  clk skew over all registers, slow  1 ps  limit' 'Clock tree check: 0 passed, 2 failed'; exit 1"
    code, out = run(tmp_path, ["clock_tree"], {"clock_tree": command}, "clock_tree:clk-skew-over-all-registers-slow x\n")
    assert code == 1
    assert "2 failed by its count but 1 failed items printed" in out


def test_time_out(tmp_path):
    code, out = run(tmp_path, ["vt_share"], {"vt_share": "sleep 5"}, timeout=1)
    assert code == 1
    assert "ran out of time" in out


def test_unknown_check(tmp_path):
    code, out = run(tmp_path, ["no_such_check"], {})
    assert code == 1
