# LAYOUT
# Each stage starts from the database of the stage before it and writes its own, with
# a DEF for pictures and for the early sign-off run.
OPENROAD ?= openroad
FLOW_COMMON := $(wildcard flow/common/*.tcl)
FLOW_CHECKS := $(wildcard flow/checks/*.tcl)
LAYOUT_LEVELS := tile engine

flow_env = FLOW_HOME=$(FLOW_HOME) NETLIST=build/$(1)/synth.v SDC=$($(1)_SDC) RESULTS=build/$(1) TILE_VIEWS=build/tile

.PHONY: check-slices check-bad pictures
.PRECIOUS: build/%/1_floorplan.odb build/%/2_power.odb build/%/3_place_global.odb build/%/4_place_detail.odb

layout-%: build/%/4_place_detail.odb
	@grep -h "worst slack\|tns\|Design area" build/$*/4_place_detail.rpt

build/%/1_floorplan.odb: build/%/synth.v $$($$*_SDC) flow/%/floorplan.tcl flow/%/setup.tcl $(FLOW_COMMON)
	$(call flow_env,$*) $(call layout,flow/$*/floorplan.tcl,build/$*/1_floorplan.log)

build/%/2_power.odb: build/%/1_floorplan.odb flow/%/power.tcl
	$(call flow_env,$*) $(call layout,flow/$*/power.tcl,build/$*/2_power.log)

build/%/3_place_global.odb: build/%/2_power.odb flow/%/place.tcl
	$(call flow_env,$*) $(call layout,flow/$*/place.tcl,build/$*/3_place_global.log)

build/%/4_place_detail.odb: build/%/3_place_global.odb flow/%/detail.tcl
	$(call flow_env,$*) $(call layout,flow/$*/detail.tcl,build/$*/4_place_detail.log)

# The clock tree stage stands for the tile alone so far.
build/%/5_clock.odb: build/%/4_place_detail.odb flow/%/clock.tcl
	$(call flow_env,$*) $(call layout,flow/$*/clock.tcl,build/$*/5_clock.log)

# TILE VIEWS
# Until the tile is routed, the engine places against views of the placed tile.
TILE_VIEWS := build/tile/peacock_tile.lef build/tile/peacock_tile_ss.lib build/tile/peacock_tile_ff.lib
build/engine/1_floorplan.odb: $(TILE_VIEWS)

build/tile/peacock_tile.lef: build/tile/4_place_detail.odb flow/tile/abstract.tcl
	$(call flow_env,tile) $(call layout,flow/tile/abstract.tcl,build/tile/abstract.log)

build/tile/peacock_tile_%.lib: build/tile/4_place_detail.odb flow/tile/timing_view.tcl
	CORNER=$* $(call flow_env,tile) $(call layout,flow/tile/timing_view.tcl,build/tile/timing_view_$*.log)

# CHECKS
check-layout-%: build/%/4_place_detail.odb $(FLOW_CHECKS)
	LEVEL=$* DESIGN_DB=$< $(call flow_env,$*) $(call layout,flow/checks/layout.tcl,build/$*/check_layout.log)

check-slices: build/tile/4_place_detail.odb $(FLOW_CHECKS)
	SLICE_MAP=build/tile/slices.tsv DESIGN_DB=$< $(call layout,flow/checks/slices.tcl,build/tile/check_slices.log)

# BAD INPUTS
# Each damage is made to a copy of the placed database, and the check that should see it
# must fail with the expected line.
TILE_DAMAGE := slice_shift slice_order pin_side pin_layer utilization scan_length scan_enable
ENGINE_DAMAGE := keep_out macro_orient scan_clock
expected_slice_shift := FAIL slices:.*from its site
expected_slice_order := FAIL slices:.*at or below
expected_pin_side := FAIL pin_sides
expected_pin_layer := FAIL routing_layers
expected_utilization := FAIL utilization
expected_scan_length := FAIL scan_chains:.*over 400
expected_scan_enable := FAIL scan_enable
expected_keep_out := FAIL keep_outs
expected_macro_orient := FAIL macro_orientation
expected_scan_clock := scan_chains: chain 80 has clocks {clk ring_clk}
damage_chains := 80 96

check-bad: $(TILE_DAMAGE:%=build/tile/damage/%.caught) $(ENGINE_DAMAGE:%=build/engine/damage/%.caught)

build/%.caught: build/$$(firstword $$(subst /, ,$$*))/4_place_detail.odb $(FLOW_CHECKS)
	@mkdir -p $(@D)
	$(eval level := $(firstword $(subst /, ,$*)))
	$(eval damage := $(notdir $*))
	DAMAGE=$(damage) DAMAGE_CHAINS='$(damage_chains)' SLICE_MAP=build/$(level)/slices.tsv \
	  DESIGN_DB=$< DAMAGED_DB=build/$*.odb $(call layout,flow/checks/damage.tcl,build/$*.damage.log)
	-LEVEL=$(level) SLICE_MAP=build/$(level)/slices.tsv DESIGN_DB=build/$*.odb $(call flow_env,$(level)) \
	  $(call layout,flow/checks/$(if $(filter slice_%,$(damage)),slices,layout).tcl,build/$*.check.log)
	grep -q '$(expected_$(damage))' build/$*.check.log
	touch $@

# PICTURES
# The router draws no picture, so OpenROAD renders the placed DEF.
pictures: $(LAYOUT_LEVELS:%=build/%/layout.png)

build/%/layout.png: build/%/4_place_detail.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=$* DESIGN_DEF=build/$*/4_place_detail.def PICTURE=$@ \
	  $(call flow_env,$*) $(OPENROAD) -no_splash -exit flow/common/picture.tcl > build/$*/picture.log 2>&1
