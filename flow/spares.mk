# SPARE CELLS
# The layout stages build and count the spares themselves. These targets find a spare for
# a metal ECO, try a connection on a copy of the final database, and show that the
# counter and the finder fail on bad inputs.
.PHONY: spare-find spare-find-bad spare-trial spares-bad
SPARE_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef

# make spare-find LEVEL=engine KIND=NAND2x1 AT='120.5 88'
spare-find: build/$(LEVEL)/final.odb
	python3 flow/eco/spare_find.py $(LEVEL) $(KIND) $(AT) --def build/$(LEVEL)/final.def --lef $(SPARE_LEF)

# A copy of the tile's final DEF with input A of one spare moved to the first net that
# a cell's Y drives must be refused, and a search from that spare's place must pass it
# over.
spare_damaged := spare_x0y0_NAND2x1_0
spare-find-bad: build/tile/damage/spare_find.caught

build/tile/damage/spare_find.caught: build/tile/final.odb flow/eco/spare_find.py
	@mkdir -p $(@D)
	awk '/^NETS /{nets = 1} /^END NETS/{nets = 0} \
	  nets && / \( $(spare_damaged) A \)/{sub(/ \( $(spare_damaged) A \)/, "")} \
	  nets && !done && /^ *- / && !/^ *- spare_/ && / Y \)/{sub(/^ *- [^ ]+/, "& ( $(spare_damaged) A )"); done = 1} {print}' \
	  build/tile/final.def > build/tile/damage/spare_find.def
	! cmp -s build/tile/final.def build/tile/damage/spare_find.def
	! python3 flow/eco/spare_find.py tile NAND2x1 0 0 --spare $(spare_damaged) \
	  --def build/tile/damage/spare_find.def --lef $(SPARE_LEF) > build/tile/damage/spare_find.log
	python3 flow/eco/spare_find.py tile NAND2x1 \
	  $$(awk '$$2 == "$(spare_damaged)" {print $$7 / 1000, $$8 / 1000; exit}' build/tile/final.def) \
	  --def build/tile/damage/spare_find.def --lef $(SPARE_LEF) >> build/tile/damage/spare_find.log
	cat build/tile/damage/spare_find.log
	test $$(grep -c '^refused $(spare_damaged): input A is on ' build/tile/damage/spare_find.log) -eq 2
	grep -q '^spare_x[0-9]*y[0-9]*_NAND2x1_[0-9]* ' build/tile/damage/spare_find.log
	! grep -q '^$(spare_damaged) ' build/tile/damage/spare_find.log
	touch $@

# Each trial writes only to build/LEVEL/spare_trial.
spare-trial: $(LAYOUT_LEVELS:%=build/%/spare_trial/spare_trial.pass)

build/%/spare_trial/spare_trial.pass: build/%/final.odb flow/eco/spare_trial.tcl flow/common/spares.tcl
	@mkdir -p $(@D)
	rm -f $@
	LEVEL=$* TRIAL_DIR=build/$*/spare_trial $(call flow_env,$*) \
	  $(call layout,flow/eco/spare_trial.tcl,build/$*/spare_trial/spare_trial.log) > /dev/null; \
	  status=$$?; cat build/$*/spare_trial/spare_trial.rpt; exit $$status
	touch $@

# Each damage is made to a copy of the placed database, and the counter must fail on it
# with the expected line.
SPARE_DAMAGE := removed used resized moved
expected_spare_removed := spares: spare_[a-z0-9]*_NAND2x1_0 removed
expected_spare_used := spares: spare_[a-z0-9]*_NAND2x1_0/A is on .*, not its tie
expected_spare_resized := spares: spare_[a-z0-9]*_NAND2x1_0 is NAND2x2_ASAP7_75t_L
expected_spare_moved := spares: spare_[a-z0-9]*_NAND2x1_0 moved .* from its cluster

SPARE_DAMAGE_TARGETS := $(foreach level,$(LAYOUT_LEVELS),$(SPARE_DAMAGE:%=build/$(level)/spare_damage/%.caught))
spares-bad: $(SPARE_DAMAGE_TARGETS)

$(SPARE_DAMAGE_TARGETS): build/%.caught: build/$$(firstword $$(subst /, ,$$*))/4_place_detail.odb \
    flow/checks/spare_damage.tcl flow/checks/spares.tcl flow/common/spares.tcl
	@mkdir -p $(@D)
	$(eval spare_level := $(firstword $(subst /, ,$*)))
	$(eval spare_damage := $(notdir $*))
	DAMAGE=$(spare_damage) DESIGN_DB=$< DAMAGED_DB=build/$*.odb \
	  $(call layout,flow/checks/spare_damage.tcl,build/$*.damage.log)
	! LEVEL=$(spare_level) DESIGN_DB=build/$*.odb $(call flow_env,$(spare_level)) \
	  $(call layout,flow/checks/spares.tcl,build/$*.check.log) > /dev/null
	grep -h '^FAIL spares' build/$*.check.log
	grep -q '$(expected_spare_$(spare_damage))' build/$*.check.log
	touch $@
