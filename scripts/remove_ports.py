#!/usr/bin/env python3
# Output ports off a netlist

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Turn output ports of a flat netlist into internal wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        print(f"remove ports: FAIL, cannot read {args.netlist}: {error}")
        return 1

    # Find the one module and its header
    modules = re.findall(r"^module\s+(\w+)\s*\(", text, re.MULTILINE)
    if len(modules) != 1:
        print(f"remove ports: FAIL, {args.netlist} holds {len(modules)} modules, one expected")
        return 1
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL)
    if header is None:
        print(f"remove ports: FAIL, no port list in {args.netlist}")
        return 1

    ports = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in ports:
            print(f"remove ports: FAIL, {port} is not a port of {modules[0]}")
            return 1

        # Drop the port from the header and declare it as a wire
        declaration = re.compile(r"^(\s*)output(\s+\[\d+:\d+\])?\s+" + re.escape(port) + r"\s*;", re.MULTILINE)
        if len(declaration.findall(text)) != 1:
            print(f"remove ports: FAIL, no single output declaration of {port}")
            return 1
        text = declaration.sub(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text)
        ports.remove(port)
        print(f"remove ports: {port} is now an internal wire")

    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL)
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(ports) + text[end:]

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"remove ports: wrote {args.output} with {len(ports)} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
