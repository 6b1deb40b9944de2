# rate_est: synthesis with the slices as black boxes, floorplan, placement, picture and early sign-off

TOP ?= build/rate_est
TOP_DESIGN := designs/rate_est.json
TOP_SDC := flow/constraints/rate_est.sdc
SLICE_VIEWS ?= build/rate_slice/views
TOP_SLICE_LEF ?= $(SLICE_VIEWS)/rate_slice.lef
TOP_SLICE_LIB ?= $(SLICE_VIEWS)/rate_slice_ss.lib
top_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN))
top_layout_env = NETLIST=$(abspath $(TOP))/synth.v SDC=$(CURDIR)/$(TOP_SDC) SDC_SCAN_FREE=1 \
    EXTRA_LEFS=$(abspath $(TOP_SLICE_LEF)) EXTRA_LIBS=$(abspath $(TOP_SLICE_LIB))
top_scripts = $(wildcard flow/top/*.tcl) $(wildcard flow/common/*.tcl)

.PHONY: top top-synth top-floorplan top-place top-congestion top-picture top-early

top: top-place top-picture
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb
top-picture: runs/rate_est_placed.png

# The slices stay black boxes, timed by their slow view. The reset synchronisers
# need the kit's flop with clear, which the slice bars.
$(TOP)/synth.v: export SYNTH_DONT_USE := DFFHQx4* DFFL* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*
$(TOP)/synth.v: $(TOP_DESIGN) $(top_files) $(TOP_SDC) $(TOP_SLICE_LIB) tools/synth.tcl
	$(call synthesize,rate_est,$(TOP),$(top_files),$(TOP_SDC),rst_n presetn,,rate_slice,$(abspath $(TOP_SLICE_LIB)))
	python3 flow/common/cell_report.py $(TOP)/synth.v > $(TOP)/synth_cells.txt
	cat $(TOP)/synth_cells.txt

$(TOP)/2_floorplan.odb: $(TOP)/synth.v $(TOP_SLICE_LEF) $(top_scripts)
	$(call layout,flow/top/floorplan.tcl,$(TOP),2_floorplan,$(top_layout_env))

$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb $(top_scripts)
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
	signoff run signoff/rate_est.toml --early $(TOP)/3_place.def -D slice_views=$(SLICE_VIEWS)

# Global routing of the placement, for congestion
top-congestion: $(TOP)/3_place.odb flow/top/congestion.tcl
	$(call layout,flow/top/congestion.tcl,$(TOP),3_congestion,$(top_layout_env))
	python3 flow/common/paths_by_unit.py $(TOP)/3_congestion_endpoints.rpt 50 > $(TOP)/3_congestion_units.txt
	grep -E 'GRT-|overflow|worst slack|tns' $(TOP)/3_congestion.log | tail -15
