# ============================================================================
# backend.mk: clock tree, routing, finish, ECO and hand-off rules
# ============================================================================

# ----------------------------------------------------------------------------
# Stage scripts
# ----------------------------------------------------------------------------
CLONE_SCRIPT        ?= clone
CTS_SCRIPT          ?= cts
SHIFT_HOLD_SCRIPT   ?= shift_hold
GLOBAL_ROUTE_SCRIPT ?= global_route
ROUTE_SCRIPT        ?= route
FINISH_SCRIPT       ?= finish
ECO_SCRIPT          ?= eco
FINAL_REPORT_SCRIPT ?= final_report
SPEF_SCRIPT         ?= tile_spef

# A level may add a script of its own after the cloning and scripts after
# the finish, in order, each of which reads and writes its stage's database,
# and sessions of its final report in further modes, each run with
# REPORT_MODE set.
CLONE_EXTRA_SCRIPT  ?=
FINISH_EXTRA_SCRIPT ?=
FINAL_REPORT_MODES  ?=

# The database that the report, the parasitics and the views are taken from
FINAL_STAGE ?= 6_final
export FINAL_STAGE

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
BACKEND_VARS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER ROUTING_ADJUSTMENT \
               SCAN_ENABLE_PORT ASAP7_USE_VT DONT_USE_CELLS

clone_files = $(BUILD_DIR)/3_place.odb $(COMMON_TCL) $(FLOW_DIR)/$(CLONE_SCRIPT).tcl \
              $(SDC_FILE) $(BLOCK_LIB_FILES)
clone_vars  = $(BACKEND_VARS) CLONE_FANOUT CLONE_MAX_COPIES CLONE_INVERTER SLEW_MARGIN
clone_files += $(if $(CLONE_EXTRA_SCRIPT),$(FLOW_DIR)/$(CLONE_EXTRA_SCRIPT).tcl)

cts_files = $(BUILD_DIR)/4_1_clone.odb $(COMMON_TCL) $(FLOW_DIR)/$(CTS_SCRIPT).tcl \
            $(SDC_FILE) $(BLOCK_LIB_FILES)
cts_vars  = $(BACKEND_VARS) CLONE_FANOUT CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE \
            CTS_CLUSTER_DIAMETER CLOCK_WIRE_LAYER SETUP_MARGIN HOLD_MARGIN SLEW_MARGIN
cts_vars += $(LEVEL_CTS_VARS)

shift_hold_files = $(BUILD_DIR)/4_2_cts.odb $(COMMON_TCL) $(FLOW_DIR)/$(SHIFT_HOLD_SCRIPT).tcl \
                   $(SDC_FILE) $(SDC_SHIFT_FILE) $(BLOCK_LIB_FILES)
shift_hold_vars  = $(BACKEND_VARS) CLOCK_WIRE_LAYER HOLD_MARGIN

global_route_files = $(BUILD_DIR)/4_3_shift_hold.odb $(COMMON_TCL) \
                     $(FLOW_DIR)/$(GLOBAL_ROUTE_SCRIPT).tcl $(SDC_FILE) $(BLOCK_LIB_FILES)
global_route_vars  = $(BACKEND_VARS) CLONE_FANOUT LAYER_ADJUSTMENTS ROUTE_ITERATIONS \
                     SETUP_MARGIN HOLD_MARGIN SLEW_MARGIN
global_route_vars += $(LEVEL_CLOCK_MEND_VARS)

route_files = $(BUILD_DIR)/5_1_grt.odb $(COMMON_TCL) $(FLOW_DIR)/$(ROUTE_SCRIPT).tcl
route_vars  = $(BACKEND_VARS) ROUTE_THREADS

finish_files = $(BUILD_DIR)/5_2_route.odb $(COMMON_TCL) $(FLOW_DIR)/$(FINISH_SCRIPT).tcl \
               $(KLAYOUT_TECH_FILE)
finish_vars  = FILL_MASTERS GDS_FILES
finish_files += $(ADDITIONAL_GDS) $(foreach script,$(FINISH_EXTRA_SCRIPT),$(FLOW_DIR)/$(script).tcl)

eco_files = $(BUILD_DIR)/6_final.odb $(COMMON_TCL) $(FLOW_DIR)/$(ECO_SCRIPT).tcl \
            $(SDC_FILE) $(BLOCK_LIB_FILES) $(KLAYOUT_TECH_FILE)
eco_vars  = $(BACKEND_VARS) CLONE_FANOUT HOLD_MARGIN SLEW_MARGIN ROUTE_THREADS FILL_MASTERS \
            GDS_FILES RCX_RULES ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_ROUTE_THREADS SCAN_IN_PORT
eco_vars += $(LEVEL_CLOCK_MEND_VARS)

final_report_files = $(BUILD_DIR)/$(FINAL_STAGE).odb $(COMMON_TCL) \
                     $(FLOW_DIR)/$(FINAL_REPORT_SCRIPT).tcl $(SDC_FILE)
final_report_vars  = FINAL_STAGE CLONE_FANOUT STAGE_SPREAD_LIMIT SLVT_SHARE_LIMIT RCX_RULES

spef_files = $(BUILD_DIR)/$(FINAL_STAGE).odb $(COMMON_TCL) $(FLOW_DIR)/$(SPEF_SCRIPT).tcl
spef_vars  = FINAL_STAGE RCX_RULES

$(STAMPS)/clone.sha:        $(BUILD_DIR)/3_place.odb
$(STAMPS)/cts.sha:          $(BUILD_DIR)/4_1_clone.odb
$(STAMPS)/shift_hold.sha:   $(BUILD_DIR)/4_2_cts.odb
$(STAMPS)/global_route.sha: $(BUILD_DIR)/4_3_shift_hold.odb
$(STAMPS)/route.sha:        $(BUILD_DIR)/5_1_grt.odb
$(STAMPS)/finish.sha:       $(BUILD_DIR)/5_2_route.odb
$(STAMPS)/eco.sha:          $(BUILD_DIR)/6_final.odb
$(STAMPS)/final_report.sha: $(BUILD_DIR)/$(FINAL_STAGE).odb
$(STAMPS)/spef.sha:         $(BUILD_DIR)/$(FINAL_STAGE).odb

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------
$(BUILD_DIR)/4_1_clone.odb: $(STAMPS)/clone.sha
	$(call OPENROAD,$(CLONE_SCRIPT),4_1_clone)
	$(if $(CLONE_EXTRA_SCRIPT),$(call OPENROAD,$(CLONE_EXTRA_SCRIPT),4_1_$(CLONE_EXTRA_SCRIPT)))

$(BUILD_DIR)/4_2_cts.odb: $(STAMPS)/cts.sha
	$(call OPENROAD,$(CTS_SCRIPT),4_2_cts)

$(BUILD_DIR)/4_3_shift_hold.odb: $(STAMPS)/shift_hold.sha
	$(call OPENROAD,$(SHIFT_HOLD_SCRIPT),4_3_shift_hold)

$(BUILD_DIR)/5_1_grt.odb: $(STAMPS)/global_route.sha
	$(call OPENROAD,$(GLOBAL_ROUTE_SCRIPT),5_1_global_route)

$(BUILD_DIR)/5_2_route.odb: $(STAMPS)/route.sha
	$(call OPENROAD,$(ROUTE_SCRIPT),5_2_route)

# ----------------------------------------------------------------------------
# Finish and GDS
# ----------------------------------------------------------------------------
# KLayout reads the LEF paths of its technology file from the DEF's folder,
# so the file is written there for each stream. Without it the GDS loses its
# vias with only a warning.
LYT_FILE = $(BUILD_DIR)/klayout.lyt

# $(1) stage name
define STREAM
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(KLAYOUT_TECH_FILE) --output $(LYT_FILE) \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --reference-dir $(BUILD_DIR)
	/usr/bin/time -f '%e' -o $(LOGS)/$(1)_gds.time \
	  klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(BUILD_DIR)/$(1).def \
	  -rd in_files="$(GDS_FILES)" \
	  -rd seal_file="" \
	  -rd out_file=$(BUILD_DIR)/$(1).gds \
	  -rd tech_file=$(LYT_FILE) \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/$(1)_gds.log 2>&1 \
	  || { tail -30 $(LOGS)/$(1)_gds.log; exit 1; }
	! grep -E '^\[ERROR\]|ERROR:|Warning.*(LEF|via)' $(LOGS)/$(1)_gds.log
endef

FINAL_FILES = $(foreach suffix,odb def v gds,$(BUILD_DIR)/6_final.$(suffix))
ECO_FILES   = $(foreach suffix,odb def v gds,$(BUILD_DIR)/6_1_eco.$(suffix))

$(FINAL_FILES) &: $(STAMPS)/finish.sha
	$(call OPENROAD,$(FINISH_SCRIPT),6_1_finish)
	$(foreach script,$(FINISH_EXTRA_SCRIPT),$(call OPENROAD,$(script),6_1_$(script));)
	$(call STREAM,6_final)

$(ECO_FILES) &: $(STAMPS)/eco.sha
	$(call OPENROAD,$(ECO_SCRIPT),6_2_eco)
	$(call STREAM,6_1_eco)

# ----------------------------------------------------------------------------
# Final report and parasitics
# ----------------------------------------------------------------------------
# Each mode's session runs even if another fails, and the rule fails after
# the last of them.
$(REPORTS)/6_report.rpt: $(STAMPS)/final_report.sha
	@failed=0; \
	 for mode in main $(FINAL_REPORT_MODES); do \
	   if [ $$mode = main ]; then log=6_3_report; report_mode=; \
	   else log=6_3_report_$$mode; report_mode=$$mode; fi; \
	   echo "final report: $$log"; \
	   env -u REPORT_MODE $${report_mode:+REPORT_MODE=$$report_mode} \
	     /usr/bin/time -f '%e' -o $(LOGS)/$$log.time \
	     openroad -exit -no_init -no_splash -threads $(THREADS) \
	     $(FLOW_DIR)/$(FINAL_REPORT_SCRIPT).tcl > $(LOGS)/$$log.log 2>&1 \
	     || { tail -30 $(LOGS)/$$log.log; failed=1; }; \
	 done; \
	 exit $$failed

# The report must reject a register fanout limit that the layout misses.
final-report-negative: $(BUILD_DIR)/$(FINAL_STAGE).odb
	@if REPORT_NAME=6_report_negative CLONE_FANOUT=4 \
	     openroad -exit -no_init -no_splash -threads $(THREADS) \
	     $(FLOW_DIR)/$(FINAL_REPORT_SCRIPT).tcl > $(LOGS)/6_3_report_negative.log 2>&1; then \
	   echo "FAIL: the final report accepted a fanout limit of 4"; exit 1; \
	 fi
	@grep -q '^FAIL register fanout: over 4 loads' $(LOGS)/6_3_report_negative.log \
	  || { echo "FAIL: the final report failed for another reason"; \
	       tail -20 $(LOGS)/6_3_report_negative.log; exit 1; }
	@echo "PASS: the final report rejects a fanout limit of 4"

$(BUILD_DIR)/$(FINAL_STAGE).spef: $(STAMPS)/spef.sha
	$(call OPENROAD,$(SPEF_SCRIPT),6_4_spef)

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# The views of the final database, gathered under the names that the top's
# integration reads. Every corner shares the kit's one set of extraction
# rules, so the three parasitics files hold the same values.
HANDOFF       = build/views
HANDOFF_FILES = $(foreach suffix,.gds .lef _ss.lib _tt.lib _ff.lib .v _ss.spef _tt.spef _ff.spef \
                  .func.sdc .shift.sdc,$(HANDOFF)/$(DESIGN_NAME)$(suffix))

$(HANDOFF)/$(DESIGN_NAME).gds:       $(BUILD_DIR)/$(FINAL_STAGE).gds
$(HANDOFF)/$(DESIGN_NAME).v:         $(BUILD_DIR)/$(FINAL_STAGE).v
$(HANDOFF)/$(DESIGN_NAME).lef:       $(VIEWS)/$(DESIGN_NAME).lef
$(HANDOFF)/$(DESIGN_NAME)_ss.lib:    $(VIEWS)/$(DESIGN_NAME)_ss.lib
$(HANDOFF)/$(DESIGN_NAME)_tt.lib:    $(VIEWS)/$(DESIGN_NAME)_tt.lib
$(HANDOFF)/$(DESIGN_NAME)_ff.lib:    $(VIEWS)/$(DESIGN_NAME)_ff.lib
$(HANDOFF)/$(DESIGN_NAME)_ss.spef:   $(BUILD_DIR)/$(FINAL_STAGE).spef
$(HANDOFF)/$(DESIGN_NAME)_tt.spef:   $(BUILD_DIR)/$(FINAL_STAGE).spef
$(HANDOFF)/$(DESIGN_NAME)_ff.spef:   $(BUILD_DIR)/$(FINAL_STAGE).spef
$(HANDOFF)/$(DESIGN_NAME).func.sdc:  $(SDC_FILE)
$(HANDOFF)/$(DESIGN_NAME).shift.sdc: $(SDC_SHIFT_FILE)

$(HANDOFF_FILES):
	@mkdir -p $(HANDOFF)
	cp $< $@

# Once a level's views come from its routed database, they are timed with
# its extracted parasitics and gathered with the rest of its hand-off.
ifneq ($(VIEW_SOURCE),3_place)
views_files += $(BUILD_DIR)/$(FINAL_STAGE).spef
$(VIEWS)/views.sha: $(BUILD_DIR)/$(FINAL_STAGE).spef
views: $(HANDOFF_FILES)
endif

# ----------------------------------------------------------------------------
# Stage names
# ----------------------------------------------------------------------------
.PHONY: clone cts shift-hold global-route route finish eco final-report final-report-negative \
        spef handoff
clone:        $(BUILD_DIR)/4_1_clone.odb
cts:          $(BUILD_DIR)/4_3_shift_hold.odb
shift-hold:   $(BUILD_DIR)/4_3_shift_hold.odb
global-route: $(BUILD_DIR)/5_1_grt.odb
route:        $(BUILD_DIR)/5_2_route.odb
finish:       $(FINAL_FILES)
eco:          $(ECO_FILES)
final-report: $(REPORTS)/6_report.rpt
spef:         $(BUILD_DIR)/$(FINAL_STAGE).spef
handoff:      $(HANDOFF_FILES)
