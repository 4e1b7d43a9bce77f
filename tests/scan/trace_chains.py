# Usage: python3 tests/scan/trace_chains.py NETLIST CHAIN_REPORT OUT_DIR
# Exit 2 when the report cannot be used, 1 when a chain differs from it, 0 otherwise.
import re
import sys

CHAINS = range(8)
CLOCKS = ("core_clk", "hclk")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}
SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|SDF|ASYNC)")
TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)


def plain(name):
    return name[1:] if name.startswith("\\") else name


# REPORT
def read_report(path):
    chains = {}
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            header = re.match(r"^chain (\d+) clock (\S+) flops (\d+) length_um (\S+)\s*$", line)
            if header:
                chain = int(header.group(1))
                if chain in chains:
                    raise ValueError(f"line {number}: chain {chain} appears twice")
                current = {"clock": header.group(2), "count": int(header.group(3)), "lines": []}
                chains[chain] = current
            elif line.startswith((" ", "\t")) and current is not None:
                current["lines"].append(line.strip())
            else:
                raise ValueError(f"line {number}: not a chain header or member: {line.rstrip()}")

    for chain, entry in chains.items():
        lines = entry["lines"]
        if len(lines) < 3 or lines[0] != f"scan_in[{chain}]" or lines[-1] != f"scan_out[{chain}]":
            raise ValueError(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        entry["flops"] = lines[1:-1]
        if len(entry["flops"]) != entry["count"]:
            raise ValueError(f"chain {chain} lists {len(entry['flops'])} flops, header says {entry['count']}")
        if entry["clock"] not in CLOCKS:
            raise ValueError(f"chain {chain} is on unknown clock {entry['clock']}")
    missing = [chain for chain in CHAINS if chain not in chains]
    extra = [chain for chain in chains if chain not in CHAINS]
    if missing or extra:
        raise ValueError(f"report has chains {sorted(chains)}, expected 0 to 7")
    return chains


# NETLIST
def read_netlist(path):
    with open(path) as netlist:
        tokens = [token for token in TOKEN.findall(netlist.read()) if not token.startswith(("//", "/*"))]

    cells = {}
    pins = {}
    inputs = set()
    aliases = {}
    position = 0

    def expression(end_tokens):
        nonlocal position
        start = position
        depth = 0
        while depth > 0 or tokens[position] not in end_tokens:
            if tokens[position] in ("(", "{", "["):
                depth += 1
            elif tokens[position] in (")", "}", "]"):
                depth -= 1
            position += 1
        return "".join(tokens[start:position])

    while position < len(tokens):
        token = tokens[position]
        if token in ("module", "wire", "output", "inout"):
            while tokens[position] != ";":
                position += 1
        elif token == "input":
            position += 1
            width = None
            if tokens[position] == "[":
                high, low = int(tokens[position + 1]), int(tokens[position + 3])
                width = range(min(high, low), max(high, low) + 1)
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position]
                    if width is None:
                        inputs.add(name)
                    else:
                        inputs.update(f"{name}[{bit}]" for bit in width)
                position += 1
        elif token == "assign":
            position += 1
            target = expression(("=",))
            position += 1
            aliases[target] = expression((";",))
        elif token == "endmodule" or token == ";":
            pass
        else:
            master, name = token, tokens[position + 1]
            position += 2
            if tokens[position] != "(":
                raise ValueError(f"cannot read instance {name} of {master}")
            position += 1
            connections = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    connections[pin] = expression((")",))
                position += 1
            cells[plain(name)] = master
            pins[plain(name)] = connections
            position += 1
        position += 1
    return cells, pins, inputs, aliases


class Netlist:
    def __init__(self, path):
        self.cells, self.pins, self.inputs, self.aliases = read_netlist(path)
        self.drivers = {}
        for instance, connections in self.pins.items():
            for pin, net in connections.items():
                if pin in OUTPUT_PINS and net:
                    self.drivers.setdefault(net, []).append((instance, pin))

    def driver(self, net):
        if net in self.aliases:
            return ("assign", self.aliases[net])
        drivers = self.drivers.get(net, [])
        if len(drivers) > 1:
            raise ValueError(f"net {net} has {len(drivers)} drivers")
        if drivers and net in self.inputs:
            raise ValueError(f"input {net} is also driven by {drivers[0][0]}")
        return drivers[0] if drivers else None

    # Walks back from a net through buffers, inverters and, if allowed, clock gates. Returns the
    # flop or input port it comes from and the number of inversions on the way.
    def source(self, net, through_gates=False):
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise ValueError(f"net {net} lies on a loop of buffers")
            seen.add(net)
            found = self.driver(net)
            if found is None:
                if net in self.inputs:
                    return ("port", net, inversions)
                raise ValueError(f"net {net} has no driver")
            instance, pin = found
            if instance == "assign":
                net = pin
                continue
            master = self.cells[instance]
            if SEQUENTIAL.match(master):
                return ("flop", instance, inversions)
            if re.match(r"^(BUF|HB)", master):
                net = self.pins[instance].get("A")
            elif re.match(r"^(INV|CKINV)", master):
                net = self.pins[instance].get("A")
                inversions += 1
            elif through_gates and master.startswith("ICG") and pin == "GCLK":
                net = self.pins[instance].get("CLK")
            else:
                raise ValueError(f"net {net} is driven by {instance} ({master}), not a buffer")
            if not net:
                raise ValueError(f"{instance} ({master}) has no input net")


# CHAIN TRACE
# Each chain is followed from scan_out back to scan_in through the SI pins, so a chain that is
# cut, looped or reordered shows up whatever the report says.
def trace_chain(netlist, chain):
    flops = []
    inversions = 0
    kind, name, count = netlist.source(f"scan_out[{chain}]")
    while True:
        inversions += count
        if kind == "port":
            if name != f"scan_in[{chain}]":
                raise ValueError(f"the chain starts at input {name}")
            break
        master = netlist.cells[name]
        if not master.startswith("SDFH"):
            raise ValueError(f"the chain passes {name} ({master}), not a scan flop")
        if name in flops:
            raise ValueError(f"the chain loops at {name}")
        flops.append(name)
        net = netlist.pins[name].get("SI")
        if not net:
            raise ValueError(f"{name} has no SI net")
        kind, name, count = netlist.source(net)
    flops.reverse()
    return flops, inversions


def check_chain(netlist, chain, entry, pins_seen):
    flops, inversions = trace_chain(netlist, chain)
    expected = entry["flops"]
    if flops != expected:
        for stage, (found, listed) in enumerate(zip(flops, expected), 1):
            if found != listed:
                raise ValueError(f"stage {stage} is {found} in the netlist, {listed} in the report")
        raise ValueError(f"the netlist chain has {len(flops)} flops, the report {len(expected)}")

    for flop in flops:
        connections = netlist.pins[flop]
        for pin, port, gates in (("SE", "scan_en", False), ("CLK", entry["clock"], True)):
            net = connections.get(pin)
            if not net:
                raise ValueError(f"{flop} has no {pin} net")
            if net not in pins_seen:
                try:
                    pins_seen[net] = netlist.source(net, through_gates=gates)
                except ValueError as error:
                    raise ValueError(f"{flop} pin {pin}: {error}") from None
            kind, name, count = pins_seen[net]
            if kind != "port" or name != port or (pin == "SE" and count % 2):
                raise ValueError(f"{flop} pin {pin} comes from {name}, not from {port}")
    return inversions


def main():
    netlist_path, report_path, out_dir = sys.argv[1:4]
    try:
        chains = read_report(report_path)
    except (OSError, ValueError) as error:
        print(f"SCAN-TRACE FAIL report {report_path}: {error}")
        return 2

    # Testbench parameters come from the report alone.
    longest = max(entry["count"] for entry in chains.values())
    with open(f"{out_dir}/chains.svh", "w") as header:
        lengths = ", ".join(f"16'd{chains[chain]['count']}" for chain in reversed(CHAINS))
        on_hclk = "".join("1" if chains[chain]["clock"] == "hclk" else "0" for chain in reversed(CHAINS))
        header.write(f"  localparam logic [127:0] CHAIN_LENGTHS = {{{lengths}}};\n")
        header.write(f"  localparam logic [7:0] CHAIN_ON_HCLK = 8'b{on_hclk};\n")
        header.write(f"  localparam int LONGEST_CHAIN = {longest};\n")

    status = 0
    results = {}
    try:
        netlist = Netlist(netlist_path)
    except (OSError, ValueError, IndexError) as error:
        print(f"SCAN-TRACE FAIL netlist {netlist_path}: {error}")
        netlist = None
        status = 1

    pins_seen = {}
    chained = set()
    for chain in CHAINS:
        if netlist is None:
            results[chain] = "netlist could not be read"
            continue
        try:
            inversions = check_chain(netlist, chain, chains[chain], pins_seen)
            results[chain] = "ok"
            print(f"SCAN-TRACE chain {chain}: {chains[chain]['count']} flops match the report, "
                  f"inverters between stages: {inversions}")
        except ValueError as error:
            results[chain] = str(error)
            status = 1
            print(f"SCAN-TRACE FAIL chain {chain}: {error}")
        chained.update(chains[chain]["flops"])

    # Full scan: every register of the netlist sits on one of the chains.
    if netlist is not None:
        unchained = sorted(name for name, master in netlist.cells.items()
                           if SEQUENTIAL.match(master) and name not in chained)
        listed = sum(len(entry["flops"]) for entry in chains.values())
        if listed != len(chained):
            print(f"SCAN-TRACE FAIL the report lists {listed - len(chained)} flops on more than one chain")
            status = 1
        if unchained:
            print(f"SCAN-TRACE FAIL {len(unchained)} registers are on no chain, first {unchained[:5]}")
            status = 1

    with open(f"{out_dir}/trace.txt", "w") as summary:
        for chain in CHAINS:
            summary.write(f"{chain} {chains[chain]['clock']} {chains[chain]['count']} {results[chain]}\n")
        if status:
            summary.write("global fail\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
