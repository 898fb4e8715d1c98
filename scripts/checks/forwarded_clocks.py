#!/usr/bin/env python3
# ==============================================================================
# forwarded_clocks.py : forwarded clocks against their port registers
# ==============================================================================

import argparse
import sys

from flat_timing import CORNERS, MODES, ResultError, number, read_results

LIMIT_NS = 0.3
FORWARDED = ("llr_clk", "dec_clk")


def judge_session(mode, corner, entries, failures):
    where = f"{mode} {corner}"
    if "mean_arrival" not in entries:
        raise ResultError(f"{where}: no mean_arrival line")
    budget_mean = number(entries["mean_arrival"][1], "mean_arrival")
    forwarded = {clock: number(arrival, clock) for clock, arrival in entries["forwarded"]}
    registers = {}
    for clock, pin, arrival in entries["port_register"]:
        registers.setdefault(clock, []).append((number(arrival, pin), pin))
    for clock in FORWARDED:
        if clock not in forwarded:
            failures.append(f"{where}: {clock} was not measured at its port")
            continue
        if not registers.get(clock):
            failures.append(f"{where}: no port register of {clock} was measured")
            continue
        arrivals = registers[clock]
        port_mean = sum(arrival for arrival, _ in arrivals) / len(arrivals)
        for label, reference, mean in (("ports", "the mean of its port registers", port_mean),
                                       ("budgets", "the mean that the port budgets count from", budget_mean)):
            skew = forwarded[clock] - mean
            farthest, pin = max(arrivals, key=lambda item: abs(item[0] - mean))
            signed = farthest - mean
            over = sum(1 for arrival, _ in arrivals if abs(arrival - mean) > LIMIT_NS)
            print(f"{mode:8}{corner:18}{clock:9}{label:9}{len(arrivals):>6}{mean:>9.3f}{forwarded[clock]:>9.3f}"
                  f"{skew:>8.3f}{signed:>8.3f}{over:>6}  {pin}")
            if abs(skew) > LIMIT_NS:
                word = "after" if skew > 0 else "before"
                failures.append(f"{where}: {clock} arrives {abs(skew):.3f} ns {word} {reference}, "
                                f"over {LIMIT_NS} ns")
            if over:
                failures.append(f"{where}: {over} of {len(arrivals)} port registers of {clock} lie over "
                                f"{LIMIT_NS} ns from {reference}, worst {signed:+.3f} ns at {pin}")


def main():
    parser = argparse.ArgumentParser(description="Judge the forwarded clocks' skew to their port registers.")
    parser.add_argument("results", help="folder of the view sessions")
    arguments = parser.parse_args()

    results, problem = read_results(arguments.results)
    if results is None:
        print(f"forwarded_clocks.py: FAIL, {problem}")
        return 1
    failures = [problem] if problem else []
    missing = [f"{mode} {corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in results]
    if missing:
        failures.append("no session for " + ", ".join(missing))

    print("Arrivals are midway between early and late, in ns. The mean is that of the clock's port registers")
    print("(ports) or the one that the port budgets count from (budgets). Skew is the forwarded clock less the")
    print("mean, and offset the farthest port register from it.")
    print(f"{'mode':8}{'corner':18}{'clock':9}{'mean of':9}{'regs':>6}{'mean':>9}{'clock':>9}{'skew':>8}"
          f"{'offset':>8}{'over':>6}  farthest register")
    try:
        for (mode, corner), entries in results.items():
            judge_session(mode, corner, entries, failures)
    except (ResultError, ValueError, IndexError, KeyError) as error:
        failures.append(f"results that can't be read: {error}")

    for failure in failures:
        print(f"forwarded_clocks.py: FAIL {failure}")
    if failures:
        return 1
    print(f"forwarded_clocks.py: PASS, both forwarded clocks and every port register within {LIMIT_NS} ns "
          f"of both means")
    return 0


if __name__ == "__main__":
    sys.exit(main())
