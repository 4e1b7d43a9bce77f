#!/usr/bin/env python3
# Usage: scripts/handoff_lef.py ABSTRACT_LEF FINAL_DEF OUT_LEF [--overlap]

import argparse
import os
import re
import sys
from decimal import Decimal


class InputError(Exception):
    pass


# GEOMETRY
# Rectangles are (x1, y1, x2, y2) in LEF database units.

def slab_intervals(points, y_low, y_high):
    """x intervals of a rectilinear polygon inside the band y_low..y_high."""
    middle = (y_low + y_high) / 2
    crossings = []
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 == x2 and min(y1, y2) < middle < max(y1, y2):
            crossings.append(x1)
    crossings.sort()
    return list(zip(crossings[0::2], crossings[1::2]))


def merge_slabs(rects):
    merged = []
    for rect in sorted(rects, key=lambda r: (r[0], r[2], r[1])):
        last = merged[-1] if merged else None
        if last and last[0] == rect[0] and last[2] == rect[2] and last[3] == rect[1]:
            merged[-1] = (last[0], last[1], last[2], rect[3])
        else:
            merged.append(rect)
    return sorted(merged, key=lambda r: (r[1], r[0]))


def polygon_rects(points):
    """Inside and outside of the polygon within its bounding box, as rectangles."""
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 != x2 and y1 != y2:
            raise InputError("die outline has an edge that is neither horizontal nor vertical")
    x_min = min(x for x, _ in points)
    x_max = max(x for x, _ in points)
    ys = sorted({y for _, y in points})
    inside, outside = [], []
    for y_low, y_high in zip(ys, ys[1:]):
        cursor = x_min
        for x_low, x_high in slab_intervals(points, y_low, y_high):
            if x_low > cursor:
                outside.append((cursor, y_low, x_low, y_high))
            inside.append((x_low, y_low, x_high, y_high))
            cursor = x_high
        if cursor < x_max:
            outside.append((cursor, y_low, x_max, y_high))
    return merge_slabs(inside), merge_slabs(outside)


def intersection(a, b):
    x1, y1 = max(a[0], b[0]), max(a[1], b[1])
    x2, y2 = min(a[2], b[2]), min(a[3], b[3])
    if x1 < x2 and y1 < y2:
        return (x1, y1, x2, y2)
    return None


# DEF OUTLINE
def read_def_outline(path, lef_scale):
    """Die polygon of the DEF in LEF units, and the source of the notch."""
    def_scale = None
    die = None
    hard_blockages = []
    in_blockages = False
    pending = ""
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if def_scale is None:
                match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
                if match:
                    def_scale = int(match.group(1))
            if die is None and (text.startswith("DIEAREA") or pending):
                pending += " " + text
                if ";" not in text:
                    continue
                numbers = [int(value) for value in re.findall(r"-?\d+", pending)]
                die = list(zip(numbers[0::2], numbers[1::2]))
                pending = ""
                if len(die) > 2:
                    break
                continue
            if text.startswith("BLOCKAGES"):
                in_blockages = True
                continue
            if in_blockages:
                if text.startswith("END BLOCKAGES"):
                    break
                if text.startswith("- PLACEMENT") and "+ SOFT" not in text and "+ PARTIAL" not in text:
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    if len(numbers) == 4:
                        hard_blockages.append(tuple(numbers))
    if def_scale is None or die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA statement")

    def to_lef(value):
        scaled = Decimal(value) * lef_scale / def_scale
        if scaled != scaled.to_integral_value():
            raise InputError(f"{path}: coordinate {value} is off the LEF grid")
        return int(scaled)

    if len(die) == 2:
        # Rectangular die: the notch is held by a hard placement blockage in a corner.
        (x1, y1), (x2, y2) = die
        corner_blocks = [b for b in hard_blockages
                         if (b[0] == x1 or b[2] == x2) and (b[1] == y1 or b[3] == y2)]
        if len(corner_blocks) != 1:
            raise InputError(f"{path}: the die is a rectangle and {len(corner_blocks)} hard placement "
                             "blockages sit in its corners, so no notch can be taken from it")
        notch = corner_blocks[0]
        points = notch_polygon((x1, y1, x2, y2), notch)
        source = "hard placement blockage " + " ".join(str(v) for v in notch)
    else:
        points = die
        source = "DIEAREA polygon"
    return [(to_lef(x), to_lef(y)) for x, y in points], source


def notch_polygon(box, notch):
    x1, y1, x2, y2 = box
    nx1, ny1, nx2, ny2 = notch
    if (nx2, ny2) == (x2, y2):
        return [(x1, y1), (x2, y1), (x2, ny1), (nx1, ny1), (nx1, y2), (x1, y2)]
    if (nx1, ny2) == (x1, y2):
        return [(x1, y1), (x2, y1), (x2, y2), (nx2, y2), (nx2, ny1), (x1, ny1)]
    if (nx1, ny1) == (x1, y1):
        return [(nx2, y1), (x2, y1), (x2, y2), (x1, y2), (x1, ny2), (nx2, ny2)]
    if (nx2, ny1) == (x2, y1):
        return [(x1, y1), (nx1, y1), (nx1, ny2), (x2, ny2), (x2, y2), (x1, y2)]
    raise InputError("the blockage touches two sides but no corner of the die")


# LEF
def lef_scale_of(text):
    match = re.search(r"DATABASE\s+MICRONS\s+(\d+)\s*;", text)
    if not match:
        raise InputError("no UNITS DATABASE MICRONS statement")
    return int(match.group(1))


def to_units(token, scale):
    try:
        value = Decimal(token) * scale
    except ArithmeticError:
        raise InputError(f"'{token}' is not a number")
    if value != value.to_integral_value():
        raise InputError(f"coordinate {token} is off the database grid")
    return int(value)


def to_microns(value, scale):
    text = format(Decimal(value) / scale, "f")
    return text.rstrip("0").rstrip(".") if "." in text else text


def statements(body):
    """Split a LEF section body into statements of tokens, comments removed."""
    body = re.sub(r"#[^\n]*", "", body)
    return [part.split() for part in body.split(";") if part.split()]


def parse_obs(body, scale):
    """OBS body as [(layer line tokens, [rect])]."""
    layers = []
    for tokens in statements(body):
        keyword = tokens[0]
        if keyword == "LAYER":
            layers.append((tokens, []))
        elif keyword == "RECT":
            if not layers:
                raise InputError("OBS RECT before any LAYER")
            values = tokens[1:]
            if values[0] == "MASK":
                raise InputError("OBS RECT with MASK is not handled")
            if len(values) != 4:
                raise InputError(f"OBS RECT with {len(values)} values")
            layers[-1][1].append(tuple(to_units(v, scale) for v in values))
        else:
            raise InputError(f"OBS statement {keyword} is not handled")
    return layers


def pin_rects(macro_text, scale):
    """(pin name, layer, rect) for every RECT of every pin PORT."""
    shapes = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", macro_text, re.S | re.M):
        name = match.group(1)
        layer = None
        for tokens in statements(match.group(2)):
            # PORT and END carry no ';', so they lead the statement that follows them.
            while tokens and tokens[0] in ("PORT", "END"):
                tokens = tokens[1:]
            if not tokens:
                continue
            if tokens[0] == "LAYER":
                layer = tokens[1]
            elif tokens[0] == "RECT":
                values = [v for v in tokens[1:] if v != "MASK"][-4:]
                shapes.append((name, layer, tuple(to_units(v, scale) for v in values)))
            elif tokens[0] in ("POLYGON", "VIA"):
                raise InputError(f"pin {name}: {tokens[0]} shapes are not handled")
    return shapes


def rewrite(lef_text, die_points, source, def_path, overlap):
    scale = lef_scale_of(lef_text)
    macros = re.findall(r"^MACRO\s+(\S+)", lef_text, re.M)
    if len(macros) != 1:
        raise InputError(f"{len(macros)} MACRO statements, not one")
    macro = macros[0]
    start = re.search(r"^MACRO\s+\S+\s*$", lef_text, re.M).start()
    end_match = re.search(rf"^END\s+{re.escape(macro)}\s*$", lef_text, re.M)
    if not end_match:
        raise InputError(f"no END {macro}")
    macro_text = lef_text[start:end_match.end()]

    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro_text, re.M)
    if not size:
        raise InputError("no SIZE statement")
    width, height = to_units(size.group(1), scale), to_units(size.group(2), scale)
    if re.search(r"^\s*ORIGIN\s+(?!0\s+0\s*;)", macro_text, re.M):
        raise InputError("a non-zero ORIGIN is not handled")

    inside, notch = polygon_rects(die_points)
    box = (min(x for x, _ in die_points), min(y for _, y in die_points),
           max(x for x, _ in die_points), max(y for _, y in die_points))
    if box != (0, 0, width, height):
        raise InputError(f"die box {box} differs from SIZE {width} x {height}")
    if not notch:
        raise InputError("the die outline is a rectangle: there is no notch to clear")

    for name, layer, rect in pin_rects(macro_text, scale):
        for hole in notch:
            if intersection(rect, hole):
                raise InputError(f"pin {name} on {layer} lies in the notch; the layout must move it")

    obs_matches = list(re.finditer(r"^(\s*)OBS\s*\n(.*?)^\s*END\s*$", macro_text, re.S | re.M))
    if len(obs_matches) != 1:
        raise InputError(f"{len(obs_matches)} OBS sections, not one")
    obs = obs_matches[0]
    layers = parse_obs(obs.group(2), scale)

    indent = obs.group(1)
    lines = [f"{indent}OBS"]
    for tokens, rects in layers:
        clipped = [piece for rect in rects for part in inside
                   for piece in [intersection(rect, part)] if piece]
        if not clipped:
            continue
        lines.append(f"{indent}  {' '.join(tokens)} ;")
        for rect in clipped:
            lines.append(f"{indent}   RECT  {' '.join(to_microns(v, scale) for v in rect)} ;")
    if overlap:
        lines.append(f"{indent}  LAYER OVERLAP ;")
        for rect in inside:
            lines.append(f"{indent}   RECT  {' '.join(to_microns(v, scale) for v in rect)} ;")
    lines.append(f"{indent}END")
    new_macro = macro_text[:obs.start()] + "\n".join(lines) + macro_text[obs.end():]

    notch_text = ", ".join(f"x {to_microns(r[0], scale)} to {to_microns(r[2], scale)}, "
                           f"y {to_microns(r[1], scale)} to {to_microns(r[3], scale)} um" for r in notch)
    note = (f"# Written by scripts/handoff_lef.py from the flow's abstract. The notch ({notch_text})\n"
            f"# comes from the {source} of {os.path.basename(def_path)}, and no OBS shape covers it.\n")
    header_end = lef_text.index("\n") + 1
    text = lef_text[:header_end] + note + lef_text[header_end:start] + new_macro + lef_text[end_match.end():]
    return text, notch_text, sum(1 for tokens, rects in layers if rects)


def main():
    parser = argparse.ArgumentParser(description="Abstract LEF with the L's notch free of obstructions")
    parser.add_argument("abstract", help="LEF from write_abstract_lef")
    parser.add_argument("def_file", metavar="def", help="final DEF of the block")
    parser.add_argument("out", help="LEF to write")
    parser.add_argument("--overlap", action="store_true",
                        help="add an OVERLAP layer with the L (the tech LEF must define the layer)")
    args = parser.parse_args()
    try:
        with open(args.abstract) as stream:
            lef_text = stream.read()
        die_points, source = read_def_outline(args.def_file, lef_scale_of(lef_text))
        text, notch_text, layer_count = rewrite(lef_text, die_points, source, args.def_file, args.overlap)
    except (OSError, InputError) as error:
        print(f"handoff_lef: {error}", file=sys.stderr)
        return 2
    with open(args.out, "w") as stream:
        stream.write(text)
    print(f"handoff_lef: wrote {args.out}, notch {notch_text} from the {source}, "
          f"OBS on {layer_count} layers cut to the L")
    return 0


if __name__ == "__main__":
    sys.exit(main())
