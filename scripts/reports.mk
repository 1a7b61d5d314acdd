# Reports from the final layouts

# Name the run in the generated files, and the commit whose sources it was built from.
RUN_NAME ?=
RUN_COMMIT ?= HEAD

# The reports read the levels of the release that HANDOFF_RELEASE chooses, as
# the hand-off views do, and its sign-off runs, which carry the release's
# variant (-eco, -power, -1200, -spare, -metal or -fix). The partition's chain
# lengths of releases 1.1 and 1.2 come from release 1.1's chain list, because
# neither ECO places the partition again and 1.2 adds no flop. Releases 1.3
# and 1.4 place both levels anew, and releases 1.5 and 1.6 keep release 1.4's
# placement.
REPORT_VARIANT := $(HANDOFF_VARIANT)
REPORT_LEVELS := $(HANDOFF_LEVELS)
ifeq ($(HANDOFF_RELEASE),1.0)
REPORT_WORK := $(BUILD)
REPORT_PLANE_LEF := $(PLANE_LEF)
REPORT_PLANE_CHAINS := $(BUILD)/sdn_plane/place.log
REPORT_TOP_CHAINS := $(BUILD)/sdn_top/place.log
else ifneq ($(filter 1.3 1.4,$(HANDOFF_RELEASE)),)
REPORT_WORK := $(HANDOFF_LEVELS)
REPORT_PLANE_LEF := $(HANDOFF_LEVELS)/sdn_plane/sdn_plane.lef
REPORT_PLANE_CHAINS := $(HANDOFF_LEVELS)/sdn_plane/place.log
REPORT_TOP_CHAINS := $(HANDOFF_LEVELS)/sdn_top/place.log
else ifneq ($(filter 1.5 1.6,$(HANDOFF_RELEASE)),)
REPORT_WORK := $(HANDOFF_LEVELS)
REPORT_PLANE_LEF := $(HANDOFF_LEVELS)/sdn_plane/sdn_plane.lef
REPORT_PLANE_CHAINS := $(BUILD)/spare/sdn_plane/place.log
REPORT_TOP_CHAINS := $(BUILD)/spare/sdn_top/place.log
else
REPORT_WORK := $(HANDOFF_LEVELS)
REPORT_PLANE_LEF := $(HANDOFF_LEVELS)/sdn_plane/sdn_plane.lef
REPORT_PLANE_CHAINS := $(BUILD)/eco/sdn_plane/chains.txt
REPORT_TOP_CHAINS := $(BUILD)/sdn_top/place.log
endif
REPORT_PLANE_RUN := $(BUILD)/signoff/sdn_plane$(REPORT_VARIANT)
REPORT_TOP_RUN := $(BUILD)/signoff/sdn_top$(REPORT_VARIANT)

# the top's constraints, one file a mode: PREFIX.func.sdc and PREFIX.shift.sdc
REPORT_TOP_SDC_PREFIX := constraints/sdn_top$(HANDOFF_SDC_VARIANT)

# worst paths of both levels' sign-off runs
# The last section weighs a period a tenth shorter than the release's own.
SIGNOFF_RUNS = $(REPORT_PLANE_RUN) $(REPORT_TOP_RUN)
WORST_PATHS ?= runs/worst-paths.txt
WORST_BROKEN ?= $(REPORT_WORK)/broken/worst-paths
WORST_PERIOD ?= $(if $(filter 1.3 1.4 1.5 1.6,$(HANDOFF_RELEASE)),757,826)

.PHONY: worst-paths worst-paths-broken
worst-paths:
	python3 scripts/worst_paths.py $(SIGNOFF_RUNS:%=--run %) --out $(WORST_PATHS) \
	  --name "$(RUN_NAME)" --commit $(RUN_COMMIT) --period $(WORST_PERIOD)

# Damage copies of the reports, and expect the script to fail on each: the
# worst path without its slack row, then the worst path taken out.
worst-paths-broken:
	rm -rf $(WORST_BROKEN)
	for run in $(notdir $(SIGNOFF_RUNS)); do \
	  mkdir -p $(WORST_BROKEN)/$$run; \
	  ( cd $(BUILD)/signoff/$$run && cp --parents report.json layout/final.v timing/*/*/setup.rpt \
	    timing/*/*/hold.rpt timing/*/*/sta.tsv $(abspath $(WORST_BROKEN))/$$run ); \
	done
	cp $(WORST_BROKEN)/$(notdir $(REPORT_PLANE_RUN))/timing/func/SS/setup.rpt $(WORST_BROKEN)/setup.rpt
	for damage in row worst; do \
	  python3 scripts/break_reports.py $(WORST_BROKEN)/setup.rpt $$damage \
	    $(WORST_BROKEN)/$(notdir $(REPORT_PLANE_RUN))/timing/func/SS/setup.rpt; \
	  if python3 scripts/worst_paths.py $(addprefix --run $(WORST_BROKEN)/,$(notdir $(SIGNOFF_RUNS))) \
	    --out $(WORST_BROKEN)/worst-paths.txt > $(WORST_BROKEN)/$$damage.log; then \
	    cat $(WORST_BROKEN)/$$damage.log; echo "worst-paths-broken: the script passed a damaged report"; exit 1; fi; \
	  tail -2 $(WORST_BROKEN)/$$damage.log; \
	  grep -q '^WORST PATHS FAIL' $(WORST_BROKEN)/$$damage.log; \
	done
	@echo "worst-paths-broken: the script failed on both damaged reports, as it must"

# bus plan of the final layouts, written into doc/bus_plan.rst
# OpenROAD's sta times the flat design with the engine that sign-off uses, one
# session a mode and corner side by side. BUS_TIMER="$(LAYOUT)" runs the same
# script in the layout tool, far faster but a few ps apart on some paths.
BUS_TIMER ?= sta -no_splash -exit
BUS_PLAN_WORK ?= $(REPORT_WORK)/bus_plan
BUS_PLAN_DOC ?= doc/bus_plan.rst
BUS_CASES := func_slow func_fast shift_slow shift_fast
BUS_INPUTS = FLAT_TOP_NETLIST=$(REPORT_LEVELS)/sdn_top/6_final.v FLAT_TOP_SPEF=$(REPORT_LEVELS)/sdn_top/6_final.spef \
  FLAT_PLANE_NETLIST=$(REPORT_LEVELS)/sdn_plane/6_final.v FLAT_PLANE_SPEF=$(REPORT_LEVELS)/sdn_plane/6_final.spef \
  FLAT_SDC_PREFIX=$(REPORT_TOP_SDC_PREFIX)

.PHONY: bus-plan bus-plan-broken
bus-plan:
	mkdir -p $(BUS_PLAN_WORK)
	echo "bus-plan: timing $(BUS_CASES) side by side, logs in $(BUS_PLAN_WORK)"
	pids=""; \
	for case in $(BUS_CASES); do \
	  $(BUS_INPUTS) BUS_MODE=$${case%_*} BUS_CORNER=$${case#*_} \
	    $(BUS_TIMER) scripts/bus_figures.tcl > $(BUS_PLAN_WORK)/timing_$$case.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for case in $(BUS_CASES); do \
	  grep "^BUS DONE" $(BUS_PLAN_WORK)/timing_$$case.log || { tail -20 $(BUS_PLAN_WORK)/timing_$$case.log; failed=1; }; \
	done; \
	test $$failed = 0
	python3 scripts/bus_wires.py --top-def $(REPORT_LEVELS)/sdn_top/6_final.def --plane-lef $(REPORT_PLANE_LEF) \
	  --json $(BUS_PLAN_WORK)/wires.json > $(BUS_PLAN_WORK)/wires.log || { tail -20 $(BUS_PLAN_WORK)/wires.log; exit 1; }
	tail -1 $(BUS_PLAN_WORK)/wires.log
	python3 scripts/bus_plan.py --wires $(BUS_PLAN_WORK)/wires.json \
	  --timing $(BUS_CASES:%=$(BUS_PLAN_WORK)/timing_%.log) --doc $(BUS_PLAN_DOC) --build $(BUILD) \
	  --levels $(REPORT_LEVELS) --runs $(REPORT_TOP_RUN) $(REPORT_PLANE_RUN) --name "$(RUN_NAME)" --commit $(RUN_COMMIT)

# Drop one bus from a copy of a timer run, and expect the table writer to fail.
bus-plan-broken:
	mkdir -p $(BUS_PLAN_WORK)/broken
	cp $(BUS_PLAN_DOC) $(BUS_PLAN_WORK)/broken/bus_plan.rst
	for case in $(BUS_CASES); do \
	  grep -v "^BUS	se/credit_up	func	slow" $(BUS_PLAN_WORK)/timing_$$case.log > $(BUS_PLAN_WORK)/broken/timing_$$case.log || true; \
	done
	! cmp -s $(BUS_PLAN_WORK)/timing_func_slow.log $(BUS_PLAN_WORK)/broken/timing_func_slow.log
	if python3 scripts/bus_plan.py --wires $(BUS_PLAN_WORK)/wires.json \
	  --timing $(BUS_CASES:%=$(BUS_PLAN_WORK)/broken/timing_%.log) --doc $(BUS_PLAN_WORK)/broken/bus_plan.rst \
	  --build $(BUILD) --levels $(REPORT_LEVELS) --runs $(REPORT_TOP_RUN) $(REPORT_PLANE_RUN) \
	  | tee $(BUS_PLAN_WORK)/broken/plan.log; then \
	  echo "bus-plan-broken: the table writer passed a timer run without a bus"; exit 1; fi
	grep -q '^BUS PLAN FAIL' $(BUS_PLAN_WORK)/broken/plan.log
	@echo "bus-plan-broken: the table writer failed, as it must"

# Pictures of the routed levels for the README and the plan. Set PICTURE_DIR
# to keep another release's pictures beside those in doc.
.PHONY: pictures
PICTURE_RESOLUTION_sdn_top := 0.33
PICTURE_RESOLUTION_sdn_plane := 0.23
PICTURE_DIR ?= doc

pictures: $(REPORT_LEVELS)/sdn_plane/finish.done $(REPORT_LEVELS)/sdn_top/finish.done
	mkdir -p $(PICTURE_DIR)
	for level in sdn_plane sdn_top; do \
	  echo "pictures: $$level"; \
	  resolution=$(PICTURE_RESOLUTION_sdn_top); \
	  if [ $$level = sdn_plane ]; then resolution=$(PICTURE_RESOLUTION_sdn_plane); fi; \
	  QT_QPA_PLATFORM=offscreen DESIGN=$$level DEF=$(REPORT_LEVELS)/$$level/6_final.def PLANE_LEF=$(REPORT_PLANE_LEF) \
	    IMAGE=$(PICTURE_DIR)/$${level}_routed.png IMAGE_RESOLUTION=$$resolution \
	    openroad -no_splash -exit flow/picture.tcl > $(REPORT_WORK)/picture_$$level.log 2>&1 \
	    || { tail -20 $(REPORT_WORK)/picture_$$level.log; exit 1; }; \
	  test -s $(PICTURE_DIR)/$${level}_routed.png || { echo "pictures: no picture of $$level"; exit 1; }; \
	done

# Spare groups and revision cells of release 1.4's final levels, written into
# the integration notes. flow/spare.mk is read after this file, so the folder
# is written out here.
SPARE_TABLE_LEVELS := $(BUILD)/spare
SPARE_TABLE_WORK := $(SPARE_TABLE_LEVELS)/spare_table
SPARE_TABLE_DOC ?= doc/integration.rst
SPARE_TABLE_INPUTS = --plane-def $(SPARE_TABLE_LEVELS)/sdn_plane/6_final.def \
  --top-def $(SPARE_TABLE_LEVELS)/sdn_top/6_final.def --cells flow/spare_cells.txt

.PHONY: spare-table spare-table-broken
spare-table: $(SPARE_TABLE_LEVELS)/sdn_plane/finish.done $(SPARE_TABLE_LEVELS)/sdn_top/finish.done
	python3 scripts/spare_table.py $(SPARE_TABLE_INPUTS) --doc $(SPARE_TABLE_DOC) --run "$(RUN_NAME)"

# Take one spare flop out of a copy of the partition's DEF, and expect the
# table writer to fail on the group that lacks it.
SPARE_TABLE_BROKEN_CELL := spare_g00_flop_1
spare-table-broken: $(SPARE_TABLE_LEVELS)/sdn_plane/finish.done $(SPARE_TABLE_LEVELS)/sdn_top/finish.done
	mkdir -p $(SPARE_TABLE_WORK)/broken
	cp $(SPARE_TABLE_DOC) $(SPARE_TABLE_WORK)/broken/integration.rst
	grep -v '^ *- $(SPARE_TABLE_BROKEN_CELL) ' $(SPARE_TABLE_LEVELS)/sdn_plane/6_final.def \
	  > $(SPARE_TABLE_WORK)/broken/sdn_plane.def || true
	! cmp -s $(SPARE_TABLE_LEVELS)/sdn_plane/6_final.def $(SPARE_TABLE_WORK)/broken/sdn_plane.def
	if python3 scripts/spare_table.py $(SPARE_TABLE_INPUTS) --plane-def $(SPARE_TABLE_WORK)/broken/sdn_plane.def \
	  --doc $(SPARE_TABLE_WORK)/broken/integration.rst | tee $(SPARE_TABLE_WORK)/broken/table.log; then \
	  echo "spare-table-broken: the table writer passed a group without a flop"; exit 1; fi
	grep -q '^SPARE TABLE FAIL' $(SPARE_TABLE_WORK)/broken/table.log
	grep -q 'group g00 has no flop_1' $(SPARE_TABLE_WORK)/broken/table.log
	@echo "spare-table-broken: the table writer failed on the group without a flop, as it must"
