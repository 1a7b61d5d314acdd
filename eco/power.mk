# Release 1.2: SRAM clock gates, as an ECO on release 1.1's routed levels

POWER := $(BUILD)/power

include tests/power/power.mk

POWER_SRC := $(POWER)/src
POWER_PATCHES := $(ECO_PATCHES) eco/sram_clock_gates.patch

# sources of the 1.2 design, as its design files list them
POWER_RTL_sdn_plane := $(call design_files,sdn_plane-power)
POWER_RTL_sdn_top := $(call design_files,sdn_top-power)

# Copy the frozen RTL and bench, and apply release 1.1's patches, then 1.2's
$(POWER_SRC)/sources.sha: $(wildcard rtl/*.sv) tb/sdn_tb.sv $(POWER_PATCHES) FORCE
	$(call stamp,)

$(POWER_SRC)/sources.done: $(POWER_SRC)/sources.sha
	rm -rf $(POWER_SRC)/rtl $(POWER_SRC)/tb
	mkdir -p $(POWER_SRC)
	cp -r rtl tb $(POWER_SRC)/
	for patch in $(POWER_PATCHES); do \
	  echo "power: applying $$patch"; \
	  patch -s -p1 -d $(POWER_SRC) --no-backup-if-mismatch < $$patch; \
	done
	touch $@

.PHONY: power-sources
power-sources: $(POWER_SRC)/sources.done

# Partition: gates in, placed and tapped, routed, then finished with release
# 1.0's own finish and view scripts
POWER_STAGES_sdn_plane := netlist place route recover finish
POWER_PARTS_netlist_sdn_plane := eco/power_netlist.tcl
POWER_PARTS_place_sdn_plane := eco/power_place.tcl
POWER_PARTS_route_sdn_plane := eco/power_route.tcl
POWER_PARTS_recover_sdn_plane := eco/power_recover.tcl
POWER_PARTS_finish_sdn_plane := flow/plane_finish.tcl flow/plane_views.tcl
POWER_MORE_sdn_plane := eco/power_gates.tcl eco/power_gates.txt flow/plane_merge.py

# Top: no cell changes, finished again with the 1.2 partition
POWER_STAGES_sdn_top := take finish
POWER_PARTS_take_sdn_top := eco/power_take.tcl
POWER_PARTS_finish_sdn_top := flow/top_finish.tcl
POWER_MORE_sdn_top := flow/top_merge.py

POWER_PLANE := $(POWER)/sdn_plane
POWER_ENV_sdn_plane :=
POWER_ENV_sdn_top := PLANE_LEF=$(POWER_PLANE)/sdn_plane.lef PLANE_LIB_SLOW=$(POWER_PLANE)/sdn_plane_slow.lib \
  PLANE_LIB_FAST=$(POWER_PLANE)/sdn_plane_fast.lib PLANE_LIB_TYPICAL=$(POWER_PLANE)/sdn_plane_typical.lib \
  PLANE_GDS=$(POWER_PLANE)/6_final.gds
POWER_AFTER_sdn_top := $(POWER_PLANE)/finish.done

# Run the router's power recovery as its own stage (1) or pass the routed
# partition through unchanged (0)
POWER_RECOVER ?= 0

# One stage of a level's ECO: $(1) level, $(2) stage, $(3) the stage before
define power_stage_rules

$(POWER)/$(1)/$(2).sha: $(POWER_PARTS_$(2)_$(1)) $(POWER_MORE_$(1)) $(FLOW_SHARED) tools/eco_hooks.tcl \
  constraints/$(1).func.sdc $(POWER_AFTER_$(1)) FORCE
	$$(call stamp,$(THREADS) $(POWER_RECOVER))

$(POWER)/$(1)/$(2).done: $(POWER)/$(1)/$(2).sha $(if $(3),$(POWER)/$(1)/$(3).done,$(ECO)/$(1)/finish.done) \
  $(POWER_AFTER_$(1))
	@touch $(POWER)/$(1)/.$(2).start
	@rm -f $(POWER)/$(1)/$(2).log
	for script in $(POWER_PARTS_$(2)_$(1)); do \
	  echo "power layout: $(1) $$$$script"; \
	  DESIGN=$(1) RESULTS_DIR=$(POWER)/$(1) SDC=constraints/$(1).func.sdc ECO_START=$(ECO)/$(1) \
	  POWER_RECOVER=$(POWER_RECOVER) $(POWER_ENV_$(1)) $(LAYOUT) $$$$script >> $(POWER)/$(1)/$(2).log 2>&1 \
	    || { tail -40 $(POWER)/$(1)/$(2).log; exit 1; }; \
	done
	$$(call record_outputs,$(2))

power-$(2)-$(1): $(POWER)/$(1)/$(2).done

endef

$(eval $(call power_stage_rules,sdn_plane,netlist,))
$(eval $(call power_stage_rules,sdn_plane,place,netlist))
$(eval $(call power_stage_rules,sdn_plane,route,place))
$(eval $(call power_stage_rules,sdn_plane,recover,route))
$(eval $(call power_stage_rules,sdn_plane,finish,recover))
$(eval $(call power_stage_rules,sdn_top,take,))
$(eval $(call power_stage_rules,sdn_top,finish,take))

.PHONY: power $(foreach level,$(LEVELS),$(POWER_STAGES_$(level):%=power-%-$(level)))
power: power-finish-sdn_plane power-finish-sdn_top

# Clock arrival at the seven SRAM clock pins, release 1.1 against 1.2, at both corners
.PHONY: power-arrivals power-arrivals-broken
power-arrivals: $(ECO)/sdn_plane/finish.done $(POWER)/sdn_plane/finish.done
	@rm -f $(POWER)/arrivals.txt
	for release in 1.1 1.2; do \
	  dir=$(ECO)/sdn_plane; test $$release = 1.1 || dir=$(POWER)/sdn_plane; \
	  for corner in slow fast; do \
	    DESIGN=sdn_plane RESULTS_DIR=$(POWER)/arrivals SDC=constraints/sdn_plane.func.sdc FLOW_CORNERS=$$corner \
	    ARRIVAL_DB=$$dir/6_final.odb ARRIVAL_SPEF=$$dir/6_final.spef ARRIVAL_TAG="$$release $$corner" \
	    $(LAYOUT) eco/power_arrivals.tcl > $(POWER)/arrivals_$${release}_$$corner.log 2>&1 \
	      || { tail -20 $(POWER)/arrivals_$${release}_$$corner.log; exit 1; }; \
	    grep '^arrival \|^register ' $(POWER)/arrivals_$${release}_$$corner.log >> $(POWER)/arrivals.txt; \
	  done; \
	done
	python3 eco/power_arrivals.py $(POWER)/arrivals.txt | tee $(POWER)/arrivals_table.txt

# Move one SRAM's 1.2 arrival 6 ps later in a copy, and expect that SRAM to
# be marked over the limit
power-arrivals-broken: $(ECO)/sdn_plane/finish.done $(POWER)/sdn_plane/finish.done
	@test -s $(POWER)/arrivals.txt || { echo "power-arrivals-broken: run make power-arrivals first"; exit 1; }
	@mkdir -p $(BUILD)/broken/power
	awk '$$1 == "arrival" && $$2 == "1.2" && $$3 == "slow" && $$4 == "u_ola.g_bank[0].u_sram.u_macro" { $$5 += 6 } { print }' \
	  $(POWER)/arrivals.txt > $(BUILD)/broken/power/arrivals.txt
	if python3 eco/power_arrivals.py $(BUILD)/broken/power/arrivals.txt > $(BUILD)/broken/power/arrivals_table.txt; then \
	  echo "power-arrivals-broken: the check passed a late SRAM clock"; exit 1; fi
	grep -q '^u_ola.g_bank\[0\].u_sram.u_macro  *slow .* over$$' $(BUILD)/broken/power/arrivals_table.txt \
	  || { echo "power-arrivals-broken: the late SRAM clock was not marked"; exit 1; }
	@echo "power-arrivals-broken: the check marked the late SRAM clock, as it must"

# Worst setup and hold into and out of each SRAM, release 1.1 against 1.2, on
# the router's extraction
.PHONY: power-sram-paths
power-sram-paths: $(ECO)/sdn_plane/finish.done $(POWER)/sdn_plane/finish.done
	@rm -f $(POWER)/sram_paths.txt
	for release in 1.1 1.2; do \
	  dir=$(ECO)/sdn_plane; test $$release = 1.1 || dir=$(POWER)/sdn_plane; \
	  for corner in slow fast; do \
	    DESIGN=sdn_plane RESULTS_DIR=$(POWER)/arrivals SDC=constraints/sdn_plane.func.sdc FLOW_CORNERS=$$corner \
	    ARRIVAL_DB=$$dir/6_final.odb ARRIVAL_SPEF=$$dir/6_final.spef ARRIVAL_TAG="$$release $$corner" \
	    $(LAYOUT) eco/power_sram_paths.tcl > $(POWER)/sram_paths_$${release}_$$corner.log 2>&1 \
	      || { tail -20 $(POWER)/sram_paths_$${release}_$$corner.log; exit 1; }; \
	    grep '^paths ' $(POWER)/sram_paths_$${release}_$$corner.log >> $(POWER)/sram_paths.txt; \
	  done; \
	done
	cat $(POWER)/sram_paths.txt

# Release 1.1's routed levels, as make rebuilds them, against the content
# recorded from the rebuild that release 1.2 started from
RELEASE_1_1_FILES := sdn_plane/6_final.def sdn_plane/6_final.gds sdn_top/6_final.def sdn_top/6_final.gds

.PHONY: release-1.1-record release-1.1-check release-1.1-check-broken
release-1.1-record: $(ECO)/sdn_plane/finish.done $(ECO)/sdn_top/finish.done
	cd $(ECO) && sha256sum $(RELEASE_1_1_FILES) > $(CURDIR)/eco/release-1.1.sha256

release-1.1-check: $(ECO)/sdn_plane/finish.done $(ECO)/sdn_top/finish.done
	cd $(ECO) && sha256sum -c $(CURDIR)/eco/release-1.1.sha256
	@echo "release-1.1-check: the rebuilt levels are release 1.1's"

# Change one byte of a copy of the partition's DEF, and expect the check to fail
release-1.1-check-broken: $(ECO)/sdn_plane/finish.done $(ECO)/sdn_top/finish.done
	rm -rf $(BUILD)/broken/release-1.1
	mkdir -p $(BUILD)/broken/release-1.1/sdn_plane $(BUILD)/broken/release-1.1/sdn_top
	for file in $(RELEASE_1_1_FILES); do cp $(ECO)/$$file $(BUILD)/broken/release-1.1/$$file; done
	sed -i '0,/^DIEAREA/s/^DIEAREA ( 0 0 )/DIEAREA ( 0 1 )/' $(BUILD)/broken/release-1.1/sdn_plane/6_final.def
	if cd $(BUILD)/broken/release-1.1 && sha256sum -c $(CURDIR)/eco/release-1.1.sha256; then \
	  echo "release-1.1-check-broken: the check passed a changed DEF"; exit 1; fi
	@echo "release-1.1-check-broken: the check failed on the changed DEF, as it must"

# Release 1.2's routed levels, as make rebuilds them, against the content
# recorded from closure run final-4's build
RELEASE_1_2_FILES := sdn_plane/6_final.def sdn_plane/6_final.gds sdn_top/6_final.def sdn_top/6_final.gds

.PHONY: release-1.2-check release-1.2-check-broken
release-1.2-check: $(POWER)/sdn_plane/finish.done $(POWER)/sdn_top/finish.done
	cd $(POWER) && sha256sum -c $(CURDIR)/eco/release-1.2.sha256
	@echo "release-1.2-check: the rebuilt levels are release 1.2's"

# Change one byte of a copy of the partition's DEF, and expect the check to fail
release-1.2-check-broken: $(POWER)/sdn_plane/finish.done $(POWER)/sdn_top/finish.done
	rm -rf $(BUILD)/broken/release-1.2
	mkdir -p $(BUILD)/broken/release-1.2/sdn_plane $(BUILD)/broken/release-1.2/sdn_top
	for file in $(RELEASE_1_2_FILES); do cp $(POWER)/$$file $(BUILD)/broken/release-1.2/$$file; done
	sed -i '0,/^DIEAREA/s/^DIEAREA ( 0 0 )/DIEAREA ( 0 1 )/' $(BUILD)/broken/release-1.2/sdn_plane/6_final.def
	if cd $(BUILD)/broken/release-1.2 && sha256sum -c $(CURDIR)/eco/release-1.2.sha256; then \
	  echo "release-1.2-check-broken: the check passed a changed DEF"; exit 1; fi
	@echo "release-1.2-check-broken: the check failed on the changed DEF, as it must"

# Sign-off of the 1.2 levels
.PHONY: signoff-sdn_plane-power signoff-sdn_top-power
signoff-sdn_plane-power: $(POWER)/sdn_plane/finish.done $(POWER_SRC)/sources.done
	signoff run signoff/sdn_plane-power.toml $(SIGNOFF_FLAGS)

signoff-sdn_top-power: $(POWER)/sdn_top/finish.done $(POWER_SRC)/sources.done
	signoff run signoff/sdn_top-power.toml $(SIGNOFF_FLAGS)

# The 1.2 design's bench, mutants and coverage, both levels side by side
.PHONY: bench-power
bench-power: $(POWER_SRC)/sources.done
	signoff run signoff/sdn_plane-power.toml --only lock,design,bench,mutants,coverage --out $(POWER)/bench/sdn_plane \
	  > $(POWER)/bench-sdn_plane.log 2>&1 & \
	plane=$$!; \
	signoff run signoff/sdn_top-power.toml --only lock,design,bench,mutants,coverage --out $(POWER)/bench/sdn_top \
	  > $(POWER)/bench-sdn_top.log 2>&1; \
	top=$$?; wait $$plane; plane=$$?; \
	tail -n 3 $(POWER)/bench-sdn_plane.log $(POWER)/bench-sdn_top.log; \
	test $$plane -eq 0 && test $$top -eq 0

# Own checks of the 1.2 design: release 1.1's rules, pointed at the 1.2 levels
# and sources. The scan chains are release 1.1's, since no flop changes.
POWER_OWN_STEPS := $(ECO_SIGNOFF_OWN_STEPS:eco-%=power-%)
POWER_OWN_SETTINGS := ECO_PLANE_DIR=$(POWER)/sdn_plane ECO_TOP_DIR=$(POWER)/sdn_top \
  ECO_PLANE_DONE=power-finish-sdn_plane ECO_TOP_DONE=power-finish-sdn_top ECO_OWN=$(POWER)/own \
  ECO_OWN_SRC=$(POWER_SRC) ECO_OWN_RTL="$(POWER_RTL_sdn_top)" ECO_PLANE_CHAINS=$(ECO)/sdn_plane/chains.txt

.PHONY: power-own-checks $(POWER_OWN_STEPS)
power-own-checks:
	scripts/run_steps.sh $(POWER)/own/steps $(POWER_OWN_STEPS)

$(POWER_OWN_STEPS): power-%: $(ECO)/sdn_plane/finish.done
	$(MAKE) --no-print-directory $(POWER_OWN_SETTINGS) eco-$*
