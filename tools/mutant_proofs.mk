# sequential proofs of the surviving mutants, by Yosys and ABC
MUTANT_PROOFS := $(BUILD)/mutant_proofs
MUTANT_CASES := tests/cases/mutants
MUTANT_CPUS ?= 8
MUTANT_PIN := taskset -c $(MUTANT_CPUS)
MUTANT_PDR_S ?= 1200
MUTANT_BMC_FRAMES ?= 60
MUTANT_GATE_LIB = $(filter %SEQ_RVT_SS_nldm_220123.lib,$(LIBERTY_SS))
MUTANT_RUN = $(MUTANT_PIN) tools/mutant_proofs/run_case.sh

# $(call mutant_case,NAME,TOP,RESET_CYCLES,PATCH,EXPECT,DATA,FILES)
mutant_case = $(MUTANT_RUN) $(MUTANT_PROOFS)/$(1) $(2) $(3) $(MUTANT_CASES)/$(4) $(MUTANT_GATE_LIB) \
	$(MUTANT_PDR_S) $(MUTANT_BMC_FRAMES) $(5) '$(6)' $(7) || failed="$$failed $(1)";

# data registers behind the snapshot load, held once in the miter with a flag for the mutant's copy
MUTANT_TILE = u_tile_r2_c2
MUTANT_TOP_DATA = $(MUTANT_TILE).held_*,$(MUTANT_TILE).u_reciprocal.*_q,$(MUTANT_TILE).reciprocal,$(MUTANT_TILE).exponent_base,$(MUTANT_TILE).u_normalizer.*_q,res_data

MUTANT_TILE_FILES = $(MUTANT_CASES)/tile_check.sv $(TILE_RTL)
MUTANT_TOP_FILES = $(MUTANT_CASES)/top_tile_check.sv rtl/sync_2ff.sv rtl/attn_front_end.sv $(TILE_RTL)

.PHONY: mutant-proofs
mutant-proofs:
	@failed=""; \
	$(call mutant_case,normalizer_select_valid,tile_check,8,normalizer_select_valid.patch,proved,-,$(MUTANT_TILE_FILES)) \
	$(call mutant_case,normalizer_select_valid_reset_1,tile_check,1,normalizer_select_valid.patch,counterexample,-,$(MUTANT_TILE_FILES)) \
	$(call mutant_case,tile_last_valid,top_tile_check,8,tile_last_valid.patch,proved,$(MUTANT_TOP_DATA),$(MUTANT_TOP_FILES)) \
	$(call mutant_case,tile_last_valid_reset_1,top_tile_check,1,tile_last_valid.patch,counterexample,$(MUTANT_TOP_DATA),$(MUTANT_TOP_FILES)) \
	$(call mutant_case,snapshot_early_load,top_tile_check,8,snapshot_early_load.patch,counterexample,$(MUTANT_TOP_DATA),$(MUTANT_TOP_FILES)) \
	if [ -n "$$failed" ]; then echo "mutant proofs failed:$$failed"; exit 1; fi; \
	echo "mutant proofs: every case as expected"
