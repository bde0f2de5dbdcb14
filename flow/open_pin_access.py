#!/usr/bin/env python3
"""Cut an abstract's obstructions open around its edge pins: open_pin_access.py IN.lef OUT.lef"""

import re
import sys

# Spacing in um that ASAP7 asks of a shape wider than the layer's minimum width. An obstruction
# counts as wide metal, so a wire to the pin must keep this far from it. One pitch (48 nm on M5)
# left 1,100 spacing violations at the top's partition pins.
WIDE_SPACING = {"M4": 0.072, "M5": 0.072, "M6": 0.072, "M7": 0.072}

# Half a database unit at 1000 units a micron
EPSILON = 0.0005

NUMBER = r"(-?\d*\.?\d+)"
RECT = re.compile(rf"^(\s*RECT\s+){NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")
SIZE = re.compile(rf"^\s*SIZE\s+{NUMBER}\s+BY\s+{NUMBER}\s*;\s*$")


class LefError(Exception):
    pass


def parse(lines):
    macro = None
    size = None
    pins = []
    obstructions = None
    state = "library"
    pin = None
    layer = None

    for index, line in enumerate(lines):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"line {index + 1}"
        keyword = words[0]

        if state == "library":
            if keyword == "MACRO":
                if macro is not None:
                    raise LefError(f"{where}: more than one MACRO")
                macro = words[1]
                state = "macro"

        elif state == "macro":
            if keyword == "SIZE":
                match = SIZE.match(line)
                if not match:
                    raise LefError(f"{where}: SIZE not understood")
                size = (float(match.group(1)), float(match.group(2)))
            elif keyword == "ORIGIN" and [float(word) for word in words[1:3]] != [0.0, 0.0]:
                raise LefError(f"{where}: ORIGIN other than 0 0")
            elif keyword == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "rects": []}
                state = "pin"
            elif keyword == "OBS":
                if obstructions is not None:
                    raise LefError(f"{where}: more than one OBS")
                obstructions = {}
                layer = None
                state = "obs"
            elif keyword == "END" and words[1:] == [macro]:
                state = "end"

        elif state == "pin":
            if keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "PORT":
                layer = None
                state = "port"
            elif keyword == "END" and words[1:] == [pin["name"]]:
                pins.append(pin)
                state = "macro"

        elif state == "port":
            if keyword == "LAYER":
                match = LAYER.match(line)
                if not match:
                    raise LefError(f"{where}: pin LAYER statement not understood")
                layer = match.group(1)
            elif keyword == "RECT" and layer is not None:
                match = RECT.match(line)
                if not match:
                    raise LefError(f"{where}: pin RECT not understood")
                pin["rects"].append((layer, tuple(float(value) for value in match.group(2, 3, 4, 5))))
            elif words == ["END"]:
                state = "pin"
            else:
                raise LefError(f"{where}: pin geometry not understood: {line.strip()}")

        elif state == "obs":
            if keyword == "LAYER":
                match = LAYER.match(line)
                if not match:
                    raise LefError(f"{where}: OBS LAYER statement not understood")
                layer = match.group(1)
                obstructions.setdefault(layer, [])
            elif keyword == "RECT" and layer is not None:
                match = RECT.match(line)
                if not match:
                    raise LefError(f"{where}: OBS RECT not understood")
                rect = tuple(float(value) for value in match.group(2, 3, 4, 5))
                obstructions[layer].append((index, match.group(1), rect))
            elif words == ["END"]:
                state = "macro"
            else:
                raise LefError(f"{where}: obstruction not understood: {line.strip()}")

    if macro is None:
        raise LefError("no MACRO")
    if state != "end":
        raise LefError(f"MACRO {macro} has no END")
    if size is None:
        raise LefError("no SIZE")
    if obstructions is None:
        raise LefError("no OBS")
    return size, pins, obstructions


def edges_of(rect, width, height):
    x0, y0, x1, y1 = rect
    touches = {
        "south": abs(y0) < EPSILON,
        "north": abs(y1 - height) < EPSILON,
        "west": abs(x0) < EPSILON,
        "east": abs(x1 - width) < EPSILON,
    }
    return [edge for edge, touched in touches.items() if touched]


def overlaps(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > EPSILON
            and min(first[3], second[3]) - max(first[1], second[1]) > EPSILON)


def contains(outer, inner):
    return (inner[0] > outer[0] - EPSILON and inner[1] > outer[1] - EPSILON
            and inner[2] < outer[2] + EPSILON and inner[3] < outer[3] + EPSILON)


def gaps(spans, start, stop, margin):
    """Pieces of [start, stop] that stay more than margin away from every span."""
    pieces = []
    position = start
    for low, high in sorted(spans):
        end = low - margin
        if end > position:
            pieces.append((position, end))
        position = max(position, high + margin)
    if stop > position:
        pieces.append((position, stop))
    return pieces


def window(rect, edge, margin):
    x0, y0, x1, y1 = rect
    if edge in ("south", "north"):
        return (x0 - margin, y0, x1 + margin, y1)
    return (x0, y0 - margin, x1, y1 + margin)


def cut(obstruction, by_edge, margin):
    x0, y0, x1, y1 = obstruction
    south = max((rect[3] for rect in by_edge["south"]), default=y0)
    north = min((rect[1] for rect in by_edge["north"]), default=y1)
    west = max((rect[2] for rect in by_edge["west"]), default=x0)
    east = min((rect[0] for rect in by_edge["east"]), default=x1)
    for edge in ("west", "east"):
        for rect in by_edge[edge]:
            if rect[1] < south - EPSILON or rect[3] > north + EPSILON:
                raise LefError(f"{edge} pin at {rect} reaches into the band of the south or north edge")

    rects = [(west, south, east, north)]
    if by_edge["south"]:
        spans = [(rect[0], rect[2]) for rect in by_edge["south"]]
        rects += [(low, y0, high, south) for low, high in gaps(spans, x0, x1, margin)]
    if by_edge["north"]:
        spans = [(rect[0], rect[2]) for rect in by_edge["north"]]
        rects += [(low, north, high, y1) for low, high in gaps(spans, x0, x1, margin)]
    if by_edge["west"]:
        spans = [(rect[1], rect[3]) for rect in by_edge["west"]]
        rects += [(x0, low, west, high) for low, high in gaps(spans, south, north, margin)]
    if by_edge["east"]:
        spans = [(rect[1], rect[3]) for rect in by_edge["east"]]
        rects += [(east, low, x1, high) for low, high in gaps(spans, south, north, margin)]
    return rects


def open_pins(lines):
    (width, height), pins, obstructions = parse(lines)

    # Signal pins at the edges, by layer
    edge_pins = {}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, rect in pin["rects"]:
            edges = edges_of(rect, width, height)
            if len(edges) > 1:
                raise LefError(f"pin {pin['name']} sits in a corner ({' '.join(edges)})")
            if edges:
                edge_pins.setdefault(layer, {"south": [], "north": [], "west": [], "east": []})
                edge_pins[layer][edges[0]].append(rect)

    replaced = {}
    summary = []
    for layer in sorted(edge_pins):
        by_edge = edge_pins[layer]
        count = sum(len(rects) for rects in by_edge.values())
        shapes = obstructions.get(layer, [])
        if layer not in WIDE_SPACING:
            raise LefError(f"no wide-metal spacing known for pin layer {layer}")
        margin = WIDE_SPACING[layer]

        blocked = [rect for edge, rects in by_edge.items() for rect in rects
                   if any(overlaps(window(rect, edge, margin), shape[2]) for shape in shapes)]
        if not blocked:
            summary.append(f"{layer}: {count} edge pins already open")
            continue

        everything = [rect for rects in by_edge.values() for rect in rects]
        if len(shapes) != 1 or not all(contains(shapes[0][2], rect) for rect in everything):
            raise LefError(f"obstruction on {layer} not understood: {len(shapes)} rectangles "
                           f"over {len(blocked)} of its {count} edge pins")
        index, prefix, obstruction = shapes[0]
        rects = cut(obstruction, by_edge, margin)
        replaced[index] = "".join(f"{prefix}{rect[0]:.3f} {rect[1]:.3f} {rect[2]:.3f} {rect[3]:.3f} ;\n"
                                  for rect in rects)
        summary.append(f"{layer}: " + ", ".join(f"{len(by_edge[edge])} {edge}" for edge in by_edge if by_edge[edge])
                       + f" pins, {len(rects)} obstruction rectangles")

    return [replaced.get(index, line) for index, line in enumerate(lines)], summary


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: open_pin_access.py IN.lef OUT.lef")
    with open(sys.argv[1], newline="") as file:
        lines = file.readlines()
    try:
        lines, summary = open_pins(lines)
    except LefError as error:
        sys.exit(f"open_pin_access.py: {sys.argv[1]}: {error}")
    with open(sys.argv[2], "w", newline="") as file:
        file.writelines(lines)
    for line in summary:
        print(f"open_pin_access.py: {line}")


if __name__ == "__main__":
    main()
