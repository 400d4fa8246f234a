#!/usr/bin/env bash
# usage: scripts/scan_shift/run.sh LEVEL [NETLIST...]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/scripts/scan_shift
level=${1:-}
shift || true

fail() {
  echo "FAIL scan_shift: $*"
  exit 1
}

# layouts and sign-off runs of the variant; the ECO's runs are NAME_eco
variant=${RELEASE_VARIANT:-base}
case $variant in
  base) suffix= ;;
  eco) suffix=_eco ;;
  *) fail "RELEASE_VARIANT is $variant, not base or eco" ;;
esac
build=$root/build/scripts/scan_shift$suffix/$level

case $level in
  dfe_engine) chains=2 ;;
  interlocka) chains=4 ;;
  *) fail "usage: run.sh dfe_engine|interlocka [NETLIST...]" ;;
esac
for tool in python3 yosys verilator openroad; do
  command -v $tool >/dev/null || fail "$tool not found"
done
mkdir -p "$build"

# netlists: given, signoff's final one, or exported from the latest flow database
netlists=("$@")
if [ ${#netlists[@]} -eq 0 ]; then
  parts=dfe_engine
  [ "$level" = interlocka ] && parts="dfe_engine interlocka"
  for part in $parts; do
    final=$root/build/signoff/$part$suffix/layout/final.v
    if [ -f "$final" ]; then
      netlists+=("$final")
      continue
    fi
    results=$root/build/$part/results/ihp-sg13g2/$part/$variant
    database=""
    for stage in 3_place 4_1_cts 5_2_route 6_final; do
      candidate=$results/$stage.odb
      if [ -f "$candidate" ] && { [ -z "$database" ] || [ ! "$candidate" -ot "$database" ]; }; then
        database=$candidate
      fi
    done
    [ -n "$database" ] || fail "no netlist for $part: neither $final nor a flow database in $results"
    echo "read_db $database" > "$build/export_$part.tcl"
    echo "write_verilog $build/$part.v" >> "$build/export_$part.tcl"
    rm -f "$build/$part.v"
    openroad -exit -no_splash -threads 3 "$build/export_$part.tcl" > "$build/export_$part.log" 2>&1 \
      || fail "openroad could not export $database (see $build/export_$part.log)"
    echo "$part: netlist of $(basename "$database")"
    netlists+=("$build/$part.v")
  done
fi
for file in "${netlists[@]}"; do
  [ -f "$file" ] || fail "missing netlist $file"
done

# chains, traced in the netlist
python3 "$here/trace_chains.py" --top "$level" --chains $chains --bench "$build/scan_shift_tb.v" "${netlists[@]}" \
  | tee "$build/chains.txt"
[ "${PIPESTATUS[0]}" -eq 0 ] || exit 1
for bit in $(seq 0 $((chains - 1))); do
  length=$(sed -n "s/^chain $bit: \([0-9]*\) flops.*/\1/p" "$build/chains.txt")
  [ -n "$length" ] || fail "no length for chain $bit"
  echo "FIGURE scan_chain_${bit}_length $length"
done

# kit cells as models from their Liberty; memories are black boxes, idle in test mode
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram_libs=""
for sram in RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
  sram_libs="$sram_libs read_liberty -lib $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib;"
done
yosys -q -p "read_liberty -ignore_miss_func $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
  read_liberty -ignore_miss_func $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; $sram_libs \
  write_verilog -noattr $build/cells.v; write_verilog -noattr -blackboxes $build/memories.v" > "$build/cells.log" 2>&1 \
  || fail "yosys could not write the cell models (see $build/cells.log)"

# pad ring cells without function, which no Liberty describes
{
  echo "module bondpad_70x70 (input pad); endmodule"
  echo "module sg13g2_Corner; endmodule"
  for size in 200 400 1000 2000 4000 10000; do
    echo "module sg13g2_Filler$size; endmodule"
  done
} > "$build/pad_ring.v"

# the clock gate, which the Liberty reader leaves out because its latch is a statetable
if grep -q "^module sg13g2_slgcp_1\b" "$build/cells.v"; then
  : > "$build/clock_gate.v"
else
  cat > "$build/clock_gate.v" <<'EOF'
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg latched;
  always @(CLK or GATE or SCE)
    if (!CLK)
      latched = GATE | SCE;
  assign GCLK = CLK & latched;
endmodule
EOF
fi

# shift
rm -rf "$build/obj"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  --top-module scan_shift_tb -Mdir "$build/obj" -o scan_shift \
  "$build/cells.v" "$build/memories.v" "$build/pad_ring.v" "$build/clock_gate.v" "${netlists[@]}" "$build/scan_shift_tb.v" > "$build/verilator.log" 2>&1 \
  || fail "verilator did not build the netlist (see $build/verilator.log)"
"$build/obj/scan_shift" > "$build/sim.log" 2>&1
grep -E "^SCAN" "$build/sim.log" | head -12
grep -q "^SCAN PASS$" "$build/sim.log" || fail "shift mismatch (see $build/sim.log)"
echo "PASS scan_shift: $level, $chains chains"
