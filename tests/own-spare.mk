# Own checks of release 1.4

# Included after flow/spare.mk, which gives SPARE and SPARE_SRC.

# Planned spare groups of each level, and the largest Manhattan distance from
# a standard cell to its nearest group (um)
SPARE_PLAN_GROUPS_sdn_plane := 35
SPARE_PLAN_GROUPS_sdn_top := 16
SPARE_PLAN_DISTANCE_sdn_plane := 18.6
SPARE_PLAN_DISTANCE_sdn_top := 128.0

SPARE_OWN := $(SPARE)/own
SPARE_BROKEN := $(SPARE_OWN)/broken
SPARE_LEVELS_DONE := $(SPARE)/sdn_plane/finish.done $(SPARE)/sdn_top/finish.done

# Release 1.3's routed levels, as make rebuilds them, against the content
# recorded from closure run final-5's build
RELEASE_1_3_FILES := sdn_plane/6_final.def sdn_plane/6_final.gds sdn_top/6_final.def sdn_top/6_final.gds

.PHONY: release-1.3-check release-1.3-check-broken
release-1.3-check: $(GRADE)/sdn_plane/finish.done $(GRADE)/sdn_top/finish.done
	cd $(GRADE) && sha256sum -c $(CURDIR)/eco/release-1.3.sha256
	@echo "release-1.3-check: the rebuilt levels are release 1.3's"

# Change one byte of a copy of the partition's DEF, and expect the check to fail
release-1.3-check-broken: $(GRADE)/sdn_plane/finish.done $(GRADE)/sdn_top/finish.done
	rm -rf $(BUILD)/broken/release-1.3
	mkdir -p $(BUILD)/broken/release-1.3/sdn_plane $(BUILD)/broken/release-1.3/sdn_top
	for file in $(RELEASE_1_3_FILES); do cp $(GRADE)/$$file $(BUILD)/broken/release-1.3/$$file; done
	sed -i '0,/^DIEAREA/s/^DIEAREA ( 0 0 )/DIEAREA ( 0 1 )/' $(BUILD)/broken/release-1.3/sdn_plane/6_final.def
	if cd $(BUILD)/broken/release-1.3 && sha256sum -c $(CURDIR)/eco/release-1.3.sha256; then \
	  echo "release-1.3-check-broken: the check passed a changed DEF"; exit 1; fi
	@echo "release-1.3-check-broken: the check failed on the changed DEF, as it must"

# Spare groups of each level against the plan: count of each kind, reach,
# clock gate and scan. SPARE_CHECK_STAGE=placed checks the placed levels.
SPARE_CHECK_STAGE ?= final
spare_def = $(if $(filter placed,$(SPARE_CHECK_STAGE)),$$(python3 scripts/placed_files.py $(SPARE)/$(1)/place.done def),$(SPARE)/$(1)/6_final.def)
spare_done = $(SPARE)/$(1)/$(if $(filter placed,$(SPARE_CHECK_STAGE)),place,finish).done
spare_check = python3 scripts/check_spares.py --def $(2) --level $(1) \
  --groups $(SPARE_PLAN_GROUPS_$(1)) --distance $(SPARE_PLAN_DISTANCE_$(1))

.PHONY: spare-check spare-check-sdn_plane spare-check-sdn_top spare-check-broken
spare-check: spare-check-sdn_plane spare-check-sdn_top

spare-check-sdn_plane spare-check-sdn_top: spare-check-%: $(call spare_done,%)
	@mkdir -p $(SPARE_OWN)
	$(call spare_check,$*,$(call spare_def,$*)) | tee $(SPARE_OWN)/spares-$*.log

# Move the group whose loss leaves cells farthest from a group to a far corner
# and take a flop out of another, in a copy of a level that passes, and expect
# the count, the whole groups and the distance to fail: $(1) level
define spare_broken
	$(call spare_check,$(1),$(call spare_def,$(1))) > $(SPARE_BROKEN)/spares-$(1)-real.log \
	  || { grep ': FAIL ' $(SPARE_BROKEN)/spares-$(1)-real.log; echo "spare-check-broken: the real $(1) fails"; exit 1; }
	python3 scripts/break_spares.py $(call spare_def,$(1)) $(SPARE_BROKEN)/spares-$(1).def
	if $(call spare_check,$(1),$(SPARE_BROKEN)/spares-$(1).def) > $(SPARE_BROKEN)/spares-$(1).log; then \
	  echo "spare-check-broken: the check passed the broken spares of $(1)"; exit 1; fi
	grep ': FAIL ' $(SPARE_BROKEN)/spares-$(1).log
	for rule in "SDFHx1_ASAP7_75t_R" "[0-9]* of [0-9]* groups complete" "largest distance"; do \
	  grep -q "^check_spares: FAIL $$rule" $(SPARE_BROKEN)/spares-$(1).log \
	    || { echo "spare-check-broken: $$rule did not fail at $(1)"; exit 1; }; \
	done
endef

spare-check-broken: $(call spare_done,sdn_plane) $(call spare_done,sdn_top)
	@mkdir -p $(SPARE_BROKEN)
	$(call spare_broken,sdn_plane)
	$(call spare_broken,sdn_top)
	@echo "spare-check-broken: the check failed the count, the groups and the distance at both levels, as it must"

# Floorplan and scan rules with the spare flops counted apart from the chains,
# on the placed partition and on the final layouts of both levels
SPARE_FLOORPLAN_ARGS_sdn_plane = --spare-groups $(SPARE_PLAN_GROUPS_sdn_plane)
SPARE_FLOORPLAN_ARGS_sdn_top = --spare-groups $(SPARE_PLAN_GROUPS_sdn_top) --partition-lef $(SPARE)/sdn_plane/sdn_plane.lef
spare_floorplan = python3 scripts/check_floorplan.py --def $(2) --level $(1) $(SPARE_FLOORPLAN_ARGS_$(1))

# Break a copy of a level's DEF that passes, and expect the check to fail,
# the spare count among its misses: $(1) level, $(2) DEF, $(3) name of the copy
define spare_floorplan_broken
	$(call spare_floorplan,$(1),$(2)) > $(SPARE_BROKEN)/$(3)-real.log \
	  || { grep ': FAIL ' $(SPARE_BROKEN)/$(3)-real.log; echo "$@: the real $(1) fails"; exit 1; }
	python3 scripts/break_floorplan.py $(2) $(SPARE_BROKEN)/$(3).def
	if $(call spare_floorplan,$(1),$(SPARE_BROKEN)/$(3).def) > $(SPARE_BROKEN)/$(3).log; then \
	  echo "$@: the check passed a broken floorplan of $(1)"; exit 1; fi
	grep ': FAIL ' $(SPARE_BROKEN)/$(3).log
	grep -q ': FAIL [0-9]* spare flops (' $(SPARE_BROKEN)/$(3).log \
	  || { echo "$@: the spare flop count of $(1) did not fail"; exit 1; }
endef

.PHONY: spare-check-floorplan spare-check-floorplan-broken spare-check-floorplan-final spare-check-floorplan-final-broken
spare-check-floorplan: $(SPARE)/sdn_plane/place.done
	$(call spare_floorplan,sdn_plane,$$(python3 scripts/placed_files.py $< def))

spare-check-floorplan-broken: $(SPARE)/sdn_plane/place.done
	@mkdir -p $(SPARE_BROKEN)
	$(call spare_floorplan_broken,sdn_plane,$$(python3 scripts/placed_files.py $< def),placed)
	@echo "$@: the check failed, as it must"

spare-check-floorplan-final: $(SPARE_LEVELS_DONE)
	@mkdir -p $(SPARE_OWN)
	failed=0; \
	$(call spare_floorplan,sdn_plane,$(SPARE)/sdn_plane/6_final.def) | tee $(SPARE_OWN)/floorplan-sdn_plane.log \
	  || failed=1; \
	$(call spare_floorplan,sdn_top,$(SPARE)/sdn_top/6_final.def) | tee $(SPARE_OWN)/floorplan-sdn_top.log \
	  || failed=1; \
	test $$failed -eq 0

spare-check-floorplan-final-broken: $(SPARE_LEVELS_DONE)
	@mkdir -p $(SPARE_BROKEN)
	$(call spare_floorplan_broken,sdn_plane,$(SPARE)/sdn_plane/6_final.def,final-sdn_plane)
	$(call spare_floorplan_broken,sdn_top,$(SPARE)/sdn_top/6_final.def,final-sdn_top)
	@echo "$@: the check failed at both levels, as it must"

# Own checks of release 1.4: release 1.1's rules, pointed at release 1.4's
# levels, sources, chain lists and constraints, with the floorplan check of
# both levels in place of the partition's alone, and the spare check
SPARE_ECO_STEPS := $(filter-out spare-check-floorplan-final,$(ECO_SIGNOFF_OWN_STEPS:eco-%=spare-%))
SPARE_OWN_STEPS := spare-check-floorplan-final spare-check-floorplan-final-broken $(SPARE_ECO_STEPS) \
  spare-check spare-check-broken
SPARE_OWN_SETTINGS := ECO_PLANE_DIR=$(SPARE)/sdn_plane ECO_TOP_DIR=$(SPARE)/sdn_top \
  ECO_PLANE_DONE=$(SPARE)/sdn_plane/finish.done ECO_TOP_DONE=$(SPARE)/sdn_top/finish.done ECO_OWN=$(SPARE_OWN) \
  ECO_OWN_SRC=$(SPARE_SRC) ECO_OWN_RTL="$(SPARE_RTL_sdn_top)" ECO_PLANE_CHAINS=$(SPARE)/sdn_plane/place.log \
  ECO_TOP_PLACE_LOG=$(SPARE)/sdn_top/place.log ECO_FLAT_SDC=constraints/sdn_top-$(GRADE_NAME) \
  ECO_FLOORPLAN_ARGS="$(SPARE_FLOORPLAN_ARGS_sdn_plane)"

.PHONY: spare-own-checks $(SPARE_ECO_STEPS)
spare-own-checks:
	scripts/run_steps.sh $(SPARE_OWN)/steps $(SPARE_OWN_STEPS)

$(SPARE_ECO_STEPS): spare-%: $(SPARE_SRC)/sources.done
	$(MAKE) --no-print-directory $(SPARE_OWN_SETTINGS) eco-$*
