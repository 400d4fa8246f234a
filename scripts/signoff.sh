#!/usr/bin/env bash
# usage: scripts/signoff.sh [base|release]
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
source scripts/steps.sh
scope=${1:-release}
case $scope in
  base|release) ;;
  *) echo "usage: scripts/signoff.sh [base|release]"; exit 2 ;;
esac

# Base layouts, with spares. LAYOUTS=kept signs off the layouts as they stand in build/, for layouts that an
# earlier commit built; a release builds them.
layouts=${LAYOUTS:-build}
if [ "$layouts" = build ]; then
  step engine-gds make engine-abstract engine-routed-image
  step top-gds make top-gds top-routed-image
fi
step spares-engine scripts/spare_report.tcl dfe_engine build/dfe_engine/results/ihp-sg13g2/dfe_engine/base/6_final.odb
step spares-top scripts/spare_report.tcl interlocka build/interlocka/results/ihp-sg13g2/interlocka/base/6_final.odb

# The base is signed off on its own. A release signs off the base that it has just built, in the background
# while the ECO is built on it, so that the base it signs off and the base that the ECO starts from are the
# same files; their hashes go to the log. The ECO's layouts, sign-off (with the release bars) and own checks
# then stand for the release. The figures of either go to runs/signoff.csv.
base_pid=""
if [ "$scope" = release ]; then
  step base-hashes sha256sum build/dfe_engine/results/ihp-sg13g2/dfe_engine/base/6_final.odb \
    build/dfe_engine/results/ihp-sg13g2/dfe_engine/base/6_final.gds \
    build/interlocka/results/ihp-sg13g2/interlocka/base/6_final.odb \
    build/interlocka/results/ihp-sg13g2/interlocka/base/6_final_filled.gds
  # with LAYOUTS=kept the base was signed off by its own run
  if [ "$layouts" = build ]; then
    echo "== base sign-off in the background, log in build/signoff_base.log"
    LAYOUTS=kept RUN="${RUN:-make-signoff}" bash scripts/signoff.sh base > build/signoff_base.log 2>&1 &
    base_pid=$!
  fi
fi
release=""
if [ "$scope" = base ]; then
  export RELEASE_VARIANT=base
  engine_config=signoff/dfe_engine.toml
  top_config=signoff/interlocka.toml
  engine_name=dfe_engine
  top_name=interlocka
else
  export RELEASE_VARIANT=eco
  if [ "$layouts" = build ]; then
    step eco-src make eco-src
    step engine-eco make engine-metal-eco-abstract engine-metal-eco-synth
    step top-eco make top-metal-eco-gds top-metal-eco-synth
  fi
  engine_config=signoff/dfe_engine_eco.toml
  top_config=signoff/interlocka_eco.toml
  engine_name=dfe_engine_eco
  top_name=interlocka_eco
  release=--release
fi

# Sign-off, engine first, since the top's levels check reads the engine's run. signoff takes --record and
# --release only in runs of their own, as the release bars compare the figures with the record: the ECO's
# release runs follow the recording runs in the background, each in a folder of its own, so that the own
# checks below read the recording runs' outputs meanwhile.
step signoff-engine signoff run $engine_config --record
step signoff-top signoff run $top_config --record
release_pids=()
if [ -n "$release" ]; then
  echo "== release bars in the background, logs in build/signoff_release_*.log"
  signoff run $engine_config --release --out build/signoff/$engine_name.release > build/signoff_release_engine.log 2>&1 &
  release_pids+=($!)
  signoff run $top_config --release --out build/signoff/$top_name.release > build/signoff_release_top.log 2>&1 &
  release_pids+=($!)
fi

# the own checks below write the same folders for the base and the ECO, so the base's finish first
if [ -n "$base_pid" ]; then
  base_signoff() {
    wait "$base_pid"
    local status=$?
    tail -n 40 build/signoff_base.log
    return $status
  }
  step base-signoff base_signoff
fi

# power over the idle window of the workload
step idle-power make idle-power

# own checks on the layouts
step flat-timing make flat-timing
step clock-engine make engine-clock-report
step clock-top make top-clock-report
step clock-engine-fast make engine-clock-report CLOCK_CORNER=fast
step clock-top-fast make top-clock-report CLOCK_CORNER=fast
step scan-shift make scan-shift
step xcheck-rtl make xcheck
step xcheck-netlist scripts/xcheck/run.sh --netlist
step floorplan-engine scripts/check_floorplan.tcl dfe_engine build/dfe_engine/results/ihp-sg13g2/dfe_engine/base/3_place.odb -scan stitched
step floorplan-top scripts/check_floorplan.tcl interlocka build/interlocka/results/ihp-sg13g2/interlocka/base/3_place.odb -scan stitched
step utilization-engine scripts/utilization.tcl build/dfe_engine/results/ihp-sg13g2/dfe_engine/base/2_1_floorplan.odb
step utilization-top scripts/utilization.tcl build/interlocka/results/ihp-sg13g2/interlocka/base/2_1_floorplan.odb

# every gate enable caught in capture on the ECO's layouts; the base's gates are open in capture
netlists="build/signoff/$engine_name/layout/final.v build/signoff/$top_name/layout/final.v"
if [ "$scope" = base ]; then
  step scan-capture scripts/scan_capture/run.sh --report-only $netlists
else
  step scan-capture scripts/scan_capture/run.sh $netlists
fi

# the ECO's spares and the masks that changed
if [ "$scope" = release ]; then
  step spares-engine-eco scripts/spare_report.tcl dfe_engine build/dfe_engine/results/ihp-sg13g2/dfe_engine/eco/6_final.odb
  step spares-top-eco scripts/spare_report.tcl interlocka build/interlocka/results/ihp-sg13g2/interlocka/eco/6_final.odb
  step masks-engine ${PYTHON_EXE:-python3} scripts/gds_compare.py build/dfe_engine/results/ihp-sg13g2/dfe_engine/base/6_final.gds \
    build/dfe_engine/results/ihp-sg13g2/dfe_engine/eco/6_final.gds --allowed Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
  step masks-top ${PYTHON_EXE:-python3} scripts/gds_compare.py build/interlocka/results/ihp-sg13g2/interlocka/base/6_final_filled.gds \
    build/interlocka/results/ihp-sg13g2/interlocka/eco/6_final_filled.gds --allowed Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
fi

# the antenna rule with each diode counted from the metal that joins it, on both levels' finished GDS
step antenna make antenna-check
# the kit's recommended space beside wide TopMetal2 lines, which sign-off's DRC leaves out
step tm2-space make tm2-space-check

# hand-off documents and views from the signed-off layouts; RUN names the run in the board timing sheet
step board-timing make board-timing RUN="${RUN:-make-signoff}"
step pinlist make pinlist
step handoff make handoff

if [ ${#release_pids[@]} -gt 0 ]; then
  release_wait() {
    wait "$1"
    local status=$?
    tail -n 5 "$2"
    return $status
  }
  step release-engine release_wait "${release_pids[0]}" build/signoff_release_engine.log
  step release-top release_wait "${release_pids[1]}" build/signoff_release_top.log
fi

steps_summary
