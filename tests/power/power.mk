# Power measurements of the ECO'd design

# Included after tools/tools.mk, tests/own.mk and eco/eco.mk, which give
# BUILD, SIMULATE, own_run, ECO_SRC and ECO_RTL_sdn_top.
POWER_BUILD = $(BUILD)/power
POWER_BENCH = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' designs/sdn_top-eco.json)
POWER_MODELS = $(sort $(wildcard $(ECO_SRC)/tb/models/*.sv))
POWER_SOURCES = $(ECO_RTL_sdn_top) $(POWER_BENCH) $(POWER_MODELS)

.PHONY: power-enables power-enables-broken power-eco-sources

# The copy is made by make eco-sources. It is only checked here, so that a
# power run never renews the ECO's stamps.
power-eco-sources:
	@for file in $(POWER_SOURCES); do \
	  test -f $$file || { echo "power: $$file is missing, run make eco-sources"; exit 1; }; \
	done
	@test -n "$(POWER_MODELS)" || { echo "power: no SRAM models in $(ECO_SRC)/tb/models"; exit 1; }

# Count the SRAM enables of every partition on the workload
power-enables: power-eco-sources
	$(call own_run,enables_tb,$(POWER_BUILD)/enables/enables.log,ENABLES,\
	  tests/power/enables_tb.sv $(POWER_SOURCES) +test=workload)

# A test with no case folder stops the bench at its first cycles, so no
# count may pass. The simulator ends well either way, so the log decides.
POWER_BROKEN_LOG = $(POWER_BUILD)/enables/broken/enables.log

power-enables-broken: power-eco-sources
	@mkdir -p $(dir $(POWER_BROKEN_LOG))
	@echo "enables_tb: simulating a run with no case, log in $(POWER_BROKEN_LOG)"
	$(SIMULATE) --top enables_tb tests/power/enables_tb.sv $(POWER_SOURCES) +test=no_such_case 2>&1 \
	  | tee $(POWER_BROKEN_LOG)
	@! grep -q '^ENABLES PASS' $(POWER_BROKEN_LOG) || { echo "enables_tb: the count passed a run with no case"; exit 1; }
	@grep -q '^ENABLES FAIL' $(POWER_BROKEN_LOG) || { echo "enables_tb: no ENABLES FAIL line in $(POWER_BROKEN_LOG)"; exit 1; }
	@echo "enables_tb: the count failed a run with no case, as it must"

# Power of the sign-off runs of both ECO'd levels, by class, macro, module and
# threshold voltage
POWER_SIGNOFF ?= $(BUILD)/signoff
POWER_BREAKDOWN = $(POWER_BUILD)/breakdown

.PHONY: power-breakdown power-breakdown-broken

# The variant names the release: eco for 1.1, power for 1.2
POWER_VARIANT ?= eco

power-breakdown:
	@mkdir -p $(POWER_BREAKDOWN)
	python3 scripts/power_breakdown.py $(POWER_SIGNOFF)/sdn_plane-$(POWER_VARIANT) --limits signoff/sdn_plane.limits.toml \
	  | tee $(POWER_BREAKDOWN)/sdn_plane-$(POWER_VARIANT).txt
	python3 scripts/power_breakdown.py $(POWER_SIGNOFF)/sdn_top-$(POWER_VARIANT) --limits signoff/sdn_top-$(POWER_VARIANT).toml \
	  | tee $(POWER_BREAKDOWN)/sdn_top-$(POWER_VARIANT).txt

# Cut the last field off one line of a copy of the partition's table
power-breakdown-broken:
	@mkdir -p $(POWER_BREAKDOWN)/broken/power
	cp $(POWER_SIGNOFF)/sdn_plane-eco/report.json $(POWER_BREAKDOWN)/broken/
	awk -F'\t' -v OFS='\t' 'NR == 1000 { NF = 5 } { print }' $(POWER_SIGNOFF)/sdn_plane-eco/power/instances.tsv \
	  > $(POWER_BREAKDOWN)/broken/power/instances.tsv
	if python3 scripts/power_breakdown.py $(POWER_BREAKDOWN)/broken --limits signoff/sdn_plane.limits.toml \
	  > $(POWER_BREAKDOWN)/broken/breakdown.txt; then \
	  echo "power_breakdown: a table with a short line passed"; exit 1; fi
	@echo "power_breakdown: the short line failed the breakdown, as it must"
