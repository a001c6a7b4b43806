SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.DEFAULT_GOAL := ci

# machine
THREADS ?= 8
CPUS ?= 0-7
PIN := taskset -c $(CPUS)
PYTHON ?= python3
OPENROAD ?= openroad

# kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
liberty = $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIBERTY_SS := $(call liberty,SS)
LIBERTY_FF := $(call liberty,FF)

# cells kept out of synthesis and repair
# Flops without a scan twin (DFFHQx4 and the others) are barred, so that every register can become an SDFH.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN*

# build tree
BUILD := build
STAMPS := $(BUILD)/stamps

include tools/tools.mk

# content stamps
# $(call content_stamp,NAME,FILES,SETTINGS) defines $(STAMPS)/NAME.sha, which is rewritten only when the
# content of the files or the settings change, so that a stage that depends on it is redone on content alone.
define content_stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) | cut -d' ' -f1; printf '%s\n' '$(subst ','"'"',$(3))'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# $(call run_logged,LOG,COMMAND) runs a stage into its log and shows the log's end if it fails
run_logged = mkdir -p $(dir $(1)) && { $(2); } > $(1) 2>&1 || { tail -n 40 $(1); echo "failed, see $(1)"; exit 1; }

.PHONY: FORCE
FORCE:

# tile
TILE := attn_tile
TILE_BUILD := $(BUILD)/$(TILE)
TILE_DESIGN := designs/$(TILE).json
TILE_RTL_PLAN := $(addprefix rtl/,attn_tile.sv attn_exponent.sv attn_lane.sv attn_rowsum.sv attn_snapshot.sv attn_reciprocal.sv \
	attn_normalizer.sv attn_interp_table.sv attn_recip_table.sv clock_gate.sv)
TILE_RTL ?= $(if $(wildcard $(TILE_DESIGN)),$(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TILE_DESIGN)),$(wildcard $(TILE_RTL_PLAN)))
TILE_SDC_FUNC := constraints/$(TILE)/func.sdc
TILE_SDC_SHIFT := constraints/$(TILE)/shift.sdc
TILE_FLOW := flow/tile
TILE_COMMON := $(TILE_FLOW)/common.tcl $(TILE_FLOW)/settings.tcl $(TILE_FLOW)/pins.tcl

export FLOW_PLATFORM_DIR := $(PLATFORM_DIR)
export FLOW_TECH_LEF := $(TECH_LEF)
export FLOW_CELL_LEFS := $(CELL_LEFS)
export FLOW_LIBERTY := $(LIBERTY_SS)
export FLOW_HOOKS := $(PNR_HOOKS)
export FLOW_DONT_USE := $(DONT_USE)

# synthesis
$(eval $(call content_stamp,tile_synth,$(TILE_RTL) $(TILE_SDC_FUNC) tools/synth.tcl,$(SYNTH) $(DONT_USE) $(SYNTH_LEAK_PRICE) $(TILE_RTL)))
$(TILE_BUILD)/synth/synth.v: $(STAMPS)/tile_synth.sha
	@echo "synthesis of $(TILE)"
	@rm -rf $(TILE_BUILD)/synth/stages
	@$(call run_logged,$(TILE_BUILD)/logs/1_synth.log,SYNTH_TOP=$(TILE) SYNTH_OUT=$(TILE_BUILD)/synth \
		SYNTH_LIBERTY="$(LIBERTY_SS)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEFS="$(CELL_LEFS)" \
		SYNTH_THREADS=$(THREADS) SYNTH_DONT_USE="$(DONT_USE)" SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
		SYNTH_RTL="$(TILE_RTL)" SYNTH_SDC=$(TILE_SDC_FUNC) $(PIN) $(SYNTH))
	@$(PYTHON) flow/cell_report.py $@ > $(TILE_BUILD)/synth/vt_share.txt
	@cat $(TILE_BUILD)/synth/vt_share.txt

# layout stages: $(call tile_stage,NUMBER_NAME,INPUT,SCRIPT,SDC[,FAST_LIBERTY])
# Stages from the clock tree on are timed and repaired at the fast corner too.
define tile_stage
$(eval $(call content_stamp,tile_$(1),$(2) $(TILE_FLOW)/$(3).tcl $(TILE_COMMON) $(4) $(wildcard $(PNR_HOOKS)/$(3).tcl),$(PNR) $(LIBERTY_SS) $(DONT_USE)$(if $(5), $(5))))
$(TILE_BUILD)/$(1).odb: $(STAMPS)/tile_$(1).sha
	@echo "$(TILE): $(3)"
	@$$(call run_logged,$(TILE_BUILD)/logs/$(1).log,FLOW_IN=$(2) FLOW_OUT=$(TILE_BUILD)/$(1) FLOW_SDC=$(4) \
		FLOW_LIBERTY_FAST="$(5)" FLOW_TOP=$(TILE) FLOW_REPORTS=$(TILE_BUILD)/reports $(PIN) $(PNR) $(TILE_FLOW)/$(3).tcl)
endef

$(eval $(call tile_stage,1_floorplan,$(TILE_BUILD)/synth/synth.v,floorplan,$(TILE_SDC_FUNC)))
$(eval $(call tile_stage,2_power_grid,$(TILE_BUILD)/1_floorplan.odb,power_grid,$(TILE_SDC_FUNC)))
$(eval $(call tile_stage,3_scan_swap,$(TILE_BUILD)/2_power_grid.odb,scan_swap,$(TILE_SDC_FUNC)))
$(eval $(call tile_stage,4_global_place,$(TILE_BUILD)/3_scan_swap.odb,global_place,$(TILE_SDC_FUNC)))
$(eval $(call tile_stage,5_scan_stitch,$(TILE_BUILD)/4_global_place.odb,scan_stitch,$(TILE_SDC_FUNC)))
$(eval $(call tile_stage,6_detail_place,$(TILE_BUILD)/5_scan_stitch.odb,detail_place,$(TILE_SDC_FUNC)))
$(eval $(call tile_stage,7_clock_tree,$(TILE_BUILD)/6_detail_place.odb,clock_tree,$(TILE_SDC_FUNC),$(LIBERTY_FF)))
$(eval $(call tile_stage,8_global_route,$(TILE_BUILD)/7_clock_tree.odb,global_route,$(TILE_SDC_FUNC),$(LIBERTY_FF)))
$(eval $(call tile_stage,9_detail_route,$(TILE_BUILD)/8_global_route.odb,detail_route,$(TILE_SDC_FUNC),$(LIBERTY_FF)))
$(eval $(call tile_stage,10_fill,$(TILE_BUILD)/9_detail_route.odb,fill,$(TILE_SDC_FUNC),$(LIBERTY_FF)))
$(eval $(call tile_stage,11_eco,$(TILE_BUILD)/10_fill.odb,eco,$(TILE_SDC_FUNC),$(LIBERTY_FF)))

TILE_FINAL := $(TILE_BUILD)/11_eco

# GDS, streamed from the final DEF with the cells' layouts as instances
TILE_GDS := $(TILE_BUILD)/$(TILE).gds
$(TILE_GDS): $(TILE_FINAL).odb flow/gds_merge.py
	@$(call run_logged,$(TILE_BUILD)/logs/gds.log,$(PIN) $(PYTHON) flow/gds_merge.py --def $(TILE_FINAL).def --top $(TILE) \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) \
		--gds $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) -o $@)
	@tail -n 1 $(TILE_BUILD)/logs/gds.log

# hand-off views of the final layout: abstract, netlist and constraints, then a timing model and
# parasitics for each corner, each corner in a session of its own, from the constraints without the driving cell
TILE_VIEWS := $(TILE_BUILD)/views
TILE_SDC_VIEW := constraints/$(TILE)/view.sdc
TILE_VIEW_FILES := $(addprefix $(TILE_VIEWS)/$(TILE),.lef .v _func.sdc _shift.sdc _SS.lib _TT.lib _FF.lib _SS.spef _TT.spef _FF.spef)
view_run = $(call run_logged,$(TILE_VIEWS)/$(1).log,FLOW_IN=$(TILE_FINAL).odb FLOW_SDC=$(2) FLOW_LIBERTY="$(3)" FLOW_LIBERTY_FAST= \
	FLOW_TOP=$(TILE) FLOW_REPORTS=$(TILE_BUILD)/reports VIEW_CORNER=$(1) VIEW_OUT=$(TILE_VIEWS) $(PIN) $(PNR) $(TILE_FLOW)/write_views.tcl)
$(TILE_VIEWS)/$(TILE).lef: $(TILE_FINAL).odb $(TILE_FLOW)/write_views.tcl $(TILE_SDC_FUNC)
	@mkdir -p $(@D)
	@$(call view_run,layout,$(TILE_SDC_FUNC),$(LIBERTY_SS))
$(TILE_VIEWS)/$(TILE).v $(TILE_VIEWS)/$(TILE)_func.sdc: $(TILE_VIEWS)/$(TILE).lef
$(TILE_VIEWS)/$(TILE)_shift.sdc: $(TILE_FINAL).odb $(TILE_FLOW)/write_views.tcl $(TILE_SDC_SHIFT)
	@mkdir -p $(@D)
	@$(call view_run,shift,$(TILE_SDC_SHIFT),$(LIBERTY_SS))
define tile_corner_view
$(TILE_VIEWS)/$(TILE)_$(1).lib: $(TILE_FINAL).odb $(TILE_FLOW)/write_views.tcl $(TILE_SDC_VIEW) $(TILE_SDC_FUNC)
	@mkdir -p $$(@D)
	@$$(call view_run,$(1),$(TILE_SDC_VIEW),$(2))
$(TILE_VIEWS)/$(TILE)_$(1).spef: $(TILE_VIEWS)/$(TILE)_$(1).lib
endef
$(eval $(call tile_corner_view,SS,$(LIBERTY_SS)))
$(eval $(call tile_corner_view,TT,$(call liberty,TT)))
$(eval $(call tile_corner_view,FF,$(LIBERTY_FF)))

TILE_PLACED_DEF := $(TILE_BUILD)/6_detail_place.def

# timing of the placed tile in the shift mode
$(eval $(call content_stamp,tile_timing_shift,$(TILE_BUILD)/6_detail_place.odb $(TILE_SDC_SHIFT) $(TILE_FLOW)/report_timing.tcl $(TILE_COMMON),$(PNR)))
$(TILE_BUILD)/reports/6_detail_place.shift.figures: $(STAMPS)/tile_timing_shift.sha
	@$(call run_logged,$(TILE_BUILD)/logs/6_detail_place.shift.log,FLOW_IN=$(TILE_BUILD)/6_detail_place.odb FLOW_SDC=$(TILE_SDC_SHIFT) \
		FLOW_REPORT_NAME=6_detail_place.shift FLOW_REPORTS=$(TILE_BUILD)/reports $(PIN) $(PNR) $(TILE_FLOW)/report_timing.tcl)
	@cat $@
TILE_PLACED_NETLIST := $(TILE_BUILD)/6_detail_place.v

# trial global route of the placed tile
$(eval $(call content_stamp,tile_route_trial,$(TILE_BUILD)/6_detail_place.odb $(TILE_SDC_FUNC) $(TILE_FLOW)/route_trial.tcl $(TILE_COMMON),$(PNR)))
$(TILE_BUILD)/reports/route_trial.figures: $(STAMPS)/tile_route_trial.sha
	@$(call run_logged,$(TILE_BUILD)/logs/route_trial.log,FLOW_IN=$(TILE_BUILD)/6_detail_place.odb FLOW_SDC=$(TILE_SDC_FUNC) \
		FLOW_REPORT_NAME=route_trial FLOW_REPORTS=$(TILE_BUILD)/reports $(PIN) $(PNR) $(TILE_FLOW)/route_trial.tcl)
	@cat $@

# pictures of the placed tile: the layout, and the cells coloured by unit
$(eval $(call content_stamp,tile_picture,$(TILE_BUILD)/6_detail_place.odb flow/picture.tcl flow/unit_map.py flow/defread.py,$(OPENROAD)))
$(TILE_BUILD)/placed.png: $(STAMPS)/tile_picture.sha
	@$(call run_logged,$(TILE_BUILD)/logs/picture.log,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TILE_PLACED_DEF) \
		PICTURE_OUT=$@ $(PIN) $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/picture.tcl)
$(TILE_BUILD)/units.png: $(STAMPS)/tile_picture.sha
	@$(PYTHON) flow/unit_map.py --def $(TILE_PLACED_DEF) -o $@

# cells of the synthesized tile by unit, held to the count of the cell report
TILE_UNIT_CELLS := $(TILE_BUILD)/reports/unit_cells.rst
$(TILE_UNIT_CELLS): $(TILE_BUILD)/synth/synth.v flow/unit_cells.py flow/unit_map.py
	@mkdir -p $(@D)
	@$(PIN) $(PYTHON) flow/unit_cells.py $< -o $@ \
		--expect $$(awk '$$1 == "cells" {print $$2}' $(TILE_BUILD)/synth/vt_share.txt) > /dev/null
	@cat $@

# the count must fail on a netlist that lost a cell and on one with a register of no unit
.PHONY: test-unit-cells
test-unit-cells: $(TILE_BUILD)/synth/synth.v
	@mkdir -p $(TILE_BUILD)/tests
	@cells=$$(awk '$$1 == "cells" {print $$2}' $(TILE_BUILD)/synth/vt_share.txt); \
	sed '/TIEHIx1_ASAP7_75t_L/,/);/d' $< > $(TILE_BUILD)/tests/unit_cells_lost.v; \
	sed 's/\\u_snapshot\.held_row_sum\[0\]/\\u_spare.held_row_sum[0]/' $< > $(TILE_BUILD)/tests/unit_cells_stray.v; \
	for name in lost stray; do \
		if $(PIN) $(PYTHON) flow/unit_cells.py $(TILE_BUILD)/tests/unit_cells_$$name.v --expect $$cells \
			> $(TILE_BUILD)/tests/unit_cells_$$name.log 2>&1; then \
			echo "unit_cells_$$name: the count passed a broken netlist"; exit 1; \
		fi; \
		echo "unit_cells_$$name: failed as it must:"; tail -n 1 $(TILE_BUILD)/tests/unit_cells_$$name.log | sed 's/^/  /'; \
	done

# picture of the routed tile
$(TILE_BUILD)/routed.png: $(TILE_BUILD)/11_eco.odb flow/picture.tcl
	@$(call run_logged,$(TILE_BUILD)/logs/routed_picture.log,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TILE_BUILD)/11_eco.def \
		PICTURE_OUT=$@ $(PIN) $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/picture.tcl)

.PHONY: tile-synth tile-floorplan tile-power-grid tile-scan-swap tile-global-place tile-scan-stitch tile-place tile-picture \
	tile-timing-shift tile-route-trial tile-clock-tree \
	tile-global-route tile-detail-route tile-fill tile-eco tile-gds tile-views \
	tile-picture-routed tile-unit-cells
tile-synth: $(TILE_BUILD)/synth/synth.v
tile-floorplan: $(TILE_BUILD)/1_floorplan.odb
tile-power-grid: $(TILE_BUILD)/2_power_grid.odb
tile-scan-swap: $(TILE_BUILD)/3_scan_swap.odb
tile-global-place: $(TILE_BUILD)/4_global_place.odb
tile-scan-stitch: $(TILE_BUILD)/5_scan_stitch.odb
tile-place: $(TILE_BUILD)/6_detail_place.odb
tile-clock-tree: $(TILE_BUILD)/7_clock_tree.odb
tile-global-route: $(TILE_BUILD)/8_global_route.odb
tile-detail-route: $(TILE_BUILD)/9_detail_route.odb
tile-fill: $(TILE_BUILD)/10_fill.odb
tile-eco: $(TILE_BUILD)/11_eco.odb
tile-gds: $(TILE_GDS)
tile-views: $(TILE_VIEW_FILES) $(TILE_GDS)
tile-picture: $(TILE_BUILD)/placed.png $(TILE_BUILD)/units.png
tile-picture-routed: $(TILE_BUILD)/routed.png
tile-unit-cells: $(TILE_UNIT_CELLS)
tile-timing-shift: $(TILE_BUILD)/reports/6_detail_place.shift.figures
tile-route-trial: $(TILE_BUILD)/reports/route_trial.figures

# floorplan and scan check
TILE_CHECK := $(PYTHON) flow/check_floorplan.py --def $(TILE_PLACED_DEF) --settings $(TILE_FLOW)/settings.tcl \
	--limits signoff/$(TILE).limits.toml
.PHONY: tile-check-floorplan test-check-floorplan
tile-check-floorplan: $(TILE_BUILD)/6_detail_place.odb
	$(TILE_CHECK)

# each case moves the placed layout away from a target; the check must fail on every one
FLOORPLAN_CASES := $(wildcard tests/cases/floorplan/*.json)
test-check-floorplan: $(TILE_BUILD)/6_detail_place.odb
	@mkdir -p $(TILE_BUILD)/tests
	@test -n "$(FLOORPLAN_CASES)"
	@for case in $(FLOORPLAN_CASES); do \
		name=$$(basename $$case .json); \
		expect=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["expect"])' $$case); \
		$(PYTHON) flow/break_def.py --case $$case --def $(TILE_PLACED_DEF) -o $(TILE_BUILD)/tests/$$name.def; \
		if $(PYTHON) flow/check_floorplan.py --def $(TILE_BUILD)/tests/$$name.def --settings $(TILE_FLOW)/settings.tcl \
			--limits signoff/$(TILE).limits.toml > $(TILE_BUILD)/tests/$$name.log 2>&1; then \
			echo "$$name: the check passed a broken layout"; exit 1; \
		fi; \
		grep -q "^FAIL $$expect" $(TILE_BUILD)/tests/$$name.log || { echo "$$name: '$$expect' did not fail"; exit 1; }; \
		echo "$$name: failed as it must"; grep "^FAIL" $(TILE_BUILD)/tests/$$name.log | sed 's/^/  /'; \
	done

# the flow's own checks, each seen to fail: a constraint that matches nothing, the scan inputs left open
# before stitching, and the supply pins of the floorplan, which the grid stage connects
CHECK_CONSTRAINTS = FLOW_IN=$(1) FLOW_SDC=$(2) $(PIN) $(PNR) $(TILE_FLOW)/check_constraints.tcl
CHECK_SUPPLIES = FLOW_IN=$(1) $(PIN) $(PNR) $(TILE_FLOW)/check_supplies.tcl
.PHONY: test-flow-checks
test-flow-checks: $(TILE_BUILD)/6_detail_place.odb
	@mkdir -p $(TILE_BUILD)/tests
	@$(call CHECK_CONSTRAINTS,$(TILE_BUILD)/6_detail_place.odb,$(TILE_SDC_FUNC)) > $(TILE_BUILD)/tests/constrained.log 2>&1 \
		|| { tail -5 $(TILE_BUILD)/tests/constrained.log; exit 1; }
	@echo "placed tile: constraints read, every endpoint constrained"
	@! $(call CHECK_CONSTRAINTS,$(TILE_BUILD)/6_detail_place.odb,tests/cases/constraints/unmatched_port.sdc) \
		> $(TILE_BUILD)/tests/unmatched_port.log 2>&1
	@grep -q "matches nothing" $(TILE_BUILD)/tests/unmatched_port.log
	@echo "unmatched_port: failed as it must:"; grep "matches nothing" $(TILE_BUILD)/tests/unmatched_port.log | sed 's/^/  /'
	@! $(call CHECK_CONSTRAINTS,$(TILE_BUILD)/4_global_place.odb,$(TILE_SDC_FUNC)) > $(TILE_BUILD)/tests/unstitched.log 2>&1
	@grep -q "unconstrained endpoints" $(TILE_BUILD)/tests/unstitched.log
	@echo "unstitched scan inputs: failed as they must:"; grep "unconstrained endpoints" $(TILE_BUILD)/tests/unstitched.log | sed 's/^/  /'
	@$(call CHECK_SUPPLIES,$(TILE_BUILD)/6_detail_place.odb) > $(TILE_BUILD)/tests/supplies.log 2>&1 \
		|| { tail -5 $(TILE_BUILD)/tests/supplies.log; exit 1; }
	@echo "placed tile: every supply pin on its net"
	@! $(call CHECK_SUPPLIES,$(TILE_BUILD)/1_floorplan.odb) > $(TILE_BUILD)/tests/floorplan_supplies.log 2>&1
	@grep -q "supply pins are on no net" $(TILE_BUILD)/tests/floorplan_supplies.log
	@echo "floorplan before the grid: failed as it must:"; grep "on no net" $(TILE_BUILD)/tests/floorplan_supplies.log | sed 's/^/  /'

# equivalence of the placed, stitched netlist with the RTL
TILE_EQUIV := $(TILE_BUILD)/equiv
$(eval $(call content_stamp,tile_equiv,$(TILE_BUILD)/6_detail_place.odb $(TILE_BUILD)/synth/synth.v $(EQUIV_JOB) $(TILE_RTL) flow/drop_ports.py,$(EQUIV) $(EQUIV_BUDGET_S) $(LIBERTY_SS)))
$(TILE_EQUIV)/pass: $(STAMPS)/tile_equiv.sha
	@rm -rf $(TILE_EQUIV) && mkdir -p $(TILE_EQUIV)/in
	@$(call run_logged,$(TILE_EQUIV)/reference.log,$(call equiv_reference,$(TILE),$(TILE_EQUIV)/in/reference.v,$(TILE_RTL),$(LIBERTY_SS)))
	@$(PYTHON) flow/drop_ports.py $(TILE_BUILD)/6_detail_place.v --port scan_out -o $(TILE_EQUIV)/in/netlist.v
	@cp -r $(TILE_BUILD)/synth/stages $(TILE_EQUIV)/in/stages
	@sed -e 's|@TOP@|$(TILE)|g' -e 's|@LIBERTY@|$(shell echo $(LIBERTY_SS) | sed "s/ /, /g")|' \
		-e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' -e 's|@THREADS@|$(THREADS)|' $(EQUIV_JOB) > $(TILE_EQUIV)/job.yaml
	@cd $$(realpath $(TILE_EQUIV)) && $(call run_logged,equiv.log,$(PIN) $(EQUIV) job.yaml)
	@tail -n 3 $(TILE_EQUIV)/equiv.log
	@touch $@
.PHONY: tile-equiv
tile-equiv: $(TILE_EQUIV)/pass

# early sign-off on the placed layout
.PHONY: tile-early
tile-early: $(TILE_BUILD)/6_detail_place.odb
	$(PIN) signoff run signoff/$(TILE).toml --early $(TILE_PLACED_DEF)

# continuous integration; the top's rules add their targets to CI_TARGETS
CI_TARGETS := tile-place tile-check-floorplan test-check-floorplan test-flow-checks tile-equiv tile-early

-include mk/attn_top.mk
-include mk/checks.mk
-include mk/views.mk
-include mk/ci.mk

.PHONY: ci
ci:
	@bash .ci/run_targets.sh $(CI_TARGETS)
