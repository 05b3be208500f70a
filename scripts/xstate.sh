#!/bin/bash
# usage: [XSTATE_NETLIST=6_final.v] scripts/xstate.sh [PLUSARG...]
set -u
netlist=${XSTATE_NETLIST:-}
case $netlist in
  "" | /*) ;;
  *) netlist=$PWD/$netlist ;;
esac
cd "$(dirname "$0")/.."

if [ -n "$netlist" ]; then
  build=${XSTATE_BUILD:-build/xstate/netlist}
  tools="iverilog vvp"
else
  build=${XSTATE_BUILD:-build/xstate}
  tools="iverilog vvp yosys python3"
fi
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

models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
for model in "${models[@]}"; do
  test -f "$model" || verdict "FAIL, kit model $model is missing" 1
done

mkdir -p "$build"

if [ -n "$netlist" ]; then
  test -s "$netlist" || verdict "FAIL, netlist $netlist is missing" 1
  grep -q "^module cliffrose_acm " "$netlist" || verdict "FAIL, $netlist holds no module cliffrose_acm" 1
  echo "xstate: netlist $netlist"

  # Flops and latches get 100 ps on Q and Q_N in a copy of the kit's models.
  # Without it every clock tree buffer costs a delta cycle, so a flop late on
  # the tree samples what an early one has just launched.
  cells=${models[4]}
  sed -e 's/^\([[:space:]]*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
      -e 's/^\([[:space:]]*\)buf (Q_N, int_fwire_IQN);/\1buf #0.1 (Q_N, int_fwire_IQN);/' \
      "$cells" > "$build/sg13g2_stdcell_q_delay.v"
  outputs=$(awk '$1 == "output" { gsub(/[,;]/, " "); for (i = 2; i <= NF; i++) if ($i == "Q" || $i == "Q_N") count++ }
    END { print count + 0 }' "$cells")
  delayed=$(grep -cE 'buf #0\.1 \(Q(_N)?, ' "$build/sg13g2_stdcell_q_delay.v")
  if [ "$outputs" -eq 0 ] || [ "$delayed" -ne "$outputs" ]; then
    verdict "FAIL, $delayed of the $outputs flop and latch outputs in $cells were given a delay" 1
  fi
  models[4]=$build/sg13g2_stdcell_q_delay.v

  # scan_out is held at 0, as in the RTL, because the routed block drives it
  # from the last flop of each chain. In functional mode that flop holds pin
  # or SRAM data, which is unknown wherever the bench leaves the data unknown.
  # Scan shift has its own check.
  printf '%s\n' '`timescale 1ns/1ps' "module xstate_scan_out_hold;" \
    "  initial force cliffrose_acm_xstate_tb.scan_out = 8'd0;" "endmodule" > "$build/scan_out_hold.v"
  tops+=(-s xstate_scan_out_hold)
  sources=("$build/scan_out_hold.v" "$netlist")
else
  mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
  test "${#rtl[@]}" -gt 0 || verdict "FAIL, no RTL files in design.json" 1

  # Icarus 13 does not elaborate a bit select inside an element of a packed
  # two-dimensional array when a variable picks the element, which the merger
  # does, so the merger alone is read by Yosys and written back as Verilog, at
  # the egress depth that the top gives it.
  depth=$(sed -n 's/^ *localparam int EGRESS_DEPTH = \([0-9]*\);.*/\1/p' rtl/cliffrose_acm.sv)
  test -n "$depth" || verdict "FAIL, no EGRESS_DEPTH in rtl/cliffrose_acm.sv" 1
  printf '%s\n' "module acm_clock_gate (input clk, input enable, input test_enable, output gated_clk);" \
    "endmodule" > "$build/clock_gate_box.v"
  if ! yosys -q -l "$build/merger.log" -p "read_verilog -lib $build/clock_gate_box.v; \
      read_slang --top acm_merger -G EGRESS_DEPTH=$depth --ignore-assertions rtl/acm_merger.sv; \
      proc; opt_clean; write_verilog -noattr $build/acm_merger_body.v" >/dev/null 2>&1; then
    tail -20 "$build/merger.log"
    verdict "FAIL, Yosys could not read rtl/acm_merger.sv" 1
  fi

  # The written module has lost its parameter, which the top still sets
  python3 - "$build/acm_merger_body.v" "$build/acm_merger.v" "$depth" <<'PY' || verdict "FAIL, the merger's parameter was not placed" 1
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"(module acm_merger\([^;]*\);\n)", r"\1  parameter EGRESS_DEPTH = %s;\n" % sys.argv[3], text, count=1)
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
if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL "${tops[@]}" -o "$build/xstate.vvp" \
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
