# the project's own checks, for what the sign-off command does not measure
include tools/checks.mk

CHECKS := $(BUILD)/checks
comma := ,
CHECK_CPUS ?= 10-14
CHECK_PIN := taskset -c $(CHECK_CPUS)

# inputs
# Each level is checked on its routed layout where the flow defines one, and on its placed layout until
# then; CHECK_TILE_STAGE and CHECK_TOP_STAGE (placed or routed) choose. The checks read what is in
# build/ and build nothing, so run them after the layouts they judge.
CHECK_TILE_STAGE ?= $(if $(TILE_FINAL),routed,placed)
CHECK_TOP_STAGE ?= $(if $(TOP_FINAL),routed,placed)
TOP_VIEWS ?= $(TOP_BUILD)/views

ifeq ($(CHECK_TILE_STAGE),routed)
CHECK_TILE_NETLIST ?= $(TILE_VIEWS)/$(TILE).v
CHECK_TILE_DEF ?= $(TILE_FINAL).def
CHECK_TILE_PARASITICS ?= --block-spef SS=$(TILE_VIEWS)/$(TILE)_SS.spef --block-spef FF=$(TILE_VIEWS)/$(TILE)_FF.spef
else
CHECK_TILE_NETLIST ?= $(TILE_BUILD)/6_detail_place.v
CHECK_TILE_DEF ?= $(TILE_BUILD)/6_detail_place.def
CHECK_TILE_PARASITICS ?= --block-estimate $(TILE_BUILD)/6_detail_place.odb $(TILE_FLOW)/settings.tcl
endif

ifeq ($(CHECK_TOP_STAGE),routed)
CHECK_TOP_NETLIST ?= $(TOP_VIEWS)/$(TOP).v
CHECK_TOP_DEF ?= $(TOP_FINAL).def
CHECK_TOP_PARASITICS ?= --top-spef SS=$(TOP_VIEWS)/$(TOP)_SS.spef --top-spef FF=$(TOP_VIEWS)/$(TOP)_FF.spef
else
CHECK_TOP_NETLIST ?= $(TOP_BUILD)/6_detail_place.v
CHECK_TOP_DEF ?= $(TOP_BUILD)/6_detail_place.def
CHECK_TOP_PARASITICS ?= --top-estimate $(TOP_BUILD)/6_detail_place.odb $(TOP_FLOW)/settings.tcl
endif

# the first stage with scan flops in place, where the tile's starting utilization is measured
CHECK_TILE_START_DEF ?= $(TILE_BUILD)/3_scan_swap.def
CHECK_SIGNOFF ?= $(BUILD)/signoff
CHECK_TOP_CONFIG ?= $(TOP)
CHECK_BENCH_LOGS ?= $(CHECK_SIGNOFF)/$(CHECK_TOP_CONFIG)/bench/run.*.log
CHECK_BENCH_DESIGN ?= designs/$(CHECK_TOP_CONFIG).json
CHECK_TOP_CLOCK_SPEF ?= $(TOP_VIEWS)/$(TOP)_SS.spef

# limits
# Utilization, outline, SLVT, latency and drop shares are the plan's. The plan sets no clock tree limits,
# so these are proposed: skew within the 30 ps window that sign-off allows registers on port paths in the
# tile, and 50 ps across the hierarchy, where the top's tree is balanced to the tiles' insertion; insertion
# at SS within 300 ps in the tile and 500 ps from the top's clock port, which keeps the 5% derate on the
# tree under 25 ps of the clock uncertainty's 30.
CHECK_TILE_UTILIZATION := 58
CHECK_UTILIZATION_TOLERANCE := 1.0
CHECK_SLVT_MAX := 28
CHECK_LATENCY_MAX := 48
CHECK_TILE_SKEW_PS := 30
CHECK_TILE_INSERTION_PS := 300
CHECK_FLAT_SKEW_PS := 50
CHECK_FLAT_INSERTION_PS := 500
CHECK_TILE_IR_PCT := 1.0
CHECK_TOP_IR_PCT := 2.0

CHECK_LEFS := $(TECH_LEF) $(CELL_LEFS)
CHECK_SRAM_MODEL := $(PLATFORM_DIR)/verilog/$(SRAM).v
TARGETS_PY := $(PYTHON) checks/targets.py

# scan shift simulation
SCAN_CHAINS = $(CHECK_PIN) $(PYTHON) checks/scan_chains.py --testbench checks/scan_tb.sv --simulator "$(CHECK_SCAN_SIM)"
CELL_MODELS = $(PYTHON) checks/cell_models.py --liberty $(LIBERTY_SS) -o $(1) --netlist $(2)

.PHONY: check-scan-tile check-scan-top
check-scan-tile:
	@echo "scan: $(CHECK_TILE_STAGE) $(TILE), $(CHECK_TILE_NETLIST)"
	@mkdir -p $(CHECKS)/scan/tile
	@$(call CELL_MODELS,$(CHECKS)/scan/tile/cells.v,$(CHECK_TILE_NETLIST))
	$(SCAN_CHAINS) --top $(TILE) --netlist $(CHECK_TILE_NETLIST) --models $(CHECKS)/scan/tile/cells.v \
		--work $(CHECKS)/scan/tile

check-scan-top:
	@echo "scan: $(CHECK_TOP_STAGE) $(TOP), $(CHECK_TOP_NETLIST), with the $(CHECK_TILE_STAGE) $(TILE), $(CHECK_TILE_NETLIST)"
	@mkdir -p $(CHECKS)/scan/top
	@$(call CELL_MODELS,$(CHECKS)/scan/top/cells.v,$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST))
	$(SCAN_CHAINS) --top $(TOP) --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_TILE_NETLIST) \
		--models $(CHECKS)/scan/top/cells.v --models $(CHECK_SRAM_MODEL) --work $(CHECKS)/scan/top

# four-state reset simulation of the RTL at the period of clk in the design file, and the STATUS that it
# reads after both resets: 0010, the compute reset's sticky record (STATUS[4]) set and nothing else
CHECK_RTL = $(sort $(filter %.sv %.v,$(TILE_RTL) $(TOP_RTL)))
CHECK_RESET_STATUS ?= 0010
CHECK_RESET_DESIGN ?= $(TOP_DESIGN)
RESET_CHECK = $(PYTHON) checks/reset_check.py --rtl $(CHECK_RTL) --models $(CHECKS)/reset/cells.v $(CHECK_SRAM_MODEL) \
	--testbench checks/reset_tb.sv --simulator "$(CHECK_RESET_SIM)" --design $(CHECK_RESET_DESIGN) --clock clk \
	--status $(CHECK_RESET_STATUS)

.PHONY: check-reset
$(CHECKS)/reset/cells.v: checks/cell_models.py
	@mkdir -p $(@D)
	@$(PYTHON) checks/cell_models.py --liberty $(filter %SEQ_RVT_SS_nldm_220123.lib,$(LIBERTY_SS)) \
		--cell ICGx1_ASAP7_75t_R -o $@
check-reset: $(CHECKS)/reset/cells.v
	$(RESET_CHECK) --work $(CHECKS)/reset/run

# flat timing across the hierarchy
# The accumulator loop has seventeen copies in each tile, one in each lane and one in the row sum.
CHECK_FLAT_LOOPS := --loop lanes 'lane\[*\].u_lane.*' 'lane\[*\].u_lane.accumulator*' \
	--loop row_sum 'u_rowsum.*' 'u_rowsum.row_sum*'
FLAT_TIMING_OF = $(CHECK_PIN) $(PYTHON) checks/flat_timing.py --tool "$(CHECK_TIMER)" --top $(TOP) \
	--netlist $(CHECK_TOP_NETLIST) --netlist $(1) --blocks "u_tile_r*_c*" \
	--platform $(PLATFORM_DIR) $(CHECK_FLAT_LOOPS) --block-top $(TILE) $(CHECK_TOP_PARASITICS) $(CHECK_TILE_PARASITICS)
FLAT_TIMING = $(call FLAT_TIMING_OF,$(CHECK_TILE_NETLIST))

.PHONY: check-flat-timing
check-flat-timing:
	$(FLAT_TIMING) --liberty SS="$(LIBERTY_SS) $(SRAM_LIB)" --liberty FF="$(LIBERTY_FF) $(SRAM_LIB)" \
		--sdc func=$(TOP_SDC_FUNC) --sdc shift=$(TOP_SDC_SHIFT) --block-sdc func=$(TILE_SDC_FUNC) \
		--block-sdc shift=$(TILE_SDC_SHIFT) --work $(CHECKS)/flat_timing

# utilization: the tile's at the start of placement against the plan, then each level's cells over its
# free core area against the placement density that its floorplan was sized for
.PHONY: check-utilization
check-utilization:
	@echo "utilization: $(CHECK_TILE_STAGE) $(TILE) and $(CHECK_TOP_STAGE) $(TOP)"
	@status=0; \
	$(TARGETS_PY) utilization --def $(CHECK_TILE_START_DEF) --lef $(CHECK_LEFS) --label tile_start \
		--target $(CHECK_TILE_UTILIZATION) --tolerance $(CHECK_UTILIZATION_TOLERANCE) || status=1; \
	$(TARGETS_PY) utilization --def $(CHECK_TILE_DEF) --lef $(CHECK_LEFS) --label tile \
		--density-from $(TILE_FLOW)/settings.tcl || status=1; \
	$(TARGETS_PY) utilization --def $(CHECK_TOP_DEF) --lef $(CHECK_LEFS) $(TILE_LEF) $(SRAM_LEF) --macro $(TILE) $(SRAM) \
		--label top --density-from $(TOP_FLOW)/settings.tcl || status=1; \
	exit $$status

# SLVT share of each level's own cells
.PHONY: check-slvt
check-slvt:
	@echo "slvt: $(CHECK_TILE_STAGE) $(TILE) and $(CHECK_TOP_STAGE) $(TOP)"
	$(TARGETS_PY) slvt --netlist tile=$(CHECK_TILE_NETLIST) top=$(CHECK_TOP_NETLIST) --max $(CHECK_SLVT_MAX)

# clock skew and insertion delay of the routed tile, and across the hierarchy
CLOCK_ARRIVALS = CLOCK_LIBERTY="$(LIBERTY_SS) $(SRAM_LIB)" CLOCK_NETLISTS="$(1)" CLOCK_TOP=$(2) CLOCK_SDC=$(3) \
	CLOCK_TOP_SPEF=$(4) CLOCK_BLOCKS="$(5)" CLOCK_BLOCK_SPEF=$(6) CLOCK_OUT=$(7) \
	$(CHECK_PIN) $(CHECK_TIMER) checks/clock_arrivals.tcl > $(7).log 2>&1 || { tail -n 5 $(7).log; false; }

.PHONY: check-clocks
check-clocks:
	@mkdir -p $(CHECKS)/clocks
	@rm -f $(CHECKS)/clocks/*.rpt
	@test "$(CHECK_TILE_STAGE)" = routed || echo "clocks: the tile is not routed, so it has no clock tree to measure"
	@test "$(CHECK_TOP_STAGE)" = routed || echo "clocks: the top is not routed, so it has no clock tree to measure"
	@if [ "$(CHECK_TILE_STAGE)" = routed ]; then \
		$(call CLOCK_ARRIVALS,$(CHECK_TILE_NETLIST),$(TILE),$(TILE_SDC_FUNC),$(TILE_VIEWS)/$(TILE)_SS.spef,,,$(CHECKS)/clocks/tile.rpt); fi
	@if [ "$(CHECK_TILE_STAGE)$(CHECK_TOP_STAGE)" = routedrouted ]; then \
		$(call CLOCK_ARRIVALS,$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST),$(TOP),$(TOP_SDC_FUNC),$(CHECK_TOP_CLOCK_SPEF),u_tile_r*_c*,$(TILE_VIEWS)/$(TILE)_SS.spef,$(CHECKS)/clocks/flat.rpt); fi
	$(TARGETS_PY) clocks --report tile=$(CHECK_TILE_SKEW_PS)=$(CHECK_TILE_INSERTION_PS)=$(CHECKS)/clocks/tile.rpt \
		flat=$(CHECK_FLAT_SKEW_PS)=$(CHECK_FLAT_INSERTION_PS)=$(CHECKS)/clocks/flat.rpt

# result latency from the bench logs, one for each run of the bench, every one ending in BENCH PASS
.PHONY: check-latency
check-latency:
	$(TARGETS_PY) latency --log "$(CHECK_BENCH_LOGS)" --design $(CHECK_BENCH_DESIGN) --max $(CHECK_LATENCY_MAX)

# outlines of both levels and the channels of the tile array
.PHONY: check-outline
check-outline:
	@echo "outline: $(CHECK_TILE_STAGE) $(TILE) and $(CHECK_TOP_STAGE) $(TOP)"
	$(TARGETS_PY) outline --tile-def $(CHECK_TILE_DEF) --top-def $(CHECK_TOP_DEF)

# static drop of each level against its share
.PHONY: check-ir
check-ir:
	$(TARGETS_PY) ir --report tile=$(CHECK_TILE_IR_PCT)=$(CHECK_SIGNOFF)/$(TILE)/report.json \
		top=$(CHECK_TOP_IR_PCT)=$(CHECK_SIGNOFF)/$(CHECK_TOP_CONFIG)/report.json

CHECK_TARGETS := check-scan-tile check-scan-top check-reset check-flat-timing check-utilization check-slvt check-clocks \
	check-latency check-outline check-ir

# every check runs, and the run ends with each one's verdict
.PHONY: checks
checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks: all $(words $(CHECK_TARGETS)) passed"

# Every check fails once on a bad input from tests/cases/checks, and once on a missing input. Inputs
# are broken in copies under build/, never in place.
CHECK_CASES := tests/cases/checks
CHECK_TESTS := $(CHECKS)/tests
CHECK_ABSENT := $(CHECK_TESTS)/absent

# $(call expect_fail,NAME,COMMAND,TEXT): the command must fail, and say TEXT
expect_fail = if $(2) > $(CHECK_TESTS)/$(1).log 2>&1; then echo "$(1): passed a bad input"; exit 1; fi; \
	grep -q -- "$(3)" $(CHECK_TESTS)/$(1).log || { tail -n 8 $(CHECK_TESTS)/$(1).log; echo "$(1): failed, but not with '$(3)'"; exit 1; }; \
	echo "$(1): failed as it must"; grep -E "FAIL" $(CHECK_TESTS)/$(1).log | head -n 3 | sed 's/^/  /'

BREAK_NETLIST = $(PYTHON) checks/break_netlist.py --case $(CHECK_CASES)/$(1).json
EDIT_COPY = $(PYTHON) checks/edit_copy.py --case $(CHECK_CASES)/$(1).json

.PHONY: test-checks
test-checks: $(CHECKS)/reset/cells.v
	@rm -rf $(CHECK_TESTS) && mkdir -p $(CHECK_TESTS)
	@$(call CELL_MODELS,$(CHECK_TESTS)/cells.v,$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST)) > /dev/null
	@$(call BREAK_NETLIST,scan_si_cut) --netlist $(CHECK_TILE_NETLIST) -o $(CHECK_TESTS)/scan_si_cut.v
	@$(call expect_fail,scan_si_cut,$(SCAN_CHAINS) --top $(TILE) --netlist $(CHECK_TESTS)/scan_si_cut.v \
		--models $(CHECK_TESTS)/cells.v --work $(CHECK_TESTS)/scan_si_cut,is cut after)
	@$(call BREAK_NETLIST,scan_enable_low) --netlist $(CHECK_TILE_NETLIST) -o $(CHECK_TESTS)/scan_enable_low.v
	@$(call expect_fail,scan_enable_low,$(SCAN_CHAINS) --top $(TILE) --netlist $(CHECK_TESTS)/scan_enable_low.v \
		--models $(CHECK_TESTS)/cells.v --work $(CHECK_TESTS)/scan_enable_low,chain 0: .* wrong and .* unknown bits)
	@$(call BREAK_NETLIST,scan_top_enable_low) --netlist $(CHECK_TOP_NETLIST) --block $(CHECK_TILE_NETLIST) \
		-o $(CHECK_TESTS)/scan_top_enable_low.v
	@$(call expect_fail,scan_top_enable_low,$(SCAN_CHAINS) --top $(TOP) --netlist $(CHECK_TESTS)/scan_top_enable_low.v \
		--netlist $(CHECK_TILE_NETLIST) --models $(CHECK_TESTS)/cells.v --models $(CHECK_SRAM_MODEL) \
		--work $(CHECK_TESTS)/scan_top_enable_low,chain 3: .* wrong and .* unknown bits)
	@$(call expect_fail,reset_row_in_flight,$(RESET_CHECK) --patch $(CHECK_CASES)/reset_row_in_flight.patch \
		--work $(CHECK_TESTS)/reset_row_in_flight,unknown control output samples)
	@$(call expect_fail,reset_joint_early,$(RESET_CHECK) \
		--order "joint_early=$$(cat $(CHECK_CASES)/reset_joint_early.plusargs)" \
		--work $(CHECK_TESTS)/reset_joint_early,unknown control output samples)
	@$(call expect_fail,reset_status_release_1_0,$(RESET_CHECK) --status 0000 \
		--work $(CHECK_TESTS)/reset_status_release_1_0,STATUS reads 0010 after both resets$(comma) 0000 expected)
	@$(call expect_fail,reset_period_missing,$(RESET_CHECK) --design $(CHECK_CASES)/reset_period_missing.json \
		--work $(CHECK_TESTS)/reset_period_missing,no clk period)
	@$(call expect_fail,reset_status_missing,$(PYTHON) checks/reset_check.py --rtl $(CHECK_RTL) \
		--models $(CHECKS)/reset/cells.v --testbench checks/reset_tb.sv --simulator "$(CHECK_RESET_SIM)" \
		--work $(CHECK_TESTS)/reset_status_missing,no expected STATUS)
	@$(call expect_fail,flat_loop_uncertainty,$(FLAT_TIMING) --liberty SS="$(LIBERTY_SS) $(SRAM_LIB)" \
		--sdc func=$(CHECK_CASES)/flat_loop_uncertainty.sdc --work $(CHECK_TESTS)/flat_loop_uncertainty,accumulator loop misses at SS)
	@$(call expect_fail,flat_loop_multicycle,$(FLAT_TIMING) --liberty SS="$(LIBERTY_SS) $(SRAM_LIB)" \
		--sdc func=$(CHECK_CASES)/flat_loop_multicycle.sdc --work $(CHECK_TESTS)/flat_loop_multicycle,reaches an accumulator loop register)
	@$(call expect_fail,flat_loop_row_sum_multicycle,$(FLAT_TIMING) --liberty SS="$(LIBERTY_SS) $(SRAM_LIB)" \
		--sdc func=$(CHECK_CASES)/flat_loop_row_sum_multicycle.sdc --work $(CHECK_TESTS)/flat_loop_row_sum_multicycle,reaches an accumulator loop register .*u_rowsum)
	@$(call EDIT_COPY,flat_loop_row_sum_renamed) $(CHECK_TILE_NETLIST) -o $(CHECK_TESTS)/flat_loop_row_sum_renamed.v > /dev/null
	@$(call expect_fail,flat_loop_row_sum_renamed,$(call FLAT_TIMING_OF,$(CHECK_TESTS)/flat_loop_row_sum_renamed.v) \
		--liberty SS="$(LIBERTY_SS) $(SRAM_LIB)" --sdc func=$(TOP_SDC_FUNC) --work $(CHECK_TESTS)/flat_loop_row_sum_renamed,row_sum: no loop ends match)
	@$(call EDIT_COPY,flat_spef_net_lost) $(TILE_VIEWS)/$(TILE)_SS.spef -o $(CHECK_TESTS)/flat_spef_net_lost.spef > /dev/null
	@$(call expect_fail,flat_spef_net_lost,$(FLAT_TIMING) --liberty SS="$(LIBERTY_SS) $(SRAM_LIB)" \
		--block-spef SS=$(CHECK_TESTS)/flat_spef_net_lost.spef --sdc func=$(TOP_SDC_FUNC) \
		--work $(CHECK_TESTS)/flat_spef_net_lost,loaded drivers without parasitics)
	@$(call EDIT_COPY,utilization_large_flops) $(CHECK_TILE_START_DEF) -o $(CHECK_TESTS)/utilization_large_flops.def > /dev/null
	@$(call expect_fail,utilization_large_flops,$(TARGETS_PY) utilization --def $(CHECK_TESTS)/utilization_large_flops.def \
		--lef $(CHECK_LEFS) --label tile_start --target $(CHECK_TILE_UTILIZATION) --tolerance $(CHECK_UTILIZATION_TOLERANCE),off the 58% target)
	@$(call EDIT_COPY,slvt_inverters) $(CHECK_TILE_NETLIST) -o $(CHECK_TESTS)/slvt_inverters.v > /dev/null
	@$(call expect_fail,slvt_inverters,$(TARGETS_PY) slvt --netlist tile=$(CHECK_TESTS)/slvt_inverters.v --max $(CHECK_SLVT_MAX),SLVT cells$(comma) over 28%)
	@$(call expect_fail,clock_skew,$(TARGETS_PY) clocks --report top=$(CHECK_TILE_SKEW_PS)=$(CHECK_TILE_INSERTION_PS)=$(CHECK_CASES)/clock_skew.rpt,clk: skew 45.0 ps over)
	@$(call expect_fail,latency_over,$(TARGETS_PY) latency --log "$(CHECK_CASES)/latency_runs/*.log" \
		$(CHECK_CASES)/latency_over.log --design $(TOP_DESIGN) --max $(CHECK_LATENCY_MAX),over 48)
	@$(call expect_fail,latency_aborted,$(TARGETS_PY) latency --log "$(CHECK_CASES)/latency_runs/*.log" \
		$(CHECK_CASES)/latency_aborted.log --design $(TOP_DESIGN) --max $(CHECK_LATENCY_MAX),latency_aborted.log ends with 'Aborting)
	@$(call expect_fail,latency_runs_missing,$(TARGETS_PY) latency --log "$(CHECK_CASES)/latency_runs/*.log" \
		--design $(TOP_DESIGN) --max $(CHECK_LATENCY_MAX),[0-9]* bench logs for the [0-9]* runs)
	@$(call EDIT_COPY,outline_tile_wide) $(CHECK_TILE_DEF) -o $(CHECK_TESTS)/outline_tile_wide.def > /dev/null
	@$(call expect_fail,outline_tile_wide,$(TARGETS_PY) outline --tile-def $(CHECK_TESTS)/outline_tile_wide.def --top-def $(CHECK_TOP_DEF),tile aspect)
	@$(call EDIT_COPY,outline_top_channel) $(CHECK_TOP_DEF) -o $(CHECK_TESTS)/outline_top_channel.def > /dev/null
	@$(call expect_fail,outline_top_channel,$(TARGETS_PY) outline --tile-def $(CHECK_TILE_DEF) --top-def $(CHECK_TESTS)/outline_top_channel.def,channel east of tile r1 c0)
	@$(call expect_fail,ir_over,$(TARGETS_PY) ir --report tile=$(CHECK_TILE_IR_PCT)=$(CHECK_CASES)/ir_over.json,over its share)
	@for target in $(CHECK_TARGETS); do \
		case $$target in \
		check-scan-tile|check-slvt) absent="CHECK_TILE_NETLIST=$(CHECK_ABSENT).v" ;; \
		check-scan-top|check-flat-timing) absent="CHECK_TOP_NETLIST=$(CHECK_ABSENT).v" ;; \
		check-reset) absent="CHECK_SRAM_MODEL=$(CHECK_ABSENT).v" ;; \
		check-utilization) absent="CHECK_TILE_START_DEF=$(CHECK_ABSENT).def" ;; \
		check-clocks) absent="CHECK_TILE_STAGE=placed" ;; \
		check-latency) absent="CHECK_BENCH_LOGS=$(CHECK_ABSENT).log" ;; \
		check-outline) absent="CHECK_TOP_DEF=$(CHECK_ABSENT).def" ;; \
		check-ir) absent="CHECK_SIGNOFF=$(CHECK_ABSENT)" ;; \
		*) echo "$$target: no missing-input case"; exit 1 ;; \
		esac; \
		if $(MAKE) --no-print-directory $$target $$absent > $(CHECK_TESTS)/$$target.absent.log 2>&1; then \
			echo "$$target: passed with $$absent"; exit 1; fi; \
		grep -q -i "missing" $(CHECK_TESTS)/$$target.absent.log || { tail -n 5 $(CHECK_TESTS)/$$target.absent.log; \
			echo "$$target: failed with $$absent, but not on the missing input"; exit 1; }; \
		echo "$$target: fails with $$absent"; \
	done
