#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# rtl_faults.sh : the bench must catch each listed one-line fault of the RTL
# -----------------------------------------------------------------------------
# For each row of the list, a copy of the RTL with that one line changed is
# built into the top-level bench, and the named run must end with BENCH FAIL
# and at least one ERROR line. A fault that the run passes is a survivor. A
# row that does not match the RTL, a failed build, a time-out or a run that
# ends without a verdict fails the check as well.
set -euo pipefail
cd "$(dirname "$0")/.."

BUILD=${RTL_FAULTS_BUILD:-build/rtl_faults}
LIST=${RTL_FAULTS_LIST:-tests/cases/rtl_faults.list}
# Scripts of the runs; another folder may be named to show that the check
# fails where the scripts miss a fault
CASES=${RTL_FAULTS_CASES:-tests/cases}
RUN_TIMEOUT=${RUN_TIMEOUT:-300}
JOBS=${THREADS:-4}

for tool in verilator python3 timeout; do
  command -v "$tool" >/dev/null || { echo "rtl-faults: $tool is not installed" >&2; exit 1; }
done
[ -f "$LIST" ] || { echo "rtl-faults: no $LIST" >&2; exit 1; }
[ -d "$CASES" ] || { echo "rtl-faults: no $CASES" >&2; exit 1; }
CASES=$(cd "$CASES" && pwd)

# Kit cell models that the RTL instantiates, read in place
KIT_VERILOG=${FLOW_HOME:?FLOW_HOME must name the flow installation}/platforms/asap7/verilog/stdcell
CELL_FILES=()
for cell in ICGx1_ASAP7_75t_R INVx1_ASAP7_75t_R AO22x2_ASAP7_75t_R; do
  found=$(grep -l "^module $cell\b" "$KIT_VERILOG"/*.v | head -n 1 || true)
  [ -n "$found" ] || { echo "rtl-faults: no model of $cell under $KIT_VERILOG" >&2; exit 1; }
  CELL_FILES+=(-v "$(readlink -f "$found")")
done

rm -rf "$BUILD"
mkdir -p "$BUILD"
ROOT=$PWD

faults=0
caught=0
problems=0
while IFS= read -r row || [ -n "$row" ]; do
  case "$row" in ''|'#'*) continue ;; esac
  IFS='|' read -r file line run old new extra <<<"$row"
  faults=$((faults + 1))
  name=$(printf 'fault%02d' "$faults")
  label="$name ($file:$line, run $run)"
  if [ -n "${extra:-}" ] || [ -z "${new:-}" ] || ! [[ "$line" =~ ^[0-9]+$ ]]; then
    echo "rtl-faults: ERROR $label: the row does not have five fields: $row"
    problems=$((problems + 1)); continue
  fi
  if [ ! -f "$file" ] || [ ! -f "$CASES/$run.txt" ]; then
    echo "rtl-faults: ERROR $label: no $file or no script $CASES/$run.txt"
    problems=$((problems + 1)); continue
  fi
  dir=$BUILD/$name
  mkdir -p "$dir/run/tests"
  cp -r rtl "$dir/rtl"
  # Replace the line, keeping its indentation, only where it reads as listed
  if ! python3 - "$dir/$file" "$line" "$old" "$new" <<'PY'
import sys
path, line, old, new = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
lines = open(path).read().split("\n")
if line < 1 or line > len(lines) or lines[line - 1].strip() != old:
    found = lines[line - 1].strip() if 1 <= line <= len(lines) else "(no such line)"
    sys.exit("line %d of %s reads %r, not %r" % (line, path, found, old))
text = lines[line - 1]
lines[line - 1] = text[:len(text) - len(text.lstrip())] + new
open(path, "w").write("\n".join(lines))
PY
  then
    echo "rtl-faults: ERROR $label: the line does not read as listed"
    problems=$((problems + 1)); continue
  fi
  changed=$(diff -r rtl "$dir/rtl" | grep -c '^[<>]' || true)
  if [ "$changed" -ne 2 ]; then
    echo "rtl-faults: ERROR $label: the copy differs from the RTL in $changed lines, not one"
    problems=$((problems + 1)); continue
  fi
  rtl_files=$(python3 -c "
import json
print(' '.join(name.replace('rtl/', '$dir/rtl/', 1) for name in json.load(open('design.json'))['files']))")
  if ! verilator --binary --timing -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
         --top-module rct_tb -Mdir "$dir/obj_dir" -o rct_tb \
         "${CELL_FILES[@]}" sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v $rtl_files tb/rct_tb.sv \
         > "$dir/build.log" 2>&1; then
    echo "rtl-faults: ERROR $label: the bench did not build, see $dir/build.log"
    tail -n 20 "$dir/build.log"
    problems=$((problems + 1)); continue
  fi
  # The bench reads tests/cases/NAME.txt from its working folder
  ln -s "$CASES" "$dir/run/tests/cases"
  log=$ROOT/$dir/run.log
  start=$SECONDS
  status=0
  (cd "$dir/run" && timeout "$RUN_TIMEOUT" "$ROOT/$dir/obj_dir/rct_tb" "+test=$run" +period_ns=1.111) \
    > "$log" 2>&1 || status=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
  errors=$(grep -c '^ERROR' "$log" || true)
  seconds=$((SECONDS - start))
  if [ "$status" -eq 124 ]; then
    echo "rtl-faults: ERROR $label: run timed out after $RUN_TIMEOUT s, see $log"
    problems=$((problems + 1))
  elif [[ "$verdict" == "BENCH FAIL"* ]] && [ "$errors" -gt 0 ]; then
    echo "rtl-faults: CAUGHT $label: $verdict ($seconds s), first error:"
    grep -m 1 '^ERROR' "$log" | sed 's/^/    /'
    caught=$((caught + 1))
  elif [ "$verdict" = "BENCH PASS" ] && [ "$status" -eq 0 ]; then
    echo "rtl-faults: SURVIVED $label: the run passed ($seconds s), see $log"
  else
    echo "rtl-faults: ERROR $label: no verdict (exit $status, ${verdict:-no BENCH line}, $errors ERROR lines), see $log"
    tail -n 5 "$log"
    problems=$((problems + 1))
  fi
done < "$LIST"

echo "rtl-faults: $caught of $faults faults caught, $problems not decided"
[ "$faults" -gt 0 ] && [ "$caught" -eq "$faults" ]
