#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
source scripts/steps.sh

# tools that every step needs
for tool in python3 yosys openroad verilator signoff make; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    failed+=("tool:$tool")
  fi
done

step model-check make model-check
step bench-top signoff run signoff/interlocka.toml --only lock,design,bench,mutants,coverage
step bench-engine signoff run signoff/dfe_engine.toml --only lock,design,bench,mutants,coverage
step eco-bench make eco-bench
step eco-model-check make eco-model-check
step decision-loop scripts/decision_loop.sh
step clock-gate-check scripts/clock_gate_check.sh
step xcheck make xcheck
step antenna-check-test make antenna-check-test
step tm2-space-check-test make tm2-space-check-test
step engine-place make engine-place
step engine-placed-checks make engine-check
step engine-floorplan-check make engine-check-floorplan
step engine-early make engine-early
# the top is synthesized against views of the globally placed engine, so that CI need not route the engine;
# the signed-off top reads the views of the routed engine (make signoff)
early_views=build/dfe_engine/abstract_placed
step engine-abstract make engine-abstract-placed
step top-synth make top-synth TOP_ENGINE_SOURCE=$PWD/$early_views
step top-early make top-early TOP_ENGINE_SOURCE=$PWD/$early_views TOP_SIGNOFF_ARGS="-D engine_views=$early_views"

steps_summary
