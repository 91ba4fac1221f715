#!/usr/bin/env python3
"""Pins of the abstract LEF against the pin-order tables of the integration notes."""

import argparse
import re
import sys

EDGES = {"West": ("M4", "y"), "East": ("M4", "y"), "North": ("M5", "x"), "South": ("M5", "x")}
TITLE = re.compile(r"^\.\. list-table:: (West|East|North|South) edge \((M\d+)\), (\w+) to (\w+)\s*$")
RANGE = re.compile(r"^``(\w+)\[(\d+)\]`` to ``(\w+)\[(\d+)\]``$")
NAME = re.compile(r"^``([\w\[\]]+)``$")


def expand(cell, where):
    """Pin names of one Ports cell, bus ranges from their first bit upwards."""
    found = RANGE.match(cell)
    if found:
        base, first, other, last = found.group(1), int(found.group(2)), found.group(3), int(found.group(4))
        if base != other or last < first:
            raise ValueError(f"{where}: unreadable range {cell!r}")
        return [f"{base}[{bit}]" for bit in range(first, last + 1)]
    names = []
    for part in cell.split(","):
        found = NAME.match(part.strip())
        if not found:
            raise ValueError(f"{where}: unreadable ports {cell!r}")
        names.append(found.group(1))
    return names


def read_tables(path):
    """{edge: (layer, [pin, ...])} from the list-tables titled 'EDGE edge (LAYER), FROM to TO'."""
    tables = {}
    with open(path) as stream:
        lines = stream.read().splitlines()
    for number, line in enumerate(lines):
        title = TITLE.match(line)
        if not title:
            continue
        edge, layer, start, end = title.groups()
        expected = ("south", "north") if EDGES[edge][1] == "y" else ("west", "east")
        if (start, end) != expected:
            raise ValueError(f"{path}:{number + 1}: the {edge} edge must run {expected[0]} to {expected[1]}")
        if edge in tables:
            raise ValueError(f"{path}:{number + 1}: a second table of the {edge} edge")
        rows = []
        row = None
        for other in range(number + 1, len(lines)):
            text = lines[other]
            if text and not text.startswith(" "):
                break
            cell = re.match(r"^   ([* ]) - (.*)$", text)
            if not cell:
                if text.strip() in ("", "-") or text.strip().startswith(":"):
                    continue
                raise ValueError(f"{path}:{other + 1}: unread line {text!r}")
            if cell.group(1) == "*":
                row = [cell.group(2).strip()]
                rows.append(row)
            else:
                row.append(cell.group(2).strip())
        if not rows or rows[0][:2] != ["Order", "Ports"]:
            raise ValueError(f"{path}:{number + 1}: the {edge} table has no Order and Ports header")
        pins = []
        for index, row in enumerate(rows[1:], start=1):
            if row[0] != str(index):
                raise ValueError(f"{path}: {edge} edge row {index} is numbered {row[0]!r}")
            pins.extend(expand(row[1], f"{path}: {edge} edge row {index}"))
        tables[edge] = (layer, pins)
    missing = sorted(set(EDGES) - set(tables))
    if missing:
        raise ValueError(f"{path}: no pin table of the {', '.join(missing)} edge")
    return tables


def read_lef(path):
    """Die size and {pin: [(layer, x0, y0, x1, y1), ...]} of the signal pins."""
    size = None
    pins = {}
    pin = use = layer = None
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, use, layer = words[1], "SIGNAL", None
                pins[pin] = []
            elif pin is not None and words[0] == "USE":
                use = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                if layer is None:
                    raise ValueError(f"{path}:{number}: RECT of {pin} before its LAYER")
                pins[pin].append((layer, *map(float, words[1:5])))
            elif pin is not None and words[:2] == ["END", pin]:
                if use in ("POWER", "GROUND"):
                    del pins[pin]
                elif not pins[pin]:
                    raise ValueError(f"{path}: pin {pin} has no shape")
                pin = None
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    if not pins:
        raise ValueError(f"{path}: no signal pins")
    return size, pins


def place(size, shapes, name):
    """Edge, layer and position along the edge of a pin whose shapes all touch one die edge."""
    width, height = size
    placed = set()
    for layer, x0, y0, x1, y1 in shapes:
        touches = [edge for edge, hit in (("West", x0 <= 0), ("East", x1 >= width), ("South", y0 <= 0),
                                          ("North", y1 >= height)) if hit]
        if len(touches) != 1:
            raise ValueError(f"pin {name} touches {touches or 'no die edge'}")
        edge = touches[0]
        along = (y0 + y1) / 2 if EDGES[edge][1] == "y" else (x0 + x1) / 2
        placed.add((edge, layer, round(along, 4)))
    if len(placed) != 1:
        raise ValueError(f"pin {name} has shapes at {sorted(placed)}")
    return placed.pop()


def check(lef, doc):
    """Faults as text, one a line; none when the abstract follows the tables."""
    tables = read_tables(doc)
    size, shapes = read_lef(lef)
    faults = []
    listed = [pin for _, pins in tables.values() for pin in pins]
    for pin in sorted({pin for pin in listed if listed.count(pin) > 1}):
        faults.append(f"{pin} is listed more than once")
    for pin in sorted(set(listed) - set(shapes)):
        faults.append(f"{pin} is listed but not in the LEF")
    for pin in sorted(set(shapes) - set(listed)):
        faults.append(f"{pin} is in the LEF but not listed")

    edges = {edge: [] for edge in EDGES}
    for pin, pin_shapes in shapes.items():
        try:
            edge, layer, along = place(size, pin_shapes, pin)
        except ValueError as error:
            faults.append(str(error))
            continue
        edges[edge].append((along, pin, layer))

    for edge, (layer, expected) in tables.items():
        if layer != EDGES[edge][0]:
            faults.append(f"{edge} edge: the table gives {layer}, the plan {EDGES[edge][0]}")
        found = sorted(edges[edge])
        for along, pin, pin_layer in found:
            if pin_layer != layer:
                faults.append(f"{edge} edge: {pin} is on {pin_layer}, not {layer}")
        order = [pin for _, pin, _ in found]
        wanted = [pin for pin in expected if pin in shapes]
        if order != wanted:
            for index, (seen, listed_pin) in enumerate(zip(order, wanted)):
                if seen != listed_pin:
                    faults.append(f"{edge} edge: place {index + 1} holds {seen}, the table lists {listed_pin}")
                    break
            else:
                faults.append(f"{edge} edge: {len(order)} pins in the LEF, {len(wanted)} in the table")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract of gusset_llr")
    parser.add_argument("--doc", required=True, help="integration notes with the pin tables")
    arguments = parser.parse_args()
    try:
        faults = check(arguments.lef, arguments.doc)
    except (OSError, ValueError) as error:
        print(f"check_pin_order: {error}", file=sys.stderr)
        return 1
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print(f"PASS {arguments.lef} follows the pin tables of {arguments.doc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
