# Bunchberry-RDO build: synthesis, layout and hand-off views of each level

SHELL := /bin/bash
.DELETE_ON_ERROR:

include tools/tools.mk
-include flow/*/rules.mk

.PHONY: ci
ci:
	bash .ci/run

# Whole build and sign-off from a clean checkout
# The top reads the slice's views and never builds them, so the slice comes first.
# The top's level check needs the slice's own run, and the slice budget, the
# hand-off views and the own checks read the parasitics that the runs extract.
.PHONY: signoff
signoff:
	$(MAKE) slice
	$(MAKE) slice-signoff
	$(MAKE) slice-budget
	$(MAKE) top-signoff
	$(MAKE) handoff
	$(MAKE) -k own-checks
	$(MAKE) handoff-flat

# Hand-off views for chip integration
HANDOFF ?= build/handoff

.PHONY: handoff
# The parasitics are the ones that each level's sign-off run extracted.
handoff: slice-gds slice-views top-gds
	mkdir -p $(HANDOFF)/rate_slice $(HANDOFF)/rate_est
	cp $(SLICE)/6_final.gds $(SLICE)/6_final.v $(HANDOFF)/rate_slice/
	cp $(SLICE)/views/rate_slice.lef $(SLICE)/views/rate_slice_*.lib $(HANDOFF)/rate_slice/
	cp $(SLICE_SDC) doc/slice_budget.rst flow/budgets/rate_slice_*.budget $(HANDOFF)/rate_slice/
	cp $(TOP)/final.gds $(TOP)/final.v $(TOP_SDC) $(HANDOFF)/rate_est/
	for level in rate_slice rate_est; do \
	    for corner in SS TT FF; do \
	        cp build/signoff/$$level/parasitics/$$corner.spef $(HANDOFF)/$$level/$$level.$$corner.spef || exit 1; \
	    done; \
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
