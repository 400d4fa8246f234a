#!/bin/bash
# usage: scripts/handoff/run.sh TOP_RESULTS ENGINE_RESULTS ENGINE_VIEWS SIGNOFF OUTPUT [BASE_TOP_RESULTS BASE_ENGINE_RESULTS]
# reads the final layouts and sign-off's outputs as they are and builds nothing of them
set -euo pipefail

fail() {
  echo "FAIL handoff: $*" >&2
  exit 1
}

# On eco the sign-off runs are NAME_eco, and the base's results folders are given as well, since the
# manifest names the base databases that the ECO started from.
variant=${RELEASE_VARIANT:-base}
case $variant in
  base) suffix= arguments=5 ;;
  eco) suffix=_eco arguments=7 ;;
  *) fail "RELEASE_VARIANT is $variant, not base or eco" ;;
esac
[ $# -eq $arguments ] || fail "usage: run.sh TOP_RESULTS ENGINE_RESULTS ENGINE_VIEWS SIGNOFF OUTPUT, and on eco BASE_TOP_RESULTS BASE_ENGINE_RESULTS"
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
absolute() {
  case $1 in
    /*) echo "$1" ;;
    *) echo "$PWD/$1" ;;
  esac
}
top_results=$(absolute "$1")
engine_results=$(absolute "$2")
engine_views=$(absolute "$3")
signoff=$(absolute "$4")
output=$(absolute "$5")
if [ $variant = eco ]; then
  base_top_results=$(absolute "$6")
  base_engine_results=$(absolute "$7")
fi
cd "$root"
export TMPDIR=${TMPDIR:-/tmp}

show() {
  echo "${1#"$root"/}"
}

# The old hand-off goes first and the new one is staged beside it, so that a failed run leaves none.
rm -rf "$output"

for tool in openroad sta python3; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done
[ -n "${PYTHON_EXE:-}" ] && [ -x "$PYTHON_EXE" ] || fail "PYTHON_EXE does not name the Python with the klayout module"

# sign-off corners, and the engine view of each
corners=(slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C)
views=(slow typ fast)
modes=(func shift)
levels=(interlocka dfe_engine)

# inputs
top_gds=$top_results/6_final_filled.gds
top_database=$top_results/6_final.odb
engine_gds=$engine_results/6_final.gds
inputs=("$top_gds" "$top_database" "$engine_gds" "$engine_views/dfe_engine.lef")
if [ $variant = eco ]; then
  engine_database=$engine_results/6_final.odb
  base_top_database=$base_top_results/6_final.odb
  base_engine_database=$base_engine_results/6_final.odb
  inputs+=("$engine_database" "$base_top_database" "$base_engine_database")
fi
engine_libs=()
for view in "${views[@]}"; do
  engine_libs+=("$engine_views/dfe_engine_$view.lib")
done
inputs+=("${engine_libs[@]}")
for level in "${levels[@]}"; do
  inputs+=("$signoff/$level$suffix/report.json" "$signoff/$level$suffix/layout/final.v" "$signoff/$level$suffix/layout/final.pg.v")
  for corner in "${corners[@]}"; do
    inputs+=("$signoff/$level$suffix/parasitics/$corner.spef")
    for mode in "${modes[@]}"; do
      inputs+=("$signoff/$level$suffix/timing/$mode/$corner/effective.sdc")
    done
  done
done
missing=0
for file in "${inputs[@]}"; do
  if [ ! -s "$file" ]; then
    echo "handoff: missing $(show "$file")" >&2
    missing=$((missing + 1))
  fi
done
[ $missing -eq 0 ] || fail "$missing inputs missing; the layouts and sign-off runs must be complete before the hand-off"

# A corner that sign-off extracted and this list lacks would go missing from the hand-off unseen.
for level in "${levels[@]}"; do
  for spef in "$signoff/$level$suffix"/parasitics/*.spef; do
    corner=$(basename "$spef" .spef)
    [[ " ${corners[*]} " == *" $corner "* ]] || fail "sign-off of $level extracted corner $corner, which the hand-off does not know"
  done
done

# Sign-off's netlists and parasitics are those of the layouts it read. Any other layout would be handed
# off with views that do not match it, so the run stops here.
python3 "$here/manifest.py" check "$signoff/interlocka$suffix/report.json" "$top_gds" "$top_database" "$engine_gds" \
  "$engine_views/dfe_engine.lef" "${engine_libs[@]}" || fail "the top's layout or the engine's views are not those sign-off judged"
python3 "$here/manifest.py" check "$signoff/dfe_engine$suffix/report.json" "$engine_gds" \
  || fail "the engine is not the one sign-off judged"

# sign-off of the ECO compared each layout with its base database, so those must be the ones it read
variant_entries=()
if [ $variant = eco ]; then
  python3 "$here/manifest.py" check "$signoff/interlocka$suffix/report.json" "$base_top_database" \
    || fail "the top's base database is not the one sign-off of the ECO compared with"
  python3 "$here/manifest.py" check "$signoff/dfe_engine$suffix/report.json" "$engine_database" "$base_engine_database" \
    || fail "the engine's databases are not those sign-off of the ECO judged"
  variant_entries=(--variant eco base/interlocka="$base_top_database" eco/interlocka="$top_database"
    base/dfe_engine="$base_engine_database" eco/dfe_engine="$engine_database")
fi

staged=$output.new
work=$output.work
rm -rf "$staged" "$work"
mkdir -p "$staged"/{gds,lef,lib,verilog,spef,sdc} "$work"

record() {
  local IFS=$'\t'
  echo "$*" >>"$work/sources.tsv"
}

copy() {
  cp "$3" "$staged/$1"
  record "$1" "$2" "copied unchanged by scripts/handoff/run.sh" "$3"
}

# $1 comment opening, $2 comment closing, $3 file, $4 level, $5 source
copy_with_header() {
  { echo "$1 generated by scripts/handoff/run.sh, a copy of $(show "$5")$2"; cat "$5"; } >"$staged/$3"
  record "$3" "$4" "copied by scripts/handoff/run.sh under a generated-file header" "$5"
}

# layouts
copy gds/interlocka.gds interlocka "$top_gds"
copy gds/dfe_engine.gds dfe_engine "$engine_gds"

# abstracts
copy_with_header "#" "" lef/dfe_engine.lef dfe_engine "$engine_views/dfe_engine.lef"
"$here/bond_pads.tcl" "$top_database" "$work/bond_pads.tsv" >"$work/bond_pads.log" 2>&1 \
  || fail "bond_pads.tcl failed, see $(show "$work/bond_pads.log")"
"$PYTHON_EXE" "$here/chip_lef.py" "$top_gds" "$work/bond_pads.tsv" "$staged/lef/interlocka.lef" \
  "$(show "$top_gds")" "$(show "$top_database")" >"$work/chip_lef.log" 2>&1 \
  || { cat "$work/chip_lef.log" >&2; fail "chip_lef.py failed"; }
record lef/interlocka.lef interlocka "written by scripts/handoff/chip_lef.py" "$top_gds" "$top_database"

# timing views
for index in "${!views[@]}"; do
  view=${views[$index]}
  corner=${corners[$index]}
  copy_with_header "/*" " */" lib/dfe_engine_$view.lib dfe_engine "$engine_views/dfe_engine_$view.lib"

  # the chip view leaves out the board driver that sign-off puts on every input
  constraints=$signoff/interlocka$suffix/timing/func/$corner/effective.sdc
  grep -v '^set_driving_cell ' "$constraints" >"$work/interlocka_func_$corner.sdc"
  "$here/timing_model.tcl" $view "$signoff/interlocka$suffix/layout/final.v" "$signoff/interlocka$suffix/parasitics/$corner.spef" \
    "$work/interlocka_func_$corner.sdc" "$engine_views/dfe_engine_$view.lib" "$work/interlocka_$view.lib" \
    >"$work/timing_model_$view.log" 2>&1 || fail "timing_model.tcl failed at $view, see $(show "$work/timing_model_$view.log")"
  { echo "/* generated by scripts/handoff/timing_model.tcl, func mode at $corner without input driving cells */"; cat "$work/interlocka_$view.lib"; } \
    >"$staged/lib/interlocka_$view.lib"
  record lib/interlocka_$view.lib interlocka "written by scripts/handoff/timing_model.tcl without the input driving cells" \
    "$signoff/interlocka$suffix/layout/final.v" "$signoff/interlocka$suffix/parasitics/$corner.spef" "$constraints" \
    "$engine_views/dfe_engine_$view.lib"
done

# netlists, parasitics and constraints of each level
for level in "${levels[@]}"; do
  copy_with_header "//" "" verilog/$level.v $level "$signoff/$level$suffix/layout/final.v"
  copy_with_header "//" "" verilog/$level.pg.v $level "$signoff/$level$suffix/layout/final.pg.v"
  for corner in "${corners[@]}"; do
    copy spef/${level}_$corner.spef $level "$signoff/$level$suffix/parasitics/$corner.spef"
    for mode in "${modes[@]}"; do
      copy_with_header "#" "" sdc/${level}_${mode}_$corner.sdc $level "$signoff/$level$suffix/timing/$mode/$corner/effective.sdc"
    done
  done
done

python3 "$here/manifest.py" write "$staged" "$work/sources.tsv" \
  interlocka="$signoff/interlocka$suffix/report.json" dfe_engine="$signoff/dfe_engine$suffix/report.json" \
  "${variant_entries[@]}" || fail "manifest.py failed"

mv "$staged" "$output"
echo "PASS handoff: $(find "$output" -type f | wc -l) files in $(show "$output") after ${SECONDS} s"
