#!/usr/bin/env python3
# ==============================================================================
# readme.py : README of the top's hand-off folder
# ==============================================================================

import argparse
import hashlib
import re
import subprocess
import sys
import textwrap
import time
from pathlib import Path

# File name, contents
CONTENTS = [
    (r"ldpc_pool\.gds", "Assembled layout of ``ldpc_pool`` with the L boundary on prBoundary, the engines "
                        "and SRAMs merged, and ``pll`` as an empty cell"),
    (r"ldpc_pool\.lef", "L-shaped abstract of ``ldpc_pool``: pins, OVERLAP outline and routing obstructions "
                        "over the L"),
    (r"ldpc_pool_(slow|typ|fast)\.lib", "Timing model of ``ldpc_pool`` at the {0} corner, func mode"),
    (r"ldpc_pool\.v", "Verilog netlist of ``ldpc_pool`` after routing, without fillers"),
    (r"ldpc_pool_(slow|typ|fast)\.spef", "Extracted parasitics of ``ldpc_pool`` at the {0} corner"),
    (r"ldpc_pool_(func|bypass|shift)\.sdc", "Constraints of ``ldpc_pool`` in the {0} mode"),
    (r"ldpc_engine\.lef", "Abstract of ``ldpc_engine``"),
    (r"ldpc_engine_(slow|typ|fast)\.lib", "Timing model of ``ldpc_engine`` at the {0} corner"),
    (r"pll_model\.sv", "Behavioural model of ``pll``"),
    (r"pll\.lef", "Abstract of ``pll``"),
    (r"pll_(slow|typ|fast)\.lib", "Timing view of ``pll`` at the {0} corner"),
]


class Fault(Exception):
    pass


def describe(name):
    for pattern, text in CONTENTS:
        match = re.fullmatch(pattern, name)
        if match:
            return text.format(*match.groups())
    raise Fault(f"no description for {name}")


def digest(path):
    total = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()[:12]


def checkout(root):
    """The commit of the checkout, and whether tracked files differ from it."""
    try:
        head = subprocess.run(["git", "-C", root, "rev-parse", "--short=12", "HEAD"], capture_output=True,
                              text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "-C", root, "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise Fault(f"git cannot name the commit of {root}: {error}") from None
    return head + (" with local changes" if changed else "")


def table(rows, heads):
    widths = [max(len(head), *(len(row[k]) for row in rows)) for k, head in enumerate(heads)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description="Write the README of the hand-off folder.")
    parser.add_argument("folder", help="the hand-off folder")
    parser.add_argument("pairs", nargs="+", metavar="FILE=SOURCE", help="a hand-off file and what it was made from")
    parser.add_argument("--root", required=True, help="the project's checkout")
    parser.add_argument("--prune", action="store_true", help="remove files of the folder that are not listed")
    args = parser.parse_args()

    folder, root = Path(args.folder), Path(args.root).absolute()

    # The build folder may be a link, so paths are taken as make gives them
    def shown(path):
        try:
            return str(Path(path).absolute().relative_to(root))
        except ValueError:
            return str(path)

    files, sources, listed = [], {}, {"README.rst"}
    for pair in args.pairs:
        name, _, made_from = pair.partition("=")
        origins = [origin for origin in made_from.split(",") if origin]
        if not origins or not (folder / name).is_file():
            raise Fault(f"{pair}: the hand-off file or its source is not given")
        for origin in origins:
            if not Path(origin).is_file():
                raise Fault(f"{origin}, a source of {name}, is missing")
            if origin not in sources:
                made = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(Path(origin).stat().st_mtime))
                sources[origin] = (f"``{shown(origin)}``", made, digest(origin))
        files.append((f"``{name}``", describe(name), ", ".join(f"``{Path(origin).name}``" for origin in origins)))
        listed.add(name)
    for path in sorted(folder.iterdir()):
        if path.name not in listed:
            if not args.prune:
                raise Fault(f"{path} is no hand-off file")
            path.unlink()
            print(f"readme.py: removed {path}, which is no hand-off file")

    title = "Hand-off views of ``ldpc_pool``"
    rule = ".. " + "=" * 78
    lines = [rule, ".. README.rst : hand-off views of the decoder pool", rule, "",
             ".. Generated by scripts/handoff/readme.py. Do not edit.", "",
             "=" * len(title), title, "=" * len(title), "",
             "1 Contents", "==========", "",
             "The hand-off files are listed below with the files they were made from.", ""]
    lines += table(files, ("File", "Contents", "Made from"))
    lines += ["", "2 Sources", "=========", ""]
    lines += textwrap.wrap(f"The sources below belong to checkout {checkout(root)}. Each is given with its date "
                           "and the first 12 digits of its SHA-256, which name the run that wrote it.", 78)
    lines.append("")
    lines += table(sorted(sources.values()), ("Source", "Date", "SHA-256"))
    lines += ["", "3 Notes", "=======", "",
              "The top is an L. Its LEF gives the bounding rectangle as its size and the L",
              "as an obstruction polygon on the OVERLAP layer, and obstructs the routing",
              "layers over the L alone. The GDS carries the L on prBoundary. The northeast",
              "notch is left to the demodulator, and the project's notch check",
              "(``make handoff-check``) fails when any shape of either view lies in it.", "",
              "Each SDC holds one mode of the top's constraints, resolved on the routed top",
              "with its extracted parasitics. The port budgets refer to the clock pin of the",
              "port register nearest the mean clock arrival, named with ``-reference_pin``.",
              "The timing models are written in the func mode, one corner a session.", "",
              "The PLL views stand in for the analog team's. Their capacitances, drive",
              "tables, antenna values and leakage are estimates. ``pll`` is an empty cell in",
              "the GDS, to be replaced by the PLL's own layout.", ""]
    (folder / "README.rst").write_text("\n".join(lines))
    print(f"readme.py: {folder / 'README.rst'} lists {len(files)} files from {len(sources)} sources")


if __name__ == "__main__":
    try:
        main()
    except Fault as fault:
        sys.exit(f"readme.py: FAIL, {fault}")
