# ECO 1: FINAL WORD FLAG
# The frozen RTL, testbench, model and flow stay as release 1.0 built them. The change
# is a set of patches in eco/eco1 that are applied to a copy under build/eco1, whose
# model then writes the copy's test cases, and a layout stage on the engine's final
# database (flow/engine/eco1.tcl) that writes build/engine_eco1.
ECO1 := build/eco1
ECO1_LAYOUT := build/engine_eco1
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/reset_check.patch eco/eco1/testbench.patch eco/eco1/model.patch
ECO1_FROZEN := $(shell find rtl tb model tests/cases -type f) tests/reset_xcheck_tb.sv designs/engine.json
ECO1_BENCH_TESTS := +test=final_flag

.PHONY: eco1-copy eco1-layout eco1-views eco1-bench
.PRECIOUS: $(ECO1_LAYOUT)/final.odb

eco1-copy: $(ECO1)/copy.done

$(ECO1)/copy.done: $(ECO1_FROZEN) $(ECO1_PATCHES) flow/eco/design_json.py
	rm -rf $(ECO1)
	mkdir -p $(ECO1)/designs
	cp -r --parents rtl tb model tests/cases tests/reset_xcheck_tb.sv $(ECO1)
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

# OWN CHECKS ON THE ECO
# The checks that release 1.0 ran on the engine, on the ECO's database: equivalence of
# its netlist with the patched RTL, flat timing, the Vt mix, insertion and skew, the scan
# flush and the four-state reset check.
ECO1_CHECKS := eco1-equivalence eco1-flat-timing eco1-vt-mix eco1-clock scan-flush-engine_eco1 \
  eco1-reset-xcheck eco1-reset-xcheck-netlist eco1-reset-xcheck-bad eco1-equivalence-bad
.PHONY: eco1-checks $(filter eco1-%,$(ECO1_CHECKS))
eco1-checks: $(ECO1_CHECKS)

# The netlist without fill and taps, scan_en held low and the scan outputs removed on
# both sides, proved against the patched RTL.
$(ECO1_LAYOUT)/logic.v: $(ECO1_LAYOUT)/final.odb flow/common/write_netlist.tcl
	DESIGN_DB=$< NETLIST=$@.part $(call layout,flow/common/write_netlist.tcl,$(ECO1_LAYOUT)/logic.log) > /dev/null
	mv $@.part $@

eco1-equivalence: $(ECO1_LAYOUT)/equivalence.pass

# Repair and the clock trunk leave SLVT cells in the layout, which synthesis never uses.
$(ECO1_LAYOUT)/equivalence.pass: private engine_eco1_VT := LVT SLVT

$(ECO1_LAYOUT)/equivalence.pass: $(ECO1_LAYOUT)/logic.v build/engine_eco1/synth.v $(engine_eco1_RTL) \
    tools/eqcheck_job.tcl tools/remove_ports.tcl
	rm -f $@
	$(call placed_equivalence,engine_eco1,$<,$(ECO1_LAYOUT)/equivalence); \
	  status=$$?; tail -n 3 $(ECO1_LAYOUT)/equivalence/run.log; exit $$status
	touch $@

eco1-flat-timing: $(FLAT_RUNS:%=$(ECO1_LAYOUT)/flat_timing_%.pass)
	@grep -h '^PASS flat_timing\|^FAIL flat_timing' $(FLAT_RUNS:%=$(ECO1_LAYOUT)/flat_timing_%.rpt)

$(ECO1_LAYOUT)/flat_timing_%.pass: build/tile/final.v build/tile/final.spef $(ECO1_LAYOUT)/final.odb \
    $$(addprefix constraints/engine_,$$(firstword $$(subst _, ,$$*)).sdc) flow/checks/flat_timing.tcl
	$(eval flat_mode := $(firstword $(subst _, ,$*)))
	$(eval flat_corner := $(lastword $(subst _, ,$*)))
	rm -f $@ $(ECO1_LAYOUT)/flat_timing_$*.rpt
	$(call flat_env,$(flat_mode),$(flat_corner)) ENGINE_NETLIST=$(ECO1_LAYOUT)/final.v \
	  ENGINE_SPEF=$(ECO1_LAYOUT)/final.spef REPORT=$(ECO1_LAYOUT)/flat_timing_$*.rpt \
	  $(call layout,flow/checks/flat_timing.tcl,$(ECO1_LAYOUT)/flat_timing_$*.log) > /dev/null; \
	  status=$$?; grep -h '^PASS flat_timing\|^FAIL flat_timing' $(ECO1_LAYOUT)/flat_timing_$*.log; exit $$status
	grep -q '^PASS flat_timing $(flat_mode) $(flat_corner):' $(ECO1_LAYOUT)/flat_timing_$*.rpt
	touch $@

eco1-vt-mix: $(ECO1_LAYOUT)/vt_mix.rpt
	@cat $<

$(ECO1_LAYOUT)/vt_mix.rpt: $(ECO1_LAYOUT)/final.odb flow/checks/vt_mix.py
	rm -f $@
	python3 flow/checks/vt_mix.py $(VT_SLVT_LIMIT) engine_eco1=$(ECO1_LAYOUT)/final.def > $@.part; \
	  status=$$?; cat $@.part; exit $$status
	mv $@.part $@

eco1-clock: $(ECO1_LAYOUT)/final.odb flow/checks/engine_clock_report.tcl
	CORNERS='ss ff' DESIGN_DB=$< CLOCK_REPORT=$(ECO1_LAYOUT)/engine_clock.rpt $(call flow_env,engine) \
	  RESULTS=$(ECO1_LAYOUT) $(call layout,flow/checks/engine_clock_report.tcl,$(ECO1_LAYOUT)/engine_clock.log)
	@cat $(ECO1_LAYOUT)/engine_clock.rpt

# The four-state reset check on the patched RTL and on the ECO's netlists, with the
# flag held known after every reset and 0 before the first job.
eco1_reset_rtl := $(addprefix $(ECO1)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/engine.json"))["files"]))'))
eco1_reset_models := $(wildcard models/*.sv) $(wildcard models/cells/*.sv)
ECO1_CHECK_DIR := $(CHECK_DIR)/engine_eco1

eco1-reset-xcheck: $(ECO1_CHECK_DIR)/reset_xcheck.pass

$(ECO1_CHECK_DIR)/reset_xcheck.pass: $(ECO1)/copy.done $(eco1_reset_models)
	@mkdir -p $(@D)
	@rm -f $@
	@printf '%s\n' $(eco1_reset_rtl) $(eco1_reset_models) $(ECO1)/tests/reset_xcheck_tb.sv > $(@D)/reset_xcheck.f
	@$(call simulate,$(@D)/reset_xcheck.f,reset_xcheck_tb,$(SIM_SEED),$(@D)/reset_xcheck.log); \
	  status=$$?; grep -h 'reset_xcheck: ' $(@D)/reset_xcheck.log; exit $$status
	@touch $@

eco1-reset-xcheck-netlist: $(ECO1_CHECK_DIR)/reset_xcheck_netlist.pass

$(ECO1_CHECK_DIR)/reset_xcheck_netlist.pass: $(ECO1_CHECK_DIR)/netlist.v $(CHECK_DIR)/tile/netlist.v \
    $(CHECK_DIR)/cells.v $(ECO1)/copy.done $(sram_models)
	@rm -f $@
	@printf '%s\n' $(CHECK_DIR)/cells.v $(sram_models) $(CHECK_DIR)/tile/netlist.v $< \
	  $(ECO1)/tests/reset_xcheck_tb.sv > $(@D)/reset_xcheck_netlist.f
	@$(call simulate_netlist,$(@D)/reset_xcheck_netlist.f,reset_xcheck_tb,$(SIM_SEED),$(@D)/reset_xcheck_netlist.log); \
	  status=$$?; grep -h 'reset_xcheck: ' $(@D)/reset_xcheck_netlist.log; exit $$status
	@touch $@

# SCAN FLUSH
engine_eco1_SCAN_DEF := $(ECO1_LAYOUT)/final.def
engine_eco1_SCAN_CLOCKS := $(engine_SCAN_CLOCKS)
engine_eco1_SCAN_HIGH := $(engine_SCAN_HIGH)
engine_eco1_SCAN_LEFS := $(engine_SCAN_LEFS)
engine_eco1_SCAN_PARTS := $(engine_SCAN_PARTS)
engine_eco1_SCAN_MODELS := $(engine_SCAN_MODELS)

# BENCH
# The ECO's function groups, as continuous integration runs them.
eco1-bench: build/signoff-runs/bench-engine_eco1.done

build/signoff-runs/bench-engine_eco1.done: $(ECO1)/copy.done signoff/engine_eco1.toml signoff/engine_common.toml
	@mkdir -p $(@D)
	$(SIGNOFF) run signoff/engine_eco1.toml --only lock,design,bench --out build/signoff-runs/bench-engine_eco1 \
	  > build/signoff-runs/bench-engine_eco1.log 2>&1; \
	  status=$$?; tail -n 25 build/signoff-runs/bench-engine_eco1.log; exit $$status
	touch $@

# BAD INPUTS
# The reset check must fail on a copy of the patched RTL whose flag register never loads
# and so keeps its unknown start. The equivalence check must refuse a copy of the ECO's
# netlist whose flag takes final_word's inverted copy, the first that its fan-out offers.
ECO1_BAD := $(ECO1_CHECK_DIR)/bad

eco1-reset-xcheck-bad: $(ECO1_BAD)/reset_xcheck.caught

$(ECO1_BAD)/reset_xcheck.caught: $(ECO1)/copy.done $(eco1_reset_models)
	@mkdir -p $(@D)/rtl
	@rm -f $@
	sed 's/^    round_data\[95\] <= final_word;$$/    round_data[95] <= round_data[95];/' \
	  $(ECO1)/rtl/engine/peacock_round_sequencer.sv > $(@D)/rtl/peacock_round_sequencer.sv
	! cmp -s $(ECO1)/rtl/engine/peacock_round_sequencer.sv $(@D)/rtl/peacock_round_sequencer.sv
	@printf '%s\n' $(subst $(ECO1)/rtl/engine/peacock_round_sequencer.sv,$(@D)/rtl/peacock_round_sequencer.sv,$(eco1_reset_rtl)) \
	  $(eco1_reset_models) $(ECO1)/tests/reset_xcheck_tb.sv > $(@D)/reset_xcheck.f
	@! $(call simulate,$(@D)/reset_xcheck.f,reset_xcheck_tb,$(SIM_SEED),$(@D)/reset_xcheck.log)
	grep -m 1 'the final-word flag is x' $(@D)/reset_xcheck.log
	@touch $@

eco1-equivalence-bad: $(ECO1_BAD)/equivalence.caught

$(ECO1_BAD)/equivalence.caught: private engine_eco1_VT := LVT SLVT
$(ECO1_BAD)/equivalence.caught: $(ECO1_LAYOUT)/logic.v build/engine_eco1/synth.v $(engine_eco1_RTL) \
    tools/eqcheck_job.tcl tools/remove_ports.tcl
	@mkdir -p $(@D)
	rm -f $@
	sed -z 's/\(round_data\[95\]\$$_DFF_P_  ([^;]*\.D(\)_24511_)/\1_05194_)/' $< > $(@D)/inverted_flag.v
	! cmp -s $< $(@D)/inverted_flag.v
	$(call placed_equivalence,engine_eco1,$(@D)/inverted_flag.v,$(ECO1_BAD)/equivalence); \
	  status=$$?; tail -n 3 $(ECO1_BAD)/equivalence/run.log; test $$status -eq 1
	touch $@
