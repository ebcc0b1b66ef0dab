#!/usr/bin/env bash
set -euo pipefail

if [[ $# -lt 2 ]]; then
  echo "usage: $0 rrg_channel|dessie_rrg OUT_DIR [+skip_reset]"
  exit 1
fi
level=$1
out=$2
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell

for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

# SOURCES
# The clock gate is the kit's own ICG model, which needs the kit's UDPs.
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/designs/$level.json")
bench=$root/tb/four_state/${level}_four_state.sv
sources=("$bench")
for file in "${rtl[@]}"; do
  sources+=("$root/$file")
done
sources+=("$root"/rtl/macros/*.sv)
sources+=("$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v")
for file in "${sources[@]}"; do
  [[ -f $file ]] || { echo "FAIL: $file is missing"; exit 1; }
done

# COMPILE
# iverilog exits with its error count, which wraps at 256, so the log and
# the output file are checked as well.
mkdir -p "$out"
rm -f "$out/sim.vvp"
status=0
iverilog -g2012 -s ${level}_four_state -o "$out/sim.vvp" "${sources[@]}" > "$out/compile.log" 2>&1 || status=$?
if [[ $status -ne 0 || ! -s $out/sim.vvp ]] || grep -q -E ": error:|error\(s\) during" "$out/compile.log"; then
  grep -E ": (error|sorry):" "$out/compile.log" | grep -v -E "constant selects in always|ifnone with an edge" | sort -u | head -20
  echo "FAIL: $level four-state bench does not compile in Icarus ($out/compile.log)"
  exit 1
fi

# RUN
# Assertions in the RTL that fire on unknown state are counted, not listed.
status=0
timeout 600 vvp -n "$out/sim.vvp" "$@" > "$out/run.log" 2>&1 || status=$?
grep -v -E "^ERROR: |^ +Time: " "$out/run.log" || true
assertions=$(grep -c "^ERROR: " "$out/run.log" || true)
if [[ $assertions -gt 0 ]]; then
  echo "$assertions RTL assertion messages, the first: $(grep -m1 "^ERROR: " "$out/run.log")"
fi
if [[ $status -ne 0 || $assertions -gt 0 ]] || ! grep -q "^PASS" "$out/run.log"; then
  echo "FAIL: $level four-state check (exit $status, $assertions assertion messages)"
  exit 1
fi
