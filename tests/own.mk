# Own checks: bus latency, four-state reset, scan shift

# The Makefile gives BUILD, SIMULATE and RTL_sdn_top. Sources are read when a
# recipe runs, so this file can be included anywhere after tools/tools.mk.
OWN_MODELS = $(sort $(wildcard tb/models/*.sv))
OWN_SOURCES = $(RTL_sdn_top) $(OWN_MODELS)
OWN_CASE ?= tests/cases/flush

# Run a bench and require its verdict line: $(1) top, $(2) log, $(3) verdict word, then sources and plusargs
define own_run
	@mkdir -p $(dir $(2))
	@echo "$(1): simulating, log in $(2)"
	$(SIMULATE) --top $(1) $(4) 2>&1 | tee $(2)
	@grep -q '^$(3) PASS' $(2) || { echo "$(1): no $(3) PASS line in $(2)"; exit 1; }
endef

# Run a bench on a broken design and require it to fail
define own_run_broken
	@mkdir -p $(dir $(2))
	@echo "$(1): simulating a broken design, log in $(2)"
	if $(SIMULATE) --top $(1) $(4) 2>&1 | tee $(2); then \
	  echo "$(1): the check passed a broken design"; exit 1; fi
	@grep -q '^$(3) FAIL' $(2) || { echo "$(1): no $(3) FAIL line in $(2)"; exit 1; }
	@echo "$(1): the check failed on the broken design, as it must"
endef

.PHONY: own-checks latency latency-broken reset-check reset-check-broken scan-shift scan-shift-broken

own-checks: latency reset-check scan-shift

# Bus latency, input port to partition pins and back. Every accepted quad must
# reach the partitions, so the case can have no marker error or reset.
LATENCY_BUILD = $(BUILD)/own_latency
LATENCY_ARGS = +case=$(OWN_CASE) +input_limit=5 +output_limit=6

latency:
	$(call own_run,latency_tb,$(LATENCY_BUILD)/latency.log,LATENCY,\
	  tests/latency/latency_tb.sv $(OWN_SOURCES) $(LATENCY_ARGS))

# Give the south-west lane one station more than the others
latency-broken:
	@mkdir -p $(LATENCY_BUILD)/broken
	sed 's/^  sdn_top_lane u_lane_sw (/  sdn_top_lane #(.STAGES (5)) u_lane_sw (/' rtl/sdn_top.sv \
	  > $(LATENCY_BUILD)/broken/sdn_top.sv
	! cmp -s rtl/sdn_top.sv $(LATENCY_BUILD)/broken/sdn_top.sv
	$(call own_run_broken,latency_tb,$(LATENCY_BUILD)/broken/latency.log,LATENCY,\
	  tests/latency/latency_tb.sv $(filter-out rtl/sdn_top.sv,$(OWN_SOURCES)) $(LATENCY_BUILD)/broken/sdn_top.sv \
	  $(LATENCY_ARGS))

# Four-state reset, from unknown registers and SRAM words
RESET_BUILD = $(BUILD)/own_reset
RESET_ARGS = +case=$(OWN_CASE)

reset-check:
	$(call own_run,reset_tb,$(RESET_BUILD)/reset.log,RESET,\
	  tests/reset/reset_tb.sv $(OWN_SOURCES) $(RESET_ARGS))

# Take the reset off the partitions' output credit counters
reset-check-broken:
	@mkdir -p $(RESET_BUILD)/broken
	sed "s/credits   <= 5'd16;/credits   <= credits;/" rtl/sdn_drain.sv > $(RESET_BUILD)/broken/sdn_drain.sv
	! cmp -s rtl/sdn_drain.sv $(RESET_BUILD)/broken/sdn_drain.sv
	$(call own_run_broken,reset_tb,$(RESET_BUILD)/broken/reset.log,RESET,\
	  tests/reset/reset_tb.sv $(filter-out rtl/sdn_drain.sv,$(OWN_SOURCES)) $(RESET_BUILD)/broken/sdn_drain.sv \
	  $(RESET_ARGS))

# Scan shift through every chain of the final netlists, with the kit's cell
# models. The kit has RVT models only, so the LVT and SLVT ones are renamed copies.
# SCAN_LENGTHS names a file of the stitched chain lengths, one decimal line a
# chain in port order, which the measured lengths must then equal. By default
# it is written from the stitch lines of both levels' placement logs.
SCAN_BUILD = $(BUILD)/own_scan
SCAN_NETLISTS ?= $(BUILD)/sdn_top/6_final.v $(BUILD)/sdn_plane/6_final.v
SCAN_CELL_DIR = $(PLATFORM_DIR)/verilog/stdcell
SCAN_CELL_MODELS = $(wildcard $(SCAN_CELL_DIR)/asap7sc7p5t_*_RVT_*.v)
SCAN_EMPTY_MODELS = $(wildcard $(SCAN_CELL_DIR)/empty.v)
# The kit's models stand for its cells, so only the SRAM models come from the bench.
SCAN_SRAM_MODELS = $(filter-out %_ASAP7_75t_R.sv,$(OWN_MODELS))
SCAN_LENGTHS ?= $(SCAN_BUILD)/lengths.txt
SCAN_SHIFT_ARGS = +max_length=4000 +seed=1
SCAN_ARGS = $(SCAN_SHIFT_ARGS) $(if $(SCAN_LENGTHS),+lengths=$(SCAN_LENGTHS))

# Take the final netlists from each level's finish stage
$(BUILD)/sdn_top/6_final.v $(BUILD)/sdn_plane/6_final.v: $(BUILD)/%/6_final.v: $(BUILD)/%/finish.done
	@test -f $@ || { echo "scan-shift: the finish stage of $* wrote no $@"; exit 1; }

# List the partition's chains 0 to 7 once for each of its four places, then the
# top's chains 32 to 35
$(SCAN_BUILD)/lengths.txt: $(BUILD)/sdn_plane/place.done $(BUILD)/sdn_top/place.done
	@mkdir -p $(@D)
	for plane in 0 1 2 3; do \
	  sed -n 's/^scan: chain \([0-7]\) of \([0-9]*\) flops.*/\1 \2/p' $(BUILD)/sdn_plane/place.log | sort -n | cut -d' ' -f2; \
	done > $@
	sed -n 's/^scan: chain \(3[2-5]\) of \([0-9]*\) flops.*/\1 \2/p' $(BUILD)/sdn_top/place.log | sort -n | cut -d' ' -f2 >> $@
	@test $$(wc -l < $@) -eq 36 || { echo "scan-shift: $$(wc -l < $@) of 36 chain lengths in the placement logs"; rm -f $@; exit 1; }

# Strip the kit's primitives from every copy and keep one set of them apart,
# because each model file repeats them. Routed netlists also hold fill, decap
# and tap cells, whose empty modules the kit keeps in a file of their own.
$(SCAN_BUILD)/cells/.done: $(SCAN_CELL_MODELS) $(SCAN_EMPTY_MODELS)
	@mkdir -p $(@D)
	@test -n "$(SCAN_CELL_MODELS)" || { echo "scan-shift: no cell models in $(SCAN_CELL_DIR)"; exit 1; }
	@test -n "$(SCAN_EMPTY_MODELS)" || { echo "scan-shift: no empty.v for fill and tap cells in $(SCAN_CELL_DIR)"; exit 1; }
	rm -f $(@D)/*.v
	sed -n '/^primitive/,/^endprimitive/p' $(filter %_INVBUF_RVT_TT_201020.v,$(SCAN_CELL_MODELS)) > $(@D)/primitives.v
	@test -s $(@D)/primitives.v || { echo "scan-shift: no primitives in $(filter %_INVBUF_RVT_TT_201020.v,$(SCAN_CELL_MODELS))"; exit 1; }
	for model in $(SCAN_CELL_MODELS); do \
	  name=$$(basename $$model .v); \
	  sed '/^primitive/,/^endprimitive/d' $$model > $(@D)/$$name.v; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(@D)/$$name.v > $(@D)/$${name}_lvt.v; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(@D)/$$name.v > $(@D)/$${name}_slvt.v; \
	done
	cp $(SCAN_EMPTY_MODELS) $(@D)/empty.v
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(SCAN_EMPTY_MODELS) > $(@D)/empty_lvt.v
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(SCAN_EMPTY_MODELS) > $(@D)/empty_slvt.v
	touch $@

scan-shift: $(SCAN_NETLISTS) $(SCAN_LENGTHS) $(SCAN_BUILD)/cells/.done
	$(call own_run,scan_tb,$(SCAN_BUILD)/scan.log,SCAN,\
	  tests/scan/scan_tb.sv $(SCAN_NETLISTS) $(wildcard $(SCAN_BUILD)/cells/*.v) $(SCAN_SRAM_MODELS) $(SCAN_ARGS))

# The RTL leaves its chains to the layout, so not one of them shifts there
scan-shift-broken:
	$(call own_run_broken,scan_tb,$(SCAN_BUILD)/broken/scan.log,SCAN,\
	  tests/scan/scan_tb.sv $(OWN_SOURCES) $(SCAN_SHIFT_ARGS))
