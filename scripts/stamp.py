#!/usr/bin/env python3
import hashlib
import sys


def digest(paths):
    total = hashlib.sha256()
    for path in sorted(paths):
        total.update(path.encode())
        with open(path, "rb") as handle:
            total.update(hashlib.sha256(handle.read()).digest())
    return total.hexdigest()


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("check", "write"):
        sys.exit("usage: stamp.py check|write STAMP INPUT...")
    command, stamp, inputs = sys.argv[1], sys.argv[2], sys.argv[3:]
    value = digest(inputs)
    if command == "write":
        with open(stamp, "w") as handle:
            handle.write(value + "\n")
        return
    try:
        with open(stamp) as handle:
            kept = handle.read().strip()
    except OSError:
        sys.exit(1)
    sys.exit(0 if kept == value else 1)


if __name__ == "__main__":
    main()
