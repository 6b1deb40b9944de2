# Own checks: flat timing, scan shift, reset values, layout targets and the summed IR drop

include tools/checks.mk

CHECKS ?= build/checks
CHECKS_THREADS ?= 4
CHECKS_TIMEOUT ?= 1800
SIGNOFF_OUT ?= build/signoff

# The checks judge the routed levels, as sign-off exports them. CHECK_STAGE=placed takes the placed
# databases instead, while the levels are not routed.
CHECK_STAGE ?= routed
check_slice = $(or $(SLICE),build/rate_slice)
check_top = $(or $(TOP),build/rate_est)
check_slice_lef = $(or $(SLICE_VIEWS),build/rate_slice/views)/rate_slice.lef
ifeq ($(CHECK_STAGE),placed)
check_slice_def = $(check_slice)/3_place.def
check_top_def = $(check_top)/3_place.def
check_slice_netlist = $(check_slice)/3_place.v
check_top_netlist = $(check_top)/3_place.v
else
check_slice_def = $(check_slice)/6_final.def
check_top_def = $(check_top)/final.def
check_slice_netlist = $(SIGNOFF_OUT)/rate_slice/layout/final.v
check_top_netlist = $(SIGNOFF_OUT)/rate_est/layout/final.v
endif

# $(call check_run,log,command): runs one check, shows its figures and verdict, and fails unless it
# passed. A crash or a time-out leaves no verdict, and fails too.
check_run = echo "== $(1)" && mkdir -p $(dir $(1)) && { timeout $(CHECKS_TIMEOUT) $(2) > $(1) 2>&1; status=$$?; \
    grep -E '^(FIGURE|NOTE|FAIL) |^CHECK (PASS|FAIL)$$' $(1); \
    if [ $$status -ne 0 ] || ! grep -qx 'CHECK PASS' $(1); then \
        grep -qE '^CHECK (PASS|FAIL)$$' $(1) || { tail -20 $(1); echo "CHECK FAIL (exit $$status, no verdict)"; }; \
        exit 1; fi; }

# $(call expect_fail,log,command): the same check on a bad input must fail with a verdict of its own,
# not by a crash
expect_fail = if ( $(call check_run,$(1),$(2)) ); then echo "$(1): a bad input passed"; exit 1; \
    elif grep -qx 'CHECK FAIL' $(1); then echo "$(1): failed as it should"; \
    else echo "$(1): ended without a verdict"; exit 1; fi

.PHONY: own-checks check-flat check-flat-ss check-flat-ff check-flat-ss-shift check-flat-ff-shift flat-estimate \
    check-scan check-scan-slice check-scan-top check-reset-x check-reset-x-rtl check-reset-x-netlist \
    check-layout check-layout-slice check-layout-top check-pins check-ir check-bad-inputs check-spares-bad \
    check-pins-bad pin-order-list

own-checks: check-flat check-scan check-reset-x check-layout check-pins check-ir

# Flat timing: both netlists linked flat, the slice's parasitics read once for each copy, in both modes
# at SS and FF. With FLAT_PARASITICS=estimate the wires of each level are estimated from the DEF of the
# stage that FLAT_SLICE_STAGE and FLAT_TOP_STAGE name, and the run says so. FLAT_TREE=1 tells the
# constraints that the clock trees are built.
FLAT_PARASITICS ?= extracted
FLAT_BUDGETS ?= flow/budgets/rate_slice
FLAT_SLICE_STAGE ?= 3_place
FLAT_TOP_STAGE ?= 3_place
FLAT_TREE ?= $(if $(filter estimate,$(FLAT_PARASITICS)),0,1)
checks_flat = $(CHECKS)/flat
ifeq ($(FLAT_PARASITICS),estimate)
flat_top_netlist = $(checks_flat)/estimate/rate_est.v
flat_slice_netlist = $(checks_flat)/estimate/rate_slice.v
flat_top_spef = $(checks_flat)/estimate/rate_est.spef
flat_slice_spef = $(checks_flat)/estimate/rate_slice.spef
flat_needs = flat-estimate
else
flat_top_netlist = $(SIGNOFF_OUT)/rate_est/layout/final.v
flat_slice_netlist = $(SIGNOFF_OUT)/rate_slice/layout/final.v
flat_top_spef = $(SIGNOFF_OUT)/rate_est/parasitics/$(1).spef
flat_slice_spef = $(SIGNOFF_OUT)/rate_slice/parasitics/$(1).spef
flat_needs =
endif

# $(call flat_timing,corner,mode)
flat_timing = $(call check_run,$(checks_flat)/$(2)/$(1)/check.log,env FLOW_HOME=$(FLOW_HOME) THREADS=$(CHECKS_THREADS) \
    CORNER=$(1) SDC_MODE=$(2) PARASITICS=$(FLAT_PARASITICS) TREE_BUILT=$(FLAT_TREE) TOP_NETLIST=$(flat_top_netlist) \
    SLICE_NETLIST=$(flat_slice_netlist) TOP_SPEF=$(call flat_top_spef,$(1)) SLICE_SPEF=$(call flat_slice_spef,$(1)) \
    SDC=flow/constraints/rate_est.sdc BUDGET=$(FLAT_BUDGETS)_$(1).budget REPORT_DIR=$(checks_flat)/$(2)/$(1) \
    $(CHECKS_TIMER) scripts/flat_timing.tcl)

check-flat: check-flat-ss check-flat-ff check-flat-ss-shift check-flat-ff-shift

check-flat-ss: $(flat_needs)
	@$(call flat_timing,SS,func)

check-flat-ff: $(flat_needs)
	@$(call flat_timing,FF,func)

check-flat-ss-shift: $(flat_needs)
	@$(call flat_timing,SS,shift)

check-flat-ff-shift: $(flat_needs)
	@$(call flat_timing,FF,shift)

# estimated wires of each level, with the netlist of the same DEF
flat-estimate:
	mkdir -p $(checks_flat)/estimate
	timeout $(CHECKS_TIMEOUT) env FLOW_HOME=$(FLOW_HOME) FLAT_STEP=estimate LEVEL_DEF=$(check_slice)/$(FLAT_SLICE_STAGE).def \
	    SPEF_OUT=$(checks_flat)/estimate/rate_slice.spef NETLIST_OUT=$(checks_flat)/estimate/rate_slice.v \
	    $(CHECKS_TIMER) scripts/flat_timing.tcl > $(checks_flat)/estimate/rate_slice.log 2>&1 || { tail -20 $(checks_flat)/estimate/rate_slice.log; exit 1; }
	timeout $(CHECKS_TIMEOUT) env FLOW_HOME=$(FLOW_HOME) FLAT_STEP=estimate LEVEL_DEF=$(check_top)/$(FLAT_TOP_STAGE).def EXTRA_LEFS=$(check_slice_lef) \
	    SPEF_OUT=$(checks_flat)/estimate/rate_est.spef NETLIST_OUT=$(checks_flat)/estimate/rate_est.v \
	    $(CHECKS_TIMER) scripts/flat_timing.tcl > $(checks_flat)/estimate/rate_est.log 2>&1 || { tail -20 $(checks_flat)/estimate/rate_est.log; exit 1; }

# Scan shift through every chain; the top's slice chains run through the slice netlist.
scan_shift = python3 scripts/scan_shift.py --simulator "$(CHECKS_SIMULATOR)"

check-scan: check-scan-slice check-scan-top

check-scan-slice:
	@$(call check_run,$(CHECKS)/scan/rate_slice/check.log,$(scan_shift) --level rate_slice \
	    --netlist $(check_slice_netlist) --slice-chains $(check_slice)/scan_chains.txt --build $(CHECKS)/scan/rate_slice)

check-scan-top:
	@$(call check_run,$(CHECKS)/scan/rate_est/check.log,$(scan_shift) --level rate_est \
	    --netlist $(check_top_netlist) --slice-netlist $(check_slice_netlist) \
	    --slice-chains $(check_slice)/scan_chains.txt --build $(CHECKS)/scan/rate_est)

# Control outputs after both resets, on the RTL and on the synthesized netlists
reset_xcheck = python3 scripts/reset_xcheck.py --simulator "$(CHECKS_SIMULATOR)"

check-reset-x: check-reset-x-rtl check-reset-x-netlist

check-reset-x-rtl:
	@$(call check_run,$(CHECKS)/reset_x/rtl/check.log,$(reset_xcheck) --view rtl --build $(CHECKS)/reset_x/rtl)

check-reset-x-netlist:
	@$(call check_run,$(CHECKS)/reset_x/netlist/check.log,$(reset_xcheck) --view netlist \
	    --netlist $(check_top)/synth.v --slice-netlist $(check_slice)/synth.v --build $(CHECKS)/reset_x/netlist)

# Layout targets of each level
check-layout: check-layout-slice check-layout-top

check-layout-slice:
	@$(call check_run,$(CHECKS)/layout/rate_slice.log,python3 scripts/layout_targets.py --level rate_slice \
	    --stage $(CHECK_STAGE) --def $(check_slice_def) --settings flow/slice/settings.tcl)

check-layout-top:
	@$(call check_run,$(CHECKS)/layout/rate_est.log,python3 scripts/layout_targets.py --level rate_est \
	    --stage $(CHECK_STAGE) --def $(check_top_def) --lef $(check_slice_lef) --slice-def $(check_slice_def) \
	    --settings flow/top/settings.tcl)

# The top's pins against release 1.2's, which release 2.0 must keep exactly
pin_order_list = flow/top/pin_order.tsv
pin_order = python3 scripts/pin_order.py
check-pins:
	@$(call check_run,$(CHECKS)/pins/rate_est.log,$(pin_order) compare --list $(pin_order_list) --def $(check_top_def))

# Writes the list again from release 1.2's routed top, which RELEASE_TOP_DEF names in a build of
# commit 4d0adc9. CI never runs this.
RELEASE_TOP_DEF ?=
pin-order-list:
	@test -n "$(RELEASE_TOP_DEF)" || { echo "RELEASE_TOP_DEF must name release 1.2's routed top DEF"; exit 1; }
	$(pin_order) write --def $(RELEASE_TOP_DEF) --out $(pin_order_list) --command "make pin-order-list" \
	    --origin "release 1.2's top layout (commit 4d0adc9, the routed DEF of its release run)"

# IR drop of both levels, from their sign-off runs
check-ir:
	@$(call check_run,$(CHECKS)/ir/check.log,python3 scripts/ir_sum.py \
	    --slice-report $(SIGNOFF_OUT)/rate_slice/report.json --top-report $(SIGNOFF_OUT)/rate_est/report.json)

# Each check once on a bad input, which it must fail. The reset check gets a slice whose idle flop
# keeps its value through reset. The small flat case has no memory, so its class of paths into the
# memories must fail, and the grep makes sure that it is this failure that fails the run.
checks_bad = $(CHECKS)/bad
flat_small = tests/cases/checks/flat_small
check-bad-inputs:
	mkdir -p $(checks_bad)
	@$(call expect_fail,$(checks_bad)/flat.log,env FLOW_HOME=$(FLOW_HOME) THREADS=$(CHECKS_THREADS) CORNER=SS SDC_MODE=func \
	    PARASITICS=extracted TREE_BUILT=1 TOP_NETLIST=$(check_top)/3_place.v SLICE_NETLIST=$(check_slice)/3_place.v \
	    TOP_SPEF=$(checks_bad)/no_such.spef SLICE_SPEF=$(checks_bad)/no_such.spef SDC=flow/constraints/rate_est.sdc \
	    BUDGET=flow/budgets/rate_slice_SS.budget REPORT_DIR=$(checks_bad)/flat $(CHECKS_TIMER) scripts/flat_timing.tcl)
	grep -qx 'FAIL missing input $(checks_bad)/no_such.spef' $(checks_bad)/flat.log
	@$(call expect_fail,$(checks_bad)/flat_classes.log,env FLOW_HOME=$(FLOW_HOME) THREADS=$(CHECKS_THREADS) CORNER=FF \
	    SDC_MODE=shift PARASITICS=extracted TREE_BUILT=1 TOP_NETLIST=$(flat_small)/rate_est.v SLICE_NETLIST=$(flat_small)/rate_slice.v \
	    TOP_SPEF=$(flat_small)/rate_est.spef SLICE_SPEF=$(flat_small)/rate_slice.spef SDC=$(flat_small)/rate_est.sdc \
	    BUDGET=$(flat_small)/rate_slice.budget REPORT_DIR=$(checks_bad)/flat_classes $(CHECKS_TIMER) scripts/flat_timing.tcl)
	grep -qx 'FAIL hold class sram_inputs matches no endpoint' $(checks_bad)/flat_classes.log
	@$(call expect_fail,$(checks_bad)/scan.log,$(scan_shift) --level rate_slice --netlist tests/cases/checks/scan_broken.v \
	    --slice-chains tests/cases/checks/scan_broken_chains.txt --build $(checks_bad)/scan)
	sed 's/idle <= 1.b0;/idle <= idle;/' rtl/rate_slice.sv > $(checks_bad)/rate_slice.sv
	! cmp -s rtl/rate_slice.sv $(checks_bad)/rate_slice.sv
	@$(call expect_fail,$(checks_bad)/reset_x.log,$(reset_xcheck) --view rtl --swap rtl/rate_slice.sv=$(checks_bad)/rate_slice.sv \
	    --build $(checks_bad)/reset_x)
	@$(call expect_fail,$(checks_bad)/layout.log,python3 scripts/layout_targets.py --level rate_slice --stage routed \
	    --def tests/cases/checks/layout_bad_slice.def --settings flow/slice/settings.tcl)
	@$(call expect_fail,$(checks_bad)/ir.log,python3 scripts/ir_sum.py --slice-report tests/cases/checks/ir_over/rate_slice.json \
	    --top-report tests/cases/checks/ir_over/rate_est.json)
	@$(call expect_fail,$(checks_bad)/views.log,env FLOW_HOME=$(FLOW_HOME) THREADS=$(CHECKS_THREADS) VIEW_STEP=view CORNER=SS \
	    SDC_MODE=func SDC=flow/constraints/rate_est.sdc TOP_NETLIST=$(flat_small)/rate_est.v VIEW_LIB=$(checks_bad)/no_such.lib \
	    REPORT_DIR=$(checks_bad)/views $(CHECKS_TIMER) scripts/views_compare.tcl)
	grep -qx 'FAIL missing input $(checks_bad)/no_such.lib' $(checks_bad)/views.log
	! python3 flow/top/view_tree_paths.py --sdc flow/constraints/rate_slice.sdc $(checks_bad)/no_such.lib \
	    2> $(checks_bad)/view_derates.log
	grep -q 'has no global early derate for both cells and nets' $(checks_bad)/view_derates.log

# A placed slice without island s05, and one whose XOR2x1 in s05 has an open input, must each fail the
# layout check for that reason alone. CI passes its own placed slice as SPARES_BAD_DEF.
spares_bad = $(CHECKS)/spares_bad
SPARES_BAD_DEF ?= $(check_slice)/3_place.def
spares_check = python3 scripts/layout_targets.py --level rate_slice --stage placed --settings flow/slice/settings.tcl
check-spares-bad:
	mkdir -p $(spares_bad)
	sed -E '/^COMPONENTS /,/^END COMPONENTS/{/^ *- spare_s05_/d}; s/ \( spare_s05_[0-9]+_[A-Za-z0-9]+ [A-Z0-9]+ \)//g' \
	    $(SPARES_BAD_DEF) > $(spares_bad)/no_island.def
	! cmp -s $(SPARES_BAD_DEF) $(spares_bad)/no_island.def
	@$(call expect_fail,$(spares_bad)/no_island.log,$(spares_check) --def $(spares_bad)/no_island.def)
	grep -qx 'FAIL 15 spare islands, not 16' $(spares_bad)/no_island.log
	grep -qx 'FAIL spare island s05 is missing' $(spares_bad)/no_island.log
	sed 's/ ( spare_s05_7_XOR2x1 B )//' $(SPARES_BAD_DEF) > $(spares_bad)/open_input.def
	! cmp -s $(SPARES_BAD_DEF) $(spares_bad)/open_input.def
	@$(call expect_fail,$(spares_bad)/open_input.log,$(spares_check) --def $(spares_bad)/open_input.def)
	grep -qx 'FAIL spare input spare_s05_7_XOR2x1 B is open, not on spare_s05_tie' $(spares_bad)/open_input.log
	test "$$(grep -c '^FAIL ' $(spares_bad)/open_input.log)" -eq 1

# Two pins of a placed top trade places, and the comparison with the list of that same DEF's pins must
# fail on those two pins alone. CI passes its own placed top as PINS_BAD_DEF.
pins_bad = $(CHECKS)/pins_bad
PINS_BAD_DEF ?= $(check_top)/3_place.def
check-pins-bad:
	mkdir -p $(pins_bad)
	$(pin_order) write --def $(PINS_BAD_DEF) --out $(pins_bad)/pin_order.tsv --command "make check-pins-bad" \
	    --origin $(PINS_BAD_DEF)
	@$(call check_run,$(pins_bad)/same.log,$(pin_order) compare --list $(pins_bad)/pin_order.tsv --def $(PINS_BAD_DEF))
	awk -v first='apb_paddr[0]' -v second='apb_paddr[1]' 'FNR == 1 { pass++ } /^PINS /{ pins = 1 } /^END PINS/{ pins = 0 } \
	    pins && $$1 == "-" { pin = $$2 } \
	    pins && /^ *\+ (PLACED|FIXED) \(/ && (pin == first || pin == second) { if (pass == 1) { place[pin] = $$0; next } \
	        $$0 = place[pin == first ? second : first] } \
	    pass == 2' $(PINS_BAD_DEF) $(PINS_BAD_DEF) > $(pins_bad)/swapped.def
	! cmp -s $(PINS_BAD_DEF) $(pins_bad)/swapped.def
	@$(call expect_fail,$(pins_bad)/swapped.log,$(pin_order) compare --list $(pins_bad)/pin_order.tsv \
	    --def $(pins_bad)/swapped.def)
	grep -q '^FAIL pin apb_paddr\[0\] moved from' $(pins_bad)/swapped.log
	grep -q '^FAIL pin apb_paddr\[1\] moved from' $(pins_bad)/swapped.log
	! grep '^FAIL ' $(pins_bad)/swapped.log | grep -v '^FAIL pin apb_paddr\[[01]\] '

# The top's timing view against flat timing, in both modes at SS, TT and FF: the worst path of every port
# through both, judged port by port, and the view's clock tree paths at clk against flat timing's clock
# arrivals at every sink of both levels, timed in a step of their own from an ideal edge at the port. A view
# read in place of the top counts a port budget from the clk port, and flat timing from the reference
# register, so the comparison adds the latency that flat timing reads there. Flat timing's own runs stop at
# SS and FF, and the flat step of this comparison times TT too.
views_compare_dir = $(CHECKS)/views
TOP_VIEW_DIR ?= $(check_top)/views

# $(call views_step,corner,mode,step)
views_step = $(call check_run,$(views_compare_dir)/$(2)/$(1)/$(3).log,env FLOW_HOME=$(FLOW_HOME) THREADS=$(CHECKS_THREADS) \
    VIEW_STEP=$(3) CORNER=$(1) SDC_MODE=$(2) SDC=flow/constraints/rate_est.sdc TOP_NETLIST=$(flat_top_netlist) \
    SLICE_NETLIST=$(flat_slice_netlist) TOP_SPEF=$(call flat_top_spef,$(1)) SLICE_SPEF=$(call flat_slice_spef,$(1)) \
    VIEW_LIB=$(TOP_VIEW_DIR)/rate_est_$(call corner_lower,$(1)).lib REPORT_DIR=$(views_compare_dir)/$(2)/$(1) \
    $(CHECKS_TIMER) scripts/views_compare.tcl)

# $(call views_table,corner,mode,library)
views_table = $(call check_run,$(views_compare_dir)/$(2)/$(1)/compare.log,python3 scripts/views_compare.py --corner $(1) \
    --mode $(2) --flat $(views_compare_dir)/$(2)/$(1)/flat.tsv --view $(views_compare_dir)/$(2)/$(1)/view.tsv \
    --flat-log $(views_compare_dir)/$(2)/$(1)/flat.log --view-log $(views_compare_dir)/$(2)/$(1)/view.log \
    --clock-log $(views_compare_dir)/$(2)/$(1)/clock.log --library $(3))

# $(call views_compare,corner,mode)
views_compare = $(call views_step,$(1),$(2),flat) && $(call views_step,$(1),$(2),view) && $(call views_step,$(1),$(2),clock) && \
    $(call views_table,$(1),$(2),$(TOP_VIEW_DIR)/rate_est_$(call corner_lower,$(1)).lib) && \
    grep -E '^(corner|SS|TT|FF)	' $(views_compare_dir)/$(2)/$(1)/compare.log | column -t -s '	'

.PHONY: compare-views compare-views-ss compare-views-tt compare-views-ff compare-views-bad
compare-views: compare-views-ss compare-views-tt compare-views-ff

compare-views-ss compare-views-tt compare-views-ff: compare-views-%:
	@$(call views_compare,$(call corner_upper,$*),func)
	@$(call views_compare,$(call corner_upper,$*),shift)

# A view without its clock tree paths must fail the comparison, and so must a port path that the view
# times 10 ps away from flat timing.
views_bad = $(views_compare_dir)/bad
views_good = $(views_compare_dir)/func/SS
views_bad_compare = python3 scripts/views_compare.py --corner SS --mode func --flat $(views_good)/flat.tsv \
    --flat-log $(views_good)/flat.log --view-log $(views_good)/view.log --clock-log $(views_good)/clock.log
compare-views-bad:
	mkdir -p $(views_bad)
	sed '/timing_type : max_clock_tree_path;/d' $(TOP_VIEW_DIR)/rate_est_ss.lib > $(views_bad)/rate_est_ss.lib
	! cmp -s $(TOP_VIEW_DIR)/rate_est_ss.lib $(views_bad)/rate_est_ss.lib
	@$(call expect_fail,$(views_bad)/compare.log,$(views_bad_compare) --view $(views_good)/view.tsv \
	    --library $(views_bad)/rate_est_ss.lib)
	grep -qx 'FAIL $(views_bad)/rate_est_ss.lib has no max_clock_tree_path at clk' $(views_bad)/compare.log
	awk -F '\t' -v OFS='\t' '$$4 == "setup" && $$5 == "lvl_data" { $$7 += 10 } { print }' $(views_good)/view.tsv \
	    > $(views_bad)/view.tsv
	! cmp -s $(views_good)/view.tsv $(views_bad)/view.tsv
	@$(call expect_fail,$(views_bad)/ports.log,$(views_bad_compare) --view $(views_bad)/view.tsv \
	    --library $(TOP_VIEW_DIR)/rate_est_ss.lib)
	grep -q '^FAIL setup lvl_data: the view lies' $(views_bad)/ports.log
