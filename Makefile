SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/delta_scheduler.toml
BUILD := build/delta_scheduler

include flow/flow.mk

.PHONY: ci bench mutants early model hand-mutants equiv random-sweep random-sweep-bad sustained-rate-bad reset-check reset-check-bad scan-shift scan-shift-bad signoff signoff-record power-sources picture

# landing checks
ci: bench random-sweep random-sweep-bad sustained-rate-bad reset-check reset-check-bad check-stack check-stack-bad check-gds-layers-bad check-views check-views-bad place check-floorplan check-floorplan-bad check-targets-bad early

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

early: $(BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.odb

MODELS := filter_pipeline pool_protocol

# outside CI: each model must finish within the 900 s timeout
model:
	mkdir -p build/murphi
	for model in $(MODELS); do \
	  rumur --threads 4 --deadlock-detection stuck murphi/$$model.m -o build/murphi/$$model.c && \
	  cc -O2 -mcx16 -o build/murphi/$$model build/murphi/$$model.c -lpthread && \
	  timeout 900 build/murphi/$$model > build/murphi/$$model.log || { tail -40 build/murphi/$$model.log; exit 1; }; \
	  grep -E 'No error found|states, .* rules fired' build/murphi/$$model.log; \
	done

reset-check:
	tests/reset_xcheck/run.sh

# random traffic over many seeds; the bench's own runs take seeds 1 and 2 only
SWEEP_SEEDS ?= 300
random-sweep:
	tests/random_sweep/run.sh $(SWEEP_SEEDS) 8

# hand mutants of the drain, filters, enqueue, egress and chunk manager, about 17 minutes at four processes;
# it stops on a mutant list or unit list that no longer fits the RTL or the bench
hand-mutants:
	tests/hand_mutants/run.sh build/hand_mutants

# outside CI: the filters, drain, chunk manager and partial chunk array against release 1.1 by eqy and sby,
# about 32 minutes at four threads; every proof must fail on its bad copy
equiv:
	tests/equiv/run.sh build/equiv

# the sweep must fail on a copy with release 1.1's first commit and hand-off rules
random-sweep-bad:
	rm -rf build/random_sweep_bad
	mkdir -p build/random_sweep_bad/copy/build
	git archive HEAD | tar -x -C build/random_sweep_bad/copy
	cd build/random_sweep_bad/copy && patch -s -p1 < tests/faults/advance_faults.patch
	if build/random_sweep_bad/copy/tests/random_sweep/run.sh 100 8 > build/random_sweep_bad/run.log 2>&1; then \
	  echo "random-sweep-bad: the sweep passed the RTL with the old commit and hand-off rules"; exit 1; fi
	grep '^RANDOM SWEEP FAIL' build/random_sweep_bad/run.log

# the extra bench's rate monitor must fail a copy whose drain has no chunk of prefetch
sustained-rate-bad:
	tests/faults/sustained_rate_bad.sh build/sustained_rate_bad

# the reset check must fail on a copy whose egress valid flop has no reset
reset-check-bad:
	rm -rf build/reset_xcheck_bad
	mkdir -p build/reset_xcheck_bad/copy/build
	git archive HEAD | tar -x -C build/reset_xcheck_bad/copy
	cd build/reset_xcheck_bad/copy && patch -s -p1 < tests/faults/egress_valid_no_reset.patch
	if build/reset_xcheck_bad/copy/tests/reset_xcheck/run.sh > build/reset_xcheck_bad/run.log 2>&1; then \
	  echo "reset-check-bad: the check passed a design without the egress valid reset"; exit 1; fi
	grep '^RESET XCHECK FAIL' build/reset_xcheck_bad/run.log

# the chains' order and lengths come from the committed scan file, which make views writes
SCAN_FILE := views/delta_scheduler_scan.txt
scan-shift: $(BUILD)/final.v
	tests/scan_shift/run.sh $(BUILD)/final.v $(SCAN_FILE)

# the scan shift check must fail on a netlist with one flop cut out of chain 3, and on a scan file
# with two flops of chain 5 out of order
scan-shift-bad: $(BUILD)/final.v
	tests/scan_shift/run_bad.sh $(BUILD)/final.v $(SCAN_FILE)

CHECKS_DIR := $(FLOW_ROOT)/build/checks
PYTHON_EXE ?= python3

.PHONY: check-gds-layers check-gds-layers-bad check-stack check-stack-bad check-targets check-targets-bad check-chains \
	check-views check-views-bad

# a check run on a bad input must fail, and on exactly the expected items
define expect_failure
	@mkdir -p $(CHECKS_DIR)
	cd $(FLOW_ROOT) && if $(2) > $(CHECKS_DIR)/$(1).log 2>&1; then \
		cat $(CHECKS_DIR)/$(1).log; echo "$(1): the check passed a bad input"; exit 1; fi
	@grep '^FAIL ' $(CHECKS_DIR)/$(1).log | awk '{print $$2}' | sort > $(CHECKS_DIR)/$(1).items
	@if sort $(3) | diff - $(CHECKS_DIR)/$(1).items; then echo "$(1): failed as expected"; else \
		cat $(CHECKS_DIR)/$(1).log; echo "$(1): failed items differ from the expected ones"; exit 1; fi
endef

check-gds-layers: $(FLOW_BUILD)/final.gds
	@mkdir -p $(FLOW_LOGS)
	cd $(FLOW_ROOT) && $(PYTHON_EXE) scripts/check_gds_layers.py $(FLOW_BUILD)/final.gds 2>&1 | tee $(FLOW_LOGS)/check_gds_layers.log

GDS_BAD_CASE := $(FLOW_ROOT)/tests/cases/gds_layers_bad
check-gds-layers-bad:
	cd $(FLOW_ROOT) && $(PYTHON_EXE) $(GDS_BAD_CASE)/make_gds.py $(CHECKS_DIR)/gds_layers_bad
	$(call expect_failure,gds_layers_bad_layers,$(PYTHON_EXE) scripts/check_gds_layers.py $(CHECKS_DIR)/gds_layers_bad/layers.gds,$(GDS_BAD_CASE)/layers.expected)
	$(call expect_failure,gds_layers_bad_empty,$(PYTHON_EXE) scripts/check_gds_layers.py $(CHECKS_DIR)/gds_layers_bad/empty.gds,$(GDS_BAD_CASE)/empty.expected)
	$(call expect_failure,gds_layers_bad_garbage,$(PYTHON_EXE) scripts/check_gds_layers.py $(CHECKS_DIR)/gds_layers_bad/garbage.gds,$(GDS_BAD_CASE)/garbage.expected)
	$(call expect_failure,gds_layers_bad_missing,$(PYTHON_EXE) scripts/check_gds_layers.py $(CHECKS_DIR)/gds_layers_bad/missing.gds,$(GDS_BAD_CASE)/missing.expected)

check-stack: $(FLOW_KIT)/asap7_tech_7m.lef
	@mkdir -p $(FLOW_LOGS)
	cd $(FLOW_ROOT) && tclsh scripts/check_stack.tcl $(FLOW_KIT)/asap7_tech_7m.lef $(FLOW_KIT)/removed_items.txt 2>&1 | tee $(FLOW_LOGS)/check_stack.log

STACK_BAD_CASE := $(FLOW_ROOT)/tests/cases/stack_bad
check-stack-bad: $(FLOW_KIT)/asap7_tech_7m.lef
	cd $(FLOW_ROOT) && tclsh $(STACK_BAD_CASE)/make_cases.tcl $(FLOW_KIT) $(CHECKS_DIR)/stack_bad
	$(call expect_failure,stack_bad_changed_line,tclsh scripts/check_stack.tcl $(CHECKS_DIR)/stack_bad/changed_line.lef $(CHECKS_DIR)/stack_bad/changed_line.txt,$(STACK_BAD_CASE)/changed_line.expected)
	$(call expect_failure,stack_bad_m6_removed,tclsh scripts/check_stack.tcl $(CHECKS_DIR)/stack_bad/m6_removed.lef $(CHECKS_DIR)/stack_bad/m6_removed.txt,$(STACK_BAD_CASE)/m6_removed.expected)
	$(call expect_failure,stack_bad_unrecorded,tclsh scripts/check_stack.tcl $(CHECKS_DIR)/stack_bad/unrecorded.lef $(CHECKS_DIR)/stack_bad/unrecorded.txt,$(STACK_BAD_CASE)/unrecorded.expected)

# the cell count is judged as placed; the routed database gives the threshold mix and the clock gates
check-targets: $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/final.odb
	@mkdir -p $(FLOW_LOGS)
	cd $(FLOW_ROOT) && CHECK_LAYOUT=$(FLOW_BUILD)/place.odb $(OPENROAD) -exit scripts/check_targets.tcl 2>&1 | tee $(FLOW_LOGS)/check_targets_place.log
	cd $(FLOW_ROOT) && CHECK_LAYOUT=$(FLOW_BUILD)/final.odb CHECK_COUNT=0 $(OPENROAD) -exit scripts/check_targets.tcl 2>&1 | tee $(FLOW_LOGS)/check_targets_final.log

TARGETS_BAD_CASE := $(FLOW_ROOT)/tests/cases/targets_bad
check-targets-bad: $(FLOW_BUILD)/place.odb
	@mkdir -p $(CHECKS_DIR)/targets_bad
	cd $(FLOW_ROOT) && for case in slvt ungated fewer; do \
		CASE_NAME=$$case CASE_SOURCE=$(FLOW_BUILD)/place.odb CASE_OUTPUT=$(CHECKS_DIR)/targets_bad/$$case.odb \
		$(OPENROAD) -exit $(TARGETS_BAD_CASE)/make_case.tcl > $(CHECKS_DIR)/targets_bad/$$case.log 2>&1 || { cat $(CHECKS_DIR)/targets_bad/$$case.log; exit 1; }; \
	done
	@# a case fails on its own items besides those that the unmodified layout fails
	cd $(FLOW_ROOT) && CHECK_LAYOUT=$(FLOW_BUILD)/place.odb $(OPENROAD) -exit scripts/check_targets.tcl > $(CHECKS_DIR)/targets_bad/source.log 2>&1 || true
	@grep '^FAIL ' $(CHECKS_DIR)/targets_bad/source.log | awk '{print $$2}' > $(CHECKS_DIR)/targets_bad/source.items || true
	@for case in slvt ungated fewer; do \
		{ cat $(TARGETS_BAD_CASE)/$$case.expected; cat $(CHECKS_DIR)/targets_bad/source.items; } | sort -u > $(CHECKS_DIR)/targets_bad/$$case.expected; \
	done
	$(call expect_failure,targets_bad_slvt,CHECK_LAYOUT=$(CHECKS_DIR)/targets_bad/slvt.odb $(OPENROAD) -exit scripts/check_targets.tcl,$(CHECKS_DIR)/targets_bad/slvt.expected)
	$(call expect_failure,targets_bad_ungated,CHECK_LAYOUT=$(CHECKS_DIR)/targets_bad/ungated.odb $(OPENROAD) -exit scripts/check_targets.tcl,$(CHECKS_DIR)/targets_bad/ungated.expected)
	$(call expect_failure,targets_bad_fewer,CHECK_LAYOUT=$(CHECKS_DIR)/targets_bad/fewer.odb $(OPENROAD) -exit scripts/check_targets.tcl,$(CHECKS_DIR)/targets_bad/fewer.expected)
	@# the fewer case must fail below the range, whatever the unmodified layout's count
	@awk '/^FAIL cell_count/ {if ($$3 + 0 < $$(NF - 2) + 0) low = 1} END {exit !low}' $(CHECKS_DIR)/targets_bad_fewer.log \
		|| { grep cell_count $(CHECKS_DIR)/targets_bad_fewer.log; echo "targets_bad_fewer: the count is not below the range"; exit 1; }

# floorplan, pins and chains on the routed database
check-chains: $(FLOW_BUILD)/final.odb
	cd $(FLOW_ROOT) && CHECK_LAYOUT=$(FLOW_BUILD)/final.odb CHECK_START=$(FLOW_BUILD)/floorplan.odb CHECK_CHAINS=1 \
		$(OPENROAD) -exit scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_LOGS)/check_chains.log

# ports of the RTL's top, against the committed abstract and timing models
RTL_PORTS := $(CHECKS_DIR)/rtl_ports.json
define rtl_ports
	@mkdir -p $(CHECKS_DIR)
	cd $(FLOW_ROOT) && $(YOSYS) -q -p "read_liberty -lib $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
		$(FLOW_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(FLOW_PLATFORM)/lib/NLDM/fakeram_256x128.lib; \
		read_slang --top delta_scheduler $(FLOW_RTL); select -module delta_scheduler; write_json -selected $(RTL_PORTS)"
endef
VIEWS_LIBERTY = $(VIEWS_CORNERS:%=delta_scheduler_%.lib)
# the process monitor's keep-out, as the floorplan makes it
KEEPOUT_ARGS = --keepout-size $(shell sed -n 's/^set keepout_size \([0-9.]*\)$$/\1/p' $(FLOW_DIR)/settings.tcl) \
	--keepout-layers $(shell sed -n 's/^set keepout_layers {\(.*\)}$$/\1/p' $(FLOW_DIR)/settings.tcl)

check-views:
	$(rtl_ports)
	cd $(FLOW_ROOT) && $(PYTHON_EXE) scripts/check_views.py --rtl-ports $(RTL_PORTS) --lef views/delta_scheduler.lef \
		--liberty $(addprefix views/,$(VIEWS_LIBERTY)) $(KEEPOUT_ARGS)

VIEWS_BAD_CASE := $(FLOW_ROOT)/tests/cases/views_bad
check-views-bad:
	$(rtl_ports)
	cd $(FLOW_ROOT) && $(PYTHON_EXE) $(VIEWS_BAD_CASE)/make_cases.py views $(CHECKS_DIR)/views_bad
	$(call expect_failure,views_bad,$(PYTHON_EXE) scripts/check_views.py --rtl-ports $(RTL_PORTS) \
		--lef $(CHECKS_DIR)/views_bad/delta_scheduler.lef --liberty $(addprefix $(CHECKS_DIR)/views_bad/,$(VIEWS_LIBERTY)) \
		$(KEEPOUT_ARGS),$(VIEWS_BAD_CASE)/expected_failures.txt)
	$(call expect_failure,views_bad_closed_corner,$(PYTHON_EXE) scripts/check_views.py --rtl-ports $(RTL_PORTS) \
		--lef $(CHECKS_DIR)/views_bad/closed_corner/delta_scheduler.lef --liberty $(addprefix views/,$(VIEWS_LIBERTY)) \
		$(KEEPOUT_ARGS),$(VIEWS_BAD_CASE)/closed_corner_failures.txt)

# outside CI: everything from a clean checkout to GDS and the views, the sign-off run and every own check.
# only SIGNOFF PASS with every own check passing signs the block off
OWN_CHECKS := check-stack check-stack-bad check-gds-layers check-gds-layers-bad check-targets check-targets-bad \
	check-chains check-floorplan-bad scan-shift scan-shift-bad reset-check reset-check-bad check-views check-views-bad \
	random-sweep random-sweep-bad sustained-rate-bad
signoff: gds views
	@mkdir -p build/signoff; failed=""; \
	signoff run $(SIGNOFF_CONFIG) 2>&1 | tee build/signoff/run.log; \
	tail -1 build/signoff/run.log | grep -q '^SIGNOFF PASS' || failed="$$failed signoff"; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "make signoff: not signed off:$$failed"; exit 1; fi; \
	echo "make signoff: SIGNOFF PASS and every own check passed"

# renews runs/signoff.csv from a full run, to be committed
signoff-record: gds views
	signoff run $(SIGNOFF_CONFIG) --record

# the feed points that the power grid stage lists, copied into the sign-off configuration
POWER_SOURCES := signoff/delta_scheduler.power.toml
power-sources: $(BUILD)/pdn.odb
	{ echo "# written by 'make power-sources' from the feed points that flow/pdn.tcl lists"; cat $(BUILD)/power_sources.toml; } > $(POWER_SOURCES)

# the README's picture of the routed block, committed with this generator
picture: $(BUILD)/final.odb
	$(OPENROAD) -exit flow/picture.tcl

.PHONY: unit-breakdown

# cells by unit and kind of each revision, from a hierarchical synthesis beside the flow's flat one;
# the first and the last revision are compared, and each revision is read from a fresh archive
UNIT_BREAKDOWN_REVISIONS ?= 3692f10 ce5eb10
UNIT_BREAKDOWN := build/unit_breakdown
unit-breakdown:
	rm -rf $(UNIT_BREAKDOWN)
	for revision in $(UNIT_BREAKDOWN_REVISIONS); do \
	  mkdir -p $(UNIT_BREAKDOWN)/$$revision/checkout/build && \
	  git archive $$revision | tar -x -C $(UNIT_BREAKDOWN)/$$revision/checkout && \
	  ROOT=$(UNIT_BREAKDOWN)/$$revision/checkout OUT=$(UNIT_BREAKDOWN)/$$revision \
	    $(YOSYS) -c scripts/unit_breakdown.tcl > $(UNIT_BREAKDOWN)/$$revision/unit_breakdown.log 2>&1 && \
	  (cd $(UNIT_BREAKDOWN)/$$revision/checkout && $(YOSYS) -c flow/synth.tcl) > $(UNIT_BREAKDOWN)/$$revision/synth.log 2>&1 \
	    || { tail -20 $(UNIT_BREAKDOWN)/$$revision/*.log; exit 1; }; \
	done
	$(PYTHON_EXE) scripts/unit_breakdown.py \
	  $(foreach revision,$(UNIT_BREAKDOWN_REVISIONS),$(revision)=$(UNIT_BREAKDOWN)/$(revision)) \
	  $(foreach revision,$(UNIT_BREAKDOWN_REVISIONS),--flat $(revision)=$(UNIT_BREAKDOWN)/$(revision)/checkout/build/delta_scheduler/synth_cells.txt) \
	  > $(UNIT_BREAKDOWN)/unit_breakdown.rst
	cat $(UNIT_BREAKDOWN)/unit_breakdown.rst
