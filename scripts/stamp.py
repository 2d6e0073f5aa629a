#!/usr/bin/env python3
"""Run a flow step only when the content of its inputs has changed."""

import argparse
import hashlib
import json
import os
import subprocess
import sys
import time


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def expand(paths):
    files = []
    for path in paths:
        if os.path.isdir(path):
            for root, dirs, names in os.walk(path):
                dirs.sort()
                files.extend(os.path.join(root, name) for name in sorted(names))
        else:
            files.append(path)
    return files


def input_digest(paths, keys):
    digest = hashlib.sha256()
    table = {}
    for path in expand(paths):
        if not os.path.exists(path):
            sys.exit(f"stamp: input {path} is missing")
        table[path] = file_digest(path)
    for path in sorted(table):
        digest.update(f"{path}\0{table[path]}\n".encode())
    for key in keys:
        digest.update(f"key\0{key}\n".encode())
    return digest.hexdigest(), table


def outputs_intact(record, outputs):
    known = record.get("outputs", {})
    for path in outputs:
        if not os.path.exists(path) or known.get(path) != file_digest(path):
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stamp")
    parser.add_argument("--name", default=None, help="step name for messages")
    parser.add_argument("--in", dest="inputs", nargs="*", default=[])
    parser.add_argument("--out", dest="outputs", nargs="*", default=[])
    parser.add_argument("--key", dest="keys", action="append", default=[])
    argv = sys.argv[1:]
    if "--" not in argv:
        parser.error("the command follows --")
    split = argv.index("--")
    args = parser.parse_args(argv[:split])
    command = argv[split + 1:]
    name = args.name or os.path.dirname(args.stamp)
    digest, table = input_digest(args.inputs, args.keys + [" ".join(command)])

    record = {}
    if os.path.exists(args.stamp):
        with open(args.stamp) as handle:
            try:
                record = json.load(handle)
            except json.JSONDecodeError:
                record = {}
    if record.get("digest") == digest and outputs_intact(record, args.outputs):
        print(f"{name}: up to date")
        return 0

    changed = sorted(path for path in table if record.get("inputs", {}).get(path) != table[path])
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    reason = f" ({', '.join(changed[:4])}{' ...' if len(changed) > 4 else ''} changed)" if record and changed else ""
    print(f"{name}: running{reason}", flush=True)
    start = time.time()
    result = subprocess.run(command)
    seconds = time.time() - start
    if result.returncode != 0:
        print(f"{name}: failed with exit code {result.returncode} after {seconds:.0f} s")
        return result.returncode

    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        print(f"{name}: step ended without writing {' '.join(missing)}")
        return 1
    record = {
        "digest": digest,
        "inputs": table,
        "keys": args.keys,
        "outputs": {path: file_digest(path) for path in args.outputs},
        "seconds": round(seconds, 1),
    }
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp, "w") as handle:
        json.dump(record, handle, indent=1)
    print(f"{name}: done in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
