# HAND-OFF
# The views that chip integration takes, for each level, from the final databases
# (the engine's after its ECO stage), under build/handoff/LEVEL/.
STA ?= sta
HANDOFF := build/handoff
HANDOFF_LEVELS := tile engine
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_SOURCES := rtl constraints flow tools designs models
SRAM_MASTERS := fakeram_256x128 fakeregfile_128x64 fakeram7_256x32

handoff_text = $(HANDOFF)/$(1)/peacock_$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/peacock_$(1)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/peacock_$(1)_$(mode)_$(corner).sdc)) \
  $(HANDOFF)/$(1)/peacock_$(1)_clock.rpt
handoff_built = $(HANDOFF)/$(1)/peacock_$(1).gds $(HANDOFF)/$(1)/peacock_$(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/peacock_$(1)_$(corner).spef)
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_text,$(level)) $(call handoff_built,$(level)))

tile_HANDOFF_LEFS :=
engine_HANDOFF_LEFS := $(foreach macro,$(SRAM_MASTERS),$(ASAP7_DIR)/lef/$(macro).lef) build/tile/peacock_tile.lef
tile_HANDOFF_LIBS :=
engine_HANDOFF_LIBS := $(foreach macro,$(SRAM_MASTERS),$(ASAP7_LIB_DIR)/$(macro).lib)
engine_HANDOFF_TILE_REPORT := $(HANDOFF)/tile/peacock_tile_clock.rpt

.PHONY: handoff handoff-refresh handoff-check handoff-check-bad
handoff: $(HANDOFF)/MANIFEST
	@cat $<

# MANIFEST
# The commit is the last one that changed the design's sources, so that the committed
# manifest equals a rebuilt one. The tree's state can change without any file here, so
# the manifest is written every run and replaced only when it differs. A file of a level
# that the manifest does not list is removed, so that a renamed view leaves no stale copy.
.PHONY: handoff-force
$(HANDOFF)/MANIFEST: $(HANDOFF_FILES) flow/handoff/manifest.sh handoff-force
	rm -f $(filter-out $(HANDOFF_FILES),$(wildcard $(HANDOFF_LEVELS:%=$(HANDOFF)/%/*)))
	bash flow/handoff/manifest.sh $(HANDOFF) '$(HANDOFF_SOURCES)' $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)) > $@.part
	if cmp -s $@.part $@; then rm $@.part; else mv $@.part $@; fi

# VIEWS PER LEVEL
define handoff_level
$(HANDOFF)/$(1)/peacock_$(1).gds: build/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

# The copies drop the writer's banner on their first line, which names its program and
# build and is no part of the view.
$(HANDOFF)/$(1)/peacock_$(1).lef: build/$(1)/peacock_$(1).lef
	@mkdir -p $$(@D)
	sed '1{/generated-by:/d}' $$< > $$@

$(HANDOFF)/$(1)/peacock_$(1)_%.lib: build/$(1)/peacock_$(1)_%.lib
	@mkdir -p $$(@D)
	sed '1{/generated-by:/d}' $$< > $$@

$(HANDOFF)/$(1)/peacock_$(1).v: build/$(1)/final.odb flow/common/write_netlist.tcl
	@mkdir -p $$(@D) $(HANDOFF)/work
	DESIGN_DB=$$< NETLIST=$$@ $$(call layout,flow/common/write_netlist.tcl,$(HANDOFF)/work/$(1)_netlist.log) > /dev/null

# OpenROAD extracts the final DEF as sign-off does. Its header carries the date, which is
# blanked so that every run gives the same file.
$(HANDOFF)/work/$(1).spef: build/$(1)/final.odb flow/handoff/extract.tcl $($(1)_HANDOFF_LEFS)
	@mkdir -p $$(@D)
	DESIGN_DEF=build/$(1)/final.def MACRO_LEFS='$($(1)_HANDOFF_LEFS)' SPEF=$$@.part FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -no_init -no_splash -exit -threads 2 -log $(HANDOFF)/work/$(1)_extract.log flow/handoff/extract.tcl > /dev/null
	sed '1,5s/^\*DATE .*/*DATE ""/' $$@.part > $$@
	rm $$@.part

# The kit's extraction rules hold one process corner, so the three files are one extraction.
$(HANDOFF)/$(1)/peacock_$(1)_%.spef: $(HANDOFF)/work/$(1).spef
	cp $$< $$@

# The clock arrivals do not depend on the port budgets, so the report reads the SS file
# with every corner loaded.
$(HANDOFF)/$(1)/peacock_$(1)_clock.rpt: build/$(1)/final.odb $(HANDOFF)/work/$(1).spef \
    $(HANDOFF)/$(1)/peacock_$(1)_func_ss.sdc flow/handoff/clock_arrival.tcl $($(1)_HANDOFF_TILE_REPORT) \
    $(if $(filter engine,$(1)),$(TILE_VIEWS))
	LEVEL=$(1) CORNERS='$(HANDOFF_CORNERS)' DESIGN_DB=$$< SPEF=$(HANDOFF)/work/$(1).spef \
	  REPORT=$$@.part TILE_REPORT=$($(1)_HANDOFF_TILE_REPORT) $$(call flow_env,$(1)) \
	  SDC=$(HANDOFF)/$(1)/peacock_$(1)_func_ss.sdc RESULTS=$(HANDOFF)/work/$(1) \
	  $$(call layout,flow/handoff/clock_arrival.tcl,$(HANDOFF)/work/$(1)_clock.log) > /dev/null
	mv $$@.part $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# SDC
# Each corner has its own SDC in both modes, with the reference register that the sign-off
# helper finds in a session with that corner alone, as sign-off times it. The session is
# OpenROAD's on the final DEF, because in the router the helper also counts the SRAM
# clock pins as sinks and so finds another mean.
define handoff_sdc
$(HANDOFF)/$(1)/peacock_$(1)_func_$(2).sdc $(HANDOFF)/$(1)/peacock_$(1)_shift_$(2).sdc &: build/$(1)/final.odb \
    $(HANDOFF)/work/$(1).spef constraints/$(1)_func.sdc constraints/$(1)_shift.sdc flow/handoff/write_sdc.tcl \
    $($(1)_HANDOFF_LEFS) $(if $(filter engine,$(1)),build/tile/peacock_tile_$(2).lib)
	@mkdir -p $$(@D)
	LEVEL=$(1) CORNER=$(2) FLOW_HOME=$(FLOW_HOME) DESIGN_DEF=build/$(1)/final.def \
	  MACRO_LEFS='$($(1)_HANDOFF_LEFS)' \
	  MACRO_LIBS='$($(1)_HANDOFF_LIBS) $(if $(filter engine,$(1)),build/tile/peacock_tile_$(2).lib)' \
	  SPEF=$(HANDOFF)/work/$(1).spef FUNC_SDC=constraints/$(1)_func.sdc SHIFT_SDC=constraints/$(1)_shift.sdc \
	  OUT_DIR=$$(@D) $(OPENROAD) -no_init -no_splash -exit -threads 1 \
	  -log $(HANDOFF)/work/$(1)_sdc_$(2).log flow/handoff/write_sdc.tcl > /dev/null
	@grep -h '^reference' $(HANDOFF)/work/$(1)_sdc_$(2).log
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,$(level),$(corner)))))

# The timing views of both levels read the hand-off extraction, which the flow's own
# rules for them are given here. The engine places against the tile's views, so the
# tile's extraction comes before the engine's floorplan.
$(foreach corner,$(HANDOFF_CORNERS),build/tile/peacock_tile_$(corner).lib): $(HANDOFF)/work/tile.spef
build/tile/peacock_tile_%.lib: export VIEW_SPEF = $(HANDOFF)/work/tile.spef
$(foreach corner,$(HANDOFF_CORNERS),build/engine/peacock_engine_$(corner).lib): $(HANDOFF)/work/engine.spef
build/engine/peacock_engine_%.lib: export VIEW_SPEF = $(HANDOFF)/work/engine.spef

$(HANDOFF)/tile/peacock_tile.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/tile/peacock_tile_$(corner).lib): | tile-views
$(HANDOFF)/engine/peacock_engine.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/engine/peacock_engine_$(corner).lib): | engine-views

# COMMITTED COPY
# The text views are committed under handoff/, and sign-off holds them equal to the
# rebuilt ones ([[rebuilt]]).
HANDOFF_COMMITTED := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_text,$(level))) $(HANDOFF)/MANIFEST
handoff-refresh: $(HANDOFF_COMMITTED)
	rm -f $(filter-out $(HANDOFF_COMMITTED:$(HANDOFF)/%=handoff/%),$(wildcard $(HANDOFF_LEVELS:%=handoff/%/*)))
	for file in $(patsubst $(HANDOFF)/%,%,$(HANDOFF_COMMITTED)); do \
	  mkdir -p handoff/$$(dirname $$file) && cp $(HANDOFF)/$$file handoff/$$file; \
	done

# SDC CHECK
# Each hand-off SDC is read in a fresh OpenSTA session with the hand-off netlist and SPEF
# of its corner, and its worst setup and hold must equal sign-off's within 1 ps and never
# exceed it by more than 0.05 ps (flow/handoff/compare_slack.py). The
# timer's clock-gate view must pass the clock with scan_en held high, so the check reads
# copies of the kit's sequential views without the condition on that arc.
HANDOFF_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(mode)_$(corner))))
SEQ_LIBS := $(foreach vt,LVT SLVT,$(foreach corner,SS TT FF,asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(HANDOFF)/check/lib/%.lib: $(ASAP7_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '/^ *timing_type : combinational_fall;$$/{n;/^ *when : "(ENA) + (!ENA \* SE)";$$/d}' $< > $@
	test $$(( $$(wc -l < $<) - $$(wc -l < $@) )) -eq 10

check_field = $(word $(2),$(subst _, ,$(1)))
$(HANDOFF)/check/%.rpt: $(HANDOFF)/MANIFEST flow/handoff/sdc_check.tcl $(SEQ_LIBS:%=$(HANDOFF)/check/lib/%)
	$(eval check_level := $(call check_field,$*,1))
	$(eval check_mode := $(call check_field,$*,2))
	$(eval check_corner := $(call check_field,$*,3))
	LEVEL=$(check_level) MODE=$(check_mode) CORNER=$(check_corner) FLOW_HOME=$(FLOW_HOME) \
	  NETLIST=$(HANDOFF)/$(check_level)/peacock_$(check_level).v \
	  SPEF=$(HANDOFF)/$(check_level)/peacock_$(check_level)_$(check_corner).spef \
	  SDC=$(HANDOFF)/$(check_level)/peacock_$(check_level)_$(check_mode)_$(check_corner).sdc \
	  TILE_LIB=$(HANDOFF)/tile/peacock_tile_$(check_corner).lib SEQ_LIB_DIR=$(HANDOFF)/check/lib \
	  REPORT=$@.part $(STA) -no_init -no_splash -exit -threads 1 flow/handoff/sdc_check.tcl > $(HANDOFF)/check/$*.log 2>&1; \
	  status=$$?; tail -n 1 $(HANDOFF)/check/$*.log; exit $$status
	mv $@.part $@

handoff-check: $(HANDOFF_CHECKS:%=$(HANDOFF)/check/%.rpt) flow/handoff/compare_slack.py
	python3 flow/handoff/compare_slack.py build/signoff $(HANDOFF_CHECKS:%=$(HANDOFF)/check/%.rpt) \
	  > $(HANDOFF)/check/comparison.txt; status=$$?; cat $(HANDOFF)/check/comparison.txt; exit $$status

# The original SDC, which sources the sign-off helper, must be refused. An SDC read at
# another corner than its own, so with another corner's reference register, must fail the
# comparison: the engine's SS file in shift mode at TT.
handoff-check-bad: $(HANDOFF)/MANIFEST flow/handoff/sdc_check.tcl flow/handoff/compare_slack.py \
    $(SEQ_LIBS:%=$(HANDOFF)/check/lib/%)
	! LEVEL=tile MODE=func CORNER=ss FLOW_HOME=$(FLOW_HOME) NETLIST=$(HANDOFF)/tile/peacock_tile.v \
	  SPEF=$(HANDOFF)/tile/peacock_tile_ss.spef SDC=constraints/tile_func.sdc SEQ_LIB_DIR=$(HANDOFF)/check/lib \
	  REPORT=$(HANDOFF)/check/bad.rpt $(STA) -no_init -no_splash -exit -threads 1 flow/handoff/sdc_check.tcl \
	  > $(HANDOFF)/check/bad.log 2>&1
	grep "^FAIL sdc_check tile func ss: the SDC still uses '/opt/signoff'" $(HANDOFF)/check/bad.log
	LEVEL=engine MODE=shift CORNER=tt FLOW_HOME=$(FLOW_HOME) NETLIST=$(HANDOFF)/engine/peacock_engine.v \
	  SPEF=$(HANDOFF)/engine/peacock_engine_tt.spef SDC=$(HANDOFF)/engine/peacock_engine_shift_ss.sdc \
	  TILE_LIB=$(HANDOFF)/tile/peacock_tile_tt.lib SEQ_LIB_DIR=$(HANDOFF)/check/lib \
	  REPORT=$(HANDOFF)/check/bad_corner.rpt $(STA) -no_init -no_splash -exit -threads 1 flow/handoff/sdc_check.tcl \
	  > $(HANDOFF)/check/bad_corner.log 2>&1
	! python3 flow/handoff/compare_slack.py build/signoff $(HANDOFF)/check/bad_corner.rpt \
	  > $(HANDOFF)/check/bad_corner.txt
	cat $(HANDOFF)/check/bad_corner.txt
	grep "^FAIL handoff_sdc: engine shift tt setup: .*optimistic" $(HANDOFF)/check/bad_corner.txt

# TIMING VIEWS AGAINST FLAT TIMING
# The engine's views at SS and FF are timed in a top of their own, and the flat engine
# with every tile as its netlist, both from the hand-off SDC with budgets counted from the
# clock edge. Each port's worst setup and hold slack are compared, class by class.
VIEW_CORNERS := ss ff
COMPARE := $(HANDOFF)/compare

$(COMPARE)/view_top.v: $(HANDOFF)/engine/peacock_engine.v flow/handoff/view_wrapper.py
	@mkdir -p $(@D)
	python3 flow/handoff/view_wrapper.py $< peacock_engine view_top $@

$(COMPARE)/flat_%.tsv: $(HANDOFF)/MANIFEST flow/handoff/view_compare.tcl $(SEQ_LIBS:%=$(HANDOFF)/check/lib/%)
	@mkdir -p $(@D)
	KIND=flat CORNER=$* WORK=$(COMPARE) FLOW_HOME=$(FLOW_HOME) SEQ_LIB_DIR=$(HANDOFF)/check/lib \
	  SDC=$(HANDOFF)/engine/peacock_engine_func_$*.sdc TILE_NETLIST=$(HANDOFF)/tile/peacock_tile.v \
	  ENGINE_NETLIST=$(HANDOFF)/engine/peacock_engine.v TILE_SPEF=$(HANDOFF)/tile/peacock_tile_$*.spef \
	  ENGINE_SPEF=$(HANDOFF)/engine/peacock_engine_$*.spef REPORT=$@.part \
	  $(STA) -no_init -no_splash -exit -threads 1 flow/handoff/view_compare.tcl > $(COMPARE)/flat_$*.log 2>&1
	mv $@.part $@

$(COMPARE)/view_%.tsv: $(HANDOFF)/MANIFEST $(COMPARE)/view_top.v flow/handoff/view_compare.tcl \
    $(SEQ_LIBS:%=$(HANDOFF)/check/lib/%)
	KIND=view CORNER=$* WORK=$(COMPARE) FLOW_HOME=$(FLOW_HOME) SEQ_LIB_DIR=$(HANDOFF)/check/lib \
	  SDC=$(HANDOFF)/engine/peacock_engine_func_$*.sdc VIEW_LIB=$(HANDOFF)/engine/peacock_engine_$*.lib \
	  WRAPPER=$(COMPARE)/view_top.v REPORT=$@.part \
	  $(STA) -no_init -no_splash -exit -threads 1 flow/handoff/view_compare.tcl > $(COMPARE)/view_$*.log 2>&1
	mv $@.part $@

.PHONY: view-compare
view-compare: $(foreach corner,$(VIEW_CORNERS),$(COMPARE)/flat_$(corner).tsv $(COMPARE)/view_$(corner).tsv) \
    flow/handoff/compare_views.py
	python3 flow/handoff/compare_views.py $(COMPARE) $(VIEW_CORNERS) > $(COMPARE)/comparison.txt; \
	  status=$$?; cat $(COMPARE)/comparison.txt; exit $$status
