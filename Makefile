SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8

export TMPDIR ?= /tmp

# layouts and sign-off runs that the own checks, the generated documents and the hand-off read: base, or eco
# for the release 1.2 metal-only ECO
RELEASE_VARIANT ?= base
export RELEASE_VARIANT

.PHONY: all cases model-check bench bench-engine mutants engine-check-floorplan engine-early top-early early xcheck engine-clock-report top-clock-report flat-timing scan-shift scan-capture idle-power antenna-check antenna-check-test tm2-space-check tm2-space-check-test board-timing ci signoff signoff-base handoff clean eco-src eco-bench eco-model-check

all: ci

include flow/dfe_engine.mk
include flow/interlocka.mk
include flow/board_timing.mk
include flow/handoff.mk
include flow/eco.mk

# folders of the variant
ifeq ($(RELEASE_VARIANT),base)
RELEASE_ENGINE_RESULTS = $(ENGINE_RESULTS)
RELEASE_TOP_RESULTS = $(TOP_RESULTS)
RELEASE_ENGINE_VIEWS = $(ENGINE_WORK)/abstract
RELEASE_SUFFIX =
else ifeq ($(RELEASE_VARIANT),eco)
RELEASE_ENGINE_RESULTS = $(ENGINE_ECO_RESULTS)
RELEASE_TOP_RESULTS = $(TOP_METAL_ECO_RESULTS)
RELEASE_ENGINE_VIEWS = $(ENGINE_WORK)/abstract_eco
RELEASE_SUFFIX = _eco
else
$(error RELEASE_VARIANT is '$(RELEASE_VARIANT)', and must be base or eco)
endif

# reference model and testbench cases
cases:
	$(PYTHON) model/gen_cases.py

model-check:
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) model/check_rotation.py

# testbench on RTL, both levels
bench:
	signoff run signoff/interlocka.toml --only lock,design,bench

bench-engine:
	signoff run signoff/dfe_engine.toml --only lock,design,bench

mutants:
	signoff run signoff/interlocka.toml --only mutants
	signoff run signoff/dfe_engine.toml --only mutants

# placed checks of the engine, as CI runs them
ENGINE_GP_ODB = $(ENGINE_RESULTS)/3_3_place_gp.odb
TOP_SYNTH_NETLIST = $(TOP_RESULTS)/1_2_yosys.v

# on the legalized placement, since the global placer's timing repair leaves buffers inside the SRAM halos
# that legalization then moves out
engine-check-floorplan: engine-place
	scripts/check_floorplan.tcl dfe_engine $(ENGINE_RESULTS)/3_place.odb -scan stitched

# constraints and taps before routing
engine-early: engine-global-place
	signoff run signoff/dfe_engine.toml --early $(ENGINE_GP_ODB) --out build/signoff/dfe_engine.early

# TOP_SIGNOFF_ARGS passes -D engine_views=FOLDER where the top was built from other engine views
top-early: top-synth
	signoff run signoff/interlocka.toml --early $(TOP_SYNTH_NETLIST) --out build/signoff/interlocka.early $(TOP_SIGNOFF_ARGS)

early: engine-early top-early

# own checks
xcheck:
	scripts/xcheck/run.sh

# the budgets are the slow corner's; CLOCK_CORNER=fast shows the gate enables' hold there
CLOCK_CORNER ?= slow

engine-clock-report:
	scripts/clock_report.tcl dfe_engine $(RELEASE_ENGINE_RESULTS)/6_final.odb -spef $(RELEASE_ENGINE_RESULTS)/6_final.spef -corner $(CLOCK_CORNER)

top-clock-report:
	scripts/clock_report.tcl interlocka $(RELEASE_TOP_RESULTS)/6_final.odb -spef $(RELEASE_TOP_RESULTS)/6_final.spef -corner $(CLOCK_CORNER)

flat-timing:
	rc=0; for corner in slow fast; do for mode in func shift; do scripts/flat_timing.tcl $$corner $$mode || rc=1; done; done; exit $$rc

scan-shift:
	scripts/scan_shift/run.sh dfe_engine
	scripts/scan_shift/run.sh interlocka

# power over the idle window of the workload, the engine first, whose idle figure replaces its whole-run one
idle-power:
	signoff run signoff/dfe_engine$(RELEASE_SUFFIX)_idle.toml --only power --out build/signoff/dfe_engine$(RELEASE_SUFFIX)_idle
	signoff run signoff/interlocka$(RELEASE_SUFFIX)_idle.toml --only power --out build/signoff/interlocka$(RELEASE_SUFFIX)_idle
	scripts/idle_power.py

# SCAN_CAPTURE_ARGS=--report-only for the release 1.1 layout, whose gates are open in capture
scan-capture:
	scripts/scan_capture/run.sh $(SCAN_CAPTURE_ARGS)

# the antenna rule on each level's finished GDS, with a diode or driver counted only from the metal that joins
# it and the blocks' own metal and gates measured (scripts/antenna_check.py); the top takes over half an hour
antenna-check:
	rc=0; \
	$(PYTHON) scripts/antenna_check.py $(RELEASE_ENGINE_RESULTS)/6_final.gds dfe_engine build/antenna/dfe_engine$(RELEASE_SUFFIX) || rc=1; \
	$(PYTHON) scripts/antenna_check.py $(RELEASE_TOP_RESULTS)/6_final_filled.gds interlocka build/antenna/interlocka$(RELEASE_SUFFIX) || rc=1; \
	exit $$rc

# the antenna check on three drawn layouts, two of which it must fail
antenna-check-test:
	$(PYTHON) scripts/antenna_check_test.py build/antenna/test

# the kit's recommended TopMetal2 space rule TM2.bR on each level's finished GDS (scripts/tm2_space_check.py)
tm2-space-check:
	rc=0; \
	$(PYTHON) scripts/tm2_space_check.py $(RELEASE_ENGINE_RESULTS)/6_final.gds dfe_engine build/tm2_space/dfe_engine$(RELEASE_SUFFIX) || rc=1; \
	$(PYTHON) scripts/tm2_space_check.py $(RELEASE_TOP_RESULTS)/6_final_filled.gds interlocka build/tm2_space/interlocka$(RELEASE_SUFFIX) || rc=1; \
	exit $$rc

# the TopMetal2 space check on three drawn layouts, two of which it must fail
tm2-space-check-test:
	$(PYTHON) scripts/tm2_space_check.py --test build/tm2_space/test

ci:
	bash scripts/ci.sh

# Both levels' base to GDS, the release 1.2 ECO on it, then sign-off and the project's own checks on the ECO'd
# layouts. Runs outside CI, and goes on after a failed step so that every check reports; the build folder
# should start empty for a release.
signoff:
	bash scripts/signoff.sh release

# the base layouts with spares, signed off on their own
signoff-base:
	bash scripts/signoff.sh base

clean:
	rm -rf build/*
