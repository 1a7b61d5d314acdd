# Orthosie-SDN build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: FORCE
.DEFAULT_GOAL := synth

BUILD := build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
export THREADS FLOW_HOME PLATFORM_DIR

include tools/tools.mk

LEVELS := sdn_plane sdn_top
STAGES := floorplan place cts route finish
PREFIX_sdn_plane := plane
PREFIX_sdn_top := top

# sources, as the design files list them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
RTL_sdn_plane := $(call design_files,sdn_plane)
RTL_sdn_top := $(call design_files,sdn_top)

# slow-corner views: cells of each threshold voltage, LVT and RVT first, then the SRAMs
VTS := LVT RVT SLVT
CELL_GROUPS := SEQ INVBUF SIMPLE AO OA
SLOW_CELL_LIBS := $(foreach vt,$(VTS),$(foreach group,$(CELL_GROUPS),\
  $(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))))
SRAMS := fakeram7_256x34 fakeram_256x64 fakeram7_64x21
SRAM_LIBS := $(SRAMS:%=$(LIB_DIR)/%.lib)

# synthesis settings
# Flops and latches without a scan twin are barred, and so are the asynchronous
# flops outside the top, whose only ones are the reset synchronizers.
SYN_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DHL* DLL*
SYN_DONT_USE_sdn_plane := DFFASRHQN*
SYN_DONT_USE_sdn_top :=
SYN_BLACKBOX_sdn_plane :=
SYN_BLACKBOX_sdn_top := sdn_plane
SYN_RESETS := rst_n ring_rst_n
SYN_LEAK_PRICE := 0.4

# hardened partition views for the top
PLANE_VIEWS := $(BUILD)/sdn_plane
export PLANE_LEF := $(PLANE_VIEWS)/sdn_plane.lef
export PLANE_LIB_SLOW := $(PLANE_VIEWS)/sdn_plane_slow.lib
export PLANE_LIB_FAST := $(PLANE_VIEWS)/sdn_plane_fast.lib
export PLANE_LIB_TYPICAL := $(PLANE_VIEWS)/sdn_plane_typical.lib

# Write a stamp of the inputs' content and touch it only when that changes, so
# that make rebuilds by content and not by date.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi
endef

# Record the content of what a stage wrote, which is what the next stage's stamp reads.
define record_outputs
	find $(@D) -maxdepth 1 -type f -newer $(@D)/.$(1).start \
	  ! -name '*.sha' ! -name '*.done' ! -name '*.log' ! -name '.*' | sort | xargs -r sha256sum > $@
	@test -s $@ || { echo "$(1) wrote nothing"; rm -f $@; exit 1; }
endef

# Each stage runs those of its scripts that exist in turn, each in a session of
# its own, and fails where none does.
STAGE_PARTS_floorplan := floorplan pdn scan
STAGE_PARTS_place := place stitch
STAGE_PARTS_cts := cts
STAGE_PARTS_route := route
STAGE_PARTS_finish := finish views
stage_scripts = $(wildcard $(foreach part,$(STAGE_PARTS_$(2)),flow/$(PREFIX_$(1))_$(part).tcl))
STAGE_SCRIPTS := $(foreach level,$(LEVELS),$(foreach stage,$(STAGES),\
  $(foreach part,$(STAGE_PARTS_$(stage)),flow/$(PREFIX_$(level))_$(part).tcl)))
FLOW_SHARED = $(filter-out $(STAGE_SCRIPTS),$(wildcard flow/*.tcl))

# Synthesis and layout of one level: $(1) is the level.
define level_rules

$(BUILD)/$(1)/synth.sha: $(RTL_$(1)) designs/$(1).json constraints/$(1).func.sdc tools/synth.tcl tools/tools.mk FORCE
	$$(call stamp,$(SLOW_CELL_LIBS) $(SRAM_LIBS) $(SYN_DONT_USE) $(SYN_DONT_USE_$(1)) $(SYN_BLACKBOX_$(1)) $(SYN_RESETS) $(SYN_LEAK_PRICE))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/synth.sha
	@echo "synthesis: $(1)"
	rm -rf $(BUILD)/$(1)/stages
	SYN_TOP=$(1) SYN_OUT=$(BUILD)/$(1) SYN_FILES="$(RTL_$(1))" SYN_SDC=constraints/$(1).func.sdc \
	SYN_LIBS="$(SLOW_CELL_LIBS) $(SRAM_LIBS)" SYN_DONT_USE="$(SYN_DONT_USE) $(SYN_DONT_USE_$(1))" \
	SYN_BLACKBOX="$(SYN_BLACKBOX_$(1))" SYN_RESETS="$(SYN_RESETS)" SYN_LEAK_PRICE=$(SYN_LEAK_PRICE) \
	SYN_THREADS=$(THREADS) $$(call SYNTHESIZE,$(BUILD)/$(1)) > $(BUILD)/$(1)/synth.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/synth.log; exit 1; }
	python3 scripts/cell_counts.py $$@ | tee $(BUILD)/$(1)/synth_counts.txt

synth-$(1): $(BUILD)/$(1)/1_synth.v

$(BUILD)/$(1)/floorplan.sha: $(BUILD)/$(1)/1_synth.v $(if $(filter sdn_top,$(1)),$(BUILD)/sdn_plane/finish.done)
# Every top stage reads the partition's views, so each follows the partition's
# finish, not only the floorplan, whose outputs stay the same when the outline does.
$(BUILD)/$(1)/place.sha: $(BUILD)/$(1)/floorplan.done $(if $(filter sdn_top,$(1)),$(BUILD)/sdn_plane/finish.done)
$(BUILD)/$(1)/cts.sha: $(BUILD)/$(1)/place.done $(if $(filter sdn_top,$(1)),$(BUILD)/sdn_plane/finish.done)
$(BUILD)/$(1)/route.sha: $(BUILD)/$(1)/cts.done $(if $(filter sdn_top,$(1)),$(BUILD)/sdn_plane/finish.done)
$(BUILD)/$(1)/finish.sha: $(BUILD)/$(1)/route.done $(if $(filter sdn_top,$(1)),$(BUILD)/sdn_plane/finish.done)

$(foreach stage,$(STAGES),$(call stage_rules,$(1),$(stage)))

$(BUILD)/$(1)/placed.v: $(BUILD)/$(1)/place.done
	PLACED_DB=$$$$(python3 scripts/placed_files.py $$< odb) NETLIST_OUT=$$@ \
	  $(LAYOUT) scripts/write_netlist.tcl > $(BUILD)/$(1)/placed_netlist.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/placed_netlist.log; exit 1; }

equivalence-$(1): $(BUILD)/$(1)/placed.v
	EQ_FILES="$(RTL_$(1))" EQ_LIBS="$(SLOW_CELL_LIBS) $(SRAM_LIBS)" EQ_BLACKBOX="$(SYN_BLACKBOX_$(1))" \
	EQ_STAGES=$(BUILD)/$(1)/stages $(EQUIVALENCE) $(1) $$< $(BUILD)/$(1)/equivalence

endef

# One layout stage of a level: $(1) is the level, $(2) the stage.
define stage_rules

$(BUILD)/$(1)/$(2).sha: $(call stage_scripts,$(1),$(2)) $(FLOW_SHARED) constraints/$(1).func.sdc \
  $(if $(filter finish,$(2)),$(wildcard flow/$(PREFIX_$(1))_merge.py)) FORCE
	$$(call stamp,$(THREADS))

$(BUILD)/$(1)/$(2).done: $(BUILD)/$(1)/$(2).sha
	@test -n "$(call stage_scripts,$(1),$(2))" || { echo "no flow script for the $(2) stage of $(1)"; exit 1; }
	@touch $(BUILD)/$(1)/.$(2).start
	@rm -f $(BUILD)/$(1)/$(2).log
	for script in $(call stage_scripts,$(1),$(2)); do \
	  echo "layout: $(1) $$$$script"; \
	  DESIGN=$(1) RESULTS_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/1_synth.v SDC=constraints/$(1).func.sdc \
	    $(LAYOUT) $$$$script >> $(BUILD)/$(1)/$(2).log 2>&1 \
	    || { tail -40 $(BUILD)/$(1)/$(2).log; exit 1; }; \
	done
	$$(call record_outputs,$(2))

$(2)-$(1): $(BUILD)/$(1)/$(2).done

endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# bus latency, four-state reset and scan shift
include tests/own.mk

# hand-off views, and the reports drawn from the final layouts
include flow/handoff.mk
include scripts/reports.mk

# release 1.1, as an ECO on the routed levels
include eco/eco.mk

# release 1.2, as an ECO on release 1.1
include eco/power.mk

# release 1.3, the 1200 MHz speed grade of release 1.2
include flow/grade.mk

# release 1.4, the 1200 MHz grade with spare cells
include flow/spare.mk
include tests/own-spare.mk

# release 1.5, the load-mode fix and revision 2 in metal only
include flow/metal.mk
include tests/own-metal.mk

# release 1.6, station 0's crossing mended after a ring reset
include flow/fix.mk
include tests/own-fix.mk

.PHONY: synth $(STAGES) $(foreach level,$(LEVELS),synth-$(level) $(STAGES:%=%-$(level)) equivalence-$(level))
synth: $(LEVELS:%=synth-%)
$(foreach stage,$(STAGES),$(eval $(stage): $(LEVELS:%=$(stage)-%)))

# Hold the placed partition to the floorplan and scan targets.
.PHONY: check-placed check-floorplan check-floorplan-final check-floorplan-broken
check-placed: $(BUILD)/sdn_plane/place.done
	PLACED_DB=$$(python3 scripts/placed_files.py $< odb) SDC=constraints/sdn_plane.func.sdc \
	LIBS="$(SLOW_CELL_LIBS) $(SRAM_LIBS)" $(LAYOUT) scripts/check_placed.tcl

check-floorplan: $(BUILD)/sdn_plane/place.done
	python3 scripts/check_floorplan.py --def $$(python3 scripts/placed_files.py $< def) --level sdn_plane

check-floorplan-final: $(BUILD)/sdn_plane/finish.done
	python3 scripts/check_floorplan.py --def $$(python3 scripts/placed_files.py $< def) --level sdn_plane

# Break a copy of the placed partition, and expect the check to fail on it.
check-floorplan-broken: $(BUILD)/sdn_plane/place.done
	mkdir -p $(BUILD)/broken
	python3 scripts/break_floorplan.py $$(python3 scripts/placed_files.py $< def) $(BUILD)/broken/placed.def
	if python3 scripts/check_floorplan.py --def $(BUILD)/broken/placed.def --level sdn_plane; then \
	  echo "check-floorplan-broken: the check passed a broken floorplan"; exit 1; \
	else echo "check-floorplan-broken: the check failed, as it must"; fi

# Hold the final levels to the targets that sign-off does not measure.
.PHONY: check-targets check-targets-broken
check-targets: $(BUILD)/sdn_plane/finish.done $(BUILD)/sdn_top/finish.done
	python3 scripts/check_targets.py --plane-def $(BUILD)/sdn_plane/6_final.def --top-def $(BUILD)/sdn_top/6_final.def \
	  --plane-lef $(PLANE_LEF)

# Break copies of the final levels, and expect the check to fail each fault.
check-targets-broken: $(BUILD)/sdn_plane/finish.done $(BUILD)/sdn_top/finish.done
	python3 scripts/break_targets.py $(BUILD)/sdn_plane/6_final.def $(BUILD)/sdn_top/6_final.def $(BUILD)/broken
	if python3 scripts/check_targets.py --plane-def $(BUILD)/broken/plane.def --top-def $(BUILD)/broken/top.def \
	  --plane-lef $(PLANE_LEF) | tee $(BUILD)/broken/targets.log; then \
	  echo "check-targets-broken: the check passed broken layouts"; exit 1; fi
	for figure in "sdn_plane SLVT share" "sdn_plane routing layers" "channel sw to notch" "sdn_top nets over partitions"; do \
	  grep -q "^$$figure .*FAIL" $(BUILD)/broken/targets.log || { echo "check-targets-broken: $$figure did not fail"; exit 1; }; \
	done
	@echo "check-targets-broken: the check failed every fault, as it must"

# sign-off checks before routing
.PHONY: early-sdn_plane early-sdn_top
early-sdn_plane: $(BUILD)/sdn_plane/place.done
	signoff run signoff/sdn_plane.toml --early $$(python3 scripts/placed_files.py $< def)

early-sdn_top: $(BUILD)/sdn_top/1_synth.v
	signoff run signoff/sdn_top.toml --early $<

# Hold the design files to the sources in rtl/.
.PHONY: designs
designs:
	python3 scripts/update_designs.py --check

# the RTL, its bench and the mutants it must catch
.PHONY: bench-sdn_plane bench-sdn_top
bench-sdn_plane bench-sdn_top: bench-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/bench/$*

# Rebuild release 1.0's levels to GDS, release 1.1 on them, release 1.2 on
# release 1.1, the 1200 MHz grade (release 1.3) and release 1.4 from
# synthesis and release 1.5 on release 1.4's layouts, check all six against
# their recorded content, run their benches, build release 1.6's top on
# release 1.5's, sign off both 1.6 levels, the partition first, and run the
# project's own checks on them. Every step runs, and the count comes last. make signoff-1.0 to signoff-1.5 run the
# sign-off and own checks of those releases on the same build.
.PHONY: signoff signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4 signoff-1.5 signoff-sdn_plane signoff-sdn_top
# Record the figures that the run gives into runs/signoff.csv, unless told otherwise
SIGNOFF_FLAGS ?= --record

signoff-sdn_plane: $(BUILD)/sdn_plane/finish.done
	signoff run signoff/sdn_plane.toml $(SIGNOFF_FLAGS)

signoff-sdn_top: $(BUILD)/sdn_top/finish.done
	signoff run signoff/sdn_top.toml $(SIGNOFF_FLAGS)

SIGNOFF_STEPS_1_0 := signoff-sdn_plane signoff-sdn_top check-floorplan-final check-targets check-targets-broken \
  flat-timing flat-timing-broken clock-check clock-check-broken latency latency-broken \
  reset-check reset-check-broken scan-shift scan-shift-broken
signoff-1.0:
	scripts/run_steps.sh $(BUILD)/signoff-steps-1.0 $(SIGNOFF_STEPS_1_0)

SIGNOFF_STEPS_1_1 := signoff-sdn_plane-eco signoff-sdn_top-eco $(ECO_SIGNOFF_OWN_STEPS)
signoff-1.1:
	scripts/run_steps.sh $(BUILD)/signoff-steps-1.1 $(SIGNOFF_STEPS_1_1)

SIGNOFF_STEPS_1_2 := signoff-sdn_plane-power signoff-sdn_top-power power-arrivals power-arrivals-broken \
  $(POWER_OWN_STEPS)
signoff-1.2:
	scripts/run_steps.sh $(BUILD)/signoff-steps-1.2 $(SIGNOFF_STEPS_1_2)

SIGNOFF_STEPS_1_3 := signoff-sdn_plane-$(GRADE_NAME) signoff-sdn_top-$(GRADE_NAME) grade-classes $(GRADE_OWN_STEPS)
signoff-1.3:
	scripts/run_steps.sh $(BUILD)/signoff-steps-1.3 $(SIGNOFF_STEPS_1_3)

SIGNOFF_STEPS_1_4 := signoff-sdn_plane-$(SPARE_NAME) signoff-sdn_top-$(SPARE_NAME) spare-classes $(SPARE_OWN_STEPS)
signoff-1.4:
	scripts/run_steps.sh $(BUILD)/signoff-steps-1.4 $(SIGNOFF_STEPS_1_4)

SIGNOFF_STEPS_1_5 := signoff-sdn_plane-$(METAL_NAME) signoff-sdn_top-$(METAL_NAME) $(METAL_OWN_STEPS)
signoff-1.5:
	scripts/run_steps.sh $(BUILD)/signoff-steps-1.5 $(SIGNOFF_STEPS_1_5)

SIGNOFF_STEPS = release-1.0-check release-1.0-check-broken release-1.1-check release-1.1-check-broken \
  release-1.2-check release-1.2-check-broken release-1.3-check release-1.3-check-broken \
  release-1.4-check release-1.4-check-broken release-1.5-check release-1.5-check-broken \
  bench-sdn_plane bench-sdn_top bench-eco bench-power bench-grade bench-spare bench-metal \
  signoff-sdn_plane-$(FIX_NAME) signoff-sdn_top-$(FIX_NAME) $(FIX_OWN_STEPS)
signoff:
	scripts/run_steps.sh $(BUILD)/signoff-steps $(SIGNOFF_STEPS)

# flat timing of the top with all four partitions and their wires
.PHONY: flat-timing flat-timing-broken
flat-timing: $(BUILD)/sdn_top/finish.done $(BUILD)/sdn_plane/finish.done
	BUILD=$(BUILD) sta -no_splash -exit tests/flat/flat_timing.tcl | tee $(BUILD)/flat_timing.log
	grep -q '^FLAT PASS' $(BUILD)/flat_timing.log

# Raise the resistance of the top's wire into one input pin of u_plane_sw
# 2000 times, in a copy of the top's SPEF, and expect setup into it to fail
FLAT_BROKEN_PIN := u_plane_sw/in_sample[0]
flat-timing-broken: $(BUILD)/sdn_top/finish.done $(BUILD)/sdn_plane/finish.done
	mkdir -p $(BUILD)/broken
	python3 tests/flat/break_spef.py $(BUILD)/sdn_top/6_final.spef $(BUILD)/broken/flat_top.spef '$(FLAT_BROKEN_PIN)' 2000
	if BUILD=$(BUILD) FLAT_TOP_SPEF=$(BUILD)/broken/flat_top.spef sta -no_splash -exit tests/flat/flat_timing.tcl \
	  | tee $(BUILD)/broken/flat_timing.log; then \
	  echo "flat-timing-broken: the check passed a broken top"; exit 1; fi
	grep -q '^FLAT FAIL' $(BUILD)/broken/flat_timing.log || { echo "flat-timing-broken: no FLAT FAIL line"; exit 1; }
	awk '$$1 == "func" && $$2 == "slow" && $$3 == "u_plane_sw" && $$4 == "in" && $$5 == "setup" && $$6 == "bus" \
	  && $$7 < 0 { found = 1 } END { exit !found }' $(BUILD)/broken/flat_timing.log \
	  || { echo "flat-timing-broken: setup into u_plane_sw did not fail"; exit 1; }
	@echo "flat-timing-broken: the check failed on the broken top, as it must"

# clock insertion delay, skew and balance across the hierarchy
.PHONY: clock-check clock-check-broken
clock-check: $(BUILD)/sdn_top/finish.done $(BUILD)/sdn_plane/finish.done
	BUILD=$(BUILD) sta -no_splash -exit tests/clocks/clock_check.tcl | tee $(BUILD)/clock_check.log
	grep -q '^CLOCKS PASS' $(BUILD)/clock_check.log

# Raise the resistance of the top's clk wire into u_plane_se 50 times, in a
# copy of the top's SPEF, and expect that partition's balance to fail
CLOCK_BROKEN_PIN := u_plane_se/clk
clock-check-broken: $(BUILD)/sdn_top/finish.done $(BUILD)/sdn_plane/finish.done
	mkdir -p $(BUILD)/broken
	python3 tests/flat/break_spef.py $(BUILD)/sdn_top/6_final.spef $(BUILD)/broken/clock_top.spef '$(CLOCK_BROKEN_PIN)' 50
	if BUILD=$(BUILD) FLAT_TOP_SPEF=$(BUILD)/broken/clock_top.spef sta -no_splash -exit tests/clocks/clock_check.tcl \
	  | tee $(BUILD)/broken/clock_check.log; then \
	  echo "clock-check-broken: the check passed a broken top"; exit 1; fi
	grep -q '^CLOCKS FAIL' $(BUILD)/broken/clock_check.log || { echo "clock-check-broken: no CLOCKS FAIL line"; exit 1; }
	awk '$$1 == "clk" && $$3 == "u_plane_se" && NF == 11 && $$11 == "FAIL" { found = 1 } END { exit !found }' \
	  $(BUILD)/broken/clock_check.log || { echo "clock-check-broken: the balance of u_plane_se did not fail"; exit 1; }
	@echo "clock-check-broken: the check failed on the broken top, as it must"

# continuous integration
# Release 1.6: lock, design and bench of its configurations, release 1.4's
# partition through placement with its checks, equivalence of that netlist,
# early sign-off of both 1.6 levels (the partition on release 1.4's placed
# layout, the top on its synthesized patched RTL) and the floorplan check
CI_STEPS := designs bench-$(FIX_NAME) spare-place-sdn_plane spare-check-placed@spare-place-sdn_plane \
  spare-equivalence-sdn_plane@spare-place-sdn_plane early-sdn_plane-$(FIX_NAME)@spare-place-sdn_plane \
  fix-synth-sdn_top early-sdn_top-$(FIX_NAME)@fix-synth-sdn_top \
  spare-check-floorplan@spare-place-sdn_plane spare-check-floorplan-broken@spare-place-sdn_plane
.PHONY: ci
ci:
	scripts/run_steps.sh $(BUILD)/ci $(CI_STEPS)
