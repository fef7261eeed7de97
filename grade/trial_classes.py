#!/usr/bin/env python3
"""Failing and near endpoints by path class."""
import argparse
import re
import sys

# Classes in order of precedence: the first that matches a path takes it
CLASSES = [
    ("TX leaf-gate enable", lambda s, e: re.search(r"u_tx\.u_buffer[01]\.u_clock_gate\.u_icg/ENA$", e)),
    ("leaf-gate enable, RX and tables", lambda s, e: re.search(r"u_clock_gate\.u_icg/ENA$", e)),
    ("regional gate enable", lambda s, e: re.search(r"(g_lane_gate|u_tables_gate).*u_icg/ENA$", e)),
    ("reset fanout to port registers", lambda s, e: re.match(r"(u_core_reset\.stage2|core_rst_n)", s)),
    ("host RX", lambda s, e: s.startswith("host_rx_ready") or ".u_rx.u_host." in s + " " + e
        or e.startswith("host_rx_")),
    ("host TX", lambda s, e: s.startswith("host_tx_") or ".u_tx.u_host." in s + " " + e
        or e.startswith("host_tx_")),
    ("time of day", lambda s, e: "u_tod." in s + " " + e or e.startswith("tod_")),
    ("servo", lambda s, e: "u_servo." in s + " " + e),
    ("aligner", lambda s, e: re.search(r"u_(realign|aligner)\.", s + " " + e)),
    ("CRC", lambda s, e: ".u_crc." in s + " " + e),
    ("arbiters", lambda s, e: "arbiter" in s + " " + e),
    ("others", lambda s, e: True),
]


def classify(start, end):
    start, end = start.replace("\\", ""), end.replace("\\", "")
    for name, match in CLASSES:
        if match(start, end):
            return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ends", help="lines of slack, startpoint and endpoint")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    # Keep the worst path to each endpoint, because the gate enables are
    # listed twice, under the bound and among every gate
    worst = {}
    with open(args.ends) as ends:
        for number, line in enumerate(ends, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"trial classes: {args.ends}:{number}: cannot read '{line.rstrip()}'")
            slack = float(fields[0])
            if fields[2] not in worst or slack < worst[fields[2]][0]:
                worst[fields[2]] = (slack, fields[1], fields[2])
    rows = {name: [] for name, _ in CLASSES}
    for slack, start, end in worst.values():
        rows[classify(start, end)].append((slack, start, end))
    count = len(worst)
    if count == 0:
        sys.exit(f"trial classes: {args.ends} has no endpoint")

    # Print one row per class, worst path first
    print(f"trial classes {args.label}: {count} endpoints, every clock gate enable among them")
    print(f"{'class':34} {'< 0':>5} {'< 32':>5} {'worst':>7}  worst path")
    for name, _ in CLASSES:
        paths = sorted(rows[name])
        if not paths:
            print(f"{name:34} {0:5d} {0:5d} {'':>7}  none")
            continue
        failing = sum(1 for slack, _, _ in paths if slack < 0)
        near = sum(1 for slack, _, _ in paths if slack < 32)
        slack, start, end = paths[0]
        print(f"{name:34} {failing:5d} {near:5d} {slack:7.1f}  {start} -> {end}")


if __name__ == "__main__":
    main()
