#!/bin/bash
# usage: scripts/freeze_equivalence.sh [SED_SCRIPT]
# Revision A's RTL (design.json, no define) against the RTL of the freeze
# commit. SED_SCRIPT, for the broken case, edits a copy of the current RTL.
set -u
cd "$(dirname "$0")/.."

build=${EQUIVALENCE_BUILD:-build/equivalence}
freeze=2c0b5fe
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

verdict() {
  echo "equivalence: $1"
  exit "$2"
}

for tool in yosys git python3; do
  command -v "$tool" >/dev/null 2>&1 || verdict "FAIL, $tool is not installed" 1
done

rm -rf "$build"
mkdir -p "$build/freeze/rtl" "$build/current/rtl"

# Both sides
for file in $(git ls-tree --name-only "$freeze" rtl/); do
  git show "$freeze:$file" > "$build/freeze/$file" || verdict "FAIL, cannot read $file at $freeze" 1
done
mapfile -t files < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
for file in "${files[@]}"; do
  cp "$file" "$build/current/$file" || verdict "FAIL, $file is missing" 1
done
if [ $# -gt 0 ]; then
  for file in "${files[@]}"; do
    sed -i -f "$1" "$build/current/$file"
  done
fi

# Each side flattened, with the kit's cells turned into ports, so that SRAMs,
# clock gates and version ties are compared by their connections
read_side() {
  local name=$1
  shift
  yosys -q -l "$build/$name.log" -p "
read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_slang --ignore-assertions --top cliffrose_acm $*
hierarchy -top cliffrose_acm
proc
flatten
opt_clean
expose -evert cliffrose_acm/t:RM_* cliffrose_acm/t:sg13g2_*
opt_clean
rename cliffrose_acm $name
write_rtlil $build/$name.il
" || verdict "FAIL, the $name side did not elaborate (see $build/$name.log)" 1
}
read_side freeze "$build"/freeze/rtl/*.sv
read_side current $(printf "$build/current/%s " "${files[@]}")

# Proof
TMPDIR=/tmp yosys -q -l "$build/prove.log" -p "
read_rtlil $build/freeze.il
read_rtlil $build/current.il
async2sync
equiv_make freeze current equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
" > /dev/null 2>&1
status=$?
grep -E "^Found [0-9]+ unproven|Of those cells|Equivalence successfully proven" "$build/prove.log"
if [ $status -ne 0 ] || ! grep -q "Equivalence successfully proven" "$build/prove.log"; then
  verdict "FAIL, revision A's RTL is not proved equivalent to $freeze's" 1
fi
verdict "PASS, revision A's RTL is equivalent to $freeze's" 0
