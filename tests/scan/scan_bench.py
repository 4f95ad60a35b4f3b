#!/usr/bin/env python3
"""Scan shift testbench for a netlist of ifq, written from its chain description."""

import argparse
import pathlib
import re
import sys

PERIOD_NS = 10
COLUMNS = ["chain", "position", "element", "instance", "cell", "clock", "load_inversion", "unload_inversion"]


def read_description(path, swaps):
    chains = {}
    outputs = {}
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if not line.startswith("#")]
    if not rows or rows[0] != COLUMNS:
        sys.exit(f"{path}: not a chain description")
    for fields in rows[1:]:
        if len(fields) != len(COLUMNS):
            sys.exit(f"{path}: cannot read the row '{' '.join(fields)}'")
        chain, position, element, instance, _, _, load_inversion, _ = fields
        chain = int(chain)
        if element == "flop":
            chains.setdefault(chain, []).append((int(position), instance, int(load_inversion)))
        elif element == "scan_out":
            if instance != f"scan_out[{chain}]":
                sys.exit(f"{path}: chain {chain} ends at {instance}")
            outputs[chain] = (int(position), int(load_inversion))
        elif element not in ("scan_in", "lockup"):
            sys.exit(f"{path}: unknown element {element} on chain {chain}")
    for chain, flops in chains.items():
        flops.sort()
        if [position for position, _, _ in flops] != list(range(len(flops))):
            sys.exit(f"{path}: chain {chain} has gaps in its positions")
        if chain not in outputs or outputs[chain][0] != len(flops):
            sys.exit(f"{path}: chain {chain} lists {len(flops)} flops against its summary")
        chains[chain] = [(instance, inversion) for _, instance, inversion in flops]
    # A swap exchanges two instances. Each position keeps its inversion.
    for chain, first, second in swaps:
        flops = chains[chain]
        flops[first], flops[second] = (flops[second][0], flops[first][1]), (flops[first][0], flops[second][1])
    if sorted(chains) != list(range(len(chains))):
        sys.exit(f"{path}: chains are not numbered from 0")
    return [chains[chain] for chain in sorted(chains)], [outputs[chain] for chain in sorted(chains)]


def read_swaps(path):
    swaps = []
    if path:
        for line in open(path):
            fields = line.split("#")[0].split()
            if fields:
                chain, first, second = (int(field) for field in fields)
                swaps.append((chain, first, second))
    return swaps


def read_ports(netlist):
    ports = []
    declaration = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;")
    with open(netlist) as handle:
        for line in handle:
            match = declaration.match(line)
            if match:
                direction, high, low, name = match.groups()
                width = int(high) - int(low) + 1 if high else 1
                ports.append((direction, name, width))
            elif line.split()[:1] in (["wire"], ["endmodule"]):
                break
    return ports


class Stream:
    """Bits shifted into one chain, and the cycles at which each load is complete.

    The first load is pseudo-random and differs from chain to chain. Each
    further load puts one bit of its position into every flop, so that over
    all loads a flop in the wrong place shows a wrong value. The first load
    is shifted in once more at the end to push the last one out.
    """

    def __init__(self, chain, inversions, span, codes):
        self.bits = []
        seed = 0xACE1 ^ (chain * 0x9E37 & 0xFFFF) or 1
        for _ in range(span):
            seed = (seed >> 1) ^ (0xB400 if seed & 1 else 0)
            self.bits.append(seed & 1)
        self.loads = [span]
        for code in range(codes):
            block = [0] * span
            for position, inversion in enumerate(inversions):
                block[span - 1 - position] = (position >> code) & 1 ^ inversion
            self.bits.extend(block)
            self.loads.append(len(self.bits))
        self.bits.extend(self.bits[:span])


def write_bench(chains, outputs, ports, out_dir):
    span = max(len(flops) for flops in chains)
    codes = max(1, (span - 1).bit_length())
    streams = [Stream(chain, [inversion for _, inversion in flops], span, codes)
               for chain, flops in enumerate(chains)]
    cycles = len(streams[0].bits)
    flops = [(chain, position, instance, inversion)
             for chain, chain_flops in enumerate(chains)
             for position, (instance, inversion) in enumerate(chain_flops)]

    # Each cycle's scan_in word, and the scan_out word expected before the next edge
    stimulus = []
    expected = []
    compared = []
    for cycle in range(cycles):
        word_in = word_out = mask = 0
        for chain, stream in enumerate(streams):
            word_in |= stream.bits[cycle] << chain
            length, inversion = outputs[chain]
            if cycle >= length:
                word_out |= (stream.bits[cycle - length] ^ inversion) << chain
                mask |= 1 << chain
        stimulus.append(word_in)
        expected.append(word_out)
        compared.append(mask)

    # QN of every flop after each load. The flop at position k holds what
    # was shifted in k + 1 edges before, inverted as the description says,
    # and QN shows the complement of that.
    loads = streams[0].loads
    states = []
    for load in loads:
        bits = []
        for chain, position, _, inversion in flops:
            held = streams[chain].bits[load - 1 - position] ^ inversion
            bits.append(1 - held)
        states.append("".join(str(bit) for bit in reversed(bits)))

    chain_count = len(chains)
    out_dir.mkdir(parents=True, exist_ok=True)
    (out_dir / "stimulus.mem").write_text("".join(f"{word:0{chain_count}b}\n" for word in stimulus))
    (out_dir / "expected.mem").write_text("".join(f"{word:0{chain_count}b}\n" for word in expected))
    (out_dir / "compared.mem").write_text("".join(f"{word:0{chain_count}b}\n" for word in compared))
    (out_dir / "states.mem").write_text("".join(state + "\n" for state in states))

    # Both clocks shift on one waveform, with scan mode and shift enable high
    # and the core and ring out of reset. The TAP stays in reset, and every
    # other input is held low.
    drive = {"clk": "clock", "ring_clk": "clock", "scan_mode": "1'b1", "scan_en": "1'b1",
             "rst_n": "1'b1", "ring_rst_n": "1'b1", "scan_in": "scan_in"}
    lines = []
    add = lines.append
    add("`timescale 1ns/1ps")
    add("module scan_tb;")
    add("")
    add(f"    localparam CHAINS = {chain_count};")
    add(f"    localparam FLOPS = {len(flops)};")
    add(f"    localparam CYCLES = {cycles};")
    add(f"    localparam LOADS = {len(loads)};")
    add("")
    add("    reg clock = 1'b0;")
    add("    reg [CHAINS-1:0] scan_in = 0;")
    add("    wire [CHAINS-1:0] scan_out;")
    connections = []
    for direction, name, width in ports:
        if direction == "output":
            if name != "scan_out":
                add(f"    wire [{width - 1}:0] {name};")
            connections.append(f".{name}({name})")
        else:
            connections.append(f".{name}({drive.get(name, '0')})")
    add("")
    add("    ifq dut (")
    add(",\n".join(f"        {connection}" for connection in connections))
    add("    );")
    add("")
    add("    wire [FLOPS-1:0] state;")
    for index, (_, _, instance, _) in enumerate(flops):
        add(f"    assign state[{index}] = dut.\\{instance} .QN;")
    add("")
    add("    function [8*128-1:0] flop_name(input integer index);")
    add("        case (index)")
    for index, (chain, position, instance, _) in enumerate(flops):
        add(f'            {index}: flop_name = "chain {chain} position {position} {instance}";')
    add('            default: flop_name = "?";')
    add("        endcase")
    add("    endfunction")
    add("")
    add("    reg [CHAINS-1:0] stimulus [0:CYCLES-1];")
    add("    reg [CHAINS-1:0] expected [0:CYCLES-1];")
    add("    reg [CHAINS-1:0] compared [0:CYCLES-1];")
    add("    reg [FLOPS-1:0] states [0:LOADS-1];")
    add("    integer loads [0:LOADS-1];")
    add("    integer cycle;")
    add("    integer load;")
    add("    integer index;")
    add("    integer chain;")
    add("    integer errors;")
    add("")
    add("    initial begin")
    for name in ("stimulus", "expected", "compared", "states"):
        add(f'        $readmemb("{(out_dir / (name + ".mem")).resolve()}", {name});')
    for index, load in enumerate(loads):
        add(f"        loads[{index}] = {load};")
    add("        errors = 0;")
    add("        load = 0;")
    add("        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin")
    add("            scan_in = stimulus[cycle];")
    add(f"            #{PERIOD_NS / 2 - 1};")
    add("            for (chain = 0; chain < CHAINS; chain = chain + 1) begin")
    add("                if (compared[cycle][chain] && scan_out[chain] !== expected[cycle][chain]) begin")
    add("                    errors = errors + 1;")
    add("                    if (errors <= 20)")
    add('                        $display("scan_out[%0d] in cycle %0d: %b, expected %b", chain, cycle, scan_out[chain], expected[cycle][chain]);')
    add("                end")
    add("            end")
    add("            if (load < LOADS && cycle == loads[load]) begin")
    add("                for (index = 0; index < FLOPS; index = index + 1) begin")
    add("                    if (state[index] !== states[load][index]) begin")
    add("                        errors = errors + 1;")
    add("                        if (errors <= 20)")
    add('                            $display("load %0d: %0s holds QN %b, expected %b", load, flop_name(index), state[index], states[load][index]);')
    add("                    end")
    add("                end")
    add("                load = load + 1;")
    add("            end")
    add("            #1 clock = 1'b1;")
    add(f"            #{PERIOD_NS / 2} clock = 1'b0;")
    add("        end")
    add("        if (errors)")
    add('            $error("scan shift: %0d mismatches", errors);')
    add("        else")
    add('            $display("scan shift: %0d chains, %0d flops, %0d cycles, %0d loads checked, no mismatch", CHAINS, FLOPS, CYCLES, LOADS);')
    add("        $finish;")
    add("    end")
    add("")
    add("endmodule")
    (out_dir / "scan_tb.v").write_text("\n".join(lines) + "\n")
    print(f"scan bench: {chain_count} chains of {sorted(set(len(f) for f in chains))} flops, {cycles} cycles, {len(loads)} loads")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("description")
    parser.add_argument("netlist")
    parser.add_argument("out_dir", type=pathlib.Path)
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--swap", help="file of chain, position, position to exchange")
    args = parser.parse_args()

    chains, outputs = read_description(args.description, read_swaps(args.swap))
    ports = read_ports(args.netlist)
    if not any(name == "scan_out" for _, name, _ in ports):
        sys.exit(f"{args.netlist}: no scan_out port")
    args.out_dir.mkdir(parents=True, exist_ok=True)
    write_bench(chains, outputs, ports, args.out_dir)
    sources = [str(pathlib.Path(model).resolve()) for model in args.models]
    sources += [str(pathlib.Path(args.netlist).resolve()), str((args.out_dir / "scan_tb.v").resolve())]
    (args.out_dir / "sources.f").write_text("\n".join(sources) + "\n")


if __name__ == "__main__":
    main()
