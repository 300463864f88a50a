#!/usr/bin/env python3
"""Checks that a VCD of the workload's window, as gate_sim.py writes it, is whole and belongs to the database."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

SCOPE = ["power_window", "spfi_tb", "dut"]
UNITS_NS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


class ActivityError(Exception):
    pass


def header(path):
    """The VCD's time unit in ns and the scopes on the way to the dut."""
    unit_ns = None
    scopes = []
    deepest = []
    text = ""
    offset = 0
    with path.open("rb") as handle:
        for raw in handle:
            offset += len(raw)
            line = raw.decode(errors="replace")
            text += line
            if "$end" not in line and "$enddefinitions" not in line:
                continue
            found = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", text)
            if found and found.group(2) in UNITS_NS:
                unit_ns = int(found.group(1)) * UNITS_NS[found.group(2)]
            scope = re.search(r"\$scope\s+\w+\s+(\S+)\s+\$end", text)
            if scope:
                scopes.append(scope.group(1))
                if scopes[:len(SCOPE)] == SCOPE:
                    deepest = SCOPE
            if re.search(r"\$upscope\s+\$end", text) and scopes:
                scopes.pop()
            if "$enddefinitions" in text:
                return unit_ns, deepest, offset
            text = ""
    raise ActivityError(f"{path} has no $enddefinitions, so its header is cut short")


def first_time(path, offset):
    with path.open("rb") as handle:
        handle.seek(offset)
        for line in handle:
            if line.startswith(b"#"):
                return int(line[1:])
    raise ActivityError(f"{path} has no time step after its header")


def last_time(path):
    size = path.stat().st_size
    with path.open("rb") as handle:
        handle.seek(max(0, size - (1 << 16)))
        tail = handle.read()
    if not tail.endswith(b"\n"):
        raise ActivityError(f"{path} ends within a line, so it is cut short")
    times = re.findall(rb"^#(\d+)\s*$", tail, re.MULTILINE)
    if not times:
        raise ActivityError(f"{path} has no time step in its last 64 kB")
    return int(times[-1])


def verify(vcd, database):
    """The window record of a VCD, once the file and the record agree with each other and with the database."""
    vcd = Path(vcd)
    record_path = vcd.with_suffix(".window.json")
    if not vcd.is_file():
        raise ActivityError(f"{vcd} does not exist (the gate-sim check writes it)")
    if not record_path.is_file():
        raise ActivityError(f"{record_path} does not exist, so the window of {vcd.name} is unknown")
    try:
        record = json.loads(record_path.read_text())
        from_ns = float(record["from_ns"])
        to_ns = float(record["to_ns"])
        recorded_hash = record["database_sha256"]
    except (ValueError, KeyError, TypeError) as error:
        raise ActivityError(f"{record_path} cannot be read ({error!r})")

    unit_ns, scope, offset = header(vcd)
    if unit_ns is None:
        raise ActivityError(f"{vcd} gives no time unit that can be read")
    if scope != SCOPE:
        raise ActivityError(f"{vcd} has no scope {'/'.join(SCOPE)}")
    start_ns = first_time(vcd, offset) * unit_ns
    end_ns = last_time(vcd) * unit_ns
    # The run stops 1 ps after the window, which the last time step may show
    if abs(start_ns - from_ns) > 0.001 or not to_ns - 0.001 <= end_ns <= to_ns + 0.002:
        raise ActivityError(f"{vcd} covers {start_ns:.3f} to {end_ns:.3f} ns, the window is {from_ns:.3f} to "
                            f"{to_ns:.3f} ns")

    database = Path(database).resolve()
    if not database.is_file():
        raise ActivityError(f"{database} does not exist")
    if hashlib.sha256(database.read_bytes()).hexdigest() != recorded_hash:
        raise ActivityError(f"{vcd.name} was written from {record.get('database')}, not from {database}")
    record["start_ns"] = start_ns
    record["end_ns"] = end_ns
    return record


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--db", required=True, help="database whose netlist the workload ran on")
    arguments = parser.parse_args()
    try:
        record = verify(arguments.vcd, arguments.db)
    except ActivityError as error:
        print(f"workload_activity: FAIL: {error}")
        sys.exit(1)
    print(f"workload_activity: {arguments.vcd} covers {record['start_ns']:.3f} to {record['end_ns']:.3f} ns "
          f"({(record['to_ns'] - record['from_ns']) / 1000:.1f} us), {record['upstream_words']} words upstream and "
          f"{record['downstream_words']} downstream, of {record['database']}")


if __name__ == "__main__":
    main()
