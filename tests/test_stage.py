"""Tests of scripts/stage.py, the chain's stage runner, on small shell stages."""
import json
import os
import subprocess
import sys

import pytest

STAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "stage.py")


def stage(tmp_path, *args, expect=0):
    env = dict(os.environ, STAGE_DIR=str(tmp_path / "stages"))
    env.pop("MAKEFLAGS", None)
    result = subprocess.run([sys.executable, STAGE, *args], cwd=tmp_path, env=env,
                            capture_output=True, text=True)
    assert result.returncode == expect, result.stdout + result.stderr
    return result.stdout + result.stderr


def runs(tmp_path, name="count"):
    path = tmp_path / name
    return len(path.read_text().splitlines()) if path.exists() else 0


def test_runs_once_then_only_on_a_content_change(tmp_path):
    (tmp_path / "in.txt").write_text("a\n")
    command = ["--", "sh", "-c", "echo x >> count"]
    stage(tmp_path, "one", "--inputs", "in.txt", *command)
    assert runs(tmp_path) == 1
    assert "up to date" in stage(tmp_path, "one", "--inputs", "in.txt", *command)
    assert runs(tmp_path) == 1
    os.utime(tmp_path / "in.txt", (1, 1))          # a new date alone
    stage(tmp_path, "one", "--inputs", "in.txt", *command)
    assert runs(tmp_path) == 1
    (tmp_path / "in.txt").write_text("b\n")        # new content
    stage(tmp_path, "one", "--inputs", "in.txt", *command)
    assert runs(tmp_path) == 2


def test_a_changed_command_runs_again(tmp_path):
    stage(tmp_path, "one", "--", "sh", "-c", "echo x >> count")
    stage(tmp_path, "one", "--", "sh", "-c", "echo y >> count")
    assert runs(tmp_path) == 2


def test_a_failed_command_leaves_no_stamp(tmp_path):
    out = stage(tmp_path, "one", "--", "sh", "-c", "echo x >> count; exit 3", expect=2)
    assert "exited with 3" in out
    assert not (tmp_path / "stages" / "one.stamp").exists()
    stage(tmp_path, "one", "--", "sh", "-c", "echo x >> count; exit 3", expect=2)
    assert runs(tmp_path) == 2


def test_a_later_command_runs_only_after_the_first_passed(tmp_path):
    stage(tmp_path, "one", "--", "false", "+++", "sh", "-c", "echo x >> count", expect=2)
    assert runs(tmp_path) == 0


def test_missing_input_output_and_stage_before_fail(tmp_path):
    assert "missing.txt" in stage(tmp_path, "one", "--inputs", "missing.txt", "--", "true", expect=2)
    assert "no stamp" in stage(tmp_path, "two", "--after", "one", "--", "true", expect=2)
    out = stage(tmp_path, "one", "--outputs", "result", "--", "true", expect=2)
    assert "outputs missing" in out
    assert not (tmp_path / "stages" / "one.stamp").exists()


def test_a_removed_output_runs_the_stage_again(tmp_path):
    command = ["--outputs", "result", "--", "sh", "-c", "echo x >> count; touch result"]
    stage(tmp_path, "one", *command)
    (tmp_path / "result").unlink()
    stage(tmp_path, "one", *command)
    assert runs(tmp_path) == 2


def test_a_stage_that_runs_again_runs_the_next_again(tmp_path):
    (tmp_path / "in.txt").write_text("a\n")
    first = ["one", "--inputs", "in.txt", "--", "sh", "-c", "echo x >> count"]
    second = ["two", "--after", "one", "--", "sh", "-c", "echo x >> count2"]
    stage(tmp_path, *first)
    stage(tmp_path, *second)
    stage(tmp_path, *second)
    assert runs(tmp_path, "count2") == 1
    (tmp_path / "stages" / "one.stamp").unlink()   # the first stage runs again, same key
    stage(tmp_path, *first)
    stage(tmp_path, *second)
    assert runs(tmp_path, "count2") == 2


def test_an_in_place_stage_starts_from_the_database_it_found(tmp_path):
    db = tmp_path / "db"
    db.write_text("route\n")
    stage(tmp_path, "route", "--", "true")
    (tmp_path / "step.sh").write_text("echo edit >> db\n")
    edit = ["eco", "--after", "route", "--inputs", "step.sh", "--db", "db", "--", "sh", "step.sh"]
    stage(tmp_path, *edit)
    assert db.read_text() == "route\nedit\n"
    (tmp_path / "step.sh").write_text("echo edit2 >> db\n")
    stage(tmp_path, "eco", "--after", "route", "--inputs", "step.sh", "--db", "db", "--", "sh", "step.sh")
    assert db.read_text() == "route\nedit2\n"


def test_an_in_place_stage_stopped_part_way_starts_again_from_its_input(tmp_path):
    db = tmp_path / "db"
    db.write_text("route\n")
    stage(tmp_path, "route", "--", "true")
    stage(tmp_path, "eco", "--after", "route", "--db", "db", "--",
          "sh", "-c", "echo half >> db; exit 1", expect=2)
    stage(tmp_path, "eco", "--after", "route", "--db", "db", "--",
          "sh", "-c", "echo whole >> db; exit 0")
    assert db.read_text() == "route\nwhole\n"


def test_make_dry_run_runs_nothing(tmp_path):
    env = dict(os.environ, STAGE_DIR=str(tmp_path / "stages"), MAKEFLAGS="n")
    result = subprocess.run([sys.executable, STAGE, "one", "--", "sh", "-c", "echo x >> count"],
                            cwd=tmp_path, env=env, capture_output=True, text=True)
    assert result.returncode == 0 and "would run" in result.stdout
    assert runs(tmp_path) == 0
    assert not (tmp_path / "stages" / "one.stamp").exists()


def test_the_stamp_records_the_key(tmp_path):
    stage(tmp_path, "one", "--", "true")
    record = json.loads((tmp_path / "stages" / "one.stamp").read_text())
    assert len(record["key"]) == 64 and record["run"]
