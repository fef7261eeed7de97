#!/usr/bin/env python3
"""Synthesized netlist of the change

Applies the change to the synthesized netlist of release 1.0 as the change
stage applies it to the layout: the cones of eco/cones.py's Tcl lists come in
under the same names, the changed registers take their new data inputs, the
new registers come in as plain flops, and the gates that then drive nothing
go. The result is the gate-level netlist that the ECO layout implements.

usage: netlist.py START_NETLIST CONES_TCL OUT_NETLIST LEF...
"""

import re
import sys

from cones import read_directions, read_netlist

PREFIX = "eco1_"


# Read the Tcl lists that eco/cones.py wrote
def read_cones(path):
    text = open(path).read()
    blocks = {}
    for name in ("eco_cells", "eco_edges", "eco_registers", "eco_internal_nets"):
        match = re.search(r"^set %s \{\n(.*?)^\}" % name, text, re.S | re.M)
        if not match:
            sys.exit(f"netlist: no list {name} in {path}")
        blocks[name] = [line.strip() for line in match.group(1).splitlines() if line.strip()]
    cells = []
    for line in blocks["eco_cells"]:
        match = re.match(r"^\{\{(.*?)\} (\S+) \{(.*)\}\}$", line)
        pins = re.findall(r"(\w+) \{([^{}]*)\}", match.group(3))
        cells.append((match.group(1), match.group(2), pins))
    edges = []
    for line in blocks["eco_edges"]:
        match = re.match(r"^\{\{(.*?)\} (\S+) \{(.*?)\} (\S+)\}$", line)
        edges.append((match.group(1), match.group(2), match.group(3), match.group(4).strip("{}")))
    registers = []
    for line in blocks["eco_registers"]:
        match = re.match(r"^\{\{(.*?)\} (\S+) (\S+) \{(.*?)\} \{(.*?)\}\}$", line)
        registers.append(match.groups())
    internal = [line.strip("{}") for line in blocks["eco_internal_nets"]]
    return cells, edges, registers, internal


def escaped(name):
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name) else f"\\{name} "


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    start, cones_tcl, out_path = sys.argv[1:4]
    directions = read_directions(sys.argv[4:])
    inputs, instances = read_netlist(start)
    cells, edges, registers, internal = read_cones(cones_tcl)

    # Map the cones' nets to the start netlist's
    nets = {}
    for net, kind, name, pin in edges:
        if kind == "port":
            nets[net] = name
        else:
            if name not in instances:
                sys.exit(f"netlist: edge register {name} is not in {start}")
            nets[net] = instances[name][1][pin]
    for net in internal:
        nets[net] = PREFIX + net

    # Give the changed registers their new data, and add the new ones
    new_instances = []
    for name, status, master, d_net, q_net in registers:
        if status == "changed":
            instances[name][1]["D"] = nets[d_net]
        else:
            clock = next(instances[other][1]["CLK"] for other, kind, *_ in registers
                         if kind == "changed" and other.startswith("u_regfile."))
            new_instances.append((name, master, [("CLK", clock), ("D", nets[d_net]), ("QN", nets[q_net])]))
    for name, master, pins in cells:
        new_instances.append((PREFIX + name, master, [(pin, nets[net]) for pin, net in pins]))

    # Remove the gates that drive nothing, round by round
    outputs = set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s+)?(\S+?)\s*;", open(start).read(), re.M))
    all_instances = dict(instances)
    for name, master, pins in new_instances:
        all_instances[name] = (master, dict(pins))
    removed = []
    while True:
        loads = set()
        for name, (master, pins) in all_instances.items():
            for pin, net in pins.items():
                direction = directions[master].get(pin) or directions[master].get(f"{pin}[0]")
                if direction == "INPUT":
                    loads.update(net.strip("{}").split(",") if net.startswith("{") else [net])
        dead = []
        for name, (master, pins) in all_instances.items():
            if re.match(r"^(DFF|SDF|ICG|DHL|DLL|fakeram|TAP)", master):
                continue
            driven = [net for pin, net in pins.items() if directions[master].get(pin) == "OUTPUT"]
            if driven and not any(net in loads or net.split("[")[0] in outputs for net in driven):
                dead.append(name)
        if not dead:
            break
        for name in dead:
            if name.startswith(PREFIX):
                sys.exit(f"netlist: new cell {name} drives nothing")
            del all_instances[name]
            removed.append(name)
    print(f"netlist: {len(new_instances)} cells added, {len(removed)} removed")

    # Write the start netlist with the changes
    text = open(start).read()
    removed_set = set(removed)
    changed = {name for name, status, *_ in registers if status == "changed"}
    lines = text.split("\n")
    out = []
    index = 0
    header_done = False
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^  (\S+) (\\\S+ |\S+)\s*\($", line)
        if match and match.group(1) not in ("module",):
            name = match.group(2).strip()
            name = name[1:] if name.startswith("\\") else name
            block = [line]
            while not lines[index].rstrip().endswith(");"):
                index += 1
                block.append(lines[index])
            index += 1
            if name in removed_set:
                continue
            if not header_done:
                for net in internal:
                    out.append(f"  wire {escaped(PREFIX + net)};")
                header_done = True
            if name in changed:
                data = ".D(" + escaped(all_instances[name][1]["D"]) + ")"
                block = [re.sub(r"\.D\([^()]*\)", lambda _: data, part) for part in block]
            out.extend(block)
            continue
        if line.startswith("endmodule"):
            for name, master, pins in new_instances:
                connections = ",\n".join(f"    .{pin}({escaped(net)})" for pin, net in pins)
                out.append(f"  {master} {escaped(name)} (\n{connections}\n  );")
        out.append(line)
        index += 1
    with open(out_path, "w") as netlist:
        netlist.write("\n".join(out))
    print(f"netlist: wrote {out_path}")


if __name__ == "__main__":
    main()
