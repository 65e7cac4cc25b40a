#!/usr/bin/env python3
"""Join the top's SPEF and the tile's SPEF into one flat SPEF for the flat timing run.

Sign-off writes one SPEF for each level. Read one after the other (read_spef -path for each
tile), OpenSTA keeps the two sides of a net that crosses a tile's boundary apart: the top's side
ends on the tile's pin and the tile's side on its port, so the driver on one side sees none of
the loads on the other, and the flat run leaves those drivers unannotated. This script writes a
single file in which each such net is one D_NET, under the top's name of the net, with the tile's
pin and the tile's port joined into one inner node.

Every tile instance (u_tile_N in the top's name map) gets a copy of the tile's nets, its names
under u_tile_N/. Both input files are flat at their level and use '|' as divider, so a slash in
one of their names is part of the name; the output uses '/' and escapes those slashes ('\\/'),
which is how OpenSTA names them in a netlist read from Verilog. Coupling capacitors are written
to ground on their own net's node, as OpenSTA treats them when it reads a file without keeping
coupling.

A top net that has no wire of its own (a tile output that nothing at the top reads) has no D_NET
in the top's file, so the tile's side of it is left under the tile's name. When the top's netlist
is given, such a net takes the name of the top net on the tile's pin instead, because OpenROAD
names a flattened net after its highest-level net and finds no net under the tile's name.

The script fails on a header it does not expect, a unit that differs between the files, a line
it cannot place, a tile pin of the top with no port in the tile, and a joined net with two
drivers. Usage: flat_spef.py TOP.spef TILE.spef TILE_MASTER OUT.spef [TOP_NETLIST]
"""

import re
import sys

UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
TILE_STRIDE = 10_000_000   # index offset of each tile copy
PART_STRIDE = 1_000_000    # node-number offset of each joined part


class SpefError(Exception):
    pass


def fail(message):
    raise SpefError(message)


def read_spef(path):
    """Header, name map, and D_NETs as (index, total, conn, caps, ress) in file order."""
    header = {}
    names = {}
    ports = set()
    nets = []
    with open(path) as handle:
        lines = iter(handle)
        section = "header"
        net = None
        for number, raw in enumerate(lines, 1):
            line = raw.rstrip("\n")
            if not line.strip():
                continue
            if section == "header":
                if line.startswith("*NAME_MAP"):
                    section = "names"
                    continue
                key, _, value = line.partition(" ")
                header[key] = value.strip()
                continue
            if section in ("names", "ports"):
                if line.startswith("*PORTS"):
                    section = "ports"
                    continue
                if line.startswith("*D_NET"):
                    section = "nets"
                elif section == "names":
                    match = re.fullmatch(r"\*(\d+) (\S+)", line)
                    if not match:
                        fail(f"{path}:{number}: unparsed name map line: {line}")
                    names[int(match.group(1))] = match.group(2)
                    continue
                else:
                    if not re.fullmatch(r"\S+ [IOB]", line):
                        fail(f"{path}:{number}: unparsed port line: {line}")
                    ports.add(port_key(line.split()[0]))
                    continue
            if line.startswith("*D_NET"):
                match = re.fullmatch(r"\*D_NET \*(\d+) (\S+)", line)
                if not match or net is not None:
                    fail(f"{path}:{number}: unparsed D_NET line: {line}")
                net = {"index": int(match.group(1)), "total": float(match.group(2)),
                       "conn": [], "caps": [], "ress": [], "part": None}
                continue
            if net is None:
                fail(f"{path}:{number}: line outside a D_NET: {line}")
            if line in ("*CONN", "*CAP", "*RES"):
                net["part"] = line[1:].lower()
                continue
            if line == "*END":
                nets.append(net)
                net = None
                continue
            fields = line.split()
            if net["part"] == "conn":
                if fields[0] not in ("*I", "*P") or len(fields) < 3:
                    fail(f"{path}:{number}: unparsed connection: {line}")
                net["conn"].append(fields)
            elif net["part"] == "cap":
                if len(fields) == 3:
                    net["caps"].append((fields[1], None, float(fields[2])))
                elif len(fields) == 4:
                    net["caps"].append((fields[1], fields[2], float(fields[3])))
                else:
                    fail(f"{path}:{number}: unparsed capacitor: {line}")
            elif net["part"] == "res":
                if len(fields) != 4:
                    fail(f"{path}:{number}: unparsed resistor: {line}")
                net["ress"].append((fields[1], fields[2], float(fields[3])))
            else:
                fail(f"{path}:{number}: unparsed line: {line}")
    if net is not None:
        fail(f"{path}: the file ends inside a D_NET")
    if header.get("*DIVIDER") != "|" or header.get("*DELIMITER") != ":":
        fail(f"{path}: divider {header.get('*DIVIDER')} and delimiter {header.get('*DELIMITER')}, "
             "expected | and :")
    return header, names, ports, nets


def out_name(name):
    """A flat name from a file with '|' as divider, for a file with '/' as divider."""
    return name.replace("/", "\\/")


def split_node(node):
    """('*12', 'A') for '*12:A', (None, 'port') for a port node."""
    if node.startswith("*"):
        index, _, rest = node[1:].partition(":")
        return int(index), rest
    return None, node


def port_key(name):
    """Port and pin names compared without escapes."""
    return name.replace("\\", "")


def tile_connections(path, master, tile_ports):
    """The top net on each tile pin, {(instance, pin): net}, from the top's Verilog netlist.

    A bus port is connected by a concatenation, most significant bit first, over the bits that
    the tile's SPEF lists for it.
    """
    token = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d*'[bodhBODH][0-9a-fA-FxzXZ_]+|[.(){},;]|\S")
    with open(path) as handle:
        tokens = token.findall(re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S))
    widths = {}
    for key in tile_ports:
        match = re.fullmatch(r"(.+)\[(\d+)\]", key)
        if match:
            widths.setdefault(match.group(1), []).append(int(match.group(2)))
    connections = {}
    position = 0
    while True:
        try:
            position = tokens.index(master, position) + 1
        except ValueError:
            break
        instance = tokens[position].lstrip("\\")
        if tokens[position + 1] != "(":
            continue
        position += 2
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                fail(f"{path}: unparsed connection of {instance} at '{' '.join(tokens[position:position + 4])}'")
            port = tokens[position + 1].lstrip("\\")
            position += 3
            nets = []
            while tokens[position] != ")":
                if tokens[position] not in "{},":
                    nets.append(tokens[position].lstrip("\\"))
                position += 1
            position += 1
            if len(nets) == 1 and port not in widths:
                connections[(instance, port)] = nets[0]
            elif nets:
                bits = sorted(widths.get(port, []), reverse=True)
                if len(bits) != len(nets):
                    fail(f"{path}: {instance}.{port} connects {len(nets)} nets to {len(bits)} bits")
                for bit, net in zip(bits, nets):
                    connections[(instance, f"{port}[{bit}]")] = net
    return connections


def main(argv):
    if len(argv) not in (5, 6):
        fail("usage: flat_spef.py TOP.spef TILE.spef TILE_MASTER OUT.spef [TOP_NETLIST]")
    top_path, tile_path, master, out_path = argv[1:5]
    top_header, top_names, _, top_nets = read_spef(top_path)
    tile_header, tile_names, tile_ports, tile_nets = read_spef(tile_path)
    for unit in UNITS:
        if top_header.get(unit) != tile_header.get(unit):
            fail(f"{unit} differs: {top_header.get(unit)} in the top, {tile_header.get(unit)} in the tile")

    # Tile instances of the top: those that appear in a connection with the tile's master
    tiles = {}
    for net in top_nets:
        for fields in net["conn"]:
            if fields[0] == "*I" and fields[-1] == master:
                index, _ = split_node(fields[1])
                tiles[index] = top_names[index]
    if not tiles:
        fail(f"no instance of {master} in the top's connections")
    tile_order = sorted(tiles, key=lambda index: tiles[index])
    offsets = {index: (number + 1) * TILE_STRIDE for number, index in enumerate(tile_order)}
    if max(top_names) >= TILE_STRIDE or max(tile_names) >= TILE_STRIDE:
        fail("name map too large for the index offsets")

    # The tile's nets by port
    port_nets = {}
    for net in tile_nets:
        for fields in net["conn"]:
            if fields[0] == "*P":
                port_nets.setdefault(port_key(fields[1]), []).append(net)
    for key, nets in port_nets.items():
        if len(nets) != 1:
            fail(f"tile port {key} is on {len(nets)} nets")

    joined = set()      # (tile index, tile net index) written as part of a top net
    out = open(out_path, "w")
    out.write('*SPEF "ieee 1481-1999"\n*DESIGN "%s"\n' % top_header.get("*DESIGN", "").strip('"'))
    out.write('*DATE "%s"\n*VENDOR "%s"\n*PROGRAM "scripts/flat_spef.py"\n*VERSION "1"\n'
              % (top_header.get("*DATE", "").strip('"'), top_header.get("*VENDOR", "").strip('"')))
    out.write('*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n'
              '*BUS_DELIMITER []\n')
    for unit in UNITS:
        out.write(f"{unit} {top_header[unit]}\n")
    out.write("\n*NAME_MAP\n")
    for index in sorted(top_names):
        out.write(f"*{index} {out_name(top_names[index])}\n")
    for tile in tile_order:
        prefix = out_name(tiles[tile]) + "/"
        for index in sorted(tile_names):
            out.write(f"*{index + offsets[tile]} {prefix}{out_name(tile_names[index])}\n")
    out.write("\n")

    def write_net(name_index, total, conn, caps, ress):
        out.write(f"*D_NET *{name_index} {total:g}\n*CONN\n")
        for fields in conn:
            out.write(" ".join(fields) + "\n")
        out.write("*CAP\n")
        for number, (node, value) in enumerate(caps, 1):
            out.write(f"{number} {node} {value:g}\n")
        out.write("*RES\n")
        for number, (a, b, value) in enumerate(ress, 1):
            out.write(f"{number} {a} {b} {value:g}\n")
        out.write("*END\n\n")

    def part_of(net, offset, own_pins, rename):
        """A net's connections, ground capacitors and resistors with its nodes renamed."""
        conn = []
        for fields in net["conn"]:
            if fields[0] == "*P" and offset:
                continue
            node = fields[1]
            if fields[0] == "*I":
                index, pin = split_node(node)
                node = f"*{index + offset}:{pin}"
            conn.append([fields[0], node] + fields[2:])

        own_ports = {port_key(fields[1]) for fields in net["conn"] if fields[0] == "*P"}

        def local(node):
            index, rest = split_node(node)
            if index is None:
                return port_key(rest) in own_ports
            return index == net["index"] or (index, rest) in own_pins

        caps = []
        for a, b, value in net["caps"]:
            node = a
            if b is not None and not local(a):
                node = b
            caps.append((rename(node), value))
        ress = [(rename(a), rename(b), value) for a, b, value in net["ress"]]
        return conn, caps, ress

    def node_renamer(net, offset, inner, merged_index, part):
        """Renames a part's nodes: its own inner nodes onto the merged net, pins by offset."""
        def rename(node):
            index, rest = split_node(node)
            if index is None:
                if offset == 0:
                    return node                          # a top-level port
                return inner[("port", port_key(rest))]   # the tile's port: the joined node
            if index == net["index"]:
                if part == 0:
                    return f"*{merged_index}:{rest}"
                return f"*{merged_index}:{part * PART_STRIDE + int(rest)}"
            if (index, port_key(rest)) in inner:
                return inner[(index, port_key(rest))]    # a tile's pin in the top's file
            return f"*{index + offset}:{rest}"
        return rename

    # Top nets, each joined with the tile side of every tile pin on it
    for net in top_nets:
        tile_pins = [split_node(fields[1]) for fields in net["conn"]
                     if fields[0] == "*I" and split_node(fields[1])[0] in tiles]
        own_pins = {split_node(fields[1]) for fields in net["conn"] if fields[0] == "*I"}
        if not tile_pins:
            conn, caps, ress = part_of(net, 0, own_pins, node_renamer(net, 0, {}, net["index"], 0))
            write_net(net["index"], net["total"], conn, caps, ress)
            continue

        # A port that the tile does not read has no net in its file: the pin stays an inner node
        parts = []
        unread = []
        for tile, pin in tile_pins:
            nets = port_nets.get(port_key(pin))
            if nets:
                parts.append((tile, pin, nets[0]))
            elif port_key(pin) in tile_ports:
                unread.append((tile, pin))
            else:
                fail(f"{tiles[tile]}:{pin} is on top net *{net['index']}, and the tile has no such port")

        # The driver: an output pin or an input port of the top, or an output port of a tile
        drivers = [fields for fields in net["conn"]
                   if (fields[0] == "*I" and fields[2] == "O" and split_node(fields[1])[0] not in tiles)
                   or (fields[0] == "*P" and fields[2] == "I")]
        tile_drivers = [(tile, tile_net) for tile, pin, tile_net in parts
                        if any(f[0] == "*P" and f[2] == "O" for f in tile_net["conn"])]
        if len(drivers) + len(tile_drivers) > 1:
            fail(f"top net *{net['index']} joined with {len(parts)} tile ports has "
                 f"{len(drivers) + len(tile_drivers)} drivers")
        # OpenSTA keys a net's parasitics by its highest-level net, so the joined net takes the
        # top's name wherever its driver is: named after a tile's side, the nets driven from
        # inside a tile read no parasitics (7,366 tile output buffers in a first trial).
        merged_index = net["index"]

        # Each joined pair of pin and port becomes one inner node of the merged net
        inner = {}
        pins = [(tile, pin) for tile, pin, _ in parts] + unread
        for number, (tile, pin) in enumerate(pins):
            node = f"*{merged_index}:{(len(parts) + 1) * PART_STRIDE + number}"
            inner[(tile, port_key(pin))] = node
        conn, caps, ress = part_of(net, 0, own_pins, node_renamer(net, 0, inner, merged_index, 0))
        conn = [fields for fields in conn if split_node(fields[1])[0] not in tiles]
        total = net["total"]
        for number, (tile, pin, tile_net) in enumerate(parts, 1):
            part_ports = [port_key(f[1]) for f in tile_net["conn"] if f[0] == "*P"]
            if part_ports != [port_key(pin)]:
                fail(f"tile net *{tile_net['index']} holds the ports {part_ports}, not {pin} alone")
            tile_inner = {("port", port_key(pin)): inner[(tile, port_key(pin))]}
            tile_own = {split_node(f[1]) for f in tile_net["conn"] if f[0] == "*I"}
            part_conn, part_caps, part_ress = part_of(
                tile_net, offsets[tile], tile_own,
                node_renamer(tile_net, offsets[tile], tile_inner, merged_index, number))
            conn += part_conn
            caps += part_caps
            ress += part_ress
            total += tile_net["total"]
            if (tile, tile_net["index"]) in joined:
                fail(f"tile net *{tile_net['index']} of {tiles[tile]} is joined to two top nets")
            joined.add((tile, tile_net["index"]))
        write_net(merged_index, total, conn, caps, ress)

    # The top's net on each tile pin, for the port nets that no top net joined
    top_on_pin = {}
    if len(argv) == 6:
        top_index = {port_key(name): index for index, name in top_names.items()}
        written = {net["index"] for net in top_nets}
        for (instance, pin), name in tile_connections(argv[5], master, tile_ports).items():
            index = top_index.get(port_key(name))
            if index is not None and index not in written:
                top_on_pin[(port_key(instance), port_key(pin))] = index
    renamed = set()

    # Tile nets, once for each tile; a port net not joined keeps its port as an inner node
    for tile in tile_order:
        offset = offsets[tile]
        for net in tile_nets:
            if (tile, net["index"]) in joined:
                continue
            ports = [port_key(f[1]) for f in net["conn"] if f[0] == "*P"]
            name_index = net["index"] + offset
            if len(ports) == 1 and (port_key(tiles[tile]), ports[0]) in top_on_pin:
                name_index = top_on_pin[(port_key(tiles[tile]), ports[0])]
                if name_index in renamed:
                    fail(f"top net *{name_index} takes two tile port nets")
                renamed.add(name_index)
            inner = {("port", key): f"*{name_index}:{PART_STRIDE + number}"
                     for number, key in enumerate(ports)}
            own = {split_node(f[1]) for f in net["conn"] if f[0] == "*I"}
            conn, caps, ress = part_of(net, offset, own,
                                       node_renamer(net, offset, inner, name_index, 0))
            write_net(name_index, net["total"], conn, caps, ress)
    out.close()
    print(f"flat_spef: {len(top_nets)} top nets, {len(tile_nets)} tile nets in {len(tiles)} tiles, "
          f"{len(joined)} tile port nets joined to top nets, {len(renamed)} named after a top net without "
          f"wire; wrote {out_path}")


if __name__ == "__main__":
    try:
        main(sys.argv)
    except SpefError as error:
        print(f"flat_spef: FAIL {error}", file=sys.stderr)
        sys.exit(1)
