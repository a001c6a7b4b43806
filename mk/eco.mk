# release 1.1: a functional change of the top, built as an ECO of release 1.0's final routed layout
ECO := attn_top_eco
ECO_BUILD := $(BUILD)/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch

# patched sources: a copy of rtl/ and tb/ with the change applied; the frozen files are never edited
$(eval $(call content_stamp,eco_src,$(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.svh),))
$(ECO_SRC)/stamp: $(STAMPS)/eco_src.sha
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for p in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$p; done
	@touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/stamp

ECO_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_FLOW := flow/eco
ECO_COMMON := $(ECO_FLOW)/common.tcl $(TOP_COMMON) $(TOP_FLOW)/routed.tcl
ECO_START := $(TOP_FINAL)

# synthesis of the patched RTL with the top's own script and settings
$(eval $(call content_stamp,eco_synth,eco/rtl.patch $(TOP_RTL) $(TOP_SDC_FUNC) tools/synth_top.tcl $(TILE_LIB_SS),$(SYNTH_TOP_SCRIPT) $(DONT_USE) $(SYNTH_LEAK_PRICE) $(TOP_RTL)))
$(ECO_BUILD)/synth/synth.v: $(STAMPS)/eco_synth.sha | $(ECO_SRC)/stamp
	@echo "synthesis of $(TOP), release 1.1"
	@rm -rf $(ECO_BUILD)/synth/stages
	@$(call run_logged,$(ECO_BUILD)/logs/1_synth.log,SYNTH_TOP=$(TOP) SYNTH_OUT=$(ECO_BUILD)/synth \
		SYNTH_LIBERTY="$(LIBERTY_SS)" SYNTH_MACRO_LIBERTY="$(TILE_LIB_SS) $(SRAM_LIB)" SYNTH_TECH_LEF=$(TECH_LEF) \
		SYNTH_CELL_LEFS="$(CELL_LEFS)" SYNTH_THREADS=$(THREADS) SYNTH_DONT_USE="$(DONT_USE)" \
		SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_BLACKBOX=$(TILE) SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC=$(TOP_SDC_FUNC) \
		$(PIN) $(SYNTH_TOP_SCRIPT))
	@$(PYTHON) flow/cell_report.py $@ > $(ECO_BUILD)/synth/vt_share.txt
	@cat $(ECO_BUILD)/synth/vt_share.txt

# the patch: cones of the changed and new endpoints, found against release 1.0's synthesized netlist and
# joined to the nets of the frozen layout, whose netlist is its hand-off view
$(eval $(call content_stamp,eco_patch,$(ECO_BUILD)/synth/synth.v $(TOP_BUILD)/synth/synth.v $(TOP_VIEWS)/$(TOP).v $(ECO_FLOW)/cone_patch.py checks/netlist.py $(TILE_LEF),$(LIBERTY_SS)))
$(ECO_BUILD)/patch.tcl: $(STAMPS)/eco_patch.sha
	@mkdir -p $(@D)
	@$(PYTHON) $(ECO_FLOW)/cone_patch.py --layout $(TOP_VIEWS)/$(TOP).v --reference $(TOP_BUILD)/synth/synth.v \
		--synth $(ECO_BUILD)/synth/synth.v --top $(TOP) --lef $(TILE_LEF) $(SRAM_LEF) --liberty $(LIBERTY_SS) \
		--tcl $@ --summary $(ECO_BUILD)/patch.json | tee $(ECO_BUILD)/logs/patch.log

# layout stages on the frozen final database: the patch with its placement, scan and routing, then repair
define eco_stage
$(eval $(call content_stamp,eco_$(1),$(2) $(ECO_FLOW)/$(3).tcl $(ECO_COMMON) $(TOP_SDC_FUNC) $(4) $(TILE_LEF) $(TILE_LIB_SS) $(TILE_LIB_FF),$(PNR) $(LIBERTY_SS) $(LIBERTY_FF) $(DONT_USE)))
$(ECO_BUILD)/$(1).odb: $(STAMPS)/eco_$(1).sha
	@echo "$(ECO): $(3)"
	@$$(call run_logged,$(ECO_BUILD)/logs/$(1).log,FLOW_IN=$(2) FLOW_OUT=$(ECO_BUILD)/$(1) FLOW_SDC=$(TOP_SDC_FUNC) \
		ECO_PATCH=$(ECO_BUILD)/patch.tcl FLOW_TOP=$(TOP) FLOW_REPORTS=$(ECO_BUILD)/reports $(PIN) $(PNR) $(ECO_FLOW)/$(3).tcl)
	@grep -E "^changes|setup wns" $(ECO_BUILD)/logs/$(1).log | tail -3
endef

$(eval $(call eco_stage,1_functional,$(ECO_START).odb,functional,$(ECO_BUILD)/patch.tcl))
$(eval $(call eco_stage,2_repair,$(ECO_BUILD)/1_functional.odb,repair,))

ECO_FINAL := $(ECO_BUILD)/2_repair

.PHONY: eco-synth eco-patch eco-functional eco-repair
eco-synth: $(ECO_BUILD)/synth/synth.v
eco-patch: $(ECO_BUILD)/patch.tcl
eco-functional: $(ECO_BUILD)/1_functional.odb
eco-repair: $(ECO_FINAL).odb

# GDS of the ECO layout, merged as the top's
ECO_GDS := $(ECO_BUILD)/$(TOP).gds
$(ECO_GDS): $(ECO_FINAL).odb $(TOP_FLOW)/gds_merge.py $(TOP_TILE_GDS)
	@$(call run_logged,$(ECO_BUILD)/logs/gds.log,$(PIN) $(PYTHON) $(TOP_FLOW)/gds_merge.py --def $(ECO_FINAL).def --top $(TOP) \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(TILE_LEF) $(SRAM_LEF) \
		--gds $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
		--block $(TILE) $(TOP_TILE_GDS) --allow-empty '$(SRAM)' -o $@)
	@tail -n 1 $(ECO_BUILD)/logs/gds.log

# hand-off views of the ECO layout, written by the top's own view script, a corner a session
ECO_VIEWS := $(ECO_BUILD)/views
ECO_VIEW_FILES := $(addprefix $(ECO_VIEWS)/$(TOP),.lef .v _func.sdc _shift.sdc _SS.lib _TT.lib _FF.lib _SS.spef _TT.spef _FF.spef)
ECO_VIEW_INPUTS := $(ECO_FINAL).odb $(TOP_FLOW)/write_views.tcl $(TOP_FLOW)/routed.tcl $(TOP_COMMON)
eco_view_run = $(call run_logged,$(ECO_VIEWS)/$(1).log,FLOW_IN=$(ECO_FINAL).odb FLOW_SDC=$(2) FLOW_LIBERTY="$(3)" \
	FLOW_MACRO_LIBERTY="$(4)" FLOW_TOP=$(TOP) FLOW_REPORTS=$(ECO_BUILD)/reports VIEW_CORNER=$(1) VIEW_OUT=$(ECO_VIEWS) \
	$(PIN) $(PNR) $(TOP_FLOW)/write_views.tcl)
$(ECO_VIEWS)/$(TOP).lef: $(ECO_VIEW_INPUTS) $(TOP_SDC_FUNC)
	@mkdir -p $(@D)
	@$(call eco_view_run,layout,$(TOP_SDC_FUNC),$(LIBERTY_SS),$(TILE_LIB_SS) $(SRAM_LIB))
$(ECO_VIEWS)/$(TOP).v $(ECO_VIEWS)/$(TOP)_func.sdc: $(ECO_VIEWS)/$(TOP).lef
$(ECO_VIEWS)/$(TOP)_shift.sdc: $(ECO_VIEW_INPUTS) $(TOP_SDC_SHIFT)
	@mkdir -p $(@D)
	@$(call eco_view_run,shift,$(TOP_SDC_SHIFT),$(LIBERTY_SS),$(TILE_LIB_SS) $(SRAM_LIB))
define eco_corner_view
$(ECO_VIEWS)/$(TOP)_$(1).lib: $(ECO_VIEW_INPUTS) $(TOP_SDC_VIEW) $(TOP_SDC_FUNC)
	@mkdir -p $$(@D)
	@$$(call eco_view_run,$(1),$(TOP_SDC_VIEW),$(2),$(3) $(SRAM_LIB))
$(ECO_VIEWS)/$(TOP)_$(1).spef: $(ECO_VIEWS)/$(TOP)_$(1).lib
endef
$(eval $(call eco_corner_view,SS,$(LIBERTY_SS),$(TILE_LIB_SS)))
$(eval $(call eco_corner_view,TT,$(call liberty,TT),$(TILE_LIB_TT)))
$(eval $(call eco_corner_view,FF,$(LIBERTY_FF),$(TILE_LIB_FF)))

# picture of the ECO layout
$(ECO_BUILD)/routed.png: $(ECO_FINAL).odb $(TOP_FLOW)/picture.tcl
	@$(call run_logged,$(ECO_BUILD)/logs/routed_picture.log,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FINAL).def \
		PICTURE_RESOLUTION=0.5 PICTURE_OUT=$@ $(PIN) $(OPENROAD) -exit -no_splash -threads $(THREADS) $(TOP_FLOW)/picture.tcl)

# the ECO layout with its views, from release 1.0's frozen build
.PHONY: eco eco-views eco-gds
eco-gds: $(ECO_GDS)
eco-views: $(ECO_VIEW_FILES) $(ECO_GDS)
eco: eco-views

# the ECO's added cells, highlighted where they stand
$(ECO_BUILD)/eco_cells.png: $(ECO_FINAL).odb $(ECO_FLOW)/picture.tcl
	@$(call run_logged,$(ECO_BUILD)/logs/eco_picture.log,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FINAL).def \
		PICTURE_CHANGES=$(ECO_BUILD)/reports/eco_functional.changes PICTURE_MARGIN=3 PICTURE_RESOLUTION=0.07 \
		PICTURE_OUT=$@ $(PIN) $(OPENROAD) -gui -exit -no_splash -threads $(THREADS) $(ECO_FLOW)/picture.tcl)

.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/routed.png $(ECO_BUILD)/eco_cells.png
