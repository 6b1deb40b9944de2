# Tools of the flow and how each is called

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck
PICTURE_TOOL := openroad

SYNTH_THREADS ?= 4
LAYOUT_THREADS ?= 4

ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIBS := $(ASAP7)/lib/NLDM

# Slow-corner cells for synthesis, in the thresholds of SYNTH_VTS, then the memories' typical views.
# The first file sets the units, so the cells come before the memories.
SYNTH_VTS ?= RVT LVT
ss_cells_of = $(foreach vt,$(1),$(foreach group,AO INVBUF OA SIMPLE,$(firstword $(sort $(wildcard $(ASAP7_LIBS)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)))) $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
ss_cells = $(call ss_cells_of,$(SYNTH_VTS))
memory_libs = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46,$(ASAP7_LIBS)/$(macro).lib)

# $(call synthesize,top,folder,files,sdc,resets,parameters,black boxes,extra libraries)
synthesize = mkdir -p $(2) && env SYNTH_TOP=$(1) SYNTH_DIR=$(abspath $(2)) SYNTH_FILES="$(3)" SYNTH_SDC=$(4) \
    SYNTH_RESETS="$(5)" SYNTH_PARAMETERS="$(6)" SYNTH_BLACKBOXES="$(7)" \
    SYNTH_LIBS="$(ss_cells) $(memory_libs) $(8)" SYNTH_THREADS=$(SYNTH_THREADS) \
    SDC_SCAN_FREE=1 $(SYNTH_TOOL) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }

# $(call simulate,file list,top,seed,module started at random)
# Every register starts unknown. A module named in the last word runs in two states instead, each
# instance from a random state drawn from the seed, while the rest stays in four.
SIMULATOR := poppy
simulate = $(SIMULATOR) sim --threads 1 --build-threads 4 -f $(1) --top $(2) --seed $(3) \
    $(if $(4),--two-state=random:$(3) --two-state-module $(4))

# $(call layout,script,folder,log name,environment)
layout = env FLOW_DIR=$(CURDIR)/flow BUILD_DIR=$(abspath $(2)) THREADS=$(LAYOUT_THREADS) LAYOUT_HOOKS=$(CURDIR)/tools/layout_hooks.tcl $(4) \
    $(LAYOUT_TOOL) -exit $(1) > $(2)/$(3).log 2>&1 || { tail -30 $(2)/$(3).log; exit 1; }

# $(call picture,script,folder,environment)
picture = env QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=0.2 FLOW_DIR=$(CURDIR)/flow BUILD_DIR=$(abspath $(2)) $(3) \
    $(PICTURE_TOOL) -no_splash -exit $(1) > $(2)/picture.log 2>&1 || { tail -30 $(2)/picture.log; exit 1; }

# $(call shrink_picture,png,full png); a palette keeps a placed slice under 200 kB
PNG_QUANTIZER := pngquant
shrink_picture = $(PNG_QUANTIZER) --quality 40-80 --speed 1 --force --output $(1) $(2)

# $(call equivalence,top,folder,rtl files,netlist,stages,black boxes)
# Layout may swap cells to any threshold, so the check reads all three.
equivalence = tools/equivalence.sh $(1) $(2) "$(3)" $(4) $(5) "$(6)" "$(call ss_cells_of,RVT LVT SLVT) $(memory_libs)"

# Views of the kit for the GDS merge: technology, cells of every threshold, memories
asap7_lefs = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46,$(ASAP7)/lef/$(macro).lef)
asap7_cell_gds = $(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(call merge_gds,top,def,gds,work folder,lef files,cell gds files,cells allowed empty)
# The technology file is a run-time copy of the platform's with these LEFs, counted from the DEF's folder,
# where the merge looks for them.
GDS_TOOL := klayout
merge_gds = mkdir -p $(4) && python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
    --output $(abspath $(4))/merge.lyt --lef-files $(5) --reference-dir $(abspath $(dir $(2))) > $(4)/merge.log 2>&1 && \
    env GDS_ALLOW_EMPTY='$(7)' $(GDS_TOOL) -zz -rd design_name=$(1) -rd in_def=$(abspath $(2)) -rd in_files="$(6)" \
    -rd seal_file= -rd out_file=$(abspath $(3)) -rd tech_file=$(abspath $(4))/merge.lyt -rd layer_map= \
    -r $(FLOW_HOME)/util/def2stream.py >> $(4)/merge.log 2>&1 || { tail -20 $(4)/merge.log; exit 1; }
