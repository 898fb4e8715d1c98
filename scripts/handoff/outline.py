# ==============================================================================
# outline.py : die, notch and L outline of the top
# ==============================================================================

import re
from pathlib import Path


class Fault(Exception):
    pass


def read_box(config, name):
    """A box setting of the level's config.mk (x1 y1 x2 y2, in um)."""
    text = Path(config).read_text().replace("\\\n", " ")
    found = re.findall(rf"^\s*(?:export\s+)?{name}\s*[:?]?=\s*(.*)$", text, re.M)
    if len(found) != 1:
        raise Fault(f"{config} sets {name} {len(found)} times, not once")
    words = found[0].split("#", 1)[0].split()
    try:
        box = tuple(float(word) for word in words)
    except ValueError:
        raise Fault(f"{name} in {config} is not a list of numbers: {found[0]}") from None
    if len(box) != 4 or box[0] >= box[2] or box[1] >= box[3]:
        raise Fault(f"{name} in {config} is no box: {found[0]}")
    return box


def to_units(box, units):
    return tuple(int(round(value * units)) for value in box)


def l_outline(die, notch):
    """Corners of the die less its northeast notch, counterclockwise from the origin corner."""
    x1, y1, x2, y2 = die
    nx1, ny1, nx2, ny2 = notch
    if (nx2, ny2) != (x2, y2) or not (x1 < nx1 < x2 and y1 < ny1 < y2):
        raise Fault(f"the notch {notch} is not the northeast corner of the die {die}")
    return [(x1, y1), (x2, y1), (x2, ny1), (nx1, ny1), (nx1, y2), (x1, y2)]


def overlaps(box, other):
    """Whether two boxes share area. Boxes that only touch do not."""
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def boundary_layer(layer_map):
    """The layer and datatype that the platform's GDS layer map gives the die area."""
    for line in Path(layer_map).read_text().splitlines():
        words = line.split()
        if words[:2] == ["DIEAREA", "ALL"] and len(words) == 4:
            return int(words[2]), int(words[3])
    raise Fault(f"{layer_map} maps no DIEAREA")
