#!/usr/bin/env python3
# ==============================================================================
# insertion.py : core clock insertion and hold between the levels
# ==============================================================================

import argparse
import sys

from flat_timing import SLOW, ResultError, number, read_results

INSERTION_NS = 5.1
MARGIN_NS = 0.3
GROUPS = ("port_registers", "lane_registers", "engine_clock_pins", "engine_registers")


def judge_insertion(entries, failures):
    sinks = int(entries["insertion_sinks"][0])
    unclocked = int(entries["insertion_unclocked"][0])
    worst, pin = number(entries["insertion_worst"][0], "insertion_worst"), entries["insertion_worst"][1]
    limit = INSERTION_NS - MARGIN_NS
    print(f"insertion from u_pll/CLK_OUT: {sinks} register and SRAM clock pins, "
          f"{entries['insertion_other_clocks'][0]} on other clocks, {unclocked} unclocked")
    print(f"insertion worst: {worst:.3f} ns at {pin} (at most {limit:.1f} ns, the specification's "
          f"{INSERTION_NS} ns less {MARGIN_NS} ns)")
    if not sinks:
        failures.append("the core clock reaches no register")
    if unclocked:
        failures.append(f"{unclocked} register clock pins see no clock")
    if worst > INSERTION_NS:
        failures.append(f"insertion delay {worst:.3f} ns at {pin}, over the specification's {INSERTION_NS} ns")
    if worst > limit:
        failures.append(f"insertion delay {worst:.3f} ns at {pin}, over {limit:.1f} ns "
                        f"({INSERTION_NS} ns less a {MARGIN_NS} ns margin)")

    # Segments of the worst path
    segments = entries["insertion_segment"]
    print("\nSegments of the worst insertion path, late, from the source edge that gives the worst")
    print(f"{'segment':14}{'ns':>8}  from, to")
    total = 0.0
    for name, start, end, delay in segments:
        delay = number(delay, f"segment {name}")
        total += delay
        print(f"{name:14}{delay:>8.3f}  {start}, {end}")
    print(f"{'total':14}{total:>8.3f}")
    if len(segments) < 2:
        failures.append(f"the worst insertion path was cut into {len(segments)} segments, at least 2 expected")
    elif abs(total - worst) > 0.002:
        failures.append(f"the segments add up to {total:.3f} ns, not the worst insertion {worst:.3f} ns")

    # Latency of each group of sinks
    groups = {row[0]: row[1:] for row in entries["insertion_group"]}
    print("\nLate insertion of each group of sinks from u_pll/CLK_OUT, rising edge")
    print(f"{'group':20}{'sinks':>7}{'min ns':>9}{'mean ns':>9}{'max ns':>9}")
    for group in GROUPS:
        if group not in groups:
            failures.append(f"the group {group} was not measured")
            continue
        count, low, mean, high = groups[group]
        print(f"{group:20}{int(count):>7}{number(low, group):>9.3f}{number(mean, group):>9.3f}"
              f"{number(high, group):>9.3f}")

    # Skew across each engine's edge
    rows = entries["boundary_skew"]
    print("\nSkew across each engine's edge: lane registers against the engine registers they exchange data with")
    print(f"{'engine':11}{'lane':>6}{'min':>8}{'mean':>8}{'max':>8}{'engine':>8}{'min':>8}{'mean':>8}{'max':>8}"
          f"{'skew ns':>9}")
    for engine, *values in rows:
        lane_count, lane_low, lane_mean, lane_high, count, low, mean, high = values
        skew = number(mean, engine) - number(lane_mean, engine)
        print(f"{engine:11}{int(lane_count):>6}{number(lane_low, engine):>8.3f}{number(lane_mean, engine):>8.3f}"
              f"{number(lane_high, engine):>8.3f}{int(count):>8}{number(low, engine):>8.3f}"
              f"{number(mean, engine):>8.3f}{number(high, engine):>8.3f}{skew:>9.3f}")
    if not rows:
        failures.append("the skew across the engines' edges was not measured")


def main():
    parser = argparse.ArgumentParser(description="Judge the flat sessions' insertion delay and hold between levels.")
    parser.add_argument("results", help="folder of the flat sessions")
    arguments = parser.parse_args()

    results, problem = read_results(arguments.results)
    if results is None:
        print(f"insertion.py: FAIL, {problem}")
        return 1
    failures = [problem] if problem else []

    try:
        # Insertion at the slow corner in func, the only mode that clocks the core from the PLL
        entries = results.get(("func", SLOW))
        if entries is None:
            failures.append(f"no func session at {SLOW}")
        elif "insertion_worst" not in entries:
            failures.append(f"the func session at {SLOW} measured no insertion delay")
        else:
            judge_insertion(entries, failures)

        # Hold on paths that cross an engine's edge
        print(f"\n{'mode':8}{'corner':18}{'engine':11}{'side':8}{'hold ns':>10}  path")
        for (mode, corner), entries in results.items():
            rows = entries["region_hold"]
            if len(rows) != 8:
                failures.append(f"{mode} {corner}: {len(rows)} of 8 engine edges measured")
            for engine, side, slack, *path in rows:
                print(f"{mode:8}{corner:18}{engine:11}{side:8}{slack:>10}  {' to '.join(path)}")
                if number(slack, engine) < 0:
                    failures.append(f"hold {slack} ns across the {side} edge of {engine} in {mode} at {corner}")
    except (ResultError, ValueError, IndexError, KeyError) as error:
        failures.append(f"results that can't be read: {error}")

    for failure in failures:
        print(f"insertion.py: FAIL {failure}")
    if failures:
        return 1
    print("insertion.py: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
