include tools/checks.mk

OPENROAD ?= openroad
CHECK_DIR := build/own_checks

.PHONY: reset-xcheck reset-xcheck-bad reset-xcheck-netlist reset-xcheck-random scan-flush-bad \
  equivalence-final equivalence-final-bad
.PRECIOUS: $(CHECK_DIR)/%/netlist.v $(CHECK_DIR)/%/scan_flush.pass
.SECONDEXPANSION:

# RESET X-CHECK
reset_xcheck_files := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/engine.json"))["files"]))') \
  $(wildcard models/*.sv) $(wildcard models/cells/*.sv) tests/reset_xcheck_tb.sv

reset-xcheck: $(CHECK_DIR)/reset_xcheck.pass

$(CHECK_DIR)/reset_xcheck.pass: $(reset_xcheck_files) designs/engine.json
	@mkdir -p $(@D)
	@rm -f $@
	@printf '%s\n' $(reset_xcheck_files) > $(CHECK_DIR)/reset_xcheck.f
	@$(call simulate,$(CHECK_DIR)/reset_xcheck.f,reset_xcheck_tb,$(SIM_SEED),$(CHECK_DIR)/reset_xcheck.log); \
	  status=$$?; grep -h 'reset_xcheck: ' $(CHECK_DIR)/reset_xcheck.log; \
	  if [ $$status -ne 0 ]; then tail -n 30 $(CHECK_DIR)/reset_xcheck.log; \
	    echo "reset-xcheck: FAIL, the simulator exited $$status (log $(CHECK_DIR)/reset_xcheck.log)"; fi; \
	  exit $$status
	@echo "reset-xcheck: PASS"
	@touch $@

# A copy of the RTL whose final-word flag register never loads must fail, because the
# flag then keeps its unknown start.
reset-xcheck-bad: $(CHECK_DIR)/bad/reset_xcheck.caught

$(CHECK_DIR)/bad/reset_xcheck.caught: $(reset_xcheck_files) designs/engine.json
	@mkdir -p $(@D)
	@rm -f $@
	sed 's/^    round_data\[95\] <= final_word;$$/    round_data[95] <= round_data[95];/' \
	  rtl/engine/peacock_round_sequencer.sv > $(@D)/peacock_round_sequencer.sv
	! cmp -s rtl/engine/peacock_round_sequencer.sv $(@D)/peacock_round_sequencer.sv
	@printf '%s\n' $(subst rtl/engine/peacock_round_sequencer.sv,$(@D)/peacock_round_sequencer.sv,$(reset_xcheck_files)) \
	  > $(@D)/reset_xcheck.f
	@! $(call simulate,$(@D)/reset_xcheck.f,reset_xcheck_tb,$(SIM_SEED),$(@D)/reset_xcheck.log)
	grep -m 1 'the final-word flag is x' $(@D)/reset_xcheck.log
	@touch $@

# A copy whose weight-table gates have an unknown enable, and one whose macro gates
# ignore scan_en, must each fail the SRAM clock gate checks.
reset-xcheck-bad: $(CHECK_DIR)/bad/gate_enable/reset_xcheck.caught $(CHECK_DIR)/bad/gate_shift/reset_xcheck.caught

$(CHECK_DIR)/bad/gate_enable/reset_xcheck.caught: $(reset_xcheck_files) designs/engine.json
	@mkdir -p $(@D)
	@rm -f $@
	sed "s/^    \.enable      (ce),$$/    .enable      (1'bx),/" rtl/memory/peacock_table_ram.sv > $(@D)/peacock_table_ram.sv
	! cmp -s rtl/memory/peacock_table_ram.sv $(@D)/peacock_table_ram.sv
	@printf '%s\n' $(subst rtl/memory/peacock_table_ram.sv,$(@D)/peacock_table_ram.sv,$(reset_xcheck_files)) \
	  > $(@D)/reset_xcheck.f
	@! $(call simulate,$(@D)/reset_xcheck.f,reset_xcheck_tb,$(SIM_SEED),$(@D)/reset_xcheck.log)
	grep -m 1 'u_eq_row\..*the gate enable is x' $(@D)/reset_xcheck.log
	@touch $@

$(CHECK_DIR)/bad/gate_shift/reset_xcheck.caught: $(reset_xcheck_files) designs/engine.json
	@mkdir -p $(@D)
	@rm -f $@
	sed "/ICGx5_ASAP7_75t_L u_icg/,/);/s/(test_enable)/(1'b0)/" rtl/common/peacock_clock_gate.sv > $(@D)/peacock_clock_gate.sv
	! cmp -s rtl/common/peacock_clock_gate.sv $(@D)/peacock_clock_gate.sv
	@printf '%s\n' $(subst rtl/common/peacock_clock_gate.sv,$(@D)/peacock_clock_gate.sv,$(reset_xcheck_files)) \
	  > $(@D)/reset_xcheck.f
	@! $(call simulate,$(@D)/reset_xcheck.f,reset_xcheck_tb,$(SIM_SEED),$(@D)/reset_xcheck.log)
	grep -m 1 'edges passed in shift' $(@D)/reset_xcheck.log
	@touch $@

# The same bench from random register values, which close the clock gates that
# an unknown start leaves passing edges.
RESET_RANDOM_SEEDS ?= 1 2 3

reset-xcheck-random: $(RESET_RANDOM_SEEDS:%=$(CHECK_DIR)/reset_random_%.pass)

$(CHECK_DIR)/reset_random_%.pass: $(reset_xcheck_files) designs/engine.json
	@mkdir -p $(@D)
	@rm -f $@
	@printf '%s\n' $(reset_xcheck_files) +random_start > $(CHECK_DIR)/reset_random.f
	@$(call simulate_random_start,$(CHECK_DIR)/reset_random.f,reset_xcheck_tb,$*,$(CHECK_DIR)/reset_random_$*.log,peacock_engine); \
	  status=$$?; grep -h 'reset_xcheck: ' $(CHECK_DIR)/reset_random_$*.log; \
	  if [ $$status -ne 0 ]; then tail -n 30 $(CHECK_DIR)/reset_random_$*.log; \
	    echo "reset-xcheck-random: FAIL at seed $*, the simulator exited $$status"; fi; \
	  exit $$status
	@echo "reset-xcheck-random: PASS at seed $*"
	@touch $@

# SCAN FLUSH
# The kit ships RVT models only, so the flush runs on a copy renamed to the
# flavours that the netlists use.
kit_verilog := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
kit_lefs := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
sram_models := models/fakeram_256x128.sv models/fakeregfile_128x64.sv models/fakeram7_256x32.sv

tile_SCAN_CLOCKS := clk
tile_SCAN_HIGH := rst_n
engine_SCAN_CLOCKS := clk ring_clk
engine_SCAN_HIGH := rst_n ring_rst_n
engine_SCAN_LEFS := $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) \
  build/tile/peacock_tile.lef
engine_SCAN_PARTS := $(CHECK_DIR)/tile/netlist.v
engine_SCAN_MODELS := $(sram_models)

# Chains are stitched after global placement. The flush reads a level's final DEF
# where it exists and the latest stage from 3 on before that, and an ECO names its own.
# Sorted by name, 7_route came after 7_eco, so the engine's final stage was missed.
scan_def = $(or $($(1)_SCAN_DEF),$(wildcard build/$(1)/final.def),$(lastword $(sort $(wildcard build/$(1)/[3-9]_*.def))))

# $(call scan_flush,TOP,DIR,CLOCKS,HIGH_INPUTS,MODELS,NETLISTS)
define scan_flush
python3 tests/scan_flush.py bench --top $(1) --out $(2) $(foreach port,$(3),--clock $(port)) \
  $(foreach port,$(4),--high $(port)) --models $(CHECK_DIR)/cells.v $(foreach model,$(5),--models $(model)) \
  $(6) > $(2)/scan_trace.log; status=$$?; cat $(2)/scan_trace.log; exit $$status
printf '%s\n' $(CHECK_DIR)/cells.v $(5) $(6) $(2)/scan_flush_chains.sv $(2)/scan_flush_dut.sv \
  tests/scan_flush_tb.sv > $(2)/scan_flush.f
endef

$(CHECK_DIR)/cells.v: tests/scan_flush.py
	@mkdir -p $(@D)
	python3 tests/scan_flush.py cells --out $@ --flavour L --flavour SL \
	  $(wildcard $(kit_verilog)/asap7sc7p5t_*_RVT_TT_*.v) $(kit_verilog)/empty.v

$(CHECK_DIR)/%/netlist.v: $$(call scan_def,$$*) tests/scan_netlist.tcl
	@mkdir -p $(@D)
	@test -n "$(call scan_def,$*)" || { echo "scan-flush-$*: FAIL, build/$* has no stitched DEF"; exit 1; }
	SCAN_LEFS='$(kit_lefs) $($*_SCAN_LEFS)' SCAN_DEF=$(call scan_def,$*) SCAN_NETLIST=$@ \
	  $(OPENROAD) -no_splash -exit tests/scan_netlist.tcl > $(@D)/netlist.log 2>&1
	@ls -l --time-style=+%F.%T $(call scan_def,$*) | awk '{print $$7, $$6}' > $(@D)/netlist.source

scan-flush-%: $(CHECK_DIR)/%/scan_flush.pass
	@echo "scan-flush-$*: passed on $$(cat $(CHECK_DIR)/$*/netlist.source)"

$(CHECK_DIR)/%/scan_flush.pass: $(CHECK_DIR)/%/netlist.v $$($$*_SCAN_PARTS) $(CHECK_DIR)/cells.v \
    tests/scan_flush.py tests/scan_flush_tb.sv
	@rm -f $@
	@$(call scan_flush,$($*_TOP),$(@D),$($*_SCAN_CLOCKS),$($*_SCAN_HIGH),$($*_SCAN_MODELS),$< $($*_SCAN_PARTS))
	@$(call simulate_netlist,$(@D)/scan_flush.f,scan_flush_tb,$(SIM_SEED),$(@D)/scan_flush.log); \
	  status=$$?; grep -h 'scan_flush: ' $(@D)/scan_flush.log; exit $$status
	@touch $@

# RESET X-CHECK ON THE NETLISTS
# The same bench on the engine's netlist from its final DEF, each tile being the netlist
# from the tile's final DEF.
reset-xcheck-netlist: $(CHECK_DIR)/engine/reset_xcheck_netlist.pass

$(CHECK_DIR)/engine/reset_xcheck_netlist.pass: $(CHECK_DIR)/engine/netlist.v $(CHECK_DIR)/tile/netlist.v \
    $(CHECK_DIR)/cells.v $(sram_models) tests/reset_xcheck_tb.sv
	@rm -f $@
	@printf '%s\n' $(CHECK_DIR)/cells.v $(sram_models) $(CHECK_DIR)/tile/netlist.v $< \
	  tests/reset_xcheck_tb.sv > $(@D)/reset_xcheck_netlist.f
	@$(call simulate_netlist,$(@D)/reset_xcheck_netlist.f,reset_xcheck_tb,$(SIM_SEED),$(@D)/reset_xcheck_netlist.log); \
	  status=$$?; grep -h 'reset_xcheck: ' $(@D)/reset_xcheck_netlist.log; exit $$status
	@touch $@

# FINAL EQUIVALENCE
# The engine's hand-off netlist, proved against the RTL as the placed netlists are. The
# bad input moves the final-word flag's D onto final_word's inverted copy and must be
# refused as not equivalent. A flag tied low is no use there, because the checker then
# finds no relation between the registers and answers inconclusive.
FINAL_NETLIST := $(HANDOFF)/engine/peacock_engine.v
FINAL_CHECK := $(CHECK_DIR)/engine

equivalence-final: $(FINAL_CHECK)/equivalence_final.pass

equivalence-final-bad: $(FINAL_CHECK)/bad/equivalence_final.caught

# Repair and the clock trunk leave SLVT cells in the layout, which synthesis never uses.
$(FINAL_CHECK)/equivalence_final.pass $(FINAL_CHECK)/bad/equivalence_final.caught: private engine_VT := LVT SLVT

$(FINAL_CHECK)/equivalence_final.pass: $(FINAL_NETLIST) build/engine/rtl.f $(engine_RTL) \
    $(EQUIVALENCE_SCRIPTS)
	@mkdir -p $(@D)
	rm -f $@
	$(call placed_equivalence,engine,$<,$(FINAL_CHECK)/equivalence_final); \
	  status=$$?; tail -n 3 $(FINAL_CHECK)/equivalence_final/run.log; exit $$status
	touch $@

$(FINAL_CHECK)/bad/equivalence_final.caught: $(FINAL_NETLIST) build/engine/rtl.f $(engine_RTL) \
    tests/invert_flag.py $(EQUIVALENCE_SCRIPTS)
	@mkdir -p $(@D)
	rm -f $@
	python3 tests/invert_flag.py $< $(@D)/inverted_flag.v
	$(call placed_equivalence,engine,$(@D)/inverted_flag.v,$(@D)/equivalence_final); \
	  status=$$?; tail -n 3 $(@D)/equivalence_final/run.log; test $$status -eq 1
	touch $@

# BAD INPUT
# Chain 1 of the fixture has a flop that cannot shift. The trace must pass and
# the flush must fail on chain 1 alone.
scan-flush-bad: $(CHECK_DIR)/scan_broken/scan_flush.caught

$(CHECK_DIR)/scan_broken/scan_flush.caught: tests/cases/scan_broken/netlist.v $(CHECK_DIR)/cells.v \
    tests/scan_flush.py tests/scan_flush_tb.sv
	@mkdir -p $(@D)
	@rm -f $@
	@$(call scan_flush,scan_case,$(@D),clk,,,$<)
	@-$(call simulate_netlist,$(@D)/scan_flush.f,scan_flush_tb,$(SIM_SEED),$(@D)/scan_flush.log)
	@grep -h 'scan_flush: ' $(@D)/scan_flush.log
	@grep -q 'chain 0, 6 flops, inverted output, 0 of 22 bits wrong' $(@D)/scan_flush.log
	@grep -q 'chain 1, 6 flops, true output, [1-9][0-9]* of 22 bits wrong' $(@D)/scan_flush.log
	@grep -q 'chain 2, 5 flops, inverted output, 0 of 21 bits wrong' $(@D)/scan_flush.log
	@grep -q 'scan_flush: FAIL, 1 of 3 chains wrong' $(@D)/scan_flush.log
	@echo "scan-flush-bad: the flush failed on the broken chain 1 alone"
	@touch $@

# SRAM CLOCK CHECKS
# Every run of the top-level testbench with tests/macro_clock_checks.sv bound into the
# memory wrappers, in the simulator and in Verilator. Sign-off refuses a bind in its
# bench, so these checks run here.
macro_clock_files := $(wildcard models/*.sv) $(wildcard models/cells/*.sv) \
  $(shell python3 -c 'import json; d = json.load(open("designs/engine.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
  tests/macro_clock_checks.sv
macro_clock_runs := $(shell python3 -c 'import json; print(" ".join(a.removeprefix("+test=") for a in json.load(open("designs/engine.json"))["bench"]["plusargs"]))')
macro_clock_dir := $(CHECK_DIR)/macro_clock

# A run passes on exit 0 with BENCH PASS as its last bench line, and the workload must
# print a share for each of the 26 SRAMs.
define macro_clock_verdict
if [ $$status -eq 0 ] && [ "$$(grep '^BENCH ' $(1)/$$run.log | tail -n 1)" = "BENCH PASS" ]; then \
  echo "$(2): $$run passed"; else echo "$(2): $$run FAILED ($(1)/$$run.log)"; \
  grep -m 3 -i 'error' $(1)/$$run.log; failed=1; fi
endef

define macro_clock_shares
grep '^macro ' $(1)/workload.log; \
test $$(grep -c '^macro ' $(1)/workload.log) -eq 26 || { echo "$(2): FAIL, the workload printed no share for some SRAM"; exit 1; }
endef

.PHONY: macro-clock-checks macro-clock-checks-verilator

macro-clock-checks: $(macro_clock_dir)/checks.pass

$(macro_clock_dir)/checks.pass: $(macro_clock_files) designs/engine.json
	@mkdir -p $(@D)
	@rm -f $@
	@failed=0; for run in $(macro_clock_runs); do \
	  printf '%s\n' $(macro_clock_files) --timescale 1ns/1ps +test=$$run +period_ns=1 > $(@D)/$$run.f; \
	  $(call simulate_zero_start,$(@D)/$$run.f,peacock_tb,$(SIM_SEED),$(@D)/$$run.log); status=$$?; \
	  $(call macro_clock_verdict,$(@D),macro-clock-checks); \
	done; test $$failed -eq 0
	@$(call macro_clock_shares,$(@D),macro-clock-checks)
	@echo "macro-clock-checks: PASS"
	@touch $@

macro-clock-checks-verilator: $(macro_clock_dir)/verilator/checks.pass

$(macro_clock_dir)/verilator/checks.pass: $(macro_clock_files) designs/engine.json
	@mkdir -p $(@D)
	@rm -f $@
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
	  --x-assign unique --output-split 20000 -j 4 --Mdir $(@D)/obj --top-module peacock_tb -o bench \
	  $(macro_clock_files) > $(@D)/build.log 2>&1
	@failed=0; for run in $(macro_clock_runs); do \
	  $(@D)/obj/bench +verilator+seed+$(SIM_SEED) +verilator+rand+reset+2 +test=$$run +period_ns=1 \
	    > $(@D)/$$run.log 2>&1; status=$$?; \
	  $(call macro_clock_verdict,$(@D),macro-clock-checks-verilator); \
	done; test $$failed -eq 0
	@$(call macro_clock_shares,$(@D),macro-clock-checks-verilator)
	@echo "macro-clock-checks-verilator: PASS"
	@touch $@

# TILE AT EACH MULTIPLIERS VALUE
# The plan allows MULTIPLIERS from 2 to 4. Sign-off runs the tile's bench on the tile as
# built, with 4; here the same bench runs on the tile set to 2 and to 3, at two seeds each,
# so that the schedules, phases and launch gaps of those values are driven and their sums
# and register-file words checked. A run passes on exit 0, one BENCH PASS, no ERROR line
# and the line that shows the value reaching the tile.
TILE_MULTIPLIERS ?= 2 3
TILE_MULTIPLIERS_SEEDS ?= 1 2
tile_rtl_files := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tile.json"))["files"]))')
tile_multipliers_files := $(tile_rtl_files) $(wildcard models/cells/*.sv) tb/peacock_tile_tb.sv tests/tile_multipliers.sv

.PHONY: tile-multipliers tile-multipliers-bad
tile-multipliers: $(foreach value,$(TILE_MULTIPLIERS),$(TILE_MULTIPLIERS_SEEDS:%=$(CHECK_DIR)/multipliers/m$(value)_s%.pass))

# $(call tile_multipliers_judge,VALUE,LOG) passes a finished run's log, as above
tile_multipliers_judge = { grep -q -x 'tile_multipliers: the tile is built with MULTIPLIERS = $(1)' $(2) \
  && [ "$$(grep -c -x 'BENCH PASS' $(2))" -eq 1 ] && ! grep -q 'ERROR\|BENCH FAIL' $(2); }

$(CHECK_DIR)/multipliers/m%.pass: $(tile_multipliers_files) designs/tile.json
	@mkdir -p $(@D)
	@rm -f $@
	$(eval value := $(word 1,$(subst _s, ,$*)))
	$(eval seed := $(word 2,$(subst _s, ,$*)))
	@printf '%s\n' $(tile_multipliers_files) > $(@D)/m$*.f
	@$(call simulate_two_tops,$(@D)/m$*.f,peacock_tile_tb,tile_multipliers,VALUE=$(value),$(seed),$(@D)/m$*.log); \
	  status=$$?; \
	  if [ $$status -eq 0 ] && $(call tile_multipliers_judge,$(value),$(@D)/m$*.log); then \
	    echo "tile-multipliers: PASS with MULTIPLIERS = $(value) at seed $(seed)"; \
	  else grep -m 10 'ERROR\|BENCH\|error' $(@D)/m$*.log; \
	    echo "tile-multipliers: FAIL with MULTIPLIERS = $(value) at seed $(seed), exit $$status (log $(@D)/m$*.log)"; exit 1; fi
	@touch $@

# A copy of the tile control whose bind-and-evaluate phase steps back instead of forward
# (phase 3 in place of phase 1, which no schedule entry answers) must fail with two
# multipliers, where the tile as built, with four, has a single phase and cannot show it.
tile-multipliers-bad: $(CHECK_DIR)/bad/multipliers/phase_back.caught

$(CHECK_DIR)/bad/multipliers/phase_back.caught: $(tile_multipliers_files) designs/tile.json
	@mkdir -p $(@D)
	@rm -f $@
	sed "s/< BIND_EVAL_PHASES ? phase + 2'd1 : 2'd0;$$/< BIND_EVAL_PHASES ? phase - 2'd1 : 2'd0;/" \
	  rtl/tile/peacock_tile_control.sv > $(@D)/peacock_tile_control.sv
	! cmp -s rtl/tile/peacock_tile_control.sv $(@D)/peacock_tile_control.sv
	@printf '%s\n' $(subst rtl/tile/peacock_tile_control.sv,$(@D)/peacock_tile_control.sv,$(tile_multipliers_files)) > $(@D)/m2.f
	@$(call simulate_two_tops,$(@D)/m2.f,peacock_tile_tb,tile_multipliers,VALUE=2,1,$(@D)/m2.log); \
	  status=$$?; \
	  if [ $$status -ne 0 ] && ! $(call tile_multipliers_judge,2,$(@D)/m2.log) \
	    && grep -q -x 'tile_multipliers: the tile is built with MULTIPLIERS = 2' $(@D)/m2.log; then \
	    grep -m 1 'ERROR BIND_EVAL' $(@D)/m2.log; \
	  else echo "tile-multipliers-bad: the damaged tile control passed, exit $$status (log $(@D)/m2.log)"; exit 1; fi
	@echo "tile-multipliers-bad: PASS, the damaged tile control was caught"
	@touch $@
