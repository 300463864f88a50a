#!/bin/bash
# FCT take latency over the bench runs. The sign-off command builds its bench,
# and the same build is repeated with the probe bound in.
set -euo pipefail
cd "$(dirname "$0")/.."

out=$(realpath -m "${BUILD:-build/formal}/probe")
cpus=${CPUS:-0-2}
rm -rf "$out"
mkdir -p "$out"

taskset -c "$cpus" signoff run signoff/spfi_chip.toml --only lock,design,bench -j 3 --out "$out/signoff" > "$out/signoff.log"
grep -q '^PASS  bench' "$out/signoff.log" || { tail -n 20 "$out/signoff.log"; exit 1; }

# Same Verilator command with the probe added
build=$(sed -e "s#--Mdir [^ ]*#--Mdir $out/obj#" "$out/signoff/bench/build.log.cmd")
taskset -c "$cpus" bash -c "$build $PWD/formal/fct_take_probe.sv" > "$out/build.log" 2>&1
taskset -c "$cpus" make -s -C "$out/obj" -f Vbench.mk -j 3 OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$out/make.log" 2>&1

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > "$out/plusargs"

status=0
while read -r plusargs; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  # shellcheck disable=SC2086
  taskset -c "$cpus" "$out/obj/bench" +verilator+seed+1 $plusargs +period_ns="$period" > "$out/$name.log" 2>&1 || true
  if grep -q '^BENCH PASS' "$out/$name.log" && grep -q '^PROBE' "$out/$name.log"; then
    echo "$name: $(grep '^PROBE' "$out/$name.log")"
  else
    echo "$name: no pass or no probe line"
    status=1
  fi
done < "$out/plusargs"
exit $status
