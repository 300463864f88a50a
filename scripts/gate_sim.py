#!/usr/bin/env python3
"""Runs of the project's testbench on the final netlist, with zero-delay cell models."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from scan_shift import NETLIST_TCL, PHYSICAL_TYPES

SCRIPT_DIR = Path(__file__).resolve().parent
ROOT = SCRIPT_DIR.parent


def fail(message):
    print(f"gate_sim: FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout, cwd=None):
    print("gate_sim: running", " ".join(str(word) for word in command[:4]), "...")
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        print(Path(log).read_text()[-3000:])
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    return time.monotonic() - start


def modules(text):
    return dict(re.findall(r"^module\s+(\w+)(\b.*?^endmodule\n)", text, re.MULTILINE | re.DOTALL))


def bench_run(binary, label, plusargs, log, timeout):
    """One run of the bench: its label, verdict, the lines worth showing and its wall time."""
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run([str(binary)] + plusargs, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        return label, f"ran past {timeout} s", [], timeout
    seconds = time.monotonic() - start
    lines = Path(log).read_text(errors="replace").splitlines()
    bench_lines = [line for line in lines if line and not line.startswith("- ")]
    errors = [line for line in lines if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line]
    finish = re.search(r"^- Verilator: \$finish at (\S+);", "\n".join(lines), re.MULTILINE)
    shown = [line for line in bench_lines if line.startswith(("BENCH PASS", "FIGURE"))]
    shown += [f"simulated {finish.group(1) if finish else 'to no $finish'}"] + errors[:3]
    if result.returncode != 0:
        return label, f"exited with {result.returncode}", shown, seconds
    if errors:
        return label, f"{len(errors)} error lines", shown, seconds
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        return label, f"ended on '{bench_lines[-1] if bench_lines else 'nothing'}'", shown, seconds
    return label, "PASS", shown, seconds


def drop_real_variables(vcd):
    """Rewrites a VCD without its real variables, whose values OpenSTA's reader stops on."""
    kept = vcd.with_suffix(".part")
    dropped = 0
    with vcd.open("rb") as reader, kept.open("wb") as writer:
        for line in reader:
            if line.lstrip().startswith(b"$var real"):
                dropped += 1
                continue
            writer.write(line)
            if line.startswith(b"$enddefinitions"):
                break
        for line in reader:
            if not line.startswith(b"r"):
                writer.write(line)
    kept.replace(vcd)
    return dropped


def activity_run(binary, label, plusargs, log, timeout, vcd):
    """The workload run that dumps its window: its verdict and the window that the log gives."""
    label, verdict, shown, seconds = bench_run(binary, label, plusargs, log, timeout)
    text = Path(log).read_text(errors="replace")
    window = re.search(r"^ACTIVITY WINDOW (\S+) (\S+) ns, (\d+) words upstream, (\d+) downstream$", text, re.MULTILINE)
    bench = re.search(r"^workload: (\d+) words upstream, (\d+) downstream in (\S+) ns$", text, re.MULTILINE)
    figure = re.search(r"^FIGURE core_cycles_per_100_words (\d+)$", text, re.MULTILINE)
    shown = [line for line in shown if not line.startswith("BENCH PASS")]
    # The run stops at the end of the window, so it never reaches BENCH PASS
    if verdict.startswith("ended on") or verdict == "PASS":
        verdict = "PASS"
    if verdict != "PASS":
        return label, verdict, shown, seconds, None
    if not window or not bench or not figure:
        missing = [name for name, found in (("ACTIVITY WINDOW", window), ("workload:", bench), ("FIGURE", figure))
                   if not found]
        return label, f"no line {', '.join(missing)}", shown, seconds, None
    from_ns, to_ns = float(window.group(1)), float(window.group(2))
    counted = (int(window.group(3)), int(window.group(4)))
    measured = (int(bench.group(1)), int(bench.group(2)))
    if counted != measured or abs(to_ns - from_ns - float(bench.group(3))) > 0.001:
        return label, (f"window {from_ns:.3f} to {to_ns:.3f} ns with {counted[0]} and {counted[1]} words, "
                       f"the bench's {bench.group(3)} ns with {measured[0]} and {measured[1]}"), shown, seconds, None
    if not Path(vcd).is_file() or Path(vcd).stat().st_size == 0:
        return label, f"{vcd} was not written", shown, seconds, None
    drop_real_variables(Path(vcd))
    shown.append(f"window {from_ns:.3f} to {to_ns:.3f} ns, {counted[0]} and {counted[1]} words")
    record = {"vcd": str(vcd), "scope": "power_window/spfi_tb/dut", "from_ns": from_ns, "to_ns": to_ns,
              "upstream_words": counted[0], "downstream_words": counted[1],
              "core_cycles_per_100_words": int(figure.group(1)), "plusargs": plusargs}
    return label, "PASS", shown, seconds, record


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db", help="final database, whose netlist is written with OpenROAD")
    source.add_argument("--netlist", help="a netlist written beforehand, simulated as it is")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--design", default="design.json", help="design file whose bench runs, relative to the project")
    parser.add_argument("--runs", help="the bench's runs by test name, comma separated (default: all)")
    parser.add_argument("--starts", default="1,2,3,ones",
                        help="start states of every run: seeds of random ones, and 'ones'")
    parser.add_argument("--jobs", type=int, default=0, help="build jobs and runs at once (default: CPUs available, "
                        "at most 8)")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    parser.add_argument("--activity", help="VCD of the workload run's throughput window, written by one more run "
                        "of the workload, with its window beside it in a .window.json file")
    arguments = parser.parse_args()

    jobs = arguments.jobs or min(8, len(os.sched_getaffinity(0)))
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / arguments.design).read_text())
    bench = design["bench"]
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    libraries = [kit / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
                 kit / "sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
    sram_models = [kit / "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
                   kit / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    phy_model = ROOT / "views/serdes_phy_model.sv"
    bench_files = [ROOT / name for name in bench["files"]]
    window_top = SCRIPT_DIR / "power_window.sv"
    for path in libraries + sram_models + [phy_model] + bench_files + ([window_top] if arguments.activity else []):
        if not path.is_file():
            fail(f"{path} does not exist")

    # Selected runs
    entries = {}
    for entry in bench["plusargs"]:
        found = re.search(r"\+test=(\w+)", entry)
        if found:
            entries[found.group(1)] = entry.split()
    wanted = [name for name in (arguments.runs or ",".join(entries)).split(",") if name]
    starts = [start for start in arguments.starts.split(",") if start]
    if not starts or not all(start == "ones" or start.isdigit() for start in starts):
        fail(f"start states '{arguments.starts}' are neither seeds nor 'ones'")
    unknown = [name for name in wanted if name not in entries]
    if unknown or not wanted:
        fail(f"no bench run named {', '.join(unknown) or 'at all'}; design.json has {', '.join(entries)}")
    period_ns = design["clocks"][0]["period_ns"]
    if arguments.activity and "workload" not in entries:
        fail(f"the activity needs the bench run 'workload'; design.json has {', '.join(entries)}")

    # A failed run must leave no activity behind
    if arguments.activity:
        vcd = Path(arguments.activity).resolve()
        window_record = vcd.with_suffix(".window.json")
        vcd.parent.mkdir(parents=True, exist_ok=True)
        vcd.unlink(missing_ok=True)
        window_record.unlink(missing_ok=True)

    # Netlist
    if arguments.netlist:
        netlist = Path(arguments.netlist).resolve()
        if not netlist.is_file():
            fail(f"{netlist} does not exist")
    else:
        database = Path(arguments.db).resolve()
        if not database.is_file():
            fail(f"{database} does not exist")
        netlist = out / "netlist.v"
        tcl = out / "netlist.tcl"
        tcl.write_text(NETLIST_TCL.format(database=database, types=PHYSICAL_TYPES, netlist=netlist))
        seconds = run(["openroad", "-no_init", "-no_splash", "-exit", str(tcl)], out / "netlist.log", 600)
        print(f"gate_sim: netlist written in {seconds:.0f} s")

    # Cell models
    # Standard and I/O cells come from the slow Liberty. The clock gates, the
    # lockup latch and the analog pad are taken from the scan shift models,
    # whose SRAM and PHY stand-ins are left out for the real models.
    own = {name: body for name, body in modules((SCRIPT_DIR / "scan_shift_models.v").read_text()).items()
           if name.startswith("sg13g2_")}
    own_cells = out / "own_cells.v"
    own_cells.write_text("`timescale 1ns/1ps\n" + "".join(f"module {name}{body}" for name, body in own.items()))
    cells = out / "cells.v"
    yosys_script = "".join(f"read_liberty -ignore_miss_func {lib}\n" for lib in libraries)
    yosys_script += "".join(f"delete {name}\n" for name in own)
    yosys_script += f"write_verilog -noattr {cells}\n"
    (out / "cells.ys").write_text(yosys_script)
    run(["yosys", "-q", "-s", str(out / "cells.ys")], out / "cells.log", 600)

    # Every instantiated cell must have a model
    defined = set(modules(cells.read_text())) | set(own)
    for path in sram_models + [phy_model]:
        defined |= set(re.findall(r"^module\s+(\w+)", path.read_text(), re.MULTILINE))
    text = netlist.read_text()
    used = set(re.findall(r"^\s*(\w+)\s+[\\\w]", text, re.MULTILINE))
    used -= {"module", "input", "output", "inout", "wire", "assign", "endmodule", "spfi_chip"}
    missing = sorted(used - defined)
    if missing:
        fail(f"no model for {', '.join(missing)}")
    instances = len(re.findall(r"^\s*(?:sg13g2_|RM_IHPSG13|serdes_phy)\w*\s+[\\\w]", text, re.MULTILINE))
    print(f"gate_sim: {instances} instances of {len(used)} cells in {netlist}")

    # Build
    # FUNCTIONAL selects the kit's behavioural SRAM core, without timing checks.
    # The bench's test process becomes one C++ coroutine of about 136,000 lines,
    # which takes most of the build, so the compiler runs at -O1 (13 min against
    # 17 min at Verilator's -Os, with the same run times).
    # With an activity to write, the bench runs under power_window.sv, and
    # every run uses that build. Instances whose names start with an
    # underscore are traced only with --trace-underscore.
    build = out / "obj"
    top = "power_window" if arguments.activity else bench["top"]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-DFUNCTIONAL", "--x-initial", "unique", "--top-module", top,
               "-Mdir", str(build), "-j", str(jobs), "-o", "gate_bench",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               str(bench_files[0]), str(phy_model), str(netlist), str(cells), str(own_cells)]
    command += [str(path) for path in sram_models] + [str(path) for path in bench_files[1:]]
    if arguments.activity:
        command += ["--trace", "--trace-underscore", str(window_top)]
    seconds = run(command, out / "build.log", 3600, cwd=ROOT)
    print(f"gate_sim: bench built in {seconds:.0f} s")

    # Runs
    # Every flop, latch, SRAM word and bench variable starts at random or at
    # one, so a run passes only when the reset really clears the design.
    runs = []
    for name in wanted:
        for start in starts:
            if start == "ones":
                state = ["+verilator+rand+reset+1"]
            else:
                state = [f"+verilator+seed+{start}", "+verilator+rand+reset+2"]
            plusargs = entries[name] + [f"+period_ns={period_ns}"] + state
            tag = "ones" if start == "ones" else f"random{start}"
            runs.append((build / "gate_bench", f"{name}/{tag}", plusargs, out / f"run_{name}_{tag}.log",
                         arguments.timeout))
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        pending = pool.map(lambda entry: bench_run(*entry), runs)
        if arguments.activity:
            plusargs = entries["workload"] + [f"+period_ns={period_ns}", "+verilator+seed+1",
                                              "+verilator+rand+reset+2", f"+activity_vcd={vcd}"]
            activity = pool.submit(activity_run, build / "gate_bench", "workload/activity", plusargs,
                                   out / "run_workload_activity.log", arguments.timeout, vcd)
        results = list(pending)
    if arguments.activity:
        *result, record = activity.result()
        results.append(tuple(result))

    # Verdict
    misses = 0
    for label, verdict, shown, seconds in results:
        print(f"gate_sim: {label:24} {verdict:6} {seconds:5.1f} s  {', '.join(shown)}")
        if verdict != "PASS":
            misses += 1
    left_out = [name for name in entries if name not in wanted]
    if misses:
        fail(f"{misses} of {len(results)} runs did not pass, logs in {out}")

    # Window record, with the database it belongs to
    if arguments.activity:
        record["netlist"] = str(netlist)
        if arguments.db:
            record["database"] = str(database)
            record["database_sha256"] = hashlib.sha256(database.read_bytes()).hexdigest()
        window_record.write_text(json.dumps(record, indent=1) + "\n")
        print(f"gate_sim: activity of the workload's window in {vcd} ({vcd.stat().st_size / 1e6:.0f} MB), "
              f"{record['from_ns']:.3f} to {record['to_ns']:.3f} ns, recorded in {window_record}")
    print(f"gate_sim: PASS, {len(results)} runs of the bench on {netlist.name}, {len(wanted)} tests from "
          f"{len(starts)} start states, left out: {', '.join(left_out) or 'none'}")


if __name__ == "__main__":
    main()
