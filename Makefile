SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

NUM_CORES ?= 4
BUILD ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FILES ?= constraints/func.sdc
SHIFT_SDC_FILES ?= constraints/shift.sdc

ORFS_WORK = $(abspath $(BUILD))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/inbound_tx/base
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

export FLOW_DIR := $(abspath $(BUILD))
export SDC_FILES
export QT_QPA_PLATFORM ?= offscreen

# Runs one stage into its log and appends its time, so that a failing stage
# shows the end of its log and stops the build.
define stage
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@start=$$(date +%s); \
	$(2) > $(BUILD)/logs/$(1).log 2>&1; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/reports/times.txt; \
	if [ $$status -ne 0 ]; then tail -n 30 $(BUILD)/logs/$(1).log; exit $$status; fi
endef

.DEFAULT_GOAL := flow

# the README's test command, run by .ci/run
test:
	scripts/test.sh

.PHONY: test flow synth floorplan scan pdn place cts route eco finish gds views signoff check_floorplan check_floorplan_bad flop_report clock_report clock_report_bad figures clean_flow

flow: place check_floorplan

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/4_pdn.odb
place: $(BUILD)/5_place.odb
cts: $(BUILD)/6_cts.odb
route: $(BUILD)/7_route.odb
eco: $(BUILD)/7_eco.odb
finish: $(BUILD)/8_final.odb
gds: $(BUILD)/8_final.gds

$(BUILD)/1_synth.v: $(RTL_FILES) flow/config.mk $(firstword $(SDC_FILES))
	$(call stage,synth,$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
	  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(abspath $(RTL_FILES))" \
	  SDC_FILE=$(abspath $(firstword $(SDC_FILES))) synth)
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/ihp-sg13g2/inbound_tx/base/synth_stat.txt $(BUILD)/reports/synth_stat.txt

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v flow/floorplan.tcl flow/common.tcl $(SDC_FILES)
	$(call stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/3_scan.odb: $(BUILD)/2_floorplan.odb flow/scan.tcl
	$(call stage,scan,$(OPENROAD) flow/scan.tcl)

$(BUILD)/4_pdn.odb: $(BUILD)/3_scan.odb flow/pdn.tcl
	$(call stage,pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD)/5_place.odb: $(BUILD)/4_pdn.odb flow/place.tcl flow/stitch.tcl flow/timing.tcl $(SHIFT_SDC_FILES)
	$(call stage,place,$(OPENROAD) flow/place.tcl)
	$(call stage,timing_func,MODE=func $(OPENROAD) flow/timing.tcl)
	$(call stage,timing_shift,MODE=shift SDC_FILES="$(SHIFT_SDC_FILES)" $(OPENROAD) flow/timing.tcl)

$(BUILD)/6_cts.odb: $(BUILD)/5_place.odb flow/cts.tcl flow/common.tcl $(SDC_FILES) $(SHIFT_SDC_FILES)
	$(call stage,cts,$(OPENROAD) flow/cts.tcl)
	$(call stage,cts_timing_func,MODE=func STAGE=6_cts $(OPENROAD) flow/timing.tcl)
	$(call stage,cts_timing_shift,MODE=shift STAGE=6_cts SDC_FILES="$(SHIFT_SDC_FILES)" $(OPENROAD) flow/timing.tcl)

clock_report: $(BUILD)/6_cts.odb
	$(call stage,clock_report,CLOCK_DB=$(abspath $<) $(OPENROAD) scripts/clock_report.tcl)
	@grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components\|^$$" $(BUILD)/logs/clock_report.log > $(BUILD)/reports/clock_report.txt
	@tail -n 3 $(BUILD)/reports/clock_report.txt

# the report must reject this edited tree
clock_report_bad: $(BUILD)/6_cts.odb
	@! CLOCK_DB=$(abspath $<) CLOCK_EDIT=tests/cases/clock_report_bad/edit.tcl $(OPENROAD) scripts/clock_report.tcl \
	  > $(BUILD)/logs/clock_report_bad.log 2>&1
	@grep MISS $(BUILD)/logs/clock_report_bad.log

$(BUILD)/7_route.odb: $(BUILD)/6_cts.odb flow/route.tcl
	$(call stage,route,$(OPENROAD) flow/route.tcl)

# timing and electrical repair on the routed database, against the
# extraction of that database; not in the chain to GDS, since its detailed
# route leaves five violations at cells beside the repaired ones (run route-3)
$(BUILD)/7_route.spef: $(BUILD)/7_route.odb flow/extract.tcl
	$(call stage,extract,STAGE=7_route $(OPENROAD) flow/extract.tcl)

$(BUILD)/7_eco.odb: $(BUILD)/7_route.odb $(BUILD)/7_route.spef flow/eco.tcl
	$(call stage,eco,$(OPENROAD) flow/eco.tcl)

$(BUILD)/8_final.odb: $(BUILD)/7_route.odb flow/finish.tcl
	$(call stage,finish,$(OPENROAD) flow/finish.tcl)

$(BUILD)/8_final.gds: $(BUILD)/8_final.odb flow/gds.py
	$(call stage,gds,klayout -b -zz -r flow/gds.py)

# hand-off views: LEF, SPEF, Liberty at three corners and the SDC of each
# mode, one corner a session
views: $(BUILD)/8_final.gds
	$(call stage,views_parasitics,VIEW=parasitics $(OPENROAD) flow/views.tcl)
	$(call stage,views_liberty_slow,VIEW=liberty MODE=func CORNER=slow $(OPENROAD) flow/views.tcl)
	$(call stage,views_liberty_typ,VIEW=liberty MODE=func CORNER=typ $(OPENROAD) flow/views.tcl)
	$(call stage,views_liberty_fast,VIEW=liberty MODE=func CORNER=fast $(OPENROAD) flow/views.tcl)
	$(call stage,views_timing_func_slow,VIEW=timing MODE=func CORNER=slow $(OPENROAD) flow/views.tcl)
	$(call stage,views_timing_func_fast,VIEW=timing MODE=func CORNER=fast $(OPENROAD) flow/views.tcl)
	$(call stage,views_timing_shift_slow,VIEW=timing MODE=shift CORNER=slow SDC_FILES="$(SHIFT_SDC_FILES)" $(OPENROAD) flow/views.tcl)
	$(call stage,views_timing_shift_fast,VIEW=timing MODE=shift CORNER=fast SDC_FILES="$(SHIFT_SDC_FILES)" $(OPENROAD) flow/views.tcl)

# every result from a clean checkout to GDS, then the whole sign-off and the
# project's own checks
signoff: views clock_report
	scripts/signoff.sh $(BUILD)

check_floorplan: $(BUILD)/5_place.odb
	$(call stage,check_floorplan,CHECK_DB=$(abspath $<) $(OPENROAD) scripts/check_floorplan.tcl)

# the check must reject this edited floorplan
check_floorplan_bad: $(BUILD)/5_place.odb
	@! CHECK_DB=$(abspath $<) CHECK_EDIT=tests/cases/bad_floorplan/edit.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD)/logs/check_floorplan_bad.log 2>&1
	@grep FAIL $(BUILD)/logs/check_floorplan_bad.log

flop_report: $(BUILD)/1_synth.v
	$(call stage,flop_report,$(OPENROAD) scripts/flop_report.tcl)
	@cat $(BUILD)/reports/flops.txt

clean_flow:
	rm -rf $(BUILD)

# the README's layout pictures, from the placement and fill stages' pictures
figures: doc/figures/place.png doc/figures/route.png

doc/figures/route.png: $(BUILD)/8_final.odb
	@mkdir -p doc/figures
	convert $(BUILD)/final.png -resize 50% -colors 64 $@

doc/figures/place.png: $(BUILD)/5_place.odb
	@mkdir -p doc/figures
	convert $(BUILD)/place.png -resize 50% -colors 64 $@
