# the project's own checks and the view checks on the release 1.1 layout, beside release 1.0's results
ECO_CHECKS := $(BUILD)/checks_eco

# The checks of mk/checks.mk run in a make of their own with the top's inputs moved to the ECO build. The
# tile and the limits stay as they are. The reset check reads the patched top with release 1.0's tile files.
ECO_CHECK_RTL = $(sort $(filter %.sv %.v,$(TILE_RTL) $(addprefix $(ECO_SRC)/,$(filter-out $(TILE_RTL),$(TOP_RTL)))))
ECO_CHECK_SETTINGS = CHECKS=$(ECO_CHECKS) CHECK_TOP_STAGE=routed \
	CHECK_TOP_NETLIST=$(ECO_VIEWS)/$(TOP).v CHECK_TOP_DEF=$(ECO_FINAL).def \
	CHECK_TOP_PARASITICS='--top-spef SS=$(ECO_VIEWS)/$(TOP)_SS.spef --top-spef FF=$(ECO_VIEWS)/$(TOP)_FF.spef' \
	CHECK_TOP_CLOCK_SPEF=$(ECO_VIEWS)/$(TOP)_SS.spef CHECK_TOP_CONFIG=$(ECO) \
	CHECK_RTL='$(ECO_CHECK_RTL)' CHECK_RESET_STATUS=0010 CHECK_RESET_SIM='$(CHECK_PIN) $(CHECK_RESET_SIM)'

.PHONY: eco-checks eco-check-views test-eco-checks eco-check-tests
eco-checks:
	@echo "own checks of $(ECO): $(ECO_FINAL).def, $(ECO_VIEWS), $(ECO_SRC)/rtl, with $(TILE) of release 1.0"
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
		$(MAKE) --no-print-directory $$target $(ECO_CHECK_SETTINGS) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-checks failed:$$failed"; exit 1; fi; \
	echo "eco-checks: all $(words $(CHECK_TARGETS)) passed"

# view checks: the top's views, GDS and DEF from the ECO build, the tile's as released
ECO_VIEW_SETTINGS = VIEWS_CHECKS=$(ECO_CHECKS)/views VIEWS_TOP_LEF=$(ECO_VIEWS)/$(TOP).lef \
	VIEWS_TOP_NETLIST=$(ECO_VIEWS)/$(TOP).v VIEWS_TOP_MODEL_SS=$(ECO_VIEWS)/$(TOP)_SS.lib \
	VIEWS_TOP_MODEL_FF=$(ECO_VIEWS)/$(TOP)_FF.lib VIEWS_TOP_SPEF_SS=$(ECO_VIEWS)/$(TOP)_SS.spef \
	VIEWS_TOP_SPEF_FF=$(ECO_VIEWS)/$(TOP)_FF.spef VIEWS_TOP_GDS=$(ECO_GDS) VIEWS_TOP_DEF=$(ECO_FINAL).def \
	VIEWS_SDC='$(foreach mode,func shift,$(TILE_VIEWS)/$(TILE)_$(mode).sdc $(ECO_VIEWS)/$(TOP)_$(mode).sdc)'
ECO_VIEW_TARGETS := check-views-timing check-views-pins check-views-sdc check-views-gds

eco-check-views:
	@failed=""; \
	for target in $(ECO_VIEW_TARGETS); do \
		$(MAKE) --no-print-directory $$target $(ECO_VIEW_SETTINGS) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-check-views failed:$$failed"; exit 1; fi; \
	echo "eco-check-views: all $(words $(ECO_VIEW_TARGETS)) passed"

# The reset check fails on the patched RTL with the joint reset released early, with either release's
# STATUS expected of the other and with no expectation at all, the outline on a broken ECO layout, and
# every check once with one of the ECO's inputs taken away. The cases run in a make with the ECO settings,
# so that RESET_CHECK and the targets read the ECO.
test-eco-checks:
	@$(MAKE) --no-print-directory eco-check-tests $(ECO_CHECK_SETTINGS)

ECO_CHECK_ABSENT := $(CHECK_TESTS)/absent
RELEASE_RTL = $(sort $(filter %.sv %.v,$(TILE_RTL) $(TOP_RTL)))

eco-check-tests: $(CHECKS)/reset/cells.v
	@rm -rf $(CHECK_TESTS) && mkdir -p $(CHECK_TESTS)
	@$(call expect_fail,reset_joint_early,$(RESET_CHECK) \
		--order "joint_early=$$(cat $(CHECK_CASES)/reset_joint_early.plusargs)" \
		--work $(CHECK_TESTS)/reset_joint_early,unknown control output samples)
	@$(call expect_fail,reset_status_release_1_0,$(RESET_CHECK) --status 0000 \
		--work $(CHECK_TESTS)/reset_status_release_1_0,STATUS reads 0010 after both resets$(comma) 0000 expected)
	@$(call expect_fail,reset_rtl_release_1_0,$(RESET_CHECK) --rtl $(RELEASE_RTL) \
		--work $(CHECK_TESTS)/reset_rtl_release_1_0,STATUS reads 0000 after both resets$(comma) 0010 expected)
	@$(call expect_fail,reset_row_in_flight,$(RESET_CHECK) --patch $(CHECK_CASES)/reset_row_in_flight.patch \
		--work $(CHECK_TESTS)/reset_row_in_flight,unknown control output samples)
	@$(call expect_fail,reset_status_missing,$(PYTHON) checks/reset_check.py --rtl $(CHECK_RTL) \
		--models $(CHECKS)/reset/cells.v --testbench checks/reset_tb.sv --simulator "$(CHECK_RESET_SIM)" \
		--work $(CHECK_TESTS)/reset_status_missing,no expected STATUS)
	@$(call EDIT_COPY,outline_top_channel) $(CHECK_TOP_DEF) -o $(CHECK_TESTS)/outline_top_channel.def > /dev/null
	@$(call expect_fail,outline_top_channel,$(TARGETS_PY) outline --tile-def $(CHECK_TILE_DEF) \
		--top-def $(CHECK_TESTS)/outline_top_channel.def,channel east of tile r1 c0)
	@for target in $(CHECK_TARGETS); do \
		case $$target in \
		check-scan-tile) absent="CHECK_TILE_NETLIST=$(ECO_CHECK_ABSENT).v" ;; \
		check-scan-top|check-flat-timing|check-slvt) absent="CHECK_TOP_NETLIST=$(ECO_CHECK_ABSENT).v" ;; \
		check-reset) absent="CHECK_RTL=$(ECO_CHECK_ABSENT).sv" ;; \
		check-utilization|check-outline) absent="CHECK_TOP_DEF=$(ECO_CHECK_ABSENT).def" ;; \
		check-clocks) absent="CHECK_TOP_STAGE=placed" ;; \
		check-latency|check-ir) absent="CHECK_TOP_CONFIG=$(notdir $(ECO_CHECK_ABSENT))" ;; \
		*) echo "$$target: no missing-input case"; exit 1 ;; \
		esac; \
		if $(MAKE) --no-print-directory $$target $$absent > $(CHECK_TESTS)/$$target.absent.log 2>&1; then \
			echo "$$target: passed with $$absent"; exit 1; fi; \
		grep -q -i "missing" $(CHECK_TESTS)/$$target.absent.log || { tail -n 5 $(CHECK_TESTS)/$$target.absent.log; \
			echo "$$target: failed with $$absent, but not on the missing input"; exit 1; }; \
		echo "$$target: fails with $$absent"; \
	done
	@for setting in VIEWS_TOP_LEF VIEWS_TOP_SPEF_SS VIEWS_TOP_DEF VIEWS_SDC; do \
		case $$setting in \
		VIEWS_TOP_LEF) target=check-views-pins ;; \
		VIEWS_TOP_SPEF_SS) target=check-views-timing ;; \
		VIEWS_TOP_DEF) target=check-views-gds ;; \
		VIEWS_SDC) target=check-views-sdc ;; \
		esac; \
		if $(MAKE) --no-print-directory $$target $(ECO_VIEW_SETTINGS) VIEWS_CHECKS=$(CHECK_TESTS)/views \
			$$setting=$(ECO_CHECK_ABSENT) > $(CHECK_TESTS)/$$target.absent.log 2>&1; then \
			echo "$$target: passed with $$setting=$(ECO_CHECK_ABSENT)"; exit 1; fi; \
		grep -q -i "missing" $(CHECK_TESTS)/$$target.absent.log || { tail -n 5 $(CHECK_TESTS)/$$target.absent.log; \
			echo "$$target: failed without $$setting, but not on the missing input"; exit 1; }; \
		echo "$$target: fails with $$setting=$(ECO_CHECK_ABSENT)"; \
	done
