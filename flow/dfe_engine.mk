ENGINE_WORK = build/dfe_engine
ENGINE_CONFIG = flow/dfe_engine/config.mk
ENGINE_VARIANT = $(or $(FLOW_VARIANT),base)
ENGINE_RESULTS = $(ENGINE_WORK)/results/ihp-sg13g2/dfe_engine/$(ENGINE_VARIANT)
ENGINE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ENGINE_CONFIG) WORK_HOME=$(ENGINE_WORK) NUM_CORES=6

# set to 1 to end engine-place after global placement
ENGINE_GLOBAL_ONLY ?= 0

ENGINE_RTL_FILES = $(or $(ENGINE_RTL),$(sort $(wildcard rtl/engine/*.v))) rtl/common/sram_256x32_2p.v rtl/common/clock_gate.v
ENGINE_SDC = constraints/dfe_engine.sdc
ENGINE_FLOORPLAN_HOOKS = $(addprefix flow/dfe_engine/,tracks.tcl fastroute.tcl pins.tcl scan.tcl macros.tcl rows.tcl pdn.tcl)
ENGINE_PLACE_HOOKS = $(addprefix flow/dfe_engine/,stitch.tcl post_global_place.tcl port_drive.tcl connect.tcl) flow/common/spares.tcl

# a stage is rerun only when the hash of its inputs' content differs from the one stored beside its result,
# because a fresh checkout has new dates and may find an old build folder. each hash covers the stage before.
# $(1) stage, $(2) inputs, $(3) result, $(4) command
define engine_stage
	@mkdir -p $(ENGINE_RESULTS)
	@hash=$$(for file in $(2); do echo "$$file"; cat "$$file"; done | sha256sum | cut -d' ' -f1); \
	if [ -f $(3) ] && [ "$$(cat $(ENGINE_RESULTS)/$(1).hash 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged, keeping $(3)"; \
	else \
	  rm -f $(ENGINE_RESULTS)/$(1).hash && \
	  $(4) && \
	  test -f $(3) && echo "$$hash" > $(ENGINE_RESULTS)/$(1).hash; \
	fi
endef

.PHONY: engine-metal-eco engine-metal-eco-final engine-metal-eco-abstract engine-metal-eco-synth
.PHONY: engine-synth engine-floorplan engine-global-place engine-place engine-check engine-cts engine-global-route \
	engine-route engine-hold-eco engine-final engine-abstract engine-abstract-placed engine-abstract-cts engine-image engine-routed-image

engine-synth:
	$(call engine_stage,synth,$(ENGINE_RTL_FILES) $(ENGINE_SDC) $(ENGINE_CONFIG),$(ENGINE_RESULTS)/1_synth.odb,$(ENGINE_ORFS) do-yosys-canonicalize do-yosys do-1_synth)

engine-floorplan: engine-synth
	$(call engine_stage,floorplan,$(ENGINE_RESULTS)/synth.hash $(ENGINE_FLOORPLAN_HOOKS) $(ENGINE_SDC) $(ENGINE_CONFIG),$(ENGINE_RESULTS)/2_floorplan.odb,$(ENGINE_ORFS) do-floorplan)

engine-global-place: engine-floorplan
	$(call engine_stage,global_place,$(ENGINE_RESULTS)/floorplan.hash $(ENGINE_PLACE_HOOKS) $(ENGINE_CONFIG),$(ENGINE_RESULTS)/3_3_place_gp.odb,$(ENGINE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

ifeq ($(ENGINE_GLOBAL_ONLY),1)
engine-place: engine-global-place
else
engine-place: engine-global-place
	$(call engine_stage,detail_place,$(ENGINE_RESULTS)/global_place.hash,$(ENGINE_RESULTS)/3_place.odb,$(ENGINE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
endif

# fails on unconstrained endpoints, unmatched constraints, bad macros and open supplies
engine-check: engine-global-place
	@rm -f $(ENGINE_RESULTS)/check_placed.pass
	$(ENGINE_ORFS) run RUN_SCRIPT=$(abspath flow/dfe_engine/check_placed.tcl) RUN_LOG_NAME_STEM=check_placed
	@test -f $(ENGINE_RESULTS)/check_placed.pass || { echo "engine-check: FAILED, see $(ENGINE_WORK)/logs"; exit 1; }

engine-cts: engine-place
	$(call engine_stage,cts,$(ENGINE_RESULTS)/detail_place.hash flow/dfe_engine/post_cts.tcl flow/common/clock_gates.tcl,$(ENGINE_RESULTS)/4_cts.odb,$(ENGINE_ORFS) do-4_1_cts do-4_cts)

engine-global-route: engine-cts
	$(call engine_stage,global_route,$(ENGINE_RESULTS)/cts.hash flow/dfe_engine/fastroute.tcl flow/dfe_engine/diodes.tcl flow/common/block_diodes.tcl,$(ENGINE_RESULTS)/5_1_grt.odb,$(ENGINE_ORFS) do-5_1_grt)

engine-route: engine-global-route
	$(call engine_stage,route,$(ENGINE_RESULTS)/global_route.hash,$(ENGINE_RESULTS)/5_route.odb,$(ENGINE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# hold repair after routing writes 6_1_fill, which stands in for the flow's own copy of 5_route
engine-hold-eco: engine-route
	$(call engine_stage,hold_eco,$(ENGINE_RESULTS)/route.hash flow/dfe_engine/extract.tcl flow/dfe_engine/hold_eco.tcl flow/dfe_engine/fill_rules.py flow/common/block_diodes.tcl,$(ENGINE_RESULTS)/6_1_fill.odb,$(ENGINE_HOLD_ECO_CMD))

ENGINE_HOLD_ECO_CMD = $(ENGINE_ORFS) run RUN_SCRIPT=$(abspath flow/dfe_engine/extract.tcl) RUN_LOG_NAME_STEM=5_4_extract && \
	$(ENGINE_ORFS) run RUN_SCRIPT=$(abspath flow/dfe_engine/hold_eco.tcl) RUN_LOG_NAME_STEM=5_5_hold_eco

engine-final: engine-hold-eco
	$(call engine_stage,final,$(ENGINE_RESULTS)/hold_eco.hash,$(ENGINE_RESULTS)/6_final.gds,$(ENGINE_ORFS) do-6_final.sdc do-6_report do-gds)

# one session a corner, so that each view has its own corner's delays. the views are written beside the
# folder and swapped in whole, because the chip top may read it at any time
engine-abstract: engine-final
	$(call engine_stage,abstract,$(ENGINE_RESULTS)/final.hash flow/dfe_engine/abstract.tcl $(ENGINE_SDC),$(ENGINE_WORK)/abstract/dfe_engine_slow.lib,$(ENGINE_VIEWS_CMD))

ENGINE_VIEWS_CMD = $(call engine_views_cmd,final,abstract)

# $(1) source stage (final, cts, placed), $(2) folder under the engine's build folder, $(3) more flow settings
define engine_views_cmd
rm -rf $(ENGINE_WORK)/$(2).new && \
	for corner in fast typ slow; do \
	  $(ENGINE_ORFS) $(3) run RUN_SCRIPT=$(abspath flow/dfe_engine/abstract.tcl) RUN_LOG_NAME_STEM=abstract_$(1)_$$corner \
	    VIEW_CORNER=$$corner ENGINE_VIEW_SOURCE=$(1) ENGINE_VIEWS=$(ENGINE_WORK)/$(2).new || exit 1; \
	done && \
	if [ -d $(ENGINE_WORK)/$(2) ]; then \
	  mv -T --exchange $(ENGINE_WORK)/$(2).new $(ENGINE_WORK)/$(2) && rm -rf $(ENGINE_WORK)/$(2).new; \
	else \
	  mv $(ENGINE_WORK)/$(2).new $(ENGINE_WORK)/$(2); \
	fi
endef

# early views for CI and for starting the top before the engine is routed: from global placement with an
# ideal clock, and from the built tree with placement estimates. Neither is signed off
engine-abstract-placed: engine-global-place
	$(call engine_stage,abstract_placed,$(ENGINE_RESULTS)/global_place.hash flow/dfe_engine/abstract.tcl $(ENGINE_SDC),$(ENGINE_WORK)/abstract_placed/dfe_engine_slow.lib,$(call engine_views_cmd,placed,abstract_placed))

engine-abstract-cts: engine-cts
	$(call engine_stage,abstract_cts,$(ENGINE_RESULTS)/cts.hash flow/dfe_engine/abstract.tcl $(ENGINE_SDC),$(ENGINE_WORK)/abstract_cts/dfe_engine_slow.lib,$(call engine_views_cmd,cts,abstract_cts))

# pictures of the placed and the routed engine; the palette is cut to keep the files small
engine-image: engine-place
	QT_QPA_PLATFORM=offscreen ENGINE_IMAGE_DB=$(ENGINE_RESULTS)/3_place.odb ENGINE_IMAGE=$(ENGINE_WORK)/engine_placed_full.png \
	  openroad -no_init -exit flow/dfe_engine/image.tcl
	convert $(ENGINE_WORK)/engine_placed_full.png -colors 32 $(ENGINE_WORK)/engine_placed.png

engine-routed-image: engine-final
	QT_QPA_PLATFORM=offscreen ENGINE_IMAGE_DB=$(ENGINE_RESULTS)/6_final.odb ENGINE_IMAGE_WIRES=1 \
	  ENGINE_IMAGE=$(ENGINE_WORK)/engine_routed_full.png openroad -no_init -exit flow/dfe_engine/image.tcl
	convert $(ENGINE_WORK)/engine_routed_full.png -colors 32 $(ENGINE_WORK)/engine_routed.png

# Metal-only ECO on the base's final database, as the flow variant eco. It needs the base's fill rules and
# its SDC under the flow's own names
ENGINE_ECO_RESULTS = $(ENGINE_WORK)/results/ihp-sg13g2/dfe_engine/eco
ENGINE_ECO_ORFS = $(ENGINE_ORFS) FLOW_VARIANT=eco ECO_TCL=$(abspath flow/common/eco.tcl)

engine-metal-eco: engine-final
	$(call engine_stage,eco,$(ENGINE_RESULTS)/final.hash flow/dfe_engine/eco.tcl flow/common/eco.tcl,$(ENGINE_ECO_RESULTS)/6_1_fill.odb,$(ENGINE_ECO_CMD))

ENGINE_ECO_CMD = rm -rf $(ENGINE_ECO_RESULTS) && mkdir -p $(ENGINE_ECO_RESULTS) && \
	cp $(ENGINE_RESULTS)/6_final.odb $(ENGINE_ECO_RESULTS)/6_eco_base.odb && \
	cp $(ENGINE_RESULTS)/6_final.sdc $(ENGINE_ECO_RESULTS)/6_eco_base.sdc && \
	cp $(ENGINE_RESULTS)/6_final.sdc $(ENGINE_ECO_RESULTS)/5_route.sdc && \
	cp $(ENGINE_RESULTS)/fill_engine.json $(ENGINE_ECO_RESULTS)/fill_engine.json && \
	$(ENGINE_ECO_ORFS) run RUN_SCRIPT=$(abspath flow/dfe_engine/eco.tcl) RUN_LOG_NAME_STEM=eco

engine-metal-eco-final: engine-metal-eco
	$(call engine_stage,eco_final,$(ENGINE_RESULTS)/eco.hash,$(ENGINE_ECO_RESULTS)/6_final.gds,$(ENGINE_ECO_ORFS) do-6_final.sdc do-6_report do-gds)

engine-metal-eco-abstract: engine-metal-eco-final
	$(call engine_stage,eco_abstract,$(ENGINE_RESULTS)/eco_final.hash flow/dfe_engine/abstract.tcl $(ENGINE_SDC),$(ENGINE_WORK)/abstract_eco/dfe_engine_slow.lib,$(call engine_views_cmd,final,abstract_eco,FLOW_VARIANT=eco))

# the patched RTL, synthesized with the base's settings, is the netlist that the ECO'd engine is proved against
ENGINE_ECO_RTL = $(addprefix build/eco/src/,$(ENGINE_RTL_FILES))

engine-metal-eco-synth: eco-src
	$(call engine_stage,eco_synth,$(ENGINE_ECO_RTL) $(ENGINE_SDC) $(ENGINE_CONFIG),$(ENGINE_WORK)/results/ihp-sg13g2/dfe_engine/eco_synth/1_2_yosys.v,$(ENGINE_ORFS) FLOW_VARIANT=eco_synth VERILOG_FILES="$(abspath $(ENGINE_ECO_RTL))" do-yosys-canonicalize do-yosys)
