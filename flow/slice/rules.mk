# rate_slice: synthesis, floorplan, placement, views and checks

SLICE ?= build/rate_slice
SLICE_DESIGN := designs/rate_slice.json
SLICE_SDC := flow/constraints/rate_slice.sdc
SLICE_PARAMETERS ?=
comma := ,
slice_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SLICE_DESIGN))
slice_layout_env = NETLIST=$(abspath $(SLICE))/synth.v SDC=$(CURDIR)/$(SLICE_SDC) SDC_SCAN_FREE=1

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-eco slice-timing slice-gds slice-budget slice-budget-install slice-signoff slice-congestion slice-views slice-picture slice-routed-picture slice-equivalence slice-early slice-check slice

slice: slice-gds slice-views
slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-place: $(SLICE)/3_place.odb

$(SLICE)/synth.v: $(SLICE_DESIGN) $(slice_files) $(SLICE_SDC) tools/synth.tcl
	$(call synthesize,rate_slice,$(SLICE),$(slice_files),$(SLICE_SDC),rst_n,$(SLICE_PARAMETERS))
	python3 flow/common/cell_report.py $(SLICE)/synth.v > $(SLICE)/synth_cells.txt
	cat $(SLICE)/synth_cells.txt

$(SLICE)/2_floorplan.odb: $(SLICE)/synth.v flow/slice/floorplan.tcl flow/slice/settings.tcl flow/slice/macros.tcl \
		flow/slice/pins.tcl flow/slice/pdn.tcl flow/slice/spares.tcl flow/common/spares.tcl flow/common/scan_swap.tcl \
		flow/common/checks.tcl flow/common/kit.tcl \
		flow/common/stage.tcl
	$(call layout,flow/slice/floorplan.tcl,$(SLICE),2_floorplan,$(slice_layout_env))

$(SLICE)/3_place.odb: $(SLICE)/2_floorplan.odb flow/slice/place.tcl flow/slice/settings.tcl flow/common/scan_stitch.tcl \
		flow/common/checks.tcl
	$(call layout,flow/slice/place.tcl,$(SLICE),3_place,$(slice_layout_env))
	python3 flow/common/paths_by_unit.py $(SLICE)/3_place_endpoints.rpt 50 > $(SLICE)/3_place_units.txt
	python3 flow/common/cell_report.py $(SLICE)/3_place.v > $(SLICE)/3_place_cells.txt
	grep -E '^(worst slack|tns|Design area)' $(SLICE)/3_place.log
	cat $(SLICE)/3_place_cells.txt

# Clock tree and repair with the slow and fast corners loaded together, so that hold is repaired where
# it is tightest.
slice_repair_env = $(slice_layout_env) CORNERS="SS FF"
slice-cts: $(SLICE)/4_cts.odb

$(SLICE)/4_cts.odb: $(SLICE)/3_place.odb flow/slice/cts.tcl flow/slice/settings.tcl flow/common/clock_root.tcl \
		flow/common/clock_report.tcl flow/common/hold_report.tcl flow/common/checks.tcl flow/common/kit.tcl
	$(call layout,flow/slice/cts.tcl,$(SLICE),4_cts,$(slice_repair_env))
	grep -E '^(clock|hold buffers|slack|worst slack|tns|Design area)' $(SLICE)/4_cts.log

# Global routing, judged before detailed routing: it stops on overflow.
slice-grt: $(SLICE)/5_1_grt.odb

$(SLICE)/5_1_grt.odb: $(SLICE)/4_cts.odb flow/slice/global_route.tcl flow/slice/settings.tcl flow/common/clock_report.tcl
	$(call layout,flow/slice/global_route.tcl,$(SLICE),5_1_grt,$(slice_repair_env))
	grep -E '^(clock clk|slack|worst slack|tns|antenna|Design area)|GRT-0096|^Total|GRT-9011' $(SLICE)/5_1_grt.log

# Detailed routing to no router violation, then fill
slice-route: $(SLICE)/5_2_route.odb

$(SLICE)/5_2_route.odb: $(SLICE)/5_1_grt.odb flow/slice/route.tcl flow/slice/settings.tcl flow/common/clock_report.tcl
	$(call layout,flow/slice/route.tcl,$(SLICE),5_2_route,$(slice_repair_env))
	grep -E '^(router violations|clock clk|slack|worst slack|tns|Design area)' $(SLICE)/5_2_route.log

# Repair on the extracted routed slice, rerouting only what changed; 6_final is what sign-off reads.
slice-eco: $(SLICE)/6_final.odb

$(SLICE)/6_final.odb $(SLICE)/6_final.def $(SLICE)/6_final.v $(SLICE)/6_final.spef &: $(SLICE)/5_2_route.odb flow/slice/eco.tcl \
		flow/slice/settings.tcl flow/common/eco.tcl flow/common/checks.tcl
	$(call layout,flow/slice/eco.tcl,$(SLICE),6_eco,$(slice_repair_env))
	grep -E '^(eco|Design area)' $(SLICE)/6_eco.log

# Spare map of the routed slice: island, instance, cell and place of every spare cell
.PHONY: slice-spare-map
slice-spare-map: $(SLICE)/spare_map.tsv

$(SLICE)/spare_map.tsv: $(SLICE)/6_final.odb flow/common/spare_map.tcl flow/common/spares.tcl
	$(call layout,flow/common/spare_map.tcl,$(SLICE),spare_map,SPARE_DB=$(abspath $(SLICE))/6_final.odb SPARE_MAP=$(abspath $@))

# global routing of the placement, for congestion
slice-congestion: $(SLICE)/3_place.odb flow/slice/congestion.tcl
	$(call layout,flow/slice/congestion.tcl,$(SLICE),3_congestion,$(slice_layout_env))
	grep -E 'GRT-|overflow|worst slack|tns' $(SLICE)/3_congestion.log | tail -15

# Timing of the routed slice on the ECO's extraction
slice-timing: $(SLICE)/6_final_paths.rpt

$(SLICE)/6_final_paths.rpt: $(SLICE)/6_final.odb $(SLICE)/6_final.spef flow/slice/timing.tcl flow/common/clock_report.tcl
	$(call layout,flow/slice/timing.tcl,$(SLICE),6_timing,$(slice_repair_env))
	grep -E '^(clock clk|slack|worst slack|tns)' $(SLICE)/6_timing.log

# GDS of the routed slice. The memories have LEF views only and stay empty cells, so the merge allows
# every fake memory, register files included.
slice-gds: $(SLICE)/6_final.gds

$(SLICE)/6_final.gds: $(SLICE)/6_final.odb
	$(call merge_gds,rate_slice,$(SLICE)/6_final.def,$@,$(SLICE)/gds,$(asap7_lefs),$(asap7_cell_gds),fake.*)

# Views for the top, each corner in a session of its own, from the constraints without the driving
# cell. They come from the routed slice on its extracted wires. CI builds the flow through placement
# only, so its views come from the placed slice, as the top's early checks need.
SLICE_VIEW_STAGE ?= $(if $(CI),3_place,6_final)
slice_view_spef = $(if $(filter 6_final,$(SLICE_VIEW_STAGE)),$(SLICE)/6_final.spef)
slice_view_env = $(slice_layout_env) SDC_NO_DRIVER=1 VIEW_STAGE=$(SLICE_VIEW_STAGE) \
    $(if $(slice_view_spef),VIEW_SPEF=$(abspath $(slice_view_spef)))
slice_views = $(SLICE)/views/rate_slice.lef $(SLICE)/views/rate_slice_ss.lib $(SLICE)/views/rate_slice_tt.lib \
    $(SLICE)/views/rate_slice_ff.lib

slice-views: $(slice_views) $(if $(slice_view_spef),$(SLICE)/views/ROUTED)

$(SLICE)/views/rate_slice.lef $(SLICE)/views/rate_slice_ss.lib &: $(SLICE)/$(SLICE_VIEW_STAGE).odb $(slice_view_spef) \
		flow/slice/views.tcl
	$(call layout,flow/slice/views.tcl,$(SLICE),views_ss,$(slice_view_env) CORNER=SS)

$(SLICE)/views/rate_slice_tt.lib: $(SLICE)/$(SLICE_VIEW_STAGE).odb $(slice_view_spef) flow/slice/views.tcl
	$(call layout,flow/slice/views.tcl,$(SLICE),views_tt,$(slice_view_env) CORNER=TT)

$(SLICE)/views/rate_slice_ff.lib: $(SLICE)/$(SLICE_VIEW_STAGE).odb $(slice_view_spef) flow/slice/views.tcl
	$(call layout,flow/slice/views.tcl,$(SLICE),views_ff,$(slice_view_env) CORNER=FF)

# tells the top that the views now come from the routed slice, and from which commit
$(SLICE)/views/ROUTED: $(slice_views)
	{ date -u '+%Y-%m-%d %H:%M UTC'; git rev-parse HEAD; } > $@

# The slice's budget at SS and FF, measured on the routed slice: clock insertion and spread, and the
# window of every port group.
# The files for flat timing are committed under flow/budgets; slice-budget shows how the routed slice
# differs from them, and slice-budget-install replaces them.
slice-budget: $(SLICE)/budget_SS.txt $(SLICE)/budget_FF.txt
	for corner in SS FF; do diff flow/budgets/rate_slice_$$corner.budget $(SLICE)/rate_slice_$$corner.budget || true; done

slice-budget-install: slice-budget
	cp $(SLICE)/rate_slice_SS.budget $(SLICE)/rate_slice_FF.budget flow/budgets/

# The budget is measured on sign-off's extraction of each corner, which flat timing reads too, so it
# follows the slice's sign-off run.
SLICE_SIGNOFF ?= build/signoff/rate_slice

$(SLICE)/budget_%.txt: $(SLICE)/6_final.odb $(SLICE_SIGNOFF)/parasitics/%.spef flow/slice/budget.tcl flow/slice/settings.tcl \
		flow/common/clock_report.tcl
	$(call layout,flow/slice/budget.tcl,$(SLICE),budget_$*,$(slice_layout_env) SDC_NO_DRIVER=1 CORNER=$* \
		BUDGET_SPEF=$(abspath $(SLICE_SIGNOFF))/parasitics/$*.spef BUDGET_OUT=$(abspath $@) \
		BUDGET_FILE=$(abspath $(SLICE))/rate_slice_$*.budget)
	cat $@

# Sign-off of the routed slice, whole; SIGNOFF_ONLY runs some groups into a folder of their own.
SIGNOFF_ONLY ?=
slice-signoff: $(SLICE)/6_final.gds bench-cases
	signoff run signoff/rate_slice.toml -j 4 $(SIGNOFF_FLAGS) $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY) \
		--out build/signoff/rate_slice-$(subst $(comma),-,$(SIGNOFF_ONLY)),$(SIGNOFF_RECORD))

# picture of the placed slice
slice-picture: runs/rate_slice_placed.png

runs/rate_slice_placed.png: $(SLICE)/3_place.def flow/common/picture.tcl
	$(call picture,flow/common/picture.tcl,$(SLICE),PICTURE_DEF=$(abspath $(SLICE))/3_place.def PICTURE_PNG=$(abspath $(SLICE))/picture_full.png)
	$(call shrink_picture,$@,$(SLICE)/picture_full.png)

# picture of the routed slice, its upper signal layers over the cells
slice-routed-picture: runs/rate_slice_routed.png

runs/rate_slice_routed.png: $(SLICE)/6_final.odb flow/common/picture.tcl
	$(call picture,flow/common/picture.tcl,$(SLICE),PICTURE_DEF=$(abspath $(SLICE))/6_final.def \
		PICTURE_PNG=$(abspath $(SLICE))/routed_full.png PICTURE_HIDDEN="M1 M2 M3 V1 V2")
	$(call shrink_picture,$@,$(SLICE)/routed_full.png)

# equivalence of the placed netlist with the RTL
slice-equivalence: $(SLICE)/3_place.odb
	$(call equivalence,rate_slice,$(SLICE)/equivalence,$(slice_files),$(SLICE)/3_place.v,$(SLICE)/stages,)

# constraints and taps of the placed slice, before routing
slice-early: $(SLICE)/3_place.odb
	signoff run signoff/rate_slice.toml --early $(SLICE)/3_place.def

# floorplan and scan targets of the placed slice
slice-check: $(SLICE)/3_place.odb
	python3 scripts/check_floorplan.py --def $(SLICE)/3_place.def --chains $(SLICE)/scan_chains.txt \
		--settings flow/slice/settings.tcl

# Constraints of each mode as the timer resolves them on the routed slice at each corner, for the hand-off
slice_sdc_files = $(foreach mode,func shift,$(foreach corner,SS TT FF,$(SLICE)/sdc/rate_slice.$(mode).$(corner).sdc))

.PHONY: slice-sdc
slice-sdc: $(slice_sdc_files)

$(SLICE)/sdc/rate_slice.%.sdc: $(SLICE)/6_final.odb $(SLICE_SDC) flow/common/resolved_sdc.tcl \
		$(foreach corner,SS TT FF,$(SLICE_SIGNOFF)/parasitics/$(corner).spef)
	mkdir -p $(@D)
	$(call layout,flow/common/resolved_sdc.tcl,$(SLICE),sdc_$*,SDC=$(CURDIR)/$(SLICE_SDC) SDC_MODE=$(basename $*) \
	    CORNER=$(subst .,,$(suffix $*)) VIEW_STAGE=6_final \
	    VIEW_SPEF=$(abspath $(SLICE_SIGNOFF))/parasitics/$(subst .,,$(suffix $*)).spef SDC_OUT=$(abspath $@))
