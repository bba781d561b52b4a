# ============================================================================
# Makefile: Irenax-P0F implementation
# ============================================================================

SHELL      := /bin/bash
STAGE_MAKE  = $(MAKE) --no-print-directory -f flow/common.mk

.PHONY: help ci-tile tile-check tile-check-negative tile-check-constraints \
        tile-check-constraints-negative clean-tile

help:
	@echo "Stages, per level (tile, top):"
	@echo "  make LEVEL-synth LEVEL-floorplan LEVEL-pdn LEVEL-scan-swap"
	@echo "  make LEVEL-global-place LEVEL-scan-stitch LEVEL-place LEVEL-report LEVEL-times"
	@echo "Checks:"
	@echo "  make ci-tile                tile through placement with its checks"
	@echo "  make tile-check             floorplan and scan targets"
	@echo "  make tile-check-negative    the check must reject a port on the wrong edge"
	@echo "  make tile-check-constraints constraints, supplies and macros"
	@echo "  make tile-check-constraints-negative"
	@echo "                              the check must reject a query that matches nothing"
	@echo "  make tile-script SCRIPT=x   any Tcl script in the stage environment"

# ----------------------------------------------------------------------------
# Implementation stages
# ----------------------------------------------------------------------------
tile-%:
	@$(STAGE_MAKE) LEVEL=tile $*

top-%:
	@$(STAGE_MAKE) LEVEL=top $*

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
tile-check: tile-place
	@$(STAGE_MAKE) LEVEL=tile check-floorplan

tile-check-constraints: tile-place
	@$(STAGE_MAKE) LEVEL=tile check-constraints

tile-check-negative: tile-place
	@mkdir -p build/tile/logs
	@if $(STAGE_MAKE) LEVEL=tile SETTINGS=tests/cases/tile_pin_north.mk check-floorplan \
	     > build/tile/logs/check_negative.log 2>&1; then \
	   echo "FAIL: check_floorplan accepted a port on the north edge"; exit 1; \
	 fi
	@grep -q '^FAIL .*scan_en.*north' build/tile/logs/check_negative.log \
	  || { echo "FAIL: check_floorplan failed for another reason"; \
	       tail -20 build/tile/logs/check_negative.log; exit 1; }
	@echo "PASS: check_floorplan rejects a port on the north edge"

tile-check-constraints-negative: tile-place
	@mkdir -p build/tile/logs
	@if $(STAGE_MAKE) LEVEL=tile SETTINGS=tests/cases/tile_unmatched_port.mk check-constraints \
	     > build/tile/logs/check_constraints_negative.log 2>&1; then \
	   echo "FAIL: check_placed accepted a constraint that matches nothing"; exit 1; \
	 fi
	@grep -q '^FAIL func: queries: .*bc_photons' build/tile/logs/check_constraints_negative.log \
	  || { echo "FAIL: check_placed failed for another reason"; \
	       tail -20 build/tile/logs/check_constraints_negative.log; exit 1; }
	@echo "PASS: check_placed rejects a constraint that matches nothing"

ci-tile: tile-place tile-report tile-check-constraints tile-check-constraints-negative \
         tile-check tile-check-negative

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------
clean-tile:
	rm -rf build/tile
