#!/bin/bash
# usage: [XSTATE_DESIGN=design_deep.json] [XSTATE_NETLIST=6_final.v] scripts/xstate.sh [PLUSARG...]
set -u
netlist=${XSTATE_NETLIST:-}
case $netlist in
  "" | /*) ;;
  *) netlist=$PWD/$netlist ;;
esac
cd "$(dirname "$0")/.."

if [ -n "$netlist" ]; then
  build=${XSTATE_BUILD:-build/xstate/netlist}
  tools="iverilog vvp python3"
else
  build=${XSTATE_BUILD:-build/xstate}
  tools="iverilog vvp yosys python3"
fi
design=${XSTATE_DESIGN:-design.json}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
bench=tests/xstate/cliffrose_acm_xstate_tb.sv
tops=(-s cliffrose_acm_xstate_tb)

verdict() {
  echo "xstate: $1"
  exit "$2"
}

for tool in $tools; do
  command -v "$tool" >/dev/null 2>&1 || verdict "FAIL, $tool is not installed" 1
done

# Sources, defines and SRAM masters as sign-off reads them from the design file
test -f "$design" || verdict "FAIL, design file $design is missing" 1

design_list() {
  python3 - "$design" "$1" <<'PY'
import json, sys
for item in json.load(open(sys.argv[1])).get(sys.argv[2], []):
    print(item)
PY
}

mapfile -t defines < <(design_list defines)
mapfile -t macros < <(design_list macros)
test "${#macros[@]}" -gt 0 || verdict "FAIL, no macros in $design" 1
if [ -n "${XSTATE_DESIGN:-}" ]; then
  echo "xstate: design $design${defines[*]:+, defines ${defines[*]}}"
fi
define_args=()
for define in "${defines[@]}"; do
  define_args+=("-D$define")
done

models=()
for macro in "${macros[@]}"; do
  models+=("$kit/sg13g2_sram/verilog/$macro.v")
done
models+=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
for model in "${models[@]}"; do
  test -f "$model" || verdict "FAIL, kit model $model is missing" 1
done
cells=${models[-1]}

mkdir -p "$build"

if [ -n "$netlist" ]; then
  test -s "$netlist" || verdict "FAIL, netlist $netlist is missing" 1
  grep -q "^module cliffrose_acm " "$netlist" || verdict "FAIL, $netlist holds no module cliffrose_acm" 1
  echo "xstate: netlist $netlist"

  # Flops and latches get 100 ps on Q and Q_N in a copy of the kit's models.
  # Without it every clock tree buffer costs a delta cycle, so a flop late on
  # the tree samples what an early one has just launched.
  sed -e 's/^\([[:space:]]*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
      -e 's/^\([[:space:]]*\)buf (Q_N, int_fwire_IQN);/\1buf #0.1 (Q_N, int_fwire_IQN);/' \
      "$cells" > "$build/sg13g2_stdcell_q_delay.v"
  outputs=$(awk '$1 == "output" { gsub(/[,;]/, " "); for (i = 2; i <= NF; i++) if ($i == "Q" || $i == "Q_N") count++ }
    END { print count + 0 }' "$cells")
  delayed=$(grep -cE 'buf #0\.1 \(Q(_N)?, ' "$build/sg13g2_stdcell_q_delay.v")
  if [ "$outputs" -eq 0 ] || [ "$delayed" -ne "$outputs" ]; then
    verdict "FAIL, $delayed of the $outputs flop and latch outputs in $cells were given a delay" 1
  fi
  models[-1]=$build/sg13g2_stdcell_q_delay.v

  # scan_out is held at 0, as in the RTL, because the routed block drives it
  # from the last flop of each chain. In functional mode that flop holds pin
  # or SRAM data, which is unknown wherever the bench leaves the data unknown.
  # Scan shift has its own check.
  printf '%s\n' '`timescale 1ns/1ps' "module xstate_scan_out_hold;" \
    "  initial force cliffrose_acm_xstate_tb.scan_out = 8'd0;" "endmodule" > "$build/scan_out_hold.v"
  tops+=(-s xstate_scan_out_hold)
  sources=("$build/scan_out_hold.v" "$netlist")
else
  mapfile -t rtl < <(design_list files)
  test "${#rtl[@]}" -gt 0 || verdict "FAIL, no RTL files in $design" 1

  # Icarus 13 does not elaborate a bit select inside an element of a packed
  # two-dimensional array when a variable picks the element, which the merger
  # does, so the merger alone is read by Yosys and written back as Verilog, at
  # the egress depth and buffer size that the top gives it. The top is read
  # through the preprocessor, since the design's defines choose its sizes.
  iverilog -E -o "$build/top.v" "${define_args[@]}" rtl/cliffrose_acm.sv > "$build/top.log" 2>&1 ||
    verdict "FAIL, Icarus could not preprocess rtl/cliffrose_acm.sv" 1
  depth=$(sed -n 's/^ *localparam int EGRESS_DEPTH = \([0-9]*\);.*/\1/p' "$build/top.v")
  test -n "$depth" || verdict "FAIL, no EGRESS_DEPTH in rtl/cliffrose_acm.sv" 1
  pairs=$(sed -n 's/^ *parameter int BUFFER_PAIRS = \([0-9]*\),*$/\1/p' "$build/top.v")
  test -n "$pairs" || verdict "FAIL, no BUFFER_PAIRS in rtl/cliffrose_acm.sv" 1
  slang_defines=()
  for define in "${defines[@]}"; do
    slang_defines+=(-D "$define")
  done
  printf '%s\n' "module acm_clock_gate (input clk, input enable, input test_enable, output gated_clk);" \
    "endmodule" > "$build/clock_gate_box.v"
  if ! yosys -q -l "$build/merger.log" -p "read_verilog -lib $build/clock_gate_box.v; \
      read_slang --top acm_merger -G EGRESS_DEPTH=$depth -G BUFFER_PAIRS=$pairs ${slang_defines[*]} \
        --ignore-assertions rtl/acm_merger.sv; \
      proc; opt_clean; write_verilog -noattr $build/acm_merger_body.v" >/dev/null 2>&1; then
    tail -20 "$build/merger.log"
    verdict "FAIL, Yosys could not read rtl/acm_merger.sv" 1
  fi

  # The written module has lost its parameters, which the top still sets
  python3 - "$build/acm_merger_body.v" "$build/acm_merger.v" "$depth" "$pairs" <<'PY' || verdict "FAIL, the merger's parameters were not placed" 1
import re, sys
text = open(sys.argv[1]).read()
placed = "  parameter EGRESS_DEPTH = %s;\n  parameter BUFFER_PAIRS = %s;\n" % (sys.argv[3], sys.argv[4])
text, count = re.subn(r"(module acm_merger\([^;]*\);\n)", lambda match: match.group(1) + placed, text, count=1)
if count != 1:
    sys.exit(1)
open(sys.argv[2], "w").write(text)
PY

  sources=()
  for file in "${rtl[@]}"; do
    if [ "$file" = rtl/acm_merger.sv ]; then
      sources+=("$build/acm_merger.v")
    else
      sources+=("$file")
    fi
  done
fi

# -gsupported-assertions drops the RTL's two concurrent assertions, which
# Icarus 13 does not run
if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL "${define_args[@]}" "${tops[@]}" -o "$build/xstate.vvp" \
    "$bench" "${models[@]}" "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -v "sorry: ifnone with an edge-sensitive path" "$build/build.log" | tail -20
  verdict "FAIL, Icarus could not build the bench" 1
fi

timeout 120 vvp -n "$build/xstate.vvp" "$@" > "$build/run.log" 2>&1
status=$?
grep -E "^(xstate|UNKNOWN|XSTATE)" "$build/run.log"
if [ $status -ne 0 ]; then
  verdict "FAIL, the simulation ended with status $status" 1
fi
if grep -q "^XSTATE PASS" "$build/run.log"; then
  verdict "PASS, no control output unknown after reset" 0
fi
if grep -q "^XSTATE FAIL" "$build/run.log"; then
  verdict "FAIL, $(grep "^XSTATE FAIL" "$build/run.log" | sed 's/^XSTATE FAIL: //')" 1
fi
verdict "FAIL, the run gave no verdict" 1
