# reference model and generated files
.PHONY: model-check
model-check:
	$(PYTHON) model/gen_tables.py --check
	$(PYTHON) model/gen_vectors.py --check
	$(PYTHON) model/test_model.py

# function sign-off of both levels: lock, design, bench, coverage and mutants
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
FUNCTION_JOBS ?= 14

.PHONY: tile-function top-function
tile-function:
	signoff run signoff/$(TILE).toml -j $(FUNCTION_JOBS) --only $(FUNCTION_CHECKS) --out $(BUILD)/ci/$(TILE)_function

top-function:
	signoff run signoff/attn_top.toml -j $(FUNCTION_JOBS) --only $(FUNCTION_CHECKS) --out $(BUILD)/ci/attn_top_function

# the order of CI: model, tile flow through placement with its checks, the tile's views for the top,
# the top through placement with its checks, then the function sign-off, which takes longest
CI_TARGETS := model-check \
	tile-place tile-check-floorplan test-check-floorplan test-flow-checks tile-equiv tile-early \
	tile-views top-place top-check-floorplan test-check-floorplan-top top-early \
	top-function tile-function

# hand-off views of both levels, then the whole sign-off: each level's run, then the project's own checks
# and those of the views
# SIGNOFF_ARGS passes --record or --release to both runs.
# The top's GDS takes in the tile's, so the tile's views are written before the top's start.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= $(FUNCTION_JOBS)

.PHONY: views signoff
.NOTPARALLEL: views
views: tile-views top-views

signoff: views
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	signoff run signoff/$(TILE).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(TILE) \
		2>&1 | tee $(BUILD)/signoff/$(TILE).log || status=1; \
	signoff run signoff/attn_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/attn_top \
		2>&1 | tee $(BUILD)/signoff/attn_top.log || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	exit $$status
