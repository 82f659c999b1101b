#!/usr/bin/env python3
"""Run a build step only when the content of its inputs changed."""
import hashlib
import os
import subprocess
import sys


def digest(paths, command):
    h = hashlib.sha256()
    h.update("\0".join(command).encode())
    for path in sorted(set(paths)):
        h.update(path.encode())
        with open(path, "rb") as f:
            h.update(hashlib.sha256(f.read()).digest())
    return h.hexdigest()


def main():
    args = sys.argv[1:]
    if len(args) < 5 or "--inputs" not in args or "--outputs" not in args or "--" not in args:
        sys.exit("usage: stamp.py STAMP --inputs FILE... --outputs FILE... -- COMMAND...")
    stamp = args[0]
    split = args.index("--")
    command = args[split + 1:]
    head = args[1:split]
    inputs = head[head.index("--inputs") + 1:head.index("--outputs")]
    outputs = head[head.index("--outputs") + 1:]
    missing = [p for p in inputs if not os.path.isfile(p)]
    if missing:
        sys.exit("stamp.py: missing input: " + " ".join(missing))

    want = digest(inputs, command)
    have = open(stamp).read().strip() if os.path.isfile(stamp) else ""
    if want == have and all(os.path.exists(p) for p in outputs):
        print(f"stamp.py: {os.path.basename(stamp)} is up to date")
        return 0

    if os.path.exists(stamp):
        os.remove(stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    absent = [p for p in outputs if not os.path.exists(p)]
    if absent:
        print("stamp.py: command did not write " + " ".join(absent), file=sys.stderr)
        return 1
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as f:
        f.write(want + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
