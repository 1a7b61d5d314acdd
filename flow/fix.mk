# Release 1.6: station 0's crossing mended after a ring reset, on release 1.5

FIX := $(BUILD)/fix
FIX_SRC := $(FIX)/src
FIX_NAME := fix

# Release 1.5's patches, then the mend and the bench's new cases
FIX_PATCHES := $(METAL_PATCHES) eco/fix.patch $(wildcard eco/fix_bench.patch)

# sources of release 1.6, as its design files list them
FIX_RTL_sdn_plane := $(call design_files,sdn_plane-$(FIX_NAME))
FIX_RTL_sdn_top := $(call design_files,sdn_top-$(FIX_NAME))

# Copy the frozen RTL and the bench, and apply the patches to the copy
$(FIX_SRC)/sources.sha: $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/models/*.sv) $(FIX_PATCHES) FORCE
	$(call stamp,)

$(FIX_SRC)/sources.done: $(FIX_SRC)/sources.sha
	rm -rf $(FIX_SRC)/rtl $(FIX_SRC)/tb
	mkdir -p $(FIX_SRC)
	cp -r rtl tb $(FIX_SRC)/
	for patch in $(FIX_PATCHES); do \
	  echo "fix: applying $$patch"; \
	  patch -s -p1 -d $(FIX_SRC) --no-backup-if-mismatch < $$patch; \
	done
	touch $@

.PHONY: fix-sources
fix-sources: $(FIX_SRC)/sources.done

$(sort $(filter $(FIX_SRC)/%,$(FIX_RTL_sdn_plane) $(FIX_RTL_sdn_top))): $(FIX_SRC)/sources.done ;

# Synthesis of the patched top with release 1.4's settings. Its netlist is
# what equivalence proves the ECO's netlist against; no layout reads it.
$(FIX)/sdn_top/synth.sha: $(FIX_SRC)/sources.done $(FIX_RTL_sdn_top) designs/sdn_top-$(FIX_NAME).json \
  $(SPARE_SDC_sdn_top) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(FIX_RTL_sdn_top) $(SLOW_CELL_LIBS) $(SRAM_LIBS) $(SYN_DONT_USE) $(SYN_DONT_USE_sdn_top) \
	  $(SYN_BLACKBOX_sdn_top) $(SYN_RESETS) $(SPARE_SYN_LEAK_PRICE) $(SPARE_SYN_EFFORT))

$(FIX)/sdn_top/1_synth.v: $(FIX)/sdn_top/synth.sha
	@echo "synthesis: sdn_top, release 1.6"
	rm -rf $(FIX)/sdn_top/stages
	SYN_TOP=sdn_top SYN_OUT=$(FIX)/sdn_top SYN_FILES="$(FIX_RTL_sdn_top)" SYN_SDC=$(SPARE_SDC_sdn_top) \
	SYN_LIBS="$(SLOW_CELL_LIBS) $(SRAM_LIBS)" SYN_DONT_USE="$(SYN_DONT_USE) $(SYN_DONT_USE_sdn_top)" \
	SYN_BLACKBOX="$(SYN_BLACKBOX_sdn_top)" SYN_RESETS="$(SYN_RESETS)" SYN_LEAK_PRICE=$(SPARE_SYN_LEAK_PRICE) \
	SYN_EFFORT=$(SPARE_SYN_EFFORT) SYN_THREADS=$(THREADS) $(call SYNTHESIZE,$(FIX)/sdn_top) \
	  > $(FIX)/sdn_top/synth.log 2>&1 || { tail -30 $(FIX)/sdn_top/synth.log; exit 1; }
	python3 scripts/cell_counts.py $@ | tee $(FIX)/sdn_top/synth_counts.txt

.PHONY: fix-synth-sdn_top
fix-synth-sdn_top: $(FIX)/sdn_top/1_synth.v

# The metal-only change of the top on release 1.5's final layout, with
# release 1.5's stage and this release's edits. The partition is release
# 1.5's, views included.
FIX_LAYERS := M2 M3
FIX_SCRIPTS := $(METAL_SCRIPTS) eco/fix_edits.tcl

$(FIX)/sdn_top/finish.sha: $(METAL)/sdn_top/finish.done $(METAL_PLANE)/finish.done $(FIX_SCRIPTS) $(FLOW_SHARED) \
  flow/top_merge.py $(SPARE_SDC_sdn_top) FORCE
	$(call stamp,$(THREADS) $(FIX_LAYERS))

$(FIX)/sdn_top/finish.done: $(FIX)/sdn_top/finish.sha
	@touch $(FIX)/sdn_top/.finish.start
	@rm -f $(FIX)/sdn_top/finish.log
	@echo "metal-only change: sdn_top, release 1.6"
	export DESIGN=sdn_top RESULTS_DIR=$(FIX)/sdn_top SDC=$(SPARE_SDC_sdn_top) METAL_FROM=$(METAL)/sdn_top/6_final.odb \
	  METAL_LAYERS="$(FIX_LAYERS)" METAL_EDITS=eco/fix_edits.tcl $(METAL_ENV_sdn_top); \
	{ $(LAYOUT) eco/metal_route.tcl \
	  && python3 eco/metal_splice.py --old $(METAL)/sdn_top/6_final.def --scratch $(FIX)/sdn_top/metal_scratch.def \
	    --moves $(FIX)/sdn_top/metal_moves.txt --branches $(FIX)/sdn_top/metal_branches.txt \
	    --out $(FIX)/sdn_top/metal_spliced.def \
	  && $(LAYOUT) eco/metal_finish.tcl; } \
	  >> $(FIX)/sdn_top/finish.log 2>&1 || { tail -40 $(FIX)/sdn_top/finish.log; exit 1; }
	grep -h "^metal\|worst slack\|tns" $(FIX)/sdn_top/finish.log
	$(call record_outputs,finish)

.PHONY: fix fix-finish-sdn_top
fix-finish-sdn_top: $(FIX)/sdn_top/finish.done
fix: fix-finish-sdn_top

# Release 1.6's bench, mutants and coverage, both levels side by side
.PHONY: bench-fix
bench-fix: $(FIX_SRC)/sources.done
	@mkdir -p $(FIX)
	signoff run signoff/sdn_plane-$(FIX_NAME).toml --only lock,design,bench,mutants,coverage \
	  --out $(FIX)/bench/sdn_plane > $(FIX)/bench-sdn_plane.log 2>&1 & \
	plane=$$!; \
	signoff run signoff/sdn_top-$(FIX_NAME).toml --only lock,design,bench,mutants,coverage \
	  --out $(FIX)/bench/sdn_top > $(FIX)/bench-sdn_top.log 2>&1; \
	top=$$?; wait $$plane; plane=$$?; \
	tail -n 3 $(FIX)/bench-sdn_plane.log $(FIX)/bench-sdn_top.log; \
	test $$plane -eq 0 && test $$top -eq 0

# Sign-off of release 1.6's levels, the partition first. The partition is
# release 1.5's layout, signed off again with release 1.6's sources and bench.
.PHONY: signoff-sdn_plane-$(FIX_NAME) signoff-sdn_top-$(FIX_NAME)
signoff-sdn_plane-$(FIX_NAME): $(METAL)/sdn_plane/finish.done $(METAL)/sdn_plane/1_synth.v $(FIX_SRC)/sources.done
	signoff run signoff/sdn_plane-$(FIX_NAME).toml $(SIGNOFF_FLAGS)

signoff-sdn_top-$(FIX_NAME): $(FIX)/sdn_top/finish.done $(FIX)/sdn_top/1_synth.v $(FIX_SRC)/sources.done
	signoff run signoff/sdn_top-$(FIX_NAME).toml $(SIGNOFF_FLAGS)

# Release 1.6's partition is release 1.5's. Link it beside the top, so that
# the hand-off reads both levels from one folder.
$(FIX)/sdn_plane/finish.done: $(METAL)/sdn_plane/finish.done
	mkdir -p $(FIX)
	ln -sfn ../metal/sdn_plane $(FIX)/sdn_plane

# Picture of the top around its changed nets, which are highlighted with the
# spare cell that they use
.PHONY: fix-pictures
fix-pictures: doc/sdn_top_fix.png

doc/sdn_top_fix.png: $(FIX)/sdn_top/finish.done scripts/metal_picture.tcl
	DESIGN=sdn_top DEF=$(FIX)/sdn_top/6_final.def CHANGED=$(FIX)/sdn_top/metal_branches.txt MARGIN=4 \
	  IMAGE=$@ IMAGE_RESOLUTION=0.02 PLANE_LEF=$(METAL_PLANE)/sdn_plane.lef QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/metal_picture.tcl > $(FIX)/picture_sdn_top.log 2>&1 \
	  || { tail -20 $(FIX)/picture_sdn_top.log; exit 1; }
	test -s $@
