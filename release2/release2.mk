# Release 2.0, the 1 GHz speed grade, built in its own folder from release 1.0's stage scripts

# Release 2.2 builds by these rules in a folder of its own, with its copy script (release22/release22.mk)
R2_DESIGN ?= dit_tile_1g
R2_BUILD  := build/$(R2_DESIGN)
R2_COPY_SCRIPT ?= release2/copy.sh
R2_EXTRA_INPUTS ?=
R2_FLOORPLAN_INPUTS ?=
R2_COPY_INPUTS := $(R2_COPY_SCRIPT) $(R2_EXTRA_INPUTS) release2/copy.sh $(wildcard release2/*.patch) release2/settings.tcl release2/dit_tile.func.sdc \
  $(ECO_PATCHES) $(DESIGN_JSON) $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv model/*.py) \
  $(wildcard flow/*.tcl flow/*.py flow/*.mk scripts/*) eco/repair.sh eco/repair.tcl eco/routed.tcl eco/route.tcl release2/route.tcl \
  constraints/dit_tile.shift.sdc constraints/dit_tile.boundary.sdc
R2_COMMON = settings:$(R2_BUILD)/flow/settings.tcl settings:$(R2_BUILD)/flow/settings_1_0.tcl $(R2_BUILD)/flow/tech.tcl
R2_SDC_FUNC = $(R2_BUILD)/constraints/dit_tile.func.sdc $(R2_BUILD)/constraints/dit_tile.boundary.sdc
R2_SDC_SHIFT = $(R2_BUILD)/constraints/dit_tile.shift.sdc $(R2_BUILD)/constraints/dit_tile.boundary.sdc
R2_OPENROAD = openroad -no_init -exit
R2_HERE = $(CURDIR)

.PHONY: r2-copy r2-synth r2-floorplan r2-scan r2-pdn r2-place r2-cts r2-route r2-repair r2-finish r2-gds

# run_r2_stage: name, checkpoint, inputs, command run in 2.0's build folder
define run_r2_stage
	@mkdir -p $(R2_BUILD)
	@if digest=$$($(STAMP) $(R2_BUILD)/$(1).stamp $(2) $(3)); then \
	  echo "$(1): up to date"; \
	else \
	  echo "$(1): running, log in $(R2_BUILD)/$(1).log"; \
	  rm -f $(R2_BUILD)/$(1).stamp; \
	  start=$$(date +%s); \
	  if ! (cd $(R2_BUILD) && $(4)) > $(R2_BUILD)/$(1).log 2>&1; then tail -n 30 $(R2_BUILD)/$(1).log; echo "$(1): FAILED"; exit 1; fi; \
	  test -f $(2) || { echo "$(1): FAILED, no $(2)"; exit 1; }; \
	  case "$$digest" in missing:*) ;; *) echo "$$digest" > $(R2_BUILD)/$(1).stamp ;; esac; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# Sources, scripts, settings and SDC
r2-copy:
	$(call run_r2_stage,0_copy,$(R2_BUILD)/design.json,$(R2_COPY_INPUTS),R2_COPY=$(R2_BUILD) bash $(R2_HERE)/$(R2_COPY_SCRIPT))

r2-synth: r2-copy
	$(call run_r2_stage,1_synth,$(R2_BUILD)/1_synth.v,$(R2_BUILD)/flow.json $(shell find $(R2_BUILD)/rtl -name '*.sv' 2>/dev/null) $(R2_BUILD)/flow/synth.tcl $(R2_COMMON),\
	  DESIGN_JSON=flow.json $(YOSYS) -c flow/synth.tcl)

r2-floorplan: r2-synth
	$(call run_r2_stage,2_floorplan,$(R2_BUILD)/2_floorplan.odb,$(R2_BUILD)/1_synth.v $(R2_BUILD)/flow/floorplan.tcl $(R2_COMMON) $(R2_SDC_FUNC) $(R2_FLOORPLAN_INPUTS),$(R2_OPENROAD) flow/floorplan.tcl)

r2-scan: r2-floorplan
	$(call run_r2_stage,3_scan,$(R2_BUILD)/3_scan.odb,$(R2_BUILD)/2_floorplan.odb $(R2_BUILD)/1_synth.syncs $(R2_BUILD)/flow/scan.tcl $(R2_COMMON),$(R2_OPENROAD) flow/scan.tcl)

# The power grid, then the spare cells fixed on their grid ahead of placement (release2/spares.tcl)
r2-pdn: r2-scan
	$(call run_r2_stage,4_pdn,$(R2_BUILD)/4_pdn.odb,$(R2_BUILD)/3_scan.odb $(R2_BUILD)/flow/pdn.tcl release2/spares.tcl $(R2_COMMON),\
	  $(R2_OPENROAD) flow/pdn.tcl && $(R2_OPENROAD) $(R2_HERE)/release2/spares.tcl)

r2-place: r2-pdn
	$(call run_r2_stage,5_place,$(R2_BUILD)/5_place.odb,$(R2_BUILD)/4_pdn.odb $(R2_BUILD)/1_synth.syncs $(R2_BUILD)/flow/place.tcl $(R2_BUILD)/flow/scan.tcl $(R2_COMMON) $(R2_SDC_FUNC),$(R2_OPENROAD) flow/place.tcl)

r2-cts: r2-place
	$(call run_r2_stage,6_1_cts,$(R2_BUILD)/6_1_cts.odb,$(R2_BUILD)/5_place.odb $(R2_BUILD)/5_place.chains.txt $(R2_BUILD)/1_synth.syncs $(R2_BUILD)/flow/cts.tcl $(R2_BUILD)/flow/scan.tcl $(R2_COMMON) $(R2_SDC_FUNC),$(R2_OPENROAD) flow/cts.tcl)
	$(call run_r2_stage,6_2_shift,$(R2_BUILD)/6_2_shift.odb,$(R2_BUILD)/6_1_cts.odb $(R2_BUILD)/flow/shift.tcl $(R2_COMMON) $(R2_SDC_SHIFT),$(R2_OPENROAD) flow/shift.tcl)

# Global route with release 1.0's func repair, then shift-mode hold on the routed estimate
r2-route: r2-cts
	$(call run_r2_stage,6_3_grt,$(R2_BUILD)/6_3_grt.odb,$(R2_BUILD)/6_2_shift.odb $(R2_BUILD)/flow/grt.tcl release2/grt_scan.tcl $(R2_COMMON) $(R2_SDC_FUNC) $(R2_SDC_SHIFT),\
	  $(R2_OPENROAD) flow/grt.tcl && $(R2_OPENROAD) $(R2_HERE)/release2/grt_scan.tcl)
	$(call run_r2_stage,6_4_route,$(R2_BUILD)/6_4_route.odb,$(R2_BUILD)/6_3_grt.odb $(R2_BUILD)/flow/route.tcl $(R2_COMMON),$(R2_OPENROAD) flow/route.tcl)

# Post-route repair by release 1.1's method, which writes 6_5_eco_shift.odb for finishing
r2-repair: r2-route
	$(call run_r2_stage,7_6_repair,$(R2_BUILD)/6_5_eco_shift.odb,$(R2_BUILD)/6_4_route.odb $(R2_BUILD)/eco/repair.sh $(R2_BUILD)/eco/repair.tcl $(R2_BUILD)/eco/routed.tcl $(R2_BUILD)/eco/route.tcl $(R2_BUILD)/eco/route_1_1.tcl $(R2_BUILD)/flow/extract.tcl $(R2_COMMON) $(R2_SDC_FUNC) $(R2_SDC_SHIFT),\
	  OPENROAD="$(R2_OPENROAD)" bash eco/repair.sh .)

r2-finish: r2-repair
	$(call run_r2_stage,6_5_finish,$(R2_BUILD)/6_final.odb,$(R2_BUILD)/6_5_eco_shift.odb $(R2_BUILD)/flow/finish.tcl $(R2_BUILD)/flow/extract.tcl $(R2_COMMON) $(R2_SDC_FUNC),$(R2_OPENROAD) flow/finish.tcl)

r2-gds: r2-finish
	$(call run_r2_stage,6_6_gds,$(R2_BUILD)/6_final.gds,$(R2_BUILD)/6_final.def $(R2_BUILD)/flow/gds.py,$(PYTHON_EXE) flow/gds.py --def 6_final.def --top $(DESIGN) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty 'fakeram.*' --out 6_final.gds)

# A trial of the post-route repair with delay cells to route (design review, finding S4), not part
# of make signoff: the flow's repair needs none, so eco/repair.sh runs on a scratch copy of the routed
# build folder with release 1.0's eco_hold_margin raised to R2_TRIAL_HOLD ps, and times the routed
# result in every mode and corner as the stage does
R2_TRIAL := build/dit_tile_1g_repair_trial
R2_TRIAL_HOLD ?= 16
.PHONY: r2-repair-trial
r2-repair-trial: r2-route
	@rm -rf $(R2_TRIAL)
	@mkdir -p $(R2_TRIAL)
	@cp -r $(R2_BUILD)/flow $(R2_BUILD)/eco $(R2_BUILD)/constraints $(R2_BUILD)/6_4_route.odb $(R2_TRIAL)/
	@sed -i 's/^set eco_hold_margin .*/set eco_hold_margin $(R2_TRIAL_HOLD)/' $(R2_TRIAL)/flow/settings_1_0.tcl
	@grep -qx 'set eco_hold_margin $(R2_TRIAL_HOLD)' $(R2_TRIAL)/flow/settings_1_0.tcl || \
	  { echo "r2-repair-trial: FAILED, no eco_hold_margin to raise"; exit 1; }
	@echo "r2-repair-trial: hold target $(R2_TRIAL_HOLD) ps, log in $(R2_TRIAL)/repair.log"
	@(cd $(R2_TRIAL) && OPENROAD="$(R2_OPENROAD)" bash eco/repair.sh . > repair.log 2>&1) || \
	  { tail -n 20 $(R2_TRIAL)/repair.log; echo "r2-repair-trial: FAILED"; exit 1; }
	@grep -E "^eco_repair: .*(delay cells|timing after|, setup )|^eco_route|^\[ERROR" $(R2_TRIAL)/repair.log
	@PICTURE_DB=$(R2_TRIAL)/6_5_eco_shift.odb PICTURE_SHAPES=$(R2_TRIAL)/picture.shapes $(OPENROAD) scripts/layout_picture.tcl > $(R2_TRIAL)/picture.log 2>&1 && \
	  PICTURE_DB=$(R2_TRIAL)/6_5_eco_shift.odb PICTURE_SHAPES=$(R2_TRIAL)/picture.shapes $(OPENROAD) release2/trial_marks.tcl >> $(R2_TRIAL)/picture.log 2>&1 && \
	  $(PYTHON_EXE) scripts/layout_picture.py $(R2_TRIAL)/picture.shapes $(R2_TRIAL)/picture.png >> $(R2_TRIAL)/picture.log 2>&1 || \
	  { tail -n 5 $(R2_TRIAL)/picture.log; echo "r2-repair-trial: FAILED, no picture"; exit 1; }
	@grep -E "^(trial_marks|layout_picture):" $(R2_TRIAL)/picture.log
	@echo "r2-repair-trial: passed"

# --------------------------------------------------------------------------
# Own checks of release 2.0
# --------------------------------------------------------------------------

R2_CHECKS ?= build/checks_1g
R2_FINAL_DB := $(R2_BUILD)/6_final.odb
R2_SLVT_LIMIT ?= 10

.PHONY: r2-checks r2-classes r2-views r2-signoff

r2-checks:
	@mkdir -p $(R2_CHECKS)
	@failed=""; \
	SCAN_DB=$(R2_FINAL_DB) SCAN_CHAINS=$(R2_BUILD)/scan_chains.txt SCAN_WORK=$(R2_CHECKS)/scan bash scripts/scan_shift_sim.sh \
	  > $(R2_CHECKS)/scan_shift.log 2>&1 || failed="$$failed scan-shift-sim"; \
	grep -E "scan_shift_sim: (PASS|FAIL)" $(R2_CHECKS)/scan_shift.log | tail -n 3; \
	FLOW_BUILD_DIR=$(R2_BUILD) CHECK_STAGE=routed CHECK_DB=$(R2_FINAL_DB) $(OPENROAD) $(R2_BUILD)/scripts/check_floorplan.tcl \
	  > $(R2_CHECKS)/floorplan.log 2>&1 || failed="$$failed floorplan-and-chains"; \
	grep -E "check_floorplan: (FAIL|chain|[0-9]+ passed)" $(R2_CHECKS)/floorplan.log; \
	CHECK_DB=$(R2_FINAL_DB) $(OPENROAD) scripts/check_clock_gating.tcl > $(R2_CHECKS)/clock_gating.log 2>&1 || failed="$$failed clock-gating"; \
	grep "^check_clock_gating" $(R2_CHECKS)/clock_gating.log | tail -n 2; \
	CHECK_DB=$(R2_FINAL_DB) CHECK_SLVT_LIMIT=$(R2_SLVT_LIMIT) $(OPENROAD) scripts/check_vt_mix.tcl > $(R2_CHECKS)/vt_mix.log 2>&1 || failed="$$failed vt-mix"; \
	grep "check_vt_mix" $(R2_CHECKS)/vt_mix.log | tail -n 3; \
	FOUR_STATE_RTL=$(R2_BUILD)/rtl FOUR_STATE_EXTRA=release2/tie_cells.v FOUR_STATE_WORK=$(R2_CHECKS)/four_state \
	  bash scripts/four_state_sim.sh > $(R2_CHECKS)/four_state.log 2>&1 || failed="$$failed four-state-sim"; \
	tail -n 1 $(R2_CHECKS)/four_state.log; \
	$(MAKE) --no-print-directory check-repair-routes check-repair-routes-fails || failed="$$failed repair-routes"; \
	if [ -n "$$failed" ]; then echo "r2-checks: FAILED:$$failed"; exit 1; fi; \
	echo "r2-checks: passed"

# Worst setup path by class at SS on a stage's database (R2_STAGE, default the clock tree) with the
# placement estimate, ideal clocks at placement and propagated after the tree, or on the final
# database with its extraction
R2_STAGE ?= 6_1_cts
r2-classes:
	@mkdir -p $(R2_CHECKS)
	@spef=$(if $(filter 6_final,$(R2_STAGE)),6_final.spef,placement); \
	clocks=$(if $(filter 5_place,$(R2_STAGE)),ideal,propagated); \
	(cd $(R2_BUILD) && CHECK_CORNER=SS CHECK_SPEF=$$spef CHECK_CLOCKS=$$clocks CHECK_DB=$(R2_STAGE).odb $(OPENROAD) $(CURDIR)/scripts/path_classes.tcl) \
	  > $(R2_CHECKS)/classes_$(R2_STAGE).log 2>&1 || { tail -n 5 $(R2_CHECKS)/classes_$(R2_STAGE).log; exit 1; }
	@grep "^path_classes" $(R2_CHECKS)/classes_$(R2_STAGE).log

# Hand-off views, built and loaded back in the build folder against its own SDC
R2_VIEWS_FLAGS = -C $(R2_BUILD) -f flow/views.mk BUILD=. DESIGN=$(DESIGN) SIGNOFF_DIR=$(CURDIR)/build/signoff/$(R2_DESIGN)
export CHECK_VIEWS_ROOT := $(CURDIR)
r2-views:
	$(MAKE) --no-print-directory $(R2_VIEWS_FLAGS) views

# Sign-off of release 2.0, which may read OPEN while a target stays listed in signoff/pending
r2-signoff: r2-gds
	@failed=""; \
	$(MAKE) --no-print-directory r2-views || failed="$$failed views"; \
	$(MAKE) --no-print-directory r2-checks || failed="$$failed r2-checks"; \
	$(MAKE) --no-print-directory signoff-verdict SIGNOFF_NAME=$(R2_DESIGN) SIGNOFF_ALLOWED=PASS,OPEN || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory $(R2_VIEWS_FLAGS) check-views check-views-fails || failed="$$failed check-views"; \
	if [ -n "$$failed" ]; then echo "r2-signoff: FAILED:$$failed"; exit 1; fi; \
	echo "r2-signoff: passed"

# Leakage at SS of release 2.0 against release 1.1, from the Total row's leakage column
.PHONY: r2-leakage
r2-leakage:
	@mkdir -p $(R2_CHECKS)
	@for side in dit_tile_eco $(R2_DESIGN); do \
	  LEAKAGE_DB=build/$$side/6_final.odb LEAKAGE_SDC=$$( [ $$side = dit_tile_eco ] && echo constraints/dit_tile.func.sdc || echo $(R2_BUILD)/constraints/dit_tile.func.sdc ) \
	    $(OPENROAD) release2/leakage.tcl > $(R2_CHECKS)/leakage_$$side.log 2>&1 || { tail -n 5 $(R2_CHECKS)/leakage_$$side.log; exit 1; }; \
	  awk -v side=$$side '$$1 == "Total" && NF >= 5 { found = 1; printf "r2-leakage: %s leakage %.3f mW at SS\n", side, $$4 * 1000 } \
	    END { if (!found) { print "r2-leakage: FAIL no Total row for " side; exit 1 } }' $(R2_CHECKS)/leakage_$$side.log || exit 1; \
	done
