"""Run one flow stage when the content of its inputs has changed."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

# Unmatched objects in a constraint or a query are errors in this flow.
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .* not found\.")
ERROR = re.compile(r"^\[ERROR |^ERROR:", re.MULTILINE)


def digest(paths, words):
    sha = hashlib.sha256()
    for word in words:
        sha.update(word.encode() + b"\0")
    for name in paths:
        path = Path(name)
        files = sorted(p for p in path.rglob("*") if p.is_file()) if path.is_dir() else [path]
        if not files or not files[0].exists():
            sys.exit(f"stage input missing: {name}")
        for file in files:
            sha.update(str(file).encode() + b"\0")
            with open(file, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--env", nargs="*", default=[], help="variables that the stage reads")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    build = Path(args.build)
    stamp = build / "stamps" / f"{args.name}.sha256"
    log = build / "logs" / f"{args.name}.log"
    for folder in (stamp.parent, log.parent):
        folder.mkdir(parents=True, exist_ok=True)

    words = command + [f"{name}={os.environ.get(name, '')}" for name in args.env]
    key = digest(args.inputs, words)
    outputs_present = all(Path(p).exists() for p in args.outputs)
    if stamp.exists() and stamp.read_text().strip() == key and outputs_present:
        print(f"{args.name}: up to date")
        return 0

    stamp.unlink(missing_ok=True)
    print(f"{args.name}: running, log {log}", flush=True)
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    minutes = (time.time() - start) / 60
    text = log.read_text(errors="replace")

    problems = []
    if result.returncode != 0:
        problems.append(f"exit code {result.returncode}")
    problems += [line for line in text.splitlines() if UNMATCHED.search(line)]
    if ERROR.search(text):
        problems.append("the log holds an error")
    problems += [f"output missing: {p}" for p in args.outputs if not Path(p).exists()]
    with open(build / "logs" / "times.txt", "a") as times:
        times.write(f"{args.name} {minutes:.1f} min {'failed' if problems else 'done'}\n")
    if problems:
        tail = "\n".join(text.splitlines()[-30:])
        print(tail)
        print(f"{args.name}: FAILED after {minutes:.1f} min")
        for problem in problems:
            print(f"  {problem}")
        return 1

    stamp.write_text(key + "\n")
    print(f"{args.name}: done in {minutes:.1f} min")
    return 0


if __name__ == "__main__":
    sys.exit(main())
