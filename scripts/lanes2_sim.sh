#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# lanes2_sim.sh : top-level bench runs on a LANES = 2 build
# -----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

BUILD=build/lanes2
THREADS=${THREADS:-4}

# RTL copy with LANES = 2
# The top instantiates every unit without a parameter override, so the
# default itself is changed, in a copy that the checkout never sees.
rm -rf "$BUILD"
mkdir -p "$BUILD"
cp -r rtl "$BUILD/rtl"
for unit in rct_bank rct_accum rct_ingress rct_csr; do
  file=$BUILD/rtl/$unit.sv
  sed -i -E 's/^(\s*parameter\s+int\s+LANES\s*=\s*)4\b/\12/' "$file"
  if ! grep -Eq '^\s*parameter\s+int\s+LANES\s*=\s*2\b' "$file" || cmp -s "$file" "rtl/$unit.sv"; then
    echo "lanes2: no LANES = 4 parameter line changed in $unit.sv" >&2
    exit 1
  fi
done

# Kit cell models, read in place
KIT_VERILOG=${FLOW_HOME:?FLOW_HOME must name the flow installation}/platforms/asap7/verilog/stdcell
CELL_FILES=()
for cell in ICGx1_ASAP7_75t_R INVx1_ASAP7_75t_R AO22x2_ASAP7_75t_R; do
  found=$(grep -l "^module $cell\b" "$KIT_VERILOG"/*.v | head -n 1 || true)
  if [ -z "$found" ]; then
    echo "lanes2: no model of $cell under $KIT_VERILOG" >&2
    exit 1
  fi
  CELL_FILES+=(-v "$found")
done

# Bench build
RTL_FILES=$(python3 -c "
import json
print(' '.join(name.replace('rtl/', '$BUILD/rtl/', 1) for name in json.load(open('design.json'))['files']))")
verilator --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module rct_tb -Mdir "$BUILD/obj_dir" -o rct_tb \
  "${CELL_FILES[@]}" sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v $RTL_FILES tb/rct_tb.sv \
  > "$BUILD/build.log" 2>&1 || { tail -n 30 "$BUILD/build.log"; exit 1; }

# Data runs
# Runs that measure throughput or read CONFIG (workload, registers) are left
# out, because both change with LANES.
failed=0
for run in interleave drain_gap special backpressure abort; do
  log=$BUILD/$run.log
  start=$SECONDS
  "$BUILD/obj_dir/rct_tb" "+test=$run" +period_ns=1.111 > "$log" 2>&1 || true
  if [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -Eq 'BENCH FAIL|^%Error' "$log"; then
    echo "lanes2: PASS $run ($((SECONDS - start)) s)"
  else
    echo "lanes2: FAIL $run, see $log"
    grep -m 5 '^ERROR' "$log" || tail -n 5 "$log"
    failed=$((failed + 1))
  fi
done

[ "$failed" -eq 0 ]
