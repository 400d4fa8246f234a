TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_BUILD ?= $(TOP_ROOT)/build/interlocka
TOP_CONFIG := $(TOP_ROOT)/flow/interlocka/config.mk
TOP_RESULTS := $(TOP_BUILD)/results/ihp-sg13g2/interlocka/base
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_ENGINE_SOURCE ?= $(TOP_ROOT)/build/dfe_engine/abstract
TOP_ENGINE_VIEWS = $(TOP_BUILD)/engine_views

TOP_SCAN_STAGE ?= stitched

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) \
  NUM_CORES=5 ENGINE_VIEWS=$(TOP_ENGINE_VIEWS)

# stage inputs; a stage reruns only when the hash of their contents changes. The hash names each file by its
# path under the root, so that a checkout at another path keeps a build folder's stages
TOP_SYNTH_INPUTS = $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.v $(TOP_ROOT)/rtl/common/*.v)) \
  $(TOP_CONFIG) $(TOP_ROOT)/constraints/interlocka.sdc \
  $(addprefix $(TOP_ENGINE_VIEWS)/dfe_engine,.lef _slow.lib _typ.lib _fast.lib) $(TOP_ROOT)/flow/interlocka/engine_views.py
TOP_FLOORPLAN_INPUTS = $(TOP_STAMPS)/synth.sha256 $(TOP_CONFIG) \
  $(addprefix $(TOP_ROOT)/flow/interlocka/,pre_floorplan.tcl tracks.tcl fastroute.tcl pad.tcl scan_replace.tcl \
  macro_place.tcl tapcell.tcl pdn.tcl clock_rc.tcl)
TOP_PLACE_INPUTS = $(TOP_STAMPS)/floorplan.sha256 $(TOP_CONFIG) \
  $(addprefix $(TOP_ROOT)/flow/interlocka/,sample_place.tcl sample_release.tcl post_global_place.tcl scan_stitch.tcl check_supply.tcl) \
  $(TOP_ROOT)/flow/common/spares.tcl
TOP_CTS_INPUTS = $(TOP_STAMPS)/place.sha256 $(TOP_CONFIG) \
  $(addprefix $(TOP_ROOT)/flow/interlocka/,clock_trunk.tcl post_cts.tcl) $(TOP_ROOT)/flow/common/clock_gates.tcl \
  $(TOP_ROOT)/flow/common/spares.tcl
TOP_GRT_INPUTS = $(TOP_STAMPS)/cts.sha256 $(TOP_CONFIG) $(addprefix $(TOP_ROOT)/flow/interlocka/,engine_antenna.tcl post_grt.tcl) $(TOP_ROOT)/flow/common/block_diodes.tcl
TOP_ROUTE_INPUTS = $(TOP_STAMPS)/grt.sha256 $(TOP_CONFIG) $(TOP_ROOT)/flow/interlocka/decap.tcl
TOP_ECO_INPUTS = $(TOP_STAMPS)/route.sha256 $(TOP_CONFIG) $(addprefix $(TOP_ROOT)/flow/interlocka/,extract.tcl route_eco.tcl clock_level.tcl) \
  $(TOP_ROOT)/flow/common/clock_gates.tcl $(TOP_ROOT)/flow/common/block_diodes.tcl
TOP_ECO2_INPUTS = $(TOP_STAMPS)/eco.sha256 $(TOP_CONFIG) $(addprefix $(TOP_ROOT)/flow/interlocka/,extract.tcl route_eco.tcl) $(TOP_ROOT)/flow/common/block_diodes.tcl
TOP_FINAL_INPUTS = $(TOP_STAMPS)/eco2.sha256 $(TOP_CONFIG)

# $(1) stage, $(2) inputs, $(3) result, $(4) orfs clean target, $(5) orfs build target
define top_stage
	@mkdir -p $(TOP_STAMPS)
	@for f in $(2); do [ -f $$f ] || { echo "top-$(1): missing input $$f"; exit 1; }; done
	@hash=$$(for f in $(2); do echo $${f#$(TOP_ROOT)/}; cat $$f; done | sha256sum | cut -d' ' -f1); \
	if [ -f $(3) ] && [ -f $(TOP_STAMPS)/$(1).sha256 ] && [ "$$(cat $(TOP_STAMPS)/$(1).sha256)" = "$$hash" ]; then \
	  echo "top-$(1): inputs unchanged, keeping $(notdir $(3))"; \
	else \
	  rm -f $(TOP_STAMPS)/$(1).sha256 && \
	  $(TOP_ORFS) $(4) && $(TOP_ORFS) $(5) && \
	  echo $$hash > $(TOP_STAMPS)/$(1).sha256; \
	fi
endef

.PHONY: top-gds top-engine-views top-synth top-floorplan top-place top-check-floorplan top-cts top-grt top-route top-eco top-eco2 top-final top-routed-image

# the flow reads a copy of the engine views, see engine_views.py
top-engine-views:
	$(TOP_ROOT)/flow/interlocka/engine_views.py $(TOP_ENGINE_SOURCE) $(TOP_ENGINE_VIEWS)

top-synth: top-engine-views
	$(call top_stage,synth,$(TOP_SYNTH_INPUTS),$(TOP_RESULTS)/1_synth.odb,clean_synth,synth)

top-floorplan: top-synth
	$(call top_stage,floorplan,$(TOP_FLOORPLAN_INPUTS),$(TOP_RESULTS)/2_floorplan.odb,clean_floorplan,do-floorplan)

top-place: top-floorplan
	$(call top_stage,place,$(TOP_PLACE_INPUTS),$(TOP_RESULTS)/3_place.odb,clean_place,do-place)
	$(TOP_ROOT)/scripts/utilization.tcl $(TOP_RESULTS)/2_1_floorplan.odb

top-check-floorplan: top-place
	$(TOP_ROOT)/scripts/check_floorplan.tcl interlocka $(TOP_RESULTS)/3_place.odb -scan $(TOP_SCAN_STAGE)

top-cts: top-place
	$(call top_stage,cts,$(TOP_CTS_INPUTS),$(TOP_RESULTS)/4_cts.odb,clean_cts,do-cts)

top-grt: top-cts
	$(call top_stage,grt,$(TOP_GRT_INPUTS),$(TOP_RESULTS)/5_1_grt.odb,clean_route,do-5_1_grt)

top-route: top-grt
	$(call top_stage,route,$(TOP_ROUTE_INPUTS),$(TOP_RESULTS)/5_route.odb,clean_finish,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# repair on extracted parasitics, in two rounds that each extract the last routing (see route_eco.tcl). The
# second writes 6_1_fill, which stands in for the flow's own copy of 5_route
top-eco: top-route
	$(call top_stage,eco,$(TOP_ECO_INPUTS),$(TOP_RESULTS)/5_5_route_eco.odb,run RUN_SCRIPT=$(TOP_ROOT)/flow/interlocka/extract.tcl RUN_LOG_NAME_STEM=5_4_extract EXTRACT_DB=5_route,run RUN_SCRIPT=$(TOP_ROOT)/flow/interlocka/route_eco.tcl RUN_LOG_NAME_STEM=5_5_route_eco ECO_ROUND=1)

top-eco2: top-eco
	$(call top_stage,eco2,$(TOP_ECO2_INPUTS),$(TOP_RESULTS)/6_1_fill.odb,run RUN_SCRIPT=$(TOP_ROOT)/flow/interlocka/extract.tcl RUN_LOG_NAME_STEM=5_6_extract EXTRACT_DB=5_5_route_eco,run RUN_SCRIPT=$(TOP_ROOT)/flow/interlocka/route_eco.tcl RUN_LOG_NAME_STEM=5_7_route_eco ECO_ROUND=2)

top-final: top-eco2
	$(call top_stage,final,$(TOP_FINAL_INPUTS),$(TOP_RESULTS)/6_final.odb,do-6_final.sdc,do-6_report)

# Without the engine's routed GDS its cell stays empty in the merge, and drc and lvs see no engine.
TOP_GDS = $(TOP_RESULTS)/6_final_filled.gds
TOP_ALLOW_EMPTY = $(if $(wildcard $(TOP_ROOT)/build/dfe_engine/results/ihp-sg13g2/dfe_engine/base/6_final.gds),,dfe_engine|)
TOP_GDS_INPUTS = $(TOP_STAMPS)/final.sha256 $(TOP_CONFIG) $(wildcard $(TOP_ROOT)/build/dfe_engine/results/ihp-sg13g2/dfe_engine/base/6_final.gds) \
  $(addprefix $(TOP_ROOT)/flow/interlocka/,finish_gds.sh activ_fill.py)

top-gds: top-final
	@hash=$$(for f in $(TOP_GDS_INPUTS); do echo $${f#$(TOP_ROOT)/}; cat $$f; done | sha256sum | cut -d' ' -f1); \
	if [ -f $(TOP_GDS) ] && [ "$$(cat $(TOP_STAMPS)/gds.sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "top-gds: inputs unchanged, keeping $(notdir $(TOP_GDS))"; \
	else \
	  rm -f $(TOP_STAMPS)/gds.sha256 $(TOP_GDS) && \
	  $(TOP_ORFS) GDS_ALLOW_EMPTY='$(TOP_ALLOW_EMPTY)RM_IHPSG13_[0-9]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' do-gds && \
	  $(TOP_ROOT)/flow/interlocka/finish_gds.sh $(TOP_RESULTS)/6_final.gds \
	    $$(sed -n 's/^TOP_DIE_SIDE = //p' $(TOP_CONFIG)) $(TOP_GDS) && \
	  echo $$hash > $(TOP_STAMPS)/gds.sha256; \
	fi

# picture of the routed top; the palette is cut to keep the file small
top-routed-image: top-final
	QT_QPA_PLATFORM=offscreen TOP_IMAGE_DB=$(TOP_RESULTS)/6_final.odb TOP_IMAGE_WIRES=1 \
	  TOP_IMAGE=$(TOP_BUILD)/top_routed_full.png openroad -no_init -exit $(TOP_ROOT)/flow/interlocka/image.tcl
	convert $(TOP_BUILD)/top_routed_full.png -colors 32 $(TOP_BUILD)/top_routed.png

# Metal-only ECO on the base's final database, as the flow variant eco, with the ECO'd engine's views and GDS
TOP_METAL_ECO_RESULTS := $(TOP_BUILD)/results/ihp-sg13g2/interlocka/eco
TOP_METAL_ECO_VIEWS = $(TOP_BUILD)/engine_views_eco
TOP_METAL_ECO_ENGINE_GDS = $(TOP_ROOT)/build/dfe_engine/results/ihp-sg13g2/dfe_engine/eco/6_final.gds
TOP_METAL_ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) \
  NUM_CORES=5 FLOW_VARIANT=eco ENGINE_VIEWS=$(TOP_METAL_ECO_VIEWS) ENGINE_GDS=$(TOP_METAL_ECO_ENGINE_GDS) \
  ECO_TCL=$(TOP_ROOT)/flow/common/eco.tcl
TOP_METAL_ECO_INPUTS = $(TOP_STAMPS)/final.sha256 $(TOP_CONFIG) $(TOP_ROOT)/flow/interlocka/eco.tcl \
  $(TOP_ROOT)/flow/interlocka/eco_avoid.txt \
  $(TOP_ROOT)/flow/common/eco.tcl $(addprefix $(TOP_METAL_ECO_VIEWS)/dfe_engine,.lef _slow.lib _typ.lib _fast.lib)
TOP_METAL_ECO_GDS = $(TOP_METAL_ECO_RESULTS)/6_final_filled.gds

# $(1) stage, $(2) inputs, $(3) result, $(4) command
define top_metal_eco_stage
	@mkdir -p $(TOP_STAMPS)
	@for f in $(2); do [ -f $$f ] || { echo "top-$(1): missing input $$f"; exit 1; }; done
	@hash=$$(for f in $(2); do echo $${f#$(TOP_ROOT)/}; cat $$f; done | sha256sum | cut -d' ' -f1); \
	if [ -f $(3) ] && [ "$$(cat $(TOP_STAMPS)/$(1).sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "top-$(1): inputs unchanged, keeping $(notdir $(3))"; \
	else \
	  rm -f $(TOP_STAMPS)/$(1).sha256 && $(4) && test -f $(3) && echo $$hash > $(TOP_STAMPS)/$(1).sha256; \
	fi
endef

.PHONY: top-metal-eco-views top-metal-eco top-metal-eco-final top-metal-eco-gds

top-metal-eco-views:
	$(TOP_ROOT)/flow/interlocka/engine_views.py $(TOP_ROOT)/build/dfe_engine/abstract_eco $(TOP_METAL_ECO_VIEWS)

# eco_avoid.txt starts the tries with the gate and scan_en net that broke the antenna rule in the first try
# on this base in every run so far, so that the first try takes the route that the second took
top-metal-eco: top-final top-metal-eco-views
	$(call top_metal_eco_stage,metal_eco,$(TOP_METAL_ECO_INPUTS),$(TOP_METAL_ECO_RESULTS)/6_1_fill.odb,\
	  rm -rf $(TOP_METAL_ECO_RESULTS) && mkdir -p $(TOP_METAL_ECO_RESULTS) && \
	  cp $(TOP_ROOT)/flow/interlocka/eco_avoid.txt $(TOP_METAL_ECO_RESULTS)/eco_avoid.txt && \
	  cp $(TOP_RESULTS)/6_final.odb $(TOP_METAL_ECO_RESULTS)/6_eco_base.odb && \
	  cp $(TOP_RESULTS)/6_final.sdc $(TOP_METAL_ECO_RESULTS)/6_eco_base.sdc && \
	  cp $(TOP_RESULTS)/6_final.sdc $(TOP_METAL_ECO_RESULTS)/5_route.sdc && \
	  for try in 1 2 3; do \
	    $(TOP_METAL_ECO_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/interlocka/eco.tcl RUN_LOG_NAME_STEM=eco_$$try \
	      ECO_TRY=$$try ECO_TRIES=3 || exit 1; \
	    if [ -f $(TOP_METAL_ECO_RESULTS)/6_1_fill.odb ]; then break; fi; \
	  done)

top-metal-eco-final: top-metal-eco
	$(call top_metal_eco_stage,metal_eco_final,$(TOP_STAMPS)/metal_eco.sha256,$(TOP_METAL_ECO_RESULTS)/6_final.odb,\
	  $(TOP_METAL_ECO_ORFS) do-6_final.sdc do-6_report)

top-metal-eco-gds: top-metal-eco-final
	$(call top_metal_eco_stage,metal_eco_gds,$(TOP_STAMPS)/metal_eco_final.sha256 $(TOP_METAL_ECO_ENGINE_GDS) $(TOP_GDS) \
	  $(addprefix $(TOP_ROOT)/flow/interlocka/,finish_gds.sh activ_fill.py),$(TOP_METAL_ECO_GDS),\
	  $(TOP_METAL_ECO_ORFS) GDS_ALLOW_EMPTY='RM_IHPSG13_[0-9]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' do-gds && \
	  $(TOP_ROOT)/flow/interlocka/finish_gds.sh $(TOP_METAL_ECO_RESULTS)/6_final.gds \
	    $$(sed -n 's/^TOP_DIE_SIDE = //p' $(TOP_CONFIG)) $(TOP_METAL_ECO_GDS) $(TOP_GDS))

# the patched RTL, synthesized with the base's settings, is the netlist that the ECO'd top is proved against
TOP_METAL_ECO_RTL = $(patsubst $(TOP_ROOT)/%,$(TOP_ROOT)/build/eco/src/%,$(sort $(wildcard $(TOP_ROOT)/rtl/top/*.v $(TOP_ROOT)/rtl/common/*.v)))

.PHONY: top-metal-eco-synth
top-metal-eco-synth: eco-src top-metal-eco-views
	$(call top_metal_eco_stage,metal_eco_synth,$(TOP_METAL_ECO_RTL) $(TOP_CONFIG) $(TOP_ROOT)/constraints/interlocka.sdc \
	  $(addprefix $(TOP_METAL_ECO_VIEWS)/dfe_engine,.lef _slow.lib _typ.lib _fast.lib),\
	  $(TOP_BUILD)/results/ihp-sg13g2/interlocka/eco_synth/1_2_yosys.v,\
	  $(TOP_ORFS) FLOW_VARIANT=eco_synth ENGINE_VIEWS=$(TOP_METAL_ECO_VIEWS) VERILOG_FILES="$(TOP_METAL_ECO_RTL)" do-yosys-canonicalize do-yosys)
