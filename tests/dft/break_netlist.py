#!/usr/bin/env python3
# =============================================================================
# break_netlist.py : netlist copies with one planted test fault
# =============================================================================
"""Writes a copy of a netlist with one fault that the scan and reset checks
must find:
  skip-flop  the middle flop of a chain takes SI from the flop before its
             predecessor, which drops the predecessor from the chain
  se-low     the middle flop of a chain has SE tied low, so it captures
             its functional input during shift
  plain-flop as skip-flop, and the dropped flop becomes the plain flop of
             its drive and flavour, without SE and SI
  float-d    the flop behind an output port loses its D input, so its
             reset never reaches it"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import scan_chains  # noqa: E402


def chain_flops(module, drivers, chain):
    """Flops of a chain from scan_in to scan_out."""
    flops = []
    net = f"scan_out[{chain}]"
    while net in drivers:
        instance, pin = drivers[net]
        cell, pins = module.instances[instance]
        if scan_chains.SCAN_FLOP.match(cell):
            flops.append(instance)
            net = pins["SI"][0]
        else:
            net = pins["A"][0]
    return flops[::-1]


def flop_behind(module, drivers, port):
    net = port
    while net in drivers:
        instance, pin = drivers[net]
        cell, pins = module.instances[instance]
        if re.match(r"^(SDF|DFF)", cell):
            return instance
        if not (scan_chains.BUFFER.match(cell) or scan_chains.INVERTER.match(cell)):
            break
        net = pins["A"][0]
    sys.exit(f"break_netlist: no flop found behind {port}")


def escaped(name):
    return name if re.match(r"^[A-Za-z_]\w*$", name) else "\\" + name + " "


def net_text(bit):
    """A single-bit net as the netlist writes it."""
    match = re.match(r"^(.*)\[(\d+)\]$", bit)
    if match and re.match(r"^[A-Za-z_]\w*$", match.group(1)):
        return bit
    return escaped(bit)


def rewire(text, instance, pin, new_net):
    """Replaces the connection of one pin of one instance."""
    start = text.find(" " + escaped(instance) + " (")
    if start < 0:
        start = text.find(" " + escaped(instance) + "(")
    if start < 0:
        sys.exit(f"break_netlist: instance {instance} not found")
    end = text.find(";", start)
    statement = text[start:end]
    changed, count = re.subn(r"\.%s\((.*?)\)(?=\s*[,)])" % pin, f".{pin}({new_net})", statement, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"break_netlist: pin {pin} of {instance} not found")
    return text[:start] + changed + text[end:]


def to_plain_flop(text, instance):
    """Replaces a scan flop's cell with the plain flop of its drive and
    flavour and drops its SE and SI connections."""
    start = text.find(" " + escaped(instance) + " (")
    if start < 0:
        sys.exit(f"break_netlist: instance {instance} not found")
    line = text.rfind("\n", 0, start) + 1
    end = text.find(";", start)
    statement = text[line:end]
    match = re.match(r"^(\s*)SDFHx([123])_ASAP7_75t_(L|R|SL)\b", statement)
    if not match:
        sys.exit(f"break_netlist: {instance} is no SDFHx1 to x3 cell")
    pins = re.findall(r"\.(\w+)\((.*?)\)(?=\s*[,)])", statement, flags=re.S)
    kept = [f".{pin}({net})" for pin, net in pins if pin not in ("SE", "SI")]
    if len(kept) != len(pins) - 2:
        sys.exit(f"break_netlist: SE and SI of {instance} not found")
    cell = f"DFFHQNx{match.group(2)}_ASAP7_75t_{match.group(3)}"
    return text[:line] + f"{match.group(1)}{cell} {escaped(instance)}({', '.join(kept)})" + text[end:], cell


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--fault", required=True, choices=["skip-flop", "se-low", "plain-flop", "float-d"])
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--port", default="out_valid")
    parser.add_argument("output")
    arguments = parser.parse_args()

    modules = netlist.read(arguments.netlist)
    module = modules[arguments.module]
    drivers = scan_chains.drivers_of(module, netlist.output_pins(arguments.cells))
    text = open(arguments.netlist).read()

    if arguments.fault in ("skip-flop", "se-low", "plain-flop"):
        flops = chain_flops(module, drivers, arguments.chain)
        middle = len(flops) // 2
        target = flops[middle]
        if arguments.fault in ("skip-flop", "plain-flop"):
            source = module.instances[flops[middle - 2]][1]["QN"][0]
            text = rewire(text, target, "SI", net_text(source))
            print(f"break_netlist: {target} takes SI from {flops[middle - 2]}, dropping {flops[middle - 1]} from chain {arguments.chain}")
            if arguments.fault == "plain-flop":
                text, cell = to_plain_flop(text, flops[middle - 1])
                print(f"break_netlist: {flops[middle - 1]} is now a {cell} without SE and SI")
        else:
            text = rewire(text, target, "SE", "1'b0")
            print(f"break_netlist: {target}, flop {middle + 1} of chain {arguments.chain}, has SE tied low")
    else:
        target = flop_behind(module, drivers, arguments.port)
        text = rewire(text, target, "D", "dft_floating_d")
        print(f"break_netlist: {target}, behind {arguments.port}, has its D input open")

    with open(arguments.output, "w") as stream:
        stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
