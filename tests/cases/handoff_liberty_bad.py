#!/usr/bin/env python3
# Usage: tests/cases/handoff_liberty_bad.py GOOD_LIB BAD_LIB
# Bad input for scripts/check_liberty_readback.tcl: the timing view with the setup and
# hold arcs of fb_tvalid removed.

import re
import sys

good, bad = sys.argv[1:3]
text = open(good).read()
pin = re.search(r'\n    pin\("fb_tvalid"\) \{\n(.*?)\n    \}\n', text, re.S)
if not pin:
    sys.exit("no pin fb_tvalid in %s" % good)
body, count = re.subn(r'\n      timing\(\) \{\n.*?\n      \}', "", pin.group(1), flags=re.S)
if count == 0:
    sys.exit("pin fb_tvalid has no timing groups in %s" % good)
open(bad, "w").write(text[:pin.start(1)] + body + text[pin.end(1):])
print("%s: %d timing groups of fb_tvalid removed" % (bad, count))
