import json
import re
import sys
from collections import defaultdict

BUFFER = re.compile(r"sg13g2_(buf|dlygate\w+)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
LATCH = re.compile(r"sg13g2_dl(l|h)\w*_\d+$")


class ChainError(Exception):
    pass


class Module:
    def __init__(self, name, body, modules):
        self.name = name
        self.cells = body["cells"]
        self.modules = modules
        self.loads = defaultdict(list)
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if port not in directions:
                    raise ChainError(f"{name}: no direction for {cell['type']} pin {port}")
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if directions[port] != "output":
                        self.loads[bit].append((cell_name, port, index))
        self.ports = body["ports"]
        self.outputs = {}
        for port, entry in self.ports.items():
            if entry["direction"] == "output" and port.startswith("scan_out"):
                for index, bit in enumerate(entry["bits"]):
                    self.outputs[bit] = index

    def output_bit(self, cell_name, port):
        bits = self.cells[cell_name]["connections"].get(port, [])
        if len(bits) != 1 or isinstance(bits[0], str):
            return None
        return bits[0]

    # scan loads reached from a net through buffers, inverters and lockup latches
    def scan_loads(self, start):
        found = []
        queue = [(start, 0)]
        seen = set()
        while queue:
            bit, parity = queue.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.outputs:
                found.append(("port", None, self.outputs[bit], parity))
            for cell_name, port, index in self.loads.get(bit, []):
                kind = self.cells[cell_name]["type"]
                if port == "SCD":
                    found.append(("flop", cell_name, None, parity))
                elif kind in self.modules and port == "scan_in":
                    found.append(("block", cell_name, index, parity))
                elif BUFFER.match(kind) and port == "A":
                    queue.append((self.output_bit(cell_name, "X"), parity))
                elif INVERTER.match(kind) and port == "A":
                    queue.append((self.output_bit(cell_name, "Y"), parity ^ 1))
                elif LATCH.match(kind) and port == "D":
                    queue.append((self.output_bit(cell_name, "Q"), parity))
            queue = [entry for entry in queue if entry[0] is not None]
        return found

    # from a scan input bit to the scan output that it reaches
    def trace(self, start, where):
        length = 0
        parity = 0
        bit = start
        while True:
            found = self.scan_loads(bit)
            if len(found) != 1:
                raise ChainError(f"{where}: {len(found)} scan loads after {length} flip-flops in {self.name}")
            kind, cell_name, index, step = found[0]
            parity ^= step
            if kind == "port":
                return length, parity, index
            if kind == "flop":
                length += 1
                if length > len(self.cells):
                    raise ChainError(f"{where}: the chain loops in {self.name}")
                bit = self.output_bit(cell_name, "Q")
                if bit is None:
                    raise ChainError(f"{where}: {cell_name} has no Q net")
                continue
            block = self.modules[self.cells[cell_name]["type"]]
            inner_start = block.ports["scan_in"]["bits"][index]
            inner_length, inner_parity, out_index = block.trace(inner_start, f"{where} in {cell_name}")
            length += inner_length
            parity ^= inner_parity
            bits = self.cells[cell_name]["connections"].get("scan_out", [])
            if out_index >= len(bits) or isinstance(bits[out_index], str):
                raise ChainError(f"{where}: {cell_name} scan_out[{out_index}] is not connected")
            bit = bits[out_index]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scan_chains.py NETLIST_JSON TOP INCLUDE_OUT")
    json_path, top, include_path = sys.argv[1:]
    with open(json_path) as file:
        design = json.load(file)["modules"]

    modules = {}
    for name, body in design.items():
        if body.get("attributes", {}).get("blackbox") or not body.get("cells"):
            continue
        modules[name] = None
    for name in modules:
        modules[name] = Module(name, design[name], modules)
    if top not in modules:
        raise ChainError(f"no module {top} in {json_path}")
    level = modules[top]
    if "scan_in" not in level.ports or "scan_out" not in level.ports:
        raise ChainError(f"{top} has no scan_in or scan_out port")

    chains = len(level.ports["scan_in"]["bits"])
    lengths = []
    parities = []
    problems = []
    for chain in range(chains):
        try:
            length, parity, out_index = level.trace(level.ports["scan_in"]["bits"][chain], f"chain {chain}")
            if out_index != chain:
                raise ChainError(f"chain {chain}: scan_in[{chain}] reaches scan_out[{out_index}]")
            if length == 0:
                raise ChainError(f"chain {chain}: no flip-flop between scan_in[{chain}] and scan_out[{chain}]")
        except ChainError as error:
            problems.append(str(error))
            continue
        lengths.append(length)
        parities.append(parity)
        print(f"scan_chains: chain {chain} of {top}: {length} flip-flops, "
              f"{'inverted' if parity else 'not inverted'}")

    if problems:
        for problem in problems:
            print(f"scan_chains: {problem}")
        if len(problems) == chains:
            raise ChainError(f"no scan chains found in {top}")
        raise ChainError(f"{len(problems)} of {chains} chains of {top} cannot be traced")

    with open(include_path, "w") as out:
        out.write(f"`define SCAN_TOP {top}\n")
        out.write(f"localparam CHAINS = {chains};\n")
        out.write(f"localparam LONGEST = {max(lengths)};\n")
        values = ", ".join(f"32'd{length}" for length in reversed(lengths))
        out.write(f"localparam [32*CHAINS-1:0] LENGTHS = {{{values}}};\n")
        bits = "".join(str(parity) for parity in reversed(parities))
        out.write(f"localparam [CHAINS-1:0] INVERTED = {chains}'b{bits};\n")


try:
    main()
except (OSError, ValueError, KeyError, ChainError) as error:
    print(f"scan_chains: FAIL {error}")
    sys.exit(1)
