#!/usr/bin/env python3
"""Scan shift bench and expected chain lengths of one level:
make_bench.py --netlist N.v --top T --chains C.txt [--tile-chains C.txt] --out DIR"""

import argparse
import collections
import pathlib
import re
import sys

EXTRA_CYCLES = 128
SHIFT_HALF_NS = 2.5
CLOCKS = ("clk", "reg_clk")
RESETS = ("rst_n", "reg_rst_n")


def chain_lengths(path):
    lengths = collections.Counter()
    for line in pathlib.Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"{path}: unreadable line '{line}'")
        lengths[int(fields[0])] += 1
    if not lengths:
        sys.exit(f"{path}: no chains")
    return dict(sorted(lengths.items()))


def module_ports(netlist, top):
    ports = {}
    start = re.compile(rf"^module\s+{re.escape(top)}\s*\(")
    inside = False
    with open(netlist) as source:
        for line in source:
            if not inside:
                inside = bool(start.match(line))
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, msb, lsb, name = match.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                ports[name] = (direction, width)
            elif re.match(r"\s*(wire|assign|endmodule)\b", line) or re.match(r"\s*\w+\s+\w+\s*\(", line):
                break
    if not ports:
        sys.exit(f"{netlist}: module {top} not found")
    return ports


# Tile t's chain c is scan bit t * (tile chains) + c, ahead of the top's own
def expected_lengths(args, scan_bits):
    own = chain_lengths(args.chains)
    expected = {}
    if args.tile_chains:
        tile = chain_lengths(args.tile_chains)
        per_tile = len(tile)
        tile_bits = scan_bits - len(own)
        if tile_bits <= 0 or tile_bits % per_tile or sorted(tile) != list(range(per_tile)):
            sys.exit(f"{scan_bits} scan bits do not hold whole tiles of {per_tile} chains beside {len(own)} of the top")
        for bit in range(tile_bits):
            expected[bit] = (f"tile{bit // per_tile}.{bit % per_tile}", tile[bit % per_tile])
    for chain, length in own.items():
        expected[chain] = (f"{args.top}.{chain}", length)
    if sorted(expected) != list(range(scan_bits)):
        missing = sorted(set(range(scan_bits)) - set(expected))
        sys.exit(f"the chain files leave scan bits without a chain: {missing[:10]}")
    return expected


def bench_text(top, ports, scan_bits, cycles):
    connections = []
    for name, (direction, width) in ports.items():
        if name in CLOCKS:
            value = "shift_clk"
        elif name in RESETS:
            value = "1'b1"
        elif name == "scan_en":
            value = "1'b1"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = f"{width}'d0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    for needed in ("scan_in", "scan_out", "scan_en", "clk"):
        if needed not in ports:
            sys.exit(f"{top} has no port {needed}")
    port_list = ",\n".join(connections)
    return f"""// Scan shift of {top}, written by tests/scan_shift/make_bench.py
`timescale 1ns/1ps

module kb_scan_shift_tb;
  localparam int CHAINS = {scan_bits};
  localparam int CYCLES = {cycles};

  logic shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [31:0] state [CHAINS];

  {top} dut (
{port_list}
  );

  initial begin
    forever #({SHIFT_HALF_NS}) shift_clk = ~shift_clk;
  end

  // one xorshift sequence for each scan bit
  initial begin
    for (int c = 0; c < CHAINS; c++)
      state[c] = 32'h9E37_79B9 ^ (32'(c + 1) * 32'h85EB_CA6B);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clk);
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = state[c] ^ (state[c] << 13);
        state[c] = state[c] ^ (state[c] >> 17);
        state[c] = state[c] ^ (state[c] << 5);
      end
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = state[c][0];
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("SHIFT END %0d", CYCLES);
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--tile-chains")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = module_ports(args.netlist, args.top)
    direction, scan_bits = ports.get("scan_in", ("input", 0))
    if ports.get("scan_out", ("", -1))[1] != scan_bits or scan_bits == 0:
        sys.exit(f"{args.top}: scan_in and scan_out differ or are missing")
    expected = expected_lengths(args, scan_bits)
    cycles = max(length for _, length in expected.values()) + EXTRA_CYCLES

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "scan_shift_tb.sv").write_text(bench_text(args.top, ports, scan_bits, cycles))
    with open(out / "expected.txt", "w") as table:
        table.write("# scan bit, chain, length in the chain file\n")
        for bit in sorted(expected):
            name, length = expected[bit]
            table.write(f"{bit} {name} {length}\n")
    print(f"bench: {args.top}, {scan_bits} chains, {cycles} shift cycles, in {out}")


if __name__ == "__main__":
    main()
