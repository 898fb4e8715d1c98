#!/usr/bin/env python3
# ==============================================================================
# check_code.py : code structure and check order checks
# ==============================================================================

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import encoder
import ldpc_model as m

ITERATIONS = 3
GIRTH_MIN = 12
CYCLE_LENGTHS = (12, 16)


def parse_rows(text, name):
    rows = [tuple(int(value) for value in row.split(",")) for row in text.split(";")]
    if len(rows) != m.LAYERS or any(len(row) != m.ROW_WEIGHT for row in rows):
        sys.exit("check_code: --%s needs %d rows of %d values" % (name, m.LAYERS, m.ROW_WEIGHT))
    return tuple(rows)


def variables_of(shifts, layer, index):
    return [m.LIFT * block + (index + shifts[layer][block]) % m.LIFT
            for block in range(m.ROW_WEIGHT)]


# ------------------------------------------------------------------------------
# Girth of the lifted graph
# ------------------------------------------------------------------------------

def girth(shifts):
    """Shortest cycle of the Tanner graph by a breadth-first search from every node."""
    neighbours = collections.defaultdict(list)
    for check, (layer, index) in enumerate(m.check_order()):
        for variable in variables_of(shifts, layer, index):
            neighbours[("c", check)].append(("v", variable))
            neighbours[("v", variable)].append(("c", check))

    best = None
    for start in neighbours:
        distance = {start: 0}
        parent = {start: None}
        queue = collections.deque([start])
        while queue:
            node = queue.popleft()
            for other in neighbours[node]:
                if other not in distance:
                    distance[other] = distance[node] + 1
                    parent[other] = node
                    queue.append(other)
                elif parent[node] != other:
                    length = distance[node] + distance[other] + 1
                    if best is None or length < best:
                        best = length
    return best


def cycle_codewords(shifts, exponents, length):
    """Cycles of the given length whose own parity equations have a nonzero solution.

    Every variable has one edge per layer, so such a cycle carries a codeword
    of weight length / 2.
    """
    checks = {}
    for layer in range(m.LAYERS):
        for index in range(m.LIFT):
            checks[(layer, index)] = variables_of(shifts, layer, index)
    edges = collections.defaultdict(list)
    for check, variables in checks.items():
        for variable in variables:
            edges[variable].append(check)

    found = set()

    def walk(path, used_checks, layer):
        variable = path[-1]
        check = edges[variable][layer]
        if check in used_checks:
            return
        for following in checks[check]:
            if following == variable:
                continue
            if following == path[0] and len(path) == length // 2:
                found.add((frozenset(path), frozenset(used_checks | {check})))
            elif following not in path and len(path) < length // 2:
                walk(path + [following], used_checks | {check}, 1 - layer)

    for start in edges:
        walk([start], frozenset(), 0)

    count = 0
    for variables, cycle_checks in found:
        rows = []
        for layer, index in cycle_checks:
            row = []
            for variable in sorted(variables):
                block = variable // m.LIFT
                row.append(m.GF_EXP[exponents[layer][index][block]]
                           if variable in checks[(layer, index)] else 0)
            rows.append(row)
        if encoder.gf_rank(rows) < len(rows):
            count += 1
    return len(found), count


# ------------------------------------------------------------------------------
# Read-after-write distance
# ------------------------------------------------------------------------------

def hazard_distance(shifts, iterations):
    """Least slot distance from a writer to the next check that reads its message."""
    order = m.check_order()
    slots = [order[slot % len(order)] for slot in range(iterations * len(order))]
    least = None
    for slot, (layer, index) in enumerate(slots):
        for variable in variables_of(shifts, layer, index):
            for later in range(slot + 1, len(slots)):
                reader_layer, reader_index = slots[later]
                if reader_layer == layer:
                    continue
                if variable in variables_of(shifts, reader_layer, reader_index):
                    distance = later - slot
                    if least is None or distance < least[0]:
                        least = (distance, slot, later, variable)
                    break
    return least


def describe(slot):
    layer, index = m.check_order()[slot % len(m.check_order())]
    return "iteration %d check (%d, %d)" % (slot // len(m.check_order()) + 1, layer, index)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="check the code and its check order")
    parser.add_argument("--shifts", help='shift rows, e.g. "0,4,10,17;14,17,20,3"')
    parser.add_argument("--exponents", help='one exponent row per layer for every check, e.g. "0,1,2,3;3,5,1,0"')
    parser.add_argument("--iterations", type=int, default=ITERATIONS)
    args = parser.parse_args()
    shifts = parse_rows(args.shifts, "shifts") if args.shifts else m.SHIFT
    if args.exponents:
        circulant = parse_rows(args.exponents, "exponents")
        exponents = tuple(tuple(row for _ in range(m.LIFT)) for row in circulant)
    else:
        exponents = m.COEFF_EXP
    if args.iterations < 2:
        sys.exit("check_code: the hazard check needs at least two iterations")
    print("shifts    %s" % "; ".join(",".join(str(v) for v in row) for row in shifts))
    print("exponents %s" % ("given per circulant" if args.exponents else "per edge, the code's table"))
    failed = []

    # Parity part rank
    matrix = encoder.parity_matrix(shifts, exponents)
    rank = encoder.gf_rank([row[m.K_SYMBOLS:] for row in matrix])
    ok = rank == m.N_CHECKS
    print("%-4s parity part (columns 44 to 87) rank %d of %d"
          % ("pass" if ok else "FAIL", rank, m.N_CHECKS))
    if not ok:
        failed.append("parity part is singular")

    # Girth, which is a multiple of 4 because every variable has one edge per layer
    length = girth(shifts)
    ok = length is None or length >= GIRTH_MIN
    print("%-4s girth %s, no 4-cycles or 8-cycles needs at least %d"
          % ("pass" if ok else "FAIL", length, GIRTH_MIN))
    if not ok:
        failed.append("graph has cycles of length %d" % length)

    # Low-weight codewords on the shortest cycles
    for cycle_length in CYCLE_LENGTHS:
        cycles, codewords = cycle_codewords(shifts, exponents, cycle_length)
        ok = codewords == 0
        print("%-4s %d cycles of length %d, %d of them carry a codeword of weight %d"
              % ("pass" if ok else "FAIL", cycles, cycle_length, codewords, cycle_length // 2))
        if not ok:
            failed.append("%d codewords of weight %d" % (codewords, cycle_length // 2))

    # Read-after-write distance over several iterations
    least = hazard_distance(shifts, args.iterations)
    distance, writer, reader, variable = least
    ok = distance >= m.READ_AFTER_WRITE_SLOTS
    print("%-4s least read-after-write distance %d slots over %d iterations, limit %d"
          % ("pass" if ok else "FAIL", distance, args.iterations, m.READ_AFTER_WRITE_SLOTS))
    print("     first at variable %d, written by %s, read by %s"
          % (variable, describe(writer), describe(reader)))
    if not ok:
        failed.append("read-after-write distance %d is below %d"
                      % (distance, m.READ_AFTER_WRITE_SLOTS))

    # Check order
    order = m.check_order()
    expected = {(layer, index) for layer in range(m.LAYERS) for index in range(m.LIFT)}
    ok = len(order) == m.N_CHECKS and set(order) == expected
    print("%-4s check order holds each of the %d checks once per iteration"
          % ("pass" if ok else "FAIL", m.N_CHECKS))
    if not ok:
        failed.append("check order does not hold every check exactly once")

    if failed:
        print("check_code: FAIL: " + "; ".join(failed))
        sys.exit(1)
    print("check_code: pass")


if __name__ == "__main__":
    main()
