#!/usr/bin/env python3
"""Flow stage runner"""

import argparse
import hashlib
import json
import os
import subprocess
import sys
from pathlib import Path


def sources(design_json):
    design = json.loads(Path(design_json).read_text())
    print(" ".join(design["files"]))


def input_hash(args):
    digest = hashlib.sha256()

    # hash the stamps of the stages this one follows
    for stage in args.after:
        stamp = Path(args.build) / f"{stage}.stamp"
        if not stamp.exists():
            sys.exit(f"{args.name}: stage {stage} has not run")
        digest.update(f"after {stage} {stamp.read_text()}\n".encode())

    # hash input files by content, not by date
    for name in args.inputs:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"{args.name}: input {name} is missing")
        digest.update(f"file {name} {hashlib.sha256(path.read_bytes()).hexdigest()}\n".encode())

    # hash the stage's own settings
    for name in args.settings:
        digest.update(f"setting {name}={os.environ.get(name, '')}\n".encode())

    digest.update(f"command {' '.join(args.command)}\n".encode())
    return digest.hexdigest()


def run(args):
    build = Path(args.build)
    (build / "logs").mkdir(parents=True, exist_ok=True)
    stamp = build / f"{args.name}.stamp"
    wanted = input_hash(args)

    # skip the stage when nothing it reads has changed
    outputs_there = all(Path(name).exists() for name in args.outputs)
    if stamp.exists() and stamp.read_text() == wanted and outputs_there:
        print(f"{args.name}: up to date")
        return 0

    print(f"{args.name}: running, log in {build / 'logs' / (args.name + '.log')}", flush=True)
    stamp.unlink(missing_ok=True)
    with open(build / "logs" / f"{args.name}.log", "w") as log:
        process = subprocess.Popen(args.command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if not args.quiet:
                sys.stdout.write(line)
        status = process.wait()

    if status != 0:
        print(f"{args.name}: FAILED (exit {status})")
        return status
    missing = [name for name in args.outputs if not Path(name).exists()]
    if missing:
        print(f"{args.name}: FAILED, no {' '.join(missing)}")
        return 1
    stamp.write_text(wanted)
    print(f"{args.name}: done")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command_name", required=True)

    files = commands.add_parser("sources", help="print the RTL files of a design JSON")
    files.add_argument("design_json")

    stage = commands.add_parser("run", help="run a stage if its inputs changed")
    stage.add_argument("name")
    stage.add_argument("--build", required=True)
    stage.add_argument("--after", nargs="*", default=[])
    stage.add_argument("--inputs", nargs="*", default=[])
    stage.add_argument("--settings", nargs="*", default=[])
    stage.add_argument("--outputs", nargs="*", default=[])
    stage.add_argument("--quiet", action="store_true")

    # the stage's command follows a lone --
    argv = sys.argv[1:]
    command = []
    if "--" in argv:
        command = argv[argv.index("--") + 1:]
        argv = argv[:argv.index("--")]
    args = parser.parse_args(argv)
    if args.command_name == "sources":
        sources(args.design_json)
        return 0
    if not command:
        parser.error("no command after --")
    args.command = command
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
