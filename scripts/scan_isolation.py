#!/usr/bin/env python3
# ==========================================================================
# scan_isolation.py  Scan inputs reach only scan-select pins
# ==========================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}

# Cells a scan signal may pass through, with their input and output pins
PASS_CELLS = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

def bits(expression):
    """Net names of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [item.strip() for item in expression[1:-1].split(",") if item.strip()]
    return [expression] if expression else []


class Netlist:
    def __init__(self, path, module):
        text = Path(path).read_text()
        start = re.search(rf"^module\s+{module}\b", text, re.M)
        if not start:
            sys.exit(f"scan_isolation: no module {module} in {path}")
        body = text[start.start():text.index("endmodule", start.start())]
        self.name = module
        self.ports = {}
        for direction, high, low, names in PORT.findall(body):
            for name in names.split(","):
                self.ports[name.strip()] = (direction, high, low)
        # net -> [(instance, cell, pin)] for every input pin on it, and
        # instance -> {pin: net} for outputs
        self.loads = defaultdict(list)
        self.outputs = {}
        self.cells = {}
        self.pins = {}
        for cell, instance, connections in INSTANCE.findall(body):
            if cell in KEYWORDS or cell == "module":
                continue
            self.cells[instance] = cell
            pins = {}
            for pin, expression in CONNECTION.findall(connections):
                nets = bits(expression)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = net
            self.pins[instance] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.outputs.setdefault(instance, {})[pin] = net
                else:
                    self.loads[net].append((instance, cell, pin))
        if not self.cells:
            sys.exit(f"scan_isolation: no instances read from {path}")

    def port_bits(self, name):
        if name not in self.ports:
            sys.exit(f"scan_isolation: {self.name} has no port {name}")
        direction, high, low = self.ports[name]
        if high == "":
            return [name]
        return [f"{name}[{index}]" for index in range(int(low), int(high) + 1)]


# --------------------------------------------------------------------------
# Walks
# --------------------------------------------------------------------------

def walk(netlist, start, children):
    """Pins reached from a net through pass cells, each as (instance, cell,
    pin, inverted). Macro instances in children continue into their own
    netlist at the port of the same name."""
    reached = []
    pending = [(start, False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if (net, inverted) in seen:
            continue
        seen.add((net, inverted))
        for instance, cell, pin in netlist.loads.get(net, []):
            if PASS_CELLS.match(cell) and pin == "A":
                output = netlist.outputs.get(instance, {}).get("Y")
                if output is None:
                    reached.append((instance, cell, pin, inverted))
                    continue
                pending.append((output, inverted ^ cell.startswith("INV")))
            elif cell in children:
                inner = children[cell]
                for inner_instance, inner_cell, inner_pin, inner_inverted in walk(inner, pin, {}):
                    reached.append((f"{instance}/{inner_instance}", inner_cell, inner_pin,
                                    inverted ^ inner_inverted))
            else:
                reached.append((instance, cell, pin, inverted))
    return reached


def check(args):
    top = Netlist(args.netlist, args.top)
    children = {}
    for spec in args.block:
        module, path = spec.split("=", 1)
        children[module] = Netlist(path, module)

    # Scan-select pins held by scan_en, without inversion
    selected = set()
    for port in top.port_bits(args.enable):
        for instance, cell, pin, inverted in walk(top, port, children):
            if pin == "SE" and not inverted:
                selected.add(instance)

    print(f"{top.name}: {len(top.cells)} instances; "
          + "; ".join(f"{name}: {len(block.cells)} instances" for name, block in children.items()))
    print(f"{len(selected)} scan-select pins follow {args.enable}")

    failures = 0
    flops = 0
    print(f"{'port':<14} {'SI pins':>8} {'other':>6}")
    for port in top.port_bits(args.scan_in):
        reached = walk(top, port, children)
        scan_pins = [item for item in reached if SCAN_FLOP.match(item[1]) and item[2] == "SI"]
        other = [item for item in reached if item not in scan_pins]
        unselected = [item for item in scan_pins if item[0] not in selected]
        flops += len(scan_pins)
        verdict = "ok"
        if other or unselected or not scan_pins:
            verdict = "FAIL"
            failures += 1
        print(f"{port:<14} {len(scan_pins):>8} {len(other):>6}  {verdict}")
        for instance, cell, pin, inverted in other[:5]:
            print(f"  reaches {instance}/{pin} ({cell})")
        for instance, cell, pin, inverted in unselected[:5]:
            print(f"  {instance}/SE is not driven by {args.enable}")
        if not scan_pins:
            print("  reaches no scan-select flop")

    ports = len(top.port_bits(args.scan_in))
    if failures:
        print(f"SCAN ISOLATION FAIL: {failures} of {ports} scan inputs")
        return 1
    print(f"SCAN ISOLATION PASS: {ports} scan inputs reach only the SI pins of {flops} flops "
          f"whose SE follows {args.enable}")
    return 0


# --------------------------------------------------------------------------
# Bad inputs for the selftest
# --------------------------------------------------------------------------

def mutate(args):
    """Writes a copy of the netlist in which the first scan flop that a scan
    input reaches has D and SI swapped (swap) or SE tied low (unselect)."""
    netlist = Netlist(args.netlist, args.top)
    flops = [item for item in walk(netlist, args.port, {}) if item[2] == "SI"]
    if not flops:
        sys.exit(f"scan_isolation: {args.port} reaches no SI pin")
    target = flops[0][0]
    text = Path(args.netlist).read_text()
    for match in INSTANCE.finditer(text):
        if match.group(2) != target:
            continue
        connections = match.group(3)
        if args.mode == "swap":
            changed = re.sub(r"\.D\s*\(", ".__SI__(", connections)
            changed = re.sub(r"\.SI\s*\(", ".D(", changed)
            changed = changed.replace(".__SI__(", ".SI(")
        else:
            changed = re.sub(r"\.SE\s*\([^()]*\)", ".SE(1'b0)", connections)
        start, end = match.span(3)
        Path(args.out).write_text(text[:start] + changed + text[end:])
        print(f"{args.mode}: {target} in {args.out}")
        return 0
    sys.exit(f"scan_isolation: no instance {target} in {args.netlist}")


def main():
    parser = argparse.ArgumentParser(description="Scan inputs reach only scan-select pins")
    commands = parser.add_subparsers(dest="command", required=True)

    checker = commands.add_parser("check", help="walk every scan input of a netlist")
    checker.add_argument("--netlist", required=True)
    checker.add_argument("--top", required=True)
    checker.add_argument("--block", action="append", default=[], help="MODULE=NETLIST of a hardened block")
    checker.add_argument("--scan-in", default="scan_in")
    checker.add_argument("--enable", default="scan_en")

    breaker = commands.add_parser("mutate", help="break one scan flop in a netlist copy")
    breaker.add_argument("--netlist", required=True)
    breaker.add_argument("--top", required=True)
    breaker.add_argument("--port", required=True, help="scan input bit whose first flop is broken")
    breaker.add_argument("--mode", choices=["swap", "unselect"], required=True)
    breaker.add_argument("--out", required=True)

    args = parser.parse_args()
    return check(args) if args.command == "check" else mutate(args)


if __name__ == "__main__":
    sys.exit(main())
