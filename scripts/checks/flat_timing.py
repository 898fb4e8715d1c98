#!/usr/bin/env python3
# ==============================================================================
# flat_timing.py : flat pool timing in every mode and corner
# ==============================================================================

import argparse
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SESSIONS = {"flat": Path(__file__).resolve().parent / "flat_session.tcl",
            "view": Path(__file__).resolve().parent / "view_session.tcl"}
TOOLS = {"flat": "sta", "view": "openroad"}
MODES = ("func", "bypass", "shift")
CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
SLOW = "slow_1p08V_125C"
TIME_OUT = 3600
WORST_PATHS = 10

# Keys that a session writes once, and keys that it may repeat
SINGLE_KEYS = {"mode", "corner", "unannotated", "unloaded_unannotated", "partially_unannotated",
               "mean_arrival", "mean_arrival_all", "setup", "hold", "insertion_sinks",
               "insertion_other_clocks", "insertion_unclocked", "insertion_worst", "clock_slew_pins",
               "clock_slew_over", "clock_slew_worst", "done"}
REPEATED_KEYS = {"reference_pin", "reset_exception", "misses", "miss", "region_hold", "boundary",
                 "boundary_path", "insertion_segment", "insertion_group", "boundary_skew", "forwarded",
                 "port_register"}


class ResultError(Exception):
    pass


# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------


def number(text, where):
    """A slack or delay in ns; INF stays infinite."""
    if text == "INF":
        return math.inf
    try:
        return float(text)
    except ValueError:
        raise ResultError(f"{where}: '{text}' is not a number") from None


def clock_path_limits(paths):
    """Every set_max_transition -clock_path in the files: (file, line, value in ns)."""
    found = []
    for path in paths:
        for line_number, line in enumerate(Path(path).read_text().splitlines(), 1):
            line = line.split("#", 1)[0]
            if "set_max_transition" not in line or "-clock_path" not in line:
                continue
            value = re.search(r"set_max_transition\s+(?:-\S+\s+)*([0-9.eE+-]+)", line)
            if not value:
                sys.exit(f"{path}:{line_number}: set_max_transition -clock_path with no value that can be read")
            found.append((str(path), line_number, float(value.group(1))))
    return found


def read_results(folder):
    """{(mode, corner): {key: [words] or [[words], ...]}} for every session that the run planned."""
    folder = Path(folder)
    plan = folder / "sessions.txt"
    if not plan.is_file():
        return None, f"{plan} does not exist; the sessions have not run"
    results, problems = {}, []
    for line in plan.read_text().split("\n"):
        if not line.strip():
            continue
        mode, corner = line.split()
        path = folder / f"{mode}_{corner}.txt"
        if not path.is_file():
            problems.append(f"{mode} {corner}: no result file, see {path.with_suffix('.log')}")
            continue
        entries = {key: [] for key in REPEATED_KEYS}
        for line_number, entry in enumerate(path.read_text().splitlines(), 1):
            words = entry.split()
            if words and words[0] in REPEATED_KEYS:
                entries[words[0]].append(words[1:])
            elif words and words[0] in SINGLE_KEYS and words[0] not in entries:
                entries[words[0]] = words[1:]
            else:
                problems.append(f"{path}:{line_number}: line not understood: '{entry}'")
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
                       CHECK_RESULT=str(result), CHECK_TOP=str(arguments.top), CHECK_SDC=" ".join(arguments.sdc))
    if arguments.kind == "flat":
        environment["CHECK_ENGINE"] = str(arguments.engine)
        if corner == SLOW:
            environment["CHECK_INSERTION"] = "u_pll/CLK_OUT"
        if slew_limit is not None:
            environment["CHECK_CLOCK_SLEW"] = str(slew_limit)
    else:
        environment["CHECK_ENGINE_VIEWS"] = str(arguments.engine_views)
    command = [TOOLS[arguments.kind], "-no_init", "-no_splash", "-exit", "-threads", "1",
               str(SESSIONS[arguments.kind])]
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=TIME_OUT).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return mode, corner, status


def run(arguments):
    arguments.out = Path(arguments.out).resolve()
    arguments.top = Path(arguments.top).resolve()
    arguments.sdc = [str(Path(path).resolve()) for path in arguments.sdc]
    arguments.scan_sdc = [str(Path(path).resolve()) for path in arguments.scan_sdc]
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    if "FLOW_HOME" not in os.environ:
        print("flat_timing.py: FAIL, FLOW_HOME is not set, so the flow's standard cell Liberty can't be found")
        return 1
    required = [arguments.top / "layout" / "final.v"]
    required += [arguments.top / "parasitics" / f"{corner}.spef" for corner in arguments.corners]
    if arguments.kind == "flat":
        arguments.engine = Path(arguments.engine).resolve()
        required += [arguments.engine / "layout" / "final.v"]
        required += [arguments.engine / "parasitics" / f"{corner}.spef" for corner in arguments.corners]
    else:
        arguments.engine_views = Path(arguments.engine_views).resolve()
        required += [arguments.engine_views / "ldpc_engine.lef"]
        required += [arguments.engine_views / f"ldpc_engine_{corner.split('_')[0]}.lib" for corner in arguments.corners]
    required += [Path(path) for path in arguments.sdc + arguments.scan_sdc]
    missing = [str(path) for path in required if not path.is_file()]
    if missing:
        print("flat_timing.py: FAIL, missing inputs:\n  " + "\n  ".join(missing))
        return 1

    limits = clock_path_limits(arguments.sdc + arguments.scan_sdc)
    slew_limit = min(value for _, _, value in limits) if limits else None
    sessions = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    (out / "sessions.txt").write_text("".join(f"{mode} {corner}\n" for mode, corner in sessions))
    engine = arguments.engine if arguments.kind == "flat" else arguments.engine_views
    print(f"flat_timing.py: {len(sessions)} {arguments.kind} sessions, top {arguments.top}, engine {engine}")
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


def slack_table(results, failures):
    print(f"{'mode':8}{'corner':18}{'setup ns':>10}{'hold ns':>10}{'unannotated':>13}"
          f"{'mean ns':>9}{'all regs ns':>13}  reference pin")
    for (mode, corner), entries in results.items():
        where = f"{mode} {corner}"
        for key in ("setup", "hold", "unannotated", "mean_arrival", "mean_arrival_all"):
            if key not in entries:
                raise ResultError(f"{where}: no '{key}' line")
        setup = number(entries["setup"][0], where)
        hold = number(entries["hold"][0], where)
        unannotated = int(entries["unannotated"][0])
        mean = number(entries["mean_arrival"][1], where)
        mean_all = number(entries["mean_arrival_all"][1], where)
        references = dict((clock, pin) for clock, pin in entries["reference_pin"])
        reference = references.get(entries["mean_arrival"][0], "-")
        print(f"{mode:8}{corner:18}{setup:>10.4f}{hold:>10.4f}{unannotated:>13}{mean:>9.4f}{mean_all:>13.4f}"
              f"  {reference}")
        for kind, value in (("setup", setup), ("hold", hold)):
            if value < 0:
                failures.append(f"{kind} slack {value:.4f} ns in {mode} at {corner}")
        if unannotated:
            failures.append(f"{unannotated} drivers without parasitics in {mode} at {corner}")
        if sorted(kind for kind, _ in entries["misses"]) != ["hold", "setup"]:
            raise ResultError(f"{where}: the misses were not counted")
        if len(entries["reset_exception"]) != len(entries["region_hold"]) // 2:
            failures.append(f"{where}: the engine reset exception was set on "
                            f"{len(entries['reset_exception'])} engines")


def miss_table(results):
    print("\nMisses, the worst path to each endpoint")
    print(f"{'mode':8}{'corner':18}{'check':7}{'slack ns':>10}  path")
    listed = 0
    for (mode, corner), entries in results.items():
        counts = dict((kind, int(count)) for kind, count in entries["misses"])
        for kind, slack, start, end in entries["miss"]:
            print(f"{mode:8}{corner:18}{kind:7}{number(slack, mode):>10.4f}  {start} to {end}")
            listed += 1
        for kind, count in counts.items():
            shown = sum(1 for row in entries["miss"] if row[0] == kind)
            if count > shown:
                print(f"{mode:8}{corner:18}{kind:7}{'':>10}  {count} endpoints miss, {shown} listed")
    if not listed:
        print("none")


def compare_views(results, views, failures):
    """The flat slack of the worst paths across the engines' edges against the top timed through the views."""
    print("\nMean clock arrival of the core clock, flat (top's own registers) against the view session")
    print(f"{'mode':8}{'corner':18}{'flat ns':>9}{'view ns':>9}  flat reference pin / view reference pin")
    for key, entries in results.items():
        if key not in views:
            failures.append(f"no view session for {' '.join(key)}")
            continue
        view = views[key]
        clock = entries["mean_arrival"][0]
        flat_pin = dict(entries["reference_pin"]).get(clock, "-")
        view_pin = dict(view["reference_pin"]).get(clock, "-")
        print(f"{key[0]:8}{key[1]:18}{number(entries['mean_arrival'][1], key[0]):>9.4f}"
              f"{number(view['mean_arrival'][1], key[0]):>9.4f}  {flat_pin} / {view_pin}")

    spread = {}
    for key, entries in results.items():
        if key not in views:
            continue
        flat = {row[0]: row[1:] for row in entries["boundary"]}
        view = {row[0]: row[1:] for row in views[key]["boundary"]}
        if not flat or set(flat) != set(view):
            failures.append(f"{' '.join(key)}: the flat and view sessions list different engine pins "
                            f"({len(flat)} against {len(view)})")
            continue
        for column, kind in ((1, "setup"), (2, "hold")):
            rows = [row for row in entries["boundary_path"] if row[0] == kind]
            if not rows:
                failures.append(f"{' '.join(key)}: no {kind} path across an engine edge was listed")
                continue
            print(f"\nWorst {kind} paths across the engines' edges, {key[0]} at {key[1]}")
            print(f"{'flat ns':>9}{'view ns':>9}{'diff ns':>9}  engine pin, path")
            for _, pin, _, start, end in rows[:WORST_PATHS]:
                flat_slack, view_slack = number(flat[pin][column], pin), number(view[pin][column], pin)
                print(f"{flat_slack:>9.4f}{view_slack:>9.4f}{view_slack - flat_slack:>9.4f}  {pin}, {start} to {end}")
            for pin in flat:
                flat_slack, view_slack = number(flat[pin][column], pin), number(view[pin][column], pin)
                if math.isinf(flat_slack) or math.isinf(view_slack):
                    continue
                bound = "bound" in (flat[pin][3], view[pin][3])
                group = (kind, "bound" if bound else "clock")
                difference = (view_slack - flat_slack, pin, key)
                low, high = spread.get(group, (difference, difference))
                spread[group] = (min(low, difference), max(high, difference))

    # The tolerance is read from paths checked against a clock. A set_max_delay
    # bound with -ignore_clock_latency counts the engine's own tree as data
    # delay in the view and leaves it out flat, so those pins are shown apart.
    print("\nView less flat slack over every engine pin, every mode and corner")
    for kind in ("setup", "hold"):
        for checked, label in (("clock", "checked against a clock"), ("bound", "under a set_max_delay bound")):
            if (kind, checked) not in spread:
                continue
            low, high = spread[(kind, checked)]
            print(f"{kind:6} {label:28} {low[0]:+.4f} ns ({low[1]}, {low[2][0]} {low[2][1]}) to "
                  f"{high[0]:+.4f} ns ({high[1]}, {high[2][0]} {high[2][1]})")
    for kind in ("setup", "hold"):
        if (kind, "clock") not in spread:
            failures.append(f"no {kind} slack across an engine edge could be compared")


def judge(arguments):
    results, problem = read_results(arguments.out)
    if results is None:
        print(f"flat_timing.py: FAIL, {problem}")
        return 1
    failures = [problem] if problem else []
    try:
        slack_table(results, failures)
        miss_table(results)
        if arguments.views:
            views, view_problem = read_results(arguments.views)
            if views is None:
                failures.append(view_problem)
            else:
                if view_problem:
                    failures.append(view_problem)
                compare_views(results, views, failures)
        else:
            print("\nflat_timing.py: no view sessions named, so the comparison with the views was not run")
    except (ResultError, ValueError, IndexError, KeyError) as error:
        failures.append(f"results that can't be read: {error}")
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
    parser.add_argument("--kind", choices=("flat", "view"), default="flat",
                        help="run: the engines as netlists (flat) or as their timing views (view)")
    parser.add_argument("--top", help="the top's sign-off run (layout/final.v, parasitics/CORNER.spef)")
    parser.add_argument("--engine", help="the engine's sign-off run, for flat sessions")
    parser.add_argument("--engine-views", help="the engine's LEF and Liberty views, for view sessions")
    parser.add_argument("--views", help="judge: folder of the view sessions to compare against")
    parser.add_argument("--sdc", nargs="+", default=["constraints/ldpc_pool.sdc"])
    parser.add_argument("--scan-sdc", nargs="*", default=["constraints/ldpc_engine.sdc"],
                        help="SDC files read only for their clock path slew limits")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()
    if arguments.action == "run":
        if not arguments.top:
            parser.error("run needs --top")
        if arguments.kind == "flat" and not arguments.engine:
            parser.error("a flat run needs --engine")
        if arguments.kind == "view" and not arguments.engine_views:
            parser.error("a view run needs --engine-views")
        return run(arguments)
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
