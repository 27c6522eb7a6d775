#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_chains.py   Trace scan chains and write the shift bench includes
# ---------------------------------------------------------------------------
"""Traces the scan chains of a stitched netlist for the shift testbench.

A chain may pass through buffers, inverters, lockup latches and module
ports, and nothing else. The clock of a chain is traced from its flops'
clock pins through buffers, inverters, clock gates and module ports to a
clock input of the top, and every flop of a chain must reach the same one.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from gate_netlist import NetlistError, is_constant, read_netlists

# ===========================================================================
# Cells that may stand in a chain
# ===========================================================================
# ASAP7 scan flops (SDFH, SDFL) have an inverting output QN only.

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER    = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
INVERTER  = re.compile(r"^INVx\w+_ASAP7_75t_(R|L|SL)$")
LATCH     = re.compile(r"^(DLL|DHL)x\d+_ASAP7_75t_(R|L|SL)$")
FLOP      = re.compile(r"^(DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_(R|L|SL)$")

# Output pins of the kit's cells, used to name what drives a net
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def chain_stage(cell):
    """(input pin, output pins, inverting) of a chain element, else None."""
    if SCAN_FLOP.match(cell):
        return "SI", ("QN",), True
    if BUFFER.match(cell):
        return "A", ("Y",), False
    if INVERTER.match(cell):
        return "A", ("Y",), True
    if LATCH.match(cell):
        return "D", ("Q",), False
    return None


class ChainError(Exception):
    pass


# ===========================================================================
# Connectivity
# ===========================================================================

class Connections:
    """Per module: which instance pins touch each net bit."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.tables = {}

    def table(self, module):
        if module.name not in self.tables:
            touching = {}
            for instance in module.instances:
                for pin, bits in instance.pins.items():
                    width = len(bits)
                    for position, bit in enumerate(bits):
                        pin_bit = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                        touching.setdefault(module.alias(bit), []).append((instance, pin, pin_bit, position))
            ports = {}
            for port in module.ports:
                for bit in module.bits(port):
                    ports.setdefault(module.alias(bit), []).append(bit)
            self.tables[module.name] = (touching, ports)
        return self.tables[module.name]


def port_bit_of(child, pin, position, width):
    bits = child.bits(pin)
    if len(bits) != width:
        raise ChainError(f"{child.name}.{pin} has {len(bits)} bits, the instance connects {width}")
    return bits[position]


def chain_bits(module, port):
    """Bits of a scan port by chain number, bit 0 first."""
    bits = module.bits(port)
    msb, lsb = module.ranges.get(port, (0, 0))
    return bits if lsb > msb else bits[::-1]


def join(path, name):
    return f"{path}/{name}" if path else name


# ===========================================================================
# Driver of a net bit
# ===========================================================================

def find_driver(netlist, connections, scope, bit, visited, prefix=""):
    """Follows a net bit through module ports to what drives it.

    scope, the modules entered with their path and the instance entered, is
    updated in place. Returns (kind, item, label): "constant" with the
    constant, "port" with an input bit of the top, "cell" with the instance,
    its output pin and its path, or "none".
    """
    while True:
        module, path, _ = scope[-1]
        net = module.alias(bit)
        label = join(path, bit)
        if is_constant(net):
            return "constant", net, label
        touching, ports = connections.table(module)

        # Module input ports on this net
        inputs = [port for port in ports.get(net, [])
                  if module.directions.get(port.split("[")[0]) in ("input", "inout")]

        drivers = []
        for instance, pin, pin_bit, position in touching.get(net, []):
            child = netlist.modules.get(instance.cell)
            if child is not None:
                if child.directions.get(pin) == "output":
                    drivers.append((instance, pin, pin_bit, position, child))
            elif pin in OUTPUT_PINS or "out" in pin.lower():
                drivers.append((instance, pin, pin_bit, position, None))

        if len(drivers) + len(inputs) > 1:
            names = [join(path, f"{i.name}/{p}") for i, _, p, _, _ in drivers] + [join(path, p) for p in inputs]
            raise ChainError(f"{prefix}{label} has several drivers: {', '.join(names)}")

        if inputs:
            port_bit = inputs[0]
            if len(scope) == 1:
                return "port", port_bit, label

            # leave the module through its port
            _, _, instance = scope.pop()
            port_name = port_bit.split("[")[0]
            connected = instance.pins.get(port_name, [])
            position = module.bits(port_name).index(port_bit)
            if position >= len(connected):
                raise ChainError(f"{prefix}{join(path, port_bit)} is not connected outside")
            bit = connected[position]
            continue

        if not drivers:
            return "none", None, label

        instance, pin, pin_bit, position, child = drivers[0]
        instance_path = join(path, instance.name)
        if instance_path in visited:
            raise ChainError(f"{prefix}loop through {instance_path}")
        visited.add(instance_path)

        if child is None:
            return "cell", (instance, pin, instance_path), label

        # enter the module through its output port
        width = len(instance.pins[pin])
        scope.append((child, instance_path, instance))
        bit = port_bit_of(child, pin, position, width)


# ===========================================================================
# Backward trace of one chain
# ===========================================================================

def trace_chain(netlist, connections, top, scan_in, scan_out, index, flop_scopes=None):
    """Scan flops of chain index from scan_in to scan_out, and inverting stages.

    flop_scopes, where given, takes each flop's modules and instance.
    """
    scan_in_bits = chain_bits(top, scan_in)
    prefix = f"chain {index}: "

    # modules entered so far, with their path and the instance entered
    scope = [(top, "", None)]
    bit = chain_bits(top, scan_out)[index]
    flops = []
    inversions = 0
    visited = set()
    where = f"{scan_out}[{index}]"

    while True:
        kind, item, label = find_driver(netlist, connections, scope, bit, visited, prefix)
        if kind == "constant":
            raise ChainError(f"{prefix}{where} is tied to {item}")
        if kind == "none":
            raise ChainError(f"{prefix}{label} has no driver (chain cut after {where})")
        if kind == "port":
            if item in scan_in_bits:
                source = scan_in_bits.index(item)
                if source != index:
                    raise ChainError(f"{prefix}{scan_out}[{index}] leads back to "
                                     f"{scan_in}[{source}], not to {scan_in}[{index}]")
                break
            raise ChainError(f"{prefix}{where} leads back to input port {item}")

        instance, pin, instance_path = item
        stage = chain_stage(instance.cell)
        if instance.cell.startswith("TIE"):
            raise ChainError(f"{prefix}{where} is tied by {instance.cell} {instance_path}")
        if stage is None or pin not in stage[1]:
            raise ChainError(f"{prefix}{label} is driven by {instance.cell} {instance_path} "
                             f"pin {pin}, which is no chain element")
        input_pin, _, inverting = stage
        if SCAN_FLOP.match(instance.cell):
            flops.append(instance_path)
            if flop_scopes is not None:
                flop_scopes[instance_path] = (list(scope), instance)
        if inverting:
            inversions += 1
        connected = instance.pins.get(input_pin, [])
        if len(connected) != 1:
            raise ChainError(f"{prefix}{instance_path} pin {input_pin} is not connected")
        bit = connected[0]
        where = f"{instance_path}/{input_pin}"

    flops.reverse()
    return flops, inversions


# ===========================================================================
# Clock of a scan flop
# ===========================================================================
# A clock path may pass through buffers, inverters, clock gates (GCLK back
# to CLK) and module ports, and ends at a clock input of the top.

CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")


def clock_stage(cell):
    """(input pin, output pin, inverting) of a clock path cell, else None."""
    if BUFFER.match(cell):
        return "A", "Y", False
    if INVERTER.match(cell):
        return "A", "Y", True
    if CLOCK_GATE.match(cell):
        return "CLK", "GCLK", False
    return None


class ClockTracer:
    """Clock input of the top behind a flop's clock pin."""

    def __init__(self, netlist, connections, clocks):
        self.netlist = netlist
        self.connections = connections
        self.clocks = clocks
        self.known = {}

    def trace(self, scope, instance, pin="CLK"):
        """(clock input, inverters on the way) of a pin; ChainError if none."""
        connected = instance.pins.get(pin, [])
        if len(connected) != 1:
            raise ChainError(f"pin {pin} is not connected")
        module, path, _ = scope[-1]
        key = (path, module.alias(connected[0]))
        if key not in self.known:
            try:
                self.known[key] = self.walk(list(scope), connected[0])
            except ChainError as error:
                self.known[key] = error
        result = self.known[key]
        if isinstance(result, ChainError):
            raise result
        return result

    def walk(self, scope, bit):
        inversions = 0
        visited = set()
        where = join(scope[-1][1], bit)
        while True:
            kind, item, label = find_driver(self.netlist, self.connections, scope, bit, visited)
            if kind == "constant":
                raise ChainError(f"{where} is tied to {item}")
            if kind == "none":
                raise ChainError(f"{label} has no driver")
            if kind == "port":
                if item not in self.clocks:
                    raise ChainError(f"{label} comes from input {item}, which is no clock input "
                                     f"({', '.join(self.clocks) or 'none'})")
                return item, inversions
            instance, pin, instance_path = item
            stage = clock_stage(instance.cell)
            if stage is None or pin != stage[1]:
                raise ChainError(f"{label} is driven by {instance.cell} {instance_path} pin {pin}, "
                                 f"which is no buffer, inverter or clock gate")
            input_pin, _, inverting = stage
            inversions += inverting
            connected = instance.pins.get(input_pin, [])
            if len(connected) != 1:
                raise ChainError(f"{instance_path} pin {input_pin} is not connected")
            bit = connected[0]
            where = f"{instance_path}/{input_pin}"


# ===========================================================================
# Scan flops of the whole hierarchy
# ===========================================================================

def all_flops(netlist, module, path=""):
    scan = []
    plain = []
    for instance in module.instances:
        instance_path = join(path, instance.name)
        child = netlist.modules.get(instance.cell)
        if child is not None:
            child_scan, child_plain = all_flops(netlist, child, instance_path)
            scan.extend(child_scan)
            plain.extend(child_plain)
        elif SCAN_FLOP.match(instance.cell):
            scan.append(instance_path)
        elif FLOP.match(instance.cell):
            plain.append(f"{instance_path} ({instance.cell})")
    return scan, plain


# ===========================================================================
# Bench includes
# ===========================================================================

def write_chain_table(path, top, chains, sources, clocks, chain_clocks):
    lengths = ", ".join(str(len(flops)) for flops, _ in chains)
    inverts = ", ".join("1'b1" if inversions % 2 else "1'b0" for _, inversions in chains)
    names = ", ".join(f'"{clock}"' for clock in clocks)
    owners = ", ".join(str(clocks.index(clock)) for clock in chain_clocks)
    text = [f"// Scan chains of {top.name}, traced from {', '.join(sources)}",
            f"localparam int CHAINS = {len(chains)};",
            f"localparam int CHAIN_FLOPS [CHAINS] = '{{{lengths}}};",
            f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{inverts}}};",
            f"localparam int CLOCKS = {len(clocks)};",
            f"localparam string CLOCK_NAMES [CLOCKS] = '{{{names}}};",
            f"localparam int CHAIN_CLOCK [CHAINS] = '{{{owners}}};",
            ""]
    path.write_text("\n".join(text))


def write_instance(path, top, clocks, scan_in, scan_out, enables):
    lines = [f"// Instance of {top.name} in shift mode", f"{top.name} u_dut ("]
    connections = []
    width = max(len(port) for port in top.ports)
    for port in top.ports:
        direction = top.directions.get(port)
        if port == scan_in:
            source = "scan_in"
        elif port == scan_out:
            source = "scan_out"
        elif port in enables:
            source = "scan_enable"
        elif direction == "output":
            source = ""
        elif port in clocks:
            source = f"shift_clock[{clocks.index(port)}]"
        else:
            source = "'0"
        connections.append(f"  .{port:<{width}} ({source})")
    lines.append(",\n".join(connections))
    lines.append(");")
    lines.append("")
    path.write_text("\n".join(lines))


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlists", nargs="+", help="gate-level Verilog files, the top and its partitions")
    parser.add_argument("--top", help="top module (default: the one module that nothing instantiates)")
    parser.add_argument("--out", required=True, help="folder for scan_shift_chains.svh and scan_shift_dut.svh")
    parser.add_argument("--nonscan", help="file of 'instance,reason' lines: flops that may stay off the chains")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en,scan_mode",
                        help="inputs held at 1 during shift, comma separated")
    parser.add_argument("--clocks", default=r"(^|_)(clk|clock)$",
                        help="regular expression of the clock inputs")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    chain_file = out / "scan_shift_chains.svh"
    instance_file = out / "scan_shift_dut.svh"
    for stale in (chain_file, instance_file):
        stale.unlink(missing_ok=True)

    try:
        netlist = read_netlists(args.netlists)
        top = netlist.pick_top(args.top)
    except NetlistError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    for port, direction in ((args.scan_in, "input"), (args.scan_out, "output")):
        if top.directions.get(port) != direction:
            print(f"error: {top.name} has no {direction} port {port}", file=sys.stderr)
            return 1
    count = len(chain_bits(top, args.scan_out))
    if len(chain_bits(top, args.scan_in)) != count:
        print(f"error: {args.scan_in} and {args.scan_out} differ in width", file=sys.stderr)
        return 1

    connections = Connections(netlist)
    chains = []
    faults = []
    flop_scopes = {}
    for index in range(count):
        try:
            chains.append(trace_chain(netlist, connections, top, args.scan_in, args.scan_out, index, flop_scopes))
        except ChainError as error:
            faults.append(str(error))
            chains.append(None)

    # Clock of each chain, from its flops' clock pins
    clock_pattern = re.compile(args.clocks)
    clocks = [port for port in top.ports
              if top.directions.get(port) == "input" and clock_pattern.search(port)]
    tracer = ClockTracer(netlist, connections, clocks)
    chain_clocks = []
    falling = {}
    for index, chain in enumerate(chains):
        if chain is None:
            chain_clocks.append(None)
            continue
        flop_clocks = {}
        untraced = []
        for flop in chain[0]:
            try:
                clock, inversions = tracer.trace(*flop_scopes[flop])
            except ChainError as error:
                untraced.append(f"chain {index}: clock of {flop} not traced: {error}")
                continue
            flop_clocks[flop] = clock
            falling[index] = falling.get(index, 0) + inversions % 2
        faults.extend(untraced[:4])
        if len(untraced) > 4:
            faults.append(f"chain {index}: clocks of {len(untraced) - 4} more flops not traced")
        tally = Counter(flop_clocks.values())
        if not tally:
            chain_clocks.append(None)
            continue
        chain_clock, held = tally.most_common(1)[0]
        chain_clocks.append(chain_clock)
        strays = [(flop, clock) for flop, clock in flop_clocks.items() if clock != chain_clock]
        for flop, clock in strays[:4]:
            faults.append(f"chain {index}: clock mismatch, {flop} is on {clock}, "
                          f"{held} other flops of the chain on {chain_clock}")
        if len(strays) > 4:
            faults.append(f"chain {index}: clock mismatch, {len(strays) - 4} more flops not on {chain_clock}")

    # Every scan flop on exactly one chain
    scan_flops, plain_flops = all_flops(netlist, top)
    owner = {}
    for index, chain in enumerate(chains):
        if chain is None:
            continue
        for flop in chain[0]:
            if flop in owner:
                faults.append(f"{flop} is on chain {owner[flop]} and chain {index}")
            owner[flop] = index
    unreached = [flop for flop in scan_flops if flop not in owner]
    if unreached and None not in chains:
        shown = ", ".join(unreached[:8]) + (" ..." if len(unreached) > 8 else "")
        faults.append(f"{len(unreached)} scan flops are on no chain: {shown}")

    # Flops listed as allowed off the chains, matched by name at any level
    listed = {}
    if args.nonscan:
        for line in Path(args.nonscan).read_text().splitlines():
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            name, _, reason = line.partition(",")
            if not reason.strip():
                faults.append(f"{args.nonscan}: {name.strip()} has no reason")
            listed[name.strip()] = reason.strip()
        for name in listed:
            found = [flop for flop in plain_flops
                     if flop.split()[0] == name or flop.split()[0].endswith("/" + name)]
            if not found:
                faults.append(f"{name} is listed without scan but is no flop without scan here")
            for flop in found:
                print(f"listed without scan: {flop} ({listed[name]})")

    # Report
    print(f"{top.name}: {len(scan_flops)} scan flops, {len(plain_flops)} flops without scan, {count} chains")
    print(f"{'chain':>5}  {'flops':>6}  {'inverting':>9}  {'output':>8}  {'clock':>8}  first / last flop")
    for index, chain in enumerate(chains):
        if chain is None:
            print(f"{index:>5}  {'-':>6}  {'-':>9}  {'-':>8}  {'-':>8}  not traced")
            continue
        flops, inversions = chain
        polarity = "inverted" if inversions % 2 else "true"
        ends = f"{flops[0]} / {flops[-1]}" if flops else "no flops"
        print(f"{index:>5}  {len(flops):>6}  {inversions:>9}  {polarity:>8}  {chain_clocks[index] or '-':>8}  {ends}")
    for name in plain_flops[:8]:
        print(f"note: flop without scan: {name}")
    for index, count_falling in falling.items():
        if count_falling:
            print(f"note: chain {index}: {count_falling} flops on the inverted {chain_clocks[index]}")

    empty = [index for index, chain in enumerate(chains) if chain is not None and not chain[0]]
    for index in empty:
        faults.append(f"chain {index} holds no scan flop")

    if faults:
        for fault in faults:
            print(f"error: {fault}", file=sys.stderr)
        print("SCAN TRACE FAIL", file=sys.stderr)
        return 1

    enables = [name for name in args.scan_enable.split(",") if name]
    for name in enables:
        if top.directions.get(name) != "input":
            print(f"error: {top.name} has no input {name}", file=sys.stderr)
            return 1

    # Clocks with the most chains first, at the shortest period
    clocks.sort(key=lambda clock: -chain_clocks.count(clock))
    for clock in clocks:
        print(f"clock {clock}: chains {', '.join(str(index) for index in range(count) if chain_clocks[index] == clock) or 'none'}")

    write_chain_table(chain_file, top, chains, [Path(name).name for name in args.netlists], clocks, chain_clocks)
    write_instance(instance_file, top, clocks, args.scan_in, args.scan_out, enables)
    print(f"wrote {chain_file} and {instance_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
