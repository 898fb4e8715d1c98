# ==============================================================================
# lane_hops.py : hop lengths of each lane's register stages
# ==============================================================================

import re
import sys

import odb

# Registers of a lane by stage: stage 1 holds the *_word, *_valid, *_grant,
# *_credit and *_req registers, the last stage the eng_in_*, eng_out_grant,
# hub_in_credit and hub_out_* registers
FIRST = re.compile(r"/(forward|backward)_(word|valid|grant|credit|req)")
LAST_FORWARD = re.compile(r"/(eng_in_|eng_out_grant)")
LAST_BACKWARD = re.compile(r"/(hub_out_|hub_in_credit)")


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0


def is_repeater(master):
    name = master.getName()
    return "buf" in name or "inv" in name or "dly" in name


def source(iterm):
    """Register or block pin that drives an input through repeaters only."""
    net = iterm.getNet()
    while net is not None:
        driver = None
        for term in net.getITerms():
            if term.isOutputSignal():
                driver = term
        if driver is None:
            return ("port", None) if net.getBTerms() else ("none", None)
        inst = driver.getInst()
        master = inst.getMaster()
        if master.isBlock():
            return ("block", driver)
        if master.isSequential():
            return ("register", inst)
        if not is_repeater(master):
            return ("logic", inst)
        net = None
        for term in inst.getITerms():
            if term.isInputSignal() and term.getNet() is not None:
                net = term.getNet()
    return ("none", None)


def stage_of(name):
    """Lane, direction and stage of a lane register, or None."""
    lane = re.match(r"(u_lane\d)/", name)
    if not lane:
        return None
    if LAST_FORWARD.search(name):
        return lane.group(1), "forward", "last"
    if LAST_BACKWARD.search(name):
        return lane.group(1), "backward", "last"
    if FIRST.search(name):
        return lane.group(1), "forward" if "/forward_" in name else "backward", "first"
    return None


def hop_name(driver, receiver):
    """Name of the hop from a driving register or block to a receiver."""
    to_stage = stage_of(receiver) if receiver else None
    from_stage = stage_of(driver.getName()) if driver.getMaster().isSequential() else None
    if to_stage and from_stage and to_stage[0] == from_stage[0]:
        return to_stage[0], to_stage[1], "stage 1 to the last stage"
    if to_stage:
        return to_stage[0], to_stage[1], "into the lane"
    if from_stage and from_stage[2] == "last":
        return from_stage[0], from_stage[1], "out of the lane"
    return None


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    hops = {}

    def record(key, length, driver, receiver):
        count = hops[key][3] + 1 if key in hops else 1
        if key not in hops or length > hops[key][0]:
            hops[key] = (length, driver, receiver, count)
        else:
            hops[key] = hops[key][:3] + (count,)

    # Lane registers and the top's registers behind the lanes
    for inst in block.getInsts():
        if not inst.getMaster().isSequential():
            continue
        data = inst.findITerm("D")
        if data is None or data.getNet() is None:
            continue
        kind, driver = source(data)
        if driver is None:
            continue
        if kind == "block":
            # Measured from the engine's output pin
            box = driver.getBBox()
            x0, y0 = (box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0
            name = driver.getInst().getName() + "/" + driver.getMTerm().getName()
            driver = driver.getInst()
        else:
            x0, y0 = centre(driver)
            name = driver.getName()
        key = hop_name(driver, inst.getName())
        if key is None:
            continue
        x1, y1 = centre(inst)
        record(key, (abs(x1 - x0) + abs(y1 - y0)) / dbu, name, inst.getName())

    # Engine input pins behind the lanes, measured to the pin
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for term in inst.getITerms():
            if not term.isInputSignal() or term.getNet() is None:
                continue
            kind, driver = source(term)
            if driver is None or not driver.getMaster().isSequential():
                continue
            key = hop_name(driver, None)
            if key is None:
                continue
            x0, y0 = centre(driver)
            box = term.getBBox()
            x1, y1 = (box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0
            record(key, (abs(x1 - x0) + abs(y1 - y0)) / dbu, driver.getName(),
                   inst.getName() + "/" + term.getMTerm().getName())

    # Paths out of the backward lanes pass logic in the reorder buffer and the
    # dispatcher, and are not traced
    print("%-8s %-9s %-26s %6s %8s  %s" % ("lane", "way", "hop", "paths", "um", "longest: driver -> receiver"))
    for key in sorted(hops):
        length, driver, receiver, count = hops[key]
        print("%-8s %-9s %-26s %6d %8.0f  %s -> %s" % (key + (count, length, driver, receiver)))


if __name__ == "__main__":
    main()
