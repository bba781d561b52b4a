# ============================================================================
# common.mk: stage rules shared by every hardened level
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

export LEVEL ?= tile
SETTINGS ?= flow/$(LEVEL)/config.mk

ifeq ($(wildcard $(SETTINGS)),)
  $(error no settings file $(SETTINGS) for level $(LEVEL))
endif
include $(SETTINGS)

export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
include $(PLATFORM_DIR)/config.mk

export DONT_USE_CELLS += $(DONT_USE_EXTRA)
export ADDITIONAL_LEFS

# Hardened blocks bring a Liberty view for each corner.
export WC_NLDM_LIB_FILES += $(BLOCK_SLOW_LIB_FILES)
export BC_NLDM_LIB_FILES += $(BLOCK_FAST_LIB_FILES)
BLOCK_LIB_FILES = $(BLOCK_SLOW_LIB_FILES) $(BLOCK_FAST_LIB_FILES)

export BUILD_DIR = build/$(LEVEL)
export FLOW_DIR  = flow
export THREADS  ?= 4

# save_image draws without a display
export QT_QPA_PLATFORM = offscreen

CHECK_STAGE ?= 3_place

STAMPS  = $(BUILD_DIR)/stamps
LOGS    = $(BUILD_DIR)/logs
REPORTS = $(BUILD_DIR)/reports
ORFS    = $(BUILD_DIR)/orfs
ORFS_RESULTS = $(ORFS)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ORFS_REPORTS = $(ORFS)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ORFS_LOGS    = $(ORFS)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base

$(shell mkdir -p $(STAMPS) $(LOGS) $(REPORTS))

.DELETE_ON_ERROR:

FORCE:

define newline


endef

# ----------------------------------------------------------------------------
# Stage scripts
# ----------------------------------------------------------------------------
FLOORPLAN_SCRIPT    ?= floorplan
PDN_SCRIPT          ?= pdn
SCAN_SWAP_SCRIPT    ?= scan_swap
GLOBAL_PLACE_SCRIPT ?= global_place
SCAN_STITCH_SCRIPT  ?= scan_stitch
DETAIL_PLACE_SCRIPT ?= detail_place
REPORT_SCRIPT       ?= report_timing

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# A stage reruns when the hash of its files and settings changes. Dates
# alone never rerun a stage.
COMMON_TCL = $(FLOW_DIR)/common.tcl $(FLOW_DIR)/pins.tcl $(LEVEL_TCL)

synth_files = $(VERILOG_FILES)
synth_vars  = DESIGN_NAME PLATFORM SYNTH_HDL_FRONTEND CORNER ASAP7_USE_VT \
              ABC_CLOCK_PERIOD_IN_PS ADDER_MAP_FILE SYNTH_ARGS ABC_AREA DONT_USE_CELLS

floorplan_files = $(BUILD_DIR)/1_synth.v $(COMMON_TCL) $(FLOW_DIR)/$(FLOORPLAN_SCRIPT).tcl \
                  $(BLOCK_LEF_FILES)
floorplan_vars  = CORE_UTILIZATION CORE_ASPECT CORE_MARGIN ROW_PAIR_HEIGHT WIDTH_GRID \
                  TAP_DISTANCE MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
                  ROUTING_ADJUSTMENT \
                  PINS_SOUTH PINS_NORTH PINS_EAST PINS_WEST PIN_LAYERS_V PIN_LAYERS_H \
                  PIN_DEPTH PIN_END_CLEARANCE SCAN_IN_PORT SCAN_OUT_PORT SCAN_CHAINS \
                  SCAN_PIN_EDGE PDN_M5_WIDTH PDN_M5_SPACING PDN_M5_PITCH \
                  ASAP7_USE_VT DONT_USE_CELLS

pdn_files = $(BUILD_DIR)/2_1_floorplan.odb $(COMMON_TCL) $(FLOW_DIR)/$(PDN_SCRIPT).tcl
pdn_vars  = PDN_RAIL_WIDTH PDN_M5_WIDTH PDN_M5_SPACING PDN_M5_PITCH \
            PDN_M6_WIDTH PDN_M6_SPACING PDN_M6_PITCH PDN_PIN_LAYER

scan_swap_files = $(BUILD_DIR)/2_2_pdn.odb $(COMMON_TCL) $(FLOW_DIR)/$(SCAN_SWAP_SCRIPT).tcl
scan_swap_vars  = SCAN_ENABLE_PORT

global_place_files = $(BUILD_DIR)/2_3_scan_swap.odb $(COMMON_TCL) \
                     $(FLOW_DIR)/$(GLOBAL_PLACE_SCRIPT).tcl $(SDC_FILE) $(BLOCK_LIB_FILES)
global_place_vars  = PLACE_DENSITY PLACE_PAD MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                     MIN_CLK_ROUTING_LAYER ROUTING_ADJUSTMENT SCAN_ENABLE_PORT ASAP7_USE_VT \
                     DONT_USE_CELLS

scan_stitch_files = $(BUILD_DIR)/3_1_global_place.odb $(COMMON_TCL) \
                    $(FLOW_DIR)/$(SCAN_STITCH_SCRIPT).tcl
scan_stitch_vars  = SCAN_IN_PORT SCAN_OUT_PORT SCAN_CHAINS SCAN_MAX_LENGTH SCAN_PIN_EDGE

detail_place_files = $(BUILD_DIR)/3_2_scan_stitch.odb $(COMMON_TCL) \
                     $(FLOW_DIR)/$(DETAIL_PLACE_SCRIPT).tcl $(SDC_FILE) $(BLOCK_LIB_FILES)
detail_place_vars  = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER ROUTING_ADJUSTMENT \
                     SCAN_ENABLE_PORT ASAP7_USE_VT DONT_USE_CELLS

report_files = $(BUILD_DIR)/3_place.odb $(COMMON_TCL) $(FLOW_DIR)/$(REPORT_SCRIPT).tcl $(SDC_FILE) \
               $(BLOCK_LIB_FILES)
report_vars  = ASAP7_USE_VT MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
               ROUTING_ADJUSTMENT

# Settings that only some levels read
floorplan_vars    += $(LEVEL_FLOORPLAN_VARS)
pdn_vars          += $(LEVEL_PDN_VARS)
global_place_vars += $(LEVEL_PLACE_VARS)
scan_stitch_vars  += $(LEVEL_SCAN_VARS)
detail_place_vars += $(LEVEL_PLACE_VARS)
report_vars       += $(LEVEL_REPORT_VARS)

define stage_hash
	$(file >$@.in,$(foreach name,$($*_vars),$(name)=$($(name))$(newline)))
	@sha256sum $($*_files) | cut -c1-64 >> $@.in
	@sha256sum < $@.in > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi
	@rm -f $@.in
endef

$(STAMPS)/%.sha: FORCE
	$(stage_hash)

$(STAMPS)/floorplan.sha:    $(BUILD_DIR)/1_synth.v
$(STAMPS)/pdn.sha:          $(BUILD_DIR)/2_1_floorplan.odb
$(STAMPS)/scan_swap.sha:    $(BUILD_DIR)/2_2_pdn.odb
$(STAMPS)/global_place.sha: $(BUILD_DIR)/2_3_scan_swap.odb
$(STAMPS)/scan_stitch.sha:  $(BUILD_DIR)/3_1_global_place.odb
$(STAMPS)/detail_place.sha: $(BUILD_DIR)/3_2_scan_stitch.odb
$(STAMPS)/report.sha:       $(BUILD_DIR)/3_place.odb

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# ORFS runs in a clean environment, because the settings exported here would
# be added to its own lists a second time.
ORFS_ARGS = DESIGN_CONFIG=$(abspath $(SETTINGS)) \
            WORK_HOME=$(abspath $(ORFS)) \
            FLOW_VARIANT=base \
            NUM_CORES=$(THREADS) \
            DONT_USE_CELLS='$(DONT_USE_CELLS)'

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.sha
	rm -rf $(ORFS)
	env -i HOME="$$HOME" PATH="$$PATH" LANG=C.UTF-8 /usr/bin/time -f '%e' -o $(LOGS)/1_synth.time \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile $(ORFS_ARGS) \
	  do-yosys-canonicalize do-yosys > $(LOGS)/1_synth.log 2>&1 \
	  || { tail -30 $(LOGS)/1_synth.log; exit 1; }
	cp $(ORFS_LOGS)/1_2_yosys.log $(LOGS)/1_2_yosys.log
	cp $(ORFS_REPORTS)/synth_stat.txt $(REPORTS)/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# ----------------------------------------------------------------------------
# Own stages
# ----------------------------------------------------------------------------
# $(1) script, $(2) log and time name
OPENROAD = /usr/bin/time -f '%e' -o $(LOGS)/$(2).time \
           openroad -exit -no_init -no_splash -threads $(THREADS) \
           $(FLOW_DIR)/$(1).tcl > $(LOGS)/$(2).log 2>&1 \
           || { tail -30 $(LOGS)/$(2).log; exit 1; }

$(BUILD_DIR)/2_1_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call OPENROAD,$(FLOORPLAN_SCRIPT),2_1_floorplan)

$(BUILD_DIR)/2_2_pdn.odb: $(STAMPS)/pdn.sha
	$(call OPENROAD,$(PDN_SCRIPT),2_2_pdn)

$(BUILD_DIR)/2_3_scan_swap.odb: $(STAMPS)/scan_swap.sha
	$(call OPENROAD,$(SCAN_SWAP_SCRIPT),2_3_scan_swap)

$(BUILD_DIR)/3_1_global_place.odb: $(STAMPS)/global_place.sha
	$(call OPENROAD,$(GLOBAL_PLACE_SCRIPT),3_1_global_place)

$(BUILD_DIR)/3_2_scan_stitch.odb: $(STAMPS)/scan_stitch.sha
	$(call OPENROAD,$(SCAN_STITCH_SCRIPT),3_2_scan_stitch)

$(BUILD_DIR)/3_place.odb: $(STAMPS)/detail_place.sha
	$(call OPENROAD,$(DETAIL_PLACE_SCRIPT),3_3_detail_place)

$(REPORTS)/3_place_timing.rpt: $(STAMPS)/report.sha
	$(call OPENROAD,$(REPORT_SCRIPT),3_4_report)
	sed -n '/Final congestion report/,/Total wirelength/p' $(LOGS)/3_4_report.log \
	  > $(REPORTS)/3_place_congestion.rpt
	test -s $(REPORTS)/3_place_congestion.rpt

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The abstract and one timing model a corner, each from a session of its
# own, written from the level's latest database.
export VIEW_SOURCE ?= 3_place
VIEWS        = $(BUILD_DIR)/views
VIEW_FILES   = $(VIEWS)/$(DESIGN_NAME).lef \
               $(foreach corner,ss tt ff,$(VIEWS)/$(DESIGN_NAME)_$(corner).lib)

VIEWS_SCRIPT ?= views
views_files = $(BUILD_DIR)/$(VIEW_SOURCE).odb $(FLOW_DIR)/$(VIEWS_SCRIPT).tcl $(SDC_FILE)
views_vars  = VIEW_SOURCE MAX_ROUTING_LAYER ASAP7_USE_VT

$(VIEWS)/%.sha: FORCE
	$(shell mkdir -p $(VIEWS))
	$(stage_hash)

$(VIEWS)/views.sha: $(BUILD_DIR)/$(VIEW_SOURCE).odb

$(VIEW_FILES) &: $(VIEWS)/views.sha
	@for view in lef ss tt ff; do \
	   VIEW_CORNER=$$view /usr/bin/time -f '%e' -o $(VIEWS)/$$view.time \
	     openroad -exit -no_init -no_splash -threads $(THREADS) $(FLOW_DIR)/$(VIEWS_SCRIPT).tcl \
	     > $(VIEWS)/$$view.log 2>&1 || { tail -30 $(VIEWS)/$$view.log; exit 1; }; \
	 done
	@for file in $(VIEW_FILES); do test -s $$file || { echo "no view $$file"; exit 1; }; done

# ----------------------------------------------------------------------------
# Stage names
# ----------------------------------------------------------------------------
.PHONY: synth floorplan pdn scan-swap global-place scan-stitch place report views
synth:        $(BUILD_DIR)/1_synth.v
floorplan:    $(BUILD_DIR)/2_1_floorplan.odb
pdn:          $(BUILD_DIR)/2_2_pdn.odb
scan-swap:    $(BUILD_DIR)/2_3_scan_swap.odb
global-place: $(BUILD_DIR)/3_1_global_place.odb
scan-stitch:  $(BUILD_DIR)/3_2_scan_stitch.odb
place:        $(BUILD_DIR)/3_place.odb
report:       $(REPORTS)/3_place_timing.rpt
views:        $(VIEW_FILES)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# These read the databases as they stand and build nothing, so that a check
# run with another settings file never starts a stage.
.PHONY: check-floorplan check-constraints times

CHECK_FLOORPLAN_ODB ?= $(BUILD_DIR)/2_3_scan_swap.odb
CHECK_PLACED_ODB    ?= $(BUILD_DIR)/3_place.odb

check-floorplan:
	FLOORPLAN_ODB=$(CHECK_FLOORPLAN_ODB) PLACED_ODB=$(CHECK_PLACED_ODB) \
	  openroad -exit -no_init -no_splash -threads $(THREADS) scripts/check_floorplan.tcl

check-constraints:
	@for mode in func shift; do \
	   CHECK_MODE=$$mode CHECK_STAGE=$(CHECK_STAGE) \
	   openroad -exit -no_init -no_splash -threads $(THREADS) $(FLOW_DIR)/check_placed.tcl \
	     > $(LOGS)/check_constraints_$$mode.log 2>&1; \
	   status=$$?; \
	   grep -E '^(PASS|FAIL|NOTE) ' $(LOGS)/check_constraints_$$mode.log; \
	   if [ $$status -ne 0 ]; then \
	     grep -E '^(Error|\[ERROR)' $(LOGS)/check_constraints_$$mode.log; exit 1; \
	   fi; \
	 done

times:
	@for file in $(LOGS)/*.time; do printf '%-22s %8s s\n' $$(basename $$file .time) $$(tail -1 $$file); done

# Any script in the stage environment, for example an interactive look at a
# database: make tile-script SCRIPT=my.tcl
.PHONY: script
script:
	openroad -exit -no_init -no_splash -threads $(THREADS) $(SCRIPT)

include $(FLOW_DIR)/backend.mk
