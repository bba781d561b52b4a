# ============================================================================
# Makefile: Irenax-P0F implementation
# ============================================================================

SHELL      := /bin/bash
STAGE_MAKE  = $(MAKE) --no-print-directory -f flow/common.mk

.PHONY: help ci-tile tile-check tile-check-negative tile-check-constraints \
        tile-check-constraints-negative clean-tile \
        ci-top ci-top-early top-check top-check-negative top-check-constraints \
        top-check-constraints-negative clean-top

# make alone builds the hand-off views of both levels in build/views/.
.DEFAULT_GOAL := views

.PHONY: views
views:
	@$(MAKE) --no-print-directory tile-handoff
	@$(MAKE) --no-print-directory top-handoff

help:
	@echo "Hand-off:"
	@echo "  make                       GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC"
	@echo "                             of both levels in build/views/"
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
	@echo "  make tile-views             the tile's abstract and timing models"
	@echo "  make ci-top                 top through placement with its checks"
	@echo "  make ci-top-early           signoff --early on the placed top"
	@echo "  make top-check              floorplan and scan targets of the top"
	@echo "  make top-check-negative     the check must reject trig_valid on the west edge"
	@echo "                              and an unmirrored lower tile"
	@echo "  make top-check-constraints  constraints, supplies and macros of the top"
	@echo "  make top-check-constraints-negative"
	@echo "                              the check must reject rst_n left free in shift"
	@echo "                              and two overlapping SRAMs"
	@echo "Sign-off:"
	@echo "  make signoff                every level rebuilt to GDS, signed off and checked"
	@echo "                              by the project's own scripts; SIGNOFF_RECORD=--record"
	@echo "                              writes the sign-off figures to runs/signoff.csv"
	@echo "  make flat-development       flat timing of the unrouted top, without its parasitics"
	@echo "  make top-figure             doc/figures/top_route.png from the top's final database"
	@echo "Records:"
	@echo "  make records RUN=rNN        the build's clone and column copy lists into runs/"

# ----------------------------------------------------------------------------
# Implementation stages
# ----------------------------------------------------------------------------
tile-%:
	@$(STAGE_MAKE) LEVEL=tile $*

# The top reads the tile's views, which follow the tile's latest database.
# TILE_VIEWS_DEP= leaves the tile as it stands, for top work while the tile
# is being rebuilt.
TILE_VIEWS_DEP ?= tile-views

top-%: $(TILE_VIEWS_DEP)
	@$(STAGE_MAKE) LEVEL=top $*

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
tile-check: tile-place
	@$(STAGE_MAKE) LEVEL=tile check-floorplan

tile-check-constraints: tile-place
	@$(STAGE_MAKE) LEVEL=tile check-constraints

# A check run on a bad input must fail, and with the expected FAIL line.
# $(1) check, $(2) command, $(3) log, $(4) expected line, $(5) the bad input
comma := ,
define expect_rejection
	@if $(strip $(2)) >> $(strip $(3)) 2>&1; then \
	   echo "FAIL: $(1) accepted $(strip $(5))"; exit 1; \
	 fi
	@grep -q '$(strip $(4))' $(strip $(3)) \
	  || { echo "FAIL: $(1) failed for another reason"; tail -20 $(strip $(3)); exit 1; }
	@echo "PASS: $(1) rejects $(strip $(5))"
endef

tile-check-negative: tile-place
	@mkdir -p build/tile/logs && rm -f build/tile/logs/check_negative.log
	$(call expect_rejection,check_floorplan,\
	  $(STAGE_MAKE) LEVEL=tile SETTINGS=tests/cases/tile_pin_north.mk check-floorplan,\
	  build/tile/logs/check_negative.log,^FAIL .*scan_en.*north,a port on the north edge)

tile-check-constraints-negative: tile-place
	@mkdir -p build/tile/logs && rm -f build/tile/logs/check_constraints_negative.log
	$(call expect_rejection,check_placed,\
	  $(STAGE_MAKE) LEVEL=tile SETTINGS=tests/cases/tile_unmatched_port.mk check-constraints,\
	  build/tile/logs/check_constraints_negative.log,^FAIL func: queries: .*bc_photons,\
	  a constraint that matches nothing)

ci-tile: tile-place tile-report tile-check-constraints tile-check-constraints-negative \
         tile-check tile-check-negative

# ----------------------------------------------------------------------------
# Top checks
# ----------------------------------------------------------------------------
top-check: top-place
	@$(STAGE_MAKE) LEVEL=top check-floorplan

top-check-constraints: top-place
	@$(STAGE_MAKE) LEVEL=top check-constraints

top-check-negative: top-place
	@mkdir -p build/top/logs build/top/negative && rm -f build/top/logs/check_negative.log
	$(call expect_rejection,check_floorplan,\
	  $(STAGE_MAKE) LEVEL=top SETTINGS=tests/cases/top_trig_west.mk check-floorplan,\
	  build/top/logs/check_negative.log,\
	  ^FAIL settings: pin sides: .*trig_valid is set on the west edge,trig_valid on the west edge)
	@GOOD_ODB=build/top/2_3_scan_swap.odb BAD_ODB=build/top/negative/2_3_tile_r0.odb \
	  openroad -exit -no_init -no_splash -threads 4 tests/cases/top_tile_r0.tcl \
	  > build/top/logs/check_negative_tile.log 2>&1
	$(call expect_rejection,check_floorplan,\
	  $(STAGE_MAKE) LEVEL=top CHECK_FLOORPLAN_ODB=build/top/negative/2_3_tile_r0.odb check-floorplan,\
	  build/top/logs/check_negative_tile.log,^FAIL floorplan: tiles: u_tile_5 is R0$(comma) not MX,\
	  a lower tile that is not mirrored)

top-check-constraints-negative: top-place
	@mkdir -p build/top/logs build/top/negative && rm -f build/top/logs/check_constraints_negative.log
	$(call expect_rejection,check_placed,\
	  $(STAGE_MAKE) LEVEL=top SETTINGS=tests/cases/top_shift_unconstrained.mk check-constraints,\
	  build/top/logs/check_constraints_negative.log,^FAIL shift: check_setup: .*u_reset_tree.entry_q,\
	  a shift SDC that leaves rst_n unconstrained)
	@GOOD_ODB=build/top/3_place.odb BAD_ODB=build/top/negative/3_place_sram_overlap.odb \
	  openroad -exit -no_init -no_splash -threads 4 tests/cases/top_sram_overlap.tcl \
	  > build/top/logs/check_constraints_negative_sram.log 2>&1
	$(call expect_rejection,check_placed,\
	  $(STAGE_MAKE) LEVEL=top CHECK_STAGE=negative/3_place_sram_overlap check-constraints,\
	  build/top/logs/check_constraints_negative_sram.log,\
	  ^FAIL placement: macros: u_front.u_geom_x.u_ram overlaps u_front.u_geom_y.u_ram,\
	  two overlapping SRAMs)

# Sign-off's early run on the placed top, timed with the tile's views.
ci-top-early: top-place
	signoff run signoff/p0f_top.toml --early build/top/3_place.odb \
	  --out build/signoff/top-placed-early -j 4

ci-top: top-place top-check-constraints top-check-constraints-negative top-check top-check-negative

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Both levels are rebuilt to their hand-off views, signed off by the signoff
# command, and checked by the project's own scripts, each of which is also
# run once on a bad input. Every step is recorded, so that one failing step
# leaves the others to run, and the summary fails the target.
SIGNOFF_OWN   = build/signoff-own
STEP          = scripts/signoff_step --folder $(SIGNOFF_OWN)
OWN_THREADS  ?= 4

# The final database of each level, with its netlist and parasitics
FINAL_tile    = build/tile/6_final
FINAL_top     = build/top/6_1_eco

SCAN_CASES    = tests/cases/scan_swap.txt tests/cases/scan_drop.txt
scan_case     = $(basename $(notdir $(1)))

FLAT_MODES    = func shift
FLAT_CORNERS  = ss tt ff
FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)-$(corner)))

SIGNOFF_STEPS = tile-report tile-report-negative top-report \
                signoff-tile signoff-top \
                scan-tile $(foreach case,$(SCAN_CASES),scan-tile-$(call scan_case,$(case))) \
                scan-top $(foreach case,$(SCAN_CASES),scan-top-$(call scan_case,$(case))) \
                four-state four-state-no-reset \
                rtl-proof rtl-proof-and-to-or \
                $(addprefix flat-,$(FLAT_SESSIONS)) flat-period-cut flat-no-spef \
                pair-latency pair-latency-skip-stage \
                top-utilization top-utilization-no-database \
                clock-slew

# The steps are not declared phony, since make finds no pattern rule for a
# phony target.
.PHONY: signoff signoff-build signoff-checks

signoff: signoff-build
	@rm -rf $(SIGNOFF_OWN)/steps
	-@$(MAKE) --no-print-directory signoff-checks
	@$(STEP) summary $(SIGNOFF_STEPS)

signoff-build:
	$(MAKE) --no-print-directory tile-finish tile-spef tile-views tile-handoff
	$(MAKE) --no-print-directory top-finish top-spef top-views top-handoff

# The checks on the databases as they stand. They run one at a time, in
# order, since several start make in the same build folder and the top's
# sign-off run reads the tile's verdict.
.NOTPARALLEL: signoff-checks
signoff-checks: $(addprefix signoff-step-,$(SIGNOFF_STEPS))

# Reports of the levels' own flows
signoff-step-tile-report:
	@$(STEP) record tile-report --lines '^(PASS|FAIL) ' --verdict '^utilization, cells' -- \
	  bash -c '$(MAKE) --no-print-directory tile-final-report && cat build/tile/reports/6_report.rpt'

signoff-step-tile-report-negative:
	@$(STEP) record tile-report-negative --verdict '^(PASS|FAIL):' -- \
	  $(MAKE) --no-print-directory tile-final-report-negative

# The top's report writes one file for each mode.
signoff-step-top-report:
	@$(STEP) record top-report --lines '^(PASS|FAIL) ' -- \
	  bash -c '$(MAKE) --no-print-directory top-final-report && \
	           cat build/top/reports/6_report.rpt build/top/reports/6_report_shift.rpt'

# Sign-off runs, whole and in their default folders. SIGNOFF_RECORD=--record
# writes their figures to runs/signoff.csv.
SIGNOFF_RECORD ?=

signoff-step-signoff-tile:
	@$(STEP) record signoff-tile --verdict '^SIGNOFF ' --pass '^SIGNOFF PASS' -- \
	  signoff run signoff/p0f_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)

signoff-step-signoff-top:
	@$(STEP) record signoff-top --verdict '^SIGNOFF ' --pass '^SIGNOFF PASS' -- \
	  signoff run signoff/p0f_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)

# Scan shift through every chain of the final databases
signoff-step-scan-tile:
	@$(STEP) record scan-tile --verdict '^(tile: [0-9]+ chains|SCAN ERROR cannot run)' -- \
	  scripts/scan_shift_sim tile --odb $(FINAL_tile).odb --out $(SIGNOFF_OWN)/scan/tile

signoff-step-scan-top:
	@$(STEP) record scan-top --verdict '^(top: [0-9]+ chains|SCAN ERROR cannot run)' -- \
	  scripts/scan_shift_sim top --odb $(FINAL_top).odb --tile-odb $(FINAL_tile).odb \
	  --out $(SIGNOFF_OWN)/scan/top

signoff-step-scan-%:
	@$(STEP) record scan-$* --verdict '(: the check |^SCAN ERROR cannot run)' -- \
	  scripts/scan_shift_sim $(firstword $(subst -, ,$*)) \
	  --odb $(FINAL_$(firstword $(subst -, ,$*))).odb --tile-odb $(FINAL_tile).odb \
	  --edit tests/cases/$(word 2,$(subst -, ,$*)).txt --expect-fail --out $(SIGNOFF_OWN)/scan/$*

# Control outputs after reset
signoff-step-four-state:
	@$(STEP) record four-state --verdict '^FOUR STATE (PASS|FAIL)' -- \
	  scripts/four_state_sim --out $(SIGNOFF_OWN)/four_state/good

signoff-step-four-state-no-reset:
	@$(STEP) record four-state-no-reset --verdict '^four-state: the check ' -- \
	  scripts/four_state_sim --edit tests/cases/four_state_no_reset.txt --expect-fail \
	  --out $(SIGNOFF_OWN)/four_state/no_reset

# The top's RTL proved against its synthesized netlist, which sign-off's
# equivalence check ties to the final one
signoff-step-rtl-proof:
	@$(STEP) record rtl-proof --verdict '^RTL PROOF (PASS|FAIL): ([0-9]|cannot run)' \
	  --pass '^RTL PROOF PASS' -- \
	  scripts/rtl_proof --threads $(OWN_THREADS) --jobs $(OWN_THREADS) \
	  --out $(SIGNOFF_OWN)/rtl_proof/good

signoff-step-rtl-proof-and-to-or:
	@$(STEP) record rtl-proof-and-to-or \
	  --verdict '^(RTL PROOF FAIL: .* unproved|rtl-proof: the check )' \
	  --pass 'failed as expected' -- \
	  scripts/rtl_proof --edit tests/cases/rtl_proof/and_to_or.txt --expect-fail \
	  --threads $(OWN_THREADS) --out $(SIGNOFF_OWN)/rtl_proof/and_to_or

# Flat timing of both levels, one session for each mode and corner, with
# the kit's Liberty for the flavours that the levels use and the SRAMs'
# typical views
FLAT          = $(SIGNOFF_OWN)/flat
KIT_LIBRARIES = $(MAKE) --no-print-directory -s -f scripts/kit_libraries.mk

# No endpoint is left unconstrained in either mode, and up to ten loaded nets
# without parasitics are let pass, each named in the log.
# $(1) mode, $(2) corner, $(3) report folder
FLAT_TIMING = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(3) \
  FLAT_LIBS="$$($(KIT_LIBRARIES) print-LIBS_$(2)) \
             $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_*.lib)" \
  FLAT_TOP_NETLIST=$(FINAL_top).v FLAT_TILE_NETLIST=$(FINAL_tile).v \
  FLAT_TOP_SPEF=$(FINAL_top).spef FLAT_TILE_SPEF=$(FINAL_tile).spef \
  FLAT_SDC=constraints/p0f_top.$(1).sdc \
  FLAT_UNANNOTATED_LIMIT=10 FLAT_UNCONSTRAINED_FUNC=0 FLAT_UNCONSTRAINED_SHIFT=0

FLAT_STA = sta -no_init -no_splash -exit scripts/flat_timing.tcl

signoff-step-flat-%:
	@$(STEP) record flat-$* --verdict '^(FLAT|CLOCKS) ' --pass '^FLAT PASS' -- \
	  env $(call FLAT_TIMING,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(FLAT)/$*) $(FLAT_STA)

# The functional SDC with the clk period cut, and a tile SPEF that is not there
signoff-step-flat-period-cut:
	@mkdir -p $(FLAT)
	@sed -f tests/cases/flat_timing/period_cut.sed constraints/p0f_top.func.sdc > $(FLAT)/period_cut.sdc
	@$(STEP) record flat-period-cut --expect-fail '^FAIL setup: ' -- bash -c \
	  '! cmp -s constraints/p0f_top.func.sdc $(FLAT)/period_cut.sdc && \
	   env $(call FLAT_TIMING,func,ss,$(FLAT)/period_cut) FLAT_SDC=$(FLAT)/period_cut.sdc $(FLAT_STA)'

signoff-step-flat-no-spef:
	@$(STEP) record flat-no-spef --expect-fail '^FAIL inputs: no file .*absent.spef' -- \
	  env $(call FLAT_TIMING,func,ss,$(FLAT)/no_spef) FLAT_TILE_SPEF=$(FLAT)/absent.spef $(FLAT_STA)

# Flat timing before the top is routed, for work on the top: its netlist is
# written from an earlier database and its nets have no parasitics. make
# signoff never runs this.
FLAT_DEVELOPMENT           = $(FLAT)/development
FLAT_DEVELOPMENT_ODB      ?= build/top/3_place.odb
FLAT_DEVELOPMENT_SESSIONS ?= func-ss

.PHONY: flat-development
flat-development:
	@mkdir -p $(FLAT_DEVELOPMENT)
	@echo "read_db $(FLAT_DEVELOPMENT_ODB)" > $(FLAT_DEVELOPMENT)/write_netlist.tcl
	@echo "write_verilog -remove_cells {$$($(KIT_LIBRARIES) print-TAP_CELL_NAME)}" \
	  "$(FLAT_DEVELOPMENT)/p0f_top.v" >> $(FLAT_DEVELOPMENT)/write_netlist.tcl
	openroad -exit -no_init -no_splash $(FLAT_DEVELOPMENT)/write_netlist.tcl \
	  > $(FLAT_DEVELOPMENT)/write_netlist.log 2>&1
	@for session in $(FLAT_DEVELOPMENT_SESSIONS); do \
	   mode=$${session%-*}; corner=$${session#*-}; \
	   env $(call FLAT_TIMING,$$mode,$$corner,$(FLAT_DEVELOPMENT)/$$session) FLAT_DEVELOPMENT=1 \
	     FLAT_TOP_NETLIST=$(FLAT_DEVELOPMENT)/p0f_top.v FLAT_TOP_SPEF= \
	     $(FLAT_STA) > $(FLAT_DEVELOPMENT)/$$session.log 2>&1; \
	   grep -E '^(FLAT|CLOCKS) ' $(FLAT_DEVELOPMENT)/$$session.log \
	     || echo "FLAT FAIL $$session: no verdict, see $(FLAT_DEVELOPMENT)/$$session.log"; \
	 done

# Pair latency of the routed tile
signoff-step-pair-latency:
	@$(STEP) record pair-latency --verdict '^PAIR LATENCY ' -- \
	  python3 scripts/pair_latency.py $(FINAL_tile).v

signoff-step-pair-latency-skip-stage:
	@$(STEP) record pair-latency-skip-stage --expect-fail '^PAIR LATENCY FAIL' -- \
	  python3 scripts/pair_latency.py tests/cases/pair_latency/skip_stage.v

# The top's utilization, which no report of its flow gives
TOP_UTILIZATION = $(STAGE_MAKE) LEVEL=top THREADS=$(OWN_THREADS) script SCRIPT=scripts/top_utilization.tcl

signoff-step-top-utilization:
	@$(STEP) record top-utilization --verdict '^(PASS|FAIL) ' -- \
	  env UTILIZATION_ODB=$(FINAL_top).odb $(TOP_UTILIZATION)

signoff-step-top-utilization-no-database:
	@$(STEP) record top-utilization-no-database --expect-fail '^FAIL database: no file' -- \
	  env UTILIZATION_ODB=$(SIGNOFF_OWN)/absent.odb $(TOP_UTILIZATION)

# Clock-pin slew is measured only where an SDC limits it.
signoff-step-clock-slew:
	@files=$$(grep -l 'set_max_transition' constraints/*.sdc); \
	 case $$? in \
	   0) $(STEP) write clock-slew FAIL "set_max_transition stands in $$files, and no script" \
	        "of the project measures clock-pin slew against it yet" ;; \
	   1) $(STEP) write clock-slew N/A "does not apply, because no SDC in constraints/ sets" \
	        "set_max_transition, so the project sets no clock slew limit of its own" ;; \
	   *) $(STEP) write clock-slew FAIL "cannot read constraints/*.sdc" ;; \
	 esac

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# doc/figures/top_route.png is drawn from the top's hand-off database.
.PHONY: top-figure
top-figure:
	LAYOUT_ODB=$(FINAL_top).odb \
	LAYOUT_PNG=doc/figures/top_route.png LAYOUT_RESOLUTION=0.35 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash scripts/draw_layout.tcl

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
# The copy lists that the clone and broadcast stages write, kept in runs/
# under the name of the run that built them: make records RUN=r13
RECORD_COPIES = tile/reports/clones.csv:tile_clones top/reports/clones.csv:top_clones \
                top/reports/4_1_broadcast.csv:top_broadcast_copies

.PHONY: records
records:
	@test -n "$(RUN)" || { echo "FAIL: records: RUN=rNN must name the run"; exit 1; }
	@for entry in $(RECORD_COPIES); do \
	   source=build/$${entry%%:*}; target=runs/$(RUN)_$${entry##*:}.csv; \
	   test -s $$source || { echo "FAIL: records: no file $$source"; exit 1; }; \
	   { echo "# Run $(RUN), copied from the build by make records"; \
	     cat $$source; } > $$target; \
	   echo "$$target: $$(grep -vc '^#' $$source) lines with the column names"; \
	 done

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------
clean-tile:
	rm -rf build/tile

clean-top:
	rm -rf build/top build/tile/views

include flow/ci.mk
