#!/usr/bin/env python3
# ==============================================================================
# stamp.py : content stamp of a flow stage's inputs
# ==============================================================================

import hashlib
import sys
from pathlib import Path


def digest(items):
    total = hashlib.sha256()
    for item in items:
        path = Path(item)
        total.update(item.encode())
        if path.is_file():
            total.update(path.read_bytes())
        elif "=" not in item:
            sys.exit(f"stamp.py: input {item} does not exist")
    return total.hexdigest()


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP INPUT... (a file, or NAME=VALUE)")
    stamp = Path(sys.argv[1])
    value = digest(sys.argv[2:]) + "\n"

    # The stamp is rewritten only when the content changes, so its date moves
    # only then and a fresh checkout of the same sources rebuilds nothing.
    if stamp.is_file() and stamp.read_text() == value:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)
    print(f"stamp.py: {stamp.name} changed")


if __name__ == "__main__":
    main()
