#!/usr/bin/env python3
# ==============================================================================
# insertion.py : core clock insertion and hold between the levels
# ==============================================================================

import argparse
import sys

from flat_timing import SLOW, read_results

INSERTION_NS = 5.1


def main():
    parser = argparse.ArgumentParser(description="Judge the flat sessions' insertion delay and hold between levels.")
    parser.add_argument("results", help="folder of the flat sessions")
    arguments = parser.parse_args()

    results, problem = read_results(arguments.results)
    if results is None:
        print(f"insertion.py: FAIL, {problem}")
        return 1
    failures = [problem] if problem else []

    # Insertion at the slow corner in func, the only mode that clocks the core from the PLL
    entries = results.get(("func", SLOW))
    if entries is None:
        failures.append(f"no func session at {SLOW}")
    elif "insertion_worst" not in entries:
        failures.append(f"the func session at {SLOW} measured no insertion delay")
    else:
        sinks = int(entries["insertion_sinks"][0])
        unclocked = int(entries["insertion_unclocked"][0])
        worst, pin = float(entries["insertion_worst"][0]), entries["insertion_worst"][1]
        print(f"insertion from u_pll/CLK_OUT: {sinks} register and SRAM clock pins, "
              f"{entries['insertion_other_clocks'][0]} on other clocks, {unclocked} unclocked")
        print(f"insertion worst: {worst:.3f} ns at {pin} (at most {INSERTION_NS} ns)")
        if not sinks:
            failures.append("the core clock reaches no register")
        if unclocked:
            failures.append(f"{unclocked} register clock pins see no clock")
        if worst > INSERTION_NS:
            failures.append(f"insertion delay {worst:.3f} ns at {pin}, over {INSERTION_NS} ns")

    # Hold on paths that cross an engine's edge
    print(f"{'mode':8}{'corner':18}{'engine':11}{'side':8}{'hold ns':>10}  path")
    for (mode, corner), entries in results.items():
        rows = entries.get("region_hold", [])
        if len(rows) != 8:
            failures.append(f"{mode} {corner}: {len(rows)} of 8 engine edges measured")
        for engine, side, slack, *path in rows:
            print(f"{mode:8}{corner:18}{engine:11}{side:8}{slack:>10}  {' to '.join(path)}")
            if slack != "INF" and float(slack) < 0:
                failures.append(f"hold {slack} ns across the {side} edge of {engine} in {mode} at {corner}")

    for failure in failures:
        print(f"insertion.py: FAIL {failure}")
    if failures:
        return 1
    print("insertion.py: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
