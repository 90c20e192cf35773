import os
import re
import sys
from collections import defaultdict

import odb

BIT = re.compile(r"^(.+)\[(\d+)\]$")
EDGES = ["south", "east", "north", "west"]


class PinError(Exception):
    pass


def number(value):
    return f"{value:.2f}"


# one shape per signal pin, on exactly one edge of the die
def signal_pin(bterm, die, dbu):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if len(boxes) != 1:
        raise PinError(f"{bterm.getName()} has {len(boxes)} pin shapes, expected one")
    box = boxes[0]
    edges = []
    if box.yMin() == die.yMin():
        edges.append("south")
    if box.xMax() == die.xMax():
        edges.append("east")
    if box.yMax() == die.yMax():
        edges.append("north")
    if box.xMin() == die.xMin():
        edges.append("west")
    if len(edges) != 1:
        raise PinError(f"{bterm.getName()} touches {len(edges)} edges of the die, expected one")
    edge = edges[0]
    if edge in ("south", "north"):
        along = (box.xMin() + box.xMax()) / 2 / dbu
        size = ((box.xMax() - box.xMin()) / dbu, (box.yMax() - box.yMin()) / dbu)
    else:
        along = (box.yMin() + box.yMax()) / 2 / dbu
        size = ((box.yMax() - box.yMin()) / dbu, (box.xMax() - box.xMin()) / dbu)
    direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}.get(bterm.getIoType())
    if direction is None:
        raise PinError(f"{bterm.getName()} has the direction {bterm.getIoType()}")
    return {
        "edge": edge,
        "along": along,
        "layer": box.getTechLayer().getName(),
        "size": size,
        "direction": direction,
    }


def position(pin, text):
    axis = "x" if pin["edge"] in ("south", "north") else "y"
    return f"{axis} = {text}"


# A bus is one row when its bits rise in position at one pitch, from the
# lowest bit, and alternate between at most two layers. Any other bus is
# listed bit by bit.
def bus_rows(name, bits):
    if None in bits:
        pin = bits[None]
        return [(pin, [name, pin["direction"], "1", pin["edge"], pin["layer"],
                       position(pin, number(pin["along"])), ""])]
    indexes = sorted(bits)
    pins = [bits[index] for index in indexes]
    edges = {pin["edge"] for pin in pins}
    directions = {pin["direction"] for pin in pins}
    steps = [round(b["along"] - a["along"], 3) for a, b in zip(pins, pins[1:])]
    layers = [pin["layer"] for pin in pins[:2]]
    contiguous = indexes == list(range(indexes[0], indexes[-1] + 1))
    alternating = all(pin["layer"] == layers[i % len(layers)] for i, pin in enumerate(pins))
    if (len(pins) > 1 and len(edges) == 1 and len(directions) == 1 and contiguous
            and len(set(steps)) == 1 and steps[0] > 0 and alternating):
        first = pins[0]
        span = f"{number(first['along'])} to {number(pins[-1]['along'])}"
        return [(first, [f"{name}[{indexes[-1]}:{indexes[0]}]", first["direction"], str(len(pins)),
                         first["edge"], ", ".join(dict.fromkeys(layers)), position(first, span),
                         number(steps[0])])]
    return [(pin, [f"{name}[{index}]", pin["direction"], "1", pin["edge"], pin["layer"],
                   position(pin, number(pin["along"])), ""])
            for index, pin in zip(indexes, pins)]


# straps of one supply net, grouped by layer, direction and width. A shape
# that lies inside another of the same layer, such as the stub that pdngen
# adds at each end of a strap, is part of that one.
def supply_rows(bterm, dbu):
    shapes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    shapes = sorted(set(shapes))

    def inside(shape, other):
        return (shape != other and shape[0] == other[0] and other[1] <= shape[1] and other[2] <= shape[2]
                and shape[3] <= other[3] and shape[4] <= other[4])

    straps = defaultdict(dict)
    for shape in shapes:
        if any(inside(shape, other) for other in shapes):
            continue
        layer, x_min, y_min, x_max, y_max = shape
        if x_max - x_min >= y_max - y_min:
            key = (layer, "horizontal", y_max - y_min)
            track = (y_min + y_max) / 2
            span = (x_min, x_max)
        else:
            key = (layer, "vertical", x_max - x_min)
            track = (x_min + x_max) / 2
            span = (y_min, y_max)
        low, high = straps[key].get(track, span)
        straps[key][track] = (min(low, span[0]), max(high, span[1]))
    if not straps:
        raise PinError(f"supply pin {bterm.getName()} has no shapes")
    rows = []
    for (layer, direction, width), tracks in sorted(straps.items()):
        centres = sorted(tracks)
        steps = {round((b - a) / dbu, 3) for a, b in zip(centres, centres[1:])}
        pitch = number(steps.pop()) if len(steps) == 1 else "varies" if steps else ""
        lows = {low for low, high in tracks.values()}
        highs = {high for low, high in tracks.values()}
        length = (f"{number(min(lows) / dbu)} to {number(max(highs) / dbu)}"
                  if len(lows) == 1 and len(highs) == 1 else "varies")
        across, along = ("y", "x") if direction == "horizontal" else ("x", "y")
        rows.append([bterm.getName(), layer, direction, str(len(centres)), number(width / dbu),
                     f"{across} = {number(centres[0] / dbu)} to {number(centres[-1] / dbu)}", pitch,
                     f"{along} = {length}"])
    return rows


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}" if row[0] else "   * -")
        for cell in row[1:]:
            lines.append(f"     - {cell}" if cell else "     -")
    return lines + [""]


def main(argv):
    if len(argv) != 3:
        raise PinError("usage: openroad -python -exit scripts/pin_table.py DATABASE.odb OUTPUT.rst")
    source, output = argv[1], argv[2]
    if not os.path.isfile(source):
        raise PinError(f"no database {source}")

    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise PinError(f"{source} holds no block")
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    buses = defaultdict(dict)
    sizes = defaultdict(set)
    counts = defaultdict(int)
    supplies = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            supplies.extend(supply_rows(bterm, dbu))
            continue
        pin = signal_pin(bterm, die, dbu)
        match = BIT.match(bterm.getName())
        name, index = (match.group(1), int(match.group(2))) if match else (bterm.getName(), None)
        if index in buses[name]:
            raise PinError(f"{bterm.getName()} is named twice")
        if buses[name] and (index is None or None in buses[name]):
            raise PinError(f"{name} is both a bus and a single port")
        buses[name][index] = pin
        sizes[(pin["edge"], pin["layer"])].add(pin["size"])
        counts[(pin["edge"], pin["layer"])] += 1
    if not buses:
        raise PinError(f"{block.getName()} has no signal pins")
    if not supplies:
        raise PinError(f"{block.getName()} has no supply pins")

    # rows by edge, then by position along it
    rows = []
    for name, bits in buses.items():
        rows.extend(bus_rows(name, bits))
    rows.sort(key=lambda item: (EDGES.index(item[0]["edge"]), item[0]["along"]))
    rows = [row for pin, row in rows]

    shapes = []
    for (edge, layer), count in sorted(counts.items(), key=lambda item: (EDGES.index(item[0][0]), item[0][1])):
        if len(sizes[(edge, layer)]) != 1:
            raise PinError(f"pins on {layer} at the {edge} edge have {len(sizes[(edge, layer)])} sizes")
        along, depth = next(iter(sizes[(edge, layer)]))
        shapes.append([edge, layer, str(count), number(along), number(depth)])

    die_text = (f"{number((die.xMax() - die.xMin()) / dbu)} x "
                f"{number((die.yMax() - die.yMin()) / dbu)} um")
    lines = [f".. generated by scripts/pin_table.py from {source}; do not edit", ""]
    lines += list_table(f"Signal pins of {block.getName()}, die {die_text}",
                        ["port", "direction", "pins", "edge", "layers", "centre (um)", "pitch (um)"],
                        rows)
    lines += list_table("Signal pin shapes",
                        ["edge", "layer", "pins", "along the edge (um)", "into the die (um)"],
                        shapes)
    lines += list_table("Supply pins",
                        ["net", "layer", "direction", "straps", "width (um)", "centres (um)",
                         "pitch (um)", "extent (um)"],
                        supplies)

    temporary = output + ".new"
    with open(temporary, "w") as file:
        file.write("\n".join(lines))
    os.replace(temporary, output)
    print(f"pin_table: {sum(counts.values())} signal pins in {len(rows)} rows and "
          f"{len(supplies)} supply rows from {source} to {output}")


if __name__ == "__main__":
    try:
        main(sys.argv)
    except PinError as error:
        print(f"pin_table: FAIL {error}", file=sys.stderr)
        sys.exit(1)
