#!/usr/bin/env python3
"""SRAM leaf clock gate checks on a flat netlist"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "rd_out"}


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def read_instances(path):
    with open(path) as netlist:
        text = netlist.read()
    module = re.search(r"^module\s+(\w+)", text, re.M)
    instances = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net.strip()) for pin, net in PIN.findall(body)}
        instances[plain(name)] = (master, pins)
    return module.group(1) if module else None, instances


def drivers_of(instances):
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, master, pin)
    return drivers


def regional_gate(macro):
    lane = re.match(r"g_lane\[(\d+)\]\.", macro)
    if lane:
        return f"g_lane_gate[{lane.group(1)}].u_gate.u_icg"
    if macro.startswith("u_tables."):
        return "u_tables_gate.u_icg"
    return None


def trace_to_gate(net, drivers, instances):
    """Follow a clock net back through buffers to the clock gate driving it."""
    seen = []
    while net in drivers and len(seen) < 64:
        name, master, pin = drivers[net]
        seen.append(name)
        if master.startswith("ICG") and pin == "GCLK":
            return name, seen
        if master.startswith(("BUF", "HB")) and pin == "Y":
            net = instances[name][1].get("A")
            continue
        return None, seen
    return None, seen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("bind")
    parser.add_argument("--macros", type=int, required=True, help="number of SRAM macros expected")
    arguments = parser.parse_args()

    top, instances = read_instances(arguments.netlist)
    drivers = drivers_of(instances)
    macros = sorted(name for name, (master, _) in instances.items() if master.startswith("fakeram"))
    print(f"sram clock bind: {len(instances)} instances in {top}, {len(macros)} SRAM macros")

    faults = []
    if len(macros) != arguments.macros:
        faults.append(f"{len(macros)} SRAM macros, not {arguments.macros}")

    # Find each macro's leaf gate and check that its clock comes from the region's gate
    checks = []
    for macro in macros:
        master, pins = instances[macro]
        clock_net = pins.get("clk")
        enable_net = pins.get("ce_in")
        if not clock_net or not enable_net:
            faults.append(f"{macro}: clk or ce_in not connected")
            continue
        leaf = drivers.get(clock_net)
        if not leaf or not leaf[1].startswith("ICG") or leaf[2] != "GCLK":
            faults.append(f"{macro}: clk net {clock_net} is not driven by a clock gate's GCLK")
            continue
        leaf_name, leaf_master, _ = leaf
        expected = regional_gate(macro)
        gate, path = trace_to_gate(instances[leaf_name][1].get("CLK"), drivers, instances)
        if expected is None or gate != expected:
            faults.append(f"{macro}: leaf gate {leaf_name} is clocked from {gate or 'no gate'} "
                          f"through {len(path)} cells, not from {expected}")
            continue
        print(f"sram clock bind: {macro} ({master}) behind {leaf_name} ({leaf_master}), "
              f"clocked from {gate} through {len(path) - 1} buffers")
        checks.append((macro, leaf_name))

    for fault in faults:
        print(f"sram clock bind: {fault}")
    if faults or top is None:
        print("sram clock bind: FAIL")
        return 1

    # Write one bound check for each macro
    with open(arguments.bind, "w") as bind:
        bind.write(f"// SRAM leaf clock gate checks on {top}, written from {arguments.netlist}\n\n")
        for index, (macro, leaf_name) in enumerate(checks):
            bind.write(f'bind {top} ssc_sram_clock_check #(.MACRO("{macro}")) u_sram_clock_check_{index} (\n'
                       f"  .core_clk     (core_clk),\n"
                       f"  .core_rst_n   (core_rst_n),\n"
                       f"  .regional_clk ({escaped(leaf_name)}.CLK),\n"
                       f"  .enable       ({escaped(macro)}.ce_in),\n"
                       f"  .test_enable  (test_mode),\n"
                       f"  .macro_clk    ({escaped(macro)}.clk)\n"
                       f");\n\n")
    print(f"sram clock bind: wrote {arguments.bind} with {len(checks)} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
