# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
TCLSH ?= tclsh

# The stock flow runs on the router through OPENROAD_EXE
LAYOUT_EXE := $(shell command -v $(LAYPNR))

SYNTH_THREADS ?= 4
LAYOUT_THREADS ?= 2
SIM_SEED ?= 1

# LIBRARIES
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LVT_SS_LIBS := $(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib*))
SLVT_SS_LIBS := $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_SLVT_SS_nldm_*.lib*))
MACRO_LIBS := $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeram7_256x32,$(ASAP7_LIB_DIR)/$(macro).lib)

# LEVELS
tile_TOP ?= peacock_tile
tile_RTL ?= $(wildcard rtl/common/*.sv) $(wildcard rtl/tile/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/tile/*.sv))
tile_SDC ?= constraints/tile_func.sdc
tile_CLOCKS ?= clk
tile_VT ?= LVT
tile_GOAL ?= power
tile_AIM ?= 1.0

# The tile is hardened apart, so the engine reads only its declaration and
# leaves u_tile0 to u_tile7 as instances
engine_TOP ?= peacock_engine
engine_RTL ?= $(wildcard rtl/common/*.sv) $(wildcard rtl/memory/*.sv) $(wildcard rtl/engine/*.sv) \
  rtl/tile/peacock_tile_pkg.sv rtl/tile/peacock_tile.sv
engine_SDC ?= constraints/engine_func.sdc
engine_BLACKBOX ?= peacock_tile
engine_CLOCKS ?= clk ring_clk
engine_VT ?= LVT
engine_GOAL ?= balanced
engine_AIM ?= 0.94

vt_libs = $(LVT_SS_LIBS) $(if $(filter SLVT,$($(1)_VT)),$(SLVT_SS_LIBS)) $(MACRO_LIBS)

.SECONDEXPANSION:
.PHONY: tools-force
.PRECIOUS: build/%/rtl.f build/%/synth.inputs build/%/synth.done build/%/synth.v

# FILE LISTS
# Rewritten only when the list changes, so an added file triggers synthesis
# and an unchanged one does not.
build/%/rtl.f: tools-force
	@mkdir -p $(@D)
	@printf '%s\n' $($*_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
# A stage is redone when the content of its inputs changes, not their dates.
# synth.inputs holds a checksum of every file and setting that synthesis reads
# and is rewritten only when one changes. The run writes into synth_run/, and
# the netlist and its stages replace the old ones only if the netlist differs,
# so an edit that leaves the netlist as it was starts no layout stage.
build/%/synth.inputs: tools-force
	@mkdir -p $(@D)
	@{ echo '$($*_TOP) $($*_BLACKBOX) $($*_VT) $($*_PARAMETERS) $(SYNTH_THREADS) $(FLOW_PERIOD_PS) $($*_GOAL) $($*_AIM)'; \
	  md5sum $($*_RTL) $($*_SDC) tools/synth.tcl | sed 's/ .*//'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/%/synth.v: build/%/synth.done ;

build/%/synth.done: build/%/rtl.f build/%/synth.inputs
	rm -rf build/$*/synth_run
	mkdir -p build/$*/synth_run
	SYNTH_BLACKBOX='$($*_BLACKBOX)' SYNTH_VT='$($*_VT)' SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_PARAMETERS='$($*_PARAMETERS)' CLK_PERIOD_PS=$(FLOW_PERIOD_PS) SYNTH_GOAL=$($*_GOAL) SYNTH_AIM=$($*_AIM) \
	$(GATESYN) --run-record build/$*/synth_run/synth.run.json tools/synth.tcl \
	  $* $($*_TOP) build/$*/rtl.f $($*_SDC) build/$*/synth_run > build/$*/synth.log 2>&1
	rm -rf build/$*/reports
	cp -r build/$*/synth_run/reports build/$*/synth_run/synth.run.json build/$*/
	if ! cmp -s build/$*/synth_run/synth.v build/$*/synth.v; then \
	  rm -rf build/$*/synth_stages; \
	  cp -r build/$*/synth_run/synth_stages build/$*/synth_stages; \
	  cp build/$*/synth_run/synth.v build/$*/synth.v; \
	fi
	touch $@

synth-%: build/%/synth.v
	@grep -h 'FLOW-040' build/$*/synth.log
	@cat build/$*/reports/synth_counts.txt | grep -v '^cell '

# EQUIVALENCE
# The checker refuses symbolic links and inputs in its own folder, so it runs
# in the real path of build/LEVEL/equivalence with its inputs in in/.
build/%/equivalence.pass: build/%/synth.v tools/eqcheck_job.tcl
	rm -rf build/$*/equivalence $@
	mkdir -p build/$*/equivalence/in
	$(GATESYN) ref --top $($*_TOP) $(foreach lib,$(call vt_libs,$*),--lib $(lib)) \
	  $(foreach module,$($*_BLACKBOX),--blackbox $(module)) \
	  $(foreach parameter,$($*_PARAMETERS),-G $(parameter)) \
	  -o build/$*/equivalence/in/ref.v --findings build/$*/equivalence/in/ref.findings \
	  -f build/$*/rtl.f > build/$*/equivalence/ref.log 2>&1
	cp build/$*/synth.v build/$*/equivalence/in/netlist.v
	cp -r build/$*/synth_stages build/$*/equivalence/in/stages
	$(TCLSH) tools/eqcheck_job.tcl $($*_TOP) '$($*_CLOCKS)' '$($*_CONSTANTS)' \
	  build/$*/equivalence/in/ref.findings $(call vt_libs,$*) > build/$*/equivalence/job.yaml
	cd $$(realpath build/$*/equivalence) && $(EQCHECK) --config job.yaml > run.log 2>&1
	touch $@

# SIMULATION
# build/sim/NAME.pass runs the file list tb/NAME.f with its top SIM_TOP
SIM_TOP ?= tb
build/sim/%.pass: tb/%.f
	@mkdir -p $(@D)
	$(POPPY) sim -f tb/$*.f --top $(SIM_TOP) --seed $(SIM_SEED) $(SIM_ARGS) > build/sim/$*.log 2>&1
	touch $@

# $(call simulate,FILE_LIST,TOP,SEED,LOG)
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3) $(SIM_ARGS) > $(4) 2>&1

# $(call verilate,OPTIONS) builds a Verilator model through the simulator
verilate = $(POPPY) verilate $(1)

# LAYOUT
# build/LEVEL/STEP.layout.log runs flow/STEP.tcl with LEVEL set
LAYOUT_SCRIPT_DIR ?= flow
build/%.layout.log: $(LAYOUT_SCRIPT_DIR)/$$(notdir $$*).tcl
	@mkdir -p $(@D)
	LEVEL=$(patsubst %/,%,$(dir $*)) $(LAYPNR) -no_init -no_splash -exit -threads $(LAYOUT_THREADS) \
	  -log $@.part $< && mv $@.part $@

# The router records the layer range of set_net_routing on each net as this integer
# property, which the long-net check reads.
ROUTER_LAYER_PROPERTY := lp_layers

# $(call layout,SCRIPT,LOG)
layout = $(LAYPNR) -no_init -no_splash -exit -threads $(LAYOUT_THREADS) -log $(2) $(1)

# PLACED EQUIVALENCE
# The netlist written after global placement carries the stitched scan chains, so
# scan_en is held low and the scan outputs come off both sides. The folder may
# hold a copy of a level's results (build/DIR/LEVEL), so the level is its last name.
placed_level = $(notdir $(1))
placed_ports = scan_out
placed_constants = scan_en 0

# $(call placed_equivalence,DIR,NETLIST,FOLDER) proves NETLIST against the RTL of DIR's level,
# and a rule that calls it lists EQUIVALENCE_SCRIPTS among its prerequisites
EQUIVALENCE_SCRIPTS := tools/eqcheck_job.tcl tools/remove_ports.tcl
placed_equivalence = ( \
  rm -rf $(3) && mkdir -p $(3)/in && \
  $(GATESYN) ref --top $($(call placed_level,$(1))_TOP) $(foreach lib,$(call vt_libs,$(call placed_level,$(1))),--lib $(lib)) \
    $(foreach module,$($(call placed_level,$(1))_BLACKBOX),--blackbox $(module)) \
    $(foreach parameter,$($(call placed_level,$(1))_PARAMETERS),-G $(parameter)) \
    $(foreach port,$(placed_ports),--remove-port $(port)) \
    -o $(3)/in/ref.v --findings $(3)/in/ref.findings \
    -f build/$(call placed_level,$(1))/rtl.f > $(3)/ref.log 2>&1 && \
  $(TCLSH) tools/remove_ports.tcl $(2) $(3)/in/netlist.v $($(call placed_level,$(1))_TOP) $(placed_ports) && \
  cp -r build/$(1)/synth_stages $(3)/in/stages && \
  $(TCLSH) tools/eqcheck_job.tcl $($(call placed_level,$(1))_TOP) '$($(call placed_level,$(1))_CLOCKS)' \
    '$($(call placed_level,$(1))_CONSTANTS) $(placed_constants)' $(3)/in/ref.findings \
    $(call vt_libs,$(call placed_level,$(1))) > $(3)/job.yaml && \
  cd $$(realpath $(3)) && $(EQCHECK) --config job.yaml > run.log 2>&1 )

build/%/equivalence_placed.pass: build/%/3_place_global.v build/$$(notdir $$*)/rtl.f $$($$(notdir $$*)_RTL) \
    tools/eqcheck_job.tcl tools/remove_ports.tcl
	rm -f $@
	$(call placed_equivalence,$*,$<,build/$*/equivalence_placed); \
	  status=$$?; tail -n 3 build/$*/equivalence_placed/run.log; exit $$status
	touch $@

# A copy of the placed netlist with one gate changed must be refused as not
# equivalent (exit 1), not merely left without an answer.
build/%/equivalence_placed_bad.pass: build/%/3_place_global.v build/$$(notdir $$*)/rtl.f $$($$(notdir $$*)_RTL) \
    tools/eqcheck_job.tcl tools/remove_ports.tcl
	sed '0,/^ AND2x2_ASAP7_75t_L /s// OR2x2_ASAP7_75t_L /' $< > build/$*/3_place_global_bad.v
	! cmp -s $< build/$*/3_place_global_bad.v
	$(call placed_equivalence,$*,build/$*/3_place_global_bad.v,build/$*/equivalence_placed_bad); \
	  status=$$?; tail -n 3 build/$*/equivalence_placed_bad/run.log; test $$status -eq 1
	touch $@
