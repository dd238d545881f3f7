# Release 2.1, the counter freeze

R21_DESIGN := dit_tile_1g_eco
R21_BUILD  := build/$(R21_DESIGN)
R21_PATCHES := $(sort $(wildcard release21/*.patch))
R21_COPY_INPUTS := release21/copy.sh $(R21_PATCHES) $(R2_COPY_INPUTS)
R21_COMMON = settings:$(R21_BUILD)/flow/settings.tcl settings:$(R21_BUILD)/flow/settings_1_0.tcl $(R21_BUILD)/flow/tech.tcl
R21_HERE = $(CURDIR)

.PHONY: r21-copy r21-synth r21-unchanged

# run_r21_stage: name, checkpoint, inputs, command run in 2.1's build folder
define run_r21_stage
	@mkdir -p $(R21_BUILD)
	@if digest=$$($(STAMP) $(R21_BUILD)/$(1).stamp $(2) $(3)); then \
	  echo "$(1): up to date"; \
	else \
	  echo "$(1): running, log in $(R21_BUILD)/$(1).log"; \
	  rm -f $(R21_BUILD)/$(1).stamp; \
	  start=$$(date +%s); \
	  if ! (cd $(R21_BUILD) && $(4)) > $(R21_BUILD)/$(1).log 2>&1; then tail -n 30 $(R21_BUILD)/$(1).log; echo "$(1): FAILED"; exit 1; fi; \
	  test -f $(2) || { echo "$(1): FAILED, no $(2)"; exit 1; }; \
	  case "$$digest" in missing:*) ;; *) echo "$$digest" > $(R21_BUILD)/$(1).stamp ;; esac; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# Release 2.0's folder with 2.1's patches
r21-copy:
	$(call run_r21_stage,0_copy,$(R21_BUILD)/design.json,$(R21_COPY_INPUTS),R21_COPY=$(R21_BUILD) bash $(R21_HERE)/release21/copy.sh)

# The 2.1 RTL, synthesized as the reference for equivalence with the changed layout
r21-synth: r21-copy
	$(call run_r21_stage,1_synth,$(R21_BUILD)/1_synth.v,$(R21_BUILD)/flow.json $(shell find $(R21_BUILD)/rtl -name '*.sv' 2>/dev/null) $(R21_BUILD)/flow/synth.tcl $(R21_COMMON),\
	  DESIGN_JSON=flow.json $(YOSYS) -c flow/synth.tcl)

# Every module but the three patched ones matches release 2.0 byte for byte
r21-unchanged: r2-copy r21-copy
	@changed=""; \
	for name in $$(ls $(R2_BUILD)/rtl $(R21_BUILD)/rtl | grep '\.sv$$' | LC_ALL=C sort -u); do \
	  cmp -s $(R2_BUILD)/rtl/$$name $(R21_BUILD)/rtl/$$name || changed="$$changed $$(basename $$name .sv)"; \
	done; \
	echo "r21-unchanged: modules that differ from release 2.0:$$changed"; \
	test "$$changed" = " dit_counters dit_regs dit_tile" || { echo "r21-unchanged: FAILED, the patch must change only dit_counters, dit_regs and dit_tile"; exit 1; }

# --------------------------------------------------------------------------
# The metal-only change on release 2.0's final database
# --------------------------------------------------------------------------

R21_THREADS ?= 8
R21_WIDE_NETS = $(shell awk '$$1 == "wide" { print $$2 }' release21/changes.txt)
.PHONY: r21-change r21-route r21-finish r21-gds

# Apply the change list, cutting the branches of the pins that leave a net
r21-change: r21-synth
	$(call run_r21_stage,8_1_change,$(R21_BUILD)/8_1_change.odb,$(R2_BUILD)/6_final.odb $(R2_BUILD)/scan_chains.txt release21/changes.txt release21/apply.py,\
	  $(OPENROAD) -python $(R21_HERE)/release21/apply.py $(R21_HERE)/$(R2_BUILD)/6_final.odb $(R21_HERE)/$(R2_BUILD)/scan_chains.txt \
	    $(R21_HERE)/release21/changes.txt 8_1_change.odb .)

# Route the change nets with every other net held, and check them against their real neighbours
r21-route: r21-change
	$(call run_r21_stage,8_2_route,$(R21_BUILD)/8_2_route.odb,$(R21_BUILD)/8_1_change.odb $(R21_BUILD)/change_nets.txt $(R21_BUILD)/change_pins.txt release21/changes.txt release21/route.py release21/route.sh release21/route_check.tcl,\
	  R21_ROUTE_THREADS=$(R21_THREADS) R21_ROUTE_WIDE_NETS="$(R21_WIDE_NETS)" OPENROAD="$(OPENROAD)" bash $(R21_HERE)/release21/route.sh 8_1_change.odb change_nets.txt 8_2_route.odb .)

r21-finish: r21-route
	$(call run_r21_stage,8_3_finish,$(R21_BUILD)/6_final.odb,$(R21_BUILD)/8_2_route.odb release21/finish.tcl $(R21_COMMON) $(R21_BUILD)/constraints/dit_tile.func.sdc,\
	  $(OPENROAD) $(R21_HERE)/release21/finish.tcl)

r21-gds: r21-finish
	$(call run_r21_stage,8_4_gds,$(R21_BUILD)/6_final.gds,$(R21_BUILD)/6_final.def $(R21_BUILD)/flow/gds.py,$(PYTHON_EXE) flow/gds.py --def 6_final.def --top $(DESIGN) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty 'fakeram.*' --out 6_final.gds)

# --------------------------------------------------------------------------
# Own checks and sign-off of release 2.1
# --------------------------------------------------------------------------

R21_CHECKS ?= build/checks_1g_eco
R21_FINAL_DB := $(R21_BUILD)/6_final.odb
R21_LEAVES := clknet_2_2__leaf_axi_clock clknet_leaf_309_clk_regs
.PHONY: r21-checks r21-leaves r21-views r21-signoff release-2-0-gate-fails

# Latency and slew of the two clock leaves that the freeze flop's clock pin left and joined
r21-leaves: r21-finish
	@mkdir -p $(R21_CHECKS)/leaves
	@printf '%s\n' $(R21_LEAVES) > $(R21_CHECKS)/leaves/list.txt
	@for side in base eco; do \
	  if [ $$side = base ]; then folder=$(R2_BUILD); else folder=$(R21_BUILD); fi; \
	  (cd $$folder && LEAVES_DB=6_final.odb LEAVES_SPEF=6_final.spef LEAVES_LIST=$(R21_HERE)/$(R21_CHECKS)/leaves/list.txt \
	    LEAVES_OUTPUT=$(R21_HERE)/$(R21_CHECKS)/leaves/$$side.txt $(OPENROAD) $(R21_HERE)/eco/clock_leaves.tcl) \
	    > $(R21_CHECKS)/leaves/$$side.log 2>&1 || { tail -n 5 $(R21_CHECKS)/leaves/$$side.log; echo "r21-leaves: FAILED on $$side"; exit 1; }; \
	done
	@for side in base eco; do grep -v '^#' $(R21_CHECKS)/leaves/$$side.txt | sort > $(R21_CHECKS)/leaves/$$side.sorted; done
	@join $(R21_CHECKS)/leaves/base.sorted $(R21_CHECKS)/leaves/eco.sorted | \
	  awk 'BEGIN { print "leaf sinks earliest_ps latest_ps slew_ps (release 2.0 -> 2.1, SS, func)" } \
	    { printf "%s %d -> %d, %.2f -> %.2f, %.2f -> %.2f (%+.2f), %.2f -> %.2f\n", $$1, $$2, $$6, $$3, $$7, $$4, $$8, $$8 - $$4, $$5, $$9 }' \
	  | tee $(R21_CHECKS)/leaves/compare.txt

r21-checks: r21-gds
	@mkdir -p $(R21_CHECKS)
	@failed=""; \
	for target in r21-scan-shift r21-chains r21-compare-def r21-compare-def-fails r21-unchanged r21-leaves; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	CHECK_DB=$(R21_FINAL_DB) $(OPENROAD) scripts/check_clock_gating.tcl > $(R21_CHECKS)/clock_gating.log 2>&1 || failed="$$failed clock-gating"; \
	grep "^check_clock_gating" $(R21_CHECKS)/clock_gating.log | tail -n 2; \
	CHECK_DB=$(R21_FINAL_DB) CHECK_SLVT_LIMIT=$(R2_SLVT_LIMIT) $(OPENROAD) scripts/check_vt_mix.tcl > $(R21_CHECKS)/vt_mix.log 2>&1 || failed="$$failed vt-mix"; \
	grep "check_vt_mix" $(R21_CHECKS)/vt_mix.log | tail -n 3; \
	FOUR_STATE_RTL=$(R21_BUILD)/rtl FOUR_STATE_EXTRA=release2/tie_cells.v FOUR_STATE_WORK=$(R21_CHECKS)/four_state \
	  bash scripts/four_state_sim.sh > $(R21_CHECKS)/four_state.log 2>&1 || failed="$$failed four-state-sim"; \
	tail -n 1 $(R21_CHECKS)/four_state.log; \
	if [ -n "$$failed" ]; then echo "r21-checks: FAILED:$$failed"; exit 1; fi; \
	echo "r21-checks: passed"

# Hand-off views, built and loaded back in the build folder against its own SDC
R21_VIEWS_FLAGS = -C $(R21_BUILD) -f flow/views.mk BUILD=. DESIGN=$(DESIGN) SIGNOFF_DIR=$(CURDIR)/build/signoff/$(R21_DESIGN)
r21-views:
	$(MAKE) --no-print-directory $(R21_VIEWS_FLAGS) views

r21-signoff: r21-gds
	@failed=""; \
	$(MAKE) --no-print-directory r21-views || failed="$$failed views"; \
	$(MAKE) --no-print-directory r21-checks || failed="$$failed r21-checks"; \
	$(MAKE) --no-print-directory signoff-verdict SIGNOFF_NAME=$(R21_DESIGN) || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory $(R21_VIEWS_FLAGS) check-views check-views-fails || failed="$$failed check-views"; \
	if [ -n "$$failed" ]; then echo "r21-signoff: FAILED:$$failed"; exit 1; fi; \
	echo "r21-signoff: passed"

# Release 2.0 is released, so its gate takes PASS alone: a copy of its verdict log that reads OPEN
# must be refused
release-2-0-gate-fails:
	@mkdir -p $(R21_CHECKS)/gate
	@test -s build/signoff/$(R2_DESIGN).verdict.log || { echo "release-2-0-gate-fails: FAILED, no verdict log of $(R2_DESIGN)"; exit 1; }
	@sed '$$d' build/signoff/$(R2_DESIGN).verdict.log > $(R21_CHECKS)/gate/open.log
	@echo "SIGNOFF OPEN $(R2_DESIGN) (not signed off): open: slack" >> $(R21_CHECKS)/gate/open.log
	@if bash scripts/signoff_verdict.sh $(R2_DESIGN) $(R21_CHECKS)/gate/open.log PASS > $(R21_CHECKS)/gate/gate.log 2>&1; then \
	  cat $(R21_CHECKS)/gate/gate.log; echo "release-2-0-gate-fails: FAILED, the OPEN verdict passed"; exit 1; \
	fi
	@grep "signoff_verdict: FAIL" $(R21_CHECKS)/gate/gate.log
	@echo "release-2-0-gate-fails: passed, the OPEN verdict of $(R2_DESIGN) was refused"

# Layout picture with the used spares and the change's wires in magenta
.PHONY: r21-picture
r21-picture: r21-finish
	@mkdir -p $(R21_CHECKS)
	@PICTURE_DB=$(R21_FINAL_DB) PICTURE_SHAPES=$(R21_CHECKS)/picture.shapes $(OPENROAD) scripts/layout_picture.tcl > $(R21_CHECKS)/picture.log 2>&1 && \
	  $(OPENROAD) -python release21/change_marks.py $(R21_FINAL_DB) $(R21_CHECKS)/picture.shapes $(R21_BUILD)/change_nets.txt \
	    $(R21_BUILD)/spares_used.txt >> $(R21_CHECKS)/picture.log 2>&1 && \
	  $(PYTHON_EXE) scripts/layout_picture.py $(R21_CHECKS)/picture.shapes $(R21_CHECKS)/picture.png >> $(R21_CHECKS)/picture.log 2>&1 || \
	  { tail -n 5 $(R21_CHECKS)/picture.log; echo "r21-picture: FAILED"; exit 1; }
	@grep -E "^(change_marks|layout_picture):" $(R21_CHECKS)/picture.log
