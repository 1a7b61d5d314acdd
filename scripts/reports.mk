# Reports from the final layouts

# Name the run in the generated files, and the commit whose sources it was built from.
RUN_NAME ?=
RUN_COMMIT ?= HEAD

# worst paths of both levels' sign-off runs
SIGNOFF_RUNS = $(BUILD)/signoff/sdn_plane $(BUILD)/signoff/sdn_top
WORST_PATHS ?= runs/worst-paths.txt
WORST_BROKEN = $(BUILD)/broken/worst-paths

.PHONY: worst-paths worst-paths-broken
worst-paths:
	python3 scripts/worst_paths.py $(SIGNOFF_RUNS:%=--run %) --out $(WORST_PATHS) \
	  --name "$(RUN_NAME)" --commit $(RUN_COMMIT)

# Damage copies of the reports, and expect the script to fail on each: the
# worst path without its slack row, then the worst path taken out.
worst-paths-broken:
	rm -rf $(WORST_BROKEN)
	for level in sdn_plane sdn_top; do \
	  mkdir -p $(WORST_BROKEN)/$$level; \
	  ( cd $(BUILD)/signoff/$$level && cp --parents report.json layout/final.v timing/*/*/setup.rpt \
	    timing/*/*/hold.rpt timing/*/*/sta.tsv $(abspath $(WORST_BROKEN))/$$level ); \
	done
	cp $(WORST_BROKEN)/sdn_plane/timing/func/SS/setup.rpt $(WORST_BROKEN)/setup.rpt
	for damage in row worst; do \
	  python3 scripts/break_reports.py $(WORST_BROKEN)/setup.rpt $$damage \
	    $(WORST_BROKEN)/sdn_plane/timing/func/SS/setup.rpt; \
	  if python3 scripts/worst_paths.py $(addprefix --run $(WORST_BROKEN)/,sdn_plane sdn_top) \
	    --out $(WORST_BROKEN)/worst-paths.txt > $(WORST_BROKEN)/$$damage.log; then \
	    cat $(WORST_BROKEN)/$$damage.log; echo "worst-paths-broken: the script passed a damaged report"; exit 1; fi; \
	  tail -2 $(WORST_BROKEN)/$$damage.log; \
	  grep -q '^WORST PATHS FAIL' $(WORST_BROKEN)/$$damage.log; \
	done
	@echo "worst-paths-broken: the script failed on both damaged reports, as it must"
