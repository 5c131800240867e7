SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Every recorded figure of the current layout comes from 7 threads, so that
# both levels build side by side on the machine's 15 cores (release 2.2's
# from 8): a different count reruns the stages and may route differently.
NUM_CORES ?= 7

# The level built: inbound_tx at PD_TAPS 2 (build/flow), or its derivative
# inbound_tx_pd3 at PD_TAPS 3 (build/pd3), from the same RTL, constraints,
# bench and flow. The derivative's define reaches the package's guarded
# override; inbound_tx passes none, so its recipes are unchanged.
LEVEL ?= inbound_tx
ifeq ($(LEVEL),inbound_tx)
BUILD ?= build/flow
DESIGN_JSON = design.json
PD_TAPS = 2
LEVEL_VARS =
else ifeq ($(LEVEL),inbound_tx_pd3)
BUILD ?= build/pd3
DESIGN_JSON = design_pd3.json
PD_TAPS = 3
LEVEL_VARS = LEVEL=$(LEVEL) PD_TAPS=$(PD_TAPS)
else
$(error LEVEL is inbound_tx or inbound_tx_pd3, not $(LEVEL))
endif
export LEVEL DESIGN_JSON PD_TAPS
SYNTH_DEFINES = $(if $(filter-out 2,$(PD_TAPS)),VERILOG_DEFINES="-D INBOUND_TX_PD_TAPS=$(PD_TAPS)")
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FILES ?= constraints/func.sdc
SHIFT_SDC_FILES ?= constraints/shift.sdc
RUN ?= unnamed
RELEASE ?= none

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

# A stage reruns when the content of an input, a variable, its recipe or the
# stamp of a stage before it changes, and is reused otherwise, whatever the
# file dates (scripts/stage.sh). Its work is the target run_NAME.
STAGE = scripts/stage.sh $(BUILD)

# kit files
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MASTERS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
KIT_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach master,$(SRAM_MASTERS),$(KIT_DIR)/sg13g2_sram/lef/$(master).lef)
KIT_SLOW = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach master,$(SRAM_MASTERS),$(KIT_DIR)/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)
KIT_FAST = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach master,$(SRAM_MASTERS),$(KIT_DIR)/sg13g2_sram/lib/$(master)_fast_1p32V_m55C.lib)
KIT_TYP = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach master,$(SRAM_MASTERS),$(KIT_DIR)/sg13g2_sram/lib/$(master)_typ_1p20V_25C.lib)
KIT_GDS = $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach master,$(SRAM_MASTERS),$(KIT_DIR)/sg13g2_sram/gds/$(master).gds)
RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
ORFS_SYNTH = $(wildcard $(FLOW_HOME)/scripts/synth*.tcl $(FLOW_HOME)/scripts/yosys*.tcl $(FLOW_HOME)/scripts/abc_*.script) \
  $(FLOW_HOME)/Makefile $(FLOW_HOME)/scripts/variables.mk $(PLATFORM_DIR)/config.mk $(wildcard $(PLATFORM_DIR)/cells_*.v)

# inputs shared by the stages
# The SDC files source helpers of their own, which count as constraints.
SDC_SOURCES = $(shell sed -n 's/^source  *//p' $(SDC_FILES) $(SHIFT_SDC_FILES) | sort -u)
CONSTRAINTS = $(SDC_FILES) $(SDC_SOURCES)
COMMON = flow/common.tcl $(PLATFORM_DIR)/setRC.tcl $(KIT_LEF) $(KIT_SLOW) $(KIT_FAST)
OPENROAD_VARS = NUM_CORES=$(NUM_CORES) "openroad=$(shell openroad -version 2>&1)" $(LEVEL_VARS)

.DEFAULT_GOAL := flow

# the README's test command, run by .ci/run
test:
	scripts/test.sh

.PHONY: test flow pd3 signoff_pd3 synth floorplan scan pdn place cts route extract eco extract_eco eco2 extract_eco2 eco3 finish gds views clock_report handoff signoff \
  check_floorplan check_floorplan_bad flop_report clock_power clock_report_bad handoff_bad figures clean_flow \
  run_synth run_floorplan run_scan run_pdn run_place run_cts run_route run_extract run_eco run_extract_eco run_eco2 run_extract_eco2 run_eco3 run_finish run_gds \
  run_views run_clock_report run_handoff

flow: place check_floorplan

# synthesis
synth:
	@$(STAGE) synth --in $(RTL_FILES) flow/config.mk $(firstword $(SDC_FILES)) $(SDC_SOURCES) $(KIT_LEF) $(KIT_SLOW) $(ORFS_SYNTH) \
	  --var NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) "yosys=$(shell yosys -V 2>&1)" $(LEVEL_VARS) \
	  --out 1_synth.v reports/synth_stat.txt -- $(MAKE) --no-print-directory run_synth

# The ORFS makefile goes by file dates, so its work folder is cleared to make
# it run whenever this stage does.
ORFS_SYNTH_RUN = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(abspath $(RTL_FILES))" \
  SDC_FILE=$(abspath $(firstword $(SDC_FILES))) $(SYNTH_DEFINES) synth

run_synth:
	rm -rf $(ORFS_WORK)
	$(call stage,synth,$(ORFS_SYNTH_RUN))
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v
	cp $(ORFS_WORK)/reports/ihp-sg13g2/inbound_tx/base/synth_stat.txt $(BUILD)/reports/synth_stat.txt

# floorplan, scan and power grid
floorplan: synth
	@$(STAGE) floorplan --after synth --in flow/floorplan.tcl $(COMMON) $(CONSTRAINTS) --var $(OPENROAD_VARS) \
	  --out 2_floorplan.odb -- $(MAKE) --no-print-directory run_floorplan

run_floorplan:
	$(call stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

scan: floorplan
	@$(STAGE) scan --after floorplan --in flow/scan.tcl $(COMMON) $(CONSTRAINTS) --var $(OPENROAD_VARS) \
	  --out 3_scan.odb -- $(MAKE) --no-print-directory run_scan

run_scan:
	$(call stage,scan,$(OPENROAD) flow/scan.tcl)

pdn: scan
	@$(STAGE) pdn --after scan --in flow/pdn.tcl $(COMMON) $(CONSTRAINTS) --var $(OPENROAD_VARS) \
	  --out 4_pdn.odb -- $(MAKE) --no-print-directory run_pdn

run_pdn:
	$(call stage,pdn,$(OPENROAD) flow/pdn.tcl)

# placement with scan stitching, then timing in both modes
place: pdn
	@$(STAGE) place --after pdn --in flow/place.tcl flow/stitch.tcl flow/timing.tcl $(COMMON) $(CONSTRAINTS) $(SHIFT_SDC_FILES) \
	  --var $(OPENROAD_VARS) --out 5_place.odb place.png -- $(MAKE) --no-print-directory run_place

run_place:
	$(call stage,place,$(OPENROAD) flow/place.tcl)
	$(call stage,timing_func,MODE=func $(OPENROAD) flow/timing.tcl)
	$(call stage,timing_shift,MODE=shift SDC_FILES="$(SHIFT_SDC_FILES)" $(OPENROAD) flow/timing.tcl)

# clock tree
cts: place
	@$(STAGE) cts --after place --in flow/cts.tcl flow/timing.tcl $(COMMON) $(CONSTRAINTS) $(SHIFT_SDC_FILES) \
	  --var $(OPENROAD_VARS) --out 6_cts.odb cts.png -- $(MAKE) --no-print-directory run_cts

run_cts:
	$(call stage,cts,$(OPENROAD) flow/cts.tcl)
	$(call stage,cts_timing_func,MODE=func STAGE=6_cts $(OPENROAD) flow/timing.tcl)
	$(call stage,cts_timing_shift,MODE=shift STAGE=6_cts SDC_FILES="$(SHIFT_SDC_FILES)" $(OPENROAD) flow/timing.tcl)

# routing, extraction and the timing ECO on the routed database
route: cts
	@$(STAGE) route --after cts --in flow/route.tcl flow/ways.tcl flow/diodes.tcl $(COMMON) $(CONSTRAINTS) --var $(OPENROAD_VARS) \
	  --out 7_route.odb -- $(MAKE) --no-print-directory run_route

run_route:
	$(call stage,route,$(OPENROAD) flow/route.tcl)

extract: route
	@$(STAGE) extract --after route --in flow/extract.tcl $(COMMON) $(RCX_RULES) --var $(OPENROAD_VARS) \
	  --out 7_route.spef 7_route_slow.spef 7_route_fast.spef -- $(MAKE) --no-print-directory run_extract

run_extract:
	$(call stage,extract,STAGE=7_route $(OPENROAD) flow/extract.tcl)

eco: route extract
	@$(STAGE) eco --after route extract --in flow/eco.tcl flow/ways.tcl flow/diodes.tcl $(COMMON) $(CONSTRAINTS) --var $(OPENROAD_VARS) \
	  --out 7_eco.odb -- $(MAKE) --no-print-directory run_eco

run_eco:
	$(call stage,eco,$(OPENROAD) flow/eco.tcl)

# a second pass on the extraction of the first pass's routes
extract_eco: eco
	@$(STAGE) extract_eco --after eco --in flow/extract.tcl $(COMMON) $(RCX_RULES) --var $(OPENROAD_VARS) \
	  --out 7_eco.spef 7_eco_slow.spef 7_eco_fast.spef -- $(MAKE) --no-print-directory run_extract_eco

run_extract_eco:
	$(call stage,extract_eco,STAGE=7_eco $(OPENROAD) flow/extract.tcl)

eco2: eco extract_eco
	@$(STAGE) eco2 --after eco extract_eco --in flow/eco.tcl flow/ways.tcl flow/diodes.tcl $(COMMON) $(CONSTRAINTS) --var $(OPENROAD_VARS) \
	  --out 7_eco2.odb -- $(MAKE) --no-print-directory run_eco2

run_eco2:
	$(call stage,eco2,ECO_IN=7_eco ECO_OUT=7_eco2 $(OPENROAD) flow/eco.tcl)

# a last pass that mends only what misses a limit, on the second pass's
# extraction
extract_eco2: eco2
	@$(STAGE) extract_eco2 --after eco2 --in flow/extract.tcl $(COMMON) $(RCX_RULES) --var $(OPENROAD_VARS) \
	  --out 7_eco2.spef 7_eco2_slow.spef 7_eco2_fast.spef -- $(MAKE) --no-print-directory run_extract_eco2

run_extract_eco2:
	$(call stage,extract_eco2,STAGE=7_eco2 $(OPENROAD) flow/extract.tcl)

eco3: eco2 extract_eco2
	@$(STAGE) eco3 --after eco2 extract_eco2 --in flow/eco.tcl flow/ways.tcl flow/diodes.tcl $(COMMON) $(CONSTRAINTS) --var $(OPENROAD_VARS) \
	  --out 7_eco3.odb -- $(MAKE) --no-print-directory run_eco3

run_eco3:
	$(call stage,eco3,ECO_IN=7_eco2 ECO_OUT=7_eco3 ECO_FINAL=1 $(OPENROAD) flow/eco.tcl)

# fill on the ECO database, then GDS
finish: eco3
	@$(STAGE) finish --after eco3 --in flow/finish.tcl $(COMMON) $(CONSTRAINTS) --var $(OPENROAD_VARS) \
	  --out 8_final.odb 8_final.def 8_final.v final.png -- $(MAKE) --no-print-directory run_finish

run_finish:
	$(call stage,finish,$(OPENROAD) flow/finish.tcl)

gds: finish
	@$(STAGE) gds --after finish --in flow/gds.py $(KIT_GDS) $(KIT_LEF) $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map \
	  --var "klayout=$(shell klayout -v 2>&1)" --out 8_final.gds -- $(MAKE) --no-print-directory run_gds

run_gds:
	$(call stage,gds,klayout -b -zz -r flow/gds.py)

# hand-off views: LEF, SPEF, Liberty at three corners and the SDC of each
# mode, one corner a session
VIEW_FILES = inbound_tx.spef inbound_tx_slow.spef inbound_tx_fast.spef inbound_tx.lef \
  inbound_tx_slow.lib inbound_tx_typ.lib inbound_tx_fast.lib \
  inbound_tx_func.sdc inbound_tx_shift.sdc

views: finish gds
	@$(STAGE) views --after finish --in flow/views.tcl $(COMMON) $(KIT_TYP) $(RCX_RULES) $(CONSTRAINTS) $(SHIFT_SDC_FILES) \
	  --var $(OPENROAD_VARS) --out $(addprefix views/,$(VIEW_FILES)) -- $(MAKE) --no-print-directory run_views

run_views:
	$(call stage,views_parasitics,VIEW=parasitics $(OPENROAD) flow/views.tcl)
	$(call stage,views_liberty_slow,VIEW=liberty MODE=func CORNER=slow $(OPENROAD) flow/views.tcl)
	$(call stage,views_liberty_typ,VIEW=liberty MODE=func CORNER=typ $(OPENROAD) flow/views.tcl)
	$(call stage,views_liberty_fast,VIEW=liberty MODE=func CORNER=fast $(OPENROAD) flow/views.tcl)
	$(call stage,views_timing_func_slow,VIEW=timing MODE=func CORNER=slow $(OPENROAD) flow/views.tcl)
	$(call stage,views_timing_func_fast,VIEW=timing MODE=func CORNER=fast $(OPENROAD) flow/views.tcl)
	$(call stage,views_timing_shift_slow,VIEW=timing MODE=shift CORNER=slow SDC_FILES="$(SHIFT_SDC_FILES)" $(OPENROAD) flow/views.tcl)
	$(call stage,views_timing_shift_fast,VIEW=timing MODE=shift CORNER=fast SDC_FILES="$(SHIFT_SDC_FILES)" $(OPENROAD) flow/views.tcl)

# per-region clock report on the final database, with the extraction of each
# corner (CORNER in the pattern stands for slow and fast)
CLOCK_REPORT = SDC_FILES="$(SDC_FILES)" CLOCK_DB=$(abspath $(BUILD))/8_final.odb CLOCK_SPEF=$(1) \
  $(OPENROAD) scripts/clock_report.tcl

# A report that names a missed target is complete and goes on to the
# hand-off, so only a report without its verdict line stops the build.
# scripts/signoff.sh holds the targets.
clock_report: finish views
	@$(STAGE) clock_report --after finish views --in scripts/clock_report.tcl $(COMMON) $(CONSTRAINTS) \
	  --var $(OPENROAD_VARS) --out reports/clock_report.txt -- $(MAKE) --no-print-directory run_clock_report
	@mkdir -p $(BUILD)/handoff
	cp $(BUILD)/reports/clock_report.txt $(BUILD)/handoff/clock_report.txt
	@grep "^MISS\|^CLOCK REPORT" $(BUILD)/reports/clock_report.txt

run_clock_report:
	$(call stage,clock_report,{ $(call CLOCK_REPORT,$(abspath $(BUILD))/views/inbound_tx_CORNER.spef) || grep -q "^CLOCK REPORT FAIL" $(BUILD)/logs/clock_report.log; })
	@grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components\|^$$" $(BUILD)/logs/clock_report.log > $(BUILD)/reports/clock_report.txt

# The report must reject this edited tree: the moved gate's clock pin is no
# longer on its routed trunk wire.
clock_report_bad: finish views
	@! CLOCK_EDIT=tests/cases/clock_report_bad/edit.tcl $(call CLOCK_REPORT,$(abspath $(BUILD))/views/inbound_tx_CORNER.spef) \
	  > $(BUILD)/logs/clock_report_bad.log 2>&1
	@grep "^MISS u_cg_interp" $(BUILD)/logs/clock_report_bad.log

# The hand-off folder's manifest names the release, the commit and the run, so it is
# written again on every call.
handoff: gds views clock_report
	@$(MAKE) --no-print-directory run_handoff

# the read-back must reject these broken views
handoff_bad: handoff
	@rm -rf $(BUILD)/handoff_bad
	@mkdir -p $(BUILD)/handoff_bad
	@ln -s $(abspath $(BUILD))/handoff/* $(BUILD)/handoff_bad/
	@rm -f $(BUILD)/handoff_bad/readback.txt
	@cp --remove-destination tests/cases/handoff_bad/inbound_tx.lef tests/cases/handoff_bad/inbound_tx_func.sdc $(BUILD)/handoff_bad/
	@! scripts/handoff_read.sh $(BUILD)/handoff_bad > $(BUILD)/logs/handoff_bad.log 2>&1
	@grep "^FAIL  lef\|^FAIL  sdc" $(BUILD)/handoff_bad/readback.txt

# every result from a clean checkout to GDS, then the whole sign-off and the
# project's own checks
signoff: views clock_report handoff
	scripts/signoff.sh $(BUILD)

# the derivative inbound_tx_pd3 in build/pd3: through placement with its
# floorplan check, or through the whole sign-off with the project's checks
pd3:
	$(MAKE) --no-print-directory LEVEL=inbound_tx_pd3 flow

signoff_pd3:
	$(MAKE) --no-print-directory LEVEL=inbound_tx_pd3 signoff

# checks on the placed database
check_floorplan: place
	$(call stage,check_floorplan,CHECK_DB=$(abspath $(BUILD))/5_place.odb $(OPENROAD) scripts/check_floorplan.tcl)

# the check must reject this edited floorplan
check_floorplan_bad: place
	@! CHECK_DB=$(abspath $(BUILD))/5_place.odb CHECK_EDIT=tests/cases/bad_floorplan/edit.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD)/logs/check_floorplan_bad.log 2>&1
	@grep FAIL $(BUILD)/logs/check_floorplan_bad.log

# Clock network estimate (scripts/clock_power.tcl) of the tree stage's
# database on the placement estimate, and of the final database on the
# views' extraction (typical: the patterns rules at nominal; slow).
clock_power: cts views
	@mkdir -p $(BUILD)/reports
	SDC_FILES="$(SDC_FILES)" CLOCK_DB=$(abspath $(BUILD))/6_cts.odb \
	  $(OPENROAD) scripts/clock_power.tcl > $(BUILD)/reports/clock_power_cts.txt 2>&1
	SDC_FILES="$(SDC_FILES)" CLOCK_DB=$(abspath $(BUILD))/8_final.odb \
	  CLOCK_SPEF_TYP=$(abspath $(BUILD))/views/inbound_tx.spef CLOCK_SPEF_SLOW=$(abspath $(BUILD))/views/inbound_tx_slow.spef \
	  $(OPENROAD) scripts/clock_power.tcl > $(BUILD)/reports/clock_power_final.txt 2>&1
	@grep "^clock network power" $(BUILD)/reports/clock_power_cts.txt $(BUILD)/reports/clock_power_final.txt

flop_report: synth
	$(call stage,flop_report,$(OPENROAD) scripts/flop_report.tcl)
	@cat $(BUILD)/reports/flops.txt

clean_flow:
	rm -rf $(BUILD)

# the README's layout pictures, from the placement and fill stages' pictures
figures: doc/figures/place.png doc/figures/route.png

doc/figures/route.png: finish
	@mkdir -p doc/figures
	convert $(BUILD)/final.png -resize 50% -colors 64 $@

doc/figures/place.png: place
	@mkdir -p doc/figures
	convert $(BUILD)/place.png -resize 50% -colors 64 $@

run_handoff:
	$(call stage,handoff,RUN="$(RUN)" RELEASE="$(RELEASE)" NUM_CORES=$(NUM_CORES) SHIFT_SDC_FILES="$(SHIFT_SDC_FILES)" scripts/handoff.sh $(BUILD) $(BUILD)/handoff)
	$(call stage,handoff_read,NUM_CORES=$(NUM_CORES) scripts/handoff_read.sh $(BUILD)/handoff)
