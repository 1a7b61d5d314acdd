# Own checks of the release 1.1 ECO

# Every own check of release 1.0 has a twin here that reads the ECO'd design,
# and so does its broken-input run, which must fail:
#   eco-check-floorplan-final           floorplan and scan-chain rules on the ECO'd partition's final DEF
#   eco-check-floorplan-broken-chains   the same rules on a copy with one clk flop spliced into the
#                                       ring_clk chain 7, which must fail the chain-clock rule alone
#   eco-check-targets, -broken          layout targets of both ECO'd levels, then on broken copies
#   eco-flat-timing, -broken            flat timing of the ECO'd top with its four partitions, then
#                                       with a slow wire into u_plane_sw
#   eco-clock-check, -broken            clock trees across the ECO'd hierarchy, then with a slow clk
#                                       wire into u_plane_se
#   eco-latency, -broken                bus latency of the ECO'd RTL, then with a longer lane
#   eco-reset-check, -broken            four-state reset of the ECO'd RTL, then with a lost reset
#   eco-scan-shift, -broken             shift through every chain of the ECO'd netlists, against the
#                                       ECO's chain lengths, then through the ECO'd RTL
#
# Included from eco/eco.mk, which gives ECO and ECO_SRC. The level folders,
# their done files, sources and chain lengths can be pointed elsewhere, as
# release 1.2's checks in eco/power.mk do, or at release 1.0's levels as a
# trial of these rules:
#   make ECO_PLANE_DIR=build/sdn_plane ECO_TOP_DIR=build/sdn_top ECO_PLANE_DONE= ECO_TOP_DONE= \
#     ECO_PLANE_CHAINS=chains.txt ECO_OWN=folder eco-own-checks
# where chains.txt holds the stitch lines of build/sdn_plane/place.log.

# ECO'd levels, and the targets that finish them
ECO_PLANE_DIR ?= $(ECO)/sdn_plane
ECO_TOP_DIR ?= $(ECO)/sdn_top
ECO_PLANE_DONE ?= eco-finish-sdn_plane
ECO_TOP_DONE ?= eco-finish-sdn_top
ECO_LEVELS_DONE = $(ECO_PLANE_DONE) $(ECO_TOP_DONE)

# the ECO'd RTL and bench, and the results
ECO_OWN_SRC ?= $(ECO_SRC)
ECO_OWN_RTL ?= $(ECO_RTL_sdn_top)
ECO_OWN ?= $(ECO)/own
ECO_BROKEN = $(ECO_OWN)/broken

# ECO'd RTL and the bench models
ECO_OWN_MODELS = $(sort $(wildcard $(ECO_OWN_SRC)/tb/models/*.sv))
ECO_OWN_SOURCES = $(ECO_OWN_RTL) $(ECO_OWN_MODELS)
ECO_OWN_CASE ?= $(firstword $(wildcard tests/cases-1.1/flush) tests/cases/flush)

ECO_SIGNOFF_OWN_STEPS := eco-check-floorplan-final eco-check-floorplan-broken-chains \
  eco-check-targets eco-check-targets-broken eco-flat-timing eco-flat-timing-broken \
  eco-clock-check eco-clock-check-broken eco-latency eco-latency-broken \
  eco-reset-check eco-reset-check-broken eco-scan-shift eco-scan-shift-broken

.PHONY: eco-own-checks $(ECO_SIGNOFF_OWN_STEPS)

eco-own-checks:
	scripts/run_steps.sh $(ECO_OWN)/steps $(ECO_SIGNOFF_OWN_STEPS)

# floorplan and scan chains of the partition
ECO_FLOORPLAN_ARGS ?=
eco-check-floorplan-final: $(ECO_PLANE_DONE)
	@mkdir -p $(ECO_OWN)
	python3 scripts/check_floorplan.py --def $(ECO_PLANE_DIR)/6_final.def --level sdn_plane $(ECO_FLOORPLAN_ARGS) \
	  | tee $(ECO_OWN)/floorplan.log

# A clk flop on the ring_clk chain fails hold in shift, which neither the
# shift constraints nor the zero-delay scan simulation can see, so the
# floorplan check must catch it. Run the check on the real DEF and on a copy
# with one such flop, and require the copy's chain-clock line to be its only miss.
ECO_CHAIN_CLOCK_MISS = check_floorplan: FAIL chain 7 is clocked by ring_clk alone (found clk, ring_clk)
eco-check-floorplan-broken-chains: $(ECO_PLANE_DONE)
	@mkdir -p $(ECO_BROKEN)
	python3 scripts/check_floorplan.py --def $(ECO_PLANE_DIR)/6_final.def --level sdn_plane $(ECO_FLOORPLAN_ARGS) \
	  > $(ECO_BROKEN)/chains_real.log \
	  || { grep FAIL $(ECO_BROKEN)/chains_real.log; echo "eco-check-floorplan-broken-chains: the real DEF fails"; exit 1; }
	python3 scripts/break_chains.py $(ECO_PLANE_DIR)/6_final.def $(ECO_BROKEN)/chains.def
	if python3 scripts/check_floorplan.py --def $(ECO_BROKEN)/chains.def --level sdn_plane $(ECO_FLOORPLAN_ARGS) \
	  > $(ECO_BROKEN)/chains.log; then \
	  echo "eco-check-floorplan-broken-chains: the check passed a clk flop on the ring_clk chain"; exit 1; fi
	grep ': FAIL ' $(ECO_BROKEN)/chains.log || true
	test "$$(grep ': FAIL ' $(ECO_BROKEN)/chains.log)" = "$(ECO_CHAIN_CLOCK_MISS)" \
	  || { echo "eco-check-floorplan-broken-chains: the chain-clock rule was not the only miss"; exit 1; }
	@echo "eco-check-floorplan-broken-chains: the check failed on the chain-clock rule, as it must"

# layout targets
eco-check-targets: $(ECO_LEVELS_DONE)
	@mkdir -p $(ECO_OWN)
	python3 scripts/check_targets.py --plane-def $(ECO_PLANE_DIR)/6_final.def --top-def $(ECO_TOP_DIR)/6_final.def \
	  --plane-lef $(ECO_PLANE_DIR)/sdn_plane.lef | tee $(ECO_OWN)/targets.log

eco-check-targets-broken: $(ECO_LEVELS_DONE)
	python3 scripts/break_targets.py $(ECO_PLANE_DIR)/6_final.def $(ECO_TOP_DIR)/6_final.def $(ECO_BROKEN)
	if python3 scripts/check_targets.py --plane-def $(ECO_BROKEN)/plane.def --top-def $(ECO_BROKEN)/top.def \
	  --plane-lef $(ECO_PLANE_DIR)/sdn_plane.lef | tee $(ECO_BROKEN)/targets.log; then \
	  echo "eco-check-targets-broken: the check passed broken layouts"; exit 1; fi
	for figure in "sdn_plane SLVT share" "sdn_plane routing layers" "channel sw to notch" "sdn_top nets over partitions"; do \
	  grep -q "^$$figure .*FAIL" $(ECO_BROKEN)/targets.log || { echo "eco-check-targets-broken: $$figure did not fail"; exit 1; }; \
	done
	@echo "eco-check-targets-broken: the check failed every fault, as it must"

# flat timing and clock trees, with both ECO'd levels in place of release 1.0's
ECO_FLAT_SDC ?= constraints/sdn_top
ECO_FLAT_INPUTS = FLAT_TOP_NETLIST=$(ECO_TOP_DIR)/6_final.v FLAT_PLANE_NETLIST=$(ECO_PLANE_DIR)/6_final.v \
  FLAT_PLANE_SPEF=$(ECO_PLANE_DIR)/6_final.spef FLAT_SDC_PREFIX=$(ECO_FLAT_SDC)

eco-flat-timing: $(ECO_LEVELS_DONE)
	@mkdir -p $(ECO_OWN)
	$(ECO_FLAT_INPUTS) FLAT_TOP_SPEF=$(ECO_TOP_DIR)/6_final.spef sta -no_splash -exit tests/flat/flat_timing.tcl \
	  | tee $(ECO_OWN)/flat_timing.log
	grep -q '^FLAT PASS' $(ECO_OWN)/flat_timing.log

eco-flat-timing-broken: $(ECO_LEVELS_DONE)
	@mkdir -p $(ECO_BROKEN)
	python3 tests/flat/break_spef.py $(ECO_TOP_DIR)/6_final.spef $(ECO_BROKEN)/flat_top.spef '$(FLAT_BROKEN_PIN)' 2000
	if $(ECO_FLAT_INPUTS) FLAT_TOP_SPEF=$(ECO_BROKEN)/flat_top.spef sta -no_splash -exit tests/flat/flat_timing.tcl \
	  | tee $(ECO_BROKEN)/flat_timing.log; then \
	  echo "eco-flat-timing-broken: the check passed a broken top"; exit 1; fi
	grep -q '^FLAT FAIL' $(ECO_BROKEN)/flat_timing.log || { echo "eco-flat-timing-broken: no FLAT FAIL line"; exit 1; }
	awk '$$1 == "func" && $$2 == "slow" && $$3 == "u_plane_sw" && $$4 == "in" && $$5 == "setup" && $$6 == "bus" \
	  && $$7 < 0 { found = 1 } END { exit !found }' $(ECO_BROKEN)/flat_timing.log \
	  || { echo "eco-flat-timing-broken: setup into u_plane_sw did not fail"; exit 1; }
	@echo "eco-flat-timing-broken: the check failed on the broken top, as it must"

eco-clock-check: $(ECO_LEVELS_DONE)
	@mkdir -p $(ECO_OWN)
	$(ECO_FLAT_INPUTS) FLAT_TOP_SPEF=$(ECO_TOP_DIR)/6_final.spef sta -no_splash -exit tests/clocks/clock_check.tcl \
	  | tee $(ECO_OWN)/clock_check.log
	grep -q '^CLOCKS PASS' $(ECO_OWN)/clock_check.log

eco-clock-check-broken: $(ECO_LEVELS_DONE)
	@mkdir -p $(ECO_BROKEN)
	python3 tests/flat/break_spef.py $(ECO_TOP_DIR)/6_final.spef $(ECO_BROKEN)/clock_top.spef '$(CLOCK_BROKEN_PIN)' 50
	if $(ECO_FLAT_INPUTS) FLAT_TOP_SPEF=$(ECO_BROKEN)/clock_top.spef sta -no_splash -exit tests/clocks/clock_check.tcl \
	  | tee $(ECO_BROKEN)/clock_check.log; then \
	  echo "eco-clock-check-broken: the check passed a broken top"; exit 1; fi
	grep -q '^CLOCKS FAIL' $(ECO_BROKEN)/clock_check.log || { echo "eco-clock-check-broken: no CLOCKS FAIL line"; exit 1; }
	awk '$$1 == "clk" && $$3 == "u_plane_se" && NF == 11 && $$11 == "FAIL" { found = 1 } END { exit !found }' \
	  $(ECO_BROKEN)/clock_check.log || { echo "eco-clock-check-broken: the balance of u_plane_se did not fail"; exit 1; }
	@echo "eco-clock-check-broken: the check failed on the broken top, as it must"

# bus latency of the ECO'd RTL
ECO_LATENCY_ARGS = +case=$(ECO_OWN_CASE) +input_limit=5 +output_limit=6

eco-latency: $(ECO_OWN_SRC)/sources.done
	$(call own_run,latency_tb,$(ECO_OWN)/latency/latency.log,LATENCY,\
	  tests/latency/latency_tb.sv $(ECO_OWN_SOURCES) $(ECO_LATENCY_ARGS))

# Give the south-west lane one station more than the others
eco-latency-broken: $(ECO_OWN_SRC)/sources.done
	@mkdir -p $(ECO_BROKEN)/latency
	sed 's/^  sdn_top_lane u_lane_sw (/  sdn_top_lane #(.STAGES (5)) u_lane_sw (/' $(ECO_OWN_SRC)/rtl/sdn_top.sv \
	  > $(ECO_BROKEN)/latency/sdn_top.sv
	! cmp -s $(ECO_OWN_SRC)/rtl/sdn_top.sv $(ECO_BROKEN)/latency/sdn_top.sv
	$(call own_run_broken,latency_tb,$(ECO_BROKEN)/latency/latency.log,LATENCY,\
	  tests/latency/latency_tb.sv $(filter-out $(ECO_OWN_SRC)/rtl/sdn_top.sv,$(ECO_OWN_SOURCES)) \
	  $(ECO_BROKEN)/latency/sdn_top.sv $(ECO_LATENCY_ARGS))

# four-state reset of the ECO'd RTL
eco-reset-check: $(ECO_OWN_SRC)/sources.done
	$(call own_run,reset_tb,$(ECO_OWN)/reset/reset.log,RESET,\
	  tests/reset/reset_tb.sv $(ECO_OWN_SOURCES) +case=$(ECO_OWN_CASE))

# Take the reset off the partitions' output credit counters
eco-reset-check-broken: $(ECO_OWN_SRC)/sources.done
	@mkdir -p $(ECO_BROKEN)/reset
	sed "s/credits   <= 5'd16;/credits   <= credits;/" $(ECO_OWN_SRC)/rtl/sdn_drain.sv > $(ECO_BROKEN)/reset/sdn_drain.sv
	! cmp -s $(ECO_OWN_SRC)/rtl/sdn_drain.sv $(ECO_BROKEN)/reset/sdn_drain.sv
	$(call own_run_broken,reset_tb,$(ECO_BROKEN)/reset/reset.log,RESET,\
	  tests/reset/reset_tb.sv $(filter-out $(ECO_OWN_SRC)/rtl/sdn_drain.sv,$(ECO_OWN_SOURCES)) \
	  $(ECO_BROKEN)/reset/sdn_drain.sv +case=$(ECO_OWN_CASE))

# Scan shift through the ECO'd netlists. The ECO writes the partition's chain
# lengths, and the top's chains keep release 1.0's stitch.
ECO_PLANE_CHAINS ?= $(ECO_PLANE_DIR)/chains.txt
ECO_TOP_PLACE_LOG ?= $(BUILD)/sdn_top/place.log
ECO_SCAN_NETLISTS = $(ECO_TOP_DIR)/6_final.v $(ECO_PLANE_DIR)/6_final.v
ECO_SCAN_LENGTHS = $(ECO_OWN)/scan/lengths.txt
ECO_SCAN_SRAM_MODELS = $(filter-out %_ASAP7_75t_R.sv,$(ECO_OWN_MODELS))

eco-scan-shift: $(ECO_LEVELS_DONE) $(ECO_OWN_SRC)/sources.done $(SCAN_BUILD)/cells/.done
	@mkdir -p $(ECO_OWN)/scan
	@for file in $(ECO_PLANE_CHAINS) $(ECO_TOP_PLACE_LOG) $(ECO_SCAN_NETLISTS); do \
	  test -f $$file || { echo "eco-scan-shift: missing $$file"; exit 1; }; \
	done

# List the partition's chains 0 to 7 once for each of its four places, then the top's chains 32 to 35
	for plane in 0 1 2 3; do \
	  sed -n 's/^scan: chain \([0-7]\) of \([0-9]*\) flops.*/\1 \2/p' $(ECO_PLANE_CHAINS) | sort -n | cut -d' ' -f2; \
	done > $(ECO_SCAN_LENGTHS)
	sed -n 's/^scan: chain \(3[2-5]\) of \([0-9]*\) flops.*/\1 \2/p' $(ECO_TOP_PLACE_LOG) | sort -n | cut -d' ' -f2 \
	  >> $(ECO_SCAN_LENGTHS)
	@test $$(wc -l < $(ECO_SCAN_LENGTHS)) -eq 36 \
	  || { echo "eco-scan-shift: $$(wc -l < $(ECO_SCAN_LENGTHS)) of 36 chain lengths"; exit 1; }

	$(call own_run,scan_tb,$(ECO_OWN)/scan/scan.log,SCAN,\
	  tests/scan/scan_tb.sv $(ECO_SCAN_NETLISTS) $(wildcard $(SCAN_BUILD)/cells/*.v) $(ECO_SCAN_SRAM_MODELS) \
	  $(SCAN_SHIFT_ARGS) +lengths=$(ECO_SCAN_LENGTHS))

# The RTL leaves its chains to the layout, so not one of them shifts there
eco-scan-shift-broken: $(ECO_OWN_SRC)/sources.done
	$(call own_run_broken,scan_tb,$(ECO_BROKEN)/scan/scan.log,SCAN,\
	  tests/scan/scan_tb.sv $(ECO_OWN_SOURCES) $(SCAN_SHIFT_ARGS))
