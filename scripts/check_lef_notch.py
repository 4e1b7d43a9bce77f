#!/usr/bin/env python3
# Usage: scripts/check_lef_notch.py LEF FINAL_DEF|X1,Y1,X2,Y2
# Exit 0 when every item passes, 1 on a failed item, 2 when an input cannot be read.

import fnmatch
import re
import sys
from decimal import Decimal

# PIN SIDES
# Edge of the L for each signal group, after the interface note's pin placement.
PIN_SIDES = [
    ("fb_*", "west"),
    ("grp_*", "notch"),
    ("h*", "south"),
    ("core_clk", "south"),
    ("core_rst_n", "south"),
    ("scan_*", "south"),
    ("test_mode", "south"),
]

# The stand-in occupies these layers and every other layer that the LEF names.
STAND_IN_LAYERS = ["M%d" % n for n in range(1, 10)] + [
    "Active", "Gate", "nwell", "pwell", "LVTN", "LVTP", "RVTN", "RVTP", "SLVTN", "SLVTP", "OVERLAP"]

failures = 0


class InputError(Exception):
    pass


def item(name, passed, detail):
    global failures
    print("%s  %-22s %s" % ("PASS" if passed else "FAIL", name, detail))
    if not passed:
        failures += 1


def um(value):
    text = format(Decimal(value) / 1000, "f")
    return text.rstrip("0").rstrip(".") if "." in text else text


def rect_text(rect):
    return "(%s %s %s %s)" % tuple(um(v) for v in rect)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# LEF READER
# Coordinates are kept in nanometres, which both the LEF and the DEF grids divide.
def units(token):
    try:
        value = Decimal(token) * 1000
    except ArithmeticError:
        raise InputError("'%s' is not a number" % token)
    if value != value.to_integral_value():
        raise InputError("coordinate %s is off the 1 nm grid" % token)
    return int(value)


def rectilinear_rects(points):
    """Slab rectangles of a rectilinear polygon."""
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 != x2 and y1 != y2:
            raise InputError("a polygon edge is neither horizontal nor vertical")
    ys = sorted({y for _, y in points})
    rects = []
    for low, high in zip(ys, ys[1:]):
        middle = (low + high) / 2
        xs = sorted(x1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1])
                    if x1 == x2 and min(y1, y2) < middle < max(y1, y2))
        rects += [(a, low, b, high) for a, b in zip(xs[0::2], xs[1::2])]
    return rects


def shape(tokens):
    values = tokens[1:]
    if values and values[0] == "MASK":
        values = values[2:]
    if values and values[0] == "ITERATE":
        raise InputError("%s ITERATE is not handled" % tokens[0])
    numbers = [units(v) for v in values]
    if tokens[0] == "RECT":
        if len(numbers) != 4:
            raise InputError("RECT with %d values" % len(numbers))
        x1, y1, x2, y2 = numbers
        return [(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))]
    if len(numbers) < 8 or len(numbers) % 2:
        raise InputError("POLYGON with %d values" % len(numbers))
    return rectilinear_rects(list(zip(numbers[0::2], numbers[1::2])))


MACRO_KEYWORDS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "SOURCE", "EEQ", "PROPERTY",
                  "FIXEDMASK"}
PIN_KEYWORDS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY"}
PORT_KEYWORDS = {"CLASS"}


def read_lef(path):
    """SIZE, pins {name: (use, [(layer, rect)])} and obstructions [(layer, rect)]."""
    with open(path) as stream:
        text = re.sub(r"#[^\n]*", "", stream.read())
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        raise InputError("%s: %d MACRO statements, not one" % (path, len(macros)))
    name = macros[0]
    body = re.search(r"^\s*MACRO\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (re.escape(name), re.escape(name)),
                     text, re.S | re.M)
    if not body:
        raise InputError("%s: no END %s" % (path, name))

    size = None
    pins = {}
    obstructions = []
    # Statements are split at ';'. PIN, PORT, OBS and END carry no ';', so they lead the
    # statement that follows them.
    tokens = body.group(1).replace(";", " ; ").split()
    position = 0
    context = ["macro"]
    pin = None
    layer = None

    def statement():
        nonlocal position
        end = tokens.index(";", position) if ";" in tokens[position:] else len(tokens)
        words = tokens[position:end]
        position = end + 1
        return words

    while position < len(tokens):
        word = tokens[position]
        where = context[-1]
        if word == "PIN" and where == "macro":
            pin = tokens[position + 1]
            pins[pin] = ["SIGNAL", []]
            context.append("pin")
            position += 2
        elif word == "PORT" and where == "pin":
            context.append("port")
            layer = None
            position += 1
        elif word == "OBS" and where == "macro":
            context.append("obs")
            layer = None
            position += 1
        elif word == "END":
            if where == "macro":
                raise InputError("%s: END %s inside MACRO %s" % (path, tokens[position + 1], name))
            if where == "pin":
                if position + 1 >= len(tokens) or tokens[position + 1] != pin:
                    raise InputError("%s: PIN %s is not closed by END %s" % (path, pin, pin))
                position += 2
            else:
                position += 1
            context.pop()
        else:
            words = statement()
            keyword = words[0]
            if where == "macro" and keyword == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise InputError("%s: SIZE statement %s" % (path, " ".join(words)))
                size = (units(words[1]), units(words[3]))
            elif where == "macro" and keyword == "ORIGIN":
                if [Decimal(v) for v in words[1:]] != [0, 0]:
                    raise InputError("%s: a non-zero ORIGIN is not handled" % path)
            elif where == "macro" and keyword in MACRO_KEYWORDS:
                pass
            elif where == "pin" and keyword == "USE":
                pins[pin][0] = words[1]
            elif where == "pin" and (keyword in PIN_KEYWORDS or keyword.startswith("ANTENNA")):
                pass
            elif where in ("port", "obs") and keyword == "LAYER":
                layer = words[1]
            elif where in ("port", "obs") and keyword in ("RECT", "POLYGON"):
                if layer is None:
                    raise InputError("%s: %s before any LAYER" % (path, keyword))
                rects = [(layer, rect) for rect in shape(words)]
                (pins[pin][1] if where == "port" else obstructions).extend(rects)
            elif where == "port" and keyword in PORT_KEYWORDS:
                pass
            else:
                raise InputError("%s: cannot read '%s' in %s" % (path, " ".join(words), where))
    if size is None:
        raise InputError("%s: no SIZE statement" % path)
    if len(context) != 1:
        raise InputError("%s: a %s section is not closed" % (path, context[-1]))
    return name, size, pins, obstructions


# DIE AND NOTCH
def read_outline(argument, size):
    """Die polygon and notch rectangles, in nm, from a DEF or from X1,Y1,X2,Y2 in um."""
    if re.fullmatch(r"[-\d.]+(,[-\d.]+){3}", argument):
        x1, y1, x2, y2 = (units(v) for v in argument.split(","))
        width, height = size
        box = [(0, 0), (width, 0), (width, height), (0, height)]
        notch = (x1, y1, x2, y2)
        if not ((x2 == width or x1 == 0) and (y2 == height or y1 == 0)):
            raise InputError("the notch %s does not sit in a corner of the SIZE box" % argument)
        return box, [notch], "given notch"
    scale = None
    die = None
    blockages = []
    in_blockages = False
    with open(argument) as stream:
        for line in stream:
            text = line.strip()
            match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
            if match:
                scale = int(match.group(1))
            elif text.startswith("DIEAREA"):
                numbers = [int(v) for v in re.findall(r"-?\d+", text)]
                die = list(zip(numbers[0::2], numbers[1::2]))
                if len(die) > 2:
                    break
            elif text.startswith("BLOCKAGES"):
                in_blockages = True
            elif in_blockages and text.startswith("END BLOCKAGES"):
                break
            elif in_blockages and text.startswith("- PLACEMENT") and "SOFT" not in text and "PARTIAL" not in text:
                blockages.append(tuple(int(v) for v in re.findall(r"-?\d+", text)))
    if scale is None or die is None:
        raise InputError("%s: no UNITS or DIEAREA" % argument)
    if 1000 % scale and scale % 1000:
        raise InputError("%s: %d DEF units per um" % (argument, scale))

    def nm(value):
        return value * 1000 // scale if scale <= 1000 else value // (scale // 1000)

    die = [(nm(x), nm(y)) for x, y in die]
    if len(die) == 2:
        (x1, y1), (x2, y2) = die
        corner = [tuple(nm(v) for v in b) for b in blockages if len(b) == 4]
        corner = [b for b in corner if (b[0] == x1 or b[2] == x2) and (b[1] == y1 or b[3] == y2)]
        if len(corner) != 1:
            raise InputError("%s: a rectangular die with %d corner blockages" % (argument, len(corner)))
        return [(x1, y1), (x2, y1), (x2, y2), (x1, y2)], corner, "hard placement blockage"
    x_min, y_min = min(x for x, _ in die), min(y for _, y in die)
    x_max, y_max = max(x for x, _ in die), max(y for _, y in die)
    inside = rectilinear_rects(die)
    notch = []
    for low, high in sorted({(r[1], r[3]) for r in inside}):
        cursor = x_min
        for rect in sorted(r for r in inside if (r[1], r[3]) == (low, high)):
            if rect[0] > cursor:
                notch.append((cursor, low, rect[0], high))
            cursor = rect[2]
        if cursor < x_max:
            notch.append((cursor, low, x_max, high))
    if not notch:
        raise InputError("%s: the die is a rectangle with no notch" % argument)
    return die, notch, "DIEAREA polygon"


def edges_of(die, notch):
    """Named boundary edges: (name, x1, y1, x2, y2)."""
    x_min, y_min = min(x for x, _ in die), min(y for _, y in die)
    x_max, y_max = max(x for x, _ in die), max(y for _, y in die)
    if len(die) == 4:
        # A rectangle with a notch held by blockages: the notch's own sides inside the box.
        die_edges = [("west", x_min, y_min, x_min, y_max), ("east", x_max, y_min, x_max, y_max),
                     ("south", x_min, y_min, x_max, y_min), ("north", x_min, y_max, x_max, y_max)]
        for x1, y1, x2, y2 in notch:
            for edge in [(x1, y1, x1, y2), (x2, y1, x2, y2), (x1, y1, x2, y1), (x1, y2, x2, y2)]:
                if not ((edge[0] == edge[2] and edge[0] in (x_min, x_max)) or
                        (edge[1] == edge[3] and edge[1] in (y_min, y_max))):
                    die_edges.append(("notch",) + edge)
        return die_edges
    named = []
    for (x1, y1), (x2, y2) in zip(die, die[1:] + die[:1]):
        if x1 == x2:
            name = "west" if x1 == x_min else "east" if x1 == x_max else "notch"
        else:
            name = "south" if y1 == y_min else "north" if y1 == y_max else "notch"
        named.append((name, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return named


def touched_edges(rect, edges):
    """Names of the boundary edges that one side of the rectangle lies on."""
    names = set()
    for name, x1, y1, x2, y2 in edges:
        if x1 == x2 and rect[0] <= x1 <= rect[2] and (rect[0] == x1 or rect[2] == x1):
            if y1 <= rect[1] and rect[3] <= y2:
                names.add(name)
        if y1 == y2 and rect[1] <= y1 <= rect[3] and (rect[1] == y1 or rect[3] == y1):
            if x1 <= rect[0] and rect[2] <= x2:
                names.add(name)
    return names


def main():
    if len(sys.argv) != 3:
        print("usage: check_lef_notch.py LEF FINAL_DEF|X1,Y1,X2,Y2", file=sys.stderr)
        return 2
    lef_path, outline = sys.argv[1], sys.argv[2]
    try:
        name, size, pins, obstructions = read_lef(lef_path)
        die, notch, source = read_outline(outline, size)
    except (OSError, InputError, ValueError) as error:
        print("FAIL  %-22s %s" % ("input", error))
        print("check_lef_notch: cannot read the inputs")
        return 2

    x_max, y_max = max(x for x, _ in die), max(y for _, y in die)
    print("check_lef_notch: %s in %s, notch %s from the %s" % (
        name, lef_path, ", ".join(rect_text(r) for r in notch), source))
    item("size", size == (x_max, y_max),
         "SIZE %s x %s um, die box %s x %s um" % (um(size[0]), um(size[1]), um(x_max), um(y_max)))

    # STAND-IN IN THE NOTCH
    shapes = [("OBS", layer, rect) for layer, rect in obstructions]
    shapes += [("PIN " + pin, layer, rect) for pin, (_, rects) in pins.items() for layer, rect in rects]
    layers = sorted({layer for _, layer, _ in shapes} | set(STAND_IN_LAYERS))
    clashes = [(owner, layer, rect, hole) for owner, layer, rect in shapes for hole in notch
               if overlap(rect, hole)]
    for owner, layer, rect, hole in clashes[:20]:
        print("      %s on %s %s overlaps the stand-in %s" % (owner, layer, rect_text(rect), rect_text(hole)))
    if len(clashes) > 20:
        print("      and %d more" % (len(clashes) - 20))
    item("notch stand-in", not clashes,
         "%d block shapes overlap a cell filling the notch on M1 to M9, the device layers and "
         "every other layer named (%d layers)" % (len(clashes), len(layers)))

    # PIN SIDES
    edges = edges_of(die, notch)
    counts = {}
    misplaced = []
    signal_pins = [pin for pin, (use, _) in pins.items() if use not in ("POWER", "GROUND")]
    for pin in sorted(signal_pins):
        side = next((side for pattern, side in PIN_SIDES if fnmatch.fnmatchcase(pin, pattern)), None)
        rects = pins[pin][1]
        if side is None:
            misplaced.append("%s belongs to no pin group" % pin)
            continue
        if not rects:
            misplaced.append("%s has no shape" % pin)
            continue
        for layer, rect in rects:
            found = touched_edges(rect, edges)
            if found != {side}:
                misplaced.append("%s on %s %s touches %s, not the %s edge" % (
                    pin, layer, rect_text(rect), " and ".join(sorted(found)) or "no edge", side))
        counts[side] = counts.get(side, 0) + 1
    for line in misplaced[:20]:
        print("      " + line)
    item("pin sides", not misplaced and bool(signal_pins),
         "%d signal pins, %s; %d misplaced" % (
             len(signal_pins), ", ".join("%s %d" % pair for pair in sorted(counts.items())), len(misplaced)))

    power = {pin: rects for pin, (use, rects) in pins.items() if use in ("POWER", "GROUND")}
    item("supply pins", bool(power) and all(power.values()),
         ", ".join("%s %d shapes" % (pin, len(rects)) for pin, rects in sorted(power.items())) or "none")

    if failures:
        print("check_lef_notch: %d of 4 items failed" % failures)
        return 1
    print("check_lef_notch: all items pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
