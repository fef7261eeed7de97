#!/usr/bin/env python3
# Scan chains of a netlist

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
BACKSLASH = "\\"
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
CLOCKED = re.compile(r"^\s*always\s*@\s*\(\s*posedge\s+(\w+)\s*\)", re.MULTILINE)


def fail(message):
    print(f"scan chains: {message}")
    print("SCAN CHAINS FAIL")
    sys.exit(1)


def macro_clock_pins(models):
    pins = {}
    for model in models:
        try:
            with open(model) as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read {model}: {error}")
        module = MODULE.search(text)
        clocks = set(CLOCKED.findall(text))
        if module is None or len(clocks) != 1:
            fail(f"{model}: expected one module with one clock, found "
                 f"{'no module' if module is None else module.group(1)} and clocks {sorted(clocks) or 'none'}")
        pins[module.group(1)] = clocks.pop()
    return pins


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--include", required=True, help="SystemVerilog include with the chain lengths")
    parser.add_argument("--table", required=True, help="text table of the chains")
    parser.add_argument("--max-length", type=int, default=1000)
    parser.add_argument("--macro-model", action="append", default=[], help="simulation model of an SRAM macro")
    parser.add_argument("--macros", type=int, help="number of SRAM macros the netlist must hold")
    parser.add_argument("--macro-include", help="SystemVerilog include with the SRAM clock pins")
    args = parser.parse_args()
    if args.macro_include and (not args.macro_model or args.macros is None):
        parser.error("--macro-include needs --macro-model and --macros")
    clock_pins = macro_clock_pins(args.macro_model)

    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {args.netlist}: {error}")

    # Read the instances and the loads of every net
    cells = {}
    loads = defaultdict(list)
    outputs = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells[name] = (cell, pins)
        outputs[name] = pins.get("Y", pins.get("QN"))
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))
    if not cells:
        fail(f"no instances in {args.netlist}")
    scan_flops = [name for name, (cell, _) in cells.items() if cell.startswith("SDF")]
    print(f"scan chains: {len(cells)} instances, {len(scan_flops)} scan flops in {args.netlist}")

    width = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", text, re.MULTILINE)
    if width is None:
        fail("no scan_in port")
    chains = int(width.group(1)) + 1

    # Collect scan_en and its buffered copies
    enable_nets = set()
    visited = set()
    step = [("scan_en", 0)]
    while step:
        current, inversions = step.pop()
        if (current, inversions % 2) in visited:
            continue
        visited.add((current, inversions % 2))
        if inversions % 2 == 0:
            enable_nets.add(current)
        for name, pin in loads.get(current, []):
            cell = cells[name][0]
            if BUFFER.match(cell):
                step.append((outputs[name], inversions + bool(INVERTER.match(cell))))

    # Follow each chain from its input, past buffers, inverters and its scan_en gate
    rows = []
    seen = set()
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        flops = []
        inverters = 0
        while True:
            step = [(net, 0)]
            following = []
            reached_output = False
            while step:
                current, inversions = step.pop()
                if current == f"scan_out[{chain}]":
                    reached_output = True
                    out_inversions = inversions
                for name, pin in loads.get(current, []):
                    cell = cells[name][0]
                    if BUFFER.match(cell):
                        step.append((outputs[name], inversions + bool(INVERTER.match(cell))))
                    elif cell.startswith("AND2") and pin in ("A", "B"):
                        # Pass an AND gate whose other input is scan_en, open in shift
                        other = cells[name][1].get("B" if pin == "A" else "A")
                        if other in enable_nets:
                            step.append((outputs[name], inversions))
                    elif cell.startswith("SDF") and pin == "SI":
                        following.append((name, inversions))
            if len(following) > 1:
                fail(f"chain {chain} forks after {len(flops)} flops")
            if not following:
                break
            name, inversions = following[0]
            if name in seen:
                fail(f"chain {chain} meets {name} a second time")
            seen.add(name)
            flops.append(name)
            inverters += inversions
            net = outputs.get(name)
            if net is None:
                fail(f"chain {chain} stops at {name}, whose output is open")
        if not reached_output:
            fail(f"chain {chain} ends after {len(flops)} flops short of scan_out[{chain}]")
        if not flops:
            fail(f"chain {chain} holds no flop")
        inverters += out_inversions
        inverted = (len(flops) + inverters) % 2
        rows.append((chain, len(flops), inverters, inverted, flops[0], flops[-1]))
        print(f"scan chains: chain {chain:2d} {len(flops):4d} flops, {inverters} inverters, "
              f"{'inverting' if inverted else 'not inverting'}")

    # Hold the chains to the scan flops and the length limit
    if len(seen) != len(scan_flops):
        fail(f"{len(seen)} flops on chains, {len(scan_flops)} scan flops in the netlist")
    longest = max(row[1] for row in rows)
    if longest > args.max_length:
        fail(f"a chain has {longest} flops, over {args.max_length}")

    # Find the SRAM macros and their clock pins
    if args.macro_include:
        macros = [(name, cell) for name, (cell, _) in cells.items() if cell in clock_pins]
        if len(macros) != args.macros:
            fail(f"{len(macros)} SRAM macros ({', '.join(sorted(clock_pins))}) in {args.netlist}, "
                 f"expected {args.macros}")
        labels = ",\n  ".join(f'"{name.lstrip(BACKSLASH)}/{clock_pins[cell]}"' for name, cell in macros)
        with open(args.macro_include, "w") as handle:
            handle.write(f"// SRAM clock pins of {args.netlist}, written by scripts/scan_chains.py\n")
            handle.write(f"localparam int MACROS = {len(macros)};\n")
            handle.write(f"localparam string MACRO_PIN [MACROS] = '{{\n  {labels}}};\n")
            handle.write("wire [MACROS-1:0] macro_clock;\n")
            for index, (name, cell) in enumerate(macros):
                # End an escaped name with a space, or the pin becomes part of it
                reference = f"{name} " if name.startswith(BACKSLASH) else name
                handle.write(f"assign macro_clock[{index}] = dut.{reference}.{clock_pins[cell]};\n")
        kinds = ", ".join(f"{sum(cell == kind for _, cell in macros)} {kind}" for kind in sorted(clock_pins))
        print(f"scan chains: {len(macros)} SRAM clock pins ({kinds}); wrote {args.macro_include}")

    # Write the include for the testbench and the table
    lengths = ", ".join(str(row[1]) for row in rows)
    inversions = ", ".join(str(row[3]) for row in rows)
    with open(args.include, "w") as handle:
        handle.write(f"// Scan chains of {args.netlist}, written by scripts/scan_chains.py\n")
        handle.write(f"localparam int CHAINS = {chains};\n")
        handle.write(f"localparam int LONGEST = {longest};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTED [CHAINS] = '{{{inversions}}};\n")
    with open(args.table, "w") as handle:
        handle.write("chain length inverters inverted first last\n")
        for row in rows:
            handle.write(" ".join(str(item) for item in row) + "\n")
    print(f"scan chains: {chains} chains, {len(seen)} flops, longest {longest}; wrote {args.include}")
    print("SCAN CHAINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
