# Release 1.1 functional ECO on the release 1.0 routed database

ECO_DESIGN  := dit_tile_eco
ECO_BUILD   := build/$(ECO_DESIGN)
ECO_COPY    := build/eco
ECO_BASE    := build/dit_tile
ECO_THREADS ?= 8
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPY_INPUTS := eco/apply.sh $(ECO_PATCHES) $(DESIGN_JSON) $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv model/*.py)
ECO_LIBS = $(ECO_BUILD)/lib/*.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

.PHONY: eco-copy eco-synth eco-patch eco-route eco-repair eco-finish eco-gds eco-views eco-signoff eco-checks eco-route-changes eco-keepout-trial

# run_eco_stage: name, checkpoint, inputs, command, as run_stage in the ECO's build folder
define run_eco_stage
	@mkdir -p $(ECO_BUILD)
	@if digest=$$($(STAMP) $(ECO_BUILD)/$(1).stamp $(2) $(3)); then \
	  echo "$(1): up to date"; \
	else \
	  echo "$(1): running, log in $(ECO_BUILD)/$(1).log"; \
	  rm -f $(ECO_BUILD)/$(1).stamp; \
	  start=$$(date +%s); \
	  if ! $(4) > $(ECO_BUILD)/$(1).log 2>&1; then tail -n 30 $(ECO_BUILD)/$(1).log; echo "$(1): FAILED"; exit 1; fi; \
	  test -f $(2) || { echo "$(1): FAILED, no $(2)"; exit 1; }; \
	  case "$$digest" in missing:*) ;; *) echo "$$digest" > $(ECO_BUILD)/$(1).stamp ;; esac; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# Patched copy of the sources
eco-copy:
	$(call run_eco_stage,7_0_copy,$(ECO_COPY)/design.json,$(ECO_COPY_INPUTS),bash eco/apply.sh)

# Synthesis of the patched RTL, and of the response terms
eco-synth: eco-copy
	$(call run_eco_stage,7_1_synth,$(ECO_BUILD)/1_synth.v,$(ECO_COPY)/design.json $(shell find $(ECO_COPY)/rtl -name '*.sv' 2>/dev/null) flow/synth.tcl $(FLOW_COMMON),\
	  FLOW_BUILD_DIR=$(ECO_BUILD) DESIGN_JSON=$(ECO_COPY)/design.json $(YOSYS) -c flow/synth.tcl)
	@mkdir -p $(ECO_BUILD)/terms
	@printf '{"top": "dit_eco_terms", "files": ["eco/patch_terms.sv"]}\n' > $(ECO_BUILD)/terms/design.json.new
	@cmp -s $(ECO_BUILD)/terms/design.json.new $(ECO_BUILD)/terms/design.json || mv $(ECO_BUILD)/terms/design.json.new $(ECO_BUILD)/terms/design.json
	$(call run_eco_stage,7_2_terms,$(ECO_BUILD)/terms/1_synth.v,eco/patch_terms.sv $(ECO_BUILD)/terms/design.json flow/synth.tcl $(FLOW_COMMON),\
	  FLOW_BUILD_DIR=$(ECO_BUILD)/terms DESIGN_JSON=$(ECO_BUILD)/terms/design.json $(YOSYS) -c flow/synth.tcl)

# Changed registers and the cones to copy
eco-cones: eco-synth
	$(call run_eco_stage,7_3_cones,$(ECO_BUILD)/registers.txt,$(ECO_BASE)/1_synth.v $(ECO_BUILD)/1_synth.v eco/cones.tcl,\
	  CONES_BASE=$(ECO_BASE)/1_synth.v CONES_NEW=$(ECO_BUILD)/1_synth.v CONES_LIBS=$(ECO_BUILD)/lib CONES_REPORT=$(ECO_BUILD)/registers.txt \
	  $(YOSYS) -c eco/cones.tcl)
	$(call run_eco_stage,7_3_extract,$(ECO_BUILD)/new_cones.json,$(ECO_BUILD)/registers.txt $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/terms/1_synth.v eco/extract_cones.py,\
	  (python3 eco/extract_cones.py --netlist $(ECO_BUILD)/terms/1_synth.v --lib $(ECO_LIBS) --outputs --output $(ECO_BUILD)/terms_cones.json && \
	  python3 eco/extract_cones.py --netlist $(ECO_BUILD)/1_synth.v --lib $(ECO_LIBS) --stop core_rst_n axi_rst_n \
	    --register $$(awk '$$1 == "new" { print $$2 }' $(ECO_BUILD)/registers.txt) --output $(ECO_BUILD)/new_cones.json))

# Patch, place, clock and stitch the new cells on release 1.0's final database
eco-patch: eco-cones
	$(call run_eco_stage,7_4_patch,$(ECO_BUILD)/7_4_patch.odb,$(ECO_BASE)/6_final.odb $(ECO_BUILD)/registers.txt $(ECO_BUILD)/new_cones.json eco/patch.tcl $(FLOW_COMMON),\
	  ECO_BASE_DB=$(ECO_BASE)/6_final.odb ECO_REGISTERS=$(ECO_BUILD)/registers.txt ECO_NEW_CONES=$(ECO_BUILD)/new_cones.json \
	  ECO_TERMS_CONES=$(ECO_BUILD)/terms_cones.json ECO_OUTPUT=$(ECO_BUILD)/7_4_patch.odb $(OPENROAD) eco/patch.tcl)

# Route the new and changed nets among the existing wires, with the release route's breaks joined
eco-route: eco-patch
	$(call run_eco_stage,7_5_route,$(ECO_BUILD)/6_4_route.odb,$(ECO_BUILD)/7_4_patch.odb eco/route.tcl $(FLOW_COMMON),\
	  ECO_ROUTE_INPUT=$(ECO_BUILD)/7_4_patch.odb ECO_ROUTE_OUTPUT=$(ECO_BUILD)/6_4_route.odb $(OPENROAD) eco/route.tcl)

# Repair timing by flavour swaps and delay cells (eco/repair.tcl), route the delay cells' nets as the
# patch was routed, and time the result in both modes on its own extraction. Fill and GDS are
# release 1.0's own stages, run in the ECO's build folder; finishing reads 6_5_eco_shift.odb.
eco-repair: eco-route
	$(call run_eco_stage,7_6_repair,$(ECO_BUILD)/6_5_eco_shift.odb,$(ECO_BUILD)/6_4_route.odb eco/repair.sh eco/repair.tcl eco/routed.tcl eco/route.tcl flow/extract.tcl $(FLOW_COMMON) $(SDC_FUNC) $(SDC_SHIFT),\
	  OPENROAD="$(OPENROAD)" bash eco/repair.sh $(ECO_BUILD))

eco-finish: eco-repair
	$(call run_eco_stage,6_5_finish,$(ECO_BUILD)/6_final.odb,$(ECO_BUILD)/6_5_eco_shift.odb flow/finish.tcl flow/extract.tcl $(FLOW_COMMON) $(SDC_FUNC),\
	  FLOW_BUILD_DIR=$(ECO_BUILD) $(OPENROAD) flow/finish.tcl)

eco-gds: eco-finish
	$(call run_eco_stage,6_6_gds,$(ECO_BUILD)/6_final.gds,$(ECO_BUILD)/6_final.def flow/gds.py,$(PYTHON_EXE) flow/gds.py --def $(ECO_BUILD)/6_final.def --top $(DESIGN) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty 'fakeram.*' --out $(ECO_BUILD)/6_final.gds)

# --------------------------------------------------------------------------
# Own checks of release 1.1
# --------------------------------------------------------------------------

ECO_CHECKS := build/checks_eco
ECO_FINAL_DB := $(ECO_BUILD)/6_final.odb
ECO_FLOORPLAN = FLOW_BUILD_DIR=$(ECO_BUILD) CHECK_STAGE=routed CHECK_DB=$(ECO_FINAL_DB) $(OPENROAD) scripts/check_floorplan.tcl

# The patched copy leaves every module but the three patched ones byte for byte as frozen
eco-unchanged: eco-copy
	@changed=""; \
	for file in rtl/*.sv; do \
	  cmp -s $$file $(ECO_COPY)/$$file || changed="$$changed $$(basename $$file .sv)"; \
	done; \
	echo "eco-unchanged: modules that differ from release 1.0:$$changed"; \
	test "$$changed" = " dit_counters dit_regs dit_tile" || { echo "eco-unchanged: FAILED, the patch must change only dit_counters, dit_regs and dit_tile"; exit 1; }

# The patch step must refuse a changed register that its terms do not cover
eco-patch-fails: eco-cones
	@mkdir -p $(ECO_CHECKS)/patch_bad
	@{ cat $(ECO_BUILD)/registers.txt; echo "changed u_regs.u_axil.read_ready_reg"; } > $(ECO_CHECKS)/patch_bad/registers.txt
	@if ECO_BASE_DB=$(ECO_BASE)/6_final.odb ECO_REGISTERS=$(ECO_CHECKS)/patch_bad/registers.txt ECO_NEW_CONES=$(ECO_BUILD)/new_cones.json \
	  ECO_TERMS_CONES=$(ECO_BUILD)/terms_cones.json ECO_OUTPUT=$(ECO_CHECKS)/patch_bad/patch.odb $(OPENROAD) eco/patch.tcl \
	  > $(ECO_CHECKS)/patch_bad/patch.log 2>&1; then \
	  echo "eco-patch-fails: FAILED, the uncovered register passed"; exit 1; \
	fi
	@grep "eco_patch: FAIL the changed registers" $(ECO_CHECKS)/patch_bad/patch.log
	@echo "eco-patch-fails: passed, the uncovered register was refused"

eco-checks:
	@mkdir -p $(ECO_CHECKS)
	@failed=""; \
	SCAN_DB=$(ECO_FINAL_DB) SCAN_CHAINS=$(ECO_BUILD)/scan_chains.txt SCAN_WORK=$(ECO_CHECKS)/scan bash scripts/scan_shift_sim.sh \
	  > $(ECO_CHECKS)/scan_shift.log 2>&1 || failed="$$failed scan-shift-sim"; \
	grep -E "scan_shift_sim: (PASS|FAIL)" $(ECO_CHECKS)/scan_shift.log | tail -n 3; \
	$(ECO_FLOORPLAN) > $(ECO_CHECKS)/floorplan.log 2>&1 || failed="$$failed floorplan-and-chains"; \
	grep -E "check_floorplan: (FAIL|chain|[0-9]+ passed)" $(ECO_CHECKS)/floorplan.log; \
	CHECK_DB=$(ECO_FINAL_DB) $(OPENROAD) scripts/check_clock_gating.tcl > $(ECO_CHECKS)/clock_gating.log 2>&1 || failed="$$failed clock-gating"; \
	grep "^check_clock_gating" $(ECO_CHECKS)/clock_gating.log | tail -n 2; \
	CHECK_DB=$(ECO_FINAL_DB) $(OPENROAD) scripts/check_vt_mix.tcl > $(ECO_CHECKS)/vt_mix.log 2>&1 || failed="$$failed vt-mix"; \
	grep "check_vt_mix" $(ECO_CHECKS)/vt_mix.log | tail -n 3; \
	for mode in func shift; do \
	  CHECK_MODE=$$mode CHECK_STAGE=routed CHECK_DB=$(ECO_FINAL_DB) $(OPENROAD) scripts/check_clocks.tcl > $(ECO_CHECKS)/clocks_$$mode.log 2>&1 || failed="$$failed clocks-$$mode"; \
	  grep "^check_clocks" $(ECO_CHECKS)/clocks_$$mode.log | tail -n 2; \
	done; \
	FOUR_STATE_RTL=$(ECO_COPY)/rtl FOUR_STATE_WORK=$(ECO_CHECKS)/four_state bash scripts/four_state_sim.sh > $(ECO_CHECKS)/four_state.log 2>&1 || failed="$$failed four-state-sim"; \
	tail -n 1 $(ECO_CHECKS)/four_state.log; \
	EQUIV_RTL=$(ECO_COPY)/rtl EQUIV_WORK=$(ECO_CHECKS)/equiv_freeze bash scripts/equiv_freeze.sh > $(ECO_CHECKS)/equiv_freeze.log 2>&1 || failed="$$failed equiv-freeze"; \
	tail -n 1 $(ECO_CHECKS)/equiv_freeze.log; \
	$(MAKE) --no-print-directory eco-unchanged || failed="$$failed eco-unchanged"; \
	$(MAKE) --no-print-directory eco-patch-fails || failed="$$failed eco-patch-fails"; \
	if [ -n "$$failed" ]; then echo "eco-checks: FAILED:$$failed"; exit 1; fi; \
	echo "eco-checks: passed"

# Leaf latency and slew of the clock leaves that took new flops, and the setup of the ready port
# paths, before and after
eco-leaves: eco-finish
	@mkdir -p $(ECO_CHECKS)/leaves
	@grep "clock nets:" $(ECO_BUILD)/7_4_patch.log | sed 's/.*clock nets: //' | tr ' ' '\n' > $(ECO_CHECKS)/leaves/list.txt
	@test -s $(ECO_CHECKS)/leaves/list.txt || { echo "eco-leaves: FAILED, no clock leaf listed by the patch"; exit 1; }
	@for side in base eco; do \
	  if [ $$side = base ]; then folder=$(ECO_BASE); else folder=$(ECO_BUILD); fi; \
	  LEAVES_DB=$$folder/6_final.odb LEAVES_SPEF=$$folder/6_final.spef LEAVES_LIST=$(ECO_CHECKS)/leaves/list.txt \
	    LEAVES_OUTPUT=$(ECO_CHECKS)/leaves/$$side.txt $(OPENROAD) eco/clock_leaves.tcl > $(ECO_CHECKS)/leaves/$$side.log 2>&1 || \
	    { tail -n 5 $(ECO_CHECKS)/leaves/$$side.log; echo "eco-leaves: FAILED on $$side"; exit 1; }; \
	done
	@for side in base eco; do grep -v '^#' $(ECO_CHECKS)/leaves/$$side.txt | sort > $(ECO_CHECKS)/leaves/$$side.sorted; done
	@join $(ECO_CHECKS)/leaves/base.sorted $(ECO_CHECKS)/leaves/eco.sorted | \
	  awk 'BEGIN { print "leaf sinks latest_ps slew_ps (release 1.0 -> 1.1)" } \
	    { printf "%s %d -> %d, %.2f -> %.2f (%+.2f), %.2f -> %.2f\n", $$1, $$2, $$6, $$4, $$8, $$8 - $$4, $$5, $$9 }' | tee $(ECO_CHECKS)/leaves/compare.txt
	@for side in base eco; do \
	  if [ $$side = base ]; then folder=$(ECO_BASE); else folder=$(ECO_BUILD); fi; \
	  PORTS_DB=$$folder/6_final.odb PORTS_SPEF=$$folder/6_final.spef PORTS_OUTPUT=$(ECO_CHECKS)/leaves/ports_$$side.txt \
	    $(OPENROAD) eco/port_paths.tcl > $(ECO_CHECKS)/leaves/ports_$$side.log 2>&1 || \
	    { tail -n 5 $(ECO_CHECKS)/leaves/ports_$$side.log; echo "eco-leaves: FAILED, port paths of $$side"; exit 1; }; \
	done
	@paste $(ECO_CHECKS)/leaves/ports_base.txt $(ECO_CHECKS)/leaves/ports_eco.txt | grep -v '^#' | \
	  awk '{ printf "port %s worst setup %.2f -> %.2f ps (%+.2f)\n", $$1, $$2, $$5, $$5 - $$2 }' | tee -a $(ECO_CHECKS)/leaves/compare.txt

# Nets whose wiring the ECO changed without a route list naming them, sorted by cause (review
# finding E5). A report: it stops on an unreadable database or list, and judges nothing.
eco-route-changes: eco-finish
	@mkdir -p $(ECO_CHECKS)
	@$(OPENROAD) -python eco/route_changes.py $(ECO_BASE)/6_final.odb $(ECO_BUILD)/6_final.odb \
	  $(ECO_CHECKS)/route_changes.txt $(ECO_BUILD)/eco_nets.txt $(wildcard $(ECO_BUILD)/7_6_repair_*.nets.txt) \
	  > $(ECO_CHECKS)/route_changes.log 2>&1 || { tail -n 5 $(ECO_CHECKS)/route_changes.log; echo "eco-route-changes: FAILED"; exit 1; }
	@sed -n '2,/^# net/p' $(ECO_CHECKS)/route_changes.txt | grep -v '^#'

# Keep-out trial (review finding E5): the patch placed clear of the release route's M2 and vias,
# then clear of its vias alone, each compared with the patch's own setup before its repair. The
# flow does not use it; its figures are in the run record of eco-5.
ECO_TRIAL := build/eco_keepout
eco-keepout-trial: eco-patch
	@mkdir -p $(ECO_TRIAL)/m2 $(ECO_TRIAL)/vias
	@for variant in m2 vias; do \
	  $(OPENROAD) -python eco/keepout.py $(ECO_BASE)/6_final.odb $(ECO_TRIAL)/keepout_$$variant.txt $$variant \
	    > $(ECO_TRIAL)/keepout_$$variant.log 2>&1 || { tail -n 5 $(ECO_TRIAL)/keepout_$$variant.log; echo "eco-keepout-trial: FAILED"; exit 1; }; \
	  ECO_KEEPOUT=$(ECO_TRIAL)/keepout_$$variant.txt ECO_BASE_DB=$(ECO_BASE)/6_final.odb ECO_REGISTERS=$(ECO_BUILD)/registers.txt \
	    ECO_NEW_CONES=$(ECO_BUILD)/new_cones.json ECO_TERMS_CONES=$(ECO_BUILD)/terms_cones.json \
	    ECO_OUTPUT=$(ECO_TRIAL)/$$variant/7_4_patch.odb $(OPENROAD) eco/keepout_trial.tcl > $(ECO_TRIAL)/patch_$$variant.log 2>&1 || \
	    { tail -n 5 $(ECO_TRIAL)/patch_$$variant.log; echo "eco-keepout-trial: FAILED"; exit 1; }; \
	  echo "keep-out $$variant: $$(grep "^keepout:" $(ECO_TRIAL)/keepout_$$variant.log)"; \
	  grep -E "legalization moved|^ +0\* " $(ECO_TRIAL)/patch_$$variant.log | head -n 2; \
	  $(OPENROAD) -python eco/keepout_compare.py $(ECO_BUILD)/7_4_patch.odb $(ECO_BUILD)/eco_nets.txt \
	    $(ECO_TRIAL)/$$variant/7_4_patch.odb $(ECO_TRIAL)/$$variant/eco_nets.txt > $(ECO_TRIAL)/compare_$$variant.log 2>&1 || \
	    { tail -n 5 $(ECO_TRIAL)/compare_$$variant.log; echo "eco-keepout-trial: FAILED"; exit 1; }; \
	  grep "^keepout_compare:" $(ECO_TRIAL)/compare_$$variant.log; \
	done
	@echo "without keep-out:"; grep -E "legalization moved|^ +0\* " $(ECO_BUILD)/7_4_patch.log | head -n 2

# --------------------------------------------------------------------------
# Sign-off of release 1.1: views, own checks, the sign-off run and the views' load-back
# --------------------------------------------------------------------------

ECO_VIEWS_FLAGS = BUILD=$(ECO_BUILD) SIGNOFF_DIR=build/signoff/$(ECO_DESIGN)

eco-signoff: eco-gds
	@failed=""; \
	$(MAKE) --no-print-directory views $(ECO_VIEWS_FLAGS) || failed="$$failed views"; \
	$(MAKE) --no-print-directory eco-checks || failed="$$failed eco-checks"; \
	$(MAKE) --no-print-directory eco-leaves || failed="$$failed eco-leaves"; \
	$(MAKE) --no-print-directory signoff-verdict SIGNOFF_NAME=$(ECO_DESIGN) || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory check-views check-views-fails $(ECO_VIEWS_FLAGS) || failed="$$failed check-views"; \
	if [ -n "$$failed" ]; then echo "eco-signoff: FAILED:$$failed"; exit 1; fi; \
	echo "eco-signoff: passed"
