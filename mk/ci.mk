# reference model and generated files
.PHONY: model-check
model-check:
	$(PYTHON) model/gen_tables.py --check
	$(PYTHON) model/gen_vectors.py --check
	$(PYTHON) model/test_model.py

# function sign-off of both levels: lock, design and bench, and mutants once the bench passes
FUNCTION_CHECKS ?= lock,design,bench

.PHONY: tile-function top-function
tile-function:
	$(PIN) signoff run signoff/$(TILE).toml --only $(FUNCTION_CHECKS) --out $(BUILD)/ci/$(TILE)_function

top-function:
	$(PIN) signoff run signoff/attn_top.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/ci/attn_top_function

CI_TARGETS := model-check top-function tile-function $(CI_TARGETS)
