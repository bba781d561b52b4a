# ============================================================================
# ci.mk: landing checks
# ============================================================================

SIGNOFF_CORES ?= 8

.PHONY: model-test ci-top-function ci-tile-function ci-tile-early \
        ci-pair-latency ci-scan-shift ci-top-scan-shift ci-top-scan-shift-good \
        ci-top-scan-shift-swap ci-four-state

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
model-test:
	python3 -m unittest discover -s model -v

# ----------------------------------------------------------------------------
# Function: lock, design, bench, coverage and mutants on the RTL
# ----------------------------------------------------------------------------
ci-top-function:
	signoff run signoff/p0f_top.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci-top-function -j $(SIGNOFF_CORES)

ci-tile-function:
	signoff run signoff/p0f_tile.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci-tile-function -j $(SIGNOFF_CORES)

# ----------------------------------------------------------------------------
# Early constraint and tap checks
# ----------------------------------------------------------------------------
ci-tile-early: tile-place
	signoff run signoff/p0f_tile.toml --early build/tile/3_place.odb \
	  --out build/signoff/ci-tile-early -j $(SIGNOFF_CORES)

# ----------------------------------------------------------------------------
# Own checks, each also shown to reject a bad input
# ----------------------------------------------------------------------------
ci-pair-latency: tile-synth
	python3 scripts/pair_latency.py build/tile/1_synth.v
	! python3 scripts/pair_latency.py tests/cases/pair_latency/skip_stage.v

ci-scan-shift: tile-place
	scripts/scan_shift_sim tile
	scripts/scan_shift_sim tile --edit tests/cases/scan_swap.txt --expect-fail
	scripts/scan_shift_sim tile --edit tests/cases/scan_drop.txt --expect-fail

# The top's own chains and the tiles' chains through the placed top. The bad
# input has a work folder of its own, so that make -j can run both at once.
ci-top-scan-shift: ci-top-scan-shift-good ci-top-scan-shift-swap

ci-top-scan-shift-good: top-place
	scripts/scan_shift_sim top

ci-top-scan-shift-swap: top-place
	scripts/scan_shift_sim top --edit tests/cases/scan_swap.txt --expect-fail \
	  --out build/scan_shift/top_scan_swap

ci-four-state:
	scripts/four_state_sim
	scripts/four_state_sim --edit tests/cases/four_state_no_reset.txt --expect-fail
