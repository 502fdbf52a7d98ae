# ECO 1: FINAL WORD FLAG
# The frozen RTL, testbench, model and flow stay as release 1.0 built them. The change
# is a set of patches in eco/eco1 that are applied to a copy under build/eco1, whose
# model then writes the copy's test cases, and a layout stage on the engine's final
# database (flow/engine/eco1.tcl) that writes build/engine_eco1.
ECO1 := build/eco1
ECO1_LAYOUT := build/engine_eco1
ECO1_PATCHES := eco/eco1/rtl.patch $(wildcard eco/eco1/testbench.patch eco/eco1/model.patch)
ECO1_FROZEN := $(shell find rtl tb model tests/cases -type f) designs/engine.json
ECO1_BENCH_TESTS := +test=final_flag

.PHONY: eco1-copy eco1-layout eco1-views
.PRECIOUS: $(ECO1_LAYOUT)/final.odb

eco1-copy: $(ECO1)/copy.done

$(ECO1)/copy.done: $(ECO1_FROZEN) $(ECO1_PATCHES) flow/eco/design_json.py
	rm -rf $(ECO1)
	mkdir -p $(ECO1)/designs
	cp -r --parents rtl tb model tests/cases $(ECO1)
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 -d $(ECO1) --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	python3 $(ECO1)/model/peacock_model.py write > $(ECO1)/model.log
	python3 flow/eco/design_json.py designs/engine.json $(ECO1) $(ECO1_BENCH_TESTS) > $(ECO1)/designs/engine.json
	touch $@

$(ECO1)/designs/engine.json: $(ECO1)/copy.done ;

# SYNTHESIS OF THE PATCHED RTL
# The ECO's reference netlist for sign-off's equivalence, synthesised as the engine is.
engine_eco1_TOP := $(engine_TOP)
engine_eco1_RTL := $(addprefix $(ECO1)/,$(engine_RTL))
engine_eco1_SDC := $(engine_SDC)
engine_eco1_BLACKBOX := $(engine_BLACKBOX)
engine_eco1_CLOCKS := $(engine_CLOCKS)
engine_eco1_VT := $(engine_VT)
$(engine_eco1_RTL): $(ECO1)/copy.done ;
build/engine_eco1/synth.inputs build/engine_eco1/rtl.f: $(ECO1)/copy.done

# LAYOUT
# The stage reads the engine's final database, changes only wires, and writes the ECO's
# final database, netlist, DEF and extraction.
$(ECO1_LAYOUT)/final.odb: build/engine/final.odb flow/engine/eco1.tcl $(TILE_VIEWS)
	$(call if_changed,START_DB=build/engine/final.odb $(call flow_env,engine) RESULTS=$(ECO1_LAYOUT) \
	  $(call layout,flow/engine/eco1.tcl,$(ECO1_LAYOUT)/eco1.log))

$(ECO1_LAYOUT)/final.gds: $(ECO1_LAYOUT)/final.odb flow/common/gds.py build/tile/final.gds build/tile/peacock_tile.lef
	$(call if_changed,$(KLAYOUT) -zz -r flow/common/gds.py -rd def_file=$(ECO1_LAYOUT)/final.def \
	  -rd gds_file=$(ECO1_LAYOUT)/final.tmp.gds -rd tech_file=$(ASAP7_DIR)/KLayout/asap7.lyt \
	  -rd 'lef_files=$(engine_GDS_LEFS)' -rd 'cell_gds=$(engine_GDS_CELLS)' \
	  -rd 'allow_empty=fakeram_256x128 fakeregfile_128x64 fakeram7_256x32' > $(ECO1_LAYOUT)/gds.log 2>&1 \
	  && mv $(ECO1_LAYOUT)/final.tmp.gds $@)

$(ECO1_LAYOUT)/peacock_engine.lef: $(ECO1_LAYOUT)/final.odb flow/engine/abstract.tcl
	$(call if_changed,$(call flow_env,engine) RESULTS=$(ECO1_LAYOUT) \
	  $(call layout,flow/engine/abstract.tcl,$(ECO1_LAYOUT)/abstract.log))

eco1-layout: $(ECO1_LAYOUT)/final.gds
	@grep -h "^eco1:" $(ECO1_LAYOUT)/eco1.log
	@grep -h "worst slack\|tns" $(ECO1_LAYOUT)/final.rpt

eco1-views: $(ECO1_LAYOUT)/peacock_engine.lef
