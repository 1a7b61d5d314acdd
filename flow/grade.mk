# Release 1.3: the 1200 MHz speed grade of release 1.2

# Both levels are implemented again from synthesis of release 1.2's RTL, with
# the grade's own constraints and the flow scripts of release 1.0, in folders
# of their own under $(GRADE). The outlines, pins, macro places and power
# grid are the ones that those scripts draw for release 1.0.

GRADE := $(BUILD)/grade
GRADE_SRC := $(GRADE)/src
GRADE_NAME := 1200

# Patches of the grade, applied after release 1.2's; none unless the trial
# in runs/grade-1.rst asks for one
GRADE_PATCHES := $(POWER_PATCHES) $(sort $(wildcard eco/grade_*.patch))

# sources of the grade, as its design files list them
GRADE_RTL_sdn_plane := $(call design_files,sdn_plane-$(GRADE_NAME))
GRADE_RTL_sdn_top := $(call design_files,sdn_top-$(GRADE_NAME))
GRADE_SDC_sdn_plane := constraints/sdn_plane-$(GRADE_NAME).func.sdc
GRADE_SDC_sdn_top := constraints/sdn_top-$(GRADE_NAME).func.sdc

# Synthesis at the grade's period, with more search than release 1.0 used
# and a lower price on the leakier cells, so that SLVT serves the late paths
# within the cap (the trial in runs/grade-1.rst chose both)
GRADE_SYN_LEAK_PRICE ?= 0.1
GRADE_SYN_EFFORT ?= high

# Copy the frozen RTL and bench, and apply the patches to the copy
$(GRADE_SRC)/sources.sha: $(wildcard rtl/*.sv) tb/sdn_tb.sv $(GRADE_PATCHES) FORCE
	$(call stamp,)

$(GRADE_SRC)/sources.done: $(GRADE_SRC)/sources.sha
	rm -rf $(GRADE_SRC)/rtl $(GRADE_SRC)/tb
	mkdir -p $(GRADE_SRC)
	cp -r rtl tb $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do \
	  echo "grade: applying $$patch"; \
	  patch -s -p1 -d $(GRADE_SRC) --no-backup-if-mismatch < $$patch; \
	done
	touch $@

.PHONY: grade-sources
grade-sources: $(GRADE_SRC)/sources.done

# The top reads the grade's partition
GRADE_PLANE := $(GRADE)/sdn_plane
GRADE_ENV_sdn_plane :=
GRADE_ENV_sdn_top := PLANE_LEF=$(GRADE_PLANE)/sdn_plane.lef PLANE_LIB_SLOW=$(GRADE_PLANE)/sdn_plane_slow.lib \
  PLANE_LIB_FAST=$(GRADE_PLANE)/sdn_plane_fast.lib PLANE_LIB_TYPICAL=$(GRADE_PLANE)/sdn_plane_typical.lib \
  PLANE_GDS=$(GRADE_PLANE)/6_final.gds
GRADE_AFTER_sdn_plane :=
GRADE_AFTER_sdn_top := $(GRADE_PLANE)/finish.done

# Synthesis and layout of one level of the grade: $(1) is the level
define grade_level_rules

$(GRADE)/$(1)/synth.sha: $(GRADE_SRC)/sources.done designs/$(1)-$(GRADE_NAME).json $(GRADE_SDC_$(1)) \
  tools/synth.tcl tools/tools.mk FORCE
	$$(call stamp,$(GRADE_RTL_$(1)) $(SLOW_CELL_LIBS) $(SRAM_LIBS) $(SYN_DONT_USE) $(SYN_DONT_USE_$(1)) \
	  $(SYN_BLACKBOX_$(1)) $(SYN_RESETS) $(GRADE_SYN_LEAK_PRICE) $(GRADE_SYN_EFFORT))

$(GRADE)/$(1)/1_synth.v: $(GRADE)/$(1)/synth.sha
	@echo "synthesis: $(1), grade $(GRADE_NAME)"
	rm -rf $(GRADE)/$(1)/stages
	SYN_TOP=$(1) SYN_OUT=$(GRADE)/$(1) SYN_FILES="$(GRADE_RTL_$(1))" SYN_SDC=$(GRADE_SDC_$(1)) \
	SYN_LIBS="$(SLOW_CELL_LIBS) $(SRAM_LIBS)" SYN_DONT_USE="$(SYN_DONT_USE) $(SYN_DONT_USE_$(1))" \
	SYN_BLACKBOX="$(SYN_BLACKBOX_$(1))" SYN_RESETS="$(SYN_RESETS)" SYN_LEAK_PRICE=$(GRADE_SYN_LEAK_PRICE) \
	SYN_EFFORT=$(GRADE_SYN_EFFORT) SYN_THREADS=$(THREADS) $$(call SYNTHESIZE,$(GRADE)/$(1)) \
	  > $(GRADE)/$(1)/synth.log 2>&1 || { tail -30 $(GRADE)/$(1)/synth.log; exit 1; }
	python3 scripts/cell_counts.py $$@ | tee $(GRADE)/$(1)/synth_counts.txt

grade-synth-$(1): $(GRADE)/$(1)/1_synth.v

$(GRADE)/$(1)/floorplan.sha: $(GRADE)/$(1)/1_synth.v $(GRADE_AFTER_$(1))
$(GRADE)/$(1)/place.sha: $(GRADE)/$(1)/floorplan.done $(GRADE_AFTER_$(1))
$(GRADE)/$(1)/cts.sha: $(GRADE)/$(1)/place.done $(GRADE_AFTER_$(1))
$(GRADE)/$(1)/route.sha: $(GRADE)/$(1)/cts.done $(GRADE_AFTER_$(1))
$(GRADE)/$(1)/eco.sha: $(GRADE)/$(1)/route.done $(GRADE_AFTER_$(1))
$(GRADE)/$(1)/finish.sha: $(GRADE)/$(1)/eco.done $(GRADE_AFTER_$(1))

$(foreach stage,$(GRADE_STAGES),$(call grade_stage_rules,$(1),$(stage)))

$(GRADE)/$(1)/placed.v: $(GRADE)/$(1)/place.done
	PLACED_DB=$$$$(python3 scripts/placed_files.py $$< odb) NETLIST_OUT=$$@ \
	  $(LAYOUT) scripts/write_netlist.tcl > $(GRADE)/$(1)/placed_netlist.log 2>&1 \
	  || { tail -20 $(GRADE)/$(1)/placed_netlist.log; exit 1; }

grade-equivalence-$(1): $(GRADE)/$(1)/placed.v
	EQ_FILES="$(GRADE_RTL_$(1))" EQ_LIBS="$(SLOW_CELL_LIBS) $(SRAM_LIBS)" EQ_BLACKBOX="$(SYN_BLACKBOX_$(1))" \
	EQ_STAGES=$(GRADE)/$(1)/stages $(EQUIVALENCE) $(1) $$< $(GRADE)/$(1)/equivalence

endef

# The grade's stages: release 1.0's, and after routing an ECO stage that
# mends the last setup misses without moving a wire (eco/grade_eco.tcl), from
# which the finish stage continues
GRADE_STAGES := $(STAGES) eco
grade_stage_scripts = $(if $(filter eco,$(2)),eco/grade_eco.tcl,$(call stage_scripts,$(1),$(2)))
GRADE_ROUTED_sdn_plane := 5_3_route
GRADE_ROUTED_sdn_top := 5_2_route
# Setup slack that the ECO stage aims at (ps), and the hold slack below which
# it takes no swap (ps): the partition's are its sign-off margins
GRADE_ECO_SETUP_sdn_plane := 10
GRADE_ECO_HOLD_sdn_plane := 8
GRADE_ECO_SETUP_sdn_top := 10
GRADE_ECO_HOLD_sdn_top := 5
# Hold margin of the top's repairs (ps), 12 after the tree and 10 on global
# routes in release 1.0: flat timing counts the input budgets from the mean
# clock arrival of all registers, the partitions' included, and read hold at
# the input link 13 ps worse than the top's own timing (runs/grade-1.rst)
GRADE_SETTINGS_sdn_plane :=
GRADE_SETTINGS_sdn_top := TOP_HOLD_MARGIN=20

# One layout stage of a level of the grade: $(1) is the level, $(2) the stage
define grade_stage_rules

$(GRADE)/$(1)/$(2).sha: $(call grade_stage_scripts,$(1),$(2)) $(FLOW_SHARED) $(GRADE_SDC_$(1)) \
  $(if $(filter finish,$(2)),$(wildcard flow/$(PREFIX_$(1))_merge.py)) FORCE
	$$(call stamp,$(THREADS) $(GRADE_ECO_SETUP_$(1)) $(GRADE_ECO_HOLD_$(1)) $(GRADE_SETTINGS_$(1)))

$(GRADE)/$(1)/$(2).done: $(GRADE)/$(1)/$(2).sha
	@touch $(GRADE)/$(1)/.$(2).start
	@rm -f $(GRADE)/$(1)/$(2).log
	for script in $(call grade_stage_scripts,$(1),$(2)); do \
	  echo "grade layout: $(1) $$$$script"; \
	  DESIGN=$(1) RESULTS_DIR=$(GRADE)/$(1) NETLIST=$(GRADE)/$(1)/1_synth.v SDC=$(GRADE_SDC_$(1)) \
	    ECO_FROM=$(GRADE_ROUTED_$(1)) FINISH_FROM=5_4_eco ECO_SETUP_MARGIN=$(GRADE_ECO_SETUP_$(1)) \
	    ECO_HOLD_FLOOR=$(GRADE_ECO_HOLD_$(1)) $(GRADE_SETTINGS_$(1)) $(GRADE_ENV_$(1)) $(LAYOUT) $$$$script >> $(GRADE)/$(1)/$(2).log 2>&1 \
	    || { tail -40 $(GRADE)/$(1)/$(2).log; exit 1; }; \
	done
	$$(call record_outputs,$(2))

grade-$(2)-$(1): $(GRADE)/$(1)/$(2).done

endef

$(foreach level,$(LEVELS),$(eval $(call grade_level_rules,$(level))))

.PHONY: grade $(foreach level,$(LEVELS),grade-synth-$(level) $(GRADE_STAGES:%=grade-%-$(level)) grade-equivalence-$(level))
grade: grade-finish-sdn_plane grade-finish-sdn_top

# Sign-off of the grade's levels, the partition first
.PHONY: signoff-sdn_plane-$(GRADE_NAME) signoff-sdn_top-$(GRADE_NAME)
signoff-sdn_plane-$(GRADE_NAME): $(GRADE)/sdn_plane/finish.done $(GRADE_SRC)/sources.done
	signoff run signoff/sdn_plane-$(GRADE_NAME).toml $(SIGNOFF_FLAGS)

signoff-sdn_top-$(GRADE_NAME): $(GRADE)/sdn_top/finish.done $(GRADE_SRC)/sources.done
	signoff run signoff/sdn_top-$(GRADE_NAME).toml $(SIGNOFF_FLAGS)

# The grade's bench, mutants and coverage, both levels side by side
.PHONY: bench-grade
bench-grade: $(GRADE_SRC)/sources.done
	@mkdir -p $(GRADE)
	signoff run signoff/sdn_plane-$(GRADE_NAME).toml --only lock,design,bench,mutants,coverage \
	  --out $(GRADE)/bench/sdn_plane > $(GRADE)/bench-sdn_plane.log 2>&1 & \
	plane=$$!; \
	signoff run signoff/sdn_top-$(GRADE_NAME).toml --only lock,design,bench,mutants,coverage \
	  --out $(GRADE)/bench/sdn_top > $(GRADE)/bench-sdn_top.log 2>&1; \
	top=$$?; wait $$plane; plane=$$?; \
	tail -n 3 $(GRADE)/bench-sdn_plane.log $(GRADE)/bench-sdn_top.log; \
	test $$plane -eq 0 && test $$top -eq 0

# Sign-off checks of the grade before routing
.PHONY: early-sdn_plane-$(GRADE_NAME) early-sdn_top-$(GRADE_NAME)
early-sdn_plane-$(GRADE_NAME): $(GRADE)/sdn_plane/place.done
	signoff run signoff/sdn_plane-$(GRADE_NAME).toml --early $$(python3 scripts/placed_files.py $< def) \
	  --out $(GRADE)/early/sdn_plane

early-sdn_top-$(GRADE_NAME): $(GRADE)/sdn_top/1_synth.v
	signoff run signoff/sdn_top-$(GRADE_NAME).toml --early $< --out $(GRADE)/early/sdn_top

# Floorplan and scan rules on the grade's placed partition, and on a broken copy
.PHONY: grade-check-floorplan grade-check-floorplan-broken
grade-check-floorplan: $(GRADE)/sdn_plane/place.done
	python3 scripts/check_floorplan.py --def $$(python3 scripts/placed_files.py $< def) --level sdn_plane

grade-check-floorplan-broken: $(GRADE)/sdn_plane/place.done
	mkdir -p $(GRADE)/broken
	python3 scripts/break_floorplan.py $$(python3 scripts/placed_files.py $< def) $(GRADE)/broken/placed.def
	if python3 scripts/check_floorplan.py --def $(GRADE)/broken/placed.def --level sdn_plane; then \
	  echo "grade-check-floorplan-broken: the check passed a broken floorplan"; exit 1; \
	else echo "grade-check-floorplan-broken: the check failed, as it must"; fi

# Own checks of the grade: release 1.1's rules, pointed at the grade's levels,
# sources, chain lists and constraints
GRADE_OWN_STEPS := $(ECO_SIGNOFF_OWN_STEPS:eco-%=grade-%)
GRADE_OWN_SETTINGS := ECO_PLANE_DIR=$(GRADE)/sdn_plane ECO_TOP_DIR=$(GRADE)/sdn_top \
  ECO_PLANE_DONE=grade-finish-sdn_plane ECO_TOP_DONE=grade-finish-sdn_top ECO_OWN=$(GRADE)/own \
  ECO_OWN_SRC=$(GRADE_SRC) ECO_OWN_RTL="$(GRADE_RTL_sdn_top)" ECO_PLANE_CHAINS=$(GRADE)/sdn_plane/place.log \
  ECO_TOP_PLACE_LOG=$(GRADE)/sdn_top/place.log ECO_FLAT_SDC=constraints/sdn_top-$(GRADE_NAME)

.PHONY: grade-own-checks $(GRADE_OWN_STEPS)
grade-own-checks:
	scripts/run_steps.sh $(GRADE)/own/steps $(GRADE_OWN_STEPS)

$(GRADE_OWN_STEPS): grade-%: $(GRADE_SRC)/sources.done
	$(MAKE) --no-print-directory $(GRADE_OWN_SETTINGS) eco-$*

# Worst setup and hold of each class of paths that the trial of the grade
# reports (runs/grade-1.rst): on the placed levels with estimated wires
# (GRADE_CLASS_STAGE=placed), or on the final ones with the wires that their
# sign-off runs extracted. make power-classes reports release 1.2's final
# levels the same way, at 909 ps with release 1.0's constraints.
GRADE_CLASS_STAGE ?= final
# $(1) levels folder, $(2) suffix of the constraints, $(3) suffix of the
# sign-off runs, $(4) stage, $(5) environment of the top
define class_report
	@mkdir -p $(1)/classes
	@rm -f $(1)/classes.txt
	for level in $(LEVELS); do \
	  if test $(4) = placed; then \
	    db=$$(python3 scripts/placed_files.py $(1)/$$level/place.done odb); spef=; ideal=1; \
	  else db=$(1)/$$level/6_final.odb; spef=$(BUILD)/signoff/$$level$(3)/parasitics; ideal=0; \
	    test -f $$spef/SS.spef -a -f $$spef/FF.spef || { echo "classes: no sign-off extraction in $$spef"; exit 1; }; fi; \
	  DESIGN=$$level RESULTS_DIR=$(1)/classes SDC=constraints/$$level$(2).func.sdc SIGNOFF_MODE=1 \
	  CLASS_DB=$$db CLASS_SPEF_DIR=$$spef CLASS_IDEAL=$$ideal CLASS_TAG=$(4) $(5) \
	  $(LAYOUT) scripts/grade_classes.tcl > $(1)/classes/$$level.log 2>&1 \
	    || { tail -20 $(1)/classes/$$level.log; exit 1; }; \
	  grep '^class ' $(1)/classes/$$level.log | sed "s/^class /$$level /" >> $(1)/classes.txt; \
	done
	cat $(1)/classes.txt
endef

.PHONY: grade-classes power-classes
grade-classes:
	$(call class_report,$(GRADE),-$(GRADE_NAME),-$(GRADE_NAME),$(GRADE_CLASS_STAGE),$(GRADE_ENV_sdn_top))

power-classes:
	$(call class_report,$(POWER),,-power,final,$(POWER_ENV_sdn_top))

# The placed partition of the grade: constraints, endpoints and loops
.PHONY: grade-check-placed
grade-check-placed: $(GRADE)/sdn_plane/place.done
	PLACED_DB=$$(python3 scripts/placed_files.py $< odb) SDC=$(GRADE_SDC_sdn_plane) \
	LIBS="$(SLOW_CELL_LIBS) $(SRAM_LIBS)" $(LAYOUT) scripts/check_placed.tcl
