#!/usr/bin/env python3
"""Scan chain description of ifq, traced through the connectivity of its DEF.

Usage: scripts/scan_chains.py LAYOUT.def DESCRIPTION.tsv
"""

import re
import sys
from collections import Counter
from pathlib import Path

CHAINS = 16
CLOCK_PORTS = ("clk", "ring_clk")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
TRACE_DEPTH = 64


class TraceError(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def family(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def read_def(path):
    masters = {}
    port_net = {}
    port_direction = {}
    net_pins = {}
    declared = {}
    section = None
    tokens = []
    routing = False

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue

            # Section boundaries
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3 and words[1].isdigit():
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words[0] == "END":
                if words[1:] != [section]:
                    raise TraceError(f"{path}: {section} ends with '{line.strip()}'")
                section = None
                continue

            # Statements, each from a '-' to its ';'
            if section == "NETS" and routing:
                if words[-1] == ";":
                    routing = False
                continue
            if words[0] == "-":
                if tokens:
                    raise TraceError(f"{path}: unterminated statement '{' '.join(tokens[:4])}'")
            elif not tokens:
                raise TraceError(f"{path}: line outside a statement in {section}: '{line.strip()}'")
            if section == "NETS" and "+" in words:
                tokens.extend(words[:words.index("+")])
                routing = words[-1] != ";"
                words = [";"]
            tokens.extend(words)
            if tokens[-1] != ";":
                continue

            statement = tokens[:-1]
            tokens = []
            if len(statement) < 2:
                raise TraceError(f"{path}: empty statement in {section}")
            name = statement[1]
            if section == "COMPONENTS":
                if len(statement) < 3:
                    raise TraceError(f"{path}: component {name} has no master")
                masters[name] = statement[2]
            elif section == "PINS":
                if "NET" not in statement or "DIRECTION" not in statement:
                    raise TraceError(f"{path}: pin {name} lacks its net or direction")
                port_net[name] = statement[statement.index("NET") + 1]
                port_direction[name] = statement[statement.index("DIRECTION") + 1]
            else:
                connections = statement[2:]
                if len(connections) % 4 or any(connections[i] != "(" or connections[i + 3] != ")"
                                                for i in range(0, len(connections), 4)):
                    raise TraceError(f"{path}: cannot read the connections of net {name}")
                net_pins[name] = [(None if connections[i + 1] == "PIN" else connections[i + 1], connections[i + 2])
                                  for i in range(0, len(connections), 4)]

    if section is not None or tokens:
        raise TraceError(f"{path}: ends inside {section}")
    found = {"COMPONENTS": len(masters), "PINS": len(port_net), "NETS": len(net_pins)}
    for name, count in found.items():
        if name not in declared:
            raise TraceError(f"{path}: no {name} section")
        if declared[name] != count:
            raise TraceError(f"{path}: {name} declares {declared[name]} entries, {count} were read")
    return masters, port_net, port_direction, net_pins


class Layout:
    def __init__(self, path):
        self.masters, self.port_net, self.port_direction, net_pins = read_def(path)
        self.net_pins = net_pins
        self.pin_net = {}
        for net, pins in net_pins.items():
            for inst, pin in pins:
                if inst is not None:
                    if inst not in self.masters:
                        raise TraceError(f"net {plain(net)} reaches {plain(inst)}, which is not a component")
                    self.pin_net[(inst, pin)] = net
        self.clocks = {}
        self.enables = {}

    def net_of(self, inst, pin):
        net = self.pin_net.get((inst, pin))
        if net is None:
            raise TraceError(f"{plain(inst)} pin {pin} is not connected")
        return net

    def driver(self, net):
        drivers = []
        for inst, pin in self.net_pins[net]:
            if inst is None:
                if self.port_direction.get(pin) == "INPUT":
                    drivers.append((None, pin))
            elif pin in OUTPUT_PINS or pin.startswith("rdata_out"):
                drivers.append((inst, pin))
        if len(drivers) != 1:
            raise TraceError(f"net {plain(net)} has {len(drivers)} drivers")
        return drivers[0]

    def kind(self, inst):
        name = family(self.masters[inst])
        if re.match(r"(BUF|HB)", name):
            return "buffer"
        if re.match(r"(INV|CKINV)", name):
            return "inverter"
        if name.startswith("ICG"):
            return "clock gate"
        if name.startswith("SDFH"):
            return "flop"
        if name.startswith("DLL"):
            return "lockup"
        if name.startswith(("SDF", "DHL")):
            raise TraceError(f"{plain(inst)} is a {self.masters[inst]}, which the description does not cover")
        return "other"

    def through_buffers(self, net, what):
        """Driver of a net past buffers and inverters, and the inversions on the way."""
        inversion = 0
        for _ in range(TRACE_DEPTH):
            inst, pin = self.driver(net)
            if inst is None:
                return None, pin, inversion
            kind = self.kind(inst)
            if kind not in ("buffer", "inverter"):
                return inst, pin, inversion
            inversion ^= kind == "inverter"
            net = self.net_of(inst, "A")
        raise TraceError(f"{what} passes more than {TRACE_DEPTH} buffers")

    def clock(self, inst):
        """Clock port behind a clock pin, through the tree's buffers and clock gates."""
        start = self.net_of(inst, "CLK")
        if start not in self.clocks:
            net = start
            inversion = 0
            for _ in range(TRACE_DEPTH):
                driver, pin, passed = self.through_buffers(net, f"clock of {plain(inst)}")
                inversion ^= passed
                if driver is None:
                    if pin not in CLOCK_PORTS:
                        raise TraceError(f"clock of {plain(inst)} comes from port {pin}, "
                                         f"not from {' or '.join(CLOCK_PORTS)}")
                    break
                if self.kind(driver) != "clock gate" or pin != "GCLK":
                    raise TraceError(f"clock of {plain(inst)} is driven by {plain(driver)} ({self.masters[driver]}), "
                                     "which is neither a clock buffer nor a clock gate")
                net = self.net_of(driver, "CLK")
            else:
                raise TraceError(f"clock of {plain(inst)} passes more than {TRACE_DEPTH} clock gates")
            self.clocks[start] = (pin, inversion)
        port, inversion = self.clocks[start]
        if inversion:
            raise TraceError(f"clock of {plain(inst)} reaches its CLK pin inverted")
        return port

    def check_enable(self, inst):
        net = self.net_of(inst, "SE")
        if net not in self.enables:
            driver, pin, inversion = self.through_buffers(net, f"scan enable of {plain(inst)}")
            self.enables[net] = driver is None and pin == "scan_en" and not inversion
        if not self.enables[net]:
            raise TraceError(f"SE of {plain(inst)} is not driven by the scan_en port through buffers")

    def scan_source(self, net, what):
        """Scan element or scan_in port that a scan input takes its data from."""
        driver, pin, inversion = self.through_buffers(net, what)
        if driver is None:
            if not re.fullmatch(r"scan_in\[\d+\]", pin):
                raise TraceError(f"{what} comes from port {pin}")
            return ("port", pin), inversion
        kind = self.kind(driver)
        if (kind, pin) not in (("flop", "QN"), ("lockup", "Q")):
            raise TraceError(f"{what} is driven by {plain(driver)} ({self.masters[driver]}) pin {pin}, "
                             "which is not a scan flop or lockup latch output")
        return ("cell", driver), inversion


def trace(layout):
    elements = {inst: layout.kind(inst) for inst in layout.masters
                if family(layout.masters[inst]).startswith(("SDF", "DLL", "DHL"))}
    for inst, kind in elements.items():
        if kind == "flop":
            layout.check_enable(inst)

    # Scan ports
    for chain in range(CHAINS):
        for port, direction in ((f"scan_in[{chain}]", "INPUT"), (f"scan_out[{chain}]", "OUTPUT")):
            if layout.port_direction.get(port) != direction:
                raise TraceError(f"port {port} is missing or not an {direction.lower()}")
            if layout.port_net[port] not in layout.net_pins:
                raise TraceError(f"port {port} is not connected")

    # What feeds each scan input and each scan_out port
    following = {}
    for inst, kind in sorted(elements.items()):
        pin = "SI" if kind == "flop" else "D"
        if (inst, pin) not in layout.pin_net:
            raise TraceError(f"chain breaks at {plain(inst)}: its {pin} pin is not connected")
        source, inversion = layout.scan_source(layout.pin_net[(inst, pin)], f"{pin} of {plain(inst)}")
        following.setdefault(source, []).append((("cell", inst), inversion))
    for chain in range(CHAINS):
        port = f"scan_out[{chain}]"
        source, inversion = layout.scan_source(layout.port_net[port], port)
        following.setdefault(source, []).append((("port", port), inversion))
    for source, targets in following.items():
        if len(targets) > 1:
            names = " and ".join(plain(target[1]) for target, _ in targets)
            raise TraceError(f"{plain(source[1])} feeds the scan inputs of {names}")

    # Chains from scan_in to scan_out
    chains = []
    placed = {}
    for chain in range(CHAINS):
        node = ("port", f"scan_in[{chain}]")
        held = 0
        elements_in_order = []
        while True:
            if node not in following:
                raise TraceError(f"chain {chain} breaks after {plain(node[1])}: "
                                 "its output reaches no scan input and no scan_out port")
            (kind, name), inversion = following[node][0]
            held ^= inversion
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise TraceError(f"chain {chain} from scan_in[{chain}] ends at {name}")
                break
            if name in placed:
                raise TraceError(f"{plain(name)} is reached twice, on chain {placed[name]} and chain {chain}")
            placed[name] = chain
            element_kind = elements[name]
            elements_in_order.append((element_kind, name, held))
            held ^= element_kind == "flop"
            node = ("cell", name)
        chains.append((elements_in_order, held))

    missing = sorted(set(elements) - set(placed))
    if missing:
        raise TraceError(f"{len(missing)} scan flops and latches are on no chain, "
                         f"{', '.join(plain(name) for name in missing[:4])} among them")
    return chains


def describe(layout, chains):
    rows = []
    summaries = []
    for chain, (elements, flush) in enumerate(chains):
        flops = [name for kind, name, _ in elements if kind == "flop"]
        if not flops:
            raise TraceError(f"chain {chain} holds no flop")
        if elements[0][0] != "flop" or elements[-1][0] != "flop":
            raise TraceError(f"chain {chain} begins or ends on a lockup latch")

        # Domains and lockup latches
        chain_rows = [(chain, "-", "scan_in", f"scan_in[{chain}]", "-", "-", 0, flush)]
        segments = []
        latches = []
        position = 0
        for index, (kind, name, load) in enumerate(elements):
            clock = layout.clock(name)
            if kind == "lockup":
                before = layout.clock(elements[index - 1][1])
                after = layout.clock(elements[index + 1][1])
                if elements[index + 1][0] != "flop" or elements[index - 1][0] != "flop":
                    raise TraceError(f"lockup latch {plain(name)} on chain {chain} is not between two flops")
                if clock != before:
                    raise TraceError(f"lockup latch {plain(name)} on chain {chain} is clocked by {clock}, "
                                     f"but the flop before it by {before}")
                clock = f"{before}>{after}"
                latches.append(f"{plain(name)} at {position}")
            else:
                if segments and segments[-1][0] != clock:
                    previous = elements[index - 1]
                    if previous[0] != "lockup":
                        raise TraceError(f"chain {chain} passes from {segments[-1][0]} to {clock} at position "
                                         f"{position} without a lockup latch")
                if not segments or segments[-1][0] != clock:
                    segments.append([clock, position, position])
                segments[-1][2] = position
            chain_rows.append((chain, position, kind, plain(name), layout.masters[name], clock, load, load ^ flush))
            if kind == "flop":
                position += 1
        chain_rows.append((chain, position, "scan_out", f"scan_out[{chain}]", "-", "-", flush, 0))

        parts = [f"{clock} {first}-{last}" for clock, first, last in segments]
        summaries.append(f"# chain {chain}: scan_in[{chain}] to scan_out[{chain}], {position} flops, "
                         f"{', '.join(parts)}, lockup latches {', '.join(latches) or 'none'}, "
                         f"flush inversion {flush}")
        rows.extend(chain_rows)
    return rows, summaries


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    layout_path, description_path = Path(sys.argv[1]), Path(sys.argv[2])
    try:
        layout = Layout(layout_path)
        chains = trace(layout)
        rows, summaries = describe(layout, chains)
    except (TraceError, OSError) as error:
        sys.exit(f"scan chains: {error}")

    # Sequential cells left off the chains, by their top-level instance
    scanned = {row[3] for row in rows if row[2] in ("flop", "lockup")}
    plain_cells = Counter(plain(inst).split(".")[0] for inst, master in layout.masters.items()
                          if re.match(r"(DFF|DHL|DLL|SDF)", family(master)) and plain(inst) not in scanned)

    lines = [f"# Scan chains of ifq, traced from {layout_path.name} by scripts/scan_chains.py",
             "# Sequential cells off the chains: "
             + (", ".join(f"{unit} {count}" for unit, count in sorted(plain_cells.items())) or "none")]
    lines.extend(summaries)
    lines.append("\t".join(("chain", "position", "element", "instance", "cell", "clock",
                            "load_inversion", "unload_inversion")))
    lines.extend("\t".join(str(field) for field in row) for row in rows)
    description_path.parent.mkdir(parents=True, exist_ok=True)
    description_path.write_text("\n".join(lines) + "\n")

    lengths = sorted({row[1] for row in rows if row[2] == "scan_out"})
    flops = sum(1 for row in rows if row[2] == "flop")
    latches = sum(1 for row in rows if row[2] == "lockup")
    print(f"scan chains: {CHAINS} chains of {lengths[0]} to {lengths[-1]} flops, {flops} flops, "
          f"{latches} lockup latches, {sum(plain_cells.values())} sequential cells off the chains")


if __name__ == "__main__":
    main()
