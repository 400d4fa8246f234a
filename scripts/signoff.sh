#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
failed=()
passed=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name"
  if "$@"; then
    passed+=("$name")
    echo "== $name: pass ($((SECONDS - start)) s)"
  else
    failed+=("$name")
    echo "== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# layouts
step engine-gds make engine-abstract engine-routed-image
step top-gds make top-gds top-routed-image

# sign-off, engine first, since the top's levels check reads the engine's run
step signoff-engine signoff run signoff/dfe_engine.toml
step signoff-top signoff run signoff/interlocka.toml

# own checks on the layouts
step flat-timing make flat-timing
step clock-engine make engine-clock-report
step clock-top make top-clock-report
step scan-shift make scan-shift
step xcheck-rtl make xcheck
step xcheck-netlist scripts/xcheck/run.sh --netlist
step floorplan-engine make engine-check-floorplan
step floorplan-top make top-check-floorplan TOP_SCAN_STAGE=stitched
step utilization-engine scripts/utilization.tcl build/dfe_engine/results/ihp-sg13g2/dfe_engine/base/2_1_floorplan.odb
step utilization-top scripts/utilization.tcl build/interlocka/results/ihp-sg13g2/interlocka/base/2_1_floorplan.odb

echo "${#passed[@]} passed, ${#failed[@]} failed"
if [ ${#failed[@]} -gt 0 ]; then
  echo "failed steps: ${failed[*]}"
  exit 1
fi
