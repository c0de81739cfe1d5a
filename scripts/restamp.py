#!/usr/bin/env python3
"""usage: restamp.py record --targets TARGET... --settings=TEXT --inputs FILE...
       restamp.py [BUILD]

record, the last line of a stage's recipe, writes FIRST_TARGET.inputs with the SHA-256 of
each target and input and the stage's settings.

Without a command, each record under BUILD (build by default) whose files are unchanged and
whose targets, settings and inputs are still those that make would use has its targets dated
just after their newest input, so that make takes them as up to date after a new checkout.
Every other target keeps its date.
"""
import argparse
import hashlib
import os
import shlex
import subprocess
import sys

RECORD_COMMAND = "python3 scripts/restamp.py record "
STEP_NS = 1_000_000

record_parser = argparse.ArgumentParser(prog="restamp.py record")
record_parser.add_argument("--targets", nargs="+", required=True)
record_parser.add_argument("--settings", required=True)
record_parser.add_argument("--inputs", nargs="*", default=[])

digests = {}


def digest(path):
    if path not in digests:
        with open(path, "rb") as stream:
            digests[path] = hashlib.file_digest(stream, "sha256").hexdigest()
    return digests[path]


def mtime(path):
    return os.stat(path).st_mtime_ns


# RECORD
def record(argv):
    args = record_parser.parse_args(argv)
    stamp = args.targets[0] + ".inputs"
    oldest = min(mtime(target) for target in args.targets)

    # A result older than one of its inputs may not have been built from that input.
    changed = [path for path in args.inputs if mtime(path) > oldest]
    if changed:
        if os.path.exists(stamp):
            os.remove(stamp)
        print(f"restamp: no record for {args.targets[0]}, {changed[0]} is newer", file=sys.stderr)
        return 0

    lines = [f"target {digest(path)} {path}" for path in args.targets]
    lines.append(f"settings {args.settings}")
    lines += [f"input {digest(path)} {path}" for path in args.inputs]
    with open(stamp + ".part", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(stamp + ".part", stamp)
    return 0


def read_record(path):
    entry = {"targets": [], "settings": None, "inputs": []}
    with open(path) as stream:
        for line in stream:
            kind, _, rest = line.rstrip("\n").partition(" ")
            if kind == "settings" and entry["settings"] is None:
                entry["settings"] = rest
            elif kind in ("target", "input"):
                sha, _, name = rest.partition(" ")
                if len(sha) != 64 or not name:
                    raise ValueError(f"bad line: {line.strip()}")
                entry[kind + "s"].append((sha, name))
            else:
                raise ValueError(f"bad line: {line.strip()}")
    if not entry["targets"] or entry["settings"] is None:
        raise ValueError("no target or no settings")
    return entry


# PLANNED STAGES
# make -n -B prints every recipe of the goals and their prerequisites, record lines
# included, as make would expand them now. Only the command line's variables are passed
# on, since a job server of a calling make is of no use here.
def planned_stages(goals):
    environment = dict(os.environ)
    flags = environment.get("MAKEFLAGS", "")
    environment["MAKEFLAGS"] = flags[flags.index(" -- "):] if " -- " in flags else ""
    run = subprocess.run(["make", "-n", "-B", "-k", "--no-print-directory", *goals],
                         capture_output=True, text=True, env=environment)
    if run.returncode != 0:
        print("restamp: make -n could not plan every stage:", file=sys.stderr)
        for line in run.stderr.splitlines()[-5:]:
            print("  " + line, file=sys.stderr)
    stages = {}
    for line in run.stdout.splitlines():
        if not line.startswith(RECORD_COMMAND):
            continue
        try:
            args = record_parser.parse_args(shlex.split(line)[3:])
        except (ValueError, SystemExit):
            continue
        stages[args.targets[0]] = args
    return stages


def mismatch(entry, stage):
    if stage is None:
        return "no such stage now"
    if [name for _, name in entry["targets"]] != stage.targets:
        return "targets differ"
    if entry["settings"] != stage.settings:
        return "settings differ"
    if [name for _, name in entry["inputs"]] != stage.inputs:
        return "inputs differ"
    for sha, name in entry["targets"] + entry["inputs"]:
        if not os.path.isfile(name):
            return f"{name} missing"
        if digest(name) != sha:
            return f"{name} changed"
    return None


def changed_input(entry):
    for sha, name in entry["inputs"]:
        if os.path.isfile(name) and digest(name) != sha:
            return name
    return None


# RESTAMP
def restamp(build):
    records = {}
    for folder, _, names in sorted(os.walk(build)):
        for name in sorted(names):
            if not name.endswith(".inputs"):
                continue
            path = os.path.join(folder, name)
            try:
                entry = read_record(path)
            except (OSError, ValueError) as error:
                print(f"left {path}: unreadable ({error})")
                continue
            first = entry["targets"][0][1]
            if os.path.normpath(first + ".inputs") != os.path.normpath(path):
                print(f"left {path}: a record of {first}, found elsewhere")
                continue
            records[first] = entry
    if not records:
        print("restamp: no records")
        return 0

    stages = planned_stages(sorted(records))
    fresh = {}
    for first, entry in records.items():
        try:
            reason = mismatch(entry, stages.get(first))
        except OSError as error:
            reason = f"unreadable ({error})"
        if not reason:
            fresh[first] = entry
            continue
        print(f"left {first}: {reason}")

        # A checkout older than the results would leave them up to date by date alone,
        # so a result whose input changed is dated just before that input.
        changed = changed_input(entry)
        if changed:
            before = mtime(changed) - STEP_NS
            for _, name in entry["targets"]:
                if os.path.isfile(name) and mtime(name) > before:
                    os.utime(name, ns=(os.stat(name).st_atime_ns, before))

    # Inputs first, so that each target is dated after inputs that were redated.
    owner = {name: first for first, entry in fresh.items() for _, name in entry["targets"]}
    done = set()

    def redate(first):
        if first in done:
            return
        done.add(first)
        entry = fresh[first]
        for _, name in entry["inputs"]:
            if name in owner:
                redate(owner[name])
        newest = max((mtime(name) for _, name in entry["inputs"]), default=0)
        for _, name in entry["targets"]:
            if mtime(name) <= newest:
                os.utime(name, ns=(os.stat(name).st_atime_ns, newest + STEP_NS))
        if all(mtime(name) > newest for _, name in entry["targets"]):
            dated.append(first)
            print(f"fresh {first}")
        else:
            print(f"left {first}: not dated after its inputs")

    dated = []
    for first in sorted(fresh):
        redate(first)
    print(f"restamp: {len(dated)} of {len(records)} results up to date")
    return 0


def main(argv):
    if argv[:1] == ["record"]:
        try:
            return record(argv[1:])
        except OSError as error:
            print(f"restamp: no record written: {error}", file=sys.stderr)
            return 1
    if len(argv) > 1 or argv[:1] and argv[0].startswith("-"):
        print(__doc__, file=sys.stderr)
        return 2
    return restamp(argv[0] if argv else "build")


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
