#!/usr/bin/env python3
"""Join the top's SPEF and one partition SPEF per instance into one flat SPEF.

OpenSTA keeps the parasitics of each level apart when a block's SPEF is read
with -path, so a net that crosses the partition boundary is annotated only on
the driver's side and the far half of the wire is lost. We therefore join each
such net at the partition pin into one network under the top's net name.
Coupling capacitance is grounded on the net's own node, as OpenSTA does by
default.
"""

import argparse
import re
import sys


class SpefError(Exception):
    pass


class Net:
    def __init__(self, name, pins, caps, resistors):
        self.name = name
        self.pins = pins            # [(kind, name, direction, rest)]
        self.caps = caps            # [(node, value)]
        self.resistors = resistors  # [(node, node, value)]


UNIT_SCALE = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6,
              "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def read_spef(path):
    """Header values, ports and nets of a SPEF, names resolved through its name map."""
    header = {}
    names = {}
    nets = []
    section = None
    with open(path) as spef:
        lines = iter(spef)
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            if key == "*D_NET":
                nets.append(read_net(words, lines, names, path))
                continue
            if key in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                section = key
                continue
            if key in ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
                       "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
                header[key] = words[1:]
                header.setdefault("lines", []).append(line)
                section = None
                continue
            if section == "*NAME_MAP" and key.startswith("*"):
                names[key] = words[1]
                continue
            if section in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                continue
            if key.startswith("*"):
                section = None
                continue
            raise SpefError(f"{path}: line not understood: {line.strip()}")
    for key in ("*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER"):
        if key not in header:
            raise SpefError(f"{path}: no {key}")
    if header["*DIVIDER"] != ["/"] or header["*DELIMITER"] != [":"]:
        raise SpefError(f"{path}: divider and delimiter must be / and :")
    if not nets:
        raise SpefError(f"{path}: no nets")
    return header, nets


def resolve(token, names):
    """A node or object name with its name-map index replaced."""
    if not token.startswith("*"):
        return token
    prefix, colon, rest = token.partition(":")
    if prefix not in names:
        raise SpefError(f"name map has no {prefix}")
    return names[prefix] + colon + rest


def read_net(words, lines, names, path):
    name = resolve(words[1], names)
    pins = []
    caps = []
    resistors = []
    section = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "*END":
            return Net(name, pins, caps, resistors)
        if key in ("*CONN", "*CAP", "*RES", "*INDUC"):
            section = key
            continue
        if section == "*CONN" and key in ("*P", "*I"):
            pins.append((key, resolve(words[1], names), words[2], " ".join(words[3:])))
        elif section == "*CAP" and len(words) == 3:
            caps.append((resolve(words[1], names), float(words[2])))
        elif section == "*CAP" and len(words) == 4:
            first, second = resolve(words[1], names), resolve(words[2], names)
            caps.append((first if owns(name, pins, first) else second, float(words[3])))
        elif section == "*RES" and len(words) == 4:
            resistors.append((resolve(words[1], names), resolve(words[2], names), float(words[3])))
        elif section == "*INDUC":
            continue
        else:
            raise SpefError(f"{path}: net {name}: line not understood: {line.strip()}")
    raise SpefError(f"{path}: net {name} has no *END")


def owns(net, pins, node):
    """Whether a node of a coupling capacitor belongs to the net."""
    prefix, colon, _ = node.rpartition(":")
    return (colon and prefix == net) or any(pin[1] == node for pin in pins)


def partition_instances(netlist, module):
    with open(netlist) as text:
        found = re.findall(rf"^\s*{re.escape(module)}\s+(\S+)\s*\(", text.read(), re.MULTILINE)
    if not found:
        raise SpefError(f"{netlist}: no instance of {module}")
    return sorted(name.lstrip("\\") for name in found)


class Writer:
    def __init__(self, out, cap_scale, res_scale):
        self.out = out
        self.cap_scale = cap_scale
        self.res_scale = res_scale

    def net(self, name, pins, caps, resistors):
        caps = [(node, value * self.cap_scale) for node, value in caps]
        resistors = [(a, b, value * self.res_scale) for a, b, value in resistors]
        out = self.out
        out.write(f"\n*D_NET {name} {sum(value for _, value in caps):.6g}\n*CONN\n")
        for kind, pin, direction, rest in pins:
            out.write(f"{kind} {pin} {direction} {rest}".rstrip() + "\n")
        out.write("*CAP\n")
        for index, (node, value) in enumerate(caps, 1):
            out.write(f"{index} {node} {value:.6g}\n")
        out.write("*RES\n")
        for index, (a, b, value) in enumerate(resistors, 1):
            out.write(f"{index} {a} {b} {value:.6g}\n")
        out.write("*END\n")


class Renamer:
    """Node names of one level's net inside a joined net."""

    def __init__(self, net, instance, joined, first_id, junctions):
        self.net = net.name
        self.instance = instance
        self.joined = joined
        self.first_id = first_id
        self.junctions = junctions
        self.last_id = first_id

    def __call__(self, node):
        if node in self.junctions:
            return self.junctions[node]
        prefix, colon, rest = node.rpartition(":")
        if colon and prefix == self.net:
            number = self.first_id + int(rest)
            self.last_id = max(self.last_id, number)
            return f"{self.joined}:{number}"
        if not self.instance:
            return node
        if not colon:
            raise SpefError(f"net {self.net}: port node {node} is not a partition pin")
        return f"{self.instance}/{node}"


def node_ids(net):
    top = 0
    for node in [node for node, _ in net.caps] + [n for a, b, _ in net.resistors for n in (a, b)]:
        prefix, colon, rest = node.rpartition(":")
        if colon and prefix == net.name and rest.isdigit():
            top = max(top, int(rest))
    return top


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("top_netlist")
    parser.add_argument("top_spef")
    parser.add_argument("partition_spef")
    parser.add_argument("output")
    parser.add_argument("--module", default="dbf_partition")
    args = parser.parse_args()

    instances = partition_instances(args.top_netlist, args.module)
    top_header, top_nets = read_spef(args.top_spef)
    part_header, part_nets = read_spef(args.partition_spef)
    scales = []
    for key in ("*C_UNIT", "*R_UNIT"):
        top_value = float(top_header[key][0]) * UNIT_SCALE[top_header[key][1].upper()]
        part_value = float(part_header[key][0]) * UNIT_SCALE[part_header[key][1].upper()]
        scales.append(part_value / top_value)

    # partition nets that reach a port, by port name
    port_nets = {}
    for net in part_nets:
        ports = [pin for pin in net.pins if pin[0] == "*P"]
        if len(ports) > 1:
            raise SpefError(f"partition net {net.name} reaches {len(ports)} ports")
        if ports:
            port_nets[ports[0][1]] = net

    with open(args.output, "w") as out:
        # The top's header serves, since the names are written out in full.
        out.writelines(top_header["lines"])
        top_writer = Writer(out, 1.0, 1.0)
        part_writer = Writer(out, *scales)

        # partition nets inside the boundary, one copy per instance
        for instance in instances:
            for net in part_nets:
                if any(pin[0] == "*P" for pin in net.pins):
                    continue
                rename = Renamer(net, instance, f"{instance}/{net.name}", 0, {})
                part_writer.net(f"{instance}/{net.name}",
                                [(kind, f"{instance}/{pin}", direction, rest) for kind, pin, direction, rest in net.pins],
                                [(rename(node), value) for node, value in net.caps],
                                [(rename(a), rename(b), value) for a, b, value in net.resistors])

        # top nets, joined with the partition nets behind their partition pins
        used_ports = set()
        joined_count = 0
        for net in top_nets:
            inner = []
            for kind, pin, direction, rest in net.pins:
                instance, _, port = pin.rpartition(":")
                if kind == "*I" and instance in instances:
                    inner.append((instance, port))
            if not inner:
                top_writer.net(net.name, net.pins, net.caps, net.resistors)
                continue
            joined_count += 1
            used_ports.update(inner)

            # OpenSTA looks up a driver's parasitics by its highest net, the top's.
            name = net.name
            next_id = node_ids(net) + 1
            pins = [pin for pin in net.pins if not (pin[0] == "*I" and pin[1].rpartition(":")[0] in instances)]
            junctions = {}
            for instance, port in inner:
                junctions[(instance, port)] = f"{name}:{next_id}"
                next_id += 1
            rename = Renamer(net, "", name, 0, {f"{i}:{p}": node for (i, p), node in junctions.items()})
            caps = [(rename(node), value) for node, value in net.caps]
            resistors = [(rename(a), rename(b), value) for a, b, value in net.resistors]
            inner_caps = []
            # A partition pin with no net inside joins nothing.
            for instance, port in inner:
                if port not in port_nets:
                    continue
                part_net = port_nets[port]
                part_rename = Renamer(part_net, instance, name, next_id, {port: junctions[(instance, port)]})
                pins += [(kind, f"{instance}/{pin}", direction, rest)
                         for kind, pin, direction, rest in part_net.pins if kind == "*I"]
                inner_caps += [(part_rename(node), value * scales[0]) for node, value in part_net.caps]
                resistors += [(part_rename(a), part_rename(b), value * scales[1]) for a, b, value in part_net.resistors]
                next_id = part_rename.last_id + 1
            top_writer.net(name, pins, caps + inner_caps, resistors)

        # partition pins that the top leaves open
        for instance in instances:
            for port, net in sorted(port_nets.items()):
                if (instance, port) in used_ports:
                    continue
                name = f"{instance}/{net.name}"
                rename = Renamer(net, instance, name, 0, {port: f"{name}:{node_ids(net) + 1}"})
                part_writer.net(name,
                                [(kind, f"{instance}/{pin}", direction, rest) for kind, pin, direction, rest in net.pins
                                 if kind == "*I"],
                                [(rename(node), value) for node, value in net.caps],
                                [(rename(a), rename(b), value) for a, b, value in net.resistors])

    print(f"flat_spef: {len(instances)} partitions ({', '.join(instances)}), {len(top_nets)} top nets, "
          f"{len(part_nets)} partition nets, {joined_count} joined at the boundary")


if __name__ == "__main__":
    try:
        main()
    except (SpefError, OSError, ValueError, KeyError) as error:
        print(f"flat_spef: {error}", file=sys.stderr)
        sys.exit(1)
