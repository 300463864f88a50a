#!/usr/bin/env python3
"""Four-state reset simulation of the RTL in Icarus with the kit's Verilog models."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPT_DIR = Path(__file__).resolve().parent
PROJECT_DIR = SCRIPT_DIR.parent

# Icarus cannot read these forms, so the simulated copy of the RTL is
# rewritten in the same sense. A pattern that no longer matches fails the
# check, so that a stale rewrite is seen.
REWRITES = [
    ("rtl/lane_deskew.sv", r"history <= '\{default: '0\};",
     "for (int stage = 0; stage < MAX_SKEW; stage++) history[stage] <= '0;",
     "no assignment pattern on an unpacked array"),
    ("rtl/async_fifo.sv", r"assign entry_data\[entry\] = entry_reg;",
     "localparam int INDEX = entry;\n    assign entry_data[INDEX] = entry_reg;",
     "a genvar that a port expression of the same block compares is refused as an index"),
    ("rtl/tx_buffer.sv", r"pack_state <= header_good \? PACK_CHECK : PACK_DROP;",
     "pack_state <= pack_state_t'(header_good ? PACK_CHECK : PACK_DROP);",
     "an enum takes a conditional of its own values only through a cast"),
    ("rtl/dll_rx.sv", r"assign head_kind = head\[37\] \? WORD_BAD : word_kind_t'\(head\[36:34\]\);",
     "assign head_kind = word_kind_t'(head[37] ? WORD_BAD : head[36:34]);",
     "an enum takes a conditional of its own values only through a cast"),
    ("rtl/tx_buffer.sv", r"fetch_slot_vc\[0\] <= fetch_vc;",
     "for (int k = 0; k < 4; k++) fetch_slot_vc[0][k] <= fetch_vc[k];", "no assignment of a whole unpacked array"),
    ("rtl/tx_buffer.sv", r"fetch_slot_vc\[1\] <= fetch_slot_vc\[0\];",
     "for (int k = 0; k < 4; k++) fetch_slot_vc[1][k] <= fetch_slot_vc[0][k];", "no assignment of a whole unpacked array"),
    ("rtl/rx_buffer.sv", r"fetch_slot_vc\[0\] <= fetch_vc;",
     "for (int k = 0; k < 4; k++) fetch_slot_vc[0][k] <= fetch_vc[k];", "no assignment of a whole unpacked array"),
    ("rtl/rx_buffer.sv", r"fetch_slot_vc\[1\] <= fetch_slot_vc\[0\];",
     "for (int k = 0; k < 4; k++) fetch_slot_vc[1][k] <= fetch_slot_vc[0][k];", "no assignment of a whole unpacked array"),
    ("rtl/qos_scheduler.sv",
     r"leaf\[index\] = '\{valid: 1'b0, key: '0, vc: 4'\(index\), length: '0\};\s*end\s*"
     r"for \(int v = 0; v < VC_COUNT; v\+\+\) begin\s*leaf\[v\]\.valid = eligible_q\[v\];\s*"
     r"leaf\[v\]\.key = \{within_q\[v\], vc_priority\[4\*v \+: 4\], rank_q\[v\]\};\s*"
     r"leaf\[v\]\.length = length_q\[v\];",
     "leaf[index] = {1'b0, {KEY_BITS{1'b0}}, index[3:0], 6'b0};\n    end\n"
     "    for (int v = 0; v < VC_COUNT; v++) begin\n"
     "      leaf[v] = {eligible_q[v], within_q[v], vc_priority[4*v +: 4], rank_q[v], v[3:0], length_q[v]};",
     "no assignment pattern or member select on an unpacked array of structures"),
    ("rtl/spfi_chip.sv", r"output logic(\s+(?:\[15:0\]\s+)?(?:hin_ready|hout_clk|hout_data|hout_valid|spi_miso|irq)\b)",
     r"output wire\1", "a pad model's inout pin cannot drive a variable port"),
]

EXPECTED_OUTPUTS = 9


def fail(message):
    print(f"reset_x: FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout):
    print("reset_x: running", command[0], "...")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        print(Path(log).read_text()[-3000:])
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=str(PROJECT_DIR), help="project folder whose design.json and RTL are simulated")
    parser.add_argument("--design", default="design.json", help="design file, relative to that folder")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--reset-ns", type=float, default=100.0, help="rst_n pulse, the specification's minimum")
    parser.add_argument("--run-ns", type=float, default=10000.0, help="time checked after the release")
    arguments = parser.parse_args()

    source = Path(arguments.rtl).resolve()
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads((source / arguments.design).read_text())

    # Simulated copy of the RTL
    # A patched copy of rtl/ lies in another folder, so a rewrite matches
    # the end of the path, and each must be applied once
    files = []
    applied = set()
    for name in design["files"]:
        text = (source / name).read_text()
        for path, pattern, replacement, reason in REWRITES:
            if name == path or name.endswith("/" + path):
                applied.add(path)
                text, count = re.subn(pattern, replacement, text)
                if count == 0:
                    fail(f"rewrite for {path} ({reason}) matches nothing")
                print(f"reset_x: {path}: {count} rewritten, {reason}")
        copy = out / "copy" / name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text)
        files.append(str(copy))
    unused = sorted({rewrite[0] for rewrite in REWRITES} - applied)
    if unused:
        fail(f"no design file for the rewrites of {', '.join(unused)}")

    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    models = [kit / "sg13g2_stdcell/verilog/sg13g2_udp.v",
              kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
              kit / "sg13g2_io/verilog/sg13g2_io.v",
              kit / "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
              kit / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    for model in models:
        if not model.is_file():
            fail(f"{model} does not exist")

    # The PHY's behavioural model needs the testbench's package, which Icarus
    # cannot read, so a stand-in takes its place
    simulation = out / "reset_x.vvp"
    run(["iverilog", "-g2012", "-o", str(simulation), "-s", "reset_x_tb",
         str(SCRIPT_DIR / "reset_x_tb.sv"), str(SCRIPT_DIR / "reset_x_phy.v")] + files + [str(m) for m in models],
        out / "compile.log", 600)
    run(["vvp", "-n", str(simulation), f"+reset_ns={arguments.reset_ns}", f"+run_ns={arguments.run_ns}"],
        out / "run.log", 1800)

    text = (out / "run.log").read_text()
    for line in text.splitlines():
        if line.startswith("RESET_X"):
            print(line)
    known = len(re.findall(r"^RESET_X KNOWN ", text, re.MULTILINE))
    unknown = len(re.findall(r"^RESET_X UNKNOWN ", text, re.MULTILINE))
    if "RESET_X DONE" not in text or known + unknown != EXPECTED_OUTPUTS:
        fail("the simulation did not report every output")
    if unknown:
        fail(f"{unknown} control outputs are unknown after the reset")
    print(f"reset_x: PASS, {known} control outputs known from the release of a {arguments.reset_ns:g} ns rst_n "
          f"for {arguments.run_ns:g} ns")


if __name__ == "__main__":
    main()
