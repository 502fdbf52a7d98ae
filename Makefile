SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include tests/tests.mk
include flow/spares.mk
include flow/long_nets.mk

SIGNOFF ?= signoff

# SPEED GRADE
# One layout serves the 1.0 GHz and 1.1 GHz grades, so synthesis and layout take the
# faster grade's clk period, in ps. The SDCs read it as CLK_PERIOD_PS.
FLOW_PERIOD_PS := 909
LEVELS := tile engine

.PHONY: ci model bench mutants early synth layout equivalence equivalence-placed gates checks signoff signoff-views clean

# MODEL AND CASES
model:
	python3 model/peacock_model.py write
	python3 model/peacock_model.py check $(patsubst %/job.hex,%,$(wildcard tests/cases/*/job.hex))

# FUNCTION
# Each sign-off run empties its own folder, so every run gets a folder of its own.
bench: $(LEVELS:%=build/signoff-runs/bench-%.done)

build/signoff-runs/bench-%.done: designs/%.json signoff/%.toml
	@mkdir -p $(@D)
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench --out build/signoff-runs/bench-$* > build/signoff-runs/bench-$*.log 2>&1; \
	  status=$$?; tail -n 25 build/signoff-runs/bench-$*.log; exit $$status
	touch $@

mutants: $(LEVELS:%=build/signoff-runs/mutants-%.done)

build/signoff-runs/mutants-%.done: designs/%.json signoff/%.toml
	@mkdir -p $(@D)
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants --out build/signoff-runs/mutants-$* > build/signoff-runs/mutants-$*.log 2>&1; \
	  status=$$?; tail -n 40 build/signoff-runs/mutants-$*.log; exit $$status
	touch $@

# SYNTHESIS AND LAYOUT
synth: $(LEVELS:%=synth-%)

layout: layout-tile layout-engine

equivalence: build/tile/equivalence.pass

# PLACEMENT GATES AND PLACED EQUIVALENCE
# The tile is held after global placement, and each gate and the equivalence check
# must also be seen to fail on a damaged copy.
gates: gates-tile gates-bad

equivalence-placed: build/tile/equivalence_placed.pass build/tile/equivalence_placed_bad.pass

# EARLY SIGN-OFF
# The tile is judged on its placed DEF, the engine on its placed DEF when it
# exists and on its synthesized netlist otherwise.
# Both grades judge the one layout.
GRADE_CONFIGS := tile engine tile_1p1ghz engine_1p1ghz
early: $(GRADE_CONFIGS:%=build/signoff-runs/early-%.done)

early_tile_input := build/tile/4_place_detail.def
early_engine_input := $(or $(wildcard build/engine/4_place_detail.def),build/engine/synth.v)
early_tile_1p1ghz_input := $(early_tile_input)
early_engine_1p1ghz_input := $(early_engine_input)

build/signoff-runs/early-tile.done build/signoff-runs/early-tile_1p1ghz.done: build/tile/4_place_detail.odb
build/signoff-runs/early-engine.done build/signoff-runs/early-engine_1p1ghz.done: \
  $(if $(filter %.def,$(early_engine_input)),build/engine/4_place_detail.odb,build/engine/synth.v)

build/signoff-runs/early-%.done: signoff/%.toml
	@mkdir -p $(@D)
	rm -f $@
	$(SIGNOFF) run signoff/$*.toml --early $(early_$*_input) --out build/signoff-runs/early-$* > build/signoff-runs/early-$*.log 2>&1; \
	  status=$$?; tail -n 25 build/signoff-runs/early-$*.log; exit $$status
	touch $@

# OWN CHECKS
checks: check-layout-tile check-slices check-bad reset-xcheck reset-xcheck-bad scan-flush-tile scan-flush-bad

# CONTINUOUS INTEGRATION
ci: model bench mutants tile-multipliers tile-multipliers-bad synth-tile layout-tile gates equivalence equivalence-placed checks early

# FULL RUN
# Every level from a clean checkout to GDS and hand-off views, our own scripts, then the
# sign-off command on the tile and then on the engine, which uses the tile's views and
# its run. The sign-off runs and our own scripts are separate prerequisites, so
# `make -k signoff` runs both and reports every failure. SIGNOFF_FLAGS passes options to
# the command, such as '-j 8 --release'. A release compares its figures with
# runs/signoff.csv and cannot write it, so `make signoff-record` renews the record first
# in runs of their own, the engines' limited to the checks whose figures are recorded.
SIGNOFF_FLAGS ?=
RECORD_FLAGS ?= -j 8
RECORD_CHECKS := lock,design,bench,size,placement,routing,power,slack,constrained,exceptions
OWN_CHECKS := check-layout-tile check-layout-engine check-slices check-clock-tile check-engine-clock \
  reset-xcheck reset-xcheck-bad reset-xcheck-netlist scan-flush-tile scan-flush-engine vt-mix flat-timing \
  equivalence-final equivalence-final-bad long-nets long-nets-bad tile-multipliers tile-multipliers-bad

# HAND-OFF CHECKS
# Run on the build of a release, after sign-off: the SDCs against sign-off's figures, the
# views against flat timing, the supply netlists against the DEF, each with its bad input.
HANDOFF_CHECK_TARGETS := $(HANDOFF_GRADES:%=handoff-check-%) handoff-check-bad $(HANDOFF_GRADES:%=view-compare-%) \
  view-compare-bad view-compare-1.0 handoff-pg-check handoff-pg-check-bad

.PHONY: signoff-runs signoff-record own-checks handoff-checks
handoff-checks: $(HANDOFF_CHECK_TARGETS)

signoff: signoff-runs own-checks

own-checks: $(OWN_CHECKS)

signoff-views: route-tile tile-views route-engine engine-views pictures handoff

# [[rebuilt]] compares the committed hand-off views with build/handoff. Each grade's engine
# counts its tiles at the power of the tile run of its grade, so both tile runs end before
# the engine runs start; the two grades of a level run side by side.
SIGNOFF_TILES := tile tile_1p1ghz
SIGNOFF_ENGINES := engine engine_1p1ghz

# $(call signoff_pair,CONFIGS,OPTIONS,LOG_PREFIX) runs the configurations side by side and
# fails if any of them fails. OPTIONS may name $$config.
signoff_pair = ( for config in $(1); do \
    $(SIGNOFF) run signoff/$$config.toml $(2) > build/signoff-runs/$(3)$$config.log 2>&1 & \
  done; \
  status=0; for config in $(1); do wait -n || status=1; done; \
  for config in $(1); do tail -n 40 build/signoff-runs/$(3)$$config.log; done; \
  exit $$status )

signoff-runs: signoff-views
	@mkdir -p build/signoff-runs
	$(call signoff_pair,$(SIGNOFF_TILES),$(SIGNOFF_FLAGS),signoff-); tile_status=$$?; \
	  $(call signoff_pair,$(SIGNOFF_ENGINES),$(SIGNOFF_FLAGS),signoff-); engine_status=$$?; \
	  test $$tile_status -eq 0 -a $$engine_status -eq 0

# The record's engine runs take their tiles' power from the record's tile runs. A hardened
# block counts at its own run's power only where that run passed, and otherwise at what
# its Liberty states, nothing for the tile, so the tiles' record runs are whole runs.
record_options = --record $(RECORD_FLAGS) --out build/signoff-runs/record-$$config
signoff-record: signoff-views
	@mkdir -p build/signoff-runs
	$(call signoff_pair,$(SIGNOFF_TILES),$(record_options),record-); tile_status=$$?; \
	  $(call signoff_pair,$(SIGNOFF_ENGINES),--only $(RECORD_CHECKS) $(record_options) -D tile_run=build/signoff-runs/record-$${config/engine/tile},record-); \
	  engine_status=$$?; \
	  test $$tile_status -eq 0 -a $$engine_status -eq 0

clean:
	rm -rf build/*
