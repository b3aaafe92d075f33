#!/usr/bin/env python3
"""Content-keyed stage runner: a stage reruns when its inputs or command change."""
import hashlib
import os
import subprocess
import sys
import time


def digest(paths, command):
    hasher = hashlib.sha256(command.encode())
    for path in sorted(paths):
        hasher.update(path.encode())
        if not os.path.isfile(path):
            raise SystemExit("stage: missing input %s" % path)
        with open(path, "rb") as handle:
            hasher.update(handle.read())
    return hasher.hexdigest()


def main():
    if "--" not in sys.argv:
        raise SystemExit("usage: stage.py NAME OUTPUT [INPUT ...] -- COMMAND")
    split = sys.argv.index("--")
    name, output, inputs = sys.argv[1], sys.argv[2], sys.argv[3:split]
    command = " ".join(sys.argv[split + 1:])
    key = digest(inputs, command)
    stamp = output + ".key"
    if os.path.isfile(output) and os.path.isfile(stamp) and open(stamp).read().strip() == key:
        print("stage %s: inputs unchanged, keeping %s" % (name, output))
        return
    print("stage %s: running" % name, flush=True)
    start = time.time()
    if os.path.isfile(stamp):
        os.remove(stamp)
    result = subprocess.run(command, shell=True)
    if result.returncode != 0:
        raise SystemExit("stage %s: failed with exit code %d" % (name, result.returncode))
    if not os.path.isfile(output):
        raise SystemExit("stage %s: finished but %s is missing" % (name, output))
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    print("stage %s: done in %.0f s" % (name, time.time() - start))


if __name__ == "__main__":
    main()
