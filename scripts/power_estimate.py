#!/usr/bin/env python3
"""Power of the final database at the workload's activity, by group and by supply, typical corner."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

from workload_activity import ActivityError, verify

SCRIPT_DIR = Path(__file__).resolve().parent
MIN_SHARE_PCT = 95.0
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad"]


def fail(message):
    print(f"power_estimate: FAIL: {message}")
    sys.exit(1)


def io_share_liberty(source, target):
    """A copy of the pad Liberty that keeps only the power groups of iovdd and iovss."""
    text = source.read_text()
    kept = []
    position = 0
    dropped = 0
    for group in re.finditer(r"(internal_power|leakage_power)\s*\(\s*\)\s*\{", text):
        if group.start() < position:
            continue
        depth = 0
        for index in range(group.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
        body = text[group.start():index + 1]
        supply = re.search(r"related_pg_pin\s*:\s*\"?(\w+)\"?\s*;", body)
        if supply is None:
            fail(f"{source}: a {group.group(1)} group without related_pg_pin at offset {group.start()}")
        kept.append(text[position:group.start()])
        if supply.group(1) in ("iovdd", "iovss"):
            kept.append(body)
        else:
            dropped += 1
        position = index + 1
    kept.append(text[position:])
    copy = "".join(kept)
    # Cells whose groups are all gone would fall back to this figure
    copy = re.sub(r"cell_leakage_power\s*:\s*[^;]+;", "cell_leakage_power : 0;", copy)
    copy = re.sub(r"^library\s*\(\s*(\w+)\s*\)", r"library (\1_iovdd_share)", copy, count=1, flags=re.MULTILINE)
    target.write_text(copy)
    return dropped


def annotation(path):
    """Pins by origin of their activity, from report_activity_annotation."""
    counts = {}
    for line in path.read_text().splitlines():
        found = re.fullmatch(r"\s*(\w+)\s+(\d+)\s*", line)
        if found:
            counts[found.group(1)] = int(found.group(2))
        elif line.strip() and not line.startswith(("Annotated", "Unannotated", "  ")):
            fail(f"{path}: line not understood: {line!r}")
    if "unannotated" not in counts or "vcd" not in counts:
        fail(f"{path} gives no vcd or unannotated count: {counts}")
    return counts


def power_table(path, names):
    """Internal, switching, leakage and total power in W of each named row."""
    rows = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] in names:
            try:
                rows[fields[0]] = [float(value) for value in fields[1:5]]
            except ValueError:
                fail(f"{path}: row not understood: {line!r}")
    missing = [name for name in names if name not in rows]
    if missing:
        fail(f"{path} has no row for {', '.join(missing[:5])}{' ...' if len(missing) > 5 else ''}")
    return rows


def instance_table(path, names):
    """The same for each instance of report_power -instances, whose name comes last."""
    rows = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 5 and fields[4] in names:
            try:
                rows[fields[4]] = [float(value) for value in fields[:4]]
            except ValueError:
                fail(f"{path}: row not understood: {line!r}")
    missing = [name for name in names if name not in rows]
    if missing:
        fail(f"{path} has no row for {', '.join(missing[:5])}{' ...' if len(missing) > 5 else ''}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", required=True, help="sign-off's typical SPEF")
    parser.add_argument("--activity", required=True, help="VCD of the workload's window from gate_sim.py")
    parser.add_argument("--out", required=True)
    parser.add_argument("--phy-power-mw", type=float, required=True,
                        help="the PHY's digital power, an estimate, since its Liberty has none")
    arguments = parser.parse_args()
    start = time.monotonic()
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for name in ("annotation.rpt", "unannotated.rpt", "groups.rpt", "pads.rpt", "pads_iovdd.rpt", "pads.txt"):
        (out / name).unlink(missing_ok=True)

    # Activity
    try:
        record = verify(arguments.activity, arguments.db)
    except ActivityError as error:
        fail(error)
    print(f"power_estimate: activity of {record['start_ns']:.3f} to {record['end_ns']:.3f} ns of the workload run, "
          f"{record['upstream_words']} words upstream and {record['downstream_words']} downstream")

    # Pad Liberty of the I/O supply
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    pad_liberty = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
    if not pad_liberty.is_file():
        fail(f"{pad_liberty} does not exist")
    io_share = out / "sg13g2_io_typ_iovdd_share.lib"
    dropped = io_share_liberty(pad_liberty, io_share)
    if dropped == 0:
        fail(f"{pad_liberty} has no power group of vdd or vss, so the supplies cannot be told apart")

    # Analysis
    # The whole chip and the pads' iovdd share run side by side
    environment = dict(os.environ, CHECK_DB=str(Path(arguments.db).resolve()), SPEF_TYP=arguments.spef,
                       ACTIVITY=str(Path(arguments.activity).resolve()), POWER_OUT=str(out))
    sessions = []
    for part, extra in (("chip", {}), ("iovdd", {"PAD_LIBERTY": str(io_share)})):
        log = out / f"openroad_{part}.log"
        handle = log.open("w")
        command = ["openroad", "-no_init", "-no_splash", "-exit", str(SCRIPT_DIR / "power_estimate.tcl")]
        sessions.append((log, handle, subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT,
                                                       env=dict(environment, **extra))))
    for log, handle, process in sessions:
        try:
            returncode = process.wait(timeout=3600)
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"openroad ran past 3600 s, see {log}")
        handle.close()
        text = log.read_text(errors="replace")
        errors = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR")) or "FAIL" in line]
        if returncode != 0 or errors:
            print("\n".join(text.splitlines()[-20:]))
            fail(f"openroad exited with {returncode}{', ' + errors[0] if errors else ''}, see {log}")

    # Annotated share
    counts = annotation(out / "annotation.rpt")
    pins = sum(counts.values())
    share = 100.0 * counts["vcd"] / pins
    others = ", ".join(f"{origin} {count}" for origin, count in counts.items() if origin not in ("vcd", "unannotated"))
    print(f"power_estimate: {counts['vcd']} of {pins} pins take their activity from the simulation ({share:.2f}%), "
          f"{counts['unannotated']} unannotated{', ' + others if others else ''}")

    # Groups
    groups = power_table(out / "groups.rpt", GROUPS + ["Total"])
    total = groups["Total"][3]
    print()
    print(f"{'group':16} {'internal mW':>12} {'switching mW':>13} {'leakage mW':>11} {'total mW':>9} {'share':>6}")
    for name in GROUPS + ["Total"]:
        internal, switching, leakage, power = (1000.0 * value for value in groups[name])
        note = "  estimate, SRAM Liberty" if name in ("Macro", "Total") else ""
        print(f"{name:16} {internal:12.2f} {switching:13.2f} {leakage:11.4f} {power:9.2f} "
              f"{100.0 * groups[name][3] / total:5.1f}%{note}")

    # Supplies
    # An output pad's switching power is its board load on iovdd, an input
    # pad's is the core net that it drives from vdd. Internal and leakage power
    # on iovdd come from the Liberty copy that keeps only those groups.
    pads = {}
    for line in (out / "pads.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) not in (2, 3):
            fail(f"{out / 'pads.txt'}: line not understood: {line!r}")
        pads[fields[0]] = (fields[1], fields[2].split(",") if len(fields) == 3 else [])
    driving = {name: outputs for name, (_, outputs) in pads.items() if outputs}
    unknown = [name for name, outputs in driving.items() if sorted(outputs) not in (["p2c"], ["pad"])]
    if unknown:
        fail(f"pads with outputs other than p2c or pad alone: {', '.join(unknown)}")
    typical = instance_table(out / "pads.rpt", list(pads))
    io_share_rows = instance_table(out / "pads_iovdd.rpt", list(pads))
    io_power = 0.0
    for name, (_, outputs) in pads.items():
        internal, switching, leakage, _ = io_share_rows[name]
        io_power += internal + leakage + (typical[name][1] if outputs == ["pad"] else 0.0)
    if sum(row[0] for row in io_share_rows.values()) >= sum(row[0] for row in typical.values()):
        fail(f"the pads' internal power with {io_share.name} is not below that with the kit's Liberty, "
             f"so the copy was not used")
    pad_total = sum(row[3] for row in typical.values())
    if abs(pad_total - groups["Pad"][3]) > 1e-3 * max(groups["Pad"][3], 1e-6) + 1e-7:
        fail(f"the pads' instances add up to {1000 * pad_total:.3f} mW, the Pad group reads "
             f"{1000 * groups['Pad'][3]:.3f} mW")
    core_power = total - io_power
    phy_power = arguments.phy_power_mw * 1e-3
    print()
    print(f"{'supply':40} {'mW':>9}")
    print(f"{'VDD, 1.2 V (cells, SRAMs, pads core side)':40} {1000 * core_power:9.2f}")
    print(f"{'VDD, PHY digital (estimate, no Liberty)':40} {1000 * phy_power:9.2f}")
    print(f"{'VDD with the PHY':40} {1000 * (core_power + phy_power):9.2f}")
    print(f"{'IOVDD, 3.3 V (pads, board loads)':40} {1000 * io_power:9.2f}")
    print(f"{'chip, Liberty power':40} {1000 * total:9.2f}")
    print(f"{'chip with the PHY':40} {1000 * (total + phy_power):9.2f}")
    print()
    print(f"power_estimate: {len(pads)} pad cells, {len(driving)} driving a net; "
          f"Macro is the nine SRAMs by the kit's typical Liberty, which makes the figure an estimate")

    if share < MIN_SHARE_PCT:
        fail(f"{share:.2f}% of the pins take their activity from the simulation, at least {MIN_SHARE_PCT:g}% needed "
             f"(list in {out / 'unannotated.rpt'})")
    print(f"power_estimate: PASS, {1000 * total:.1f} mW at the workload's activity ({share:.2f}% annotated), "
          f"{time.monotonic() - start:.0f} s")


if __name__ == "__main__":
    main()
