#!/usr/bin/env python3
# ==========================================================================
# scan_shift.py  Scan shift bench and chain length check
# ==========================================================================

import argparse
import random
import re
import sys
from collections import Counter
from pathlib import Path

CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
SCAN_BIT = re.compile(r"^scan_in\[(\d+)\]$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}

# Shift cycles beyond the longest expected chain, and the shortest run of
# matching bits that counts as a measured length.
MARGIN = 64
MIN_MATCH = 32


# --------------------------------------------------------------------------
# Cell models
# --------------------------------------------------------------------------

def kit_blocks(kit_dir):
    modules, primitives = {}, {}
    for path in sorted(Path(kit_dir).glob("asap7sc7p5t_*.v")):
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            modules[match.group(1)] = match.group(0)
    return modules, primitives


def used_cells(netlists):
    cells, wired = set(), set()
    for path in netlists:
        text = Path(path).read_text()
        for cell, _ in INSTANCE.findall(text):
            if cell not in KEYWORDS and CELL_NAME.match(cell):
                cells.add(cell)
        wired.update(cell for cell, _ in re.findall(r"^\s*(\w+)\s+(\S+)\s*\(\s*\.", text, re.M))
    return sorted(cells), wired


def write_cells(args):
    modules, primitives = kit_blocks(args.kit)
    cells, wired = used_cells(args.netlist)
    missing = [cell for cell in cells if CELL_NAME.match(cell).group(1) not in modules]
    if any(cell in wired for cell in missing):
        sys.exit(f"scan_shift: no kit model for {', '.join(cell for cell in missing if cell in wired)}")

    lines = ["`timescale 1ns/10ps", ""]
    lines += [primitives[name] + "\n" for name in sorted(primitives)]
    # Tap, fill and decap cells have no pins and get an empty module.
    lines += [f"module {cell};\nendmodule\n" for cell in missing]
    for cell in cells:
        if cell in missing:
            continue
        base = CELL_NAME.match(cell).group(1)
        text = modules[base].replace(f"{base}_ASAP7_75t_R", cell, 1)
        # Flop outputs change 0.1 ns after the clock in this copy. With zero
        # delay, a flop lower in the clock tree than its scan neighbour would
        # take the new value and shorten the chain.
        if base.startswith(("SDF", "DFF")):
            text, count = re.subn(r"^(\s*)buf\s*\((QN?),", r"\1buf #0.1 (\2,", text, flags=re.M)
            if count != 1:
                sys.exit(f"scan_shift: no output buffer found in {cell}")
        lines.append(text + "\n")
    Path(args.out).write_text("\n".join(lines))
    print(f"scan_shift: {len(cells)} cell models in {args.out}")


# --------------------------------------------------------------------------
# Chain reports
# --------------------------------------------------------------------------

def read_chains(spec):
    label, _, rest = spec.partition("=")
    path, _, offset = rest.partition("@")
    offset = int(offset or 0)
    counts = Counter()
    with open(path) as report:
        header = report.readline().rstrip("\n").split("\t")
        if header[:5] != ["chain", "position", "instance", "scan_in", "scan_out"]:
            sys.exit(f"scan_shift: {path} has no chain report header")
        for number, line in enumerate(report, 2):
            fields = line.rstrip("\n").split("\t")
            match = SCAN_BIT.match(fields[3]) if len(fields) >= 5 else None
            if not match:
                sys.exit(f"scan_shift: {path}:{number} cannot be read")
            counts[int(match.group(1))] += 1
    if not counts:
        sys.exit(f"scan_shift: {path} lists no chains")
    return [(f"{label}.{bit}", bit + offset, counts[bit]) for bit in sorted(counts)]


def read_expected(path):
    chains = []
    for line in Path(path).read_text().splitlines()[1:]:
        name, bit, length, polarity = line.split("\t")
        chains.append((name, int(bit), int(length), polarity))
    return chains


# --------------------------------------------------------------------------
# Bench
# --------------------------------------------------------------------------

def module_ports(netlist, top):
    text = Path(netlist).read_text()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        sys.exit(f"scan_shift: module {top} not found in {netlist}")
    end = text.find("endmodule", start.end())
    ports = {}
    for direction, msb, lsb, names in PORT.findall(text[start.end():end]):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def write_bench(args):
    chains = [chain for spec in args.chains for chain in read_chains(spec)]
    bits = [bit for _, bit, _ in chains]
    if len(set(bits)) != len(bits):
        sys.exit("scan_shift: two chain reports claim the same scan port bit")

    ports = module_ports(args.netlist, args.top)
    for name in ("scan_in", "scan_out", "scan_en", "test_mode", "clk"):
        if name not in ports:
            sys.exit(f"scan_shift: {args.top} has no port {name}")
    width = ports["scan_in"][1]
    if max(bits) >= width or ports["scan_out"][1] != width:
        sys.exit(f"scan_shift: chain bits exceed scan_in[{width - 1}:0]")

    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    cycles = max(length for _, _, length in chains) + MARGIN

    # Expected table
    with open(out_dir / "expected.tsv", "w") as table:
        table.write("chain\tbit\tlength\tpolarity\n")
        for name, bit, length in chains:
            polarity = ("inverted" if length % 2 else "true") if args.polarity == "parity" else "any"
            table.write(f"{name}\t{bit}\t{length}\t{polarity}\n")

    # Stimulus
    generator = random.Random(args.seed)
    with open(out_dir / "stimulus.mem", "w") as stimulus:
        for _ in range(cycles):
            stimulus.write(format(generator.getrandbits(width), f"0{width}b") + "\n")

    # Testbench
    clocks = [name for name in ("clk", "pclk") if name in ports]
    held = {"test_mode": "1'b1", "scan_en": "1'b1"}
    connections = []
    for name, (direction, size) in ports.items():
        if name in clocks:
            connections.append(f"    .{name}(shift_clock)")
        elif name == "scan_in":
            connections.append(f"    .scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(f"    .scan_out(scan_out)")
        elif direction == "input":
            value = held.get(name, f"{size}'b0")
            connections.append(f"    .{name}({value})")
        else:
            connections.append(f"    .{name}()")

    port_list = ",\n".join(connections)
    vector = f"[{width - 1}:0]".ljust(8)
    bench = f"""// ==========================================================================
// scan_shift_tb.sv  Scan shift through every chain of {args.top}
// ==========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CYCLES = {cycles};

  logic          shift_clock = 1'b0;
  logic {vector} scan_in = '0;
  wire  {vector} scan_out;
  logic {vector} stimulus [0:CYCLES-1];

  {args.top} dut (
{port_list}
  );

  always #5 shift_clock = ~shift_clock;

  // Resets are held low with the other inputs. The scan flops have no
  // reset, and the functional logic and memories then stay idle.
  initial begin
    $readmemb("stimulus.mem", stimulus);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clock);
      scan_in = stimulus[cycle];
      #1 $display("shift %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("shift done");
    $finish;
  end

endmodule
"""
    (out_dir / "scan_shift_tb.sv").write_text(bench)
    print(f"scan_shift: {len(chains)} chains, {cycles} shift cycles, bench in {out_dir}")


# --------------------------------------------------------------------------
# Broken copy
# --------------------------------------------------------------------------

def write_broken(args):
    instance = None
    with open(args.chains) as report:
        for line in report:
            fields = line.rstrip("\n").split("\t")
            if fields[:2] == [str(args.chain), str(args.position)]:
                instance = fields[2]
    if instance is None:
        sys.exit(f"scan_shift: chain {args.chain} has no position {args.position}")

    name = "\\" + instance.replace("\\[", "[").replace("\\]", "]") + " "
    text = Path(args.netlist).read_text()
    start = text.find(f" {name} (")
    end = text.find(");", start)
    if start < 0:
        sys.exit(f"scan_shift: {instance} not found in {args.netlist}")
    cell, count = re.subn(rf"\.{args.pin}\([^()]*\)", f".{args.pin}(1'b0)", text[start:end])
    if count != 1:
        sys.exit(f"scan_shift: {instance} has no pin {args.pin}")
    Path(args.out).write_text(text[:start] + cell + text[end:])
    print(f"scan_shift: {args.pin} of {instance} tied low in {args.out}")


# --------------------------------------------------------------------------
# Check
# --------------------------------------------------------------------------

def measure(inputs, outputs):
    cycles = len(outputs)
    inverse = inputs.translate(str.maketrans("01", "10"))
    known = False
    for delay in range(cycles - MIN_MATCH + 1):
        window = outputs[delay:]
        if "x" in window or "z" in window:
            continue
        known = True
        if window == inputs[:cycles - delay]:
            return delay, "true"
        if window == inverse[:cycles - delay]:
            return delay, "inverted"
    return None, "broken" if known else "unknown"


def check(args):
    chains = read_expected(args.expected)
    if args.sim_status != 0:
        reason = " (time-out)" if args.sim_status == 124 else ""
        print(f"scan_shift: simulator exit status {args.sim_status}{reason}")
        print("SCAN FAIL")
        return 1

    if not Path(args.log).is_file():
        print(f"scan_shift: no simulation log {args.log}")
        print("SCAN FAIL")
        return 1

    width = max(bit for _, bit, _, _ in chains) + 1
    inputs, outputs, done = [], [], False
    shift_line = re.compile(r"^shift (\d+) ([01xzXZ]+) ([01xzXZ]+)$")
    for line in Path(args.log).read_text(errors="replace").splitlines():
        if line.startswith("shift "):
            if line == "shift done":
                done = True
                continue
            match = shift_line.match(line)
            if (not match or int(match.group(1)) != len(inputs)
                    or len(match.group(2)) < width or len(match.group(3)) != len(match.group(2))):
                print(f"scan_shift: cannot parse log line: {line}")
                print("SCAN FAIL")
                return 1
            inputs.append(match.group(2).lower()[::-1])
            outputs.append(match.group(3).lower()[::-1])
    if not done or not inputs:
        print(f"scan_shift: {args.log} has no complete shift record")
        print("SCAN FAIL")
        return 1

    print(f"{'chain':<16} {'bit':>4} {'expected':>9} {'measured':>9}  {'polarity':<9} result")
    failures = 0
    for name, bit, length, expected_polarity in chains:
        delay, polarity = measure("".join(row[bit] for row in inputs), "".join(row[bit] for row in outputs))
        passed = delay == length and expected_polarity in ("any", polarity)
        failures += not passed
        measured = polarity if delay is None else str(delay)
        polarity = "-" if delay is None else polarity
        print(f"{name:<16} {bit:>4} {length:>9} {measured:>9}  {polarity:<9} {'PASS' if passed else 'FAIL'}")

    print(f"{len(chains)} chains, {len(inputs)} shift cycles, {failures} failing")
    print("SCAN FAIL" if failures else "SCAN PASS")
    return 1 if failures else 0


# --------------------------------------------------------------------------
# Command line
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift bench and chain length check")
    commands = parser.add_subparsers(dest="command", required=True)

    cells = commands.add_parser("cells", help="write the cell models that the netlists use")
    cells.add_argument("--kit", required=True)
    cells.add_argument("--out", required=True)
    cells.add_argument("netlist", nargs="+")

    bench = commands.add_parser("bench", help="write the shift testbench and expected lengths")
    bench.add_argument("--netlist", required=True)
    bench.add_argument("--top", required=True)
    bench.add_argument("--chains", action="append", required=True, metavar="LABEL=REPORT[@OFFSET]")
    bench.add_argument("--polarity", choices=("parity", "any"), default="parity")
    bench.add_argument("--seed", type=int, default=1)
    bench.add_argument("--out-dir", required=True)

    broken = commands.add_parser("break", help="tie one pin of a scan flop low in a netlist copy")
    broken.add_argument("--netlist", required=True)
    broken.add_argument("--chains", required=True)
    broken.add_argument("--chain", type=int, required=True)
    broken.add_argument("--position", type=int, required=True)
    broken.add_argument("--pin", choices=("SI", "CLK"), required=True)
    broken.add_argument("--out", required=True)

    checker = commands.add_parser("check", help="compare the shift log with the expected lengths")
    checker.add_argument("--expected", required=True)
    checker.add_argument("--log", required=True)
    checker.add_argument("--sim-status", type=int, default=0)

    args = parser.parse_args()
    if args.command == "cells":
        write_cells(args)
    elif args.command == "bench":
        write_bench(args)
    elif args.command == "break":
        write_broken(args)
    else:
        sys.exit(check(args))


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        sys.exit(f"scan_shift: {error}")
