# Hand-off views

# The Makefile gives BUILD, LAYOUT, PLATFORM_DIR, FLOW_HOME, THREADS and the
# partition's views. Every view is made from the final databases that the
# finish stamps record, and nothing here starts a layout stage. The stage
# stamps hold THREADS, though, so run the hand-off with the THREADS that built
# the levels, or make lays them out again before it starts.
# Release 1.6, the metal-only change of release 1.5's top, is the default,
# from its levels in $(BUILD)/fix, where the partition is release 1.5's.
# HANDOFF_RELEASE=1.5 builds release 1.5's views from $(BUILD)/metal, 1.4
# release 1.4's from $(BUILD)/spare, 1.3 the grade's from $(BUILD)/grade, and
# 1.2, 1.1 and 1.0 the earlier releases', each into a folder of its own.
# Releases 1.3 to 1.6 take the grade's constraints, and 1.0 to 1.2 release
# 1.0's, which both ECOs keep. flow/grade.mk, flow/spare.mk, flow/metal.mk
# and flow/fix.mk are read after this file, so their folders and names are
# written out here.
HANDOFF_RELEASE ?= 1.6
ifeq ($(HANDOFF_RELEASE),1.0)
HANDOFF_LEVELS := $(BUILD)
HANDOFF := $(BUILD)/handoff-1.0
HANDOFF_FLAT_LOG := $(BUILD)/flat_timing.log
HANDOFF_VARIANT :=
HANDOFF_SDC_VARIANT :=
else ifeq ($(HANDOFF_RELEASE),1.1)
HANDOFF_LEVELS := $(BUILD)/eco
HANDOFF := $(BUILD)/handoff-1.1
HANDOFF_FLAT_LOG := $(BUILD)/eco/own/flat_timing.log
HANDOFF_VARIANT := -eco
HANDOFF_SDC_VARIANT :=
else ifeq ($(HANDOFF_RELEASE),1.2)
HANDOFF_LEVELS := $(BUILD)/power
HANDOFF := $(BUILD)/handoff-1.2
HANDOFF_FLAT_LOG := $(BUILD)/power/own/flat_timing.log
HANDOFF_VARIANT := -power
HANDOFF_SDC_VARIANT :=
else ifeq ($(HANDOFF_RELEASE),1.3)
HANDOFF_LEVELS := $(BUILD)/grade
HANDOFF := $(BUILD)/handoff-1.3
HANDOFF_FLAT_LOG := $(BUILD)/grade/own/flat_timing.log
HANDOFF_VARIANT := -1200
HANDOFF_SDC_VARIANT := -1200
else ifeq ($(HANDOFF_RELEASE),1.4)
HANDOFF_LEVELS := $(BUILD)/spare
HANDOFF := $(BUILD)/handoff-1.4
HANDOFF_FLAT_LOG := $(BUILD)/spare/own/flat_timing.log
HANDOFF_VARIANT := -spare
HANDOFF_SDC_VARIANT := -1200
else ifeq ($(HANDOFF_RELEASE),1.5)
HANDOFF_LEVELS := $(BUILD)/metal
HANDOFF := $(BUILD)/handoff-1.5
HANDOFF_FLAT_LOG := $(BUILD)/metal/own/flat_timing.log
HANDOFF_VARIANT := -metal
HANDOFF_SDC_VARIANT := -1200
else ifeq ($(HANDOFF_RELEASE),1.6)
HANDOFF_LEVELS := $(BUILD)/fix
HANDOFF := $(BUILD)/handoff
HANDOFF_FLAT_LOG := $(BUILD)/fix/own/flat_timing.log
HANDOFF_VARIANT := -fix
HANDOFF_SDC_VARIANT := -1200
else
$(error HANDOFF_RELEASE must be 1.0, 1.1, 1.2, 1.3, 1.4, 1.5 or 1.6, not $(HANDOFF_RELEASE))
endif

# constraints of a level and mode, and the partition's sign-off configuration,
# whose port entries are its budgets
handoff_sdc = constraints/$(1)$(HANDOFF_SDC_VARIANT).$(2).sdc
HANDOFF_TOP_SDC_FUNC := $(call handoff_sdc,sdn_top,func)
HANDOFF_PLANE_CONFIG := signoff/sdn_plane$(HANDOFF_VARIANT).toml

ifeq ($(HANDOFF_RELEASE),1.0)
HANDOFF_ENV :=
else
HANDOFF_ENV := PLANE_LEF=$(HANDOFF_LEVELS)/sdn_plane/sdn_plane.lef \
  PLANE_LIB_SLOW=$(HANDOFF_LEVELS)/sdn_plane/sdn_plane_slow.lib PLANE_LIB_FAST=$(HANDOFF_LEVELS)/sdn_plane/sdn_plane_fast.lib \
  PLANE_LIB_TYPICAL=$(HANDOFF_LEVELS)/sdn_plane/sdn_plane_typical.lib
endif
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_FINAL_PLANE := $(HANDOFF_LEVELS)/sdn_plane/finish.done
HANDOFF_FINAL_TOP := $(HANDOFF_LEVELS)/sdn_top/finish.done
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# A port slack of the top's view may lie this far above the flat figure, and
# this far below it (whole ps). The integration notes derive both.
HANDOFF_TOLERANCE ?= 5
HANDOFF_PESSIMISM ?= 15

HANDOFF_FILES := \
  gds/sdn_top.gds gds/sdn_plane.gds \
  lef/sdn_top.lef lef/sdn_plane.lef \
  $(foreach corner,$(HANDOFF_CORNERS),lib/sdn_top_$(corner).lib lib/sdn_plane_$(corner).lib) \
  verilog/sdn_top.v verilog/sdn_plane.v \
  spef/sdn_top.spef spef/sdn_plane.spef \
  $(foreach mode,$(HANDOFF_MODES),sdc/sdn_top.$(mode).sdc sdc/sdn_plane.$(mode).sdc sdc/sdn_plane.budgets.$(mode).sdc)

.PHONY: handoff handoff-check handoff-check-broken integration-figures

handoff: $(HANDOFF)/MANIFEST.txt
	$(MAKE) --no-print-directory handoff-check

# layouts and netlists, as the finish stages wrote them
$(HANDOFF)/gds/%.gds: $(HANDOFF_LEVELS)/%/finish.done
	@mkdir -p $(@D)
	cp $(HANDOFF_LEVELS)/$*/6_final.gds $@

$(HANDOFF)/verilog/%.v: $(HANDOFF_LEVELS)/%/finish.done
	@mkdir -p $(@D)
	cp $(HANDOFF_LEVELS)/$*/6_final.v $@

# partition abstract and timing views, which its finish stage writes
$(HANDOFF)/lef/sdn_plane.lef: $(HANDOFF_FINAL_PLANE)
	@mkdir -p $(@D)
	cp $(HANDOFF_LEVELS)/sdn_plane/sdn_plane.lef $@

$(HANDOFF)/lib/sdn_plane_%.lib: $(HANDOFF_FINAL_PLANE)
	@mkdir -p $(@D)
	cp $(HANDOFF_LEVELS)/sdn_plane/sdn_plane_$*.lib $@

# parasitics of each final database, one extraction for every corner
$(HANDOFF)/spef/%.spef: $(HANDOFF_LEVELS)/%/finish.done scripts/handoff_spef.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@echo "handoff: extracting $*"
	$(HANDOFF_ENV) HANDOFF_ODB=$(HANDOFF_LEVELS)/$*/6_final.odb HANDOFF_SPEF=$@ \
	  $(LAYOUT) scripts/handoff_spef.tcl > $(HANDOFF_WORK)/spef_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/spef_$*.log; exit 1; }

# top abstract and timing views, a session a corner
HANDOFF_TOP_VIEWS := $(HANDOFF)/lef/sdn_top.lef $(HANDOFF_CORNERS:%=$(HANDOFF)/lib/sdn_top_%.lib)
$(HANDOFF_TOP_VIEWS) &: $(HANDOFF_FINAL_TOP) $(HANDOFF_FINAL_PLANE) $(HANDOFF)/spef/sdn_top.spef \
  scripts/handoff_top_views.tcl $(HANDOFF_TOP_SDC_FUNC)
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: top views"
	$(HANDOFF_ENV) FLOW_DIR=flow RESULTS_DIR=$(HANDOFF_LEVELS)/sdn_top HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) \
	HANDOFF_ODB=$(HANDOFF_LEVELS)/sdn_top/6_final.odb HANDOFF_SPEF=$(HANDOFF)/spef/sdn_top.spef \
	SDC=$(HANDOFF_TOP_SDC_FUNC) \
	  $(LAYOUT) scripts/handoff_top_views.tcl > $(HANDOFF_WORK)/top_views.log 2>&1 \
	  || { tail -30 $(HANDOFF_WORK)/top_views.log; exit 1; }
	@for view in $(HANDOFF_TOP_VIEWS); do test -s $$view || { echo "handoff: no $$view"; exit 1; }; done

# Write each level's constraints of each mode as plain SDC, then read the copy
# back on the final netlist beside the original, and require the same count of
# unconstrained endpoints. In the functional mode that count must be zero. In
# shift it is not, because the timer passes no clock edge through a clock gate
# whose test enable is held at 1, so the registers behind the gates stay
# unclocked in both readings.
HANDOFF_PLANE_LIBS := $(HANDOFF_CORNERS:%=$(HANDOFF)/lib/sdn_plane_%.lib)
define handoff_sdc_rule
$(HANDOFF)/sdc/$(1).$(2).sdc: $(HANDOFF_LEVELS)/$(1)/finish.done $(HANDOFF)/spef/$(1).spef $(call handoff_sdc,$(1),$(2)) \
  scripts/handoff_sdc.tcl scripts/handoff_sdc_check.tcl scripts/handoff_libs.tcl $(HANDOFF_PLANE_LIBS)
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	@echo "handoff: constraints of $(1), $(2) mode"
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_SDC=$$@ HANDOFF_NETLIST=$(HANDOFF_LEVELS)/$(1)/6_final.v \
	HANDOFF_SPEF=$(HANDOFF)/spef/$(1).spef HANDOFF_SDC_ORIGINAL=$(call handoff_sdc,$(1),$(2)) \
	HANDOFF_PLANE_LIB=$(HANDOFF)/lib/sdn_plane_CORNER.lib \
	  sta -no_splash -exit scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$(1)_$(2).log 2>&1 \
	  || { tail -30 $(HANDOFF_WORK)/sdc_$(1)_$(2).log; exit 1; }
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_NETLIST=$(HANDOFF_LEVELS)/$(1)/6_final.v \
	HANDOFF_SDC_ORIGINAL=$(call handoff_sdc,$(1),$(2)) HANDOFF_SDC=$$@ \
	HANDOFF_PLANE_LIB=$(HANDOFF)/lib/sdn_plane_slow.lib HANDOFF_REQUIRE_ZERO=$(if $(filter func,$(2)),1,0) \
	  sta -no_splash -exit scripts/handoff_sdc_check.tcl | tee $(HANDOFF_WORK)/sdc_check_$(1)_$(2).log
	grep -q '^SDC PASS' $(HANDOFF_WORK)/sdc_check_$(1)_$(2).log
endef
$(foreach level,sdn_plane sdn_top,$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(level),$(mode)))))

# partition port budgets of each mode, from the release's sign-off
# configuration, read back after the partition's constraints
$(HANDOFF)/sdc/sdn_plane.budgets.%.sdc: $(HANDOFF_PLANE_CONFIG) $(HANDOFF)/lef/sdn_plane.lef \
  $(HANDOFF)/sdc/sdn_plane.%.sdc $(call handoff_sdc,sdn_plane,%) scripts/handoff_budgets.py scripts/handoff_sdc_check.tcl
	python3 scripts/handoff_budgets.py --config $(HANDOFF_PLANE_CONFIG) --lef $(HANDOFF)/lef/sdn_plane.lef \
	  --sdc $(HANDOFF)/sdc/sdn_plane.$*.sdc --mode $* --out $@
	HANDOFF_LEVEL=sdn_plane HANDOFF_MODE=$* HANDOFF_NETLIST=$(HANDOFF_LEVELS)/sdn_plane/6_final.v \
	HANDOFF_SDC_ORIGINAL=$(call handoff_sdc,sdn_plane,$*) HANDOFF_SDC=$(HANDOFF)/sdc/sdn_plane.$*.sdc \
	HANDOFF_SDC_EXTRA=$@ HANDOFF_REQUIRE_ZERO=$(if $(filter func,$*),1,0) \
	  sta -no_splash -exit scripts/handoff_sdc_check.tcl | tee $(HANDOFF_WORK)/budgets_check_$*.log
	grep -q '^SDC PASS' $(HANDOFF_WORK)/budgets_check_$*.log

$(HANDOFF)/MANIFEST.txt: $(HANDOFF_FILES:%=$(HANDOFF)/%) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py write --root $(HANDOFF) --manifest $@ $(HANDOFF_FILES)

# Time the top's ports against its slow view and against the flat design,
# and hold both to the flat timing log. Every input must be there already.
HANDOFF_CHECK_ENV = HANDOFF_WORK=$(HANDOFF_WORK)/check \
  HANDOFF_TOP_SDC=$(HANDOFF)/sdc/sdn_top.func.sdc HANDOFF_TOP_SDC_ORIGINAL=$(HANDOFF_TOP_SDC_FUNC) \
  HANDOFF_TOP_NETLIST=$(HANDOFF)/verilog/sdn_top.v FLAT_LOG=$(HANDOFF_FLAT_LOG) \
  HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) HANDOFF_PESSIMISM=$(HANDOFF_PESSIMISM) \
  FLAT_TOP_NETLIST=$(HANDOFF_LEVELS)/sdn_top/6_final.v FLAT_TOP_SPEF=$(HANDOFF_LEVELS)/sdn_top/6_final.spef \
  FLAT_PLANE_NETLIST=$(HANDOFF_LEVELS)/sdn_plane/6_final.v FLAT_PLANE_SPEF=$(HANDOFF_LEVELS)/sdn_plane/6_final.spef

handoff-check:
	python3 scripts/handoff_manifest.py verify --root $(HANDOFF) --manifest $(HANDOFF)/MANIFEST.txt $(HANDOFF_FILES)
	@mkdir -p $(HANDOFF_WORK)/check
	$(HANDOFF_CHECK_ENV) HANDOFF_TOP_LIB=$(HANDOFF)/lib/sdn_top_slow.lib \
	  sta -no_splash -exit scripts/handoff_check.tcl | tee $(HANDOFF_WORK)/check.log
	grep -q '^HANDOFF CHECK PASS' $(HANDOFF_WORK)/check.log

# Speed up one clock-to-output arc of a copy of the view, which makes it
# optimistic, and expect the check to fail on it. Then drop a clock from a copy
# of the top's constraints and spoil one digest of the manifest, and expect the
# read-back and the manifest check to fail as well.
HANDOFF_BROKEN_PIN := out_valid
handoff-check-broken:
	@mkdir -p $(HANDOFF_WORK)/broken
	python3 scripts/handoff_break_lib.py $(HANDOFF)/lib/sdn_top_slow.lib $(HANDOFF_WORK)/broken/sdn_top_slow.lib \
	  --pin $(HANDOFF_BROKEN_PIN) --add-ps -$$(( 3 * $(HANDOFF_TOLERANCE) ))
	if $(HANDOFF_CHECK_ENV) HANDOFF_WORK=$(HANDOFF_WORK)/broken HANDOFF_TOP_LIB=$(HANDOFF_WORK)/broken/sdn_top_slow.lib \
	  sta -no_splash -exit scripts/handoff_check.tcl | tee $(HANDOFF_WORK)/broken/check.log; then \
	  echo "handoff-check-broken: the check passed a broken view"; exit 1; fi
	grep -q '^HANDOFF CHECK FAIL' $(HANDOFF_WORK)/broken/check.log
	grep -q '^check: $(HANDOFF_BROKEN_PIN) ' $(HANDOFF_WORK)/broken/check.log \
	  || { echo "handoff-check-broken: the check did not name $(HANDOFF_BROKEN_PIN)"; exit 1; }
	@echo "handoff-check-broken: the check failed on the broken view, as it must"
	sed '/create_clock -name ring_clk/d' $(HANDOFF)/sdc/sdn_top.func.sdc > $(HANDOFF_WORK)/broken/sdn_top.func.sdc
	if HANDOFF_LEVEL=sdn_top HANDOFF_MODE=func HANDOFF_NETLIST=$(HANDOFF_LEVELS)/sdn_top/6_final.v \
	  HANDOFF_SDC_ORIGINAL=$(HANDOFF_TOP_SDC_FUNC) HANDOFF_SDC=$(HANDOFF_WORK)/broken/sdn_top.func.sdc \
	  HANDOFF_PLANE_LIB=$(HANDOFF)/lib/sdn_plane_slow.lib HANDOFF_REQUIRE_ZERO=1 \
	  sta -no_splash -exit scripts/handoff_sdc_check.tcl; then \
	  echo "handoff-check-broken: the read-back passed constraints without ring_clk"; exit 1; fi
	sed 's/^\(gds\/sdn_top.gds [0-9]*\) [0-9a-f]*$$/\1 0000/' $(HANDOFF)/MANIFEST.txt > $(HANDOFF_WORK)/broken/MANIFEST.txt
	! cmp -s $(HANDOFF)/MANIFEST.txt $(HANDOFF_WORK)/broken/MANIFEST.txt
	if python3 scripts/handoff_manifest.py verify --root $(HANDOFF) --manifest $(HANDOFF_WORK)/broken/MANIFEST.txt \
	  $(HANDOFF_FILES); then echo "handoff-check-broken: the manifest check passed a wrong digest"; exit 1; fi
	@echo "handoff-check-broken: the read-back and the manifest check failed too, as they must"

# Renew the generated tables of the integration notes from the final reports,
# naming the run that made them. The release's levels, sign-off runs and chain
# lists are those that scripts/reports.mk chooses.
HANDOFF_RUN ?= final-1
INTEGRATION_DOC ?= doc/integration.rst
integration-figures:
	python3 scripts/handoff_figures.py --build $(BUILD) --levels $(REPORT_LEVELS) \
	  --plane-run $(REPORT_PLANE_RUN) --top-run $(REPORT_TOP_RUN) \
	  --plane-chains $(REPORT_PLANE_CHAINS) --top-chains $(REPORT_TOP_CHAINS) \
	  --config $(HANDOFF_PLANE_CONFIG) --top-sdc $(HANDOFF_TOP_SDC_FUNC) --plane-sdc $(call handoff_sdc,sdn_plane,func) \
	  --work $(HANDOFF_WORK) --doc $(INTEGRATION_DOC) --run $(HANDOFF_RUN)
