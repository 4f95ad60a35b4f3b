#!/usr/bin/env python3
"""Exhaustive check of ifq_rvc_expand against a table-driven RV64GC decoder."""

import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
RESULT_FILE = "rvc_results.txt"

TESTBENCH = """\
module rvc_check_tb;
    reg [15:0] parcel;
    wire [31:0] inst;
    wire illegal;
    integer value;
    integer out;

    ifq_rvc_expand dut (
        .parcel  (parcel),
        .inst    (inst),
        .illegal (illegal)
    );

    initial begin
        out = $fopen("%s", "w");
        for (value = 0; value < 65536; value = value + 1) begin
            parcel = value[15:0];
            #1;
            $fdisplay(out, "%%h %%h %%b", parcel, inst, illegal);
        end
        $fclose(out);
        $finish;
    end
endmodule
""" % RESULT_FILE


# Field extraction

def bits(value, hi, lo):
    return (value >> lo) & ((1 << (hi - lo + 1)) - 1)


def scatter(parcel, hi, lo, layout):
    """Gather an immediate whose bits sit at parcel[hi:lo] in the order that
    the compressed chapter writes them, for example "5:4|9:6|2|3"."""
    result = 0
    position = hi
    for part in layout.split("|"):
        if ":" in part:
            top, bottom = (int(x) for x in part.split(":"))
        else:
            top = bottom = int(part)
        for imm_bit in range(top, bottom - 1, -1):
            result |= ((parcel >> position) & 1) << imm_bit
            position -= 1
    assert position == lo - 1, layout
    return result


def sign(value, width):
    return value - (1 << width) if value >> (width - 1) else value


# Immediate layouts, as printed in the instruction format tables

def imm(parcel, *fields, signed_width=None):
    value = 0
    for hi, lo, layout in fields:
        value |= scatter(parcel, hi, lo, layout)
    return sign(value, signed_width) if signed_width else value


def ci_imm(p):
    return imm(p, (12, 12, "5"), (6, 2, "4:0"), signed_width=6)


def shamt(p):
    return imm(p, (12, 12, "5"), (6, 2, "4:0"))


def rd_full(p):
    return bits(p, 11, 7)


def rs2_full(p):
    return bits(p, 6, 2)


def rd_prime(p):
    return 8 + bits(p, 4, 2)


def rs1_prime(p):
    return 8 + bits(p, 9, 7)


# 32-bit encoders

def encode_r(funct7, rs2, rs1, funct3, rd, opcode):
    return (funct7 << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def encode_i(immediate, rs1, funct3, rd, opcode):
    return ((immediate & 0xFFF) << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def encode_s(immediate, rs2, rs1, funct3, opcode):
    immediate &= 0xFFF
    return ((immediate >> 5) << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | ((immediate & 0x1F) << 7) | opcode


def encode_b(offset, rs2, rs1, funct3):
    offset &= 0x1FFF
    return (bits(offset, 12, 12) << 31) | (bits(offset, 10, 5) << 25) | (rs2 << 20) | (rs1 << 15) \
        | (funct3 << 12) | (bits(offset, 4, 1) << 8) | (bits(offset, 11, 11) << 7) | 0x63


def encode_u(immediate, rd, opcode):
    return ((immediate & 0xFFFFF) << 12) | (rd << 7) | opcode


def encode_j(offset, rd):
    offset &= 0x1FFFFF
    return (bits(offset, 20, 20) << 31) | (bits(offset, 10, 1) << 21) | (bits(offset, 11, 11) << 20) \
        | (bits(offset, 19, 12) << 12) | (rd << 7) | 0x6F


LOAD, LOAD_FP, OP_IMM, OP_IMM_32, STORE, STORE_FP, OP, LUI, OP_32, JALR, SYSTEM = (
    0x03, 0x07, 0x13, 0x1B, 0x23, 0x27, 0x33, 0x37, 0x3B, 0x67, 0x73)


# Compressed opcode table
#
# Each row: mnemonic, bit pattern (bit 15 first), extra match condition,
# reserved condition, expansion. Exactly one row must match every parcel
# whose bits [1:0] are not 11.

def always(p):
    return True


def never(p):
    return False


def addi4spn_imm(p):
    return imm(p, (12, 5, "5:4|9:6|2|3"))


def word_offset(p):
    return imm(p, (12, 10, "5:3"), (6, 5, "2|6"))


def double_offset(p):
    return imm(p, (12, 10, "5:3"), (6, 5, "7:6"))


def addi16sp_imm(p):
    return imm(p, (12, 12, "9"), (6, 2, "4|6|8:7|5"), signed_width=10)


def lui_imm(p):
    return imm(p, (12, 12, "17"), (6, 2, "16:12"), signed_width=18) >> 12


def jump_offset(p):
    return imm(p, (12, 2, "11|4|9:8|10|6|7|3:1|5"), signed_width=12)


def branch_offset(p):
    return imm(p, (12, 10, "8|4:3"), (6, 2, "7:6|2:1|5"), signed_width=9)


def lwsp_offset(p):
    return imm(p, (12, 12, "5"), (6, 2, "4:2|7:6"))


def ldsp_offset(p):
    return imm(p, (12, 12, "5"), (6, 2, "4:3|8:6"))


def swsp_offset(p):
    return imm(p, (12, 7, "5:2|7:6"))


def sdsp_offset(p):
    return imm(p, (12, 7, "5:3|8:6"))


TABLE = [
    # Quadrant 0
    ("c.addi4spn", "000-----------00", always, lambda p: addi4spn_imm(p) == 0,
     lambda p: encode_i(addi4spn_imm(p), 2, 0, rd_prime(p), OP_IMM)),
    ("c.fld", "001-----------00", always, never,
     lambda p: encode_i(double_offset(p), rs1_prime(p), 3, rd_prime(p), LOAD_FP)),
    ("c.lw", "010-----------00", always, never,
     lambda p: encode_i(word_offset(p), rs1_prime(p), 2, rd_prime(p), LOAD)),
    ("c.ld", "011-----------00", always, never,
     lambda p: encode_i(double_offset(p), rs1_prime(p), 3, rd_prime(p), LOAD)),
    ("reserved", "100-----------00", always, always, None),
    ("c.fsd", "101-----------00", always, never,
     lambda p: encode_s(double_offset(p), rd_prime(p), rs1_prime(p), 3, STORE_FP)),
    ("c.sw", "110-----------00", always, never,
     lambda p: encode_s(word_offset(p), rd_prime(p), rs1_prime(p), 2, STORE)),
    ("c.sd", "111-----------00", always, never,
     lambda p: encode_s(double_offset(p), rd_prime(p), rs1_prime(p), 3, STORE)),

    # Quadrant 1
    ("c.addi", "000-----------01", always, never,
     lambda p: encode_i(ci_imm(p), rd_full(p), 0, rd_full(p), OP_IMM)),
    ("c.addiw", "001-----------01", always, lambda p: rd_full(p) == 0,
     lambda p: encode_i(ci_imm(p), rd_full(p), 0, rd_full(p), OP_IMM_32)),
    ("c.li", "010-----------01", always, never,
     lambda p: encode_i(ci_imm(p), 0, 0, rd_full(p), OP_IMM)),
    ("c.addi16sp", "011-00010-----01", always, lambda p: addi16sp_imm(p) == 0,
     lambda p: encode_i(addi16sp_imm(p), 2, 0, 2, OP_IMM)),
    ("c.lui", "011-----------01", lambda p: rd_full(p) != 2, lambda p: lui_imm(p) == 0,
     lambda p: encode_u(lui_imm(p), rd_full(p), LUI)),
    ("c.srli", "100-00--------01", always, never,
     lambda p: encode_i(shamt(p), rs1_prime(p), 5, rs1_prime(p), OP_IMM)),
    ("c.srai", "100-01--------01", always, never,
     lambda p: encode_i(0x400 | shamt(p), rs1_prime(p), 5, rs1_prime(p), OP_IMM)),
    ("c.andi", "100-10--------01", always, never,
     lambda p: encode_i(ci_imm(p), rs1_prime(p), 7, rs1_prime(p), OP_IMM)),
    ("c.sub", "100011---00---01", always, never,
     lambda p: encode_r(0x20, rd_prime(p), rs1_prime(p), 0, rs1_prime(p), OP)),
    ("c.xor", "100011---01---01", always, never,
     lambda p: encode_r(0, rd_prime(p), rs1_prime(p), 4, rs1_prime(p), OP)),
    ("c.or", "100011---10---01", always, never,
     lambda p: encode_r(0, rd_prime(p), rs1_prime(p), 6, rs1_prime(p), OP)),
    ("c.and", "100011---11---01", always, never,
     lambda p: encode_r(0, rd_prime(p), rs1_prime(p), 7, rs1_prime(p), OP)),
    ("c.subw", "100111---00---01", always, never,
     lambda p: encode_r(0x20, rd_prime(p), rs1_prime(p), 0, rs1_prime(p), OP_32)),
    ("c.addw", "100111---01---01", always, never,
     lambda p: encode_r(0, rd_prime(p), rs1_prime(p), 0, rs1_prime(p), OP_32)),
    ("reserved", "100111---1----01", always, always, None),
    ("c.j", "101-----------01", always, never,
     lambda p: encode_j(jump_offset(p), 0)),
    ("c.beqz", "110-----------01", always, never,
     lambda p: encode_b(branch_offset(p), 0, rs1_prime(p), 0)),
    ("c.bnez", "111-----------01", always, never,
     lambda p: encode_b(branch_offset(p), 0, rs1_prime(p), 1)),

    # Quadrant 2
    ("c.slli", "000-----------10", always, never,
     lambda p: encode_i(shamt(p), rd_full(p), 1, rd_full(p), OP_IMM)),
    ("c.fldsp", "001-----------10", always, never,
     lambda p: encode_i(ldsp_offset(p), 2, 3, rd_full(p), LOAD_FP)),
    ("c.lwsp", "010-----------10", always, lambda p: rd_full(p) == 0,
     lambda p: encode_i(lwsp_offset(p), 2, 2, rd_full(p), LOAD)),
    ("c.ldsp", "011-----------10", always, lambda p: rd_full(p) == 0,
     lambda p: encode_i(ldsp_offset(p), 2, 3, rd_full(p), LOAD)),
    ("c.jr", "1000-----0000010", always, lambda p: rd_full(p) == 0,
     lambda p: encode_i(0, rd_full(p), 0, 0, JALR)),
    ("c.mv", "1000----------10", lambda p: rs2_full(p) != 0, never,
     lambda p: encode_r(0, rs2_full(p), 0, 0, rd_full(p), OP)),
    ("c.ebreak", "1001000000000010", always, never,
     lambda p: encode_i(1, 0, 0, 0, SYSTEM)),
    ("c.jalr", "1001-----0000010", lambda p: rd_full(p) != 0, never,
     lambda p: encode_i(0, rd_full(p), 0, 1, JALR)),
    ("c.add", "1001----------10", lambda p: rs2_full(p) != 0, never,
     lambda p: encode_r(0, rs2_full(p), rd_full(p), 0, rd_full(p), OP)),
    ("c.fsdsp", "101-----------10", always, never,
     lambda p: encode_s(sdsp_offset(p), rs2_full(p), 2, 3, STORE_FP)),
    ("c.swsp", "110-----------10", always, never,
     lambda p: encode_s(swsp_offset(p), rs2_full(p), 2, 2, STORE)),
    ("c.sdsp", "111-----------10", always, never,
     lambda p: encode_s(sdsp_offset(p), rs2_full(p), 2, 3, STORE)),
]


def compile_pattern(pattern):
    assert len(pattern) == 16, pattern
    mask = int("".join("0" if c == "-" else "1" for c in pattern), 2)
    value = int(pattern.replace("-", "0"), 2)
    return mask, value


ROWS = [(name, *compile_pattern(pattern), when, reserved, expand)
        for name, pattern, when, reserved, expand in TABLE]


def reference(parcel):
    """Return (mnemonic, inst, illegal) for one parcel."""
    if parcel & 3 == 3:
        return "32-bit", parcel, 0
    hits = [row for row in ROWS if parcel & row[1] == row[2] and row[3](parcel)]
    if len(hits) != 1:
        raise AssertionError("parcel %04x matches %s" % (parcel, [row[0] for row in hits] or "no row"))
    name, _, _, _, reserved, expand = hits[0]
    if reserved(parcel):
        return name, parcel, 1
    return name, expand(parcel), 0


# Expansions worked by hand, to check the table itself

SPOT_CHECKS = {
    0x0000: (0x00000000, 1),  # all-zero parcel
    0x0001: (0x00000013, 0),  # c.nop
    0x4501: (0x00000513, 0),  # c.li a0, 0
    0x1141: (0xFF010113, 0),  # c.addi16sp -16
    0x8082: (0x00008067, 0),  # c.jr ra (ret)
    0x9002: (0x00100073, 0),  # c.ebreak
    0x852A: (0x00A00533, 0),  # c.mv a0, a0
    0xE406: (0x00113423, 0),  # c.sdsp ra, 8(sp)
    0x60A2: (0x00813083, 0),  # c.ldsp ra, 8(sp)
    0x6505: (0x00001537, 0),  # c.lui a0, 1
    0x8000: (0x8000, 1),      # quadrant 0 funct3 100
    0x9C41: (0x9C41, 1),      # quadrant 1 reserved arithmetic
    0x6101: (0x6101, 1),      # c.addi16sp 0
    0x4002: (0x4002, 1),      # c.lwsp x0
    0x8002: (0x8002, 1),      # c.jr x0
    0x2001: (0x2001, 1),      # c.addiw x0
    0xA001: (0x0000006F, 0),  # c.j 0
    0xC101: (0x00050063, 0),  # c.beqz a0, 0
}


def check_table():
    faults = []
    for parcel, expected in SPOT_CHECKS.items():
        got = reference(parcel)[1:]
        if got != expected:
            faults.append("table: %04x gives %08x %d, expected %08x %d" % ((parcel,) + got + expected))
    return faults


# Simulation

def simulator_command(args, testbench, rtl):
    if args.sim_command:
        sources = "%s %s" % (shlex.quote(str(testbench)), shlex.quote(str(rtl)))
        return [args.sim_command.format(sources=sources, top="rvc_check_tb")]
    if args.simulator == "icarus":
        return ["iverilog -g2005 -Wall -o rvc_check.vvp %s %s" % (testbench, rtl),
                "vvp -n rvc_check.vvp"]
    return ["verilator --binary -Wall -Wno-DECLFILENAME --top-module rvc_check_tb -Mdir obj %s %s" % (testbench, rtl),
            "obj/Vrvc_check_tb"]


def simulate(args):
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    testbench = build / "rvc_check_tb.v"
    testbench.write_text(TESTBENCH)
    results = build / RESULT_FILE
    if results.exists():
        results.unlink()
    for command in simulator_command(args, testbench, Path(args.rtl).resolve()):
        run = subprocess.run(command, shell=True, cwd=build, capture_output=True, text=True)
        if run.returncode != 0:
            sys.stdout.write(run.stdout + run.stderr)
            raise SystemExit("simulation failed: %s" % command)
    if not results.exists():
        raise SystemExit("simulation wrote no %s" % results)
    return results.read_text().splitlines()


def compare(lines):
    faults = []
    seen = set()
    passed = 0
    for line in lines:
        fields = line.split()
        try:
            parcel, inst, illegal = int(fields[0], 16), int(fields[1], 16), int(fields[2], 2)
        except (IndexError, ValueError):
            faults.append("unparsed line: %r" % line)
            continue
        seen.add(parcel)
        name, expected_inst, expected_illegal = reference(parcel)
        if parcel & 3 == 3:
            # Uncompressed parcels are don't-care except for the flag.
            if illegal != 0:
                faults.append("%04x (32-bit): illegal asserted" % parcel)
            else:
                passed += 1
            continue
        if (inst, illegal) != (expected_inst, expected_illegal):
            faults.append("%04x (%s): got %08x %d, expected %08x %d"
                          % (parcel, name, inst, illegal, expected_inst, expected_illegal))
        else:
            passed += 1
    missing = 65536 - len(seen)
    if missing:
        faults.append("%d parcels missing from the simulation" % missing)
    return passed, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=str(REPO / "rtl" / "ifq_rvc_expand.v"))
    parser.add_argument("--build", default=str(REPO / "build" / "rvc_check"))
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--sim-command", default=os.environ.get("RVC_SIM_COMMAND"),
                        help="shell command that compiles and runs {sources} with top {top}")
    args = parser.parse_args()

    faults = check_table()
    passed, simulation_faults = compare(simulate(args))
    faults += simulation_faults

    for fault in faults[:40]:
        print(fault)
    if len(faults) > 40:
        print("... %d more" % (len(faults) - 40))
    print("rvc: %d passed, %d failed" % (passed, len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
