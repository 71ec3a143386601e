SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/delta_scheduler.toml
BUILD := build/delta_scheduler

include flow/flow.mk

.PHONY: ci bench mutants early model reset-check reset-check-bad scan-shift scan-shift-bad signoff

# landing checks
ci: bench reset-check reset-check-bad place check-floorplan check-floorplan-bad early

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

early: $(BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.odb

MODELS := filter_pipeline pool_protocol

# outside CI: each model must finish within five minutes
model:
	mkdir -p build/murphi
	for model in $(MODELS); do \
	  rumur --threads 4 --deadlock-detection stuck murphi/$$model.m -o build/murphi/$$model.c && \
	  cc -O2 -mcx16 -o build/murphi/$$model build/murphi/$$model.c -lpthread && \
	  timeout 300 build/murphi/$$model > build/murphi/$$model.log || { tail -40 build/murphi/$$model.log; exit 1; }; \
	  grep -E 'No error found|states, .* rules fired' build/murphi/$$model.log; \
	done

reset-check:
	tests/reset_xcheck/run.sh

# the reset check must fail on a copy whose egress valid flop has no reset
reset-check-bad:
	rm -rf build/reset_xcheck_bad
	mkdir -p build/reset_xcheck_bad/copy/build
	git archive HEAD | tar -x -C build/reset_xcheck_bad/copy
	cd build/reset_xcheck_bad/copy && patch -s -p1 < tests/faults/egress_valid_no_reset.patch
	if build/reset_xcheck_bad/copy/tests/reset_xcheck/run.sh > build/reset_xcheck_bad/run.log 2>&1; then \
	  echo "reset-check-bad: the check passed a design without the egress valid reset"; exit 1; fi
	grep '^RESET XCHECK FAIL' build/reset_xcheck_bad/run.log

scan-shift: $(BUILD)/final.v
	tests/scan_shift/run.sh $(BUILD)/final.v $(BUILD)/final_chains.txt

# the scan shift check must fail on a copy of the netlist with one flop cut out of chain 3
scan-shift-bad: $(BUILD)/final.v
	tests/scan_shift/run_bad.sh $(BUILD)/final.v $(BUILD)/final_chains.txt
