#!/usr/bin/env python3
# Usage: tests/cases/lef_notch_bad.py GOOD_LEF BAD_LEF notch|side
# Bad inputs for scripts/check_lef_notch.py: grp_mask[3] pushed 5 um into the notch, or
# hsel moved from the south edge to the west edge.

import re
import sys
from decimal import Decimal


def move(text, pin, shift):
    block = re.search(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(pin), re.escape(pin)), text, re.S | re.M)
    if not block:
        sys.exit("no PIN %s" % pin)

    def moved(match):
        values = shift([Decimal(v) for v in match.group(1).split()])
        return "RECT  %s ;" % " ".join(format(v, "f") for v in values)

    new_block, count = re.subn(r"RECT\s+([-\d. ]+?)\s*;", moved, block.group(0))
    if count != 1:
        sys.exit("PIN %s has %d shapes, not one" % (pin, count))
    return text[:block.start()] + new_block + text[block.end():]


good, bad, case = sys.argv[1:4]
text = open(good).read()
if case == "notch":
    text = move(text, "grp_mask[3]", lambda r: [r[0] + 5, r[1], r[2] + 5, r[3]])
elif case == "side":
    # Onto the west edge at y = 120 um, above the feedback pins.
    text = move(text, "hsel", lambda r: [Decimal(0), Decimal(120), r[3] - r[1], Decimal(120) + r[2] - r[0]])
else:
    sys.exit("case %s is not notch or side" % case)
open(bad, "w").write(text)
