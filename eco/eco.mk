# Release 1.1: the gain floor, as an ECO on release 1.0's routed levels

include tools/eco.mk

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/bench.patch eco/gain_floor.patch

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

# Synthesis of the ECO'd RTL, with release 1.0's settings. A first run on the
# frozen RTL must give release 1.0's netlist byte for byte and writes the
# choices by which it built each operator; the run on the patched RTL follows
# them, so that unchanged logic comes out as it was in the layout.
# $(1) is the level, $(2) the run (base or patched), $(3) its sources, $(4) more settings.
define eco_synthesize
	@mkdir -p $(ECO)/$(1)/$(2)
	rm -rf $(ECO)/$(1)/$(2)/stages
	SYN_TOP=$(1) SYN_OUT=$(ECO)/$(1)/$(2) SYN_FILES="$(3)" SYN_SDC=constraints/$(1).func.sdc \
	SYN_LIBS="$(SLOW_CELL_LIBS) $(SRAM_LIBS)" SYN_DONT_USE="$(SYN_DONT_USE) $(SYN_DONT_USE_$(1))" \
	SYN_BLACKBOX="$(SYN_BLACKBOX_$(1))" SYN_RESETS="$(SYN_RESETS)" SYN_LEAK_PRICE=$(SYN_LEAK_PRICE) \
	SYN_THREADS=$(THREADS) $(4) $$(call ECO_SYNTHESIZE,$(ECO)/$(1)/$(2)) > $(ECO)/$(1)/$(2)/synth.log 2>&1 \
	  || { tail -30 $(ECO)/$(1)/$(2)/synth.log; exit 1; }
endef

define eco_synth_rules

$(ECO)/$(1)/base/synth.sha: $(RTL_$(1)) designs/$(1).json constraints/$(1).func.sdc tools/eco_synth.tcl tools/eco.mk FORCE
	$$(call stamp,$(SLOW_CELL_LIBS) $(SRAM_LIBS) $(SYN_DONT_USE) $(SYN_DONT_USE_$(1)) $(SYN_BLACKBOX_$(1)) $(SYN_RESETS) $(SYN_LEAK_PRICE))

$(ECO)/$(1)/base/1_synth.v: $(ECO)/$(1)/base/synth.sha $(BUILD)/$(1)/1_synth.v
	@echo "synthesis: $(1), release 1.0 again, for its choices"
	$(call eco_synthesize,$(1),base,$(RTL_$(1)))
	cmp $$@ $(BUILD)/$(1)/1_synth.v || { echo "eco: synthesis of release 1.0 for its choices differs from $(BUILD)/$(1)/1_synth.v"; exit 1; }

$(ECO)/$(1)/synth.sha: $(ECO_SRC)/sources.done $(ECO)/$(1)/base/1_synth.v designs/$(1)-eco.json constraints/$(1).func.sdc tools/eco_synth.tcl tools/eco.mk FORCE
	$$(call stamp,$(ECO_RTL_$(1)) $(SLOW_CELL_LIBS) $(SRAM_LIBS) $(SYN_DONT_USE) $(SYN_DONT_USE_$(1)) $(SYN_BLACKBOX_$(1)) $(SYN_RESETS) $(SYN_LEAK_PRICE))

$(ECO)/$(1)/1_synth.v: $(ECO)/$(1)/synth.sha
	@echo "synthesis: $(1), release 1.1, following release 1.0's choices"
	$(call eco_synthesize,$(1),patched,$(ECO_RTL_$(1)),SYN_LIKE=$(ECO)/$(1)/base/synth_choices.txt)
	cp $(ECO)/$(1)/patched/1_synth.v $$@
	python3 scripts/cell_counts.py $$@ | tee $(ECO)/$(1)/synth_counts.txt

eco-synth-$(1): $(ECO)/$(1)/1_synth.v

endef

$(foreach level,$(LEVELS),$(eval $(call eco_synth_rules,$(level))))

# Layout of the ECO on each level's routed database, one folder a level
ECO_STAGES := netlist place route finish
ECO_PARTS_netlist_sdn_plane := eco/netlist.tcl
ECO_PARTS_place_sdn_plane := eco/plane_place.tcl
ECO_PARTS_route_sdn_plane := eco/plane_route.tcl
ECO_PARTS_finish_sdn_plane := flow/plane_finish.tcl flow/plane_views.tcl
ECO_PARTS_netlist_sdn_top := eco/netlist.tcl
ECO_PARTS_place_sdn_top := eco/top_place.tcl
ECO_PARTS_route_sdn_top := eco/top_route.tcl
ECO_PARTS_finish_sdn_top := flow/top_finish.tcl
ECO_MORE_netlist := eco/patch_netlist.py
ECO_MORE_finish_sdn_plane := flow/plane_merge.py
ECO_MORE_finish_sdn_top := flow/top_merge.py

# The new netlist against the routed one: new flops follow a flop of their own
# clock in its chain, and the floor stage's gate takes its clock where the gain
# register's gate does
ECO_PATCH_sdn_plane := --renames eco/plane_renames.txt \
  --anchor 'u_control.=u_control.load_active$$$$_DFFE_PP_' \
  --anchor 'u_ring.u_crossing.=u_ring.u_crossing.payload[20]$$$$_DFFE_PP_' \
  --anchor 'u_ring.u_station.=u_ring.u_station.data_upper[12]$$$$_DFFE_PP_' \
  --clock-like 'u_gain.u_floor_gate.u_icg=u_gain.g_gate[11].u_gate.u_icg'
ECO_PATCH_sdn_top := --renames eco/top_renames.txt \
  --block sdn_plane=in_credit,out_valid,out_sample,ring_out_valid,ring_out_data,scan_out

# The top is timed and merged with the ECO'd partition
ECO_PLANE := $(ECO)/sdn_plane
ECO_ENV_sdn_plane :=
ECO_ENV_sdn_top := PLANE_LEF=$(ECO_PLANE)/sdn_plane.lef PLANE_LIB_SLOW=$(ECO_PLANE)/sdn_plane_slow.lib \
  PLANE_LIB_FAST=$(ECO_PLANE)/sdn_plane_fast.lib PLANE_LIB_TYPICAL=$(ECO_PLANE)/sdn_plane_typical.lib \
  PLANE_GDS=$(ECO_PLANE)/6_final.gds
# Every stage of the top's ECO reads the ECO'd partition's views or GDS, so
# each follows the partition's finish by content
$(foreach stage,$(ECO_STAGES),$(eval ECO_AFTER_$(stage)_sdn_top := $(ECO_PLANE)/finish.done))

# One stage of a level's ECO: $(1) level, $(2) stage, $(3) the stage before
define eco_stage_rules

$(ECO)/$(1)/$(2).sha: $(ECO_PARTS_$(2)_$(1)) $(ECO_MORE_$(2)) $(ECO_MORE_$(2)_$(1)) $(FLOW_SHARED) tools/eco_hooks.tcl \
  $(wildcard eco/*_renames.txt) constraints/$(1).func.sdc $(ECO_AFTER_$(2)_$(1)) FORCE
	$$(call stamp,$(THREADS) $(ECO_PATCH_$(1)))

$(ECO)/$(1)/$(2).done: $(ECO)/$(1)/$(2).sha $(if $(3),$(ECO)/$(1)/$(3).done,$(BUILD)/$(1)/finish.done $(ECO)/$(1)/1_synth.v) \
  $(ECO_AFTER_$(2)_$(1))
	@touch $(ECO)/$(1)/.$(2).start
	@rm -f $(ECO)/$(1)/$(2).log
	for script in $(ECO_PARTS_$(2)_$(1)); do \
	  echo "eco layout: $(1) $$$$script"; \
	  DESIGN=$(1) RESULTS_DIR=$(ECO)/$(1) NETLIST=$(ECO)/$(1)/1_synth.v SDC=constraints/$(1).func.sdc \
	  ECO_START=$(BUILD)/$(1)/6_final.odb ECO_RENAMES=eco/$(PREFIX_$(1))_renames.txt ECO_NETLIST=$(ECO)/$(1)/target.v \
	  $(ECO_ENV_$(1)) $(LAYOUT) $$$$script >> $(ECO)/$(1)/$(2).log 2>&1 \
	    || { tail -40 $(ECO)/$(1)/$(2).log; exit 1; }; \
	done
	$(if $(filter netlist,$(2)),python3 eco/patch_netlist.py --base $(BUILD)/$(1)/1_synth.v --new $(ECO)/$(1)/1_synth.v \
	  --routed $(ECO)/$(1)/7_0_renamed.v --liberty $(SLOW_CELL_LIBS) $(ECO_PATCH_$(1)) \
	  --out $(ECO)/$(1)/target.v --chains $(ECO)/$(1)/chains.txt --changes $(ECO)/$(1)/changes.txt \
	  | tee -a $(ECO)/$(1)/$(2).log)
	$$(call record_outputs,$(2))

eco-$(2)-$(1): $(ECO)/$(1)/$(2).done

endef

$(foreach level,$(LEVELS),$(eval $(call eco_stage_rules,$(level),netlist,)))
$(foreach level,$(LEVELS),$(eval $(call eco_stage_rules,$(level),place,netlist)))
$(foreach level,$(LEVELS),$(eval $(call eco_stage_rules,$(level),route,place)))
$(foreach level,$(LEVELS),$(eval $(call eco_stage_rules,$(level),finish,route)))

.PHONY: eco $(foreach level,$(LEVELS),$(ECO_STAGES:%=eco-%-$(level)))
eco: $(LEVELS:%=eco-finish-%)

# Release 1.0's routed levels, as make rebuilds them, against the content
# recorded from the rebuild that release 1.1 started from
RELEASE_1_0_FILES := sdn_plane/6_final.def sdn_plane/6_final.gds sdn_top/6_final.def sdn_top/6_final.gds

.PHONY: release-1.0-record release-1.0-check release-1.0-check-broken
release-1.0-record: $(BUILD)/sdn_plane/finish.done $(BUILD)/sdn_top/finish.done
	cd $(BUILD) && sha256sum $(RELEASE_1_0_FILES) > $(CURDIR)/eco/release-1.0.sha256

release-1.0-check: $(BUILD)/sdn_plane/finish.done $(BUILD)/sdn_top/finish.done
	cd $(BUILD) && sha256sum -c $(CURDIR)/eco/release-1.0.sha256
	@echo "release-1.0-check: the rebuilt levels are release 1.0's"

# Change one byte of a copy of the partition's DEF, and expect the check to fail
release-1.0-check-broken: $(BUILD)/sdn_plane/finish.done $(BUILD)/sdn_top/finish.done
	rm -rf $(BUILD)/broken/release-1.0
	mkdir -p $(BUILD)/broken/release-1.0/sdn_plane $(BUILD)/broken/release-1.0/sdn_top
	for file in $(RELEASE_1_0_FILES); do cp $(BUILD)/$$file $(BUILD)/broken/release-1.0/$$file; done
	sed -i '0,/^DIEAREA/s/^DIEAREA ( 0 0 )/DIEAREA ( 0 1 )/' $(BUILD)/broken/release-1.0/sdn_plane/6_final.def
	if cd $(BUILD)/broken/release-1.0 && sha256sum -c $(CURDIR)/eco/release-1.0.sha256; then \
	  echo "release-1.0-check-broken: the check passed a changed DEF"; exit 1; fi
	@echo "release-1.0-check-broken: the check failed on the changed DEF, as it must"

# Sign-off of the ECO'd levels
.PHONY: signoff-sdn_plane-eco signoff-sdn_top-eco
signoff-sdn_plane-eco: $(ECO)/sdn_plane/finish.done
	signoff run signoff/sdn_plane-eco.toml $(SIGNOFF_FLAGS)

signoff-sdn_top-eco: $(ECO)/sdn_top/finish.done
	signoff run signoff/sdn_top-eco.toml $(SIGNOFF_FLAGS)

# The ECO'd design's bench, both levels side by side
.PHONY: bench-eco
bench-eco: $(ECO_SRC)/sources.done
	signoff run signoff/sdn_plane-eco.toml --only lock,design,bench --out $(ECO)/bench/sdn_plane > $(ECO)/bench-sdn_plane.log 2>&1 & \
	plane=$$!; \
	signoff run signoff/sdn_top-eco.toml --only lock,design,bench --out $(ECO)/bench/sdn_top > $(ECO)/bench-sdn_top.log 2>&1; \
	top=$$?; wait $$plane; plane=$$?; \
	tail -n 3 $(ECO)/bench-sdn_plane.log $(ECO)/bench-sdn_top.log; \
	test $$plane -eq 0 && test $$top -eq 0

# The gain stage's worst paths in release 1.0 and in the ECO'd partition
.PHONY: eco-gain-paths
eco-gain-paths: $(BUILD)/sdn_plane/finish.done $(ECO)/sdn_plane/finish.done
	for release in 1.0 1.1; do \
	  db=$(BUILD)/sdn_plane/6_final.odb; test $$release = 1.0 || db=$(ECO)/sdn_plane/6_final.odb; \
	  DESIGN=sdn_plane RESULTS_DIR=$(ECO)/gain_paths SDC=constraints/sdn_plane.func.sdc GAIN_DB=$$db \
	  GAIN_REPORT=$(ECO)/gain_paths_$$release.txt $(LAYOUT) eco/gain_paths.tcl > $(ECO)/gain_paths_$$release.log 2>&1 \
	    || { tail -20 $(ECO)/gain_paths_$$release.log; exit 1; }; \
	done
	head -20 $(ECO)/gain_paths_1.0.txt $(ECO)/gain_paths_1.1.txt

# Equivalence of the ECO'd netlists with the patched RTL: the netlist that the
# routed layout takes on, and the final one
define eco_equivalence_rules

eco-equivalence-target-$(1): $(ECO)/$(1)/netlist.done
	EQ_FILES="$(ECO_RTL_$(1))" EQ_LIBS="$(SLOW_CELL_LIBS) $(SRAM_LIBS)" EQ_BLACKBOX="$(SYN_BLACKBOX_$(1))" \
	EQ_STAGES=$(ECO)/$(1)/patched/stages $(EQUIVALENCE) $(1) $(ECO)/$(1)/target.v $(ECO)/$(1)/equivalence-target

eco-equivalence-$(1): $(ECO)/$(1)/finish.done
	EQ_FILES="$(ECO_RTL_$(1))" EQ_LIBS="$(SLOW_CELL_LIBS) $(SRAM_LIBS)" EQ_BLACKBOX="$(SYN_BLACKBOX_$(1))" \
	EQ_STAGES=$(ECO)/$(1)/patched/stages $(EQUIVALENCE) $(1) $(ECO)/$(1)/6_final.v $(ECO)/$(1)/equivalence

endef

$(foreach level,$(LEVELS),$(eval $(call eco_equivalence_rules,$(level))))

# own checks of the ECO'd design
include tests/own-eco.mk
