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
$(SPARE_SRC)/sources.sha: $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(SPARE_PATCHES) FORCE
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

$(SPARE)/$(1)/synth.sha: $(SPARE_SRC)/sources.done designs/$(1)-$(SPARE_NAME).json $(SPARE_SDC_$(1)) \
  tools/synth.tcl tools/tools.mk FORCE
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

endef

$(foreach level,$(LEVELS),$(eval $(call spare_level_rules,$(level))))
