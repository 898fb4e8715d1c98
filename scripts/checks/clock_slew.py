#!/usr/bin/env python3
# ==============================================================================
# clock_slew.py : clock tree slew against an SDC clock path limit
# ==============================================================================

import argparse
import sys

from flat_timing import clock_path_limits, read_results


def main():
    parser = argparse.ArgumentParser(description="Judge clock slew where an SDC limits it.")
    parser.add_argument("--sdc", nargs="+", required=True, help="every SDC that the levels read")
    parser.add_argument("--results", help="folder of the flat sessions")
    arguments = parser.parse_args()

    limits = clock_path_limits(arguments.sdc)
    if not limits:
        print(f"clock_slew.py: no set_max_transition -clock_path in {' '.join(arguments.sdc)}")
        print("clock_slew.py: SKIP, no SDC limits clock slew, so clock slew was not measured "
              "(the sign-off command's clock slew check judges it)")
        return 0

    limit = min(value for _, _, value in limits)
    for path, line, value in limits:
        print(f"clock_slew.py: {path}:{line} sets a clock path slew limit of {value:g} ns")
    if not arguments.results:
        print("clock_slew.py: FAIL, a clock path limit is set but no flat sessions were named")
        return 1
    results, problem = read_results(arguments.results)
    if results is None:
        print(f"clock_slew.py: FAIL, {problem}")
        return 1
    failures = [problem] if problem else []
    print(f"{'mode':8}{'corner':18}{'pins':>8}{'over':>8}{'worst ns':>10}  pin")
    for (mode, corner), entries in results.items():
        if "clock_slew_worst" not in entries:
            failures.append(f"{mode} {corner}: clock slew was not measured")
            continue
        pins, over = int(entries["clock_slew_pins"][0]), int(entries["clock_slew_over"][0])
        worst, pin = entries["clock_slew_worst"]
        print(f"{mode:8}{corner:18}{pins:>8}{over:>8}{worst:>10}  {pin}")
        if not pins:
            failures.append(f"{mode} {corner}: no clock pin found")
        if over:
            failures.append(f"{mode} {corner}: {over} clock pins over {limit:g} ns, worst {worst} ns at {pin}")

    for failure in failures:
        print(f"clock_slew.py: FAIL {failure}")
    if failures:
        return 1
    print(f"clock_slew.py: PASS, every clock pin within {limit:g} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
