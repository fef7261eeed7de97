#!/usr/bin/env python3
# Grade lockstep wrapper

import argparse
import pathlib
import re
import sys

TOP = "finfoot_ssc"
RESETS = ["core_rst_n", "bcn_rst_n", "apb_presetn"]
CORE_CLOCK = "core_clk"
APB_CLOCK = "apb_pclk"
APB_PREFIX = "apb_"
MISMATCH_LINES = 40

DECLARATION = re.compile(r"^\s*(module|package|interface)\s+(\w+)", re.MULTILINE)
PARAMETER = re.compile(r"^\s*parameter\s+(?:int\s+)?(\w+)\s*=\s*([^,]+?)\s*,?\s*$")
PORT = re.compile(r"^\s*(input|output)\s+(?:logic|wire)\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*$")
IGNORED = re.compile(r"^\s*(//.*)?$")


def fail(message):
    print(f"lockstep: {message}")
    sys.exit(1)


def strip_comment(line):
    return line.split("//", 1)[0].rstrip()


# Split the top's header into parameters and ports, and refuse any line
# that is neither, so that a changed header cannot drop a port unseen
def read_header(path):
    text = path.read_text()
    start = re.search(rf"^module\s+{TOP}\s*#?\s*\(?\s*$", text, re.MULTILINE)
    if not start:
        fail(f"no 'module {TOP}' header in {path}")
    lines = text[start.end():].splitlines()
    parameters = []
    ports = []
    section = "parameters" if "#" in start.group(0) else "ports"
    for number, line in enumerate(lines, start=1):
        code = strip_comment(line)
        if section == "parameters":
            if re.match(r"^\s*\)\s*\(\s*$", code):
                section = "ports"
                continue
            match = PARAMETER.match(code)
            if match:
                parameters.append((match.group(1), match.group(2)))
                continue
        else:
            if re.match(r"^\s*\);\s*$", code):
                return parameters, ports
            if re.match(r"^\s*\(\s*$", code):
                continue
            match = PORT.match(code)
            if match:
                ports.append((match.group(1), match.group(2) or "", match.group(3)))
                continue
        if not IGNORED.match(line):
            fail(f"unparsed line in the header of {path}: {line.strip()}")
    fail(f"no end of the port list in {path}")


# Copy one tree with every module and package it declares prefixed
def copy_tree(source, prefix, target):
    files = sorted(source.glob("*.sv"))
    if not files:
        fail(f"no .sv files in {source}")
    for path in source.iterdir():
        if path.suffix not in (".sv",):
            fail(f"unexpected file {path} in an RTL folder")
    texts = {path.name: path.read_text() for path in files}

    # Refuse text macros, which would leak from one copy into the other
    for name, text in texts.items():
        if re.search(r"^\s*`(define|include)\b", text, re.MULTILINE):
            fail(f"{source / name} has a `define or `include, which the copies would share")

    # Collect declared names
    declared = {}
    packages = set()
    for name, text in texts.items():
        for kind, identifier in DECLARATION.findall(text):
            if identifier in declared:
                fail(f"{identifier} is declared twice in {source}")
            declared[identifier] = name
            if kind == "package":
                packages.add(name)
    if TOP not in declared:
        fail(f"no module {TOP} in {source}")

    # Prefix every whole-word use of a declared name
    pattern = re.compile(r"\b(" + "|".join(sorted(declared, key=len, reverse=True)) + r")\b")
    target.mkdir(parents=True, exist_ok=True)
    for stale in target.glob("*.sv"):
        if stale.name not in texts:
            stale.unlink()
    written = []
    for name, text in texts.items():
        renamed = pattern.sub(lambda match: prefix + match.group(1), text)
        write_if_changed(target / name, renamed)
        written.append(target / name)

    # List package files first
    written.sort(key=lambda path: (path.name not in packages, path.name))
    print(f"lockstep: {source} copied to {target}, {len(declared)} names prefixed with {prefix}")
    return written


def write_if_changed(path, text):
    if path.exists() and path.read_text() == text:
        return
    path.write_text(text)


def declaration(direction, width, name, last):
    separator = "" if last else ","
    width = f"{width} " if width else ""
    return f"  {direction:<6} logic {width}{name}{separator}"


# Split a port into slices of one lane (or one bit of a parameter-wide
# port), so that an open slice does not excuse the others
def slices(width, parameters):
    names = {name for name, _ in parameters}
    match = re.fullmatch(r"\[(?:(\d+)\*)?(\w+)-1:0\]", width)
    if match and match.group(2) in names:
        return int(match.group(1) or 1), match.group(2)
    return None


def compare(clock, group, parameters):
    body = []
    for width, name in group:
        split = slices(width, parameters)
        if split:
            size, count = split
            body += [
                f"    for (int index = 0; index < {count}; index++) begin",
                f"      if (reference_second_{name}[{size}*index +: {size}] !== reference_{name}[{size}*index +: {size}])",
                "        open_slices++;",
                f"      else if ({name}[{size}*index +: {size}] !== reference_{name}[{size}*index +: {size}])",
                f"        mismatch($sformatf(\"{name}[%0d:%0d]\", {size}*index + {size - 1}, {size}*index), \"{clock}\",",
                f"                 $sformatf(\"%h\", {name}[{size}*index +: {size}]), $sformatf(\"%h\", reference_{name}[{size}*index +: {size}]));",
                "    end",
            ]
        else:
            body += [
                f"    if (reference_second_{name} !== reference_{name})",
                "      open_slices++;",
                f"    else if ({name} !== reference_{name})",
                f"      mismatch(\"{name}\", \"{clock}\", $sformatf(\"%h\", {name}), $sformatf(\"%h\", reference_{name}));",
            ]
    return body


def wrapper(parameters, ports):
    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    apb_outputs = [(width, name) for width, name in outputs if name.startswith(APB_PREFIX)]
    names = [name for _, _, name in ports]
    for needed in RESETS + [CORE_CLOCK, APB_CLOCK]:
        if needed not in names:
            fail(f"the top has no port {needed}")
    if not outputs or not apb_outputs:
        fail("the top has no outputs to compare")

    lines = ["// Grade against release 2.0 in lockstep", "", f"module {TOP} #("]
    lines += [f"  parameter int {name} = {value}" + ("," if index < len(parameters) - 1 else "")
              for index, (name, value) in enumerate(parameters)]
    lines += [") ("]
    lines += [declaration(direction, width, name, index == len(ports) - 1)
              for index, (direction, width, name) in enumerate(ports)]
    lines += [");", "", "  timeunit 1ns;", "  timeprecision 1ps;", ""]

    # Instances
    lines += ["  // Reference outputs"]
    for prefix in ("reference_", "reference_second_"):
        lines += [f"  logic {width + ' ' if width else ''}{prefix}{name};" for width, name in outputs]
    lines += [""]
    lines += [
        "  // A second reference copy starts from other random flops in the run from",
        "  // a random state. Where the two reference copies differ, release 2.0's",
        "  // own value depends on the start state, so that slice is not compared.",
    ]
    overrides = ", ".join(f".{name}({name})" for name, _ in parameters)
    instances = (("grade_", "u_grade", ""), ("reference_", "u_reference", "reference_"),
                 ("reference_", "u_reference_second", "reference_second_"))
    for prefix, label, output_prefix in instances:
        lines += [f"  {prefix}{TOP} #({overrides}) {label} ("]
        connections = []
        for direction, width, name in ports:
            signal = f"{output_prefix}{name}" if direction == "output" else name
            connections.append(f"    .{name} ({signal})")
        lines += [",\n".join(connections), "  );", ""]

    # Counters and arming
    lines += [
        "  // Comparison state",
        "  longint core_cycle = 0;",
        "  longint apb_cycle = 0;",
        "  longint core_compared = 0;",
        "  longint core_skipped = 0;",
        "  longint apb_compared = 0;",
        "  longint open_slices = 0;",
        "  longint mismatches = 0;",
        "  longint previous;",
        "  bit announced = 1'b0;",
    ]
    lines += [f"  bit {reset}_seen = 1'b0;" for reset in RESETS]
    lines += [
        "",
        "  // Compare only once every reset input has been asserted. In every run",
        "  // but the one from a random state the resets are low from time zero.",
    ]
    lines += [f"  always @(negedge {reset}) {reset}_seen = 1'b1;" for reset in RESETS]
    lines += [
        "",
        "  function automatic bit armed();",
        "    return " + " && ".join(f"{reset}_seen" for reset in RESETS) + ";",
        "  endfunction",
        "",
    ]

    # Report
    lines += [
        "  function automatic void mismatch(string port, string clock, string grade_value, string reference_value);",
        "    mismatches++;",
        f"    if (mismatches <= {MISMATCH_LINES}) begin",
        "      $display(\"LOCKSTEP MISMATCH %s at %0.3f ns, core cycle %0d, %s edge: grade %s, reference %s\",",
        "               port, $realtime, core_cycle, clock, grade_value, reference_value);",
        "    end",
        "  endfunction",
        "",
        "  function automatic void summary();",
        "    $display(\"LOCKSTEP %0d core edges compared, %0d core edges before every reset, %0d APB edges compared, %0d open slices, %0d mismatches\",",
        "             core_compared, core_skipped, apb_compared, open_slices, mismatches);",
        "  endfunction",
        "",
    ]

    # Core edges
    lines += [f"  // Compare every output at {CORE_CLOCK}", f"  always @(posedge {CORE_CLOCK}) begin"]
    lines += [f"    if ({reset} !== 1'b1) {reset}_seen = 1'b1;" for reset in RESETS]
    lines += [
        "    if (armed()) begin",
        "      if (!announced) $display(\"LOCKSTEP comparing from core cycle %0d\", core_cycle);",
        "      announced = 1'b1;",
        "      core_compared++;",
        "      previous = mismatches;",
    ]
    lines += ["  " + line for line in compare(CORE_CLOCK, outputs, parameters)]
    lines += [
        "      if (mismatches != previous) begin",
        "        summary();",
        "        $error(\"LOCKSTEP FAIL: %0d output slice(s) differ at core cycle %0d\", mismatches - previous, core_cycle);",
        "      end",
        "    end else begin",
        "      core_skipped++;",
        "    end",
        "    core_cycle++;",
        "  end",
        "",
    ]

    # APB edges
    lines += [
        f"  // Compare the APB outputs at {APB_CLOCK} too",
        f"  always @(posedge {APB_CLOCK}) begin",
        "    if (armed()) begin",
        "      apb_compared++;",
        "      previous = mismatches;",
    ]
    lines += ["  " + line for line in compare(APB_CLOCK, apb_outputs, parameters)]
    lines += [
        "      if (mismatches != previous) begin",
        "        summary();",
        "        $error(\"LOCKSTEP FAIL: %0d APB output(s) differ at APB edge %0d\", mismatches - previous, apb_cycle);",
        "      end",
        "    end",
        "    apb_cycle++;",
        "  end",
        "",
        "  final summary();",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write a lockstep wrapper of two RTL trees")
    parser.add_argument("--grade", required=True, type=pathlib.Path)
    parser.add_argument("--reference", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    # Check both tops
    for tree in (args.grade, args.reference):
        if not (tree / f"{TOP}.sv").is_file():
            fail(f"no {tree / (TOP + '.sv')}")
    grade_header = read_header(args.grade / f"{TOP}.sv")
    reference_header = read_header(args.reference / f"{TOP}.sv")
    if grade_header != reference_header:
        fail("the grade's top has other parameters or ports than the reference's")
    parameters, ports = reference_header
    outputs = [name for direction, _, name in ports if direction == "output"]
    print(f"lockstep: {len(ports)} ports, {len(outputs)} outputs compared ({', '.join(outputs)})")

    # Copy both trees and write the wrapper
    files = copy_tree(args.grade, "grade_", args.out / "grade")
    files += copy_tree(args.reference, "reference_", args.out / "reference")
    write_if_changed(args.out / f"{TOP}.sv", wrapper(parameters, ports))
    files.append(args.out / f"{TOP}.sv")
    write_if_changed(args.out / "files.f", "".join(f"{path.resolve()}\n" for path in files))
    print(f"lockstep: wrapper {args.out / (TOP + '.sv')}, file list {args.out / 'files.f'}")


if __name__ == "__main__":
    main()
