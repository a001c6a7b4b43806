# top
TOP := attn_top
TOP_BUILD := $(BUILD)/$(TOP)
TOP_DESIGN := designs/$(TOP).json
TOP_RTL_PLAN := $(addprefix rtl/,attn_top.sv attn_front_end.sv attn_sram_seq.sv attn_value_dist.sv sram_256x128.sv \
	attn_collector.sv attn_act_pass.sv attn_ring_node.sv sync_2ff.sv clock_gate.sv attn_tile.sv)
TOP_RTL ?= $(if $(wildcard $(TOP_DESIGN)),$(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN)),$(wildcard $(TOP_RTL_PLAN)))
TOP_SDC_FUNC := constraints/$(TOP)/func.sdc
TOP_SDC_SHIFT := constraints/$(TOP)/shift.sdc
TOP_FLOW := flow/top
TOP_COMMON := $(TOP_FLOW)/common.tcl $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/pins.tcl
SYNTH_TOP_SCRIPT := $(firstword $(SYNTH)) tools/synth_top.tcl

SRAM := fakeram_256x128
SRAM_LEF := $(PLATFORM_DIR)/lef/$(SRAM).lef
SRAM_LIB := $(LIB_DIR)/$(SRAM).lib

# tile views: the abstract, the layout and the Liberty view of each corner, written from the tile's final stage
# The top names them by absolute path, which matches none of the tile's own rules, so that a top run
# reads the tile's views as they stand and never rebuilds the tile.
TOP_TILE_VIEWS := $(abspath $(TILE_VIEWS))
TILE_LEF := $(TOP_TILE_VIEWS)/$(TILE).lef
TILE_LIB_SS := $(TOP_TILE_VIEWS)/$(TILE)_SS.lib
TILE_LIB_TT := $(TOP_TILE_VIEWS)/$(TILE)_TT.lib
TILE_LIB_FF := $(TOP_TILE_VIEWS)/$(TILE)_FF.lib
TOP_TILE_GDS := $(abspath $(TILE_GDS))

export FLOW_MACRO_LEFS := $(TILE_LEF) $(SRAM_LEF)
export FLOW_MACRO_LIBERTY := $(TILE_LIB_SS) $(SRAM_LIB)
export FLOW_MACRO_LIBERTY_FAST := $(TILE_LIB_FF) $(SRAM_LIB)
export FLOW_LIBERTY_FAST := $(LIBERTY_FF)

# synthesis, with the tiles as instances timed by their slow view
$(eval $(call content_stamp,top_synth,$(TOP_RTL) $(TOP_SDC_FUNC) tools/synth_top.tcl $(TILE_LIB_SS),$(SYNTH_TOP_SCRIPT) $(DONT_USE) $(SYNTH_LEAK_PRICE) $(TOP_RTL)))
$(TOP_BUILD)/synth/synth.v: $(STAMPS)/top_synth.sha
	@echo "synthesis of $(TOP)"
	@rm -rf $(TOP_BUILD)/synth/stages
	@$(call run_logged,$(TOP_BUILD)/logs/1_synth.log,SYNTH_TOP=$(TOP) SYNTH_OUT=$(TOP_BUILD)/synth \
		SYNTH_LIBERTY="$(LIBERTY_SS)" SYNTH_MACRO_LIBERTY="$(TILE_LIB_SS) $(SRAM_LIB)" SYNTH_TECH_LEF=$(TECH_LEF) \
		SYNTH_CELL_LEFS="$(CELL_LEFS)" SYNTH_THREADS=$(THREADS) SYNTH_DONT_USE="$(DONT_USE)" \
		SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_BLACKBOX=$(TILE) SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC_FUNC) \
		$(PIN) $(SYNTH_TOP_SCRIPT))
	@$(PYTHON) flow/cell_report.py $@ > $(TOP_BUILD)/synth/vt_share.txt
	@cat $(TOP_BUILD)/synth/vt_share.txt

# layout stages: $(call top_stage,NUMBER_NAME,INPUT,SCRIPT,SDC)
define top_stage
$(eval $(call content_stamp,top_$(1),$(2) $(TOP_FLOW)/$(3).tcl $(TOP_COMMON) $(4) $(TILE_LEF) $(TILE_LIB_SS) $(wildcard $(PNR_HOOKS)/$(3).tcl),$(PNR) $(LIBERTY_SS) $(DONT_USE)))
$(TOP_BUILD)/$(1).odb: $(STAMPS)/top_$(1).sha
	@echo "$(TOP): $(3)"
	@$$(call run_logged,$(TOP_BUILD)/logs/$(1).log,FLOW_IN=$(2) FLOW_OUT=$(TOP_BUILD)/$(1) FLOW_SDC=$(4) \
		FLOW_TOP=$(TOP) FLOW_REPORTS=$(TOP_BUILD)/reports $(PIN) $(PNR) $(TOP_FLOW)/$(3).tcl)
endef

$(eval $(call top_stage,1_floorplan,$(TOP_BUILD)/synth/synth.v,floorplan,$(TOP_SDC_FUNC)))
$(eval $(call top_stage,2_power_grid,$(TOP_BUILD)/1_floorplan.odb,power_grid,$(TOP_SDC_FUNC)))
$(eval $(call top_stage,3_scan_swap,$(TOP_BUILD)/2_power_grid.odb,scan_swap,$(TOP_SDC_FUNC)))
$(eval $(call top_stage,4_global_place,$(TOP_BUILD)/3_scan_swap.odb,global_place,$(TOP_SDC_FUNC)))
$(eval $(call top_stage,5_scan_stitch,$(TOP_BUILD)/4_global_place.odb,scan_stitch,$(TOP_SDC_FUNC)))
$(eval $(call top_stage,6_detail_place,$(TOP_BUILD)/5_scan_stitch.odb,detail_place,$(TOP_SDC_FUNC)))

TOP_PLACED_DEF := $(TOP_BUILD)/6_detail_place.def

# stages from the clock tree on, timed and repaired at SS and FF with the macros' views of both
define top_routed_stage
$(eval $(call content_stamp,top_$(1),$(2) $(TOP_FLOW)/$(3).tcl $(TOP_COMMON) $(TOP_FLOW)/routed.tcl $(4) $(TILE_LEF) $(TILE_LIB_SS) $(TILE_LIB_FF) $(wildcard $(PNR_HOOKS)/$(3).tcl),$(PNR) $(LIBERTY_SS) $(LIBERTY_FF) $(DONT_USE)$(if $(5), $(5))))
$(TOP_BUILD)/$(1).odb: $(STAMPS)/top_$(1).sha
	@echo "$(TOP): $(3)"
	@$$(call run_logged,$(TOP_BUILD)/logs/$(1).log,FLOW_IN=$(2) FLOW_OUT=$(TOP_BUILD)/$(1) FLOW_SDC=$(4) \
		FLOW_TOP=$(TOP) FLOW_REPORTS=$(TOP_BUILD)/reports $(5) $(PIN) $(PNR) $(TOP_FLOW)/$(3).tcl)
endef

$(eval $(call top_routed_stage,7_clock_tree,$(TOP_BUILD)/6_detail_place.odb,clock_tree,$(TOP_SDC_FUNC)))
$(eval $(call top_routed_stage,8_global_route,$(TOP_BUILD)/7_clock_tree.odb,global_route,$(TOP_SDC_FUNC)))
$(eval $(call top_routed_stage,9_detail_route,$(TOP_BUILD)/8_global_route.odb,detail_route,$(TOP_SDC_FUNC)))
$(eval $(call top_routed_stage,10_fill,$(TOP_BUILD)/9_detail_route.odb,fill,$(TOP_SDC_FUNC)))
$(eval $(call top_routed_stage,11_eco,$(TOP_BUILD)/10_fill.odb,eco,$(TOP_SDC_FUNC)))
# the top's late clock branches trimmed at SS alone, then timing and limits judged at both corners again,
# with the ECO's repair where they miss and without its tree rounds
$(eval $(call top_routed_stage,12_clock_trim,$(TOP_BUILD)/11_eco.odb,clock_trim,$(TOP_SDC_FUNC)))
$(eval $(call top_routed_stage,13_eco_timing,$(TOP_BUILD)/12_clock_trim.odb,eco,$(TOP_SDC_FUNC),FLOW_ECO_TREE=0))

TOP_FINAL := $(TOP_BUILD)/13_eco_timing

# GDS of the final layout: the standard cells' and the tile's layouts as instances; the kit's SRAM has no
# layout and stays an empty cell, which sign-off reads as a black box
TOP_GDS := $(TOP_BUILD)/$(TOP).gds
$(TOP_GDS): $(TOP_FINAL).odb $(TOP_FLOW)/gds_merge.py $(TOP_TILE_GDS)
	@$(call run_logged,$(TOP_BUILD)/logs/gds.log,$(PIN) $(PYTHON) $(TOP_FLOW)/gds_merge.py --def $(TOP_FINAL).def --top $(TOP) \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(TILE_LEF) $(SRAM_LEF) \
		--gds $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
		--block $(TILE) $(TOP_TILE_GDS) --allow-empty '$(SRAM)' -o $@)
	@tail -n 1 $(TOP_BUILD)/logs/gds.log

# hand-off views of the final layout: abstract, netlist and constraints of both modes, then a timing model
# and parasitics for each corner, each corner in a session of its own, from the constraints without the
# driving cells
TOP_VIEWS := $(TOP_BUILD)/views
TOP_SDC_VIEW := constraints/$(TOP)/view.sdc
TOP_VIEW_FILES := $(addprefix $(TOP_VIEWS)/$(TOP),.lef .v _func.sdc _shift.sdc _SS.lib _TT.lib _FF.lib _SS.spef _TT.spef _FF.spef)
TOP_VIEW_INPUTS := $(TOP_FINAL).odb $(TOP_FLOW)/write_views.tcl $(TOP_FLOW)/routed.tcl $(TOP_COMMON)
top_view_run = $(call run_logged,$(TOP_VIEWS)/$(1).log,FLOW_IN=$(TOP_FINAL).odb FLOW_SDC=$(2) FLOW_LIBERTY="$(3)" \
	FLOW_MACRO_LIBERTY="$(4)" FLOW_TOP=$(TOP) FLOW_REPORTS=$(TOP_BUILD)/reports VIEW_CORNER=$(1) VIEW_OUT=$(TOP_VIEWS) \
	$(PIN) $(PNR) $(TOP_FLOW)/write_views.tcl)
$(TOP_VIEWS)/$(TOP).lef: $(TOP_VIEW_INPUTS) $(TOP_SDC_FUNC) $(TILE_LIB_SS)
	@mkdir -p $(@D)
	@$(call top_view_run,layout,$(TOP_SDC_FUNC),$(LIBERTY_SS),$(TILE_LIB_SS) $(SRAM_LIB))
$(TOP_VIEWS)/$(TOP).v $(TOP_VIEWS)/$(TOP)_func.sdc: $(TOP_VIEWS)/$(TOP).lef
$(TOP_VIEWS)/$(TOP)_shift.sdc: $(TOP_VIEW_INPUTS) $(TOP_SDC_SHIFT) $(TILE_LIB_SS)
	@mkdir -p $(@D)
	@$(call top_view_run,shift,$(TOP_SDC_SHIFT),$(LIBERTY_SS),$(TILE_LIB_SS) $(SRAM_LIB))
define top_corner_view
$(TOP_VIEWS)/$(TOP)_$(1).lib: $(TOP_VIEW_INPUTS) $(TOP_SDC_VIEW) $(TOP_SDC_FUNC) $(3)
	@mkdir -p $$(@D)
	@$$(call top_view_run,$(1),$(TOP_SDC_VIEW),$(2),$(3) $(SRAM_LIB))
$(TOP_VIEWS)/$(TOP)_$(1).spef: $(TOP_VIEWS)/$(TOP)_$(1).lib
endef
$(eval $(call top_corner_view,SS,$(LIBERTY_SS),$(TILE_LIB_SS)))
$(eval $(call top_corner_view,TT,$(call liberty,TT),$(TILE_LIB_TT)))
$(eval $(call top_corner_view,FF,$(LIBERTY_FF),$(TILE_LIB_FF)))

# picture of the routed top
$(TOP_BUILD)/routed.png: $(TOP_FINAL).odb $(TOP_FLOW)/picture.tcl
	@$(call run_logged,$(TOP_BUILD)/logs/routed_picture.log,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_FINAL).def \
		PICTURE_RESOLUTION=0.5 PICTURE_OUT=$@ $(PIN) $(OPENROAD) -exit -no_splash -threads $(THREADS) $(TOP_FLOW)/picture.tcl)

# timing of the placed top in the shift mode
$(eval $(call content_stamp,top_timing_shift,$(TOP_BUILD)/6_detail_place.odb $(TOP_SDC_SHIFT) $(TOP_FLOW)/report_timing.tcl $(TOP_COMMON),$(PNR)))
$(TOP_BUILD)/reports/6_detail_place.shift.figures: $(STAMPS)/top_timing_shift.sha
	@$(call run_logged,$(TOP_BUILD)/logs/6_detail_place.shift.log,FLOW_IN=$(TOP_BUILD)/6_detail_place.odb FLOW_SDC=$(TOP_SDC_SHIFT) \
		FLOW_REPORT_NAME=6_detail_place.shift FLOW_REPORTS=$(TOP_BUILD)/reports $(PIN) $(PNR) $(TOP_FLOW)/report_timing.tcl)
	@grep wns $(TOP_BUILD)/logs/6_detail_place.shift.log

# static drop estimate of the placed top, fed at the bump pads
TILE_POWER := $(TILE_BUILD)/reports/6_detail_place.power.rpt
$(eval $(call content_stamp,top_ir,$(TOP_BUILD)/6_detail_place.odb $(TOP_FLOW)/ir_estimate.tcl $(TOP_FLOW)/bump_sources.py $(TOP_COMMON) $(TILE_POWER),$(PNR)))
$(TOP_BUILD)/reports/6_detail_place.ir_VSS.csv: $(STAMPS)/top_ir.sha
	@mkdir -p $(TOP_BUILD)/vsrc
	@$(PYTHON) $(TOP_FLOW)/bump_sources.py --def $(TOP_BUILD)/2_power_grid.def --vsrc $(TOP_BUILD)/vsrc
	@$(call run_logged,$(TOP_BUILD)/logs/ir_estimate.log,FLOW_IN=$(TOP_BUILD)/6_detail_place.odb FLOW_SDC=$(TOP_SDC_FUNC) \
		FLOW_VSRC=$(TOP_BUILD)/vsrc FLOW_TILE_POWER=$(TILE_POWER) FLOW_REPORTS=$(TOP_BUILD)/reports $(PIN) $(PNR) $(TOP_FLOW)/ir_estimate.tcl)
	@grep -E "^tile|Worstcase|Percentage" $(TOP_BUILD)/logs/ir_estimate.log

# pictures of the placed top, as drawn and by unit
$(TOP_BUILD)/placed.png: $(TOP_BUILD)/6_detail_place.odb $(TOP_FLOW)/picture.tcl
	@$(call run_logged,$(TOP_BUILD)/logs/picture.log,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_PLACED_DEF) \
		PICTURE_OUT=$@ $(PIN) $(OPENROAD) -exit -no_splash -threads $(THREADS) $(TOP_FLOW)/picture.tcl)
$(TOP_BUILD)/units.png: $(TOP_BUILD)/6_detail_place.odb $(TOP_FLOW)/unit_map.py flow/defread.py flow/unit_map.py
	@$(PYTHON) $(TOP_FLOW)/unit_map.py --def $(TOP_PLACED_DEF) -o $@

# power sources from the bump map, written into the sign-off configuration
.PHONY: top-power-sources
top-power-sources: $(TOP_BUILD)/2_power_grid.odb
	$(PYTHON) $(TOP_FLOW)/bump_sources.py --def $(TOP_BUILD)/2_power_grid.def --config signoff/$(TOP).toml

.PHONY: top-synth top-floorplan top-power-grid top-scan-swap top-global-place top-scan-stitch top-place top-picture \
	top-timing-shift top-ir top-clock-tree top-global-route top-detail-route top-fill top-eco top-clock-trim top-eco-timing top-gds top-views \
	top-picture-routed
top-synth: $(TOP_BUILD)/synth/synth.v
top-floorplan: $(TOP_BUILD)/1_floorplan.odb
top-power-grid: $(TOP_BUILD)/2_power_grid.odb
top-scan-swap: $(TOP_BUILD)/3_scan_swap.odb
top-global-place: $(TOP_BUILD)/4_global_place.odb
top-scan-stitch: $(TOP_BUILD)/5_scan_stitch.odb
top-place: $(TOP_BUILD)/6_detail_place.odb
top-picture: $(TOP_BUILD)/placed.png $(TOP_BUILD)/units.png
top-timing-shift: $(TOP_BUILD)/reports/6_detail_place.shift.figures
top-ir: $(TOP_BUILD)/reports/6_detail_place.ir_VSS.csv
top-clock-tree: $(TOP_BUILD)/7_clock_tree.odb
top-global-route: $(TOP_BUILD)/8_global_route.odb
top-detail-route: $(TOP_BUILD)/9_detail_route.odb
top-fill: $(TOP_BUILD)/10_fill.odb
top-eco: $(TOP_BUILD)/11_eco.odb
top-clock-trim: $(TOP_BUILD)/12_clock_trim.odb
top-eco-timing: $(TOP_BUILD)/13_eco_timing.odb
top-gds: $(TOP_GDS)
top-views: $(TOP_VIEW_FILES) $(TOP_GDS)
top-picture-routed: $(TOP_BUILD)/routed.png

# floorplan and scan check, and its own test: each case moves the placed top away from one target,
# and the check must fail on that target
TOP_CHECK = $(PYTHON) $(TOP_FLOW)/check_floorplan.py --settings $(TOP_FLOW)/settings.tcl --limits signoff/$(TOP).limits.toml
TOP_FLOORPLAN_CASES := $(wildcard tests/cases/floorplan_top/*.json)
.PHONY: top-check-floorplan test-check-floorplan-top
top-check-floorplan: $(TOP_BUILD)/6_detail_place.odb
	$(TOP_CHECK) --def $(TOP_PLACED_DEF)
test-check-floorplan-top: $(TOP_BUILD)/6_detail_place.odb
	@mkdir -p $(TOP_BUILD)/tests
	@for case in $(TOP_FLOORPLAN_CASES); do \
		name=$$(basename $$case .json); \
		expect=$$($(PYTHON) -c 'import json,sys; print(json.load(open(sys.argv[1]))["expect"])' $$case); \
		$(PYTHON) flow/break_def.py --case $$case --def $(TOP_PLACED_DEF) -o $(TOP_BUILD)/tests/$$name.def; \
		if $(TOP_CHECK) --def $(TOP_BUILD)/tests/$$name.def > $(TOP_BUILD)/tests/$$name.log 2>&1; then \
			echo "$$name: the check passed a broken layout"; exit 1; \
		elif ! grep -q "^FAIL $$expect" $(TOP_BUILD)/tests/$$name.log; then \
			echo "$$name: the check failed, but not on $$expect"; exit 1; \
		else \
			echo "$$name: failed as it must:"; grep "^FAIL" $(TOP_BUILD)/tests/$$name.log | sed 's/^/  /'; \
		fi; \
	done

# continuous integration: the top through detailed placement, held to its floorplan and scan targets
CI_TARGETS += top-place top-check-floorplan test-check-floorplan-top top-early

# early sign-off, on the synthesized netlist or on the placed layout
.PHONY: top-early top-early-synth
top-early: $(TOP_BUILD)/6_detail_place.odb $(TILE_LIB_TT) $(TILE_LIB_FF)
	$(PIN) signoff run signoff/$(TOP).toml --early $(TOP_PLACED_DEF)
top-early-synth: $(TOP_BUILD)/synth/synth.v $(TILE_LIB_TT) $(TILE_LIB_FF)
	$(PIN) signoff run signoff/$(TOP).toml --early $(TOP_BUILD)/synth/synth.v
