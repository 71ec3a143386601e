flow_default_goal := $(.DEFAULT_GOAL)
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD := $(FLOW_ROOT)/build/delta_scheduler
FLOW_KIT := $(FLOW_ROOT)/build/kit
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_LOGS := $(FLOW_BUILD)/logs

FLOW_HOME ?= /opt/orfs/flow
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
DESIGN_JSON ?= $(FLOW_ROOT)/design.json
CHAINS_EXPECTED ?= 0
OPENROAD ?= openroad
YOSYS ?= yosys
export FLOW_HOME DESIGN_JSON

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_RTL = $(addprefix $(FLOW_ROOT)/,$(shell jq -r '.files[]' $(DESIGN_JSON)))
FLOW_SETTINGS := $(FLOW_DIR)/settings.tcl

INPUTS_setup = $(FLOW_DIR)/setup.tcl $(FLOW_SETTINGS) $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(FLOW_PLATFORM)/lef/fakeram_256x64.lef $(FLOW_PLATFORM)/lef/fakeram_256x128.lef $(FLOW_PLATFORM)/KLayout/asap7.lyt
INPUTS_synth = $(FLOW_DIR)/synth.tcl $(FLOW_SETTINGS) $(DESIGN_JSON) $(FLOW_RTL)
INPUTS_floorplan = $(FLOW_DIR)/floorplan.tcl $(FLOW_SETTINGS) $(FLOW_BUILD)/synth.v $(FLOW_KIT)/asap7_tech_7m.lef
INPUTS_pdn = $(FLOW_DIR)/pdn.tcl $(FLOW_SETTINGS) $(FLOW_BUILD)/floorplan.odb
INPUTS_scan_swap = $(FLOW_DIR)/scan_swap.tcl $(FLOW_SETTINGS) $(FLOW_BUILD)/pdn.odb
# the constraints source the sign-off's port-budget script, so its content counts as theirs
FLOW_SDC := $(wildcard $(FLOW_ROOT)/constraints/*.sdc) /opt/signoff/sdc.tcl
INPUTS_place = $(FLOW_DIR)/place.tcl $(FLOW_SETTINGS) $(FLOW_BUILD)/scan.odb $(FLOW_SDC)
INPUTS_cts = $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/report.tcl $(FLOW_SETTINGS) $(FLOW_BUILD)/place.odb $(FLOW_SDC)
INPUTS_scan_stitch = $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/report.tcl $(FLOW_SETTINGS) $(FLOW_BUILD)/cts.odb $(FLOW_SDC)
INPUTS_repair = $(FLOW_DIR)/repair.tcl $(FLOW_DIR)/repair_shift.tcl $(FLOW_DIR)/report.tcl $(FLOW_SETTINGS) $(FLOW_BUILD)/stitch.odb $(FLOW_SDC)
INPUTS_grt = $(FLOW_DIR)/grt.tcl $(FLOW_DIR)/report.tcl $(FLOW_SETTINGS) $(FLOW_BUILD)/repair.odb $(FLOW_SDC)
INPUTS_route = $(FLOW_DIR)/route.tcl $(FLOW_SETTINGS) $(FLOW_BUILD)/grt.odb
INPUTS_eco = $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_apply.tcl $(FLOW_DIR)/report.tcl $(FLOW_SETTINGS) $(FLOW_BUILD)/route.odb $(FLOW_SDC)
INPUTS_final = $(FLOW_DIR)/final.tcl $(FLOW_DIR)/report.tcl $(FLOW_SETTINGS) $(FLOW_BUILD)/eco.odb $(FLOW_BUILD)/scan_chains.txt $(FLOW_SDC)
INPUTS_gds = $(FLOW_BUILD)/final.def $(FLOW_KIT)/asap7_7m.lyt $(FLOW_HOME)/util/def2stream.py

# a stamp holds the hashes of a stage's inputs and is rewritten only when they change
define content_stamp
	@mkdir -p $(FLOW_STAMPS)
	@sha256sum $(INPUTS_$(basename $(notdir $@))) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# each stage logs its output, run time and peak memory
define run_stage
	@mkdir -p $(FLOW_LOGS)
	cd $(FLOW_ROOT) && /usr/bin/time -f "$(1) %e s %M KB" -o $(FLOW_LOGS)/$(1).time $(2) 2>&1 | tee $(FLOW_LOGS)/$(1).log
	@cat $(FLOW_LOGS)/$(1).time
endef

.PHONY: setup synth floorplan pdn scan_swap place cts scan_stitch repair grt route eco final gds check-floorplan check-floorplan-bad FORCE

setup: $(FLOW_KIT)/asap7_tech_7m.lef
synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
pdn: $(FLOW_BUILD)/pdn.odb
scan_swap: $(FLOW_BUILD)/scan.odb
place: $(FLOW_BUILD)/place.odb
cts: $(FLOW_BUILD)/cts.odb
scan_stitch: $(FLOW_BUILD)/stitch.odb
repair: $(FLOW_BUILD)/repair.odb
grt: $(FLOW_BUILD)/grt.odb
route: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/eco.odb
final: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds

$(FLOW_STAMPS)/setup.sha: FORCE
	$(content_stamp)
$(FLOW_KIT)/asap7_tech_7m.lef: $(FLOW_STAMPS)/setup.sha
	$(call run_stage,setup,tclsh flow/setup.tcl)

$(FLOW_STAMPS)/synth.sha: FORCE
	$(content_stamp)
$(FLOW_BUILD)/synth.v: $(FLOW_STAMPS)/synth.sha
	$(call run_stage,synth,env TMPDIR=/tmp $(YOSYS) -c flow/synth.tcl)

$(FLOW_STAMPS)/floorplan.sha: $(FLOW_BUILD)/synth.v $(FLOW_KIT)/asap7_tech_7m.lef FORCE
	$(content_stamp)
$(FLOW_BUILD)/floorplan.odb: $(FLOW_STAMPS)/floorplan.sha
	$(call run_stage,floorplan,$(OPENROAD) -exit flow/floorplan.tcl)

$(FLOW_STAMPS)/pdn.sha: $(FLOW_BUILD)/floorplan.odb FORCE
	$(content_stamp)
$(FLOW_BUILD)/pdn.odb: $(FLOW_STAMPS)/pdn.sha
	$(call run_stage,pdn,$(OPENROAD) -exit flow/pdn.tcl)

$(FLOW_STAMPS)/scan_swap.sha: $(FLOW_BUILD)/pdn.odb FORCE
	$(content_stamp)
$(FLOW_BUILD)/scan.odb: $(FLOW_STAMPS)/scan_swap.sha
	$(call run_stage,scan_swap,$(OPENROAD) -exit flow/scan_swap.tcl)

$(FLOW_STAMPS)/place.sha: $(FLOW_BUILD)/scan.odb FORCE
	$(content_stamp)
$(FLOW_BUILD)/place.odb: $(FLOW_STAMPS)/place.sha
	$(call run_stage,place,$(OPENROAD) -exit flow/place.tcl)

$(FLOW_STAMPS)/cts.sha: $(FLOW_BUILD)/place.odb FORCE
	$(content_stamp)
$(FLOW_BUILD)/cts.odb: $(FLOW_STAMPS)/cts.sha
	$(call run_stage,cts,$(OPENROAD) -exit flow/cts.tcl)

$(FLOW_STAMPS)/scan_stitch.sha: $(FLOW_BUILD)/cts.odb FORCE
	$(content_stamp)
$(FLOW_BUILD)/stitch.odb: $(FLOW_STAMPS)/scan_stitch.sha
	$(call run_stage,scan_stitch,$(OPENROAD) -exit flow/scan_stitch.tcl)

$(FLOW_STAMPS)/repair.sha: $(FLOW_BUILD)/stitch.odb FORCE
	$(content_stamp)
$(FLOW_BUILD)/repair.odb: $(FLOW_STAMPS)/repair.sha
	$(call run_stage,repair,$(OPENROAD) -exit flow/repair.tcl)
	$(call run_stage,repair_shift,$(OPENROAD) -exit flow/repair_shift.tcl)

$(FLOW_STAMPS)/grt.sha: $(FLOW_BUILD)/repair.odb FORCE
	$(content_stamp)
$(FLOW_BUILD)/grt.odb: $(FLOW_STAMPS)/grt.sha
	$(call run_stage,grt,$(OPENROAD) -exit flow/grt.tcl)

$(FLOW_STAMPS)/route.sha: $(FLOW_BUILD)/grt.odb FORCE
	$(content_stamp)
$(FLOW_BUILD)/route.odb: $(FLOW_STAMPS)/route.sha
	$(call run_stage,route,$(OPENROAD) -exit flow/route.tcl)

# hold left on the routed wires is mended mode by mode with threshold swaps, which move no wire
$(FLOW_STAMPS)/eco.sha: $(FLOW_BUILD)/route.odb FORCE
	$(content_stamp)
$(FLOW_BUILD)/eco.odb: $(FLOW_STAMPS)/eco.sha
	$(call run_stage,eco_func,env OPENROAD=$(OPENROAD) ECO_MODE=func ECO_INPUT=$(FLOW_BUILD)/route.odb ECO_OUTPUT=$(FLOW_BUILD)/eco_func.odb $(OPENROAD) -exit flow/eco.tcl)
	$(call run_stage,eco_shift,env OPENROAD=$(OPENROAD) ECO_MODE=shift ECO_INPUT=$(FLOW_BUILD)/eco_func.odb ECO_OUTPUT=$(FLOW_BUILD)/eco.odb $(OPENROAD) -exit flow/eco.tcl)

$(FLOW_STAMPS)/final.sha: $(FLOW_BUILD)/eco.odb FORCE
	$(content_stamp)
$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.spef $(FLOW_BUILD)/final_chains.txt &: $(FLOW_STAMPS)/final.sha
	$(call run_stage,final,$(OPENROAD) -exit flow/final.tcl)

# the macros have no layout of their own, so their cells stay empty in the stream
$(FLOW_STAMPS)/gds.sha: $(FLOW_BUILD)/final.def FORCE
	$(content_stamp)
$(FLOW_BUILD)/final.gds: $(FLOW_STAMPS)/gds.sha
	$(call run_stage,gds,env GDS_ALLOW_EMPTY='fakeram_256x(64|128)' QT_QPA_PLATFORM=offscreen klayout -zz \
		-rd design_name=delta_scheduler -rd in_def=$(FLOW_BUILD)/final.def \
		-rd in_files="$(shell tclsh <<< 'source $(FLOW_SETTINGS); puts $$cell_gds')" \
		-rd seal_file= -rd layer_map= -rd out_file=$(FLOW_BUILD)/final.gds -rd tech_file=$(FLOW_KIT)/asap7_7m.lyt \
		-r $(FLOW_HOME)/util/def2stream.py)

check-floorplan: $(FLOW_BUILD)/place.odb
	cd $(FLOW_ROOT) && CHECK_LAYOUT=$(FLOW_BUILD)/place.odb CHECK_START=$(FLOW_BUILD)/floorplan.odb CHECK_CHAINS=$(CHAINS_EXPECTED) \
		$(OPENROAD) -exit scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_LOGS)/check_floorplan.log

# the bad case must fail, and on exactly the items it was made for
FLOW_BAD_CASE := $(FLOW_ROOT)/tests/cases/floorplan_bad
check-floorplan-bad: $(FLOW_KIT)/asap7_tech_7m.lef
	@mkdir -p $(FLOW_LOGS)
	cd $(FLOW_ROOT) && if CHECK_LAYOUT=$(FLOW_BAD_CASE)/layout.def CHECK_SETTINGS=$(FLOW_BAD_CASE)/settings.tcl CHECK_CHAINS=1 \
		$(OPENROAD) -exit scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan_bad.log 2>&1; then \
		cat $(FLOW_LOGS)/check_floorplan_bad.log; echo "check-floorplan-bad: the check passed a bad layout"; exit 1; fi
	@cat $(FLOW_LOGS)/check_floorplan_bad.log
	@grep '^FAIL ' $(FLOW_LOGS)/check_floorplan_bad.log | grep -v check_floorplan | awk '{print $$2}' | sort > $(FLOW_LOGS)/check_floorplan_bad.items
	@if sort $(FLOW_BAD_CASE)/expected_failures.txt | diff - $(FLOW_LOGS)/check_floorplan_bad.items; then \
		echo "check-floorplan-bad: failed as expected"; else \
		echo "check-floorplan-bad: failed items differ from the expected ones"; exit 1; fi

include $(FLOW_DIR)/views.mk

# leave the including makefile's default goal alone
.DEFAULT_GOAL := $(flow_default_goal)
