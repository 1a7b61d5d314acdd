# Own checks of release 1.6

# Included after flow/fix.mk and tests/own-metal.mk.

FIX_OWN ?= $(FIX)/own
FIX_BROKEN ?= $(FIX)/broken
FIX_EARLY := $(FIX)/early

# Release 1.5's routed levels, as make rebuilds them, against the content
# recorded from a development build whose release 1.4 passed its check
RELEASE_1_5_FILES := sdn_plane/6_final.def sdn_plane/6_final.gds sdn_top/6_final.def sdn_top/6_final.gds

.PHONY: release-1.5-check release-1.5-check-broken
release-1.5-check: $(METAL)/sdn_plane/finish.done $(METAL)/sdn_top/finish.done
	cd $(METAL) && sha256sum -c $(CURDIR)/eco/release-1.5.sha256
	@echo "release-1.5-check: the rebuilt levels are release 1.5's"

# Change one byte of a copy of the top's DEF, and expect the check to fail on it alone
release-1.5-check-broken: $(METAL)/sdn_plane/finish.done $(METAL)/sdn_top/finish.done
	rm -rf $(FIX_BROKEN)/release-1.5
	mkdir -p $(FIX_BROKEN)/release-1.5/sdn_plane $(FIX_BROKEN)/release-1.5/sdn_top
	for file in $(RELEASE_1_5_FILES); do cp $(METAL)/$$file $(FIX_BROKEN)/release-1.5/$$file; done
	sed -i '0,/^DIEAREA/s/^DIEAREA ( 0 0 )/DIEAREA ( 0 1 )/' $(FIX_BROKEN)/release-1.5/sdn_top/6_final.def
	if cd $(FIX_BROKEN)/release-1.5 && sha256sum -c $(CURDIR)/eco/release-1.5.sha256 | tee ../release-1.5.log; then \
	  echo "release-1.5-check-broken: the check passed a changed DEF"; exit 1; fi
	test "$$(grep -c ': FAILED' $(FIX_BROKEN)/release-1.5.log)" = 1 \
	  && grep -q '^sdn_top/6_final.def: FAILED' $(FIX_BROKEN)/release-1.5.log \
	  || { echo "release-1.5-check-broken: the changed DEF was not the only miss"; exit 1; }
	@echo "release-1.5-check-broken: the check failed on the changed DEF, as it must"

# Sign-off checks of release 1.6 before its change: the partition on release
# 1.4's placed layout, the top on the synthesized patched RTL
.PHONY: early-sdn_plane-$(FIX_NAME) early-sdn_top-$(FIX_NAME)
early-sdn_plane-$(FIX_NAME): $(SPARE)/sdn_plane/place.done $(FIX_SRC)/sources.done
	signoff run signoff/sdn_plane-$(FIX_NAME).toml --early $$(python3 scripts/placed_files.py $< def) \
	  --out $(FIX_EARLY)/sdn_plane

early-sdn_top-$(FIX_NAME): $(FIX)/sdn_top/1_synth.v $(FIX_SRC)/sources.done
	signoff run signoff/sdn_top-$(FIX_NAME).toml --early $< --out $(FIX_EARLY)/sdn_top

# Release 1.5's own checks, pointed at release 1.6's levels: release 1.5's
# partition, the changed top, the spare cells that both releases use, and
# release 1.6's sources for the benches
FIX_SPARES := flow/fix_spares.txt
FIX_METAL_STEPS := metal-check-floorplan-final metal-check-floorplan-final-broken metal-spare-check \
  metal-spare-check-broken
FIX_METAL_SETTINGS = METAL_TOP_DIR=$(FIX)/sdn_top METAL_OWN=$(FIX_OWN) METAL_BROKEN=$(FIX_BROKEN) \
  METAL_SPARES=$(FIX_SPARES)
FIX_ECO_STEPS := $(METAL_ECO_STEPS:metal-%=fix-%)
FIX_OWN_SETTINGS = ECO_PLANE_DIR=$(METAL_PLANE_DIR) ECO_TOP_DIR=$(FIX)/sdn_top \
  ECO_PLANE_DONE=$(METAL_PLANE_DONE) ECO_TOP_DONE=$(FIX)/sdn_top/finish.done ECO_OWN=$(FIX_OWN) \
  ECO_BROKEN=$(FIX_BROKEN) ECO_OWN_SRC=$(FIX_SRC) ECO_OWN_RTL="$(FIX_RTL_sdn_top)" \
  ECO_PLANE_CHAINS=$(SPARE)/sdn_plane/place.log ECO_TOP_PLACE_LOG=$(SPARE)/sdn_top/place.log \
  ECO_FLAT_SDC=constraints/sdn_top-$(GRADE_NAME) ECO_FLOORPLAN_ARGS="$(METAL_FLOORPLAN_ARGS_sdn_plane)" \
  ECO_LATENCY_ARGS="$(METAL_LATENCY_ARGS)"
FIX_OWN_STEPS := $(FIX_METAL_STEPS:metal-%=fix-%) $(FIX_ECO_STEPS)

.PHONY: fix-own-checks $(FIX_OWN_STEPS)
fix-own-checks:
	scripts/run_steps.sh $(FIX_OWN)/steps $(FIX_OWN_STEPS)

$(FIX_METAL_STEPS:metal-%=fix-%): fix-%: $(FIX)/sdn_top/finish.done $(FIX_SPARES)
	$(MAKE) --no-print-directory $(FIX_METAL_SETTINGS) metal-$*

$(FIX_ECO_STEPS): fix-%: $(FIX_SRC)/sources.done $(FIX)/sdn_top/finish.done
	$(MAKE) --no-print-directory $(FIX_OWN_SETTINGS) eco-$*
