#!/usr/bin/env python3
"""Static IR drop at the PHY's VDD and VSS pins, from the voltage files of scripts/phy_ir.tcl."""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

from workload_activity import ActivityError, verify

LIMIT_PCT = 1.5
RAIL_LIMIT_PCT = 3.0
MIN_SHARE_PCT = 95.0
NEIGHBOURHOOD_UM = 50.0


def fail(message):
    print(f"phy_ir: FAIL: {message}")
    sys.exit(1)


def read_sources(path):
    """Core supply pads that fed the analysis and their bond pads' places, as scripts/phy_ir.tcl recorded them."""
    if not path.is_file():
        fail(f"{path} does not exist, so the sources of the analysis are unknown")
    pads = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split()
        try:
            pads[fields[0]] = (float(fields[1]), float(fields[2]))
        except (IndexError, ValueError):
            fail(f"{path} line {number}: {line!r}")
        if len(fields) != 3:
            fail(f"{path} line {number}: {line!r}")
    if not pads:
        fail(f"{path} names no supply pad")
    return pads


def read_annotation(path):
    """Pins by origin of their activity, from report_activity_annotation."""
    if not path.is_file():
        fail(f"{path} does not exist, so the activity of the analysis is unknown")
    counts = {}
    for line in path.read_text().splitlines():
        found = re.fullmatch(r"\s*(\w+)\s+(\d+)\s*", line)
        if not found:
            fail(f"{path}: line not understood: {line!r}")
        counts[found.group(1)] = int(found.group(2))
    if "vcd" not in counts or "unannotated" not in counts:
        fail(f"{path} gives no vcd or unannotated count: {counts}")
    return counts


def read_instance_power(path):
    """Total power in W of every instance, from report_power -instances."""
    if not path.is_file():
        fail(f"{path} does not exist")
    power = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 5 and re.fullmatch(r"[-+.eE\d]+", fields[3]):
            power[fields[4].replace("\\", "")] = float(fields[3])
    if not power:
        fail(f"{path} gives no instance power")
    return power


def module_of(instance):
    """The RTL instance path that a flat cell name starts with."""
    parts = []
    for part in instance.replace("\\", "").split(".")[:-1]:
        if not re.fullmatch(r"u_\w+(\[\d+\])?", part):
            break
        parts.append(part)
    return ".".join(parts) or "top level"


def read_voltages(path, instance, terminal, sources=()):
    """Voltages of instance/terminal, the lowest and highest node with its place, and every node's place."""
    if not path.is_file():
        fail(f"{path} does not exist")
    with path.open(newline="") as handle:
        rows = list(csv.reader(handle))
    if len(rows) < 2:
        fail(f"{path} holds no node")
    header = [name.strip().lower() for name in rows[0]]
    try:
        instance_column = header.index("instance")
        terminal_column = header.index("terminal")
        voltage_column = header.index("voltage")
        x_column = header.index("x location")
        y_column = header.index("y location")
    except ValueError:
        fail(f"{path} lacks one of the columns Instance, Terminal, X location, Y location, Voltage: {rows[0]}")

    pin = []
    pads = {}
    places = {}
    lowest = highest = None
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(header):
            fail(f"{path} line {number} has {len(row)} fields, {len(header)} expected")
        try:
            voltage = float(row[voltage_column])
        except ValueError:
            fail(f"{path} line {number}: voltage {row[voltage_column]!r}")
        if not math.isfinite(voltage):
            fail(f"{path} line {number}: voltage {row[voltage_column]!r}, so the analysis did not solve")
        try:
            place = (float(row[x_column]), float(row[y_column]))
        except ValueError:
            fail(f"{path} line {number}: place {row[x_column]!r} {row[y_column]!r}")
        node = (voltage, row[instance_column].strip(), place)
        places[row[instance_column].strip().replace("\\", "")] = place
        if lowest is None or voltage < lowest[0]:
            lowest = node
        if highest is None or voltage > highest[0]:
            highest = node
        if row[instance_column].strip() == instance and row[terminal_column].strip() == terminal:
            pin.append(voltage)
        if row[instance_column].strip() in sources and row[terminal_column].strip() == terminal.lower():
            pads[row[instance_column].strip()] = voltage
    if not pin:
        fail(f"{path} has no node of {instance}/{terminal}")
    absent = [pad for pad in sources if pad not in pads]
    if absent:
        fail(f"{path} has no node of the supply pads {', '.join(absent)}")
    return pin, lowest, highest, pads, places


def describe(node, places, power, sources_places, net):
    """Where a node lies and what draws current near it, as lines to print."""
    _, instance, (x, y) = node
    near = []
    for name, (other_x, other_y) in places.items():
        if math.hypot(other_x - x, other_y - y) <= NEIGHBOURHOOD_UM and name in power:
            near.append((power[name], name))
    near.sort(reverse=True)
    drawn = sum(value for value, _ in near)
    pad, distance = min(((pad, math.hypot(px - x, py - y)) for pad, (px, py) in sources_places.items()),
                        key=lambda item: item[1])
    busiest = ", ".join(f"{name} {1000 * value:.3f} mW" for value, name in near[:3])
    own = power.get(instance.replace("\\", ""))
    return [f"     {net} worst node {instance} ({module_of(instance)}) at {x:.1f} {y:.1f} um, "
            f"{'no power of its own' if not own else f'{1000 * own:.3f} mW of its own'}",
            f"     {net} within {NEIGHBOURHOOD_UM:g} um: {len(near)} instances draw {1000 * drawn:.2f} mW, most {busiest}",
            f"     {net} nearest source {pad}, {distance:.0f} um away"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="folder with the voltage and source files of VDD and VSS")
    parser.add_argument("--instance", default="u_phy")
    parser.add_argument("--supply", type=float, default=1.2, help="supply of the typical corner")
    parser.add_argument("--activity", required=True, help="VCD of the workload's window that the analysis read")
    parser.add_argument("--db", required=True, help="database of the analysis")
    arguments = parser.parse_args()
    folder = Path(arguments.ir)
    supply = arguments.supply

    # Activity
    try:
        record = verify(arguments.activity, arguments.db)
    except ActivityError as error:
        fail(error)
    counts = read_annotation(folder / "annotation.rpt")
    share = 100.0 * counts["vcd"] / sum(counts.values())
    print(f"     activity of {record['start_ns']:.3f} to {record['end_ns']:.3f} ns of the workload run, "
          f"{counts['vcd']} of {sum(counts.values())} pins ({share:.2f}%) from the simulation")
    if share < MIN_SHARE_PCT:
        fail(f"{share:.2f}% of the pins take their activity from the simulation, at least {MIN_SHARE_PCT:g}% needed")
    power = read_instance_power(folder / "instances.rpt")

    misses = 0
    for net in ("VDD", "VSS"):
        sources = read_sources(folder / f"{net}.sources")
        pin, lowest, highest, pads, places = read_voltages(folder / f"{net}.voltage.csv", arguments.instance, net,
                                                           sources)
        reference = supply if net == "VDD" else 0.0
        for pad, voltage in pads.items():
            print(f"     {net} source {pad}: {1000 * abs(reference - voltage):.2f} mV at its own {net.lower()} pin")
        if net == "VDD":
            if highest[0] > supply * 1.001:
                fail(f"{net} reaches {highest[0]:.4f} V, above the {supply:g} V supply given")
            drop = supply - min(pin)
            rail_drop = supply - lowest[0]
            worst = lowest
        else:
            if lowest[0] < -supply * 0.001:
                fail(f"{net} reaches {lowest[0]:.4f} V, below 0 V")
            drop = max(pin)
            rail_drop = highest[0]
            worst = highest
        where = f"{worst[1]} at {worst[2][0]:.4f} {worst[2][1]:.4f}"
        for name, value, limit in ((f"{arguments.instance}/{net}", drop, LIMIT_PCT),
                                   (f"{net} worst node, {where}", rail_drop, RAIL_LIMIT_PCT)):
            percent = 100.0 * value / supply
            verdict = "ok" if percent <= limit else "MISS"
            if verdict == "MISS":
                misses += 1
            print(f"{verdict:4} {name}: {1000 * value:.1f} mV, {percent:.2f}% of {supply:g} V, limit {limit:g}%")
        for line in describe(worst, places, power, sources, net):
            print(line)
    if misses:
        fail(f"{misses} drops over their limit")
    print("phy_ir: PASS")


if __name__ == "__main__":
    main()
