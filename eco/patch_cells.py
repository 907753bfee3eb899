#!/usr/bin/env python3
"""List the cells and connections that the ECO adds to the routed 1.0 block.

Two parts make up the patch:
- the fan-in cones of the registers and clock gates that the patched RTL's
  netlist has and release 1.0's netlist lacks, copied gate for gate from the
  patched netlist, back to the ports and to registers of release 1.0;
- the read data patch, a small netlist of its own whose ports are bound to
  nets of the routed block by the table BINDINGS below.

The output is a Tcl file for eco/eco.tcl. A net is given as new:NAME (made by
the ECO), pin:INSTANCE/PIN (the net on that pin in the routed block, taken
before any pin is moved) or port:NAME (the net of an input port, behind its
input buffer).

    eco/patch_cells.py --patched SYNTH.v --start SYNTH_1_0.v --read-patch PATCH.v \\
        --lef CELLS.lef ... --out patch_cells.tcl
"""

import argparse
import re
import sys

PREFIX = "eco_"


def parse_netlist(path):
    """Instances, port directions and bus widths of a flat structural netlist."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, flags=re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, flags=re.S):
            pins[pin] = net.strip().lstrip("\\").strip()
        instances[name.lstrip("\\")] = (master, pins)
    if "assign" in re.findall(r"^\s*(assign)\b", text, flags=re.M):
        sys.exit(f"patch_cells: {path} has assign statements, which this script does not follow")
    return ports, instances


def output_pins(lef_files):
    """Output pins of every cell in the LEF files."""
    outputs = {}
    for path in lef_files:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


def sequential(master):
    return re.match(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)", master) is not None


def scan_twin(master):
    """The scan flop that the layout uses for a synthesized flop."""
    match = re.match(r"^DFFHQNx(\d)_ASAP7_75t_L$", master)
    if match:
        return f"SDFHx{match.group(1)}_ASAP7_75t_L"
    if master.startswith("ICG"):
        return master
    sys.exit(f"patch_cells: no layout twin for {master}")


def drivers(instances, outputs):
    table = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                table[net] = (name, pin)
    return table


# Read data patch ports and the routed block's nets they take
# read_data_1v0 is the net on each AXI read data flop's D pin in release 1.0.
def bindings(start_instances):
    table = {}
    for bit in range(32):
        flop = f"u_axi.axi_rdata[{bit}]$_DFFE_PP_"
        if flop not in start_instances:
            sys.exit(f"patch_cells: release 1.0 has no {flop}")
        table[f"read_data_1v0[{bit}]"] = f"pin:{flop}/D"
        table[f"read_data[{bit}]"] = f"new:{PREFIX}read_data[{bit}]"
        half, index = ("low", bit) if bit < 16 else ("high", bit - 16)
        kind = "DFF_P" if half == "low" else "DFFE_PP"
        table[f"rejects_n[{bit}]"] = f"pin:u_regs.g_counter[4].{half}[{index}]$_{kind}_/QN"
    table["read_valid"] = "port:axi_arvalid"
    table["read_busy_n"] = "pin:u_axi.axi_rvalid$_DFFE_PP_/QN"
    table["reset"] = "pin:u_axi_reset.second_stage$_DFF_P_/QN"
    for bit in range(10):
        table[f"read_word[{bit}]"] = f"port:axi_araddr[{bit + 2}]"
    # each D pin then moves to the patch's output
    moves = [(f"u_axi.axi_rdata[{bit}]$_DFFE_PP_", "D", f"new:{PREFIX}read_data[{bit}]") for bit in range(32)]
    return table, moves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--read-patch", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = output_pins(args.lef)
    patched_ports, patched = parse_netlist(args.patched)
    _, start = parse_netlist(args.start)
    patched_drivers = drivers(patched, outputs)

    # New registers and clock gates
    new_registers = sorted(name for name, (master, _) in patched.items()
                           if sequential(master) and name not in start)
    if not new_registers:
        sys.exit("patch_cells: the patched netlist has no new register")
    for name in start:
        if sequential(start[name][0]) and name not in patched:
            sys.exit(f"patch_cells: register {name} of release 1.0 is gone from the patched netlist")

    # Walk each new register's fan-in back to ports and old registers
    cells = {}
    for name in new_registers:
        cells[name] = scan_twin(patched[name][0])
    queue = list(new_registers)
    seen = set(queue)
    boundary = {}
    while queue:
        name = queue.pop()
        master, pins = patched[name]
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                continue
            if net in patched_ports:
                boundary[net] = f"port:{net}"
                continue
            if re.match(r"^\d+'[bh]", net):
                sys.exit(f"patch_cells: constant {net} on {name}/{pin}; tie cells are not handled")
            if net not in patched_drivers:
                sys.exit(f"patch_cells: net {net} on {name}/{pin} has no driver")
            driver, driver_pin = patched_drivers[net]
            driver_master = patched[driver][0]
            if sequential(driver_master) and driver in start:
                boundary[net] = f"pin:{driver}/{driver_pin}"
            elif driver not in seen:
                seen.add(driver)
                if not sequential(driver_master):
                    cells[driver] = driver_master
                queue.append(driver)

    # Name the copies
    # Registers and clock gates keep their names, so that the equivalence
    # check pairs them with the patched netlist; gates and nets get a prefix,
    # because their numbers mean other cells in release 1.0.
    def copy_name(name):
        return name if name in new_registers else PREFIX + name

    connections = []
    nets = set()
    for name in sorted(cells):
        master, pins = patched[name]
        for pin, net in sorted(pins.items()):
            if net in boundary:
                spec = boundary[net]
            else:
                spec = f"new:{PREFIX}{net}"
                nets.add(f"{PREFIX}{net}")
            connections.append((copy_name(name), pin, spec))
    copied = {copy_name(name): master for name, master in cells.items()}

    # Read data patch
    _, read_patch = parse_netlist(args.read_patch)
    read_ports, _ = parse_netlist(args.read_patch)
    table, moves = bindings(start)
    missing = [port for port in read_ports if port not in table]
    if missing:
        sys.exit(f"patch_cells: read patch ports without a binding: {missing}")
    for name, (master, pins) in sorted(read_patch.items()):
        cell = f"{PREFIX}read_patch.{name}"
        copied[cell] = master
        for pin, net in sorted(pins.items()):
            if net in table:
                spec = table[net]
            elif re.match(r"^\d+'[bh]", net):
                sys.exit(f"patch_cells: constant {net} in the read patch")
            else:
                spec = f"new:{PREFIX}read_patch.{net}"
            if spec.startswith("new:"):
                nets.add(spec[4:])
            connections.append((cell, pin, spec))

    # Write the Tcl lists
    def quote(word):
        return "{" + word + "}"

    with open(args.out, "w") as stream:
        stream.write(f"# Generated by eco/patch_cells.py from {args.patched}, {args.start} and {args.read_patch}\n")
        stream.write("set patch_cells {\n")
        for name in sorted(copied):
            stream.write(f"  {{{quote(name)} {copied[name]}}}\n")
        stream.write("}\nset patch_nets {\n")
        for net in sorted(nets):
            stream.write(f"  {quote(net)}\n")
        stream.write("}\nset patch_pins {\n")
        for cell, pin, spec in connections:
            stream.write(f"  {{{quote(cell)} {pin} {quote(spec)}}}\n")
        stream.write("}\nset patch_moves {\n")
        for cell, pin, spec in moves:
            stream.write(f"  {{{quote(cell)} {pin} {quote(spec)}}}\n")
        stream.write("}\n")
        stream.write(f"set patch_registers {{{' '.join(quote(name) for name in new_registers)}}}\n")
    gates = len(copied) - len(new_registers)
    print(f"Patch: {len(new_registers)} registers and clock gates, {gates} gates, {len(nets)} new nets, "
          f"{len(moves)} pins moved, {len(boundary)} boundary nets: {', '.join(sorted(boundary.values()))}")


if __name__ == "__main__":
    main()
