# rate_slice: synthesis, floorplan, placement, views and checks

SLICE ?= build/rate_slice
SLICE_DESIGN := designs/rate_slice.json
SLICE_SDC := flow/constraints/rate_slice.sdc
SLICE_PARAMETERS ?=
slice_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SLICE_DESIGN))
slice_layout_env = NETLIST=$(abspath $(SLICE))/synth.v SDC=$(CURDIR)/$(SLICE_SDC) SDC_SCAN_FREE=1

.PHONY: slice-synth slice-floorplan slice-place slice-views slice-picture slice-equivalence slice-early slice-check slice

slice: slice-place slice-views
slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-place: $(SLICE)/3_place.odb

$(SLICE)/synth.v: $(SLICE_DESIGN) $(slice_files) $(SLICE_SDC) tools/synth.tcl
	$(call synthesize,rate_slice,$(SLICE),$(slice_files),$(SLICE_SDC),rst_n,$(SLICE_PARAMETERS))
	python3 flow/common/cell_report.py $(SLICE)/synth.v > $(SLICE)/synth_cells.txt
	cat $(SLICE)/synth_cells.txt

$(SLICE)/2_floorplan.odb: $(SLICE)/synth.v flow/slice/floorplan.tcl flow/slice/settings.tcl flow/slice/macros.tcl \
		flow/slice/pins.tcl flow/slice/pdn.tcl flow/common/scan_swap.tcl flow/common/kit.tcl flow/common/stage.tcl
	$(call layout,flow/slice/floorplan.tcl,$(SLICE),2_floorplan,$(slice_layout_env))

$(SLICE)/3_place.odb: $(SLICE)/2_floorplan.odb flow/slice/place.tcl flow/common/scan_stitch.tcl
	$(call layout,flow/slice/place.tcl,$(SLICE),3_place,$(slice_layout_env))
