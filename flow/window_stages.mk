# ============================================================================
# window_stages.mk: stages of the mass window ECO
# ============================================================================
# Read after common.mk, with the window's settings and build folder.

RELEASED = $(PROJECT_ROOT)/build/top

cones_files = $(BUILD_DIR)/1_synth.v $(RELEASED)/1_synth.v $(RELEASED)/1_synth_named.v \
              $(RELEASED)/6_1_eco.v \
              scripts/window_cones.py
cones_vars  = DESIGN_NAME

window_place_files = $(WINDOW_START) $(WINDOW_START_SPEF) $(WINDOW_CHAINS) $(BUILD_DIR)/cones.json \
                     $(COMMON_TCL) \
                     $(FLOW_DIR)/window_common.tcl $(FLOW_DIR)/window_place.tcl $(SDC_FILE) \
                     $(BLOCK_LIB_FILES)
window_place_vars  = $(BACKEND_VARS) CLONE_FANOUT CLOCK_PORT WINDOW_CHAIN_INPUTS SCAN_MAX_LENGTH \
                     LAYER_ADJUSTMENTS ROUTE_ITERATIONS WINDOW_BIN WINDOW_BIN_DENSITY WINDOW_BIN_PINS \
                     WINDOW_BIN_REACH \
                     SLEW_MARGIN ECO_HOLD_MARGIN WINDOW_FROZEN_START \
                     WINDOW_FROZEN_KEEP WINDOW_FROZEN_FILL WINDOW_FROZEN_REASON

window_route_files = $(BUILD_DIR)/7_1_window_place.odb $(BUILD_DIR)/7_1_window_changes.txt \
                     $(COMMON_TCL) $(FLOW_DIR)/window_common.tcl $(FLOW_DIR)/window_route.tcl \
                     $(SDC_FILE) $(BLOCK_LIB_FILES)
window_route_vars  = $(BACKEND_VARS) ECO_ROUTE_THREADS WINDOW_ROUTE_PASSES WINDOW_ROUTE_RETRIES RCX_RULES

window_fix_files = $(BUILD_DIR)/7_2_window_route.odb $(BUILD_DIR)/7_1_window_changes.txt \
                   $(COMMON_TCL) $(FLOW_DIR)/window_common.tcl $(FLOW_DIR)/window_fix.tcl \
                   $(SDC_FILE) $(BLOCK_LIB_FILES) $(KLAYOUT_TECH_FILE) $(ADDITIONAL_GDS)
window_fix_vars  = $(BACKEND_VARS) CLONE_FANOUT ECO_HOLD_MARGIN ECO_ROUTE_THREADS WINDOW_ROUTE_PASSES \
                   WINDOW_ROUTE_RETRIES \
                   LAYER_ADJUSTMENTS ROUTE_ITERATIONS FILL_MASTERS \
                   GDS_FILES RCX_RULES

$(STAMPS)/cones.sha:        $(BUILD_DIR)/1_synth.v
$(STAMPS)/window_place.sha: $(BUILD_DIR)/cones.json
$(STAMPS)/window_route.sha: $(BUILD_DIR)/7_1_window_place.odb
$(STAMPS)/window_fix.sha:   $(BUILD_DIR)/7_2_window_route.odb

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
$(BUILD_DIR)/cones.json $(BUILD_DIR)/1_synth_named.v &: $(STAMPS)/cones.sha
	/usr/bin/time -f '%e' -o $(LOGS)/7_0_cones.time \
	  python3 scripts/window_cones.py --top $(DESIGN_NAME) \
	  --released $(RELEASED)/1_synth.v --released-named $(RELEASED)/1_synth_named.v \
	  --patched $(BUILD_DIR)/1_synth.v --released-final $(RELEASED)/6_1_eco.v \
	  --libraries "$(WC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)" \
	  --cones $(BUILD_DIR)/cones.json --named $(BUILD_DIR)/1_synth_named.v \
	  --report $(REPORTS)/7_0_cones.rpt > $(LOGS)/7_0_cones.log 2>&1 \
	  || { tail -30 $(LOGS)/7_0_cones.log; exit 1; }

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
$(BUILD_DIR)/7_1_window_place.odb $(BUILD_DIR)/7_1_window_changes.txt &: $(STAMPS)/window_place.sha
	$(call OPENROAD,window_place,7_1_window_place)

# ----------------------------------------------------------------------------
# Route, last repair, fill and GDS
# ----------------------------------------------------------------------------
# A stage that routes runs again, in a fresh process, while the router
# stops on a pin without an access point (status 3); each run adds that
# pin's net to the nets routed again (see route_nets in window_common.tcl).
# $(1) script, $(2) log and time name, $(3) file of those nets
OPENROAD_RUN = /usr/bin/time -f '%e' -o $(LOGS)/$(2).time \
               openroad -exit -no_init -no_splash -threads $(THREADS) \
               $(FLOW_DIR)/$(1).tcl > $(LOGS)/$(2).log 2>&1
ROUTE_STAGE = rm -f $(3); \
  for attempt in $$(seq 0 $(WINDOW_ROUTE_RETRIES)); do \
    $(call OPENROAD_RUN,$(1),$(2)); status=$$?; \
    cp $(LOGS)/$(2).log $(LOGS)/$(2).attempt$$attempt.log; \
    [ $$status -eq 3 ] || break; \
  done; \
  [ $$status -eq 0 ] || { tail -30 $(LOGS)/$(2).log; exit 1; }

$(BUILD_DIR)/7_2_window_route.odb: $(STAMPS)/window_route.sha
	$(call ROUTE_STAGE,window_route,7_2_window_route,$(BUILD_DIR)/7_2_window_access.txt)

WINDOW_FILES = $(foreach suffix,odb def v gds,$(BUILD_DIR)/7_window.$(suffix))

$(WINDOW_FILES) &: $(STAMPS)/window_fix.sha
	$(call ROUTE_STAGE,window_fix,7_3_window_fix,$(BUILD_DIR)/7_3_window_access.txt)
	$(call STREAM,7_window)

.PHONY: cones window-place window-route window-fix
cones:        $(BUILD_DIR)/cones.json
window-place: $(BUILD_DIR)/7_1_window_place.odb
window-route: $(BUILD_DIR)/7_2_window_route.odb
window-fix:   $(WINDOW_FILES)
