import re
import sys

# OpenSTA keeps one parasitic network per net, so reading the bank's SPEF
# with -path and then the top's leaves only one side of every net that
# crosses a bank pin. This joins each such net into one network, with the
# bank pin as an inner node, and writes a single SPEF of the flat design.

UNESCAPED_COLON = re.compile(r"(?<!\\):")
SECTIONS = ("*CONN", "*CAP", "*RES", "*END")


class SpefError(Exception):
    pass


def read_spef(path):
    header = []
    ports = []
    name_map = {}
    nets = []
    section = "header"
    net = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            tokens = line.split()
            keyword = tokens[0]
            if keyword == "*NAME_MAP":
                section = "map"
            elif keyword == "*PORTS":
                section = "ports"
            elif keyword == "*D_NET":
                net = {"name": expand(tokens[1], name_map), "cap": float(tokens[2]),
                       "conn": [], "cap_lines": [], "res_lines": []}
                nets.append(net)
                section = "net"
            elif keyword in SECTIONS:
                if net is None:
                    raise SpefError(f"{path}:{number}: {keyword} outside a net")
                section = keyword
                if keyword == "*END":
                    net = None
                    section = "between"
            elif section == "*CONN" and keyword in ("*P", "*I"):
                net["conn"].append([keyword, expand(tokens[1], name_map)] + tokens[2:])
            elif section == "*CONN" and keyword == "*N":
                continue
            elif section == "*CAP" and len(tokens) in (3, 4):
                nodes = [expand(token, name_map) for token in tokens[1:-1]]
                net["cap_lines"].append((nodes, tokens[-1]))
            elif section == "*RES" and len(tokens) == 4:
                nodes = [expand(token, name_map) for token in tokens[1:3]]
                net["res_lines"].append((nodes, tokens[3]))
            elif section == "header":
                header.append(line)
            elif section == "map" and len(tokens) == 2:
                name_map[tokens[0]] = tokens[1]
            elif section == "ports" and len(tokens) >= 2:
                ports.append([expand(tokens[0], name_map)] + tokens[1:])
            else:
                raise SpefError(f"{path}:{number}: cannot parse {line}")
    if net is not None:
        raise SpefError(f"{path}: net {net['name']} has no *END")
    return header, ports, nets


def expand(token, name_map):
    if not token.startswith("*"):
        return token
    parts = UNESCAPED_COLON.split(token, 1)
    if parts[0] not in name_map:
        raise SpefError(f"{parts[0]} is not in the name map")
    return ":".join([name_map[parts[0]]] + parts[1:])


def split_node(node):
    parts = UNESCAPED_COLON.split(node)
    if len(parts) == 1:
        return node, None
    return ":".join(parts[:-1]), parts[-1]


def units(header):
    return {line.split()[0]: line for line in header
            if line.split()[0] in ("*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT")}


def divider(header):
    for line in header:
        tokens = line.split()
        if tokens[0] == "*DIVIDER" and len(tokens) == 2:
            return tokens[1]
    raise SpefError("no *DIVIDER in the header")


def write_net(out, name, cap, conn, cap_lines, res_lines):
    out.write(f"*D_NET {name} {cap:.6g}\n*CONN\n")
    for entry in conn:
        out.write(" ".join(entry) + "\n")
    out.write("*CAP\n")
    for index, (nodes, value) in enumerate(cap_lines, 1):
        out.write(f"{index} {' '.join(nodes)} {value}\n")
    out.write("*RES\n")
    for index, (nodes, value) in enumerate(res_lines, 1):
        out.write(f"{index} {' '.join(nodes)} {value}\n")
    out.write("*END\n\n")


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: flat_spef.py OUT TOP_SPEF BLOCK_SPEF INSTANCE...")
    out_path, top_path, block_path = sys.argv[1:4]
    instances = sys.argv[4:]

    top_header, top_ports, top_nets = read_spef(top_path)
    block_header, _, block_nets = read_spef(block_path)
    if units(top_header) != units(block_header):
        raise SpefError(f"{top_path} and {block_path} differ in units or delimiters")

    # Names below an instance take the top's divider. The extractor switches
    # to | when flat names hold slashes, so the block's own names escape it.
    top_divider = divider(top_header)
    block_divider = divider(block_header)
    escape = re.compile(r"(?<!\\)" + re.escape(top_divider)) if top_divider != block_divider else None

    def inner(instance, name):
        if escape:
            name = escape.sub("\\\\" + top_divider, name)
        return f"{instance}{top_divider}{name}"

    # block port nets by port name, and the top net on each block pin
    block_names = {net["name"] for net in block_nets}
    port_nets = {}
    for net in block_nets:
        for entry in net["conn"]:
            if entry[0] == "*P":
                port_nets[entry[1]] = net
    joined = {}
    for net in top_nets:
        for entry in net["conn"]:
            instance, pin = split_node(entry[1])
            if entry[0] == "*I" and instance in instances:
                if pin not in port_nets:
                    raise SpefError(f"{instance}:{pin} in {top_path} is no port of {block_path}")
                joined[(instance, pin)] = net

    # the block's nodes in a joined net take numbers that no extractor gives out
    junctions = {}
    merged_into = {}
    for index, key in enumerate(sorted(joined)):
        junctions[key] = f"{joined[key]['name']}:{90000000 + index}"
        merged_into[(key[0], port_nets[key[1]]["name"])] = joined[key]["name"]

    def block_node(instance, offset, node, owner):
        prefix, suffix = split_node(node)
        if suffix is None:
            return junctions.get((instance, node), f"{inner(instance, owner['name'])}:90000000")
        if prefix in block_names and suffix.isdigit():
            target = merged_into.get((instance, prefix))
            if target is not None:
                return f"{target}:{offset + int(suffix)}"
            return f"{inner(instance, prefix)}:{suffix}"
        return f"{inner(instance, prefix)}:{suffix}"

    extra = {net["name"]: {"cap": 0.0, "conn": [], "cap_lines": [], "res_lines": []} for net in top_nets}
    separate = []
    for number, instance in enumerate(instances):
        offset = (number + 1) * 10000000
        for net in block_nets:
            conn = []
            for entry in net["conn"]:
                if entry[0] == "*I":
                    prefix, suffix = split_node(entry[1])
                    conn.append(["*I", f"{inner(instance, prefix)}:{suffix}"] + entry[2:])
            cap_lines = [([block_node(instance, offset, node, net) for node in nodes], value)
                         for nodes, value in net["cap_lines"]]
            res_lines = [([block_node(instance, offset, node, net) for node in nodes], value)
                         for nodes, value in net["res_lines"]]
            target = merged_into.get((instance, net["name"]))
            if target is None:
                separate.append((inner(instance, net["name"]), net["cap"], conn, cap_lines, res_lines))
            else:
                part = extra[target]
                part["cap"] += net["cap"]
                part["conn"] += conn
                part["cap_lines"] += cap_lines
                part["res_lines"] += res_lines

    with open(out_path, "w") as out:
        for line in top_header:
            out.write(line + "\n")
        out.write("\n*PORTS\n")
        for entry in top_ports:
            out.write(" ".join(entry) + "\n")
        out.write("\n")
        for net in top_nets:
            conn = []
            for entry in net["conn"]:
                instance, pin = split_node(entry[1])
                if entry[0] == "*I" and instance in instances:
                    continue
                conn.append(entry)
            rename = {}
            for entry in net["conn"]:
                instance, pin = split_node(entry[1])
                if entry[0] == "*I" and instance in instances:
                    rename[entry[1]] = junctions[(instance, pin)]
            cap_lines = [([rename.get(node, node) for node in nodes], value) for nodes, value in net["cap_lines"]]
            res_lines = [([rename.get(node, node) for node in nodes], value) for nodes, value in net["res_lines"]]
            part = extra[net["name"]]
            write_net(out, net["name"], net["cap"] + part["cap"], conn + part["conn"],
                      cap_lines + part["cap_lines"], res_lines + part["res_lines"])
        for entry in separate:
            write_net(out, *entry)

    print(f"flat_spef: {len(top_nets)} top nets, {len(joined)} of them joined across "
          f"{len(instances)} instances of {len(block_nets)} block nets, in {out_path}")


try:
    main()
except (OSError, ValueError, SpefError) as error:
    print(f"flat_spef: FAIL {error}")
    sys.exit(1)
