# Release 1.5: the load-mode fix and revision 2 in metal and via layers only

METAL := $(BUILD)/metal
METAL_SRC := $(METAL)/src
METAL_NAME := metal

# Release 1.4's patches, then the fix and the bench's new expectations
METAL_PATCHES := $(SPARE_PATCHES) eco/metal.patch $(wildcard eco/metal_bench.patch)

# sources of release 1.5, as its design files list them
METAL_RTL_sdn_plane := $(call design_files,sdn_plane-$(METAL_NAME))
METAL_RTL_sdn_top := $(call design_files,sdn_top-$(METAL_NAME))

# Copy the frozen RTL and the bench, and apply the patches to the copy
$(METAL_SRC)/sources.sha: $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/models/*.sv) $(METAL_PATCHES) FORCE
	$(call stamp,)

$(METAL_SRC)/sources.done: $(METAL_SRC)/sources.sha
	rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/tb
	mkdir -p $(METAL_SRC)
	cp -r rtl tb $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do \
	  echo "metal: applying $$patch"; \
	  patch -s -p1 -d $(METAL_SRC) --no-backup-if-mismatch < $$patch; \
	done
	touch $@

.PHONY: metal-sources
metal-sources: $(METAL_SRC)/sources.done

$(sort $(filter $(METAL_SRC)/%,$(METAL_RTL_sdn_plane) $(METAL_RTL_sdn_top))): $(METAL_SRC)/sources.done ;

# Synthesis of the patched RTL with release 1.4's settings. Its netlist is
# what equivalence proves the ECO's netlist against; no layout reads it.
define metal_synth_rules

$(METAL)/$(1)/synth.sha: $(METAL_SRC)/sources.done $(METAL_RTL_$(1)) designs/$(1)-$(METAL_NAME).json \
  $(SPARE_SDC_$(1)) tools/synth.tcl tools/tools.mk FORCE
	$$(call stamp,$(METAL_RTL_$(1)) $(SLOW_CELL_LIBS) $(SRAM_LIBS) $(SYN_DONT_USE) $(SYN_DONT_USE_$(1)) \
	  $(SYN_BLACKBOX_$(1)) $(SYN_RESETS) $(SPARE_SYN_LEAK_PRICE) $(SPARE_SYN_EFFORT))

$(METAL)/$(1)/1_synth.v: $(METAL)/$(1)/synth.sha
	@echo "synthesis: $(1), release 1.5"
	rm -rf $(METAL)/$(1)/stages
	SYN_TOP=$(1) SYN_OUT=$(METAL)/$(1) SYN_FILES="$(METAL_RTL_$(1))" SYN_SDC=$(SPARE_SDC_$(1)) \
	SYN_LIBS="$(SLOW_CELL_LIBS) $(SRAM_LIBS)" SYN_DONT_USE="$(SYN_DONT_USE) $(SYN_DONT_USE_$(1))" \
	SYN_BLACKBOX="$(SYN_BLACKBOX_$(1))" SYN_RESETS="$(SYN_RESETS)" SYN_LEAK_PRICE=$(SPARE_SYN_LEAK_PRICE) \
	SYN_EFFORT=$(SPARE_SYN_EFFORT) SYN_THREADS=$(THREADS) $$(call SYNTHESIZE,$(METAL)/$(1)) \
	  > $(METAL)/$(1)/synth.log 2>&1 || { tail -30 $(METAL)/$(1)/synth.log; exit 1; }
	python3 scripts/cell_counts.py $$@ | tee $(METAL)/$(1)/synth_counts.txt

metal-synth-$(1): $(METAL)/$(1)/1_synth.v

endef

$(foreach level,$(LEVELS),$(eval $(call metal_synth_rules,$(level))))

.PHONY: $(foreach level,$(LEVELS),metal-synth-$(level))

# Release 1.5's bench, mutants and coverage, both levels side by side
.PHONY: bench-metal
bench-metal: $(METAL_SRC)/sources.done
	@mkdir -p $(METAL)
	signoff run signoff/sdn_plane-$(METAL_NAME).toml --only lock,design,bench,mutants,coverage \
	  --out $(METAL)/bench/sdn_plane > $(METAL)/bench-sdn_plane.log 2>&1 & \
	plane=$$!; \
	signoff run signoff/sdn_top-$(METAL_NAME).toml --only lock,design,bench,mutants,coverage \
	  --out $(METAL)/bench/sdn_top > $(METAL)/bench-sdn_top.log 2>&1; \
	top=$$?; wait $$plane; plane=$$?; \
	tail -n 3 $(METAL)/bench-sdn_plane.log $(METAL)/bench-sdn_top.log; \
	test $$plane -eq 0 && test $$top -eq 0

# The metal-only change of each level on release 1.4's final layout: the
# branches routed on a scratch copy, joined to release 1.4's DEF, read back,
# checked, timed and streamed. The partition then gets its views, which the
# top's change reads.
METAL_LAYERS := M2 M3
METAL_SCRIPTS := eco/metal_route.tcl eco/metal_edits.tcl eco/metal_splice.py eco/metal_finish.tcl \
  tools/eco_hooks.tcl flow/plane_views.tcl
METAL_PLANE := $(METAL)/sdn_plane
METAL_ENV_sdn_plane :=
METAL_ENV_sdn_top := PLANE_LEF=$(METAL_PLANE)/sdn_plane.lef PLANE_LIB_SLOW=$(METAL_PLANE)/sdn_plane_slow.lib \
  PLANE_LIB_FAST=$(METAL_PLANE)/sdn_plane_fast.lib PLANE_LIB_TYPICAL=$(METAL_PLANE)/sdn_plane_typical.lib \
  PLANE_GDS=$(METAL_PLANE)/6_final.gds
METAL_AFTER_sdn_plane :=
METAL_AFTER_sdn_top := $(METAL_PLANE)/finish.done

define metal_level_rules

$(METAL)/$(1)/finish.sha: $(SPARE)/$(1)/finish.done $(METAL_AFTER_$(1)) $(METAL_SCRIPTS) $(FLOW_SHARED) \
  flow/$(PREFIX_$(1))_merge.py $(SPARE_SDC_$(1)) FORCE
	$$(call stamp,$(THREADS) $(METAL_LAYERS))

$(METAL)/$(1)/finish.done: $(METAL)/$(1)/finish.sha
	@touch $(METAL)/$(1)/.finish.start
	@rm -f $(METAL)/$(1)/finish.log
	@echo "metal-only change: $(1)"
	export DESIGN=$(1) RESULTS_DIR=$(METAL)/$(1) SDC=$(SPARE_SDC_$(1)) METAL_FROM=$(SPARE)/$(1)/6_final.odb \
	  METAL_LAYERS="$(METAL_LAYERS)" $(METAL_ENV_$(1)); \
	{ $(LAYOUT) eco/metal_route.tcl \
	  && python3 eco/metal_splice.py --old $(SPARE)/$(1)/6_final.def --scratch $(METAL)/$(1)/metal_scratch.def \
	    --moves $(METAL)/$(1)/metal_moves.txt --branches $(METAL)/$(1)/metal_branches.txt \
	    --out $(METAL)/$(1)/metal_spliced.def \
	  && $(LAYOUT) eco/metal_finish.tcl \
	  && if [ $(1) = sdn_plane ]; then $(LAYOUT) flow/plane_views.tcl; fi; } \
	  >> $(METAL)/$(1)/finish.log 2>&1 || { tail -40 $(METAL)/$(1)/finish.log; exit 1; }
	grep -h "^metal\|worst slack\|tns" $(METAL)/$(1)/finish.log
	$$(call record_outputs,finish)

metal-finish-$(1): $(METAL)/$(1)/finish.done

endef

$(foreach level,$(LEVELS),$(eval $(call metal_level_rules,$(level))))

.PHONY: metal $(foreach level,$(LEVELS),metal-finish-$(level))
metal: metal-finish-sdn_plane metal-finish-sdn_top

# Sign-off of release 1.5's levels, the partition first
.PHONY: signoff-sdn_plane-$(METAL_NAME) signoff-sdn_top-$(METAL_NAME)
signoff-sdn_plane-$(METAL_NAME): $(METAL)/sdn_plane/finish.done $(METAL)/sdn_plane/1_synth.v $(METAL_SRC)/sources.done
	signoff run signoff/sdn_plane-$(METAL_NAME).toml $(SIGNOFF_FLAGS)

signoff-sdn_top-$(METAL_NAME): $(METAL)/sdn_top/finish.done $(METAL)/sdn_top/1_synth.v $(METAL_SRC)/sources.done
	signoff run signoff/sdn_top-$(METAL_NAME).toml $(SIGNOFF_FLAGS)

# Pictures of each level around its changed nets, which are highlighted with
# the spare cells that they use
METAL_PICTURES := doc/sdn_plane_metal.png doc/sdn_top_metal.png
.PHONY: metal-pictures
metal-pictures: $(METAL_PICTURES)

doc/sdn_%_metal.png: $(METAL)/sdn_%/finish.done scripts/metal_picture.tcl
	DESIGN=sdn_$* DEF=$(METAL)/sdn_$*/6_final.def CHANGED=$(METAL)/sdn_$*/metal_branches.txt MARGIN=4 \
	  IMAGE=$@ IMAGE_RESOLUTION=0.02 PLANE_LEF=$(METAL_PLANE)/sdn_plane.lef QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/metal_picture.tcl > $(METAL)/picture_sdn_$*.log 2>&1 \
	  || { tail -20 $(METAL)/picture_sdn_$*.log; exit 1; }
	test -s $@
