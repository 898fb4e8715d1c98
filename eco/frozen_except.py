#!/usr/bin/env python3
# ==============================================================================
# frozen_except.py : frozen exceptions of ECO 1 from its removed cells
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

GROUPS = [
    ("middle-stage registers", r"^u_lane0/(forward|backward)_\w+\\\[\d+\\\]\$_DFF"),
    ("clock cells below the removed gates", r"^(clkbuf_.*u_lane0\\/_00[14]_|clkload\d+$)"),
    ("middle-stage word clock gates", r"^u_lane0/_0\d\d_$"),
    ("feeds of the removed gates", r"^clkgate_feed_"),
    ("tie cells and fanout buffers left with no load", r"^u_lane0/(_\d+__split\d+|fanout\d+)$"),
    ("dec_clk's port buffer, replaced beside its tap", r"^output\d+$"),
]


def printed(name):
    return name.replace("\\/", ".").replace("\\", "").replace("/", ".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("removed", nargs="+", help="the rounds' lists of removed cells")
    args = parser.parse_args()

    names = []
    for removed in args.removed:
        names += [line.strip() for line in Path(removed).read_text().splitlines() if line.strip()]
    grouped = {title: [] for title, _ in GROUPS}
    for name in names:
        for title, pattern in GROUPS:
            if re.search(pattern, name):
                grouped[title].append(name)
                break
        else:
            sys.exit(f"frozen_except.py: {name} fits no group")

    print("# Written by eco/frozen_except.py from the rounds' lists of removed cells")
    print(f"# ({len(names)})")
    print("except = [")
    for title, members in grouped.items():
        print(f"    # {title} ({len(members)})")
        for name in sorted(members):
            print(f'    "{printed(name)}",')
    print("]")


if __name__ == "__main__":
    main()
