# GATE-LEVEL SIMULATION
# $(call simulate_netlist,FILE_LIST,TOP,SEED,LOG) runs a netlist from X with the
# cell models' specify blocks left out, since the shift checks need no timing
simulate_netlist = $(POPPY) sim -nospecify -f $(1) --top $(2) --seed $(3) $(SIM_ARGS) > $(4) 2>&1

# $(call simulate_random_start,FILE_LIST,TOP,SEED,LOG,MODULE) starts every
# register under MODULE at a value drawn from SEED, in two states
simulate_random_start = $(POPPY) sim --two-state=random:$(3) --two-state-module $(5) -f $(1) --top $(2) \
  --seed $(3) $(SIM_ARGS) > $(4) 2>&1

# $(call simulate_zero_start,FILE_LIST,TOP,SEED,LOG) starts every register and memory
# at 0, for a bench written for two states, whose unwritten table words would
# otherwise carry X into results that two states give exactly
simulate_zero_start = $(POPPY) sim --x-initial 0 -f $(1) --top $(2) --seed $(3) $(SIM_ARGS) > $(4) 2>&1

# $(call simulate_two_tops,FILE_LIST,TOP,SECOND_TOP,NAME=VALUE,SEED,LOG) elaborates a
# second top beside the bench, with one parameter of the tops set, in ns with ps steps
simulate_two_tops = $(POPPY) sim -f $(1) --top $(2) --top $(3) -G$(4) --timescale 1ns/1ps --seed $(5) \
  $(SIM_ARGS) > $(6) 2>&1
