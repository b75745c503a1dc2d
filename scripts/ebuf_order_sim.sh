#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ebuf_order_sim.sh : link resets with the read-side reset one cycle late
# -----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

BUILD=${EBUF_ORDER_BUILD:-build/ebuf_order}
RUN_TIMEOUT=${RUN_TIMEOUT:-300}

# Another version of the buffer may be named to show that the runs fail on it
EBUF_SOURCE=${EBUF_SOURCE:-rtl/rct_ebuf.sv}

for tool in verilator python3 perl timeout; do
  command -v "$tool" >/dev/null || { echo "ebuf-order: $tool is not installed" >&2; exit 1; }
done
[ -f "$EBUF_SOURCE" ] || { echo "ebuf-order: no $EBUF_SOURCE" >&2; exit 1; }

# RTL copy with one more clk_core flop ahead of u_core_rst_sync
# Zero-delay simulation resolves u_core_rst_sync and u_wr_sync in the same
# cycle after a link reset, where on silicon either may take one edge more.
# The copy makes the read side learn of the reset one edge late.
rm -rf "$BUILD"
mkdir -p "$BUILD"
cp -r rtl "$BUILD/rtl"
cp "$EBUF_SOURCE" "$BUILD/rtl/rct_ebuf.sv"
original=$BUILD/rct_ebuf.unpatched.sv
cp "$EBUF_SOURCE" "$original"

perl -0 -i -pe '
  $count += s/\n(  rct_sync u_core_rst_sync \(\n    \.clk   \(clk_core\),\n    \.rst_n \(core_rst_n\),\n)    \.d     \(link_rst_n\),\n/\n  logic link_rst_late_n;\n\n  always_ff \@(posedge clk_core or negedge core_rst_n) begin\n    if (!core_rst_n) begin\n      link_rst_late_n <= 1\x27b0;\n    end else begin\n      link_rst_late_n <= link_rst_n;\n    end\n  end\n\n$1    .d     (link_rst_late_n),\n/;
  END { exit($count == 1 ? 0 : 1) }
' "$BUILD/rtl/rct_ebuf.sv" || { echo "ebuf-order: u_core_rst_sync input not found in $EBUF_SOURCE" >&2; exit 1; }

expected_diff=$(cat <<'EOF'
>   logic link_rst_late_n;
> 
>   always_ff @(posedge clk_core or negedge core_rst_n) begin
>     if (!core_rst_n) begin
>       link_rst_late_n <= 1'b0;
>     end else begin
>       link_rst_late_n <= link_rst_n;
>     end
>   end
> 
<     .d     (link_rst_n),
>     .d     (link_rst_late_n),
EOF
)
actual_diff=$(diff "$original" "$BUILD/rtl/rct_ebuf.sv" | grep -E '^[<>]' || true)
if [ "$actual_diff" != "$expected_diff" ]; then
  echo "ebuf-order: the patch of rct_ebuf.sv changed more or less than the reset input:" >&2
  echo "$actual_diff" >&2
  exit 1
fi

# Kit cell models, read in place
KIT_VERILOG=${FLOW_HOME:?FLOW_HOME must name the flow installation}/platforms/asap7/verilog/stdcell
CELL_FILES=()
for cell in ICGx1_ASAP7_75t_R INVx1_ASAP7_75t_R AO22x2_ASAP7_75t_R; do
  found=$(grep -l "^module $cell\b" "$KIT_VERILOG"/*.v | head -n 1 || true)
  if [ -z "$found" ]; then
    echo "ebuf-order: no model of $cell under $KIT_VERILOG" >&2
    exit 1
  fi
  CELL_FILES+=(-v "$found")
done

# Bench build
RTL_FILES=$(python3 -c "
import json
print(' '.join(name.replace('rtl/', '$BUILD/rtl/', 1) for name in json.load(open('design.json'))['files']))")
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module rct_tb -Mdir "$BUILD/obj_dir" -o rct_tb \
  "${CELL_FILES[@]}" sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v $RTL_FILES tb/rct_tb.sv \
  > "$BUILD/build.log" 2>&1 || { tail -n 30 "$BUILD/build.log"; exit 1; }

# Link reset runs
failed=0
for run in reset_order reset_link; do
  log=$BUILD/$run.log
  start=$SECONDS
  status=0
  timeout "$RUN_TIMEOUT" "$BUILD/obj_dir/rct_tb" "+test=$run" +period_ns=1.111 > "$log" 2>&1 || status=$?
  if [ "$status" -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -Eq 'BENCH FAIL|^%Error' "$log"; then
    echo "ebuf-order: PASS $run ($((SECONDS - start)) s)"
  else
    echo "ebuf-order: FAIL $run (exit $status, $((SECONDS - start)) s), see $log"
    awk '/^(ERROR|BENCH FAIL)/ {
           text = $0
           sub(/^ERROR [0-9.]+ ns /, "", text)
           if (!(text in shown)) { shown[text] = 1; print; if (++count == 12) exit }
         }' "$log"
    grep -q '^ERROR' "$log" || tail -n 5 "$log"
    failed=$((failed + 1))
  fi
done

[ "$failed" -eq 0 ]
