# LAYOUT
# Each stage starts from the database of the stage before it and writes its own, with
# a DEF for pictures and for the early sign-off run.
OPENROAD ?= openroad
FLOW_COMMON := $(wildcard flow/common/*.tcl)
FLOW_CHECKS := $(wildcard flow/checks/*.tcl)
LAYOUT_LEVELS := tile engine

flow_env = FLOW_HOME=$(FLOW_HOME) CLK_PERIOD_PS=$(FLOW_PERIOD_PS) NETLIST=build/$(1)/synth.v SDC=$($(1)_SDC) RESULTS=build/$(1) TILE_VIEWS=build/tile

# A stage is redone when the content of its inputs changes, not their dates. Beside
# each database, TARGET.inputs holds the stage's command and a checksum of each
# prerequisite; a stage whose inputs are unchanged only has its database touched.
# The record is written after the stage has run, so a stage that fails runs again.
# Every stage sources its level's settings and the common scripts, so they are inputs of
# every stage.
STAGE_SETUP = flow/%/setup.tcl $(FLOW_COMMON)

if_changed = @mkdir -p $(@D); \
  { echo '$(subst ','\'',$(1))'; md5sum $^ | sed 's/ .*//'; } > $@.inputs.new; \
  if [ -f $@ ] && cmp -s $@.inputs.new $@.inputs; then \
    echo "$@: inputs unchanged"; rm $@.inputs.new; touch $@; \
  else \
    rm -f $@.inputs; echo '$(subst ','\'',$(1))'; $(1) && mv $@.inputs.new $@.inputs; \
  fi

.PHONY: check-slices check-bad pictures tile-views engine-views check-engine-clock
.PRECIOUS: build/%/1_floorplan.odb build/%/2_power.odb build/%/3_place_global.odb build/%/4_place_detail.odb \
  build/%/5_clock.odb build/%/7_route.odb build/%/7_eco.odb build/%/final.odb

layout-%: build/%/4_place_detail.odb
	@grep -h "worst slack\|tns\|Design area" build/$*/4_place_detail.rpt

build/%/1_floorplan.odb: build/%/synth.v $$($$*_SDC) flow/%/floorplan.tcl flow/%/setup.tcl $(FLOW_COMMON)
	$(call if_changed,$(call flow_env,$*) $(call layout,flow/$*/floorplan.tcl,build/$*/1_floorplan.log))

build/%/2_power.odb: build/%/1_floorplan.odb flow/%/power.tcl $(STAGE_SETUP)
	$(call if_changed,$(call flow_env,$*) $(call layout,flow/$*/power.tcl,build/$*/2_power.log))

build/%/3_place_global.odb: build/%/2_power.odb flow/%/place.tcl $(STAGE_SETUP)
	$(call if_changed,$(call flow_env,$*) $(call layout,flow/$*/place.tcl,build/$*/3_place_global.log))

build/%/4_place_detail.odb: build/%/3_place_global.odb flow/%/detail.tcl $(STAGE_SETUP)
	$(call if_changed,$(call flow_env,$*) $(call layout,flow/$*/detail.tcl,build/$*/4_place_detail.log))

# The clock tree, routing and finishing stages stand for the tile alone so far.
build/%/5_clock.odb: build/%/4_place_detail.odb flow/%/clock.tcl $(STAGE_SETUP)
	$(call if_changed,$(call flow_env,$*) $(call layout,flow/$*/clock.tcl,build/$*/5_clock.log))

# Routing writes the global routes (6_global_route) and stops there unless they are free
# of overflow and near timing closure.
build/%/7_route.odb: build/%/5_clock.odb flow/%/route.tcl $(STAGE_SETUP)
	$(call if_changed,$(call flow_env,$*) $(call layout,flow/$*/route.tcl,build/$*/6_route.log))

# The ECO stage takes the routed database only where violations are left on it, and a
# level names it in LEVEL_ROUTED.
tile_ROUTED ?= 7_route
build/%/7_eco.odb: build/%/7_route.odb flow/%/eco.tcl $(STAGE_SETUP)
	$(call if_changed,$(call flow_env,$*) $(call layout,flow/$*/eco.tcl,build/$*/7_eco.log))

build/%/final.odb: build/%/$$($$*_ROUTED).odb flow/%/finish.tcl $(STAGE_SETUP)
	$(call if_changed,ROUTED_STAGE=$($*_ROUTED) $(call flow_env,$*) $(call layout,flow/$*/finish.tcl,build/$*/final.log))

# GDS
# KLayout streams the final DEF with the platform's layer map and places the kit's cells
# from their GDS as instances.
KLAYOUT ?= klayout
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
tile_GDS_LEFS := $(addprefix $(ASAP7_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef)
tile_GDS_CELLS := $(addprefix $(ASAP7_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

build/tile/final.gds: build/tile/final.odb flow/common/gds.py
	$(call if_changed,$(KLAYOUT) -zz -r flow/common/gds.py -rd def_file=build/tile/final.def \
	  -rd gds_file=build/tile/final.tmp.gds -rd tech_file=$(ASAP7_DIR)/KLayout/asap7.lyt \
	  -rd 'lef_files=$(tile_GDS_LEFS)' -rd 'cell_gds=$(tile_GDS_CELLS)' > build/tile/gds.log 2>&1 \
	  && mv build/tile/final.tmp.gds $@)

# ENGINE BACK END
# The engine streams the tile's routed GDS with its own cells. The kit's SRAMs have no
# layout, so their cells stay empty in the GDS.
engine_ROUTED ?= 7_eco
build/engine/3_place_global.odb: flow/engine/scan_order.tcl

engine_GDS_LEFS := $(tile_GDS_LEFS) $(abspath build/tile/peacock_tile.lef) \
  $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeram7_256x32,$(ASAP7_DIR)/lef/$(macro).lef)
engine_GDS_CELLS := $(tile_GDS_CELLS) build/tile/final.gds

build/engine/final.gds: build/engine/final.odb flow/common/gds.py build/tile/final.gds build/tile/peacock_tile.lef
	$(call if_changed,$(KLAYOUT) -zz -r flow/common/gds.py -rd def_file=build/engine/final.def \
	  -rd gds_file=build/engine/final.tmp.gds -rd tech_file=$(ASAP7_DIR)/KLayout/asap7.lyt \
	  -rd 'lef_files=$(engine_GDS_LEFS)' -rd 'cell_gds=$(engine_GDS_CELLS)' \
	  -rd 'allow_empty=fakeram_256x128 fakeregfile_128x64 fakeram7_256x32' > build/engine/gds.log 2>&1 \
	  && mv build/engine/final.tmp.gds $@)

# A map of the placed units over the floorplan, one pixel for each half micron.
build/engine/units.png: build/engine/4_place_detail.odb flow/engine/unit_map.py
	python3 flow/engine/unit_map.py build/engine/4_place_detail.def $@ $(abspath build/tile/peacock_tile.lef) \
	  $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeram7_256x32,$(ASAP7_DIR)/lef/$(macro).lef)

# Insertion and skew of the engine's registers, the tile pins and the SRAM pins at SS and FF.
check-engine-clock: build/engine/final.odb flow/checks/engine_clock_report.tcl
	CORNERS='ss ff' DESIGN_DB=$< CLOCK_REPORT=build/engine/engine_clock.rpt $(call flow_env,engine) \
	  $(call layout,flow/checks/engine_clock_report.tcl,build/engine/engine_clock.log)
	@cat build/engine/engine_clock.rpt

route-%: build/%/final.gds
	@grep -h "worst slack\|tns\|Design area" build/$*/final.rpt

# TILE VIEWS
# The engine places against views of the routed tile, each corner written in a session
# of its own.
# Every engine stage reads the tile's views through its setup, so each lists them.
TILE_VIEWS := build/tile/peacock_tile.lef build/tile/peacock_tile_ss.lib build/tile/peacock_tile_tt.lib build/tile/peacock_tile_ff.lib
ENGINE_STAGES := 1_floorplan 2_power 3_place_global 4_place_detail 5_clock 7_route 7_eco final
$(ENGINE_STAGES:%=build/engine/%.odb): $(TILE_VIEWS)

build/tile/peacock_tile.lef: build/tile/final.odb flow/tile/abstract.tcl
	$(call if_changed,$(call flow_env,tile) $(call layout,flow/tile/abstract.tcl,build/tile/abstract.log))

build/tile/peacock_tile_%.lib: build/tile/final.odb flow/tile/timing_view.tcl
	$(call if_changed,CORNER=$* CORNERS=$* $(call flow_env,tile) $(call layout,flow/tile/timing_view.tcl,build/tile/timing_view_$*.log))

tile-views: $(TILE_VIEWS)

# ENGINE VIEWS
# The engine's abstract LEF. Its timing views, and the tile's for chip integration, are
# written with the hand-off.
ENGINE_VIEWS := build/engine/peacock_engine.lef

build/engine/peacock_engine.lef: build/engine/final.odb flow/engine/abstract.tcl
	$(call if_changed,$(call flow_env,engine) $(call layout,flow/engine/abstract.tcl,build/engine/abstract.log))

engine-views: $(ENGINE_VIEWS)

# CHECKS
check-layout-%: build/%/4_place_detail.odb build/%/1_floorplan.odb $(FLOW_CHECKS)
	LEVEL=$* DESIGN_DB=$< FLOORPLAN_DEF=build/$*/1_floorplan.def $(call flow_env,$*) \
	  $(call layout,flow/checks/layout.tcl,build/$*/check_layout.log)

# Insertion delay and skew at SS and FF, clock-pin slew at TT.
check-clock-%: build/%/final.odb $(FLOW_CHECKS)
	CORNERS='ss ff tt' LEVEL=$* DESIGN_DB=$< CLOCK_REPORT=build/$*/clock.rpt $(call flow_env,$*) \
	  $(call layout,flow/checks/clock_report.tcl,build/$*/check_clock.log)

check-slices: build/tile/4_place_detail.odb $(FLOW_CHECKS)
	SLICE_MAP=build/tile/slices.tsv DESIGN_DB=$< $(call layout,flow/checks/slices.tcl,build/tile/check_slices.log)

# BAD INPUTS
# Each damage is made to a copy of the placed database, and the check that should see it
# must fail with the expected line.
TILE_DAMAGE := slice_shift slice_order pin_side pin_layer utilization scan_length scan_enable
ENGINE_DAMAGE := keep_out macro_orient scan_clock channel_width
expected_slice_shift := FAIL slices:.*from its site
expected_slice_order := FAIL slices:.*at or below
expected_pin_side := FAIL pin_sides
expected_pin_layer := FAIL routing_layers
expected_utilization := FAIL utilization:.*point off the target
expected_scan_length := FAIL scan_chains:.*over 400
expected_scan_enable := FAIL scan_enable
expected_keep_out := FAIL keep_outs
expected_macro_orient := FAIL macro_orientation
expected_channel_width := FAIL channels:.*wide
expected_scan_clock := scan_chains: chain 80 has clocks {clk ring_clk}
damage_chains := 80 96

check-bad: $(TILE_DAMAGE:%=build/tile/damage/%.caught) $(ENGINE_DAMAGE:%=build/engine/damage/%.caught)

# The utilization damage is made to a copy of the floorplan, whose DEF the check then
# reads beside the undamaged placed database.
build/%.caught: build/$$(firstword $$(subst /, ,$$*))/4_place_detail.odb \
    build/$$(firstword $$(subst /, ,$$*))/1_floorplan.odb $(FLOW_CHECKS)
	@mkdir -p $(@D)
	$(eval level := $(firstword $(subst /, ,$*)))
	$(eval damage := $(notdir $*))
	$(eval floorplan_damage := $(filter utilization,$(damage)))
	DAMAGE=$(damage) DAMAGE_CHAINS='$(damage_chains)' SLICE_MAP=build/$(level)/slices.tsv \
	  DESIGN_DB=$(if $(floorplan_damage),build/$(level)/1_floorplan.odb,$<) DAMAGED_DB=build/$*.odb \
	  $(call layout,flow/checks/damage.tcl,build/$*.damage.log)
	-LEVEL=$(level) SLICE_MAP=build/$(level)/slices.tsv DESIGN_DB=$(if $(floorplan_damage),$<,build/$*.odb) \
	  FLOORPLAN_DEF=$(if $(floorplan_damage),build/$*.def,build/$(level)/1_floorplan.def) $(call flow_env,$(level)) \
	  $(call layout,flow/checks/$(if $(filter slice_%,$(damage)),slices,layout).tcl,build/$*.check.log)
	grep -q '$(expected_$(damage))' build/$*.check.log
	touch $@

# PICTURES
# The router draws no picture, so OpenROAD renders the placed DEF.
pictures: $(LAYOUT_LEVELS:%=build/%/layout.png)

build/%/layout.png: build/%/4_place_detail.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=$* DESIGN_DEF=build/$*/4_place_detail.def PICTURE=$@ \
	  $(call flow_env,$*) $(OPENROAD) -no_splash -exit flow/common/picture.tcl > build/$*/picture.log 2>&1

# PLACEMENT GATES
# A level's results may also sit in a copy (build/DIR/LEVEL), so the level is the
# folder's last name.
.PHONY: gates-bad
.PRECIOUS: build/%/3_place_global.v build/%/gates.pass

gates-%: build/%/gates.pass
	@grep -h '^PASS\|^FAIL' build/$*/gates.log

build/%/gates.pass: build/%/3_place_global.odb flow/checks/placed_gates.tcl
	rm -f $@
	LEVEL=$(notdir $*) DESIGN_DB=$< FLOW_LOG=build/$*/3_place_global.log $(call flow_env,$(notdir $*)) \
	  $(call layout,flow/checks/placed_gates.tcl,build/$*/gates.log) > /dev/null; \
	  status=$$?; grep -h '^PASS\|^FAIL' build/$*/gates.log; exit $$status
	touch $@

build/%/3_place_global.v: build/%/3_place_global.odb flow/common/write_netlist.tcl
	DESIGN_DB=$< NETLIST=$@ $(call layout,flow/common/write_netlist.tcl,build/$*/3_place_global.v.log)

# Each damage is made to a copy of a placed database or of the SDC, and the gates
# must fail on it with the expected line.
GATE_DAMAGE := tile/sdc_port tile/supply_pin tile/unclocked engine/macro_core engine/macro_overlap
expected_gate_sdc_port := FAIL constraints: .*port 'op_missing' not found
expected_gate_supply_pin := FAIL supplies: scan_enable_root/VDD is on no net
expected_gate_unclocked := FAIL endpoints: .*unconstrained endpoint
expected_gate_macro_core := FAIL macros: u_tile0 .*outside the core
expected_gate_macro_overlap := FAIL macros: u_rfa0.u_macro overlaps u_tile0

gates-bad: $(foreach damage,$(GATE_DAMAGE),build/$(dir $(damage))gate_damage/$(notdir $(damage)).stopped)

gate_dir = $(patsubst %/gate_damage/,%,$(dir $(1)))
build/%.stopped: build/$$(call gate_dir,$$*)/3_place_global.odb flow/checks/placed_gates.tcl flow/checks/gate_damage.tcl
	@mkdir -p $(@D)
	$(eval gate_results := $(call gate_dir,$*))
	$(eval gate_level := $(notdir $(gate_results)))
	$(eval damage := $(notdir $*))
	{ cat $($(gate_level)_SDC); $(if $(filter sdc_port,$(damage)),echo 'set_input_delay 100 -clock clk [get_ports op_missing]';) } \
	  > build/$*.sdc
	DAMAGE=$(damage) DESIGN_DB=$< DAMAGED_DB=build/$*.odb \
	  $(call layout,flow/checks/gate_damage.tcl,build/$*.damage.log)
	-LEVEL=$(gate_level) DESIGN_DB=build/$*.odb FLOW_LOG=build/$(gate_results)/3_place_global.log \
	  $(call flow_env,$(gate_level)) SDC=build/$*.sdc FLOW_SDC=$($(gate_level)_SDC) $(call layout,flow/checks/placed_gates.tcl,build/$*.check.log)
	grep -q "$(expected_gate_$(damage))" build/$*.check.log
	grep -q '^FAIL placed_gates' build/$*.check.log
	touch $@


# FLAT TIMING AND VT MIX
# The engine is timed with each copy of the tile as its netlist and parasitics, one mode
# and corner a session. The final netlists, SPEF and DEF files have no rule of their own,
# so these checks read them as they stand.
.PHONY: flat-timing flat-timing-bad vt-mix vt-mix-bad
FLAT_MODES := func shift
FLAT_CORNERS := ss ff
# The 1.1 GHz grade differs from 1.0 GHz in func mode alone: shift mode's SDC is the same.
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner))) \
  $(foreach corner,$(FLAT_CORNERS),1p1ghz_func_$(corner))
flat_period = $(if $(filter 1p1ghz_%,$(1)),909,1000)
flat_mode = $(word 1,$(subst _, ,$(patsubst 1p1ghz_%,%,$(1))))
flat_corner = $(word 2,$(subst _, ,$(patsubst 1p1ghz_%,%,$(1))))
flat_env = FLOW_HOME=$(FLOW_HOME) MODE=$(1) CORNER=$(2) SDC=constraints/engine_$(1).sdc \
  TILE_NETLIST=build/tile/final.v TILE_SPEF=build/tile/final.spef \
  ENGINE_NETLIST=build/engine/final.v ENGINE_SPEF=build/engine/final.spef

flat-timing: $(FLAT_RUNS:%=build/engine/flat_timing_%.pass)
	@grep -h '^PASS flat_timing\|^FAIL flat_timing' $(FLAT_RUNS:%=build/engine/flat_timing_%.rpt)

# The report is written on failure too, so the stamp alone marks a pass.
build/engine/flat_timing_%.pass: build/tile/final.v build/tile/final.spef build/engine/final.v \
    build/engine/final.spef $$(addprefix constraints/engine_,$$(call flat_mode,$$*).sdc) \
    flow/checks/flat_timing.tcl
	rm -f $@ build/engine/flat_timing_$*.rpt
	CLK_PERIOD_PS=$(call flat_period,$*) $(call flat_env,$(call flat_mode,$*),$(call flat_corner,$*)) \
	  REPORT=build/engine/flat_timing_$*.rpt ENDPOINTS=build/engine/flat_endpoints_$*.tsv \
	  $(call layout,flow/checks/flat_timing.tcl,build/engine/flat_timing_$*.log) > /dev/null; \
	  status=$$?; grep -h '^PASS flat_timing\|^FAIL flat_timing' build/engine/flat_timing_$*.log; exit $$status
	grep -q '^PASS flat_timing $(call flat_mode,$*) $(call flat_corner,$*):' build/engine/flat_timing_$*.rpt
	touch $@

# Each bad input must stop the flat timing with the expected line: a tile copy left
# without parasitics, and a tile netlist with one cell in a Vt that the kit's libraries
# leave out.
FLAT_DAMAGE := missing_copy unknown_cell
expected_flat_missing_copy := FAIL flat_timing func ss: .*unannotated drivers of loaded nets
expected_flat_unknown_cell := FAIL flat_timing func ss: cells without a library view: BUFx2_ASAP7_75t_R

flat-timing-bad: $(FLAT_DAMAGE:%=build/engine/damage/flat_%.caught)

build/engine/damage/flat_%.caught: build/tile/final.v build/tile/final.spef build/engine/final.v \
    build/engine/final.spef constraints/engine_func.sdc flow/checks/flat_timing.tcl
	@mkdir -p $(@D)
	sed '0,/^ BUFx2_ASAP7_75t_L /s// BUFx2_ASAP7_75t_R /' build/tile/final.v > build/engine/damage/flat_tile.v
	! cmp -s build/tile/final.v build/engine/damage/flat_tile.v
	! CLK_PERIOD_PS=909 $(call flat_env,func,ss) REPORT=build/engine/damage/flat_$*.rpt \
	  $(if $(filter missing_copy,$*),TILE_COPIES='u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6') \
	  $(if $(filter unknown_cell,$*),TILE_NETLIST=build/engine/damage/flat_tile.v) \
	  $(call layout,flow/checks/flat_timing.tcl,build/engine/damage/flat_$*.log) > /dev/null
	grep -h '^FAIL flat_timing' build/engine/damage/flat_$*.log
	grep -q '$(expected_flat_$*)' build/engine/damage/flat_$*.log
	touch $@

# The SLVT share counts the standard cells of each level's final DEF, fill and taps apart.
VT_SLVT_LIMIT := 28
vt-mix: build/vt_mix.rpt
	@cat $<

build/vt_mix.rpt: build/tile/final.def build/engine/final.def flow/checks/vt_mix.py
	rm -f $@
	python3 flow/checks/vt_mix.py $(VT_SLVT_LIMIT) tile=build/tile/final.def engine=build/engine/final.def > $@.part; \
	  status=$$?; cat $@.part; exit $$status
	mv $@.part $@

# A copy of the tile's DEF with every LVT logic cell renamed to its SLVT twin must fail.
vt-mix-bad: build/tile/damage/vt_mix_slvt.caught

build/tile/damage/vt_mix_slvt.caught: build/tile/final.def flow/checks/vt_mix.py
	@mkdir -p $(@D)
	sed '/^ *- [^ ]* \(FILLER\|TAPCELL\|DECAP\)/!s/^\( *- [^ ]* [^ ]*_ASAP7_75t_\)L /\1SL /' build/tile/final.def \
	  > build/tile/damage/vt_mix_slvt.def
	! python3 flow/checks/vt_mix.py $(VT_SLVT_LIMIT) tile=build/tile/damage/vt_mix_slvt.def > build/tile/damage/vt_mix_slvt.log
	cat build/tile/damage/vt_mix_slvt.log
	grep -q '^FAIL vt_mix: tile SLVT .* above $(VT_SLVT_LIMIT)%' build/tile/damage/vt_mix_slvt.log
	touch $@
