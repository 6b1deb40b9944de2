# rate_est: synthesis with the slices as black boxes, floorplan, placement, clock tree, routing, GDS and sign-off

TOP ?= build/rate_est
TOP_DESIGN := designs/rate_est.json
TOP_SDC := flow/constraints/rate_est.sdc
top_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN))
top_common = flow/common/stage.tcl flow/common/kit.tcl flow/top/settings.tcl
top_late = flow/top/corners.tcl flow/top/clock_report.tcl flow/top/hold_classes.tcl

# The slice's views and GDS come from the slice's own build, which we only read. The layout works
# from its own copies, so that no rule here rebuilds the slice.
SLICE_VIEWS ?= build/rate_slice/views
SLICE_GDS ?= build/rate_slice/6_final.gds
TOP_VIEWS := $(TOP)/slice_views
TOP_SLICE_LEF := $(TOP_VIEWS)/rate_slice.lef
TOP_SLICE_LIB := $(TOP_VIEWS)/rate_slice_ss.lib
top_slice_libs = $(foreach corner,ss tt ff,$(TOP_VIEWS)/budget/rate_slice_$(corner).lib)

# Slice budget at each corner: clock insertion least, mean and most, and the earliest output change
# after the least insertion, in ps. The mean and the least output change come from the routed slice's
# budget (flow/budgets), the least and most insertion from the plan's 30 ps spread, and the output
# change keeps 15 ps under the budget's. TT lies between SS and FF.
slice_budget_ss := --insertion 225 240 255 --output-after 89
slice_budget_tt := --insertion 179 194 209 --output-after 65
slice_budget_ff := --insertion 133 148 163 --output-after 41
slice_ideal = $(if $(wildcard $(SLICE_VIEWS)/ROUTED),,--ideal-clock)

top_layout_env = NETLIST=$(abspath $(TOP))/synth.v SDC=$(CURDIR)/$(TOP_SDC) SDC_SCAN_FREE=1 \
    EXTRA_LEFS=$(abspath $(TOP_SLICE_LEF)) EXTRA_LIBS=$(abspath $(TOP_SLICE_LIB)) SLICE_VIEWS=$(abspath $(TOP_VIEWS))

.PHONY: top top-synth top-floorplan top-place top-congestion top-picture top-early top-follow-slice \
    top-cts top-route top-eco top-final top-gds top-routed-picture top-timing top-budget-timing top-logic top-layout \
    top-signoff

top: top-gds top-routed-picture
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb
top-picture: runs/rate_est_placed.png
top-cts: $(TOP)/4_cts.odb
top-route: $(TOP)/5_route.odb
top-eco: $(TOP)/final.def
top-final: $(TOP)/final.def
top-gds: $(TOP)/final.gds
top-routed-picture: runs/rate_est_routed.png
top-follow-slice: ;

# Copies of the slice's views: a copy changes only when the slice's view does. Synthesis and
# placement, with ideal clocks, read the slow view as it is. From the clock tree on, the timing
# views follow the slice budget ("Slice budget"), and until the slice is routed they also carry
# the budget's clock insertion, which a view with an ideal clock leaves out.
$(TOP_VIEWS)/rate_slice.lef $(TOP_VIEWS)/rate_slice_ss.lib: $(TOP_VIEWS)/%: top-follow-slice
	mkdir -p $(@D)
	cmp -s $(SLICE_VIEWS)/$* $@ || cp $(SLICE_VIEWS)/$* $@

$(TOP_VIEWS)/budget/rate_slice_%.lib: top-follow-slice flow/top/slice_view.py
	mkdir -p $(@D)
	python3 flow/top/slice_view.py $(SLICE_VIEWS)/rate_slice_$*.lib $@.new $(slice_budget_$*) $(slice_ideal)
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The budget views with the slice's abstract, for a sign-off estimate of the top alone
$(TOP_VIEWS)/budget/rate_slice.lef: $(TOP_VIEWS)/rate_slice.lef
	mkdir -p $(@D)
	cp $< $@

# The slices stay black boxes, timed by their slow view. The reset synchronisers
# need the kit's flop with clear, which the slice bars.
$(TOP)/synth.v: export SYNTH_DONT_USE := DFFHQx4* DFFL* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*
$(TOP)/synth.v: $(TOP_DESIGN) $(top_files) $(TOP_SDC) $(TOP_SLICE_LIB) tools/synth.tcl
	$(call synthesize,rate_est,$(TOP),$(top_files),$(TOP_SDC),rst_n presetn,,rate_slice,$(abspath $(TOP_SLICE_LIB)))
	python3 flow/common/cell_report.py $(TOP)/synth.v > $(TOP)/synth_cells.txt
	cat $(TOP)/synth_cells.txt

$(TOP)/2_floorplan.odb: $(TOP)/synth.v $(TOP_SLICE_LEF) $(top_common) flow/top/floorplan.tcl flow/top/macros.tcl \
		flow/top/pdn.tcl flow/top/supply_pins.tcl flow/top/scan_swap.tcl
	$(call layout,flow/top/floorplan.tcl,$(TOP),2_floorplan,$(top_layout_env))

$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb $(top_common) flow/top/place.tcl flow/top/supply_pins.tcl \
		flow/top/pins.tcl flow/top/pin_order.tsv flow/top/port_registers.tcl flow/top/spares.tcl flow/common/spares.tcl flow/top/scan_stitch.tcl
	$(call layout,flow/top/place.tcl,$(TOP),3_place,$(top_layout_env))
	python3 flow/common/paths_by_unit.py $(TOP)/3_place_endpoints.rpt 50 > $(TOP)/3_place_units.txt
	python3 flow/common/cell_report.py $(TOP)/3_place.v > $(TOP)/3_place_cells.txt
	grep -E '^(worst slack|tns|Design area)' $(TOP)/3_place.log

runs/rate_est_placed.png: $(TOP)/3_place.odb flow/top/picture.tcl
	$(call picture,flow/top/picture.tcl,$(TOP),PICTURE_DEF=$(abspath $(TOP))/3_place.def \
	    PICTURE_PNG=$(abspath $(TOP))/picture_full.png EXTRA_LEFS=$(abspath $(TOP_SLICE_LEF)))
	$(call shrink_picture,$@,$(TOP)/picture_full.png)

# Constraints and taps of the placed top, before routing
top-early: $(TOP)/3_place.odb
	signoff run signoff/rate_est.toml -j 4 --early $(TOP)/3_place.def -D slice_views=$(SLICE_VIEWS)

# Global routing of the placement, for congestion
top-congestion: $(TOP)/3_place.odb flow/top/congestion.tcl
	$(call layout,flow/top/congestion.tcl,$(TOP),3_congestion,$(top_layout_env))
	python3 flow/common/paths_by_unit.py $(TOP)/3_congestion_endpoints.rpt 50 > $(TOP)/3_congestion_units.txt
	grep -E 'GRT-|overflow|worst slack|tns' $(TOP)/3_congestion.log | tail -15

# Clock trunk and trees, then setup and hold repair at SS and FF
$(TOP)/4_cts.odb: $(TOP)/3_place.odb $(top_slice_libs) $(top_late) flow/top/settings.tcl flow/top/cts.tcl \
		flow/top/clock_trunk.tcl
	$(call layout,flow/top/cts.tcl,$(TOP),4_cts,$(top_layout_env))
	grep -E '^(clock|hold buffers|worst slack|tns|Design area)' $(TOP)/4_cts.log

# Global and detailed routing, fill
$(TOP)/5_route.odb: $(TOP)/4_cts.odb $(top_slice_libs) $(top_late) flow/top/settings.tcl flow/top/route.tcl
	$(call layout,flow/top/route.tcl,$(TOP),5_route,$(top_layout_env))
	grep -E '^(clock|worst slack|tns|overflow|violations|Design area)' $(TOP)/5_route.log

# Repair on the extracted routed top, rerouting only what changed, then the reports; final is what
# sign-off reads.
$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef &: $(TOP)/5_route.odb $(top_slice_libs) $(top_late) \
		flow/top/settings.tcl flow/top/eco.tcl flow/top/final.tcl flow/common/eco.tcl flow/common/checks.tcl
	$(call layout,flow/top/eco.tcl,$(TOP),6_eco,$(top_layout_env))
	grep -E '^(eco|Design area)' $(TOP)/6_eco.log
	$(call layout,flow/top/final.tcl,$(TOP),6_final,$(top_layout_env))
	python3 flow/common/cell_report.py $(TOP)/final.v > $(TOP)/final_cells.txt
	grep -E '^(clock|worst slack|tns|violations|Design area)' $(TOP)/6_final.log

# Spare map of the routed top
.PHONY: top-spare-map
top-spare-map: $(TOP)/spare_map.tsv

$(TOP)/spare_map.tsv: $(TOP)/final.odb flow/common/spare_map.tcl flow/common/spares.tcl
	$(call layout,flow/common/spare_map.tcl,$(TOP),spare_map,$(top_layout_env) SPARE_DB=$(abspath $(TOP))/final.odb SPARE_MAP=$(abspath $@))

# The slice's GDS goes in as it is, once the slice is routed.
$(TOP)/final.gds: $(TOP)/final.def flow/top/merge_gds.py
	$(PYTHON_EXE) flow/top/merge_gds.py --def $(TOP)/final.def --slice-lef $(TOP_SLICE_LEF) \
	    --slice-gds $(SLICE_GDS) --out $@ > $(TOP)/gds.log 2>&1 || { tail -20 $(TOP)/gds.log; exit 1; }

runs/rate_est_routed.png: $(TOP)/final.def flow/top/picture.tcl
	$(call picture,flow/top/picture.tcl,$(TOP),PICTURE_DEF=$(abspath $(TOP))/final.def \
	    PICTURE_PNG=$(abspath $(TOP))/routed_full.png EXTRA_LEFS=$(abspath $(TOP_SLICE_LEF)) \
	    PICTURE_LAYERS="M2 M3 M4 M5 M6 M7")
	$(call shrink_picture,$@,$(TOP)/routed_full.png)

# Sign-off: the timing and layout groups while working, each in its own folder, and the whole run.
# top-budget-timing times the top against the slice budget, for as long as the slice's views are estimates.
top-timing: $(TOP)/final.gds
	signoff run signoff/rate_est.toml -j 4 --only timing --out build/signoff/rate_est_timing -D top_build=$(TOP)

top-budget-timing: $(TOP)/final.gds $(TOP_VIEWS)/budget/rate_slice.lef
	signoff run signoff/rate_est.toml -j 4 --only timing --out build/signoff/rate_est_budget -D top_build=$(TOP) \
	    -D slice_views=$(TOP_VIEWS)/budget

top-logic: $(TOP)/final.gds
	signoff run signoff/rate_est.toml -j 4 --only logic --out build/signoff/rate_est_logic -D top_build=$(TOP)

top-layout: $(TOP)/final.gds
	signoff run signoff/rate_est.toml -j 4 --only layout --out build/signoff/rate_est_layout -D top_build=$(TOP)

top-signoff: $(TOP)/final.gds bench-cases
	signoff run signoff/rate_est.toml -j 4 $(SIGNOFF_FLAGS) -D top_build=$(TOP) $(SIGNOFF_RECORD)

# Views for the encoder core. Each corner's timing view is written in a session of its own, from the
# constraints without the driving cells, on the netlists and parasitics of both levels' sign-off runs.
# The abstract comes from the routed top.
TOP_SIGNOFF ?= build/signoff/rate_est
top_view_env = TOP_NETLIST=$(abspath $(TOP_SIGNOFF))/layout/final.v SLICE_NETLIST=$(abspath $(SLICE_SIGNOFF))/layout/final.v \
    VIEW_SPEF=$(abspath $(TOP_SIGNOFF))/parasitics/$(1).spef SLICE_SPEF=$(abspath $(SLICE_SIGNOFF))/parasitics/$(1).spef \
    SDC=$(CURDIR)/$(TOP_SDC) SDC_SCAN_FREE=1 SDC_NO_DRIVER=1 CORNER=$(1)
top_view_inputs = $(TOP_SIGNOFF)/layout/final.v $(SLICE_SIGNOFF)/layout/final.v $(TOP_SDC) flow/top/views.tcl \
    flow/common/stage.tcl flow/common/kit.tcl flow/top/view_tree_paths.py

# The timer leaves the OCV derates out of the views' clock tree paths, which are then scaled by them.
top_view_derates = python3 flow/top/view_tree_paths.py --sdc $(TOP_SDC) $@ || { rm -f $@; exit 1; }

top_views = $(TOP)/views/rate_est.lef $(TOP)/views/rate_est_ss.lib $(TOP)/views/rate_est_tt.lib $(TOP)/views/rate_est_ff.lib

.PHONY: top-views
top-views: $(top_views)

$(TOP)/views/rate_est.lef: $(TOP)/final.odb $(TOP_SLICE_LEF) flow/top/abstract.tcl flow/common/stage.tcl flow/common/kit.tcl
	$(call layout,flow/top/abstract.tcl,$(TOP),abstract,EXTRA_LEFS=$(abspath $(TOP_SLICE_LEF)))

$(TOP)/views/rate_est_ss.lib: $(top_view_inputs) $(TOP_SIGNOFF)/parasitics/SS.spef $(SLICE_SIGNOFF)/parasitics/SS.spef
	$(call layout,flow/top/views.tcl,$(TOP),views_ss,$(call top_view_env,SS))
	$(top_view_derates)

$(TOP)/views/rate_est_tt.lib: $(top_view_inputs) $(TOP_SIGNOFF)/parasitics/TT.spef $(SLICE_SIGNOFF)/parasitics/TT.spef
	$(call layout,flow/top/views.tcl,$(TOP),views_tt,$(call top_view_env,TT))
	$(top_view_derates)

$(TOP)/views/rate_est_ff.lib: $(top_view_inputs) $(TOP_SIGNOFF)/parasitics/FF.spef $(SLICE_SIGNOFF)/parasitics/FF.spef
	$(call layout,flow/top/views.tcl,$(TOP),views_ff,$(call top_view_env,FF))
	$(top_view_derates)

# Constraints of each mode as the timer resolves them on the routed top at each corner, for the hand-off.
# The port budgets name a reference register, which the timer picks afresh at each corner.
top_sdc_files = $(foreach mode,func shift,$(foreach corner,SS TT FF,$(TOP)/sdc/rate_est.$(mode).$(corner).sdc))

.PHONY: top-sdc
top-sdc: $(top_sdc_files)

$(TOP)/sdc/rate_est.%.sdc: $(TOP)/final.odb $(TOP_SLICE_LEF) $(TOP_SDC) flow/common/resolved_sdc.tcl \
		$(foreach corner,SS TT FF,$(TOP_SIGNOFF)/parasitics/$(corner).spef $(SLICE_VIEWS)/rate_slice_$(call corner_lower,$(corner)).lib)
	mkdir -p $(@D)
	$(call layout,flow/common/resolved_sdc.tcl,$(TOP),sdc_$*,SDC=$(CURDIR)/$(TOP_SDC) SDC_MODE=$(basename $*) \
	    CORNER=$(subst .,,$(suffix $*)) EXTRA_LEFS=$(abspath $(TOP_SLICE_LEF)) \
	    EXTRA_LIBS=$(abspath $(SLICE_VIEWS))/rate_slice_$(call corner_lower,$(subst .,,$(suffix $*))).lib VIEW_STAGE=final \
	    VIEW_SPEF=$(abspath $(TOP_SIGNOFF))/parasitics/$(subst .,,$(suffix $*)).spef SDC_OUT=$(abspath $@))
