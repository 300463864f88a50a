"""Slack through every net whose extracted capacitance the ECO changed, before and after.

Reads two whole sign-off runs, the start's and the ECO's, each with its
layout/final.odb and parasitics. Nets that only the ECO has are timed after it
alone. Fails when a path through such a net misses its setup or hold check
after the ECO, or when the ECO lost a net.
"""

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ["func", "shift", "capture"]
TCL = Path(__file__).with_name("net_slack.tcl")
CONSTRAINTS = [None]


def capacitances(spef):
    names, caps, scale, in_map = {}, {}, None, False
    with open(spef) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith(("*PORTS", "*D_NET")):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                in_map = False
                _, key, total = line.split()
                caps[names.get(key, key)] = float(total) * scale
    return caps


def database_name(spef_name):
    return spef_name.replace("\\.", ".").replace("\\$", "$").replace("\\/", "/")


def run(job):
    label, database, spef, mode, corner, nets, folder = job
    report = folder / f"{label}_{mode}_{corner}.tsv"
    environment = {"CHECK_DB": str(database), "SPEF_FILE": str(spef), "MODE": mode, "CORNER": corner,
                   "NETS": str(nets), "REPORT": str(report), "CONSTRAINT_DIR": str(CONSTRAINTS[0])}
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(TCL)],
                            env={**os.environ, **environment}, capture_output=True, text=True)
    if result.returncode != 0 or not report.is_file():
        sys.exit(f"neighbour_slack: FAIL: {label} {mode} {corner} did not run: {result.stdout[-400:]}")
    rows = {}
    for line in report.read_text().splitlines():
        name, setup, hold = line.split("\t")
        rows[name] = (setup, hold)
    return (label, mode, corner), rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, type=Path, help="the start's sign-off run")
    parser.add_argument("--after", required=True, type=Path, help="the ECO's sign-off run")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--constraints", type=Path, default=Path(__file__).resolve().parent.parent / "constraints",
                        help="the folder of the modes' SDC files, for both runs")
    arguments = parser.parse_args()
    CONSTRAINTS[0] = arguments.constraints.resolve()
    arguments.out.mkdir(parents=True, exist_ok=True)

    before = capacitances(arguments.before / "parasitics" / f"{CORNERS['slow']}.spef")
    after = capacitances(arguments.after / "parasitics" / f"{CORNERS['slow']}.spef")
    lost = set(before) - set(after)
    if lost:
        sys.exit(f"neighbour_slack: FAIL: {len(lost)} nets of the start are not in the ECO's extraction")
    added = sorted(set(after) - set(before))
    changed = sorted((name for name in before if abs(after[name] - before[name]) > 1e-6),
                     key=lambda name: -abs(after[name] - before[name]))
    nets = {"before": arguments.out / "nets_before.txt", "after": arguments.out / "nets.txt"}
    nets["before"].write_text("\n".join(database_name(name) for name in changed) + "\n")
    nets["after"].write_text("\n".join(database_name(name) for name in changed + added) + "\n")
    print(f"neighbour_slack: {len(changed)} nets changed capacitance at the slow corner, {len(added)} new nets")

    jobs = [(label, run_folder / "layout" / "final.odb", run_folder / "parasitics" / f"{CORNERS[corner]}.spef",
             mode, corner, nets[label], arguments.out)
            for label, run_folder in (("before", arguments.before), ("after", arguments.after))
            for mode in MODES for corner in CORNERS]
    with ThreadPoolExecutor(arguments.jobs) as pool:
        results = dict(pool.map(run, jobs))

    misses = 0
    worst = {}
    print("net\tcap change (fF)\tcheck\tbefore\tafter\tmode and corner")
    for name in changed + added:
        key = database_name(name)
        for index, check in enumerate(("setup", "hold")):
            pairs = []
            for mode in MODES:
                for corner in CORNERS:
                    old = results[("before", mode, corner)].get(key, ("new", "new"))[index]
                    new = results[("after", mode, corner)][key][index]
                    if new != "-":
                        pairs.append((float(new), old, f"{mode} {corner}"))
            if not pairs:
                continue
            new, old, where = min(pairs)
            misses += new < 0
            worst[check] = min(worst.get(check, new), new)
            change = f"{after[name] - before[name]:+.3f}" if name in before else f"new {after[name]:.3f}"
            print(f"{name}\t{change}\t{check}\t{old}\t{new:.4f}\t{where}")
    print(f"neighbour_slack: worst after the ECO, setup {worst.get('setup')} ns, hold {worst.get('hold')} ns")
    if misses:
        sys.exit(f"neighbour_slack: FAIL: {misses} checks miss after the ECO")
    print("neighbour_slack: PASS")


if __name__ == "__main__":
    main()
