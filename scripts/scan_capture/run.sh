#!/usr/bin/env bash
# usage: scripts/scan_capture/run.sh [--report-only] [ENGINE_NETLIST TOP_NETLIST]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/scripts/scan_capture
build=$root/build/scripts/scan_capture

fail() {
  echo "FAIL scan_capture: $*"
  exit 1
}

report_only=0
if [ "${1:-}" = --report-only ]; then
  report_only=1
  shift
fi
case $# in
  0) netlists=("$root/build/signoff/dfe_engine/layout/final.v" "$root/build/signoff/interlocka/layout/final.v") ;;
  2) netlists=("$1" "$2") ;;
  *) fail "usage: run.sh [--report-only] [ENGINE_NETLIST TOP_NETLIST]" ;;
esac
for tool in python3 yosys verilator; do
  command -v $tool >/dev/null || fail "$tool not found"
done
for file in "${netlists[@]}"; do
  [ -f "$file" ] || fail "missing netlist $file"
done
started=$(date +%s)
mkdir -p "$build"
rm -rf "$build/obj" "$build/faults" "$build"/*.log "$build"/*.txt "$build"/*.out "$build"/*.hex

# chains and gates, traced in the netlists
# 18 gates in each engine and 11 in the top, the RTL's; timing repair may add clones of a gate
expected=47
patterns=192
python3 "$here/capture_bench.py" --top interlocka --chains 4 --patterns $patterns --seed 12 \
  --bench "$build/scan_capture_tb.v" --gates "$build/gates.txt" --lockup-only "$build/lockup_only.txt" \
  "${netlists[@]}" | tee "$build/netlist.txt"
[ "${PIPESTATUS[0]}" -eq 0 ] || exit 1
count=$(wc -l < "$build/gates.txt")
[ "$count" -gt 0 ] || fail "no clock gate found in the netlists"
[ "$count" -ge "$expected" ] || fail "$count clock gates in the netlists, at least $expected expected"
[ "$count" -eq "$expected" ] || echo "note: $count clock gates, $((count - expected)) more than the RTL's: $(grep clone "$build/gates.txt" | tr '\n' ' ')"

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

# the fault sits in the clock gate model of this check, which must be the only one
if grep -q "^module sg13g2_slgcp_1\b" "$build/cells.v"; then
  fail "the Liberty models sg13g2_slgcp_1, which clashes with $here/clock_gate.v"
fi

# pad ring cells without function, which no Liberty describes
{
  echo "module bondpad_70x70 (input pad); endmodule"
  echo "module sg13g2_Corner; endmodule"
  for size in 200 400 1000 2000 4000 10000; do
    echo "module sg13g2_Filler$size; endmodule"
  done
} > "$build/pad_ring.v"

# one build serves the good run and every fault
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  --top-module scan_capture_tb -Mdir "$build/obj" -o scan_capture \
  "$build/cells.v" "$build/memories.v" "$build/pad_ring.v" "$here/clock_gate.v" "${netlists[@]}" "$build/scan_capture_tb.v" \
  > "$build/verilator.log" 2>&1 || fail "verilator did not build the netlists (see $build/verilator.log)"
simulator=$build/obj/scan_capture
echo "build: $(($(date +%s) - started)) s"

# gates as the simulator names them, against the netlists
prefix=scan_capture_tb.dut.
"$simulator" +list_gates < /dev/null > "$build/list.log" 2>&1 || fail "gate listing failed (see $build/list.log)"
sed -n "s/^GATE $prefix//p" "$build/list.log" | sort > "$build/listed.txt"
sort "$build/gates.txt" | cmp -s - "$build/listed.txt" \
  || fail "the simulator's gates differ from the netlists' (see $build/listed.txt and $build/gates.txt)"

# fault-free unload
timeout 600 "$simulator" < /dev/null > "$build/good.log" 2>&1
grep -q "^CAPTURE DONE$" "$build/good.log" || fail "fault-free run did not finish (see $build/good.log)"
grep "^UNLOAD " "$build/good.log" > "$build/good.out"
[ "$(wc -l < "$build/good.out")" -eq $((patterns * 4)) ] || fail "fault-free run unloaded too few chains (see $build/good.log)"
awk '{print $4}' "$build/good.out" > "$build/good.hex"
if [ "$(tr -d '0\n' < "$build/good.hex" | wc -c)" -eq 0 ]; then
  fail "fault-free unload is all zero (see $build/good.out)"
fi

# each gate held closed in turn, four runs at a time
mkdir -p "$build/faults"
index=0
while read -r gate; do
  index=$((index + 1))
  timeout 600 "$simulator" "+stuck_gate=$prefix$gate" "+expected=$build/good.hex" < /dev/null > "$build/faults/$index.log" 2>&1 &
  [ "$(jobs -rp | wc -l)" -lt 4 ] || wait -n
done < "$build/gates.txt"
wait

caught=0
index=0
while read -r gate; do
  index=$((index + 1))
  log=$build/faults/$index.log
  grep -qxF "STUCK $prefix$gate" "$log" || fail "fault not applied to $gate (see $log)"
  grep -qE "^CAPTURE (DONE|DIFFERS)$" "$log" || fail "run with $gate stuck did not finish (see $log)"
  grep "^UNLOAD " "$log" > "$build/faults/$index.out"
  if cmp -s "$build/good.out" "$build/faults/$index.out"; then
    echo "$gate" >> "$build/missed.txt"
  else
    caught=$((caught + 1))
    echo "$gate" >> "$build/caught.txt"
  fi
done < "$build/gates.txt"

echo "caught: $caught of $count gate enables held at 0, $patterns patterns"

# a gate that clocks only lockup latches cannot be seen in capture, and is reported but not failed
unobservable=0
if [ -f "$build/missed.txt" ]; then
  while read -r gate; do
    read -r high low scan <<< "$(awk -v path="$prefix$gate" '$1 == "ENABLE" && $2 == path { print $3, $4, $5 }' "$build/good.log")"
    reason="fault-free GATE high at ${high:-?} and SCE at ${scan:-?} of $((${high:-0} + ${low:-0})) capture edges"
    if grep -qxF "$gate" "$build/lockup_only.txt"; then
      reason="$reason; it clocks only scan lockup latches, which pass data in shift alone"
      unobservable=$((unobservable + 1))
    fi
    echo "missed: $gate, $reason"
  done < "$build/missed.txt"
fi
echo "FIGURE scan_capture_gates_unobservable $unobservable"
echo "FIGURE scan_capture_gates_caught $caught"
echo "FIGURE scan_capture_gates_total $count"
echo "time: $(($(date +%s) - started)) s"
if [ $((caught + unobservable)) -lt "$count" ] && [ $report_only -eq 0 ]; then
  fail "$((count - caught - unobservable)) gate enables not caught"
fi
if [ "$caught" -eq "$count" ]; then
  echo "PASS scan_capture"
elif [ $report_only -eq 1 ]; then
  echo "PASS scan_capture: report only, $((count - caught)) missed"
else
  echo "PASS scan_capture: $unobservable gates that clock only lockup latches missed"
fi
