#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs has changed."""

import argparse
import hashlib
import os
import subprocess
import sys


def digest(paths, keys, command):
    total = hashlib.sha256()
    for key in keys:
        total.update(b"key\0" + key.encode() + b"\0")
    total.update(b"command\0" + "\0".join(command).encode() + b"\0")
    for path in paths:
        files = [path]
        if os.path.isdir(path):
            files = sorted(os.path.join(root, name)
                           for root, _, names in os.walk(path) for name in names)
        for name in files:
            total.update(b"file\0" + name.encode() + b"\0")
            with open(name, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    total.update(block)
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--key", action="append", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    missing = [path for path in args.inputs if not os.path.exists(path)]
    if missing:
        print(f"stage {args.name}: missing inputs {' '.join(missing)}", file=sys.stderr)
        return 1

    # skip when nothing changed
    wanted = digest(args.inputs, args.key, command)
    if os.path.exists(args.stamp) and all(os.path.exists(path) for path in args.outputs):
        with open(args.stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"stage {args.name}: up to date")
                return 0

    # run and stamp
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    print(f"stage {args.name}: running", flush=True)
    result = subprocess.run(command)
    if result.returncode != 0:
        print(f"stage {args.name}: failed with exit code {result.returncode}", file=sys.stderr)
        return result.returncode
    absent = [path for path in args.outputs if not os.path.exists(path)]
    if absent:
        print(f"stage {args.name}: did not write {' '.join(absent)}", file=sys.stderr)
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(wanted + "\n")
    print(f"stage {args.name}: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
