#!/usr/bin/env python3
# Usage: plot_units.py UNITS.txt PICTURE.png [--small SMALL.png] [--title TEXT]
import argparse
import re
import sys

try:
    import klayout.db as db
    import klayout.lay as lay
except ImportError:
    sys.exit("plot_units: ERROR: the klayout Python module is not installed")

# The picture is refused when unnamed cells are left over and the grey group
# holds more than this share of the standard cells.
OTHER_LIMIT = 0.20

UNITS = [
    ("u_pair_xbar", "crossbar and operand register", 0xF28E2B),
    ("u_givens_decomp", "Givens decompressor", 0x2CA02C),
    ("u_fb_unpack", "feedback unpacker", 0xD62728),
    ("u_bank_writer", "bank writer", 0x9467BD),
    ("u_pass_seq", "pass sequencer", 0x8C564B),
    ("u_orth_norm", "orthogonality and norm", 0xF7A1D8),
    ("u_group_former", "group former", 0xB5B800),
    ("u_ahb_regs", "AHB register file", 0x17BECF),
]
LANE_COLORS = [0x0B3C8C, 0x2F6FD0, 0x6FA8E6, 0xB3D4F5, 0x1A5AA8, 0x8FBCEB]
BANK_COLOR = 0xFFD92F
OTHER_COLOR = 0x8C8C8C
CLOCK_COLOR = 0x000000
SRAM_COLOR = 0x4A4A68
NOTCH_COLOR = 0x9A9A9A
CORE_COLOR = 0xF0F0F0
TEXT_COLOR = 0x202020

LANE = re.compile(r"gen_lane\[(\d+)\]\.u_corr_lane$")
BANK = re.compile(r"gen_bank\[(\d+)\]\.u_sram_bank$")
MACRO_BANK = re.compile(r"gen_bank\\?\[(\d+)\\?\]")


def fail(message):
    sys.exit(f"plot_units: ERROR: {message}")


# INPUT
def read_units(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines:
        fail(f"{path} is empty")

    data = {"database": "", "die": None, "notch": None, "blockages": [], "macros": [],
            "cells": {}, "methods": {}, "physical": None, "scale": None}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            kind = fields[0]
            if kind == "database":
                data["database"] = fields[1]
            elif kind == "units_per_micron":
                data["scale"] = int(fields[1])
            elif kind == "die":
                points = [int(value) for value in fields[1:]]
                if len(points) < 8 or len(points) % 2:
                    raise ValueError
                data["die"] = points
            elif kind in ("notch", "blockage"):
                box = tuple(int(value) for value in fields[1:5])
                if len(fields) != 5:
                    raise ValueError
                if kind == "notch":
                    data["notch"] = box
                elif box not in data["blockages"]:
                    data["blockages"].append(box)
            elif kind == "macro":
                if len(fields) != 6:
                    raise ValueError
                data["macros"].append((fields[1], tuple(int(value) for value in fields[2:6])))
            elif kind == "physical":
                data["physical"] = int(fields[1])
            elif kind == "cell":
                if len(fields) != 8 or fields[2] not in ("name", "cone", "fanout", "none"):
                    raise ValueError
                unit = fields[1]
                if not (unit in ("clock_tree", "other", "unclassified") or LANE.match(unit)
                        or BANK.match(unit) or unit in (key for key, _, _ in UNITS)):
                    fail(f"{path}:{number}: unknown unit {unit}")
                box = tuple(int(value) for value in fields[3:7])
                data["cells"].setdefault(unit, []).append(box)
                data["methods"][fields[2]] = data["methods"].get(fields[2], 0) + 1
            else:
                raise ValueError
        except (IndexError, ValueError):
            fail(f"{path}:{number}: cannot parse: {line[:80]}")

    for key in ("scale", "die", "notch", "physical"):
        if data[key] is None:
            fail(f"{path} has no {key} line")
    if not data["macros"]:
        fail(f"{path} has no macros")
    if not data["cells"]:
        fail(f"{path} has no standard cells")
    return data


# GROUPS
def groups_of(data):
    cells = data["cells"]
    lanes = sorted(int(LANE.match(unit).group(1)) for unit in cells if LANE.match(unit))
    banks = sorted(int(BANK.match(unit).group(1)) for unit in cells if BANK.match(unit))
    macro_banks = []
    for name, _ in data["macros"]:
        match = MACRO_BANK.search(name)
        if not match:
            fail(f"macro {name} is not in a gen_bank slot")
        macro_banks.append(int(match.group(1)))

    missing = [key for key, _, _ in UNITS if key not in cells]
    if not lanes:
        missing.append("gen_lane[k].u_corr_lane")
    else:
        missing += [f"gen_lane[{k}].u_corr_lane" for k in range(max(lanes) + 1) if k not in lanes]
    missing += [f"gen_bank[{k}].u_sram_bank" for k in sorted(set(macro_banks)) if k not in banks]
    if missing:
        fail("no instances in " + ", ".join(missing))
    if len(lanes) > len(LANE_COLORS):
        fail(f"{len(lanes)} lanes but {len(LANE_COLORS)} lane colours")

    total = sum(len(boxes) for boxes in cells.values())
    other = len(cells.get("other", [])) + len(cells.get("unclassified", []))
    unclassified = len(cells.get("unclassified", []))
    if unclassified and other > OTHER_LIMIT * total:
        fail(f"{unclassified} cells unclassified and the other group holds {other} of {total} cells "
             f"({100.0 * other / total:.1f}%, limit {100 * OTHER_LIMIT:.0f}%)")

    # Drawn bottom to top.
    groups = [("other", OTHER_COLOR, ["other", "unclassified"])]
    groups += [(f"lane {k}", LANE_COLORS[k], [f"gen_lane[{k}].u_corr_lane"]) for k in lanes]
    groups += [(key, color, [key]) for key, _, color in UNITS]
    groups.append(("banks", BANK_COLOR, [f"gen_bank[{k}].u_sram_bank" for k in banks]))
    groups.append(("clock_tree", CLOCK_COLOR, ["clock_tree"]))
    return groups, lanes, total


# LAYOUT
# The view writes text in a bitmap font of fixed pixel size, so the legend is laid
# out in pixels and converted to database units for each picture width. A wide
# picture has the legend beside the die with cell counts, a narrow one has it
# below in two columns without counts.
FONTS = {0: (8, 16), 1: (9, 20), 2: (11, 24)}  # size: character width, line pitch (pixels)
PAD = 10


def legend_entries(data, groups, lanes):
    counts = {key: sum(len(data["cells"].get(unit, [])) for unit in units) for key, _, units in groups}
    entries = [
        (["sram"], "SRAM macro, bank index", len(data["macros"])),
        (["notch"], "notch, other block", None),
        (["clock_tree"], "clock tree buffers", counts["clock_tree"]),
        ([f"lane {k}" for k in lanes], f"correlation lanes 0-{max(lanes)}",
         sum(counts[f"lane {k}"] for k in lanes)),
    ]
    entries += [([key], label, counts[key]) for key, label, _ in UNITS]
    entries.append((["banks"], "SRAM bank registers", counts["banks"]))
    entries.append((["other"], "other: repair, port buffers", counts["other"]))
    return entries


def draw(data, groups, lanes, total, title, path, width):
    wide = width >= 900
    font = 1 if wide else 0
    character, pitch = FONTS[font]
    swatch = pitch - 6
    entries = legend_entries(data, groups, lanes)
    label_width = character * max(len(label) for _, label, _ in entries)
    column_width = swatch + PAD + label_width + (character * 7 if wide else PAD)
    columns = 1 if wide else 2
    rows = -(-len(entries) // columns)

    die = db.Polygon([db.Point(x, y) for x, y in zip(data["die"][0::2], data["die"][1::2])])
    frame = die.bbox()
    die_pixels = width - 2 * PAD - (column_width + 2 * PAD if wide else 0)
    per_pixel = frame.width() / die_pixels
    px = lambda pixels: int(round(pixels * per_pixel))

    layout = db.Layout()
    layout.dbu = 1.0 / data["scale"]
    top = layout.create_cell("units")
    styles = []
    shapes = {}

    def layer(key, fill, frame_color=None, pattern=0, line=1):
        number = len(styles) + 1
        styles.append((number, fill, fill if frame_color is None else frame_color, pattern, line))
        shapes[key] = top.shapes(layout.layer(number, 0))

    def text(string, x, y, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignBottom):
        label = db.Text(string, db.Trans(db.Point(x, y)))
        label.halign = halign
        label.valign = valign
        shapes["text"].insert(label)

    # OUTLINE
    layer("die", CORE_COLOR, 0x303030)
    shapes["die"].insert(die)
    notch = db.Box(*data["notch"])
    layer("notch", NOTCH_COLOR, 0x505050, pattern=9)
    shapes["notch"].insert(notch)
    for box in data["blockages"]:
        shapes["notch"].insert(db.Box(*box))

    # STANDARD CELLS
    # The clock buffers and bank registers get a thicker frame to stand out among
    # the far more numerous logic cells.
    for key, color, units in groups:
        layer(key, color, line=2 if key in ("clock_tree", "banks") else 1)
        for unit in units:
            for box in data["cells"].get(unit, []):
                shapes[key].insert(db.Box(*box))

    # MACROS
    # The bank index is drawn as polygons, because view text takes one colour for all.
    layer("sram", SRAM_COLOR, 0x000000)
    layer("sram labels", 0xFFFFFF)
    for name, box in data["macros"]:
        macro = db.Box(*box)
        shapes["sram"].insert(macro)
        digits = db.TextGenerator.default_generator().text(
            MACRO_BANK.search(name).group(1), layout.dbu, macro.width() * 0.7 * layout.dbu)
        offset = macro.center() - digits.bbox().center()
        shapes["sram labels"].insert(digits.moved(offset.x, offset.y))

    # LABELS
    # Text takes the configured colour, and the layer's own colour white hides the
    # dot that the view draws at each text origin.
    layer("label ground", 0xFFFFFF, 0x505050)
    layer("text", TEXT_COLOR, 0xFFFFFF)
    note = "notch, other block" if wide else "notch"
    half = db.Point(px(character * len(note) / 2 + 6), px(pitch / 2))
    shapes["label ground"].insert(db.Box(notch.center() - half, notch.center() + half))
    text(note, notch.center().x, notch.center().y, db.HAlign.HAlignCenter, db.VAlign.VAlignCenter)
    text(title, frame.left, frame.top + px(PAD))

    # LEGEND
    if wide:
        left, top_y = frame.right + px(2 * PAD), frame.top - px(pitch)
    else:
        left, top_y = frame.left, frame.bottom - px(PAD + pitch)
    for number, (keys, label, count) in enumerate(entries):
        x0 = left + px((number // rows) * column_width)
        y = top_y - px((number % rows) * pitch)
        step = swatch / len(keys)
        for offset, key in enumerate(keys):
            x = x0 + px(offset * step)
            shapes[key].insert(db.Box(x, y, x + px(step), y + px(swatch)))
        middle = y + px(swatch / 2)
        text(label, x0 + px(swatch + PAD), middle, valign=db.VAlign.VAlignCenter)
        if wide and count is not None:
            text(str(count), x0 + px(column_width), middle, db.HAlign.HAlignRight, db.VAlign.VAlignCenter)
    y = top_y - px(rows * pitch)
    notes = [f"{data['physical']} fillers and taps left out"]
    if wide:
        notes.insert(0, f"{total} standard cells")
    for note in notes:
        text(note, left, y + px(swatch / 2), valign=db.VAlign.VAlignCenter)
        y -= px(pitch)

    right = max(frame.right, left + px(columns * column_width))
    picture = db.Box(frame.left - px(PAD), min(frame.bottom, y) - px(PAD),
                     right + px(PAD), frame.top + px(2 * PAD + pitch))

    # RENDERING
    # The view takes the layout over, and draws the last entry of its layer list on top.
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("default-font-size", str(font))
    view.set_config("text-color", f"#{TEXT_COLOR:06x}")
    index = view.show_layout(layout, False)
    view.active_cellview().cell = top
    view.max_hier()
    for number, fill, frame_color, pattern, line in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame_color
        node.dither_pattern = pattern
        node.width = line
        view.insert_layer(view.end_layers(), node)
    height = int(round(width * picture.height() / picture.width()))
    view.save_image_with_options(path, width, height, 0, 1, 0, picture.to_dtype(layout.dbu), False)
    print(f"plot_units: {path} {width} x {height} pixels")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("units")
    parser.add_argument("picture")
    parser.add_argument("--width", type=int, default=1100)
    parser.add_argument("--small")
    parser.add_argument("--small-width", type=int, default=550)
    parser.add_argument("--title")
    arguments = parser.parse_args()

    data = read_units(arguments.units)
    groups, lanes, total = groups_of(data)
    title = arguments.title or "/".join(data["database"].split("/")[-2:])
    draw(data, groups, lanes, total, title, arguments.picture, arguments.width)
    if arguments.small:
        draw(data, groups, lanes, total, title, arguments.small, arguments.small_width)
    for key in sorted(data["cells"]):
        print(f"plot_units: {key:28s} {len(data['cells'][key]):6d}")
    print("plot_units: " + ", ".join(f"{count} by {method}" for method, count in sorted(data["methods"].items())))


if __name__ == "__main__":
    main()
