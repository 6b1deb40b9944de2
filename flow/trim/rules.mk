# Release 1.2: the trailing-zero change as patches on a copy of the sources, and as an ECO on the routed
# release 1.1 slice

# Patched copy of the RTL, model, testbenches and cases. The released files stay as they are, so that
# release 1.1 still builds from them. The cases are written again by the patched model, and
# cases_changed.txt lists the released cases whose expected rates differ.
ECO_SRC := build/eco
eco_patches = $(sort $(wildcard eco/*.patch))
eco_released = $(shell git ls-files rtl model tb tests/cases 2>/dev/null)

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied

# The copy is made beside the last one and only files whose contents differ replace it, so that a later
# stage reruns only when its inputs change.
$(ECO_SRC)/applied: $(eco_patches) $(eco_released)
	rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new/tests $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC).new/
	cp -r tests/cases $(ECO_SRC).new/tests/
	for patch in $(eco_patches); do patch -p1 -s -d $(ECO_SRC).new --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(ECO_SRC).new && python3 model/test_model.py > model_test.log 2>&1 || { tail -20 model_test.log; exit 1; }
	cd $(ECO_SRC).new && python3 model/make_cases.py > make_cases.log 2>&1 || { tail -20 make_cases.log; exit 1; }
	diff -rq tests/cases $(ECO_SRC).new/tests/cases | sed 's|$(ECO_SRC).new|$(ECO_SRC)|g' | sort > $(ECO_SRC).new/cases_changed.txt || true
	grep -c '^Files .* differ$$' $(ECO_SRC).new/cases_changed.txt | sed 's/$$/ released case files changed/' || true
	rsync -r --checksum --delete --exclude applied $(ECO_SRC).new/ $(ECO_SRC)/
	rm -rf $(ECO_SRC).new
	touch $@

$(ECO_SRC)/rtl/%.sv: $(ECO_SRC)/applied ;

# The patched slice, synthesized as release 1.1's was: the reference for the ECO's equivalence and the
# measure of its size.
ECO_SLICE ?= build/rate_slice_eco
ECO_SLICE_DESIGN := designs/rate_slice_eco.json
eco_slice_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SLICE_DESIGN))

.PHONY: slice-trim-synth
slice-trim-synth: $(ECO_SLICE)/synth.v

$(ECO_SLICE)/synth.v: $(eco_slice_files) $(ECO_SLICE_DESIGN) $(SLICE_SDC) tools/synth.tcl
	$(call synthesize,rate_slice,$(ECO_SLICE),$(eco_slice_files),$(SLICE_SDC),rst_n,$(SLICE_PARAMETERS))
	python3 flow/common/cell_report.py $(ECO_SLICE)/synth.v > $(ECO_SLICE)/synth_cells.txt
	cat $(ECO_SLICE)/synth_cells.txt

# The netlist change, from the patched RTL: each lane's trailing-zero logic with its output select,
# synthesized at the lane's sum width, which is 11 bits more than its scan index.
eco_lane_sum_bits = 15 17 19 21
eco_delta_files = $(ECO_SRC)/rtl/lane_trim.sv eco/trim_delta.sv
eco_deltas = $(foreach lane,0 1 2 3,$(ECO_SLICE)/delta/lane$(lane)/synth.v)

$(ECO_SLICE)/delta/lane%/synth.v: $(ECO_SRC)/rtl/lane_trim.sv eco/trim_delta.sv eco/trim_delta.sdc tools/synth.tcl
	$(call synthesize,trim_delta,$(@D),$(eco_delta_files),eco/trim_delta.sdc,,SUM_BITS=$(word $(shell echo $$(($*+1))),$(eco_lane_sum_bits)))

# The ECO on the routed slice of release 1.1, which the slice's own rules build. Its 6_final is what the
# ECO's sign-off reads.
eco_slice_env = $(slice_repair_env) START_DIR=$(abspath $(SLICE)) DELTA=$(abspath $(ECO_SLICE))/delta/cells.tcl

.PHONY: slice-trim slice-trim-gds
slice-trim: $(ECO_SLICE)/6_final.odb

$(ECO_SLICE)/delta/cells.tcl: $(eco_deltas) flow/trim/delta.py
	python3 flow/trim/delta.py $(eco_deltas) --out $@

$(ECO_SLICE)/6_final.odb $(ECO_SLICE)/6_final.def $(ECO_SLICE)/6_final.v $(ECO_SLICE)/6_final.spef &: $(SLICE)/6_final.odb \
		$(SLICE)/6_final.spef $(SLICE)/scan_chains.txt $(ECO_SLICE)/delta/cells.tcl flow/trim/trim.tcl flow/trim/trim_scan.tcl flow/trim/settings.tcl \
		flow/slice/settings.tcl flow/common/eco.tcl flow/common/checks.tcl flow/common/clock_report.tcl
	$(call layout,flow/trim/trim.tcl,$(ECO_SLICE),6_trim,$(eco_slice_env))
	grep -E '^(trim|eco|Design area)' $(ECO_SLICE)/6_trim.log

# GDS of the ECO slice
slice-trim-gds: $(ECO_SLICE)/6_final.gds

$(ECO_SLICE)/6_final.gds: $(ECO_SLICE)/6_final.odb
	$(call merge_gds,rate_slice,$(ECO_SLICE)/6_final.def,$@,$(ECO_SLICE)/gds,$(asap7_lefs),$(asap7_cell_gds),fake.*)

# Views of the ECO slice for the top, each corner in a session of its own, as the slice's are made
eco_slice_views = $(ECO_SLICE)/views/rate_slice.lef $(ECO_SLICE)/views/rate_slice_ss.lib $(ECO_SLICE)/views/rate_slice_tt.lib \
    $(ECO_SLICE)/views/rate_slice_ff.lib
eco_view_env = $(slice_layout_env) SDC_NO_DRIVER=1 VIEW_STAGE=6_final VIEW_SPEF=$(abspath $(ECO_SLICE))/6_final.spef

.PHONY: slice-trim-views
slice-trim-views: $(eco_slice_views) $(ECO_SLICE)/views/ROUTED

$(ECO_SLICE)/views/rate_slice.lef $(ECO_SLICE)/views/rate_slice_ss.lib &: $(ECO_SLICE)/6_final.odb $(ECO_SLICE)/6_final.spef \
		flow/slice/views.tcl
	$(call layout,flow/slice/views.tcl,$(ECO_SLICE),views_ss,$(eco_view_env) CORNER=SS)

$(ECO_SLICE)/views/rate_slice_tt.lib: $(ECO_SLICE)/6_final.odb $(ECO_SLICE)/6_final.spef flow/slice/views.tcl
	$(call layout,flow/slice/views.tcl,$(ECO_SLICE),views_tt,$(eco_view_env) CORNER=TT)

$(ECO_SLICE)/views/rate_slice_ff.lib: $(ECO_SLICE)/6_final.odb $(ECO_SLICE)/6_final.spef flow/slice/views.tcl
	$(call layout,flow/slice/views.tcl,$(ECO_SLICE),views_ff,$(eco_view_env) CORNER=FF)

$(ECO_SLICE)/views/ROUTED: $(eco_slice_views)
	{ date -u '+%Y-%m-%d %H:%M UTC'; git rev-parse HEAD; } > $@

# Sign-off of the ECO slice, whole; SIGNOFF_ONLY runs some groups into a folder of their own.
.PHONY: slice-trim-signoff
slice-trim-signoff: $(ECO_SLICE)/6_final.gds $(ECO_SLICE)/synth.v
	signoff run signoff/rate_slice_eco.toml -j 4 $(SIGNOFF_FLAGS) $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY) \
		--out build/signoff/rate_slice_eco-$(subst $(comma),-,$(SIGNOFF_ONLY)),$(SIGNOFF_RECORD))

# The ECO slice's budget at SS and FF, measured as the slice's is on its sign-off extraction. The files for
# flat timing of release 1.2 are committed as flow/budgets/rate_slice_eco_*.budget.
ECO_SLICE_SIGNOFF ?= build/signoff/rate_slice_eco

.PHONY: slice-trim-budget slice-trim-budget-install
slice-trim-budget: $(ECO_SLICE)/budget_SS.txt $(ECO_SLICE)/budget_FF.txt
	for corner in SS FF; do diff flow/budgets/rate_slice_eco_$$corner.budget $(ECO_SLICE)/rate_slice_$$corner.budget || true; done

slice-trim-budget-install: slice-trim-budget
	for corner in SS FF; do cp $(ECO_SLICE)/rate_slice_$$corner.budget flow/budgets/rate_slice_eco_$$corner.budget; done

$(ECO_SLICE)/budget_%.txt: $(ECO_SLICE)/6_final.odb $(ECO_SLICE_SIGNOFF)/parasitics/%.spef flow/slice/budget.tcl \
		flow/slice/settings.tcl flow/common/clock_report.tcl
	$(call layout,flow/slice/budget.tcl,$(ECO_SLICE),budget_$*,$(slice_layout_env) SDC_NO_DRIVER=1 CORNER=$* \
		BUDGET_SPEF=$(abspath $(ECO_SLICE_SIGNOFF))/parasitics/$*.spef BUDGET_OUT=$(abspath $@) \
		BUDGET_FILE=$(abspath $(ECO_SLICE))/rate_slice_$*.budget)
	cat $@

# The top of release 1.1 with the ECO slices: its own netlist and layout as they are, the ECO slice's GDS
# merged in.
ECO_TOP ?= build/rate_est_eco
ECO_TOP_SIGNOFF ?= build/signoff/rate_est_eco

.PHONY: top-trim top-trim-signoff
top-trim: $(ECO_TOP)/final.gds

$(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/synth.v $(ECO_TOP)/final.odb &: $(TOP)/final.def $(TOP)/final.v \
		$(TOP)/synth.v $(TOP)/final.odb
	mkdir -p $(ECO_TOP)
	cp $(TOP)/final.def $(TOP)/final.v $(TOP)/synth.v $(TOP)/final.odb $(ECO_TOP)/

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_SLICE)/6_final.gds $(ECO_SLICE)/views/rate_slice.lef flow/top/merge_gds.py
	$(PYTHON_EXE) flow/top/merge_gds.py --def $(ECO_TOP)/final.def --slice-lef $(ECO_SLICE)/views/rate_slice.lef \
	    --slice-gds $(ECO_SLICE)/6_final.gds --out $@ > $(ECO_TOP)/gds.log 2>&1 || { tail -20 $(ECO_TOP)/gds.log; exit 1; }

top-trim-signoff: $(ECO_TOP)/final.gds $(ECO_SLICE)/views/ROUTED
	signoff run signoff/rate_est_eco.toml -j 4 $(SIGNOFF_FLAGS) $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY) \
		--out build/signoff/rate_est_eco-$(subst $(comma),-,$(SIGNOFF_ONLY)),$(SIGNOFF_RECORD))

# Hand-off views of the top with the ECO slices: the abstract, unchanged, and each corner's timing view in a
# session of its own on both levels' sign-off netlists and parasitics
eco_top_view_env = TOP_NETLIST=$(abspath $(ECO_TOP_SIGNOFF))/layout/final.v \
    SLICE_NETLIST=$(abspath $(ECO_SLICE_SIGNOFF))/layout/final.v VIEW_SPEF=$(abspath $(ECO_TOP_SIGNOFF))/parasitics/$(1).spef \
    SLICE_SPEF=$(abspath $(ECO_SLICE_SIGNOFF))/parasitics/$(1).spef SDC=$(CURDIR)/$(TOP_SDC) SDC_SCAN_FREE=1 SDC_NO_DRIVER=1 \
    CORNER=$(1)
eco_top_view_inputs = $(ECO_TOP_SIGNOFF)/layout/final.v $(ECO_SLICE_SIGNOFF)/layout/final.v $(TOP_SDC) flow/top/views.tcl \
    flow/common/stage.tcl flow/common/kit.tcl flow/top/view_tree_paths.py
eco_top_views = $(ECO_TOP)/views/rate_est.lef $(foreach corner,ss tt ff,$(ECO_TOP)/views/rate_est_$(corner).lib)

.PHONY: top-trim-views
top-trim-views: $(eco_top_views)

$(ECO_TOP)/views/rate_est.lef: $(ECO_TOP)/final.odb $(ECO_SLICE)/views/rate_slice.lef flow/top/abstract.tcl
	$(call layout,flow/top/abstract.tcl,$(ECO_TOP),abstract,EXTRA_LEFS=$(abspath $(ECO_SLICE))/views/rate_slice.lef)

$(ECO_TOP)/views/rate_est_%.lib: $(eco_top_view_inputs) $(foreach corner,SS TT FF,$(ECO_TOP_SIGNOFF)/parasitics/$(corner).spef \
		$(ECO_SLICE_SIGNOFF)/parasitics/$(corner).spef)
	$(call layout,flow/top/views.tcl,$(ECO_TOP),views_$*,$(call eco_top_view_env,$(call corner_upper,$*)))
	python3 flow/top/view_tree_paths.py --sdc $(TOP_SDC) $@ || { rm -f $@; exit 1; }

# Constraints of each mode, resolved on the ECO slice and on the top with the ECO slice's views, for the hand-off
eco_slice_sdc_files = $(foreach mode,func shift,$(foreach corner,SS TT FF,$(ECO_SLICE)/sdc/rate_slice.$(mode).$(corner).sdc))
eco_top_sdc_files = $(foreach mode,func shift,$(foreach corner,SS TT FF,$(ECO_TOP)/sdc/rate_est.$(mode).$(corner).sdc))

$(ECO_SLICE)/sdc/rate_slice.%.sdc: $(ECO_SLICE)/6_final.odb $(SLICE_SDC) flow/common/resolved_sdc.tcl
	mkdir -p $(@D)
	$(call layout,flow/common/resolved_sdc.tcl,$(ECO_SLICE),sdc_$*,SDC=$(CURDIR)/$(SLICE_SDC) SDC_MODE=$(basename $*) \
	    CORNER=$(subst .,,$(suffix $*)) VIEW_STAGE=6_final \
	    VIEW_SPEF=$(abspath $(ECO_SLICE_SIGNOFF))/parasitics/$(subst .,,$(suffix $*)).spef SDC_OUT=$(abspath $@))

$(ECO_TOP)/sdc/rate_est.%.sdc: $(ECO_TOP)/final.odb $(ECO_SLICE)/views/ROUTED $(TOP_SDC) flow/common/resolved_sdc.tcl
	mkdir -p $(@D)
	$(call layout,flow/common/resolved_sdc.tcl,$(ECO_TOP),sdc_$*,SDC=$(CURDIR)/$(TOP_SDC) SDC_MODE=$(basename $*) \
	    CORNER=$(subst .,,$(suffix $*)) EXTRA_LEFS=$(abspath $(ECO_SLICE))/views/rate_slice.lef \
	    EXTRA_LIBS=$(abspath $(ECO_SLICE))/views/rate_slice_$(call corner_lower,$(subst .,,$(suffix $*))).lib VIEW_STAGE=final \
	    VIEW_SPEF=$(abspath $(ECO_TOP_SIGNOFF))/parasitics/$(subst .,,$(suffix $*)).spef SDC_OUT=$(abspath $@))

# Hand-off of release 1.2: the ECO slice and the top with it, in place of release 1.1's
.PHONY: handoff-trim
handoff-trim: $(ECO_SLICE)/6_final.gds slice-trim-views $(eco_slice_sdc_files) $(ECO_TOP)/final.gds top-trim-views $(eco_top_sdc_files)
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/rate_slice $(HANDOFF)/rate_est
	cp $(ECO_SLICE)/6_final.gds $(ECO_SLICE)/6_final.v $(HANDOFF)/rate_slice/
	cp $(ECO_SLICE)/views/rate_slice.lef $(ECO_SLICE)/views/rate_slice_*.lib $(HANDOFF)/rate_slice/
	cp $(eco_slice_sdc_files) doc/slice_budget.rst $(HANDOFF)/rate_slice/
	for corner in SS FF; do cp flow/budgets/rate_slice_eco_$$corner.budget $(HANDOFF)/rate_slice/rate_slice_$$corner.budget; done
	cp $(ECO_TOP)/final.gds $(ECO_TOP)/final.v $(eco_top_views) $(eco_top_sdc_files) $(HANDOFF)/rate_est/
	for corner in SS TT FF; do \
	    cp $(ECO_SLICE_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF)/rate_slice/rate_slice.$$corner.spef && \
	    cp $(ECO_TOP_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF)/rate_est/rate_est.$$corner.spef || exit 1; \
	done

# Own checks of release 1.2, with the ECO slices under the top. The checks read sign-off's exports under
# the level names, so those are linked from the ECO runs.
ECO_CHECKS ?= build/checks_eco
eco_signoff_links = build/signoff_eco
eco_checks_vars = CHECKS=$(ECO_CHECKS) SIGNOFF_OUT=$(eco_signoff_links) SLICE=$(ECO_SLICE) TOP=$(ECO_TOP) \
    SLICE_VIEWS=$(ECO_SLICE)/views TOP_VIEW_DIR=$(ECO_TOP)/views FLAT_BUDGETS=flow/budgets/rate_slice_eco

.PHONY: own-checks-trim compare-views-trim handoff-flat-trim
$(eco_signoff_links):
	mkdir -p $@
	ln -sfn ../signoff/rate_slice_eco $@/rate_slice
	ln -sfn ../signoff/rate_est_eco $@/rate_est

own-checks-trim: $(eco_signoff_links)
	$(MAKE) -k own-checks $(eco_checks_vars)

compare-views-trim: $(eco_signoff_links) $(eco_top_views)
	$(MAKE) compare-views $(eco_checks_vars)

handoff-flat-trim:
	$(MAKE) handoff-flat $(eco_checks_vars)
