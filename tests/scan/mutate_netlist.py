# Usage: python3 tests/scan/mutate_netlist.py swap|invert NETLIST CHAIN_REPORT OUT_NETLIST
# swap exchanges two neighbouring flops in the chain order, invert puts an inverter before a flop.
import re
import sys

CHAIN = 3

mode, netlist_path, report_path, out_path = sys.argv[1:5]

members = []
with open(report_path) as report:
    inside = False
    for line in report:
        if line.startswith("chain "):
            inside = line.split()[1] == str(CHAIN)
        elif inside and line.strip() and not line.strip().startswith("scan_"):
            members.append(line.strip())
if len(members) < 8:
    sys.exit(f"chain {CHAIN} has only {len(members)} flops in {report_path}")

with open(netlist_path) as netlist:
    text = netlist.read()


def scan_input(name):
    header = re.search(r"\n\s*SDFH\S+\s+\\?" + re.escape(name) + r"\s*\(", text)
    if header is None:
        sys.exit(f"flop {name} is not in {netlist_path}")
    end = text.index(";", header.end())
    pin = re.compile(r"\.SI\((\\\S+ |[^()\s]+)\)").search(text, header.end(), end)
    if pin is None:
        sys.exit(f"flop {name} has no SI connection")
    return pin


def reconnect(changes):
    global text
    for pin, net in sorted(changes, key=lambda change: change[0].start(), reverse=True):
        text = text[:pin.start(1)] + net + text[pin.end(1):]


middle = len(members) // 2
if mode == "swap":
    # The order a, b, c becomes b, a, c, so every SI pin of the three takes another net.
    first, second, third = (scan_input(name) for name in members[middle:middle + 3])
    reconnect([(first, third.group(1)), (second, first.group(1)), (third, second.group(1))])
    print(f"chain {CHAIN}: {members[middle]} and {members[middle + 1]} exchanged")
elif mode == "invert":
    pin = scan_input(members[middle])
    source = pin.group(1)
    reconnect([(pin, "scan_extra_inversion")])
    text = re.sub(r"\n([ \t]*)wire ", r"\n\1wire scan_extra_inversion;\n\1wire ", text, count=1)
    text = text.replace("\nendmodule", f"\n INVx1_ASAP7_75t_R scan_extra_inverter (.A({source}),\n"
                        "    .Y(scan_extra_inversion));\nendmodule", 1)
    print(f"chain {CHAIN}: inverter before {members[middle]}")
else:
    sys.exit(f"unknown mode {mode}")

with open(out_path, "w") as out:
    out.write(text)
