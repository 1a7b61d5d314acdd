# Release 1.4: the 1200 MHz grade with spare cells and revision cells

SPARE := $(BUILD)/spare
SPARE_SRC := $(SPARE)/src
SPARE_NAME := spare

# Release 1.3's patches, then the revision cells
SPARE_PATCHES := $(GRADE_PATCHES) eco/revision.patch

# sources of release 1.4, as its design files list them
SPARE_RTL_sdn_plane := $(call design_files,sdn_plane-$(SPARE_NAME))
SPARE_RTL_sdn_top := $(call design_files,sdn_top-$(SPARE_NAME))

# Copy the frozen RTL and the bench, and apply the patches to the copy
$(SPARE_SRC)/sources.sha: $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/models/*.sv) $(SPARE_PATCHES) FORCE
	$(call stamp,)

$(SPARE_SRC)/sources.done: $(SPARE_SRC)/sources.sha
	rm -rf $(SPARE_SRC)/rtl $(SPARE_SRC)/tb
	mkdir -p $(SPARE_SRC)
	cp -r rtl tb $(SPARE_SRC)/
	for patch in $(SPARE_PATCHES); do \
	  echo "spare: applying $$patch"; \
	  patch -s -p1 -d $(SPARE_SRC) --no-backup-if-mismatch < $$patch; \
	done
	touch $@

.PHONY: spare-sources
spare-sources: $(SPARE_SRC)/sources.done

# The copied sources come with the copy, and synthesis stamps their content,
# since sources.done itself is empty and a changed patch would go unseen
$(sort $(filter $(SPARE_SRC)/%,$(SPARE_RTL_sdn_plane) $(SPARE_RTL_sdn_top))): $(SPARE_SRC)/sources.done ;

# Release 1.3's constraints and synthesis settings
SPARE_SDC_sdn_plane := $(GRADE_SDC_sdn_plane)
SPARE_SDC_sdn_top := $(GRADE_SDC_sdn_top)
SPARE_SYN_LEAK_PRICE := $(GRADE_SYN_LEAK_PRICE)
SPARE_SYN_EFFORT := $(GRADE_SYN_EFFORT)

# The top reads release 1.4's partition
SPARE_PLANE := $(SPARE)/sdn_plane
SPARE_ENV_sdn_plane :=
SPARE_ENV_sdn_top := PLANE_LEF=$(SPARE_PLANE)/sdn_plane.lef PLANE_LIB_SLOW=$(SPARE_PLANE)/sdn_plane_slow.lib \
  PLANE_LIB_FAST=$(SPARE_PLANE)/sdn_plane_fast.lib PLANE_LIB_TYPICAL=$(SPARE_PLANE)/sdn_plane_typical.lib \
  PLANE_GDS=$(SPARE_PLANE)/6_final.gds
SPARE_AFTER_sdn_plane :=
SPARE_AFTER_sdn_top := $(SPARE_PLANE)/finish.done

# Synthesis and layout of one level of release 1.4: $(1) is the level
define spare_level_rules

$(SPARE)/$(1)/synth.sha: $(SPARE_SRC)/sources.done $(SPARE_RTL_$(1)) designs/$(1)-$(SPARE_NAME).json \
  $(SPARE_SDC_$(1)) tools/synth.tcl tools/tools.mk FORCE
	$$(call stamp,$(SPARE_RTL_$(1)) $(SLOW_CELL_LIBS) $(SRAM_LIBS) $(SYN_DONT_USE) $(SYN_DONT_USE_$(1)) \
	  $(SYN_BLACKBOX_$(1)) $(SYN_RESETS) $(SPARE_SYN_LEAK_PRICE) $(SPARE_SYN_EFFORT))

$(SPARE)/$(1)/1_synth.v: $(SPARE)/$(1)/synth.sha
	@echo "synthesis: $(1), release 1.4"
	rm -rf $(SPARE)/$(1)/stages
	SYN_TOP=$(1) SYN_OUT=$(SPARE)/$(1) SYN_FILES="$(SPARE_RTL_$(1))" SYN_SDC=$(SPARE_SDC_$(1)) \
	SYN_LIBS="$(SLOW_CELL_LIBS) $(SRAM_LIBS)" SYN_DONT_USE="$(SYN_DONT_USE) $(SYN_DONT_USE_$(1))" \
	SYN_BLACKBOX="$(SYN_BLACKBOX_$(1))" SYN_RESETS="$(SYN_RESETS)" SYN_LEAK_PRICE=$(SPARE_SYN_LEAK_PRICE) \
	SYN_EFFORT=$(SPARE_SYN_EFFORT) SYN_THREADS=$(THREADS) $$(call SYNTHESIZE,$(SPARE)/$(1)) \
	  > $(SPARE)/$(1)/synth.log 2>&1 || { tail -30 $(SPARE)/$(1)/synth.log; exit 1; }
	python3 scripts/cell_counts.py $$@ | tee $(SPARE)/$(1)/synth_counts.txt

spare-synth-$(1): $(SPARE)/$(1)/1_synth.v

$(SPARE)/$(1)/floorplan.sha: $(SPARE)/$(1)/1_synth.v $(SPARE_AFTER_$(1))
$(SPARE)/$(1)/place.sha: $(SPARE)/$(1)/floorplan.done $(SPARE_AFTER_$(1))
$(SPARE)/$(1)/cts.sha: $(SPARE)/$(1)/place.done $(SPARE_AFTER_$(1))
$(SPARE)/$(1)/route.sha: $(SPARE)/$(1)/cts.done $(SPARE_AFTER_$(1))
$(SPARE)/$(1)/eco.sha: $(SPARE)/$(1)/route.done $(SPARE_AFTER_$(1))
$(SPARE)/$(1)/finish.sha: $(SPARE)/$(1)/eco.done $(SPARE_AFTER_$(1))

$(foreach stage,$(GRADE_STAGES),$(call spare_stage_rules,$(1),$(stage)))

$(SPARE)/$(1)/placed.v: $(SPARE)/$(1)/place.done
	PLACED_DB=$$$$(python3 scripts/placed_files.py $$< odb) NETLIST_OUT=$$@ \
	  $(LAYOUT) scripts/write_netlist.tcl > $(SPARE)/$(1)/placed_netlist.log 2>&1 \
	  || { tail -20 $(SPARE)/$(1)/placed_netlist.log; exit 1; }

spare-equivalence-$(1): $(SPARE)/$(1)/placed.v
	EQ_FILES="$(SPARE_RTL_$(1))" EQ_LIBS="$(SLOW_CELL_LIBS) $(SRAM_LIBS)" EQ_BLACKBOX="$(SYN_BLACKBOX_$(1))" \
	EQ_STAGES=$(SPARE)/$(1)/stages $(EQUIVALENCE) $(1) $$< $(SPARE)/$(1)/equivalence

endef

# Release 1.3's stages and settings. The list of a group's cells turns on the
# spare hooks of the place stage, which no earlier release sets.
SPARE_CELLS := flow/spare_cells.txt
SPARE_SETTINGS_sdn_plane := $(GRADE_SETTINGS_sdn_plane) SPARE_CELLS=$(SPARE_CELLS)
SPARE_SETTINGS_sdn_top := $(GRADE_SETTINGS_sdn_top) SPARE_CELLS=$(SPARE_CELLS)

# One layout stage of a level of release 1.4: $(1) is the level, $(2) the stage
define spare_stage_rules

$(SPARE)/$(1)/$(2).sha: $(call grade_stage_scripts,$(1),$(2)) $(FLOW_SHARED) $(SPARE_CELLS) $(SPARE_SDC_$(1)) \
  $(if $(filter finish,$(2)),$(wildcard flow/$(PREFIX_$(1))_merge.py)) FORCE
	$$(call stamp,$(THREADS) $(GRADE_ECO_SETUP_$(1)) $(GRADE_ECO_HOLD_$(1)) $(SPARE_SETTINGS_$(1)))

$(SPARE)/$(1)/$(2).done: $(SPARE)/$(1)/$(2).sha
	@touch $(SPARE)/$(1)/.$(2).start
	@rm -f $(SPARE)/$(1)/$(2).log
	for script in $(call grade_stage_scripts,$(1),$(2)); do \
	  echo "spare layout: $(1) $$$$script"; \
	  DESIGN=$(1) RESULTS_DIR=$(SPARE)/$(1) NETLIST=$(SPARE)/$(1)/1_synth.v SDC=$(SPARE_SDC_$(1)) \
	    ECO_FROM=$(GRADE_ROUTED_$(1)) FINISH_FROM=5_4_eco ECO_SETUP_MARGIN=$(GRADE_ECO_SETUP_$(1)) \
	    ECO_HOLD_FLOOR=$(GRADE_ECO_HOLD_$(1)) $(SPARE_SETTINGS_$(1)) $(SPARE_ENV_$(1)) $(LAYOUT) $$$$script \
	    >> $(SPARE)/$(1)/$(2).log 2>&1 || { tail -40 $(SPARE)/$(1)/$(2).log; exit 1; }; \
	done
	$$(call record_outputs,$(2))

spare-$(2)-$(1): $(SPARE)/$(1)/$(2).done

endef

$(foreach level,$(LEVELS),$(eval $(call spare_level_rules,$(level))))

.PHONY: spare $(foreach level,$(LEVELS),spare-synth-$(level) $(GRADE_STAGES:%=spare-%-$(level)) spare-equivalence-$(level))
spare: spare-finish-sdn_plane spare-finish-sdn_top

# Sign-off of release 1.4's levels, the partition first
.PHONY: signoff-sdn_plane-$(SPARE_NAME) signoff-sdn_top-$(SPARE_NAME)
signoff-sdn_plane-$(SPARE_NAME): $(SPARE)/sdn_plane/finish.done $(SPARE_SRC)/sources.done
	signoff run signoff/sdn_plane-$(SPARE_NAME).toml $(SIGNOFF_FLAGS)

signoff-sdn_top-$(SPARE_NAME): $(SPARE)/sdn_top/finish.done $(SPARE_SRC)/sources.done
	signoff run signoff/sdn_top-$(SPARE_NAME).toml $(SIGNOFF_FLAGS)

# Release 1.4's bench, mutants and coverage, both levels side by side
.PHONY: bench-spare
bench-spare: $(SPARE_SRC)/sources.done
	@mkdir -p $(SPARE)
	signoff run signoff/sdn_plane-$(SPARE_NAME).toml --only lock,design,bench,mutants,coverage \
	  --out $(SPARE)/bench/sdn_plane > $(SPARE)/bench-sdn_plane.log 2>&1 & \
	plane=$$!; \
	signoff run signoff/sdn_top-$(SPARE_NAME).toml --only lock,design,bench,mutants,coverage \
	  --out $(SPARE)/bench/sdn_top > $(SPARE)/bench-sdn_top.log 2>&1; \
	top=$$?; wait $$plane; plane=$$?; \
	tail -n 3 $(SPARE)/bench-sdn_plane.log $(SPARE)/bench-sdn_top.log; \
	test $$plane -eq 0 && test $$top -eq 0

# Sign-off checks of release 1.4 before routing
.PHONY: early-sdn_plane-$(SPARE_NAME) early-sdn_top-$(SPARE_NAME)
early-sdn_plane-$(SPARE_NAME): $(SPARE)/sdn_plane/place.done $(SPARE_SRC)/sources.done
	signoff run signoff/sdn_plane-$(SPARE_NAME).toml --early $$(python3 scripts/placed_files.py $< def) \
	  --out $(SPARE)/early/sdn_plane

early-sdn_top-$(SPARE_NAME): $(SPARE)/sdn_top/1_synth.v $(SPARE_SRC)/sources.done
	signoff run signoff/sdn_top-$(SPARE_NAME).toml --early $< --out $(SPARE)/early/sdn_top

# Class report of release 1.3 on release 1.4's levels, at placement for the
# trial (SPARE_CLASS_STAGE=placed) or on the final levels
SPARE_CLASS_STAGE ?= final
.PHONY: spare-classes
spare-classes:
	$(call class_report,$(SPARE),-$(GRADE_NAME),-$(SPARE_NAME),$(SPARE_CLASS_STAGE),$(SPARE_ENV_sdn_top))

# Pictures of each final level with its spare groups marked
SPARE_PICTURES := doc/sdn_plane_spares.png doc/sdn_top_spares.png
SPARE_PICTURE_RESOLUTION_sdn_plane := $(PICTURE_RESOLUTION_sdn_plane)
SPARE_PICTURE_RESOLUTION_sdn_top := $(PICTURE_RESOLUTION_sdn_top)
SPARE_LABEL_SIZE := 9
.PHONY: spare-pictures
spare-pictures: $(SPARE_PICTURES)

doc/sdn_%_spares.png: $(SPARE)/sdn_%/finish.done scripts/spare_picture.tcl $(SPARE_CELLS)
	DESIGN=sdn_$* DEF=$(SPARE)/sdn_$*/6_final.def IMAGE=$@ IMAGE_RESOLUTION=$(SPARE_PICTURE_RESOLUTION_sdn_$*) \
	  SPARE_CELLS=$(SPARE_CELLS) LABEL_SIZE=$(SPARE_LABEL_SIZE) PLANE_LEF=$(SPARE_PLANE)/sdn_plane.lef QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/spare_picture.tcl > $(SPARE)/picture_sdn_$*.log 2>&1 \
	  || { tail -20 $(SPARE)/picture_sdn_$*.log; exit 1; }
	test -s $@

# The placed partition of release 1.4: constraints, endpoints and loops
.PHONY: spare-check-placed
spare-check-placed: $(SPARE)/sdn_plane/place.done
	PLACED_DB=$$(python3 scripts/placed_files.py $< odb) SDC=$(SPARE_SDC_sdn_plane) \
	LIBS="$(SLOW_CELL_LIBS) $(SRAM_LIBS)" $(LAYOUT) scripts/check_placed.tcl
