# Bunchberry-RDO build: synthesis, layout and hand-off views of each level

SHELL := /bin/bash
.DELETE_ON_ERROR:

include tools/tools.mk

corner_lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))
corner_upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

-include flow/*/rules.mk

.PHONY: ci
ci:
	bash .ci/run

# Whole build and sign-off from a clean checkout
# The top reads the slice's views and never builds them, so the slice comes first.
# The top's level check needs the slice's own run, and the slice budget, the
# hand-off views and the own checks read the parasitics that the runs extract.
# A failing verdict does not stop the hand-off and the own checks, which read
# only the run's reports and parasitics, but it fails the target at the end.
SIGNOFF_FLAGS ?=
SIGNOFF_RECORD ?= --record
SIGNOFF_FAILED = build/signoff/failed

.PHONY: signoff release
signoff:
	mkdir -p build/signoff && rm -f $(SIGNOFF_FAILED)
	$(MAKE) slice
	$(MAKE) slice-signoff || echo rate_slice >> $(SIGNOFF_FAILED)
	$(MAKE) slice-budget
	$(MAKE) top-signoff || echo rate_est >> $(SIGNOFF_FAILED)
	$(MAKE) handoff
	$(MAKE) -k own-checks
	$(MAKE) compare-views
	$(MAKE) handoff-flat
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "sign-off did not pass: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi

# Release: the same run under the sign-off command's release bars, with nothing left open. A release
# compares its figures with runs/signoff.csv and can't rewrite it.
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release SIGNOFF_RECORD=

# Hand-off views for chip integration
# Each level gets its GDS, abstract, timing views at SS, TT and FF, netlist, parasitics and resolved
# constraints of each mode and corner. The parasitics are the ones that each level's sign-off run
# extracted, and the top's timing views and constraints are made on them too.
HANDOFF ?= build/handoff

.PHONY: handoff
handoff: slice-gds slice-views slice-sdc slice-spare-map top-gds top-views top-sdc top-spare-map
	mkdir -p $(HANDOFF)/rate_slice $(HANDOFF)/rate_est
	cp $(SLICE)/6_final.gds $(SLICE)/6_final.v $(SLICE)/spare_map.tsv $(HANDOFF)/rate_slice/
	cp $(SLICE)/views/rate_slice.lef $(SLICE)/views/rate_slice_*.lib $(HANDOFF)/rate_slice/
	cp $(slice_sdc_files) doc/slice_budget.rst flow/budgets/rate_slice_*.budget $(HANDOFF)/rate_slice/
	cp $(TOP)/final.gds $(TOP)/final.v $(TOP)/spare_map.tsv $(top_views) $(top_sdc_files) $(HANDOFF)/rate_est/
	for corner in SS TT FF; do \
	    cp $(SLICE_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF)/rate_slice/rate_slice.$$corner.spef && \
	    cp $(TOP_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF)/rate_est/rate_est.$$corner.spef || exit 1; \
	done

# Flat timing reports of both modes and both corners, once the own checks have run
.PHONY: handoff-flat
handoff-flat:
	for mode in func shift; do \
	    for corner in SS FF; do \
	        reports=$(CHECKS)/flat/$$mode/$$corner; \
	        mkdir -p $(HANDOFF)/flat/$$mode/$$corner && \
	        cp $$reports/check.log $$reports/setup.rpt $$reports/hold.rpt $$reports/hold_classes.tsv $$reports/setup_classes.tsv \
	            $$reports/budget.tsv $$reports/clock_arrivals.tsv $(HANDOFF)/flat/$$mode/$$corner/ || exit 1; \
	    done; \
	done

# Cases where the benches read them. Both benches open their case folders under build/eco/tests/cases,
# where release 1.2 kept its patched copy, so every run of theirs needs tests/cases copied there first.
BENCH_CASES := build/eco/tests/cases

.PHONY: bench-cases
bench-cases:
	rm -rf $(BENCH_CASES) && mkdir -p $(dir $(BENCH_CASES))
	cp -r tests/cases $(BENCH_CASES)

# Unit testbenches. A run passes only if it exits 0 and its last line is UNIT PASS. The ingress
# stage's bench runs twice, once with every register unknown at the start and once with the stage
# under test from random states. The STATUS bench builds the whole estimator around a synchroniser
# model that may pass each change a pclk cycle late, and runs from three seeds. The candidate sums'
# bench runs twice, the second time with rate_sum from random states.
UNIT ?= build/unit
UNIT_TIMEOUT ?= 300

# $(call unit_run,folder,bench top,bench and rtl files,seed,module started at random,first summary line)
unit_run = mkdir -p $(1) && printf '%s\n' $(abspath $(3)) > $(1)/files.f && \
    { timeout $(UNIT_TIMEOUT) $(call simulate,$(1)/files.f,$(2),$(4),$(5)) > $(1)/bench.log 2> $(1)/simulator.log; \
    status=$$?; verdict=$$(tail -n 1 $(1)/bench.log); \
    grep -E '^FAIL ' $(1)/bench.log | head -10; sed -n '/^$(6)/,$$p' $(1)/bench.log; \
    if [ $$status -ne 0 ]; then tail -10 $(1)/simulator.log; fi; \
    echo "$(1): exit $$status, last line: $${verdict:-none}"; \
    [ $$status -eq 0 ] && [ "$$verdict" = "UNIT PASS" ]; }

design_files = $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' designs/$(1).json)
macro_models = $(wildcard rtl/macros/*.sv)
ingress_files = tb/ingress_stage_tb.sv rtl/ingress_stage.sv
status_files = tb/status_sync_tb.sv tb/sync_2ff_skew.sv $(filter-out rtl/sync_2ff.sv,$(call design_files,rate_est)) \
    $(macro_models)
rate_sum_files = tb/rate_sum_tb.sv rtl/rate_sum.sv rtl/rate_sum_slice.sv rtl/egress.sv

.PHONY: unit-benches unit-benches-bad
unit-benches:
	@$(call unit_run,$(UNIT)/ingress_stage/four_state,ingress_stage_tb,$(ingress_files),1,,words accepted)
	@$(call unit_run,$(UNIT)/ingress_stage/random_start,ingress_stage_tb,$(ingress_files),2,ingress_stage,words accepted)
	@$(call unit_run,$(UNIT)/status_sync/seed_1,status_sync_tb,$(status_files),1,,status reads)
	@$(call unit_run,$(UNIT)/status_sync/seed_2,status_sync_tb,$(status_files),2,,status reads)
	@$(call unit_run,$(UNIT)/status_sync/seed_3,status_sync_tb,$(status_files),3,,status reads)
	@$(call unit_run,$(UNIT)/rate_sum/four_state,rate_sum_tb,$(rate_sum_files),1,,INFO rates)
	@$(call unit_run,$(UNIT)/rate_sum/random_start,rate_sum_tb,$(rate_sum_files),2,rate_sum,INFO rates)

# The ingress bench on two broken copies of the stage, each of which must end in UNIT FAIL by the
# check named. With held missing its skid term the stage differs only from states that no reset leads
# to, so only the run from random states can show it.
# table_write_tb writes a cost table into a slice while a lane is inside a block. Its last line is
# UNIT PASS once the stimulus has been applied, so a failed run means that the simulator failed it,
# and the log must name the slice's table write assertion.
# The candidate sums' bench on a slice sum whose tag pointer never leaves its reset value, so the
# lowest complete tag always leaves first, must fail the tags' turns check.
unit_bad = $(UNIT)/bad
unit-benches-bad:
	mkdir -p $(unit_bad)
	sed '/skid_second_q <= pin_q;/d' rtl/ingress_stage.sv > $(unit_bad)/skid_second.sv
	! cmp -s rtl/ingress_stage.sv $(unit_bad)/skid_second.sv
	sed "/assign held/s/ | skid_count_q != 2'd0//" rtl/ingress_stage.sv > $(unit_bad)/held.sv
	! cmp -s rtl/ingress_stage.sv $(unit_bad)/held.sv
	@! ( $(call unit_run,$(unit_bad)/skid_second,ingress_stage_tb,tb/ingress_stage_tb.sv $(unit_bad)/skid_second.sv,1,,words accepted) )
	tail -n 1 $(unit_bad)/skid_second/bench.log | grep -qx 'UNIT FAIL'
	grep -q '^FAIL order ' $(unit_bad)/skid_second/bench.log
	@! ( $(call unit_run,$(unit_bad)/held,ingress_stage_tb,tb/ingress_stage_tb.sv $(unit_bad)/held.sv,2,ingress_stage,words accepted) )
	tail -n 1 $(unit_bad)/held/bench.log | grep -qx 'UNIT FAIL'
	grep -q '^FAIL held ' $(unit_bad)/held/bench.log
	@! ( $(call unit_run,$(unit_bad)/table_write,table_write_tb,tb/table_write_tb.sv $(call design_files,rate_slice) \
	    $(macro_models),1,,table word written) )
	tail -n 1 $(unit_bad)/table_write/bench.log | grep -qx 'UNIT PASS'
	grep -q 'table_write_while_busy' $(unit_bad)/table_write/bench.log $(unit_bad)/table_write/simulator.log
	sed '242s/if (!rst_n) begin/if (!(!rst_n)) begin/' rtl/rate_sum_slice.sv > $(unit_bad)/tag_pointer.sv
	! cmp -s rtl/rate_sum_slice.sv $(unit_bad)/tag_pointer.sv
	@! ( $(call unit_run,$(unit_bad)/tag_pointer,rate_sum_tb,tb/rate_sum_tb.sv rtl/rate_sum.sv $(unit_bad)/tag_pointer.sv \
	    rtl/egress.sv,1,,INFO rates) )
	tail -n 1 $(unit_bad)/tag_pointer/bench.log | grep -qx 'UNIT FAIL'
	grep -q '^FAIL tag_turns ' $(unit_bad)/tag_pointer/bench.log
