# Release 1.1: the gain floor, as an ECO on release 1.0's routed levels

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# sources of the ECO'd design, as the ECO design files list them
ECO_RTL_sdn_plane := $(call design_files,sdn_plane-eco)
ECO_RTL_sdn_top := $(call design_files,sdn_top-eco)

# Copy the frozen RTL and bench, and apply the patches to the copy.
$(ECO_SRC)/sources.sha: $(wildcard rtl/*.sv) tb/sdn_tb.sv $(ECO_PATCHES) FORCE
	$(call stamp,)

$(ECO_SRC)/sources.done: $(ECO_SRC)/sources.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch; \
	done
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/sources.done

# Synthesis of the ECO'd RTL, with release 1.0's settings: $(1) is the level.
define eco_synth_rules

$(ECO)/$(1)/synth.sha: $(ECO_SRC)/sources.done designs/$(1)-eco.json constraints/$(1).func.sdc tools/synth.tcl tools/tools.mk FORCE
	$$(call stamp,$(ECO_RTL_$(1)) $(SLOW_CELL_LIBS) $(SRAM_LIBS) $(SYN_DONT_USE) $(SYN_DONT_USE_$(1)) $(SYN_BLACKBOX_$(1)) $(SYN_RESETS) $(SYN_LEAK_PRICE))

$(ECO)/$(1)/1_synth.v: $(ECO)/$(1)/synth.sha
	@echo "synthesis: $(1), release 1.1"
	rm -rf $(ECO)/$(1)/stages
	SYN_TOP=$(1) SYN_OUT=$(ECO)/$(1) SYN_FILES="$(ECO_RTL_$(1))" SYN_SDC=constraints/$(1).func.sdc \
	SYN_LIBS="$(SLOW_CELL_LIBS) $(SRAM_LIBS)" SYN_DONT_USE="$(SYN_DONT_USE) $(SYN_DONT_USE_$(1))" \
	SYN_BLACKBOX="$(SYN_BLACKBOX_$(1))" SYN_RESETS="$(SYN_RESETS)" SYN_LEAK_PRICE=$(SYN_LEAK_PRICE) \
	SYN_THREADS=$(THREADS) $$(call SYNTHESIZE,$(ECO)/$(1)) > $(ECO)/$(1)/synth.log 2>&1 \
	  || { tail -30 $(ECO)/$(1)/synth.log; exit 1; }
	python3 scripts/cell_counts.py $$@ | tee $(ECO)/$(1)/synth_counts.txt

eco-synth-$(1): $(ECO)/$(1)/1_synth.v

endef

$(foreach level,$(LEVELS),$(eval $(call eco_synth_rules,$(level))))
