# ============================================================================
# common.mk: stage rules shared by every hardened level
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

LEVEL    ?= tile
SETTINGS ?= flow/$(LEVEL)/config.mk

ifeq ($(wildcard $(SETTINGS)),)
  $(error no settings file $(SETTINGS) for level $(LEVEL))
endif
include $(SETTINGS)

export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
include $(PLATFORM_DIR)/config.mk

export DONT_USE_CELLS += $(DONT_USE_EXTRA)
export ADDITIONAL_LEFS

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
# Stage inputs
# ----------------------------------------------------------------------------
# A stage reruns when the hash of its files and settings changes. Dates
# alone never rerun a stage.
COMMON_TCL = $(FLOW_DIR)/common.tcl $(FLOW_DIR)/pins.tcl

synth_files = $(VERILOG_FILES)
synth_vars  = DESIGN_NAME PLATFORM SYNTH_HDL_FRONTEND CORNER ASAP7_USE_VT \
              ABC_CLOCK_PERIOD_IN_PS ADDER_MAP_FILE SYNTH_ARGS ABC_AREA DONT_USE_CELLS

floorplan_files = $(BUILD_DIR)/1_synth.v $(COMMON_TCL) $(FLOW_DIR)/floorplan.tcl
floorplan_vars  = CORE_UTILIZATION CORE_ASPECT CORE_MARGIN ROW_PAIR_HEIGHT WIDTH_GRID \
                  TAP_DISTANCE MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
                  ROUTING_ADJUSTMENT \
                  PINS_SOUTH PINS_NORTH PINS_EAST PINS_WEST PIN_LAYERS_V PIN_LAYERS_H \
                  PIN_DEPTH PIN_END_CLEARANCE SCAN_IN_PORT SCAN_OUT_PORT SCAN_CHAINS \
                  SCAN_PIN_EDGE PDN_M5_WIDTH PDN_M5_SPACING PDN_M5_PITCH \
                  ASAP7_USE_VT DONT_USE_CELLS

pdn_files = $(BUILD_DIR)/2_1_floorplan.odb $(COMMON_TCL) $(FLOW_DIR)/pdn.tcl
pdn_vars  = PDN_RAIL_WIDTH PDN_M5_WIDTH PDN_M5_SPACING PDN_M5_PITCH \
            PDN_M6_WIDTH PDN_M6_SPACING PDN_M6_PITCH PDN_PIN_LAYER

scan_swap_files = $(BUILD_DIR)/2_2_pdn.odb $(COMMON_TCL) $(FLOW_DIR)/scan_swap.tcl
scan_swap_vars  = SCAN_ENABLE_PORT

global_place_files = $(BUILD_DIR)/2_3_scan_swap.odb $(COMMON_TCL) $(FLOW_DIR)/global_place.tcl \
                     $(SDC_FILE)
global_place_vars  = PLACE_DENSITY PLACE_PAD MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                     MIN_CLK_ROUTING_LAYER ROUTING_ADJUSTMENT SCAN_ENABLE_PORT ASAP7_USE_VT \
                     DONT_USE_CELLS

scan_stitch_files = $(BUILD_DIR)/3_1_global_place.odb $(COMMON_TCL) $(FLOW_DIR)/scan_stitch.tcl
scan_stitch_vars  = SCAN_IN_PORT SCAN_OUT_PORT SCAN_CHAINS SCAN_MAX_LENGTH

detail_place_files = $(BUILD_DIR)/3_2_scan_stitch.odb $(COMMON_TCL) $(FLOW_DIR)/detail_place.tcl \
                     $(SDC_FILE)
detail_place_vars  = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER ROUTING_ADJUSTMENT \
                     SCAN_ENABLE_PORT ASAP7_USE_VT DONT_USE_CELLS

report_files = $(BUILD_DIR)/3_place.odb $(COMMON_TCL) $(FLOW_DIR)/report_timing.tcl $(SDC_FILE)
report_vars  = ASAP7_USE_VT MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
               ROUTING_ADJUSTMENT

$(STAMPS)/%.sha: FORCE
	$(file >$@.in,$(foreach name,$($*_vars),$(name)=$($(name))$(newline)))
	@sha256sum $($*_files) | cut -c1-64 >> $@.in
	@sha256sum < $@.in > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi
	@rm -f $@.in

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
	$(call OPENROAD,floorplan,2_1_floorplan)

$(BUILD_DIR)/2_2_pdn.odb: $(STAMPS)/pdn.sha
	$(call OPENROAD,pdn,2_2_pdn)

$(BUILD_DIR)/2_3_scan_swap.odb: $(STAMPS)/scan_swap.sha
	$(call OPENROAD,scan_swap,2_3_scan_swap)

$(BUILD_DIR)/3_1_global_place.odb: $(STAMPS)/global_place.sha
	$(call OPENROAD,global_place,3_1_global_place)

$(BUILD_DIR)/3_2_scan_stitch.odb: $(STAMPS)/scan_stitch.sha
	$(call OPENROAD,scan_stitch,3_2_scan_stitch)

$(BUILD_DIR)/3_place.odb: $(STAMPS)/detail_place.sha
	$(call OPENROAD,detail_place,3_3_detail_place)

$(REPORTS)/3_place_timing.rpt: $(STAMPS)/report.sha
	$(call OPENROAD,report_timing,3_4_report)
	sed -n '/Final congestion report/,/Total wirelength/p' $(LOGS)/3_4_report.log \
	  > $(REPORTS)/3_place_congestion.rpt
	test -s $(REPORTS)/3_place_congestion.rpt

# ----------------------------------------------------------------------------
# Stage names
# ----------------------------------------------------------------------------
.PHONY: synth floorplan pdn scan-swap global-place scan-stitch place report
synth:        $(BUILD_DIR)/1_synth.v
floorplan:    $(BUILD_DIR)/2_1_floorplan.odb
pdn:          $(BUILD_DIR)/2_2_pdn.odb
scan-swap:    $(BUILD_DIR)/2_3_scan_swap.odb
global-place: $(BUILD_DIR)/3_1_global_place.odb
scan-stitch:  $(BUILD_DIR)/3_2_scan_stitch.odb
place:        $(BUILD_DIR)/3_place.odb
report:       $(REPORTS)/3_place_timing.rpt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# These read the databases as they stand and build nothing, so that a check
# run with another settings file never starts a stage.
.PHONY: check-floorplan check-constraints times

check-floorplan:
	FLOORPLAN_ODB=$(BUILD_DIR)/2_3_scan_swap.odb PLACED_ODB=$(BUILD_DIR)/3_place.odb \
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
