#!/usr/bin/env python3
# ==============================================================================
# rtl_files.py : RTL file list of a level's design file
# ==============================================================================

import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: rtl_files.py PROJECT_ROOT DESIGN_JSON")
    root = Path(sys.argv[1])
    design = json.loads(Path(sys.argv[2]).read_text())
    files = [str(root / name) for name in design["files"]]
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        sys.exit(f"rtl_files.py: missing {' '.join(missing)}")
    print(" ".join(files))


if __name__ == "__main__":
    main()
