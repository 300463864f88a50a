#!/usr/bin/env python3
"""Markers of the stricter antenna deck, from its report and log."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c"]
         + [f"Ant.{kind}_{metal}" for metal in METALS for kind in "be"]
         + [f"Ant.{kind}_{via}" for via in VIAS for kind in "df"]
         + ["Ant.g", "Ant.h", "Ant.i"])

# The deck's cumulative ratio for each layer, as it tags the markers
RATIO_TAGS = dict(zip(METALS, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5",
                               "sum_m1_tm1", "sum_m1_tm2"]))
RATIO_TAGS.update(zip(VIAS, ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]))

DECK_LINE = re.compile(r"^\S+ \S+ \S+: Memory Usage \(\d+K\) : (.*)$")
EXIT_LINE = re.compile(r"^klayout ended with status (\d+) after (\d+) s$")
SKIPPED_CELLS = ("sg13g2_fill_", "sg13g2_decap_")


def fail(message):
    print(f"antenna_strict: FAIL: {message}")
    sys.exit(1)


def read_log(path):
    """Wall time of a deck run that reached its end and exited cleanly."""
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} does not exist or is empty")
    lines = [line for line in path.read_text(errors="replace").splitlines() if line.strip()]
    for line in lines:
        if "ERROR" in line:
            fail(f"{path}: {line}")

    # The deck logs each rule before it runs it and nothing after Ant.i, so the
    # exit line that the make target appends is what shows the report was written
    deck_lines = [found.group(1) for found in map(DECK_LINE.match, lines) if found]
    if not deck_lines or deck_lines[-1] != "Executing rule Ant.i":
        last = deck_lines[-1] if deck_lines else "none"
        fail(f"{path}: the deck stopped before its last rule, last step {last!r}")
    exit_line = EXIT_LINE.match(lines[-1])
    if not exit_line:
        fail(f"{path} does not end on klayout's exit status, last line {lines[-1]!r}")
    if exit_line.group(1) != "0":
        fail(f"{path}: klayout ended with status {exit_line.group(1)}")
    return int(exit_line.group(2))


def read_report(path, top):
    """Markers as (rule, box or shape text, ratio) from the deck's .lyrdb."""
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} does not exist or is empty")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        fail(f"{path} cannot be parsed, so it may be cut short ({error})")
    if root.tag != "report-database" or root.findtext("top-cell") != top:
        fail(f"{path} is no report of top cell {top}")
    written = {category.findtext("name") for category in root.iter("category")}
    missing = [rule for rule in RULES if rule not in written]
    if missing:
        fail(f"{path} has no category {', '.join(missing)}, so the deck did not write every rule")

    markers = []
    items = root.find("items")
    for item in [] if items is None else items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        if rule not in RULES or not values:
            fail(f"{path}: marker not understood: rule {rule!r}, values {values[:1]}")
        ratio = None
        tag = RATIO_TAGS.get(rule.split("_", 1)[-1])
        for value in values:
            if tag and value.startswith(f"[#{tag}] float: "):
                ratio = float(value.split(": ", 1)[1])
        markers.append((rule, shape_box(values[0]), ratio))
    return markers


def shape_box(text):
    """Bounding box in um of a polygon or box value, else the value itself."""
    found = re.fullmatch(r"(?:polygon|box): \(([^)]*)\)", text)
    if not found:
        return text
    points = [tuple(float(number) for number in point.split(",")) for point in found.group(1).split(";")]
    xs, ys = zip(*points)
    return (min(xs), min(ys), max(xs), max(ys))


def instances_at(database, boxes):
    """Instance and cell under the centre of each box, fill and decap left out."""
    import odb

    if not database.is_file():
        fail(f"{database} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(database))
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    centres = {box: (round((box[0] + box[2]) / 2 * scale), round((box[1] + box[3]) / 2 * scale))
               for box in boxes if isinstance(box, tuple)}
    names = {}
    for inst in block.getInsts():
        cell = inst.getMaster().getName()
        if cell.startswith(SKIPPED_CELLS):
            continue
        bbox = inst.getBBox()
        for box, (x, y) in centres.items():
            if bbox.xMin() <= x <= bbox.xMax() and bbox.yMin() <= y <= bbox.yMax():
                names[box] = f"{inst.getName()} ({cell})"
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--log", required=True, type=Path)
    parser.add_argument("--top", default="spfi_chip")
    parser.add_argument("--db", type=Path, help="database of the same layout, to name the cell under each gate")
    arguments = parser.parse_args()

    seconds = read_log(arguments.log)
    markers = read_report(arguments.report, arguments.top)
    print(f"antenna_strict: deck ran to its end in {seconds} s on {arguments.report}")
    if not markers:
        print("antenna_strict: PASS, no marker")
        return

    # One line for each gate polygon, with every rule that marks it
    groups = {}
    for rule, box, ratio in markers:
        rules, ratios = groups.setdefault(box, ([], []))
        rules.append(rule)
        if ratio is not None:
            ratios.append(ratio)
    names = instances_at(arguments.db, groups) if arguments.db else {}
    for box in sorted(groups, key=lambda box: (0, box, "") if isinstance(box, tuple) else (1, (), box)):
        rules, ratios = groups[box]
        where = f"gate {box[0]:.2f},{box[1]:.2f} to {box[2]:.2f},{box[3]:.2f} um" if isinstance(box, tuple) else box
        ratio = f", ratio {max(ratios):.2f}" if ratios else ""
        cell = f", {names.get(box, 'no instance')}" if arguments.db else ""
        print(f"MISS {where}: {' '.join(rules)}{ratio}{cell}")
    fail(f"{len(markers)} markers on {len(groups)} gate polygons")


if __name__ == "__main__":
    main()
