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

# hand-off views of both levels, then the whole sign-off: each level's run of release 1.0, the release
# 1.1 ECO of the top and its run, and the project's own checks and view checks of both releases
# SIGNOFF_ARGS passes --record or --release to every run.
# The top's GDS takes in the tile's, so the tile's views are written before the top's start. Release
# 1.0's checks run beside the ECO's sign-off, on their own cores, since neither reads the other's results.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= $(FUNCTION_JOBS)
SIGNOFF_ECO_JOBS ?= 10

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
	$(MAKE) --no-print-directory eco || status=1; \
	( failed=0; $(MAKE) --no-print-directory checks || failed=1; \
		$(MAKE) --no-print-directory check-views || failed=1; exit $$failed ) \
		> $(BUILD)/signoff/checks.log 2>&1 & checks=$$!; \
	signoff run signoff/$(ECO).toml -j $(SIGNOFF_ECO_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(ECO) \
		2>&1 | tee $(BUILD)/signoff/$(ECO).log || status=1; \
	wait $$checks || status=1; \
	cat $(BUILD)/signoff/checks.log; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory eco-check-views || status=1; \
	exit $$status
