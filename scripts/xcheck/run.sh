#!/usr/bin/env bash
# usage: scripts/xcheck/run.sh [RTL_DIR] [CASE_STEM]
#        scripts/xcheck/run.sh --netlist [TOP_NETLIST ENGINE_NETLIST] [CASE_STEM]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/scripts/xcheck
build=$root/build/scripts/xcheck

fail() {
  echo "FAIL xcheck: $*"
  exit 1
}

gate=0
if [ "${1:-}" = --netlist ]; then
  gate=1
  shift

  # sign-off runs of the variant; the ECO's runs are NAME_eco
  variant=${RELEASE_VARIANT:-base}
  case $variant in
    base) suffix= ;;
    eco) suffix=_eco ;;
    *) fail "RELEASE_VARIANT is $variant, not base or eco" ;;
  esac
  build=$build$suffix

  case $# in
    0 | 1)
      top_netlist=$root/build/signoff/interlocka$suffix/layout/final.v
      engine_netlist=$root/build/signoff/dfe_engine$suffix/layout/final.v
      case_stem=${1:-$root/tests/cases/smoke}
      for file in "$top_netlist" "$engine_netlist"; do
        [ -f "$file" ] || fail "no signoff netlist $file; run signoff or give TOP_NETLIST ENGINE_NETLIST"
      done
      ;;
    2 | 3)
      top_netlist=$1
      engine_netlist=$2
      case_stem=${3:-$root/tests/cases/smoke}
      ;;
    *) fail "usage: run.sh --netlist [TOP_NETLIST ENGINE_NETLIST] [CASE_STEM]" ;;
  esac
else
  rtl=${1:-$root/rtl}
  case_stem=${2:-$root/tests/cases/smoke}
fi

for tool in iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool not found"
done
if [ $gate = 0 ]; then
  # sources in the order of design.json
  sources=()
  for name in $(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$root/design.json"); do
    file=$rtl/${name#rtl/}
    [ -f "$file" ] || fail "missing RTL file $file"
    sources+=("$file")
  done
  [ ${#sources[@]} -gt 0 ] || fail "design.json lists no RTL"
else
  command -v python3 >/dev/null || fail "python3 not found"
  [ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
  cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
  for file in "$top_netlist" "$engine_netlist" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$here/gate_prep.py"; do
    [ -f "$file" ] || fail "missing $file"
  done
fi
for file in "$here/kit_models.v" "$here/xcheck_tb.v" "$case_stem.in.hex" "$case_stem.meta.hex"; do
  [ -f "$file" ] || fail "missing $file"
done

if [ $gate = 0 ]; then
  mkdir -p "$build"
  rm -f "$build/xcheck.vvp" "$build/xcheck.log"

  iverilog -g2005 -Wall -Wno-timescale -Wno-implicit-dimensions -s xcheck_tb -o "$build/xcheck.vvp" \
    "$here/kit_models.v" "${sources[@]}" "$here/xcheck_tb.v" >"$build/compile.log" 2>&1 \
    || { cat "$build/compile.log"; fail "iverilog did not compile the RTL"; }
else
  # the routed netlists, the kit's standard cell models read in place, pads and SRAMs from kit_models.v
  build=$build/gate
  mkdir -p "$build"
  rm -f "$build"/*.v "$build/xcheck.vvp" "$build/xcheck.log"

  # netlist copies with the kit's flops and latches wrapped to give Q a small delay (see gate_prep.py)
  python3 "$here/gate_prep.py" "$cells/sg13g2_stdcell.v" "$build" "$top_netlist" "$engine_netlist" || exit 1

  iverilog -g2005 -gno-specify -DXCHECK_GATE -s xcheck_tb -o "$build/xcheck.vvp" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$here/kit_models.v" "$build/clk_to_q.v" \
    "$build/interlocka.v" "$build/dfe_engine.v" "$here/xcheck_tb.v" >"$build/compile.log" 2>&1 \
    || { grep -v "sorry: ifnone" "$build/compile.log" | head -40; fail "iverilog did not compile the netlists"; }
fi

vvp -n "$build/xcheck.vvp" "+case=$case_stem" >"$build/xcheck.log" 2>&1
grep -E "^(XCHECK|FIGURE)" "$build/xcheck.log"

grep -q "^XCHECK PASS$" "$build/xcheck.log" || fail "see $build/xcheck.log"
echo "PASS xcheck"
