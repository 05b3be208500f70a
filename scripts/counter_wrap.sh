#!/bin/bash
# usage: [COUNTER_WRAP_DESIGN=design_deep.json] scripts/counter_wrap.sh [SED_SCRIPT]
set -u
cd "$(dirname "$0")/.."

build=${COUNTER_WRAP_BUILD:-build/counter_wrap}
design=${COUNTER_WRAP_DESIGN:-design.json}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

verdict() {
  echo "counter-wrap: $1"
  exit "$2"
}

for tool in verilator python3; do
  command -v "$tool" >/dev/null 2>&1 || verdict "FAIL, $tool is not installed" 1
done

test -f "$design" || verdict "FAIL, design file $design is missing" 1

# A field of the design file by its path (bench.files, clocks.0.period_ns),
# one item a line; a missing field is an empty list
design_field() {
  python3 - "$design" "$1" <<'PY'
import json, sys
value = json.load(open(sys.argv[1]))
for key in sys.argv[2].split("."):
    value = value[int(key)] if isinstance(value, list) else value.get(key, [])
for item in value if isinstance(value, list) else [value]:
    print(item)
PY
}

# SRAM models of the design's macros
mapfile -t macros < <(design_field macros)
test "${#macros[@]}" -gt 0 || verdict "FAIL, no macros in $design" 1
srams=()
for macro in "${macros[@]}"; do
  srams+=("$kit/sg13g2_sram/verilog/$macro.v")
done
srams+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
cells=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
for model in "${srams[@]}" "${cells[@]}"; do
  test -f "$model" || verdict "FAIL, kit model $model is missing" 1
done

# Sources, defines, bench and clock as sign-off reads them from the design
# file. The design's defines reach every file of the one Verilator build, so
# a bench with defines of its own is refused.
python3 - "$design" <<'PY' || verdict "FAIL, $design sets bench defines or a timescale that this build does not pass" 1
import json, sys
design = json.load(open(sys.argv[1]))
if design["bench"].get("defines") or design["bench"].get("timescale", "1ns/1ps") != "1ns/1ps":
    sys.exit(1)
PY
mapfile -t defines < <(design_field defines)
mapfile -t rtl < <(design_field files)
mapfile -t bench < <(design_field bench.files)
top=$(design_field bench.top)
period=$(design_field clocks.0.period_ns)
test "${#rtl[@]}" -gt 0 || verdict "FAIL, no RTL files in $design" 1
define_args=()
for define in "${defines[@]}"; do
  define_args+=("-D$define")
done
if [ -n "${COUNTER_WRAP_DESIGN:-}" ]; then
  echo "counter-wrap: design $design${defines[*]:+, defines ${defines[*]}}"
fi

rm -rf "$build/obj" "$build/rtl"
mkdir -p "$build"

# Broken case: the sed script is applied to a copy of every RTL file
if [ $# -gt 0 ]; then
  mkdir -p "$build/rtl"
  copies=()
  changed=0
  for file in "${rtl[@]}"; do
    copy="$build/rtl/$(basename "$file")"
    sed -f "$1" "$file" > "$copy" || verdict "FAIL, sed could not apply $1" 1
    cmp -s "$file" "$copy" || changed=$((changed + 1))
    copies+=("$copy")
  done
  test "$changed" -gt 0 || verdict "FAIL, $1 changed no RTL file" 1
  rtl=("${copies[@]}")
fi

# The clock gate cell comes from the kit's Verilog, read as a library so that
# only the cells the RTL names are built. C++ at -O2 rather than Verilator's
# default takes about 30% off the run of 2^24 cycles.
if ! verilator --binary --timing --timescale 1ns/1ps -j 4 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
    -DFUNCTIONAL -DUNIT_DELAY= "${define_args[@]}" --x-initial unique --x-assign unique \
    -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2" \
    --Mdir "$build/obj" --prefix Vbench --top-module "$top" -o bench \
    "${srams[@]}" -v "${cells[0]}" -v "${cells[1]}" "${rtl[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
  grep "%Error" "$build/build.log" | head -20
  verdict "FAIL, Verilator could not build the bench" 1
fi

timeout 900 "$build/obj/bench" +verilator+seed+1 +test=drops +period_ns="$period" > "$build/run.log" 2>&1
status=$?
grep -E "^(RUN|drops:|ERROR|SUMMARY|BENCH)" "$build/run.log"
if [ $status -ne 0 ]; then
  verdict "FAIL, the simulation ended with status $status" 1
fi
if grep -q "^BENCH FAIL" "$build/run.log" || ! grep -qx "BENCH PASS" "$build/run.log"; then
  verdict "FAIL, the drops run did not pass (${SECONDS} s)" 1
fi
verdict "PASS, eb0 DROPPED carried past 2^24 (${SECONDS} s)" 0
