# ============================================================================
# window.mk: mass window ECO on the released top
# ============================================================================

WINDOW       = build/eco/window
WINDOW_SRC   = $(WINDOW)/src
WINDOW_TREES = rtl tb model tests/cases

# Applied in this order to a copy of the released sources
WINDOW_PATCHES = eco/window/rtl.patch eco/window/model.patch eco/window/tb.patch

# Run in the patched copy once the patches are applied
WINDOW_GENERATE = python3 model/make_cases.py > /dev/null

.PHONY: window-sources

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The copy is assembled beside the old one and synchronised by content, so
# that a file whose text is unchanged keeps its date.
window-sources:
	@rm -rf $(WINDOW)/src.new
	@mkdir -p $(WINDOW)/src.new
	@for tree in $(WINDOW_TREES); do \
	   mkdir -p $(WINDOW)/src.new/$$(dirname $$tree); \
	   cp -r $$tree $(WINDOW)/src.new/$$tree; \
	 done
	@for patch in $(WINDOW_PATCHES); do \
	   test -f $$patch || { echo "FAIL: window: no patch $$patch"; exit 1; }; \
	   patch -s -p1 -d $(WINDOW)/src.new --no-backup-if-mismatch < $$patch \
	     || { echo "FAIL: window: $$patch does not apply"; exit 1; }; \
	 done
	$(if $(strip $(WINDOW_GENERATE)),@cd $(WINDOW)/src.new && $(WINDOW_GENERATE))
	@mkdir -p $(WINDOW_SRC)
	@rsync -rc --delete $(WINDOW)/src.new/ $(WINDOW_SRC)/
	@rm -rf $(WINDOW)/src.new
	@echo "window: sources patched in $(WINDOW_SRC)"

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# The top's stage rules run in the window's folder with its settings, which
# name the released top's database. That database is not remade here: make
# top-handoff builds it.
WINDOW_MAKE = $(MAKE) --no-print-directory -f flow/common.mk -f flow/window_stages.mk \
              LEVEL=top SETTINGS=eco/window/config.mk BUILD_DIR=$(WINDOW) \
              HANDOFF=$(WINDOW)/handoff

.PHONY: window-synth window-cones window-place window-route

window-synth: window-sources
	@$(WINDOW_MAKE) synth

window-cones: window-synth
	@$(WINDOW_MAKE) cones

window-place: window-cones
	@$(WINDOW_MAKE) window-place

# The frozen table that sign-off reads is a committed copy of the one that
# the placement stage writes, and the two must agree.
window-route: window-place
	@$(WINDOW_MAKE) window-route window-fix
	@cmp -s $(WINDOW)/p0f_top-window.frozen.toml signoff/p0f_top-window.frozen.toml \
	  || { echo "FAIL: window: signoff/p0f_top-window.frozen.toml differs from the one that"; \
	       echo "      the ECO wrote, $(WINDOW)/p0f_top-window.frozen.toml"; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# Parasitics, the top's abstract and timing models, and the views gathered
# in build/eco/window/handoff
.PHONY: window-handoff window-final-report

window-handoff: window-route
	@$(WINDOW_MAKE) spef views handoff

window-final-report: window-route
	@$(WINDOW_MAKE) final-report

# ----------------------------------------------------------------------------
# Sign-off steps
# ----------------------------------------------------------------------------
# The window's sign-off run and the project's own checks on its database,
# each bad input as for the release
FINAL_window  = $(WINDOW)/7_window
WINDOW_STEPS  = window-report window-signoff window-scan window-scan-swap \
                window-four-state window-four-state-no-reset \
                $(addprefix window-flat-,$(FLAT_SESSIONS))

SIGNOFF_STEPS += $(WINDOW_STEPS)
signoff-checks: $(addprefix signoff-step-,$(WINDOW_STEPS))

signoff-step-window-report:
	@$(STEP) record window-report --lines '^(PASS|FAIL) ' -- \
	  bash -c '$(MAKE) --no-print-directory window-final-report && \
	           cat $(WINDOW)/reports/6_report.rpt $(WINDOW)/reports/6_report_shift.rpt'

signoff-step-window-signoff:
	@$(STEP) record window-signoff --verdict '^SIGNOFF ' --pass '^SIGNOFF PASS' -- \
	  signoff run signoff/p0f_top-window.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)

signoff-step-window-scan:
	@$(STEP) record window-scan --verdict '^(top: [0-9]+ chains|SCAN ERROR cannot run)' -- \
	  scripts/scan_shift_sim top --odb $(FINAL_window).odb \
	  --chains $(WINDOW)/scan_chains_window.txt --tile-odb $(FINAL_tile).odb \
	  --out $(SIGNOFF_OWN)/scan/window

signoff-step-window-scan-swap:
	@$(STEP) record window-scan-swap --verdict '(: the check |^SCAN ERROR cannot run)' -- \
	  scripts/scan_shift_sim top --odb $(FINAL_window).odb \
	  --chains $(WINDOW)/scan_chains_window.txt --tile-odb $(FINAL_tile).odb \
	  --edit tests/cases/scan_swap.txt --expect-fail --out $(SIGNOFF_OWN)/scan/window-swap

signoff-step-window-four-state:
	@$(STEP) record window-four-state --verdict '^FOUR STATE (PASS|FAIL)' -- \
	  scripts/four_state_sim --design eco/window/design.json \
	  --out $(SIGNOFF_OWN)/four_state/window

signoff-step-window-four-state-no-reset:
	@$(STEP) record window-four-state-no-reset --verdict '^four-state: the check ' -- \
	  scripts/four_state_sim --design eco/window/design.json \
	  --edit tests/cases/four_state_no_reset.txt --expect-fail \
	  --out $(SIGNOFF_OWN)/four_state/window_no_reset

signoff-step-window-flat-%:
	@$(STEP) record window-flat-$* --verdict '^(FLAT|CLOCKS) ' --pass '^FLAT PASS' -- \
	  env $(call FLAT_TIMING,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(FLAT)/window-$*) \
	  FLAT_TOP_NETLIST=$(FINAL_window).v FLAT_TOP_SPEF=$(FINAL_window).spef $(FLAT_STA)

# ----------------------------------------------------------------------------
# Figure
# ----------------------------------------------------------------------------
# doc/figures/window_cells.png: the feeder band of the ECO's database with
# only the cells that the ECO added. WINDOW_FIGURE_STAGE=7_1_window_place
# draws the placed database, with the cells of its list of changes.
WINDOW_FIGURE_STAGE ?= 7_window
WINDOW_FIGURE_CELLS  = $(if $(filter 7_window,$(WINDOW_FIGURE_STAGE)),7_window_cells.txt,7_1_window_changes.txt)

.PHONY: window-figure
window-figure:
	LAYOUT_ODB=$(WINDOW)/$(WINDOW_FIGURE_STAGE).odb LAYOUT_CHANGES=$(WINDOW)/$(WINDOW_FIGURE_CELLS) \
	LAYOUT_PNG=doc/figures/window_cells.png LAYOUT_RESOLUTION=0.15 LAYOUT_AREA="0 70 284 146" \
	FLOW_DIR=flow QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash scripts/draw_window.tcl
