# Own checks of release 1.5

# Included after flow/metal.mk, which gives METAL and METAL_SRC.

METAL_OWN ?= $(METAL)/own
METAL_BROKEN ?= $(METAL)/broken
METAL_EARLY := $(METAL)/early

# Release 1.4's routed levels, as make rebuilds them, against the content
# recorded from the development build that equals closure run final-6's
RELEASE_1_4_FILES := sdn_plane/6_final.def sdn_plane/6_final.gds sdn_top/6_final.def sdn_top/6_final.gds

.PHONY: release-1.4-check release-1.4-check-broken
release-1.4-check: $(SPARE)/sdn_plane/finish.done $(SPARE)/sdn_top/finish.done
	cd $(SPARE) && sha256sum -c $(CURDIR)/eco/release-1.4.sha256
	@echo "release-1.4-check: the rebuilt levels are release 1.4's"

# Change one byte of a copy of the partition's DEF, and expect the check to fail on it alone
release-1.4-check-broken: $(SPARE)/sdn_plane/finish.done $(SPARE)/sdn_top/finish.done
	rm -rf $(METAL_BROKEN)/release-1.4
	mkdir -p $(METAL_BROKEN)/release-1.4/sdn_plane $(METAL_BROKEN)/release-1.4/sdn_top
	for file in $(RELEASE_1_4_FILES); do cp $(SPARE)/$$file $(METAL_BROKEN)/release-1.4/$$file; done
	sed -i '0,/^DIEAREA/s/^DIEAREA ( 0 0 )/DIEAREA ( 0 1 )/' $(METAL_BROKEN)/release-1.4/sdn_plane/6_final.def
	if cd $(METAL_BROKEN)/release-1.4 && sha256sum -c $(CURDIR)/eco/release-1.4.sha256 | tee ../release-1.4.log; then \
	  echo "release-1.4-check-broken: the check passed a changed DEF"; exit 1; fi
	test "$$(grep -c ': FAILED' $(METAL_BROKEN)/release-1.4.log)" = 1 \
	  && grep -q '^sdn_plane/6_final.def: FAILED' $(METAL_BROKEN)/release-1.4.log \
	  || { echo "release-1.4-check-broken: the changed DEF was not the only miss"; exit 1; }
	@echo "release-1.4-check-broken: the check failed on the changed DEF, as it must"

# Sign-off checks of release 1.5 before its change: the partition on release
# 1.4's placed layout, the top on the synthesized patched RTL
.PHONY: early-sdn_plane-$(METAL_NAME) early-sdn_top-$(METAL_NAME)
early-sdn_plane-$(METAL_NAME): $(SPARE)/sdn_plane/place.done $(METAL_SRC)/sources.done
	signoff run signoff/sdn_plane-$(METAL_NAME).toml --early $$(python3 scripts/placed_files.py $< def) \
	  --out $(METAL_EARLY)/sdn_plane

early-sdn_top-$(METAL_NAME): $(METAL)/sdn_top/1_synth.v $(METAL_SRC)/sources.done
	signoff run signoff/sdn_top-$(METAL_NAME).toml --early $< --out $(METAL_EARLY)/sdn_top

# Levels of release 1.5. A trial can point these at other levels, and clear
# the done files to take them as they are.
METAL_PLANE_DIR ?= $(METAL)/sdn_plane
METAL_TOP_DIR ?= $(METAL)/sdn_top
METAL_PLANE_DONE ?= $(METAL_PLANE_DIR)/finish.done
METAL_TOP_DONE ?= $(METAL_TOP_DIR)/finish.done
METAL_LEVELS_DONE = $(METAL_PLANE_DONE) $(METAL_TOP_DONE)
metal_dir = $(if $(filter sdn_plane,$(1)),$(METAL_PLANE_DIR),$(METAL_TOP_DIR))

# Spare groups against the plan of release 1.4, with the cells that the change
# uses connected as listed, every other one tied off, and the revision wired
METAL_SPARES := flow/metal_spares.txt
METAL_REVISION := 2
metal_spare_check = python3 scripts/check_spares.py --def $(2) --level $(1) \
  --groups $(SPARE_PLAN_GROUPS_$(1)) --distance $(SPARE_PLAN_DISTANCE_$(1)) \
  --used $(METAL_SPARES) --revision $(METAL_REVISION)

.PHONY: metal-spare-check metal-spare-check-broken
metal-spare-check: $(METAL_LEVELS_DONE) $(METAL_SPARES)
	@mkdir -p $(METAL_OWN)
	failed=0; \
	$(call metal_spare_check,sdn_plane,$(METAL_PLANE_DIR)/6_final.def) | tee $(METAL_OWN)/spares-sdn_plane.log \
	  || failed=1; \
	$(call metal_spare_check,sdn_top,$(METAL_TOP_DIR)/6_final.def) | tee $(METAL_OWN)/spares-sdn_top.log \
	  || failed=1; \
	test $$failed -eq 0

# Open the output of a cell in use, wire an input of a cell in a whole group,
# and cut revision bit 0, in a copy of a level that passes, and expect the
# planned cells, the tie-offs and the revision to fail: $(1) level
define metal_spare_broken
	$(call metal_spare_check,$(1),$(call metal_dir,$(1))/6_final.def) > $(METAL_BROKEN)/spares-$(1)-real.log \
	  || { grep ': FAIL ' $(METAL_BROKEN)/spares-$(1)-real.log; echo "$@: the real $(1) fails"; exit 1; }
	python3 scripts/break_spares.py $(call metal_dir,$(1))/6_final.def $(METAL_BROKEN)/spares-$(1).def \
	  --used $(METAL_SPARES) --level $(1)
	if $(call metal_spare_check,$(1),$(METAL_BROKEN)/spares-$(1).def) > $(METAL_BROKEN)/spares-$(1).log; then \
	  echo "$@: the check passed the broken spares of $(1)"; exit 1; fi
	grep ': FAIL \|in use:\|unplanned' $(METAL_BROKEN)/spares-$(1).log
	for rule in "[0-9]* of [0-9]* planned spare cells in use" "[0-9]* of [0-9]* other spare cells keep" \
	  "[0-9]* revision wrappers wired for revision $(METAL_REVISION)"; do \
	  grep -q "^check_spares: FAIL $$rule" $(METAL_BROKEN)/spares-$(1).log \
	    || { echo "$@: $$rule did not fail at $(1)"; exit 1; }; \
	done
endef

metal-spare-check-broken: $(METAL_LEVELS_DONE) $(METAL_SPARES)
	@mkdir -p $(METAL_BROKEN)
	$(call metal_spare_broken,sdn_plane)
	$(call metal_spare_broken,sdn_top)
	@echo "$@: the check failed the cells in use, the tie-offs and the revision at both levels, as it must"

# Floorplan and scan rules of both levels, with the spare flops counted apart
# from the chains and the top reading release 1.5's partition abstract
METAL_FLOORPLAN_ARGS_sdn_plane = $(SPARE_FLOORPLAN_ARGS_sdn_plane)
METAL_FLOORPLAN_ARGS_sdn_top = --spare-groups $(SPARE_PLAN_GROUPS_sdn_top) --partition-lef $(METAL_PLANE_DIR)/sdn_plane.lef
metal_floorplan = python3 scripts/check_floorplan.py --def $(2) --level $(1) $(METAL_FLOORPLAN_ARGS_$(1))

.PHONY: metal-check-floorplan-final metal-check-floorplan-final-broken
metal-check-floorplan-final: $(METAL_LEVELS_DONE)
	@mkdir -p $(METAL_OWN)
	failed=0; \
	$(call metal_floorplan,sdn_plane,$(METAL_PLANE_DIR)/6_final.def) | tee $(METAL_OWN)/floorplan-sdn_plane.log \
	  || failed=1; \
	$(call metal_floorplan,sdn_top,$(METAL_TOP_DIR)/6_final.def) | tee $(METAL_OWN)/floorplan-sdn_top.log \
	  || failed=1; \
	test $$failed -eq 0

# Break a copy of each level's DEF that passes, and expect the check to fail,
# the spare flop count among its misses: $(1) level
define metal_floorplan_broken
	$(call metal_floorplan,$(1),$(call metal_dir,$(1))/6_final.def) > $(METAL_BROKEN)/floorplan-$(1)-real.log \
	  || { grep ': FAIL ' $(METAL_BROKEN)/floorplan-$(1)-real.log; echo "$@: the real $(1) fails"; exit 1; }
	python3 scripts/break_floorplan.py $(call metal_dir,$(1))/6_final.def $(METAL_BROKEN)/floorplan-$(1).def
	if $(call metal_floorplan,$(1),$(METAL_BROKEN)/floorplan-$(1).def) > $(METAL_BROKEN)/floorplan-$(1).log; then \
	  echo "$@: the check passed a broken floorplan of $(1)"; exit 1; fi
	grep ': FAIL ' $(METAL_BROKEN)/floorplan-$(1).log
	grep -q ': FAIL [0-9]* spare flops (' $(METAL_BROKEN)/floorplan-$(1).log \
	  || { echo "$@: the spare flop count of $(1) did not fail"; exit 1; }
endef

metal-check-floorplan-final-broken: $(METAL_LEVELS_DONE)
	@mkdir -p $(METAL_BROKEN)
	$(call metal_floorplan_broken,sdn_plane)
	$(call metal_floorplan_broken,sdn_top)
	@echo "$@: the check failed at both levels, as it must"

# Release 1.1's own checks, pointed at release 1.5's levels and sources. The
# change keeps every cell and scan chain, so the chains are release 1.4's.
# Station 0 of release 1.5 refuses broadcast writes until it reads the input
# stopped, so the latency bench runs the stopped-input procedure around the
# case's broadcast writes.
METAL_LATENCY_ARGS = +case=$(ECO_OWN_CASE) +input_limit=5 +output_limit=6 +broadcast_procedure
METAL_ECO_STEPS := $(filter-out metal-check-floorplan-final,$(ECO_SIGNOFF_OWN_STEPS:eco-%=metal-%))
METAL_OWN_STEPS := metal-check-floorplan-final metal-check-floorplan-final-broken $(METAL_ECO_STEPS) \
  metal-spare-check metal-spare-check-broken
METAL_OWN_SETTINGS = ECO_PLANE_DIR=$(METAL_PLANE_DIR) ECO_TOP_DIR=$(METAL_TOP_DIR) \
  ECO_PLANE_DONE=$(METAL_PLANE_DONE) ECO_TOP_DONE=$(METAL_TOP_DONE) ECO_OWN=$(METAL_OWN) ECO_BROKEN=$(METAL_BROKEN) \
  ECO_OWN_SRC=$(METAL_SRC) ECO_OWN_RTL="$(METAL_RTL_sdn_top)" ECO_PLANE_CHAINS=$(SPARE)/sdn_plane/place.log \
  ECO_TOP_PLACE_LOG=$(SPARE)/sdn_top/place.log ECO_FLAT_SDC=constraints/sdn_top-$(GRADE_NAME) \
  ECO_FLOORPLAN_ARGS="$(METAL_FLOORPLAN_ARGS_sdn_plane)" ECO_LATENCY_ARGS="$(METAL_LATENCY_ARGS)"

.PHONY: metal-own-checks $(METAL_ECO_STEPS)
metal-own-checks:
	scripts/run_steps.sh $(METAL_OWN)/steps $(METAL_OWN_STEPS)

$(METAL_ECO_STEPS): metal-%: $(METAL_SRC)/sources.done
	$(MAKE) --no-print-directory $(METAL_OWN_SETTINGS) eco-$*
