#!/usr/bin/env python3
"""Run one stage of the implementation chain unless its inputs are unchanged.

    stage.py NAME [--after STAGE ...] [--inputs FILE ...] [--outputs FILE ...]
             [--db FILE] -- COMMAND ... [+++ COMMAND ...]

A stage's key is a SHA-256 over its name, its commands, the versions of the
tools that run it, the content of each input file and the stamps of the
stages it follows. The stamp (build/stages/NAME.stamp, STAGE_DIR elsewhere)
holds the key and a run identifier, and is written only after every command
has passed and every output exists, so a stage stopped part way runs again.
A later stage's key takes in the whole stamp of the stages before it, so a
stage that runs again makes every stage after it run again too.

Stages that edit a database in place (the ECO rounds after their first
copy), and stages that read one that a later stage edits in place, name it
with --db. The stage keeps a copy of the database as it found it, keyed on
the stamps of the stages before it, and puts that copy back before it runs
again, so it never starts from its own or a later stage's result.

COMMAND words of the form NAME=VALUE before the program are set in its
environment; '+++' separates commands, which run in order without a shell.
"""
import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys
import time

TOOLS = (["openroad", "-version"], ["yosys", "-V"], ["signoff", "--version"])


def fail(message):
    print(f"stage: {message}", file=sys.stderr)
    sys.exit(2)


def file_digest(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        fail(f"input {path}: {error.strerror}")
    return digest.hexdigest()


def tool_versions():
    versions = {}
    for argv in TOOLS:
        try:
            result = subprocess.run(argv, capture_output=True, text=True, timeout=120)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"tool {argv[0]}: {error}")
        if result.returncode != 0:
            fail(f"tool {argv[0]} exited with {result.returncode}")
        versions[argv[0]] = (result.stdout + result.stderr).strip()
    return versions


def split_commands(words):
    commands, current = [], []
    for word in words:
        if word == "+++":
            commands.append(current)
            current = []
        else:
            current.append(word)
    commands.append(current)
    if any(not command for command in commands):
        fail("an empty command")
    return commands


def run(command):
    env = dict(os.environ)
    while command and "=" in command[0] and not command[0].startswith(("/", ".")):
        name, value = command[0].split("=", 1)
        env[name] = value
        command = command[1:]
    if not command:
        fail("a command with no program")
    print("stage: run " + " ".join(command), flush=True)
    # close_fds=False leaves make's jobserver pipes open to the flow's make
    return subprocess.run(command, env=env, close_fds=False).returncode


def main():
    if "--" not in sys.argv:
        fail("no '--' before the commands")
    split = sys.argv.index("--")
    parser = argparse.ArgumentParser(description="run a stage unless its inputs are unchanged")
    parser.add_argument("name")
    parser.add_argument("--after", nargs="*", default=[])
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--db")
    args = parser.parse_args(sys.argv[1:split])
    commands = split_commands(sys.argv[split + 1:])

    stage_dir = os.environ.get("STAGE_DIR", "build/stages")
    os.makedirs(stage_dir, exist_ok=True)
    stamp = os.path.join(stage_dir, args.name + ".stamp")

    before = {}
    for name in args.after:
        path = os.path.join(stage_dir, name + ".stamp")
        if not os.path.isfile(path):
            fail(f"{args.name} follows {name}, which has no stamp")
        with open(path) as handle:
            before[name] = handle.read()
    description = {
        "name": args.name,
        "commands": commands,
        "tools": tool_versions(),
        "after": before,
        "inputs": {path: file_digest(path) for path in sorted(set(args.inputs))},
    }
    key = hashlib.sha256(json.dumps(description, sort_keys=True).encode()).hexdigest()

    words = os.environ.get("MAKEFLAGS", "").split()
    if words and not words[0].startswith("-") and set(words[0]) & set("nq"):
        up = os.path.isfile(stamp) and json.load(open(stamp)).get("key") == key
        print(f"stage {args.name}: {'up to date' if up else 'would run'} (make -n or -q)")
        for command in commands:
            print("stage: would run " + " ".join(command))
        return 0

    if os.path.isfile(stamp):
        with open(stamp) as handle:
            recorded = json.load(handle)
        missing = [path for path in args.outputs if not os.path.exists(path)]
        if recorded.get("key") == key and not missing:
            print(f"stage {args.name}: up to date (key {key[:12]})", flush=True)
            return 0
        reason = "outputs missing: " + " ".join(missing) if missing else "inputs changed"
        print(f"stage {args.name}: runs again, {reason}", flush=True)
        os.remove(stamp)
    else:
        print(f"stage {args.name}: runs, no stamp", flush=True)

    if args.db:
        # the copy is keyed on the stages before this one: their state of the database
        db_key = hashlib.sha256(json.dumps(before, sort_keys=True).encode()).hexdigest()
        copy = os.path.join(stage_dir, args.name + ".input.odb")
        copy_key = copy + ".key"
        kept = os.path.isfile(copy_key) and open(copy_key).read() == db_key and os.path.isfile(copy)
        if kept:
            print(f"stage {args.name}: database put back as this stage found it", flush=True)
            shutil.copyfile(copy, args.db)
        else:
            if not os.path.isfile(args.db):
                fail(f"database {args.db} does not exist")
            if os.path.exists(copy_key):
                os.remove(copy_key)
            shutil.copyfile(args.db, copy)
            with open(copy_key, "w") as handle:
                handle.write(db_key)

    started = time.time()
    for command in commands:
        code = run(command)
        if code != 0:
            fail(f"{args.name}: {' '.join(command[:3])} ... exited with {code}")
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        fail(f"{args.name}: outputs missing after the run: {' '.join(missing)}")
    record = {"key": key, "run": f"{time.time():.6f}-{os.getpid()}",
              "minutes": round((time.time() - started) / 60, 1)}
    with open(stamp + ".tmp", "w") as handle:
        json.dump(record, handle)
    os.replace(stamp + ".tmp", stamp)
    print(f"stage {args.name}: done in {record['minutes']} minutes", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
