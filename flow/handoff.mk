# HAND-OFF
# The views that chip integration takes, for each level, from its released database,
# under build/handoff/LEVEL/, and each level's SDCs are compared with its sign-off run.
STA ?= sta
HANDOFF := build/handoff
HANDOFF_LEVELS := tile engine
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_RELEASE := 1.3.1
HANDOFF_BASELINE := handoff/releases/MANIFEST-1.3
HANDOFF_DESIGN_SOURCES := rtl constraints designs models
HANDOFF_FLOW_SOURCES := flow tools
SRAM_MASTERS := fakeram_256x128 fakeregfile_128x64 fakeram7_256x32

# SPEED GRADES
# One layout is signed off at 1.0 GHz and at 1.1 GHz. Each grade has its own SDC for every
# mode and corner, and the 1.0 GHz grade keeps the names of the earlier releases. Every
# other file serves both grades.
HANDOFF_GRADES := 1p0ghz 1p1ghz
1p0ghz_NAME := 1.0 GHz
1p0ghz_PERIOD_PS := 1000
1p0ghz_TAG :=
1p1ghz_NAME := 1.1 GHz
1p1ghz_PERIOD_PS := 909
1p1ghz_TAG := _1p1ghz
handoff_signoff = $(1)$($(2)_TAG)

handoff_views = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(corner)))
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF)/$(1)/peacock_$(1)$($(2)_TAG)_$(mode)_$(corner).sdc))
handoff_text = $(HANDOFF)/$(1)/peacock_$(1).lef \
  $(foreach view,$(call handoff_views,$(1)),$(HANDOFF)/$(1)/peacock_$(view).lib) \
  $(foreach grade,$(HANDOFF_GRADES),$(call handoff_sdcs,$(1),$(grade))) \
  $(HANDOFF)/$(1)/peacock_$(1)_clock.rpt
handoff_built = $(HANDOFF)/$(1)/peacock_$(1).gds $(HANDOFF)/$(1)/peacock_$(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/peacock_$(1)_$(corner).spef) \
  $(HANDOFF)/$(1)/peacock_$(1)_pg.v
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_text,$(level)) $(call handoff_built,$(level)))

tile_HANDOFF_SOURCE := build/tile
engine_HANDOFF_SOURCE := build/engine

tile_HANDOFF_LEFS :=
engine_HANDOFF_LEFS := $(foreach macro,$(SRAM_MASTERS),$(ASAP7_DIR)/lef/$(macro).lef) build/tile/peacock_tile.lef
tile_HANDOFF_LIBS :=
engine_HANDOFF_LIBS := $(foreach macro,$(SRAM_MASTERS),$(ASAP7_LIB_DIR)/$(macro).lib)
engine_HANDOFF_TILE_REPORT := $(HANDOFF)/tile/peacock_tile_clock.rpt

.PHONY: handoff handoff-refresh handoff-check handoff-check-bad
handoff: $(HANDOFF)/MANIFEST
	@cat $<

# MANIFEST
# It names the last commits that changed the design's sources and the flow, so that the
# committed manifest equals a rebuilt one, and marks each file against the manifest of
# the release before (handoff/releases, a copy of the file as that release committed it). The
# tree's state can change without any file here, so the manifest is written every run
# and replaced only when it differs. A file of a level that the manifest does not list is
# removed, so that a renamed view leaves no stale copy.
.PHONY: handoff-force
$(HANDOFF)/MANIFEST: $(HANDOFF_FILES) flow/handoff/manifest.sh $(HANDOFF_BASELINE) handoff-force
	rm -f $(filter-out $(HANDOFF_FILES),$(wildcard $(HANDOFF_LEVELS:%=$(HANDOFF)/%/*)))
	bash flow/handoff/manifest.sh $(HANDOFF) $(HANDOFF_RELEASE) '$(HANDOFF_DESIGN_SOURCES)' '$(HANDOFF_FLOW_SOURCES)' \
	  $(HANDOFF_BASELINE) $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)) > $@.part
	if cmp -s $@.part $@; then rm $@.part; else mv $@.part $@; fi

# VIEWS PER LEVEL
define handoff_level
$(HANDOFF)/$(1)/peacock_$(1).gds: $($(1)_HANDOFF_SOURCE)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

# The copies drop the writer's banner on their first line, which names its program and
# build and is no part of the view.
$(HANDOFF)/$(1)/peacock_$(1).lef: $($(1)_HANDOFF_SOURCE)/peacock_$(1).lef
	@mkdir -p $$(@D)
	sed '1{/generated-by:/d}' $$< > $$@

$(HANDOFF)/$(1)/peacock_$(1).v: $($(1)_HANDOFF_SOURCE)/final.odb flow/common/write_netlist.tcl
	@mkdir -p $$(@D) $(HANDOFF)/work
	DESIGN_DB=$$< NETLIST=$$@ $$(call layout,flow/common/write_netlist.tcl,$(HANDOFF)/work/$(1)_netlist.log) > /dev/null

# OpenROAD extracts the final DEF as sign-off does. Its header carries the date, which is
# blanked so that every run gives the same file.
$(HANDOFF)/work/$(1).spef: $($(1)_HANDOFF_SOURCE)/final.odb flow/handoff/extract.tcl $($(1)_HANDOFF_LEFS)
	@mkdir -p $$(@D)
	DESIGN_DEF=$($(1)_HANDOFF_SOURCE)/final.def MACRO_LEFS='$($(1)_HANDOFF_LEFS)' SPEF=$$@.part FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -no_init -no_splash -exit -threads 2 -log $(HANDOFF)/work/$(1)_extract.log flow/handoff/extract.tcl > /dev/null
	sed '1,5s/^\*DATE .*/*DATE ""/' $$@.part > $$@
	rm $$@.part

# The kit's extraction rules hold one process corner, so the three files are one extraction.
$(HANDOFF)/$(1)/peacock_$(1)_%.spef: $(HANDOFF)/work/$(1).spef
	cp $$< $$@

# The clock arrivals do not depend on the port budgets, so the report reads the SS file
# with every corner loaded.
$(HANDOFF)/$(1)/peacock_$(1)_clock.rpt: $($(1)_HANDOFF_SOURCE)/final.odb $(HANDOFF)/work/$(1).spef \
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
# Each corner has its own SDC in both modes and both grades, with the reference register
# that the sign-off helper finds in a session with that corner alone, as sign-off times it.
# The session is OpenROAD's on the final DEF, because in the router the helper also counts
# the SRAM clock pins as sinks and so finds another mean.
define handoff_sdc
$(HANDOFF)/$(1)/peacock_$(1)$($(3)_TAG)_func_$(2).sdc $(HANDOFF)/$(1)/peacock_$(1)$($(3)_TAG)_shift_$(2).sdc &: \
    $($(1)_HANDOFF_SOURCE)/final.odb $(HANDOFF)/work/$(1).spef constraints/$(1)_func.sdc constraints/$(1)_shift.sdc \
    flow/handoff/write_sdc.tcl $($(1)_HANDOFF_LEFS) $(if $(filter engine,$(1)),build/tile/peacock_tile_$(2).lib)
	@mkdir -p $$(@D)
	LEVEL=$(1) CORNER=$(2) FLOW_HOME=$(FLOW_HOME) DESIGN_DEF=$($(1)_HANDOFF_SOURCE)/final.def \
	  MACRO_LEFS='$($(1)_HANDOFF_LEFS)' \
	  MACRO_LIBS='$($(1)_HANDOFF_LIBS) $(if $(filter engine,$(1)),build/tile/peacock_tile_$(2).lib)' \
	  SPEF=$(HANDOFF)/work/$(1).spef FUNC_SDC=constraints/$(1)_func.sdc SHIFT_SDC=constraints/$(1)_shift.sdc \
	  CLK_PERIOD_PS=$($(3)_PERIOD_PS) GRADE='$($(3)_NAME)' SDC_NAME=peacock_$(1)$($(3)_TAG) \
	  OUT_DIR=$$(@D) $(OPENROAD) -no_init -no_splash -exit -threads 1 \
	  -log $(HANDOFF)/work/$(1)$($(3)_TAG)_sdc_$(2).log flow/handoff/write_sdc.tcl > /dev/null
	@grep -h '^reference' $(HANDOFF)/work/$(1)$($(3)_TAG)_sdc_$(2).log
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(foreach grade,$(HANDOFF_GRADES),\
  $(eval $(call handoff_sdc,$(level),$(corner),$(grade))))))

# The tile's views for the engine's flow read the hand-off extraction. The engine places
# against them, so the tile's extraction comes before the engine's floorplan.
$(foreach corner,$(HANDOFF_CORNERS),build/tile/peacock_tile_$(corner).lib): $(HANDOFF)/work/tile.spef
build/tile/peacock_tile_%.lib: export VIEW_SPEF = $(HANDOFF)/work/tile.spef

$(HANDOFF)/tile/peacock_tile.lef: | tile-views
$(HANDOFF)/engine/peacock_engine.lef: | engine-views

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
# of its corner, and its worst setup and hold must equal those of its grade's sign-off run
# within 1 ps and never exceed them by more than 0.05 ps (flow/handoff/compare_slack.py).
# A grade's reports are under check/GRADE/. The timer's clock-gate view must pass the
# clock with scan_en held high, so the check reads copies of the kit's sequential views
# without the condition on that arc.
HANDOFF_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(mode)_$(corner))))
SEQ_LIBS := $(foreach vt,LVT SLVT,$(foreach corner,SS TT FF,asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(HANDOFF)/check/lib/%.lib: $(ASAP7_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '/^ *timing_type : combinational_fall;$$/{n;/^ *when : "(ENA) + (!ENA \* SE)";$$/d}' $< > $@
	test $$(( $$(wc -l < $<) - $$(wc -l < $@) )) -eq 10

check_field = $(word $(2),$(subst _, ,$(1)))
$(HANDOFF)/check/%.rpt: $(HANDOFF)/MANIFEST flow/handoff/sdc_check.tcl $(SEQ_LIBS:%=$(HANDOFF)/check/lib/%)
	@mkdir -p $(@D)
	$(eval check_grade := $(*D))
	$(eval check_level := $(call check_field,$(*F),1))
	$(eval check_mode := $(call check_field,$(*F),2))
	$(eval check_corner := $(call check_field,$(*F),3))
	LEVEL=$(check_level) MODE=$(check_mode) CORNER=$(check_corner) FLOW_HOME=$(FLOW_HOME) \
	  NETLIST=$(HANDOFF)/$(check_level)/peacock_$(check_level).v \
	  SPEF=$(HANDOFF)/$(check_level)/peacock_$(check_level)_$(check_corner).spef \
	  SDC=$(HANDOFF)/$(check_level)/peacock_$(check_level)$($(check_grade)_TAG)_$(check_mode)_$(check_corner).sdc \
	  TILE_LIB=build/tile/peacock_tile_$(check_corner).lib SEQ_LIB_DIR=$(HANDOFF)/check/lib \
	  REPORT=$@.part $(STA) -no_init -no_splash -exit -threads 1 flow/handoff/sdc_check.tcl > $(HANDOFF)/check/$*.log 2>&1; \
	  status=$$?; tail -n 1 $(HANDOFF)/check/$*.log; exit $$status
	mv $@.part $@

define handoff_check
.PHONY: handoff-check-$(1)
handoff-check-$(1): $(HANDOFF_CHECKS:%=$(HANDOFF)/check/$(1)/%.rpt) flow/handoff/compare_slack.py
	python3 flow/handoff/compare_slack.py build/signoff \
	  $(foreach level,$(HANDOFF_LEVELS),$(level)=$(call handoff_signoff,$(level),$(1))) \
	  $(HANDOFF_CHECKS:%=$(HANDOFF)/check/$(1)/%.rpt) > $(HANDOFF)/check/$(1)/comparison.txt; \
	  status=$$$$?; cat $(HANDOFF)/check/$(1)/comparison.txt; exit $$$$status
endef
$(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff_check,$(grade))))

handoff-check: $(HANDOFF_GRADES:%=handoff-check-%)

# The original SDC, which sources the sign-off helper, must be refused. An SDC read at
# another corner than its own, so with another corner's reference register, must fail the
# comparison: the engine's SS file in shift mode at TT. Which way it misses follows the
# layout (optimistic in release 1.1, 1.2 ps pessimistic in release 1.2), so only the miss
# is required. A file compared with the other grade's sign-off must fail as optimistic:
# the tile's 1.0 GHz file in func mode at SS against the 1.1 GHz run.
handoff-check-bad: $(HANDOFF)/MANIFEST flow/handoff/sdc_check.tcl flow/handoff/compare_slack.py \
    $(SEQ_LIBS:%=$(HANDOFF)/check/lib/%) $(HANDOFF)/check/1p0ghz/tile_func_ss.rpt
	! LEVEL=tile MODE=func CORNER=ss FLOW_HOME=$(FLOW_HOME) NETLIST=$(HANDOFF)/tile/peacock_tile.v \
	  SPEF=$(HANDOFF)/tile/peacock_tile_ss.spef SDC=constraints/tile_func.sdc SEQ_LIB_DIR=$(HANDOFF)/check/lib \
	  REPORT=$(HANDOFF)/check/bad.rpt $(STA) -no_init -no_splash -exit -threads 1 flow/handoff/sdc_check.tcl \
	  > $(HANDOFF)/check/bad.log 2>&1
	grep "^FAIL sdc_check tile func ss: the SDC still uses '/opt/signoff'" $(HANDOFF)/check/bad.log
	LEVEL=engine MODE=shift CORNER=tt FLOW_HOME=$(FLOW_HOME) NETLIST=$(HANDOFF)/engine/peacock_engine.v \
	  SPEF=$(HANDOFF)/engine/peacock_engine_tt.spef SDC=$(HANDOFF)/engine/peacock_engine_shift_ss.sdc \
	  TILE_LIB=build/tile/peacock_tile_tt.lib SEQ_LIB_DIR=$(HANDOFF)/check/lib \
	  REPORT=$(HANDOFF)/check/bad_corner.rpt $(STA) -no_init -no_splash -exit -threads 1 flow/handoff/sdc_check.tcl \
	  > $(HANDOFF)/check/bad_corner.log 2>&1
	! python3 flow/handoff/compare_slack.py build/signoff engine=$(call handoff_signoff,engine,1p0ghz) \
	  $(HANDOFF)/check/bad_corner.rpt > $(HANDOFF)/check/bad_corner.txt
	cat $(HANDOFF)/check/bad_corner.txt
	grep "^FAIL handoff_sdc: engine shift tt setup: .*off by more than" $(HANDOFF)/check/bad_corner.txt
	! python3 flow/handoff/compare_slack.py build/signoff tile=$(call handoff_signoff,tile,1p1ghz) \
	  $(HANDOFF)/check/1p0ghz/tile_func_ss.rpt > $(HANDOFF)/check/bad_grade.txt
	cat $(HANDOFF)/check/bad_grade.txt
	grep "^FAIL handoff_sdc: tile func ss setup: .*optimistic by more than" $(HANDOFF)/check/bad_grade.txt

# HAND-OFF TIMING VIEWS
# One view for each level, mode and corner, each written in a session with that corner
# alone, from the hand-off netlists and extraction (flow/handoff/timing_view.tcl).
# flow/handoff/finish_view.py then gives every delay arc the block's derates and the reset
# ports their bounds, times that view in a top of its own against flat timing of the same
# ports, and moves each port's arcs by what the view reads optimistic there, plus
# VIEW_GUARD in ps.
#
# The views are written and their boundary measured in the 1.0 GHz grade, whose SDCs keep
# the names of the earlier releases. The grade's period reaches a view only through the
# reset bounds, each restated as a setup arc moved by the period of its clock less the
# bound. rst_n's bound in func mode is one clk period and every other bound is 909 ps
# against a clock that the grade leaves alone, so both grades give the same arcs and one
# set of views serves both. view-compare times them in each grade.
VIEW_GUARD := 0.5
VIEW_GRADE := 1p0ghz
VIEWS := $(HANDOFF)/views
view_netlists = $(HANDOFF)/$(1)/peacock_$(1).v $(if $(filter engine,$(1)),$(HANDOFF)/tile/peacock_tile.v)
view_spefs = $(HANDOFF)/$(1)/peacock_$(1)_$(2).spef $(if $(filter engine,$(1)),$(HANDOFF)/tile/peacock_tile_$(2).spef)
view_env = LEVEL=$(1) MODE=$(2) CORNER=$(3) FLOW_HOME=$(FLOW_HOME) SEQ_LIB_DIR=$(HANDOFF)/check/lib \
  LEVEL_NETLIST=$(HANDOFF)/$(1)/peacock_$(1).v LEVEL_SPEF=$(HANDOFF)/$(1)/peacock_$(1)_$(3).spef \
  TILE_NETLIST=$(HANDOFF)/tile/peacock_tile.v TILE_SPEF=$(HANDOFF)/tile/peacock_tile_$(3).spef
view_sdc = $(HANDOFF)/$(1)/peacock_$(1)$($(4)_TAG)_$(2)_$(3).sdc
HANDOFF_SCRIPTS := flow/handoff/session.tcl flow/handoff/timing_view.tcl flow/handoff/view_compare.tcl \
  $(SEQ_LIBS:%=$(HANDOFF)/check/lib/%)
COMPARE := $(HANDOFF)/compare

define handoff_view
$(VIEWS)/$(1)_$(2)_$(3)/view_top.v: $(HANDOFF)/$(1)/peacock_$(1).v flow/handoff/view_wrapper.py
	@mkdir -p $$(@D)
	python3 flow/handoff/view_wrapper.py $$< peacock_$(1) view_top $$@

$(VIEWS)/$(1)_$(2)_$(3)/raw.lib $(VIEWS)/$(1)_$(2)_$(3)/notes.tsv &: $(call view_netlists,$(1)) \
    $(call view_spefs,$(1),$(3)) constraints/$(1)_$(2).sdc $(HANDOFF_SCRIPTS)
	@mkdir -p $$(@D)
	$(call view_env,$(1),$(2),$(3)) CLK_PERIOD_PS=$($(VIEW_GRADE)_PERIOD_PS) SDC=constraints/$(1)_$(2).sdc \
	  WORK=$$(@D) RAW_LIB=$$(@D)/raw.lib NOTES=$$(@D)/notes.tsv \
	  $$(call layout,flow/handoff/timing_view.tcl,$$(@D)/timing_view.log) > /dev/null

$(VIEWS)/$(1)_$(2)_$(3)/derated.lib: $(VIEWS)/$(1)_$(2)_$(3)/raw.lib $(VIEWS)/$(1)_$(2)_$(3)/notes.tsv \
    constraints/$(1)_$(2).sdc flow/handoff/finish_view.py
	python3 flow/handoff/finish_view.py derate $$< $$@ constraints/$(1)_$(2).sdc $(VIEWS)/$(1)_$(2)_$(3)/notes.tsv

$(VIEWS)/$(1)_$(2)_$(3)/derated.tsv: $(VIEWS)/$(1)_$(2)_$(3)/derated.lib $(VIEWS)/$(1)_$(2)_$(3)/view_top.v \
    $(call view_sdc,$(1),$(2),$(3),$(VIEW_GRADE)) $(HANDOFF_SCRIPTS)
	KIND=view $(call view_env,$(1),$(2),$(3)) SDC=$(call view_sdc,$(1),$(2),$(3),$(VIEW_GRADE)) WORK=$$(@D) \
	  VIEW_LIB=$$< WRAPPER=$(VIEWS)/$(1)_$(2)_$(3)/view_top.v REPORT=$$@ \
	  $$(call layout,flow/handoff/view_compare.tcl,$$(@D)/derated.log) > /dev/null

$(HANDOFF)/$(1)/peacock_$(1)_$(2)_$(3).lib: $(VIEWS)/$(1)_$(2)_$(3)/derated.lib \
    $(COMPARE)/$(VIEW_GRADE)/$(1)_$(2)_$(3)/flat.tsv $(VIEWS)/$(1)_$(2)_$(3)/derated.tsv flow/handoff/finish_view.py
	@mkdir -p $$(@D)
	python3 flow/handoff/finish_view.py boundary $$< $$@.part $(COMPARE)/$(VIEW_GRADE)/$(1)_$(2)_$(3)/flat.tsv \
	  $(VIEWS)/$(1)_$(2)_$(3)/derated.tsv $(VIEW_GUARD)
	sed '1{/generated-by:/d}' $$@.part > $$@
	rm $$@.part
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_view,$(level),$(mode),$(corner))))))

# TIMING VIEWS AGAINST FLAT TIMING
# Each finished view is timed in a top of its own and each level flat, both from the
# hand-off SDC of the grade with budgets counted from the clock edge at the port. Each
# port's worst setup and hold slack are compared class by class: the view may be up to
# 5 ps pessimistic and never optimistic. A grade's tables are under compare/GRADE/.
define handoff_compare
$(COMPARE)/$(4)/$(1)_$(2)_$(3)/flat.tsv: $(call view_netlists,$(1)) $(call view_spefs,$(1),$(3)) \
    $(call view_sdc,$(1),$(2),$(3),$(4)) $(HANDOFF_SCRIPTS)
	@mkdir -p $$(@D)
	KIND=flat $(call view_env,$(1),$(2),$(3)) SDC=$(call view_sdc,$(1),$(2),$(3),$(4)) WORK=$$(@D) REPORT=$$@ \
	  $$(call layout,flow/handoff/view_compare.tcl,$$(@D)/flat.log) > /dev/null

$(COMPARE)/$(4)/$(1)_$(2)_$(3)/view.tsv: $(HANDOFF)/$(1)/peacock_$(1)_$(2)_$(3).lib $(VIEWS)/$(1)_$(2)_$(3)/view_top.v \
    $(call view_sdc,$(1),$(2),$(3),$(4)) $(HANDOFF_SCRIPTS)
	@mkdir -p $$(@D)
	KIND=view $(call view_env,$(1),$(2),$(3)) SDC=$(call view_sdc,$(1),$(2),$(3),$(4)) WORK=$$(@D) \
	  VIEW_LIB=$$< WRAPPER=$(VIEWS)/$(1)_$(2)_$(3)/view_top.v REPORT=$$@ \
	  $$(call layout,flow/handoff/view_compare.tcl,$$(@D)/view.log) > /dev/null
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff_compare,$(level),$(mode),$(corner),$(grade)))))))

COMPARE_RUNS := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)))

define view_compare
.PHONY: view-compare-$(1)
view-compare-$(1): $(foreach run,$(COMPARE_RUNS),$(COMPARE)/$(1)/$(run)/flat.tsv $(COMPARE)/$(1)/$(run)/view.tsv) \
    flow/handoff/compare_views.py
	python3 flow/handoff/compare_views.py $(COMPARE)/$(1) $(COMPARE_RUNS) > $(COMPARE)/$(1)/comparison.txt; \
	  status=$$$$?; echo '$($(1)_NAME) grade'; cat $(COMPARE)/$(1)/comparison.txt; exit $$$$status
endef
$(foreach grade,$(HANDOFF_GRADES),$(eval $(call view_compare,$(grade))))

.PHONY: view-compare
view-compare: $(HANDOFF_GRADES:%=view-compare-%)

# RELEASE 1.0 VIEWS
# Release 1.0's views, one for each level and corner, timed as they were meant to be (the
# chip's derates on their delay arcs) against the same flat timing in the 1.0 GHz grade,
# the only one of that release. view-compare-1.0 prints their table, and view-compare-bad
# must see the engine's fail at SS at the tiles' scan outputs.
RELEASE_1_0 := e75a910
OLD := $(COMPARE)/release-1.0

define old_view
$(OLD)/peacock_$(1)_$(3).lib:
	@mkdir -p $$(@D)
	git show $(RELEASE_1_0):handoff/$(1)/peacock_$(1)_$(3).lib > $$@

$(OLD)/$(1)_$(2)_$(3)/view.tsv: $(OLD)/peacock_$(1)_$(3).lib $(COMPARE)/1p0ghz/$(1)_$(2)_$(3)/flat.tsv \
    $(VIEWS)/$(1)_$(2)_$(3)/view_top.v $(HANDOFF_SCRIPTS)
	@mkdir -p $$(@D)
	cp $(COMPARE)/1p0ghz/$(1)_$(2)_$(3)/flat.tsv $$(@D)/flat.tsv
	KIND=view CHIP_DERATES=1 $(call view_env,$(1),$(2),$(3)) SDC=$(call view_sdc,$(1),$(2),$(3),1p0ghz) \
	  WORK=$$(@D) VIEW_LIB=$$< WRAPPER=$(VIEWS)/$(1)_$(2)_$(3)/view_top.v REPORT=$$@ \
	  $$(call layout,flow/handoff/view_compare.tcl,$$(@D)/view.log) > /dev/null
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call old_view,$(level),$(mode),$(corner))))))

.PHONY: view-compare-1.0 view-compare-bad
view-compare-1.0: $(foreach run,$(COMPARE_RUNS),$(OLD)/$(run)/view.tsv) flow/handoff/compare_views.py
	python3 flow/handoff/compare_views.py $(OLD) $(COMPARE_RUNS) > $(OLD)/comparison.txt; \
	  cat $(OLD)/comparison.txt

view-compare-bad: $(OLD)/engine_func_ss/view.tsv flow/handoff/compare_views.py
	! python3 flow/handoff/compare_views.py $(OLD) engine_func_ss > $(OLD)/bad.txt
	grep '^FAIL view_compare: engine_func_ss scan_out, clk chains hold: the view is .* ps optimistic' $(OLD)/bad.txt

# SUPPLY NETLISTS
# The supply-aware netlist holds every instance of the final database, the fill and tap
# cells included, with each supply pin on its net, for chip LVS and power-aware
# simulation. The engine's file instantiates peacock_tile as a cell.
PG_CELL_LEFS := $(foreach vt,L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
tile_PG_LEFS := $(PG_CELL_LEFS)
engine_PG_LEFS := $(PG_CELL_LEFS) $(foreach macro,$(SRAM_MASTERS),$(ASAP7_DIR)/lef/$(macro).lef) \
  $(HANDOFF)/tile/peacock_tile.lef

.PHONY: handoff-pg-check handoff-pg-check-bad
$(HANDOFF)/%_pg.v: $$($$(*D)_HANDOFF_SOURCE)/final.odb flow/handoff/write_pg_netlist.tcl
	@mkdir -p $(@D) $(HANDOFF)/work
	DESIGN_DB=$< NETLIST=$@.part $(call layout,flow/handoff/write_pg_netlist.tcl,$(HANDOFF)/work/$(*D)_pg_netlist.log) > /dev/null
	mv $@.part $@

# Each netlist is held against the level's final DEF: the same components and masters,
# every LEF supply pin on the net that the DEF's special nets give it, and the signal
# nets and ports as the DEF has them.
$(HANDOFF)/pg_check/%.txt: $(HANDOFF)/$$*/peacock_$$*_pg.v $$($$*_HANDOFF_SOURCE)/final.def flow/handoff/pg_check.py $$($$*_PG_LEFS)
	@mkdir -p $(@D)
	python3 flow/handoff/pg_check.py $* $< $($*_HANDOFF_SOURCE)/final.def $($*_PG_LEFS) > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@

handoff-pg-check: $(HANDOFF_LEVELS:%=$(HANDOFF)/pg_check/%.txt)
	@cat $^

# Three damaged copies of the tile's netlist must each be refused for its own fault, and
# for that alone: a logic cell without its VSS connection, a tap cell with VSS on VDD and
# a missing filler.
PG_BAD := $(HANDOFF)/pg_check/bad
handoff-pg-check-bad: $(HANDOFF)/tile/peacock_tile_pg.v build/tile/final.def flow/handoff/pg_check.py $(tile_PG_LEFS)
	@mkdir -p $(PG_BAD)
	sed -z 's/),\n    \.VDD(VDD),\n    \.VSS(VSS));/),\n    .VDD(VDD));/' $< > $(PG_BAD)/no_vss.v
	sed -z 's/\(\n TAPCELL_ASAP7_75t_L [^\n]*(\.VDD(VDD),\n    \.VSS(\)VSS/\1VDD/' $< > $(PG_BAD)/tap_on_vdd.v
	sed -z 's/\n FILLER_ASAP7_75t_L [^ ]* (\.VDD(VDD),\n    \.VSS(VSS));//' $< > $(PG_BAD)/no_filler.v
	for copy in no_vss tap_on_vdd no_filler; do \
	  ! cmp -s $< $(PG_BAD)/$$copy.v || exit 1; \
	  ! python3 flow/handoff/pg_check.py tile $(PG_BAD)/$$copy.v build/tile/final.def $(tile_PG_LEFS) \
	    > $(PG_BAD)/$$copy.txt || exit 1; \
	  test $$(grep -c '^FAIL' $(PG_BAD)/$$copy.txt) -eq 1 || exit 1; \
	done
	grep '^FAIL pg_check tile: .* has no connection on VSS$$' $(PG_BAD)/no_vss.txt
	grep '^FAIL pg_check tile: .*: VSS is on VDD, the DEF puts it on VSS$$' $(PG_BAD)/tap_on_vdd.txt
	grep '^FAIL pg_check tile: DEF component FILLER_.* is missing$$' $(PG_BAD)/no_filler.txt
