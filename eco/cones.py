#!/usr/bin/env python3
"""Fan-in cones of the changed registers

Reads the synthesized netlist of the patched RTL and writes, as Tcl lists,
every combinational cell in front of the registers that eco/registers.txt
names, with the nets at the cones' edges: register outputs, macro outputs
and input ports. New registers (those that the start database lacks) are
written with their cones too.

usage: cones.py NETLIST REGISTERS START_DEF OUT_TCL LEF...
"""

import re
import sys


# Read pin directions from the cell abstracts
def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


# Read the flat netlist: ports, and instances with their connections
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", text, re.M):
        name = match.group(4)
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                inputs.add(f"{name}[{bit}]")
        else:
            inputs.add(name)
    if re.search(r"^\s*assign\b", text, re.M):
        sys.exit("cones: the netlist has assign statements, which this script does not follow")
    instances = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(\s*((?:\.\w+\([^()]*\)\s*,?\s*)*)\);", re.M)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body):
            if net:
                net = net[1:] if net.startswith("\\") else net
                if "'b" in net:
                    sys.exit(f"cones: constant {net} on {name}/{pin} is not handled")
                pins[pin] = net.replace(" ", "")
        instances[name] = (master, pins)
    return inputs, instances


# Read the instance names of the start layout
def read_def_instances(path):
    names = set()
    in_components = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                names.add(line.split()[1].replace("\\", ""))
    return names


def is_register(master):
    return re.match(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)", master) is not None


def tcl_word(text):
    return "{" + text + "}"


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    netlist, register_file, start_def, out_tcl = sys.argv[1:5]
    directions = read_directions(sys.argv[5:])
    inputs, instances = read_netlist(netlist)
    start_names = read_def_instances(start_def)
    print(f"cones: {len(instances)} cells in the netlist, {len(start_names)} in the start layout")

    # Find each net's driver
    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            sys.exit(f"cones: no abstract for {master}")
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                drivers[net] = (name, pin)

    # Take the changed registers by pattern, and every register that the
    # start layout lacks
    patterns = []
    for line in open(register_file):
        line = line.split("#")[0].strip()
        if line:
            patterns.append(line)
    changed = []
    for pattern in patterns:
        regex = re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")
        matched = [name for name, (master, _) in instances.items()
                   if is_register(master) and regex.match(name)]
        if not matched:
            sys.exit(f"cones: pattern {pattern} matches no register")
        changed += matched
    new_registers = sorted(name for name, (master, _) in instances.items()
                           if master.startswith("DFF") and name not in start_names)
    for name in new_registers:
        if name not in changed:
            sys.exit(f"cones: new register {name} is not among the changed ones")
    changed = sorted(set(changed))
    for name in changed:
        master = instances[name][0]
        if not master.startswith("DFFHQN"):
            sys.exit(f"cones: changed register {name} is a {master}, not a plain flop")
    print(f"cones: {len(changed)} changed registers, {len(new_registers)} of them new")

    # Walk back from each data input to registers, macros and ports
    cells = set()
    edges = {}
    stack = [instances[name][1]["D"] for name in changed]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in inputs:
            edges[net] = ("port", net, "")
            continue
        if net not in drivers:
            sys.exit(f"cones: net {net} has no driver")
        driver, pin = drivers[net]
        master, pins = instances[driver]
        if is_register(master):
            if driver in new_registers:
                continue
            if driver not in start_names:
                sys.exit(f"cones: register {driver} is neither in the start layout nor new")
            edges[net] = ("cell", driver, pin)
            continue
        cells.add(driver)
        for input_pin, input_net in pins.items():
            if directions[master].get(input_pin) == "INPUT":
                stack.append(input_net)

    # New registers' outputs are driven inside the change
    internal = set()
    for name in cells:
        master, pins = instances[name]
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                internal.add(net)
    for name in new_registers:
        internal.add(instances[name][1]["QN"])

    with open(out_tcl, "w") as out:
        out.write("# Generated by eco/cones.py from the synthesized netlist of the patched RTL\n")
        out.write("set eco_cells {\n")
        for name in sorted(cells):
            master, pins = instances[name]
            connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{tcl_word(name)} {master} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_edges {\n")
        for net, (kind, name, pin) in sorted(edges.items()):
            out.write(f"  {{{tcl_word(net)} {kind} {tcl_word(name)} {pin or '{}'}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for name in changed:
            master, pins = instances[name]
            status = "new" if name in new_registers else "changed"
            out.write(f"  {{{tcl_word(name)} {status} {master} {tcl_word(pins['D'])} {tcl_word(pins['QN'])}}}\n")
        out.write("}\n")
        out.write("set eco_internal_nets {\n")
        for net in sorted(internal):
            out.write(f"  {tcl_word(net)}\n")
        out.write("}\n")
    print(f"cones: {len(cells)} cells in the cones, {len(edges)} nets at their edges; wrote {out_tcl}")


if __name__ == "__main__":
    main()
