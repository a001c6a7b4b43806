# checks of the hand-off views, read as an integrator reads them
VIEWS_CHECKS ?= $(BUILD)/checks/views
VIEWS_PY := $(PYTHON) checks/views.py
GDS_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

# The model may differ from the routed layout by a third of the 30 ps setup uncertainty at any port.
VIEWS_TOLERANCE_PS := 10

VIEWS_TOP_LEF ?= $(TOP_VIEWS)/$(TOP).lef
VIEWS_TILE_LEF ?= $(TILE_VIEWS)/$(TILE).lef
VIEWS_TOP_GDS ?= $(TOP_GDS)
VIEWS_TILE_GDS ?= $(TILE_GDS)
VIEWS_TOP_DEF ?= $(TOP_FINAL).def
VIEWS_TILE_DEF ?= $(TILE_FINAL).def

# the routed side of each level: netlist, libraries and parasitics, and the ports whose paths are printed
VIEWS_TOP_MODEL_SS ?= $(TOP_VIEWS)/$(TOP)_SS.lib
VIEWS_TOP_MODEL_FF ?= $(TOP_VIEWS)/$(TOP)_FF.lib
VIEWS_TOP_NETLIST ?= $(TOP_VIEWS)/$(TOP).v
VIEWS_TOP_SPEF_SS ?= $(TOP_VIEWS)/$(TOP)_SS.spef
VIEWS_TOP_SPEF_FF ?= $(TOP_VIEWS)/$(TOP)_FF.spef
VIEWS_TOP_LIBERTY_SS := $(LIBERTY_SS) $(TILE_LIB_SS) $(SRAM_LIB)
VIEWS_TOP_LIBERTY_FF := $(LIBERTY_FF) $(TILE_LIB_FF) $(SRAM_LIB)
VIEWS_TOP_PATHS := score_data[0] fill_data[0] res_data[0]
VIEWS_TILE_MODEL_SS ?= $(TILE_VIEWS)/$(TILE)_SS.lib
VIEWS_TILE_MODEL_FF ?= $(TILE_VIEWS)/$(TILE)_FF.lib
VIEWS_TILE_NETLIST ?= $(TILE_VIEWS)/$(TILE).v
VIEWS_TILE_SPEF_SS ?= $(TILE_VIEWS)/$(TILE)_SS.spef
VIEWS_TILE_SPEF_FF ?= $(TILE_VIEWS)/$(TILE)_FF.spef
VIEWS_TILE_LIBERTY_SS := $(LIBERTY_SS)
VIEWS_TILE_LIBERTY_FF := $(LIBERTY_FF)
VIEWS_TILE_PATHS := score_data[0] res_data[0]

# $(call views_timing,LEVEL,NAME)
views_timing = $(CHECK_PIN) $(VIEWS_PY) timing --tool "$(CHECK_TIMER)" --lef $(VIEWS_$(1)_LEF) --tech-lef $(TECH_LEF) \
	--netlist $(VIEWS_$(1)_NETLIST) --model SS=$(VIEWS_$(1)_MODEL_SS) --model FF=$(VIEWS_$(1)_MODEL_FF) \
	--liberty SS="$(VIEWS_$(1)_LIBERTY_SS)" --liberty FF="$(VIEWS_$(1)_LIBERTY_FF)" \
	--spef SS=$(VIEWS_$(1)_SPEF_SS) --spef FF=$(VIEWS_$(1)_SPEF_FF) \
	$(foreach port,$(VIEWS_$(1)_PATHS),--path '$(port)') --tolerance $(VIEWS_TOLERANCE_PS) --work $(VIEWS_CHECKS)/$(2)

.PHONY: check-views check-views-timing check-views-pins check-views-sdc check-views-gds check-views-same
check-views-timing:
	@echo "views timing: $(TOP) and $(TILE), abstract and model against the routed layout"
	@status=0; \
	$(call views_timing,TOP,$(TOP)) || status=1; \
	$(call views_timing,TILE,$(TILE)) || status=1; \
	exit $$status

check-views-pins:
	$(VIEWS_PY) pins --lef tile=$(VIEWS_TILE_LEF) --lef top=$(VIEWS_TOP_LEF)

VIEWS_SDC ?= $(foreach mode,func shift,$(TILE_VIEWS)/$(TILE)_$(mode).sdc $(TOP_VIEWS)/$(TOP)_$(mode).sdc)
check-views-sdc:
	$(VIEWS_PY) sdc $(VIEWS_SDC)

# The kit's SRAM has no layout, so its cell is empty in the top's GDS.
check-views-gds:
	$(CHECK_PIN) $(GDS_PYTHON) checks/views.py gds --gds tile=$(VIEWS_TILE_GDS)=$(VIEWS_TILE_DEF)=$(VIEWS_TILE_LEF) \
		--gds top=$(VIEWS_TOP_GDS)=$(VIEWS_TOP_DEF)=$(VIEWS_TOP_LEF) --allow-empty '$(SRAM)'

# both levels' abstracts and written constraints of both modes against another release's, built from its
# own commit: make check-views-same OTHER_TILE_VIEWS=DIR OTHER_TOP_VIEWS=DIR (release 1.1's top views are
# those of its ECO, attn_top_eco/views). The port budgets' reference register is compared by name only.
# OTHER_PERIOD_PS=OLD=NEW reads the other release's constraints with clk at this release's period, and its
# bounds of one period (the crossings and resets) at the new period too.
OTHER_TILE_VIEWS ?=
OTHER_TOP_VIEWS ?=
OTHER_PERIOD_PS ?=
check-views-same:
	@test -n "$(OTHER_TILE_VIEWS)" -a -n "$(OTHER_TOP_VIEWS)" || { echo "check-views-same: OTHER_TILE_VIEWS and OTHER_TOP_VIEWS are not given"; exit 1; }
	$(VIEWS_PY) same --lef tile=$(VIEWS_TILE_LEF)=$(OTHER_TILE_VIEWS)/$(TILE).lef --lef top=$(VIEWS_TOP_LEF)=$(OTHER_TOP_VIEWS)/$(TOP).lef \
		$(foreach mode,func shift,--sdc tile_$(mode)=$(TILE_VIEWS)/$(TILE)_$(mode).sdc=$(OTHER_TILE_VIEWS)/$(TILE)_$(mode).sdc \
		--sdc top_$(mode)=$(TOP_VIEWS)/$(TOP)_$(mode).sdc=$(OTHER_TOP_VIEWS)/$(TOP)_$(mode).sdc) \
		$(if $(OTHER_PERIOD_PS),--period $(OTHER_PERIOD_PS))

# every check runs, and the run ends with each one's verdict
check-views:
	@failed=""; \
	for target in check-views-timing check-views-pins check-views-sdc check-views-gds; do \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-views failed:$$failed"; exit 1; fi; \
	echo "check-views: all 4 passed"

# Each check fails once on a bad input from tests/cases/views, broken in a copy under build/.
VIEWS_CASES := tests/cases/views
VIEWS_TESTS := $(VIEWS_CHECKS)/tests

# $(call views_expect_fail,NAME,COMMAND,TEXT): the command must fail, and say TEXT
views_expect_fail = if $(2) > $(VIEWS_TESTS)/$(1).log 2>&1; then echo "$(1): passed a bad input"; exit 1; fi; \
	grep -q -- "$(3)" $(VIEWS_TESTS)/$(1).log || { tail -n 8 $(VIEWS_TESTS)/$(1).log; echo "$(1): failed, but not with '$(3)'"; exit 1; }; \
	echo "$(1): failed as it must"; grep -E "FAIL" $(VIEWS_TESTS)/$(1).log | head -n 3 | sed 's/^/  /'

.PHONY: test-check-views
test-check-views:
	@rm -rf $(VIEWS_TESTS) && mkdir -p $(VIEWS_TESTS)
	@$(PYTHON) checks/edit_copy.py --case $(VIEWS_CASES)/pin_wrong_edge.json $(VIEWS_TOP_LEF) \
		-o $(VIEWS_TESTS)/pin_wrong_edge.lef > /dev/null
	@$(call views_expect_fail,pin_wrong_edge,$(MAKE) --no-print-directory check-views-pins \
		VIEWS_TOP_LEF=$(VIEWS_TESTS)/pin_wrong_edge.lef,act_out_data\[0\] is on the east edge)
	@$(PYTHON) checks/edit_copy.py --case $(VIEWS_CASES)/model_wrong_corner.json $(TOP_VIEWS)/$(TOP)_TT.lib \
		-o $(VIEWS_TESTS)/model_wrong_corner.lib > /dev/null
	@$(call views_expect_fail,model_wrong_corner,$(MAKE) --no-print-directory check-views-timing \
		VIEWS_CHECKS=$(VIEWS_TESTS)/model_wrong_corner VIEWS_TOP_MODEL_SS=$(VIEWS_TESTS)/model_wrong_corner.lib,attn_top SS: setup at .* differs by)
	@$(PYTHON) checks/edit_copy.py --case $(VIEWS_CASES)/sdc_sources_file.json $(TOP_VIEWS)/$(TOP)_shift.sdc \
		-o $(VIEWS_TESTS)/sdc_sources_file.sdc > /dev/null
	@$(call views_expect_fail,sdc_sources_file,$(MAKE) --no-print-directory check-views-sdc \
		VIEWS_SDC=$(VIEWS_TESTS)/sdc_sources_file.sdc,sources /opt/signoff/sdc.tcl)
	@$(GDS_PYTHON) checks/edit_gds.py --case $(VIEWS_CASES)/gds_cell_missing.json $(TILE_GDS) \
		-o $(VIEWS_TESTS)/gds_cell_missing.gds > /dev/null
	@$(call views_expect_fail,gds_cell_missing,$(MAKE) --no-print-directory check-views-gds \
		VIEWS_TILE_GDS=$(VIEWS_TESTS)/gds_cell_missing.gds,cell SDFHx1_ASAP7_75t_R is missing)
	@$(call views_expect_fail,views_moved_pin,$(MAKE) --no-print-directory check-views-same \
		OTHER_TILE_VIEWS=$(TILE_VIEWS) OTHER_TOP_VIEWS=$(TOP_VIEWS) VIEWS_TOP_LEF=$(VIEWS_TESTS)/pin_wrong_edge.lef,pin act_out_data\[0\] differs)
	@$(call views_expect_fail,views_absent,$(MAKE) --no-print-directory check-views-timing \
		VIEWS_CHECKS=$(VIEWS_TESTS)/views_absent VIEWS_TOP_LEF=$(VIEWS_TESTS)/absent.lef,missing input)
