#!/usr/bin/env python3
# =============================================================================
# scan_chains.py : scan chain tracer for a placed netlist
# =============================================================================
"""Traces every scan chain of a netlist back from scan_out[k] to scan_in[k]
through scan flops, buffers, inverters and the chains of lower levels, and
writes each chain's length and inversion parity for the shift bench. Fails
when a chain ends elsewhere, when a scan flop is on two chains, or when any
flop is on no chain, whatever its cell, except the registers named by
--unscanned. A flop is a cell whose model holds an edge-triggered primitive
(a table row that loads 0 or 1 on a rising edge); each name given to
--unscanned must be such a flop of the top module, found exactly once."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


class ChainError(Exception):
    pass


PRIMITIVE = re.compile(r"^\s*primitive\s+(\w+)\s*\(.*?^\s*endprimitive", re.M | re.S)
MODULE = re.compile(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule", re.M | re.S)
RISING_LOAD = re.compile(r"^[^:]*\(01\)[^:]*:[^:]*:\s*[01]\s*;", re.M)


def flop_cells(path):
    """Cells of a model file that hold an edge-triggered primitive: one with
    a table row that loads 0 or 1 on a rising edge of an input. Latches and
    clock gates hold level-sensitive primitives only."""
    text = open(path).read()
    edge = {match.group(1) for match in PRIMITIVE.finditer(text) if RISING_LOAD.search(match.group(0))}
    cells = set()
    for match in MODULE.finditer(text):
        body = match.group(2)
        if any(re.search(r"^\s*%s\b" % re.escape(name), body, re.M) for name in edge):
            cells.add(match.group(1))
    return cells


def register_name(instance):
    """An instance's register name, without the suffix that synthesis gives
    a flop ($_DFF_P_ and the like)."""
    return instance.split("$", 1)[0]


def drivers_of(module, outputs):
    drivers = {}
    for instance, (cell, pins) in module.instances.items():
        for pin, bits in pins.items():
            if pin not in outputs.get(cell, ()):
                continue
            names = netlist.bus_bits(pin, len(bits) - 1, 0) if len(bits) > 1 else [pin]
            for name, bit in zip(names, bits):
                drivers[bit] = (instance, name)
    for target, source in module.assigns:
        drivers[target] = ("assign", source)
    return drivers


def pin_bit(pins, name):
    """Net on one bit of a pin, by the name the driver map uses (scan_in[2])."""
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    if match and match.group(1) in pins:
        bits = pins[match.group(1)]
        return bits[len(bits) - 1 - int(match.group(2))]
    return pins[name][0]


def trace(module, drivers, lower, index):
    """Length and inversions of chain index, with its flops and lower chains."""
    inputs = set(module.port_bits("input"))
    start = f"scan_in[{index}]"
    net = f"scan_out[{index}]"
    length = 0
    inversions = 0
    flops = []
    parts = []
    via = "the port"

    while True:
        if net in inputs:
            if net != start:
                raise ChainError(f"chain {index} starts at input {net}, not at {start}")
            return length, inversions, flops, parts
        if net.startswith("1'b"):
            raise ChainError(f"chain {index}: {via} is tied to {net}")
        if net not in drivers:
            raise ChainError(f"chain {index}: {via} is fed by {net}, which has no driver")
        instance, pin = drivers[net]
        via = instance
        if instance == "assign":
            net = pin
            continue
        cell, pins = module.instances[instance]
        if SCAN_FLOP.match(cell) and pin == "QN":
            length += 1
            inversions += 1
            flops.append(instance)
            net = pins["SI"][0]
        elif BUFFER.match(cell) and pin == "Y":
            net = pins["A"][0]
        elif INVERTER.match(cell) and pin == "Y":
            inversions += 1
            net = pins["A"][0]
        elif cell in lower and re.match(r"^scan_out\[\d+\]$", pin):
            chain = int(re.search(r"\d+", pin).group())
            lower_length, lower_inversions = lower[cell][chain]
            length += lower_length
            inversions += lower_inversions
            parts.append((instance, chain))
            net = pin_bit(pins, f"scan_in[{chain}]")
        else:
            raise ChainError(f"chain {index}: net {net} is driven by {instance} ({cell}, pin {pin})")
        if length > 100000:
            raise ChainError(f"chain {index} does not end")


def trace_module(module, outputs, lower, chains, flop_kinds, unscanned=()):
    drivers = drivers_of(module, outputs)
    results = []
    errors = []
    for index in range(chains):
        try:
            results.append((index,) + trace(module, drivers, lower, index))
        except ChainError as error:
            errors.append(str(error))

    # Every flop, whatever its cell, and every lower chain on exactly one
    # chain, but for the registers that the specification leaves off
    for name, (cell, _) in module.instances.items():
        if SCAN_FLOP.match(cell) and cell not in flop_kinds:
            errors.append(f"scan cell {name} ({cell}) has no edge-triggered primitive in the cell models")
    flops = [(name, cell) for name, (cell, _) in module.instances.items() if cell in flop_kinds]
    seen = {}
    for index, _, _, chain_flops, parts in results:
        for name in chain_flops + parts:
            seen.setdefault(name, []).append(index)
    left_off = []
    for name, cell in flops:
        if register_name(name) in unscanned and name not in seen:
            left_off.append(name)
        elif name not in seen:
            errors.append(f"flop {name} ({cell}) is on no chain")
        elif len(seen[name]) > 1:
            errors.append(f"scan flop {name} is on chains {seen[name]}")
    for register in unscanned:
        found = [name for name in left_off if register_name(name) == register]
        if len(found) != 1:
            errors.append(f"{len(found)} flops off the chains for register {register}, not one")
    for instance, (cell, _) in module.instances.items():
        for chain in range(len(lower.get(cell, []))):
            if len(seen.get((instance, chain), [])) != 1:
                errors.append(f"chain {chain} of {instance} is on chains {seen.get((instance, chain), [])}")
    return results, errors, len(flops), left_off


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, action="append", help="netlists, the lower level's first")
    parser.add_argument("--cells", required=True, help="cell models, for the output pins")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--lower", help="lower level module, traced first")
    parser.add_argument("--lower-chains", type=int, default=0)
    parser.add_argument("--longest", type=int, default=2500)
    parser.add_argument("--expect", required=True, help="hex file of parity and length per chain")
    parser.add_argument("--unscanned", action="append", default=[],
                        help="register of the top module that the specification leaves off the chains")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlist:
        if not os.path.isfile(path):
            print(f"SCAN-CHAINS FAIL: missing netlist {path}")
            return 1
        netlist.read(path, modules)
    outputs = netlist.output_pins(arguments.cells)
    flop_kinds = flop_cells(arguments.cells)
    if not any(SCAN_FLOP.match(cell) for cell in flop_kinds):
        print(f"SCAN-CHAINS FAIL: no scan flop among the {len(flop_kinds)} flop cells of {arguments.cells}")
        return 1
    for name, module in modules.items():
        outputs[name] = {bit for kind, bits in module.ports.values() if kind == "output" for bit in bits}
        outputs[name] |= {port for port, (kind, _) in module.ports.items() if kind == "output"}

    failed = []
    lower = {}
    if arguments.lower:
        if arguments.lower not in modules:
            print(f"SCAN-CHAINS FAIL: no module {arguments.lower}")
            return 1
        results, errors, lower_flops, _ = trace_module(modules[arguments.lower], outputs, {}, arguments.lower_chains,
                                                       flop_kinds)
        print(f"SCAN-CHAINS: {arguments.lower}: {lower_flops} flops")
        failed += [f"{arguments.lower}: {error}" for error in errors]
        lower[arguments.lower] = {index: (length, inversions) for index, length, inversions, _, _ in results}
        if len(lower[arguments.lower]) != arguments.lower_chains:
            print("\n".join(f"SCAN-CHAINS FAIL: {error}" for error in failed))
            return 1

    if arguments.top not in modules:
        print(f"SCAN-CHAINS FAIL: no module {arguments.top}")
        return 1
    results, errors, top_flops, left_off = trace_module(modules[arguments.top], outputs, lower, arguments.chains,
                                                        flop_kinds, set(arguments.unscanned))
    failed += [f"{arguments.top}: {error}" for error in errors]
    print(f"SCAN-CHAINS: {arguments.top}: {top_flops} flops, {len(left_off)} left off the chains by the specification"
          + (": " + ", ".join(sorted(left_off)) if left_off else ""))

    with open(arguments.expect, "w") as stream:
        for index, length, inversions, flops, parts in results:
            stream.write(f"{inversions % 2:01x}{length:05x}\n")
            through = ", ".join(f"{instance} chain {chain}" for instance, chain in parts)
            own = f"{len(flops)} own flops" + (f" and {through}" if through else "")
            print(f"SCAN-CHAINS: chain {index:>2}  length {length:>5}  inversions {inversions:>5}  ({own})")
            if length > arguments.longest:
                failed.append(f"chain {index} has {length} flops, more than {arguments.longest}")
            if length == 0:
                failed.append(f"chain {index} has no flop")

    for error in failed[:20]:
        print(f"SCAN-CHAINS FAIL: {error}")
    if len(failed) > 20:
        print(f"SCAN-CHAINS FAIL: {len(failed) - 20} further errors")
    if failed or len(results) != arguments.chains:
        return 1
    print(f"SCAN-CHAINS PASS: {arguments.chains} chains, {sum(r[1] for r in results)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
