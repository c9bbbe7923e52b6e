#!/usr/bin/env python3
# =============================================================================
# scan_shift.py : scan chain trace and shift simulation of both levels
# =============================================================================

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

CELLS = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SRAM = pathlib.Path("tb/sky130_sram_1kbyte_1rw1r_8x1024_8.sv")

CHAINS = {"sector": 4, "bodrum": 20}
SHIFT_EXTRA = 256

# cells that pass a chain on unchanged or inverted, by name prefix
BUFFERS = ("sky130_fd_sc_hd__buf_", "sky130_fd_sc_hd__clkbuf_", "sky130_fd_sc_hd__dlygate",
           "sky130_fd_sc_hd__dlymetal", "sky130_fd_sc_hd__dlybuf", "sky130_fd_sc_hd__probe_p_")
INVERTERS = ("sky130_fd_sc_hd__inv_", "sky130_fd_sc_hd__clkinv_", "sky130_fd_sc_hd__clkinvlp_")


class ChainError(Exception):
    pass


# -----------------------------------------------------------------------------
# Netlist reading
# -----------------------------------------------------------------------------

def netlist_of(source, out, level):
    """A Verilog netlist for SOURCE, written by OpenROAD when it is a database."""
    if source.suffix != ".odb":
        return source
    target = out / f"{level}_{source.stem}.v"
    script = out / f"{level}_write_verilog.tcl"
    script.write_text(f"read_db {source}\nwrite_verilog {target}\n")
    log = out / f"{level}_write_verilog.log"
    with open(log, "w") as handle:
        code = subprocess.call(["openroad", "-exit", "-no_splash", "-threads", "1", str(script)],
                               stdout=handle, stderr=subprocess.STDOUT)
    if code != 0 or not target.exists():
        raise ChainError(f"openroad could not write {target} from {source} (see {log})")
    return target


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return re.sub(r"\s+", "", text)


def split_bits(text, widths):
    """Nets of a connection, most significant first; constants become None."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        parts = re.findall(r"\\\S+\s|\d+'[bhd][0-9a-fA-FxzXZ_]+|[^,\s{}]+(?:\s*\[[\d:]+\])?", text[1:-1])
        return [bit for part in parts for bit in split_bits(part, widths)]
    constant = re.match(r"(\d+)'[bhd]", text)
    if constant:
        return [None] * int(constant.group(1))
    name = net_name(text)
    part = re.match(r"(.*)\[(\d+):(\d+)\]$", name)
    if part:
        high, low = int(part.group(2)), int(part.group(3))
        step = -1 if high >= low else 1
        return [f"{part.group(1)}[{i}]" for i in range(high, low + step, step)]
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    return [name]


class Module:

    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.instances = []
        self.aliases = {}


def read_netlist(path):
    text = path.read_text()
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        name, ports, body = match.group(1), match.group(2), match.group(3)
        module = Module(name, [net_name(p) for p in ports.split(",") if p.strip()])
        statements = [s.strip() for s in body.split(";")]
        widths = {}
        for statement in statements:
            declaration = re.match(r"(input|output|inout|wire|reg)\s*\[(\d+):(\d+)\]\s*(.*)$", statement, re.S)
            if declaration:
                for item in declaration.group(4).split(","):
                    widths[net_name(item)] = (int(declaration.group(2)), int(declaration.group(3)))
        for statement in statements:
            if not statement or re.match(r"(input|output|inout|wire|reg|supply[01])\b", statement):
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                for target, source in zip(split_bits(left, widths), split_bits(right, widths)):
                    if target is not None:
                        module.aliases[target] = source
                continue
            head = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not head:
                continue
            cell, instance, connections = head.group(1), net_name(head.group(2)), head.group(3)
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                pins[pin.group(1)] = split_bits(pin.group(2), widths)
            module.instances.append((cell, instance, pins))
        module.pins = {instance: pins for _, instance, pins in module.instances}
        modules[name] = module
    return modules


def bus_bit(port, index):
    return f"{port}[{index}]"


# -----------------------------------------------------------------------------
# Chain tracing
# -----------------------------------------------------------------------------

class Loads:
    """Every instance pin that reads a net, resolved through assignments."""

    def __init__(self, module):
        self.module = module
        self.readers = {}
        for cell, instance, pins in module.instances:
            for pin, bits in pins.items():
                if is_output(cell, pin):
                    continue
                for position, net in enumerate(bits):
                    if net is not None:
                        self.readers.setdefault(net, []).append((cell, instance, pin, len(bits) - 1 - position))
        self.followers = {}
        for target, source in module.aliases.items():
            if source is not None:
                self.followers.setdefault(source, []).append(target)

    def of(self, net):
        found = list(self.readers.get(net, []))
        for alias in self.followers.get(net, []):
            found += self.of(alias)
        return found

    def names(self, net):
        names = {net}
        for alias in self.followers.get(net, []):
            names |= self.names(alias)
        return names


def is_output(cell, pin):
    if cell.startswith("sky130_fd_sc_hd__"):
        return pin in ("Q", "Q_N", "X", "Y", "GCLK", "HI", "LO", "SUM", "COUT", "CO", "S")
    if cell.startswith("sky130_sram_"):
        return pin.startswith("dout")
    return pin.startswith("scan_out") or pin.endswith("_out") or pin.startswith("desc_") \
        and pin not in ("desc_thru_in",)


def output_net(pins, pin, index=0):
    bits = pins.get(pin)
    if not bits:
        return None
    return bits[len(bits) - 1 - index]


def trace_chain(module, loads, chain, sector_lengths):
    """Scan flops from scan_in[chain] to scan_out[chain], with the inversion on the way."""
    net = bus_bit("scan_in", chain)
    target = bus_bit("scan_out", chain)
    length = 0
    inverted = 0
    visited = set()
    while True:
        if target in loads.names(net):
            return length, inverted
        frontier = [(net, 0)]
        stage = None
        while frontier:
            current, parity = frontier.pop()
            if target in loads.names(current):
                if stage is None:
                    stage = ("port", None, parity)
                continue
            for cell, instance, pin, index in loads.of(current):
                pins = module.pins[instance]
                if cell.startswith(BUFFERS) and pin == "A":
                    frontier.append((output_net(pins, "X"), parity))
                elif cell.startswith(INVERTERS) and pin == "A":
                    frontier.append((output_net(pins, "Y"), parity ^ 1))
                elif pin == "SCD":
                    if stage is not None and stage[0] != "port":
                        raise ChainError(f"chain {chain}: {current} feeds the scan inputs of "
                                         f"{stage[1]} and {instance}")
                    stage = ("flop", instance, parity, pins)
                elif cell == "sector" and pin == "scan_in":
                    if stage is not None and stage[0] != "port":
                        raise ChainError(f"chain {chain}: {current} feeds {stage[1]} and {instance}")
                    stage = ("sector", instance, parity, pins, index)
        if stage is None:
            raise ChainError(f"chain {chain}: {net} after {length} flops reaches no scan input "
                             f"and not {target}")
        if stage[0] == "port":
            return length, inverted ^ stage[2]
        kind, instance = stage[0], stage[1]
        if instance in visited:
            raise ChainError(f"chain {chain}: loop through {instance}")
        visited.add(instance)
        inverted ^= stage[2]
        if kind == "flop":
            length += 1
            net = output_net(stage[3], "Q")
            if net is None:
                raise ChainError(f"chain {chain}: {instance} has no Q net")
        else:
            index = stage[4]
            sector_length, sector_inverted = sector_lengths[index]
            length += sector_length
            inverted ^= sector_inverted
            net = output_net(stage[3], "scan_out", index)
            visited.discard(instance)
            if net is None:
                raise ChainError(f"chain {chain}: {instance} scan_out[{index}] is open")


def port_drivers(module, port):
    """Instance outputs on the port's net, under every name that assignments give it."""
    group = {port}
    changed = True
    while changed:
        changed = False
        for target, source in module.aliases.items():
            if source is not None and (target in group) != (source in group):
                group |= {target, source}
                changed = True
    drivers = []
    for cell, instance, pins in module.instances:
        for pin, bits in pins.items():
            if is_output(cell, pin) and any(bit in group for bit in bits):
                drivers.append(f"{instance} ({cell})")
    return drivers


def trace_level(modules, top, sector_lengths=None):
    if top not in modules:
        raise ChainError(f"module {top} is not in the netlist")
    module = modules[top]
    loads = Loads(module)
    chains = [trace_chain(module, loads, chain, sector_lengths) for chain in range(CHAINS[top])]
    problems = []
    for chain in range(CHAINS[top]):
        drivers = port_drivers(module, bus_bit("scan_out", chain))
        if len(drivers) != 1:
            problems.append(f"{top} scan_out[{chain}] has {len(drivers)} drivers: {', '.join(drivers)}")
    return chains, problems


# -----------------------------------------------------------------------------
# Shift simulation
# -----------------------------------------------------------------------------

def simulate(level, netlists, chains, out, timeout):
    bench = pathlib.Path("tests/scan") / f"{level}_shift_tb.sv"
    binary = out / f"{level}_shift.vvp"
    compile_log = out / f"{level}_compile.log"
    sources = [str(CELLS / "primitives.v"), str(CELLS / "sky130_fd_sc_hd.v"),
               "tests/scan/scan_shifter.sv", str(bench)] + [str(n) for n in netlists]
    if level == "bodrum":
        sources.insert(2, str(SRAM))

    # Flops change Q 1 ns after the clock, so that no bit is lost behind the
    # zero-delay buffers of a clock tree.
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", f"{level}_shift_tb",
               "-DFUNCTIONAL", "-DUNIT_DELAY=#1"] + sources
    with open(compile_log, "w") as handle:
        if subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT) != 0:
            raise ChainError(f"{level}: iverilog failed (see {compile_log})")

    cycles = max(length for length, _ in chains) + SHIFT_EXTRA
    arguments = [f"+cycles={cycles}"]
    for chain, (length, inverted) in enumerate(chains):
        arguments += [f"+length{chain}={length}", f"+invert{chain}={inverted}"]
    run_log = out / f"{level}_shift.log"
    with open(run_log, "w") as handle:
        try:
            subprocess.call(["vvp", "-n", str(binary)] + arguments, stdout=handle,
                            stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ChainError(f"{level}: the shift simulation ran past {timeout} s")
    lines = [line for line in run_log.read_text().splitlines()
             if line and "$finish called" not in line]
    return lines


def run_level(level, netlists, out, timeout, sector_lengths):
    modules = {}
    for netlist in netlists:
        modules.update(read_netlist(netlist))
    chains, problems = trace_level(modules, level, sector_lengths)
    lines = simulate(level, netlists, chains, out, timeout)
    results = {}
    for line in lines:
        match = re.match(r"chain (\d+): (\d+) bits checked, (\d+) mismatches", line)
        if match:
            results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    passed = bool(lines) and lines[-1] == "SCAN SHIFT PASS" and not problems
    print(f"{level}: {len(chains)} chains, netlist {', '.join(str(n) for n in netlists)}")
    print(f"  {'chain':>5}  {'flops':>6}  {'inverted':>8}  {'checked':>7}  {'mismatches':>10}  result")
    for chain, (length, inverted) in enumerate(chains):
        checked, wrong = results.get(chain, (0, -1))
        verdict = "pass" if chain in results and wrong == 0 and checked > 0 else "FAIL"
        passed = passed and verdict == "pass"
        print(f"  {chain:>5}  {length:>6}  {inverted:>8}  {checked:>7}  {wrong:>10}  {verdict}")
    for problem in problems:
        print(f"  ERROR: {problem}")
    for line in [line for line in lines if line.startswith("ERROR")][:8]:
        print(f"  {line}")
    return passed, chains


def main():
    parser = argparse.ArgumentParser(description="Trace and shift every scan chain of both levels.")
    parser.add_argument("--sector", required=True, type=pathlib.Path, help="sector netlist or database")
    parser.add_argument("--bodrum", type=pathlib.Path, help="top netlist or database")
    parser.add_argument("--out", default=pathlib.Path("build/verify/scan"), type=pathlib.Path)
    parser.add_argument("--timeout", default=3600, type=int)
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    passed = True
    start = time.time()
    try:
        sector = netlist_of(arguments.sector, arguments.out, "sector")
        sector_passed, sector_chains = run_level("sector", [sector], arguments.out, arguments.timeout, None)
        passed &= sector_passed
        if arguments.bodrum:
            top = netlist_of(arguments.bodrum, arguments.out, "bodrum")
            top_passed, _ = run_level("bodrum", [top, sector], arguments.out, arguments.timeout, sector_chains)
            passed &= top_passed
    except (ChainError, OSError) as error:
        print(f"ERROR: {error}")
        passed = False
    print(f"scan shift: {'pass' if passed else 'FAIL'} in {time.time() - start:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
