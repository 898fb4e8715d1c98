#!/usr/bin/env python3
# ==============================================================================
# flat_timing.py : flat pool timing in every mode and corner
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SESSION = Path(__file__).resolve().parent / "flat_session.tcl"
MODES = ("func", "bypass", "shift")
CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
SLOW = "slow_1p08V_125C"
TIME_OUT = 3600

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------


def clock_path_limits(paths):
    """Every set_max_transition -clock_path in the files: (file, line, value in ns)."""
    found = []
    for path in paths:
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            line = line.split("#", 1)[0]
            if "set_max_transition" not in line or "-clock_path" not in line:
                continue
            value = re.search(r"set_max_transition\s+(?:-\S+\s+)*([0-9.eE+-]+)", line)
            if not value:
                sys.exit(f"{path}:{number}: set_max_transition -clock_path with no value that can be read")
            found.append((str(path), number, float(value.group(1))))
    return found


def read_results(folder):
    """{(mode, corner): {key: [words]}} for every session that the run planned."""
    folder = Path(folder)
    plan = folder / "sessions.txt"
    if not plan.is_file():
        return None, f"{plan} does not exist; the flat sessions have not run"
    results, problems = {}, []
    for line in plan.read_text().split("\n"):
        if not line.strip():
            continue
        mode, corner = line.split()
        path = folder / f"{mode}_{corner}.txt"
        if not path.is_file():
            problems.append(f"{mode} {corner}: no result file, see {path.with_suffix('.log')}")
            continue
        entries = {}
        for entry in path.read_text().splitlines():
            words = entry.split()
            if words[0] == "region_hold":
                entries.setdefault("region_hold", []).append(words[1:])
            else:
                entries[words[0]] = words[1:]
        if "done" not in entries:
            problems.append(f"{mode} {corner}: the session stopped early, see {path.with_suffix('.log')}")
            continue
        results[(mode, corner)] = entries
    return results, "; ".join(problems)


# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------


def run_session(arguments, mode, corner, slew_limit):
    out = Path(arguments.out)
    result = out / f"{mode}_{corner}.txt"
    log = out / f"{mode}_{corner}.log"
    result.unlink(missing_ok=True)
    environment = dict(os.environ, CHECK_ROOT=str(ROOT), CHECK_CORNER=corner, SIGNOFF_MODE=mode,
                       CHECK_RESULT=str(result), CHECK_TOP=str(arguments.top),
                       CHECK_ENGINE=str(arguments.engine), CHECK_SDC=" ".join(arguments.sdc))
    if corner == SLOW:
        environment["CHECK_INSERTION"] = "u_pll/CLK_OUT"
    if slew_limit is not None:
        environment["CHECK_CLOCK_SLEW"] = str(slew_limit)
    with open(log, "w") as stream:
        try:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "-threads", "1", str(SESSION)],
                                    cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=TIME_OUT).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return mode, corner, status


def run(arguments):
    arguments.out = Path(arguments.out).resolve()
    arguments.top = Path(arguments.top).resolve()
    arguments.engine = Path(arguments.engine).resolve()
    arguments.sdc = [str(Path(path).resolve()) for path in arguments.sdc]
    arguments.scan_sdc = [str(Path(path).resolve()) for path in arguments.scan_sdc]
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    missing = []
    for level in (arguments.top, arguments.engine):
        missing += [str(Path(level) / "layout" / "final.v")]
        missing += [str(Path(level) / "parasitics" / f"{corner}.spef") for corner in arguments.corners]
    missing += arguments.sdc + arguments.scan_sdc
    missing = [path for path in missing if not Path(path).is_file()]
    if missing:
        print("flat_timing.py: FAIL, missing inputs:\n  " + "\n  ".join(missing))
        return 1

    limits = clock_path_limits(arguments.sdc + arguments.scan_sdc)
    slew_limit = min(value for _, _, value in limits) if limits else None
    sessions = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    (out / "sessions.txt").write_text("".join(f"{mode} {corner}\n" for mode, corner in sessions))
    print(f"flat_timing.py: {len(sessions)} sessions, top {arguments.top}, engine {arguments.engine}")
    with ThreadPoolExecutor(arguments.jobs) as pool:
        done = list(pool.map(lambda session: run_session(arguments, *session, slew_limit), sessions))
    failed = [f"{mode} {corner} (exit {status})" for mode, corner, status in done if status != 0]
    if failed:
        print("flat_timing.py: FAIL, sessions that stopped: " + ", ".join(failed))
        return 1
    return 0


# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------


def judge(arguments):
    results, problem = read_results(arguments.out)
    if results is None:
        print(f"flat_timing.py: FAIL, {problem}")
        return 1
    failures = [problem] if problem else []
    print(f"{'mode':8}{'corner':18}{'setup ns':>10}{'hold ns':>10}{'unannotated':>13}")
    for (mode, corner), entries in results.items():
        setup, hold = entries["setup"][0], entries["hold"][0]
        unannotated = int(entries["unannotated"][0])
        print(f"{mode:8}{corner:18}{setup:>10}{hold:>10}{unannotated:>13}")
        for kind, value in (("setup", setup), ("hold", hold)):
            if value != "INF" and float(value) < 0:
                failures.append(f"{kind} slack {value} ns in {mode} at {corner}")
        if unannotated:
            failures.append(f"{unannotated} drivers without parasitics in {mode} at {corner}")
    for failure in failures:
        print(f"flat_timing.py: FAIL {failure}")
    if failures:
        return 1
    print("flat_timing.py: PASS, no negative setup or hold slack in the flat pool")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Time the pool flat with both levels' parasitics.")
    parser.add_argument("action", choices=("run", "judge"))
    parser.add_argument("--out", required=True, help="folder of the session results")
    parser.add_argument("--top", help="the top's sign-off run (layout/final.v, parasitics/CORNER.spef)")
    parser.add_argument("--engine", help="the engine's sign-off run")
    parser.add_argument("--sdc", nargs="+", default=["constraints/ldpc_pool.sdc"])
    parser.add_argument("--scan-sdc", nargs="*", default=["constraints/ldpc_engine.sdc"],
                        help="SDC files read only for their clock path slew limits")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()
    if arguments.action == "run":
        if not arguments.top or not arguments.engine:
            parser.error("run needs --top and --engine")
        return run(arguments)
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
