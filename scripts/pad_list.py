"""Pad list of the routed database, held to the specification's pad budget.

Runs in openroad -python: pad_list.py DATABASE
"""

import argparse
import csv
import hashlib
import io
import re
import sys
from collections import Counter
from pathlib import Path

import odb

BUDGET = {
    "host": 39,
    "host I/O supply": 6,
    "SPI and interrupt": 5,
    "clock, reset and test": 4,
    "PHY": 22,
    "core supply": 8,
    "other I/O supply": 2,
}

# South row, west to east, in the replaced part's order
SOUTH_ORDER = (
    ["IOVDD", "IOVSS"]
    + [f"{port}[{bit}]" for bit in range(8) for port in ("hin_data", "hout_data")]
    + ["hin_valid", "hin_ready", "hin_clk", "IOVDD", "IOVSS", "hout_refclk", "hout_clk", "hout_valid", "hout_ready"]
    + [f"{port}[{bit}]" for bit in range(8, 16) for port in ("hin_data", "hout_data")]
    + ["IOVDD", "IOVSS"]
)

COLUMNS = ["number", "side", "instance", "cell", "bond pad x (um)", "bond pad y (um)",
           "port or net", "direction", "drive", "domain"]


def fail(message):
    print(f"pad_list: FAIL: {message}")
    sys.exit(1)


def side_of(box, die):
    center_x = (box.xMin() + box.xMax()) / 2
    center_y = (box.yMin() + box.yMax()) / 2
    distances = {
        "south": center_y - die.yMin(),
        "north": die.yMax() - center_y,
        "west": center_x - die.xMin(),
        "east": die.xMax() - center_x,
    }
    return min(distances, key=distances.get)


def group_of(net, side):
    if net.startswith(("hin_", "hout_")):
        return "host"
    if net in ("IOVDD", "IOVSS"):
        return "host I/O supply" if side == "south" else "other I/O supply"
    if net.startswith("spi_") or net == "irq":
        return "SPI and interrupt"
    if net in ("clk_core", "rst_n", "test_mode", "scan_en"):
        return "clock, reset and test"
    if net.startswith("phy_") or net in ("VDDA", "VSSA"):
        return "PHY"
    if net in ("VDD", "VSS"):
        return "core supply"
    return None


def domain_of(net, cell):
    if net in ("VDD", "VSS"):
        return "core"
    # The PHY's Liberty relates its pad pins to VDDA and VSSA
    if cell == "sg13g2_IOPadAnalog":
        return "PHY analog"
    return "I/O"


def drive_of(cell):
    strength = re.search(r"Out(\d+)mA$", cell)
    if strength:
        return f"{strength.group(1)} mA"
    if cell == "sg13g2_IOPadAnalog":
        return "analog"
    return "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", type=Path)
    parser.add_argument("--csv", type=Path)
    parser.add_argument("--rst", type=Path)
    parser.add_argument("--source", help="how the header names the database (default: its path)")
    arguments = parser.parse_args()
    if not arguments.database.is_file():
        fail(f"{arguments.database} does not exist")

    db = odb.dbDatabase.create()
    odb.read_db(db, str(arguments.database))
    block = db.getChip().getBlock()
    die = block.getDieArea()
    um = block.getDbUnitsPerMicron()

    # Pad cells and their bond pads
    pads = []
    misplaced = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.getType().startswith("PAD") or master.getType() == "PAD_SPACER":
            continue
        bond = block.findInst(f"IO_BOND_{inst.getName()}")
        if bond is None:
            fail(f"{inst.getName()} has no bond pad IO_BOND_{inst.getName()}")
        nets = [term.getNet() for term in bond.getITerms() if term.getNet() is not None]
        if len(nets) != 1 or not nets[0].getBTerms():
            fail(f"bond pad of {inst.getName()} is not on exactly one port")
        net = nets[0]
        box = bond.getBBox()
        cell_box = inst.getBBox()
        side = side_of(cell_box, die)
        if side in ("south", "north"):
            along, low, high = (box.xMin() + box.xMax()) / 2, cell_box.xMin(), cell_box.xMax()
        else:
            along, low, high = (box.yMin() + box.yMax()) / 2, cell_box.yMin(), cell_box.yMax()
        if not low <= along <= high:
            misplaced.append(inst.getName())
        if net.getSigType() in ("POWER", "GROUND"):
            direction = net.getSigType().lower()
        else:
            direction = net.getBTerms()[0].getIoType().lower()
        pads.append({
            "side": side,
            "instance": inst.getName(),
            "cell": master.getName(),
            "x": (box.xMin() + box.xMax()) / 2 / um,
            "y": (box.yMin() + box.yMax()) / 2 / um,
            "net": net.getName(),
            "direction": direction,
            "drive": drive_of(master.getName()),
            "domain": domain_of(net.getName(), master.getName()),
            "group": group_of(net.getName(), side),
        })

    # Counter-clockwise from the south-west corner
    order = {
        "south": lambda pad: (0, pad["x"]),
        "east": lambda pad: (1, pad["y"]),
        "north": lambda pad: (2, -pad["x"]),
        "west": lambda pad: (3, -pad["y"]),
    }
    pads.sort(key=lambda pad: order[pad["side"]](pad))

    # Budget
    misses = []
    if misplaced:
        misses.append(f"{len(misplaced)} bond pads beside their pad cells: {' '.join(misplaced)}")
    unknown = [pad["instance"] for pad in pads if pad["group"] is None]
    if unknown:
        misses.append(f"{len(unknown)} pads in no group: {' '.join(unknown)}")
    counts = Counter(pad["group"] for pad in pads)
    for group, wanted in BUDGET.items():
        mark = "ok  " if counts[group] == wanted else "MISS"
        print(f"{mark} {group:24s} {counts[group]:3d} of {wanted}")
        if counts[group] != wanted:
            misses.append(f"{group}: {counts[group]} pads, {wanted} in the budget")
    print(f"     {'total':24s} {len(pads):3d} of {sum(BUDGET.values())}")

    south = [pad["net"] for pad in pads if pad["side"] == "south"]
    if south != SOUTH_ORDER:
        position = next((index for index, (have, want) in enumerate(zip(south, SOUTH_ORDER)) if have != want),
                        min(len(south), len(SOUTH_ORDER)))
        found = south[position] if position < len(south) else "nothing"
        misses.append(f"south row of {len(south)} pads leaves the replaced part's order at position "
                      f"{position + 1}: {found}, {SOUTH_ORDER[position] if position < len(SOUTH_ORDER) else 'nothing'} wanted")
    else:
        print(f"ok   south row order          {len(south)} pads in the replaced part's order")

    if misses:
        for miss in misses:
            print(f"MISS {miss}")
        fail(f"{len(misses)} misses on {arguments.database}")

    # Outputs
    digest = hashlib.sha256()
    with arguments.database.open("rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    source = arguments.source or str(arguments.database)
    header = f"Generated by scripts/pad_list.py from {source} (sha256 {digest.hexdigest()[:16]}). Do not edit."
    rows = [[number, pad["side"], pad["instance"], pad["cell"], f"{pad['x']:.1f}", f"{pad['y']:.1f}",
             pad["net"], pad["direction"], pad["drive"], pad["domain"]]
            for number, pad in enumerate(pads, start=1)]

    if arguments.csv:
        with arguments.csv.open("w", newline="") as handle:
            handle.write(f"# {header}\n")
            writer = csv.writer(handle)
            writer.writerow(COLUMNS)
            writer.writerows(rows)

    if arguments.rst:
        table = io.StringIO()
        csv.writer(table, lineterminator="\n").writerows(rows)
        header_row = ", ".join(f'"{column}"' for column in COLUMNS)
        body = "".join(f"   {line}\n" for line in table.getvalue().splitlines())
        arguments.rst.write_text(f".. {header}\n\n.. csv-table::\n   :header: {header_row}\n\n{body}")

    print(f"pad_list: PASS, {len(pads)} pads on {arguments.database}")


if __name__ == "__main__":
    main()
