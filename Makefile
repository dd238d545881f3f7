# Dhahran-DIT implementation flow

DESIGN      ?= dit_tile
DESIGN_JSON ?= design.json
BUILD       := build/$(DESIGN)
YOSYS       ?= yosys
OPENROAD    ?= openroad -no_init -exit
STAMP       := python3 flow/stamp.py
PYTHON_EXE  ?= python3
SIGNOFF     ?= signoff

export TMPDIR := /tmp
export DESIGN_JSON

RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))" 2>/dev/null)
FLOW_COMMON := settings:flow/settings.tcl flow/tech.tcl
SDC_FUNC := constraints/$(DESIGN).func.sdc constraints/$(DESIGN).boundary.sdc
SDC_SHIFT := constraints/$(DESIGN).shift.sdc constraints/$(DESIGN).boundary.sdc

# Layout views for the GDS, with the RVT cells that the ECO stage may swap in on hold paths
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
GDS_CELLS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

# The project's own checks, run by make signoff beside the sign-off tool
SIGNOFF_CHECKS ?= own-checks

.PHONY: all synth floorplan scan pdn place cts route eco finish gds signoff signoff-verdict ci-flow clean-flow
.PHONY: check-floorplan check-floorplan-fails check-constraints check-constraints-fails check-withdrawn-macro
.PHONY: release-1-0-unchanged release-1-0-unchanged-fails

all: place

# --------------------------------------------------------------------------
# Flow stages
# A stage reruns only when the content of its inputs changes (flow/stamp.py).
# --------------------------------------------------------------------------

# run_stage: name, checkpoint, inputs, command
# The digest is taken before the run, so an input edited meanwhile reruns the stage next time.
define run_stage
	@mkdir -p $(BUILD)
	@if digest=$$($(STAMP) $(BUILD)/$(1).stamp $(2) $(3)); then \
	  echo "$(1): up to date"; \
	else \
	  echo "$(1): running, log in $(BUILD)/$(1).log"; \
	  rm -f $(BUILD)/$(1).stamp; \
	  start=$$(date +%s); \
	  if ! $(4) > $(BUILD)/$(1).log 2>&1; then tail -n 30 $(BUILD)/$(1).log; echo "$(1): FAILED"; exit 1; fi; \
	  test -f $(2) || { echo "$(1): FAILED, no $(2)"; exit 1; }; \
	  case "$$digest" in missing:*) ;; *) echo "$$digest" > $(BUILD)/$(1).stamp ;; esac; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

synth:
	@test -f $(DESIGN_JSON) || { echo "synth: $(DESIGN_JSON) is missing"; exit 1; }
	$(call run_stage,1_synth,$(BUILD)/1_synth.v,$(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl $(FLOW_COMMON),$(YOSYS) -c flow/synth.tcl)

floorplan: synth
	$(call run_stage,2_floorplan,$(BUILD)/2_floorplan.odb,$(BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON) $(SDC_FUNC),$(OPENROAD) flow/floorplan.tcl)

scan: floorplan
	$(call run_stage,3_scan,$(BUILD)/3_scan.odb,$(BUILD)/2_floorplan.odb $(BUILD)/1_synth.syncs flow/scan.tcl $(FLOW_COMMON),$(OPENROAD) flow/scan.tcl)

pdn: scan
	$(call run_stage,4_pdn,$(BUILD)/4_pdn.odb,$(BUILD)/3_scan.odb flow/pdn.tcl $(FLOW_COMMON),$(OPENROAD) flow/pdn.tcl)

place: pdn
	$(call run_stage,5_place,$(BUILD)/5_place.odb,$(BUILD)/4_pdn.odb $(BUILD)/1_synth.syncs flow/place.tcl flow/scan.tcl $(FLOW_COMMON) $(SDC_FUNC),$(OPENROAD) flow/place.tcl)

cts: place
	$(call run_stage,6_1_cts,$(BUILD)/6_1_cts.odb,$(BUILD)/5_place.odb $(BUILD)/5_place.chains.txt $(BUILD)/1_synth.syncs flow/cts.tcl flow/scan.tcl $(FLOW_COMMON) $(SDC_FUNC),$(OPENROAD) flow/cts.tcl)
	$(call run_stage,6_2_shift,$(BUILD)/6_2_shift.odb,$(BUILD)/6_1_cts.odb flow/shift.tcl $(FLOW_COMMON) $(SDC_SHIFT),$(OPENROAD) flow/shift.tcl)

route: cts
	$(call run_stage,6_3_grt,$(BUILD)/6_3_grt.odb,$(BUILD)/6_2_shift.odb flow/grt.tcl $(FLOW_COMMON) $(SDC_FUNC),$(OPENROAD) flow/grt.tcl)
	$(call run_stage,6_4_route,$(BUILD)/6_4_route.odb,$(BUILD)/6_3_grt.odb flow/route.tcl $(FLOW_COMMON),$(OPENROAD) flow/route.tcl)

# Engineering change on the routed database, func mode first, then shift
# Each mode extracts, repairs and checks in sessions of its own (flow/eco.tcl).
eco_steps = (for step in extract repair check; do ECO_MODE=$(1) ECO_STEP=$$step $(OPENROAD) flow/eco.tcl || exit 1; done)
eco: route
	$(call run_stage,6_5_eco_func,$(BUILD)/6_5_eco_func.odb,$(BUILD)/6_4_route.odb flow/eco.tcl flow/extract.tcl $(FLOW_COMMON) $(SDC_FUNC),$(call eco_steps,func))
	$(call run_stage,6_5_eco_shift,$(BUILD)/6_5_eco_shift.odb,$(BUILD)/6_5_eco_func.odb flow/eco.tcl flow/extract.tcl $(FLOW_COMMON) $(SDC_SHIFT),$(call eco_steps,shift))

finish: eco
	$(call run_stage,6_5_finish,$(BUILD)/6_final.odb,$(BUILD)/6_5_eco_shift.odb flow/finish.tcl flow/extract.tcl $(FLOW_COMMON) $(SDC_FUNC),$(OPENROAD) flow/finish.tcl)

gds: finish
	$(call run_stage,6_6_gds,$(BUILD)/6_final.gds,$(BUILD)/6_final.def flow/gds.py,$(PYTHON_EXE) flow/gds.py --def $(BUILD)/6_final.def --top $(DESIGN) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty 'fakeram.*' --out $(BUILD)/6_final.gds)

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------

# Sign-off runs even when a project check fails, and either failure fails the target.
# The hand-off views are built first and loaded back against the sign-off figures after it.
# Release 1.0 (dit_tile) is built and signed off here, and release 2.2 (dit_tile_1g_r22,
# release22/release22.mk), a new layout that takes 1.0's pins, is built and signed off beside it
# once 1.0's floorplan exists, each flow at its pinned thread counts; 2.2's log is printed at the
# end. Both releases must read SIGNOFF PASS. Releases 1.1, 2.0 and 2.1 are built at the commit that
# the README names.
SIGNOFF_FLAGS ?= --record
RELEASE_22_LOG := build/release22.log
RELEASE_22_STATUS := build/release22.status

signoff:
	@mkdir -p build
	@failed=""; \
	$(MAKE) --no-print-directory floorplan || { echo "signoff: FAILED: release 1.0 floorplan"; exit 1; }; \
	rm -f $(RELEASE_22_STATUS); \
	( $(MAKE) --no-print-directory r22-signoff > $(RELEASE_22_LOG) 2>&1; echo $$? > $(RELEASE_22_STATUS) ) & release22=$$!; \
	if $(MAKE) --no-print-directory gds; then \
	  $(MAKE) --no-print-directory views || failed="$$failed views"; \
	  for target in $(SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	  done; \
	  $(MAKE) --no-print-directory signoff-verdict SIGNOFF_NAME=$(DESIGN) || failed="$$failed sign-off"; \
	  $(MAKE) --no-print-directory release-1-0-unchanged release-1-0-unchanged-fails || failed="$$failed release-1.0-unchanged"; \
	  $(MAKE) --no-print-directory check-views check-views-fails || failed="$$failed check-views"; \
	else \
	  failed="$$failed flow"; \
	fi; \
	wait $$release22; \
	echo "signoff: release 2.2, from $(RELEASE_22_LOG)"; cat $(RELEASE_22_LOG); \
	test "$$(cat $(RELEASE_22_STATUS) 2>/dev/null)" = 0 || failed="$$failed release-2.2"; \
	bash scripts/signoff_verdict.sh $(R22_DESIGN) build/signoff/$(R22_DESIGN).verdict.log PASS || failed="$$failed release-2.2-released"; \
	if [ -n "$$failed" ]; then echo "signoff: FAILED:$$failed"; exit 1; fi; \
	echo "signoff: passed"

# One sign-off run whose log must end in SIGNOFF PASS (scripts/signoff_verdict.sh)
# OPEN and PARTIAL exit 0 as well, so the exit status alone would pass them. The log lies beside
# build/signoff/NAME/, which every run empties.
SIGNOFF_NAME ?= $(DESIGN)
SIGNOFF_ALLOWED ?= PASS
SIGNOFF_LOG = build/signoff/$(SIGNOFF_NAME).verdict.log

signoff-verdict:
	@mkdir -p build/signoff
	@rm -f $(SIGNOFF_LOG)
	@$(SIGNOFF) run signoff/$(SIGNOFF_NAME).toml $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_LOG)
	@bash scripts/signoff_verdict.sh $(SIGNOFF_NAME) $(SIGNOFF_LOG) $(SIGNOFF_ALLOWED)

include flow/views.mk
include eco/eco.mk
include release2/release2.mk
include release21/release21.mk
include release21/checks.mk
include release22/release22.mk

# --------------------------------------------------------------------------
# Flow checks
# --------------------------------------------------------------------------

check-floorplan: place
	CHECK_STAGE=floorplan CHECK_DB=$(BUILD)/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_STAGE=placed CHECK_DB=$(BUILD)/5_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# The check must reject a copy with one bank flipped and one pin moved
check-floorplan-fails: place
	$(OPENROAD) scripts/damage_floorplan.tcl > $(BUILD)/check_damaged.log 2>&1 || { cat $(BUILD)/check_damaged.log; exit 1; }
	@if CHECK_STAGE=placed CHECK_DB=$(BUILD)/check_damaged.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check_damaged.log 2>&1; then \
	  cat $(BUILD)/check_damaged.log; echo "check-floorplan-fails: FAILED, the damaged copy passed"; exit 1; \
	fi
	@grep "FAIL" $(BUILD)/check_damaged.log
	@echo "check-floorplan-fails: passed, the damaged copy was rejected"

check-constraints: place
	CHECK_MODE=func CHECK_DB=$(BUILD)/5_place.odb $(OPENROAD) scripts/check_constraints.tcl > $(BUILD)/check_func.log 2>&1; \
	  status=$$?; grep "check_constraints" $(BUILD)/check_func.log; test $$status -eq 0
	CHECK_MODE=shift CHECK_DB=$(BUILD)/5_place.odb $(OPENROAD) scripts/check_constraints.tcl > $(BUILD)/check_shift.log 2>&1; \
	  status=$$?; grep "check_constraints" $(BUILD)/check_shift.log; test $$status -eq 0

# The check must reject a constraint that matches nothing
check-constraints-fails: place
	@mkdir -p build/flow_checks
	@cp constraints/$(DESIGN).func.sdc build/flow_checks/unmatched.sdc
	@echo 'set_false_path -from [get_ports no_such_port]' >> build/flow_checks/unmatched.sdc
	@cp constraints/$(DESIGN).boundary.sdc build/flow_checks/
	@if CHECK_MODE=func CHECK_SDC=build/flow_checks/unmatched.sdc CHECK_DB=$(BUILD)/5_place.odb \
	  $(OPENROAD) scripts/check_constraints.tcl > build/flow_checks/unmatched.log 2>&1; then \
	  echo "check-constraints-fails: FAILED, an unmatched name passed"; exit 1; \
	fi
	@grep "check_constraints: mode" build/flow_checks/unmatched.log | head -1
	@echo "check-constraints-fails: passed, the unmatched name was caught"

# Synthesis must refuse the withdrawn macro
check-withdrawn-macro:
	@mkdir -p build/flow_checks/withdrawn
	@printf '%s\n' 'module dit_tile (input logic clk, input logic ce, output logic [255:0] rdata);' \
	  '  fakeram7_256x256 u_macro (.clk(clk), .ce_in(ce), .we_in(1'"'"'b0), .addr_in(8'"'"'d0), .wd_in(256'"'"'d0), .rd_out(rdata));' \
	  'endmodule' > build/flow_checks/withdrawn/dit_tile.sv
	@printf '{"top": "dit_tile", "files": ["build/flow_checks/withdrawn/dit_tile.sv"]}\n' > build/flow_checks/withdrawn/design.json
	@if DESIGN_JSON=build/flow_checks/withdrawn/design.json SYNTH_NETLIST=build/flow_checks/withdrawn/1_synth.v \
	  $(YOSYS) -c flow/synth.tcl > build/flow_checks/withdrawn/synth.log 2>&1; then \
	  echo "check-withdrawn-macro: FAILED, synthesis accepted fakeram7_256x256"; exit 1; \
	fi
	@grep "withdrawn macro" build/flow_checks/withdrawn/synth.log
	@echo "check-withdrawn-macro: passed, synthesis refused the withdrawn macro"

# Release 1.0's netlists, DEF and GDS against route-6's digests (design review, finding S1)
RELEASE_1_0_DIR ?= build/dit_tile
RELEASE_1_0_DIGESTS := runs/route-6.sha256
RELEASE_1_0_BAD := build/checks/release_1_0
# FLIP_BYTE file offset: the byte's lowest bit inverted in place
FLIP_BYTE = python3 -c 'import sys; f = open(sys.argv[1], "r+b"); f.seek(int(sys.argv[2])); b = f.read(1)[0]; f.seek(-1, 1); f.write(bytes([b ^ 1]))'

release-1-0-unchanged:
	@bash scripts/release_unchanged.sh check $(RELEASE_1_0_DIGESTS) $(RELEASE_1_0_DIR)

# The comparison must reject one changed byte of 6_final.def, one changed byte of the GDS outside
# its dates, a missing file and a malformed digest line, and the GDS comparison must pass changed dates
release-1-0-unchanged-fails:
	@rm -rf $(RELEASE_1_0_BAD) && mkdir -p $(RELEASE_1_0_BAD)/def $(RELEASE_1_0_BAD)/gds $(RELEASE_1_0_BAD)/missing
	@for file in 1_synth.v 6_final.v 6_final.def 6_final.gds; do \
	  test -f $(RELEASE_1_0_DIR)/$$file || { echo "release-1-0-unchanged-fails: FAILED, no $(RELEASE_1_0_DIR)/$$file"; exit 1; }; \
	  ln -s $(abspath $(RELEASE_1_0_DIR))/$$file $(RELEASE_1_0_BAD)/gds/$$file; \
	  ln -s $(abspath $(RELEASE_1_0_DIR))/$$file $(RELEASE_1_0_BAD)/missing/$$file; \
	done
	@echo "release-1-0-unchanged-fails: one byte of 6_final.def changed"
	@cp $(RELEASE_1_0_DIR)/1_synth.v $(RELEASE_1_0_DIR)/6_final.v $(RELEASE_1_0_DIR)/6_final.def $(RELEASE_1_0_BAD)/def/
	@ln -s $(abspath $(RELEASE_1_0_DIR))/6_final.gds $(RELEASE_1_0_BAD)/def/6_final.gds
	@$(FLIP_BYTE) $(RELEASE_1_0_BAD)/def/6_final.def $$(( $$(stat -c %s $(RELEASE_1_0_BAD)/def/6_final.def) / 2 ))
	@if bash scripts/release_unchanged.sh check $(RELEASE_1_0_DIGESTS) $(RELEASE_1_0_BAD)/def > $(RELEASE_1_0_BAD)/def.log 2>&1; then \
	  cat $(RELEASE_1_0_BAD)/def.log; echo "release-1-0-unchanged-fails: FAILED, the changed DEF passed"; exit 1; \
	fi
	@grep "FAIL" $(RELEASE_1_0_BAD)/def.log
	@grep -q "release_unchanged: FAILED: 6_final.def$$" $(RELEASE_1_0_BAD)/def.log || \
	  { cat $(RELEASE_1_0_BAD)/def.log; echo "release-1-0-unchanged-fails: FAILED, not exactly 6_final.def was named"; exit 1; }
	@echo "release-1-0-unchanged-fails: one byte of the GDS's library name changed, then one of its dates"
	@rm $(RELEASE_1_0_BAD)/gds/6_final.gds && cp $(RELEASE_1_0_DIR)/6_final.gds $(RELEASE_1_0_BAD)/gds/
	@$(FLIP_BYTE) $(RELEASE_1_0_BAD)/gds/6_final.gds 38
	@if python3 scripts/compare_gds.py $(RELEASE_1_0_DIR)/6_final.gds $(RELEASE_1_0_BAD)/gds/6_final.gds > $(RELEASE_1_0_BAD)/gds_compare.log 2>&1; then \
	  cat $(RELEASE_1_0_BAD)/gds_compare.log; echo "release-1-0-unchanged-fails: FAILED, compare_gds.py passed the changed GDS"; exit 1; \
	fi
	@grep -A 2 "compare_gds: FAIL" $(RELEASE_1_0_BAD)/gds_compare.log
	@grep -q "compare_gds: FAIL first difference at record 3, byte 38" $(RELEASE_1_0_BAD)/gds_compare.log || \
	  { cat $(RELEASE_1_0_BAD)/gds_compare.log; echo "release-1-0-unchanged-fails: FAILED, the LIBNAME byte was not found"; exit 1; }
	@if bash scripts/release_unchanged.sh check $(RELEASE_1_0_DIGESTS) $(RELEASE_1_0_BAD)/gds > $(RELEASE_1_0_BAD)/gds.log 2>&1; then \
	  cat $(RELEASE_1_0_BAD)/gds.log; echo "release-1-0-unchanged-fails: FAILED, the changed GDS passed"; exit 1; \
	fi
	@grep "FAIL" $(RELEASE_1_0_BAD)/gds.log
	@grep -q "release_unchanged: FAILED: 6_final.gds$$" $(RELEASE_1_0_BAD)/gds.log || \
	  { cat $(RELEASE_1_0_BAD)/gds.log; echo "release-1-0-unchanged-fails: FAILED, not exactly 6_final.gds was named"; exit 1; }
	@$(FLIP_BYTE) $(RELEASE_1_0_BAD)/gds/6_final.gds 38
	@$(FLIP_BYTE) $(RELEASE_1_0_BAD)/gds/6_final.gds 10
	@python3 scripts/compare_gds.py $(RELEASE_1_0_DIR)/6_final.gds $(RELEASE_1_0_BAD)/gds/6_final.gds > $(RELEASE_1_0_BAD)/gds_dates.log 2>&1 || \
	  { cat $(RELEASE_1_0_BAD)/gds_dates.log; echo "release-1-0-unchanged-fails: FAILED, a changed date was taken as a difference"; exit 1; }
	@grep "compare_gds: PASS" $(RELEASE_1_0_BAD)/gds_dates.log
	@rm -f $(RELEASE_1_0_BAD)/def/*.v $(RELEASE_1_0_BAD)/def/6_final.def $(RELEASE_1_0_BAD)/gds/6_final.gds
	@echo "release-1-0-unchanged-fails: 6_final.v missing"
	@rm $(RELEASE_1_0_BAD)/missing/6_final.v
	@if bash scripts/release_unchanged.sh check $(RELEASE_1_0_DIGESTS) $(RELEASE_1_0_BAD)/missing > $(RELEASE_1_0_BAD)/missing.log 2>&1; then \
	  cat $(RELEASE_1_0_BAD)/missing.log; echo "release-1-0-unchanged-fails: FAILED, the folder without 6_final.v passed"; exit 1; \
	fi
	@grep "FAIL" $(RELEASE_1_0_BAD)/missing.log
	@grep -q "release_unchanged: FAILED: 6_final.v$$" $(RELEASE_1_0_BAD)/missing.log || \
	  { echo "release-1-0-unchanged-fails: FAILED, not exactly 6_final.v was named"; exit 1; }
	@echo "release-1-0-unchanged-fails: a digest line one digit short"
	@sed '/^6_final.def /s/.$$//' $(RELEASE_1_0_DIGESTS) > $(RELEASE_1_0_BAD)/short.sha256
	@if bash scripts/release_unchanged.sh check $(RELEASE_1_0_BAD)/short.sha256 $(RELEASE_1_0_DIR) > $(RELEASE_1_0_BAD)/short.log 2>&1; then \
	  cat $(RELEASE_1_0_BAD)/short.log; echo "release-1-0-unchanged-fails: FAILED, the short digest line passed"; exit 1; \
	fi
	@grep "FAIL" $(RELEASE_1_0_BAD)/short.log
	@grep -q "line 4 is malformed" $(RELEASE_1_0_BAD)/short.log || \
	  { echo "release-1-0-unchanged-fails: FAILED, the short line was not named"; exit 1; }
	@echo "release-1-0-unchanged-fails: passed, the changed DEF and GDS, the missing netlist and the short digest line were caught"

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

ci-flow: place
	$(MAKE) --no-print-directory check-constraints
	$(MAKE) --no-print-directory check-constraints-fails
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-fails
	$(MAKE) --no-print-directory check-withdrawn-macro
	@echo "ci-flow: passed"

clean-flow:
	rm -rf $(BUILD)/* build/flow_checks

# --------------------------------------------------------------------------
# Tests
# --------------------------------------------------------------------------

.PHONY: model bench unit ci

model:
	python3 model/test_dit_model.py
	python3 model/make_cases.py --check

bench:
	bash scripts/run_bench.sh

unit:
	bash tests/unit/pe/run.sh

# Release 1.0's bench with tests/bench's patches (the keep run's hold from the first packed beat)
# at PE_ROWS 3 and 4; the sign-off configuration plants tests/faults/*.patch and needs it to fail
.PHONY: bench-hold
bench-hold:
	bash tests/bench/run.sh keep

# The route decision and route check of the post-route repair (eco/repair.sh, eco/routed.tcl) on
# short and long repair lists, with the repair and route sessions stubbed (tests/repair_routes)
.PHONY: check-repair-routes check-repair-routes-fails
check-repair-routes:
	bash tests/repair_routes/run.sh build/checks/repair_routes

# The unmended decision of tests/faults/repair_route_race.patch, on a scratch copy of the script,
# must leave the long list's nets unrouted and fail the route check
REPAIR_ROUTES_BAD := build/checks/repair_routes_bad
check-repair-routes-fails:
	@rm -rf $(REPAIR_ROUTES_BAD) && mkdir -p $(REPAIR_ROUTES_BAD)/eco
	@cp eco/repair.sh $(REPAIR_ROUTES_BAD)/eco/
	@patch --quiet --forward --batch -p1 -d $(REPAIR_ROUTES_BAD) < tests/faults/repair_route_race.patch || \
	  { echo "check-repair-routes-fails: FAILED, the patch does not apply"; exit 1; }
	@if bash tests/repair_routes/run.sh $(REPAIR_ROUTES_BAD)/work $(REPAIR_ROUTES_BAD)/eco/repair.sh > $(REPAIR_ROUTES_BAD)/run.log 2>&1; then \
	  cat $(REPAIR_ROUTES_BAD)/run.log; echo "check-repair-routes-fails: FAILED, the unmended decision passed"; exit 1; \
	fi
	@grep -q "^eco_routed: FAIL 50006 of 50006 listed nets" $(REPAIR_ROUTES_BAD)/run.log && \
	  grep -q "^check_repair_routes: PASS none" $(REPAIR_ROUTES_BAD)/run.log || \
	  { cat $(REPAIR_ROUTES_BAD)/run.log; echo "check-repair-routes-fails: FAILED, not for the unrouted nets alone"; exit 1; }
	@grep -E "^eco_routed: FAIL [0-9]+ of|^check_repair_routes: FAIL delay" $(REPAIR_ROUTES_BAD)/run.log
	@echo "check-repair-routes-fails: passed, the unrouted nets were caught"

# The test command of the README, run by CI
ci:
	bash scripts/ci.sh

# --------------------------------------------------------------------------
# Own checks
# They judge the final database once it exists, and the placed one until then.
# --------------------------------------------------------------------------

CHECKS := build/checks
CHECK_FINAL_DB = $(firstword $(wildcard $(BUILD)/6_final.odb) $(BUILD)/5_place.odb)
CHECK_CLOCK_STAGE = $(if $(wildcard $(BUILD)/6_final.odb),routed,placed)
CHECK_BROKEN_CHAIN := 5

# The floorplan check reads the chain list and the synchronizer list of the build it judges
CHECK_FLOORPLAN = FLOW_BUILD_DIR=$(BUILD) CHECK_STAGE=$(CHECK_CLOCK_STAGE) $(OPENROAD) scripts/check_floorplan.tcl

OWN_CHECKS := scan-shift-sim check-scan-shift-sim-fails four-state-sim check-four-state-sim-fails \
  equiv-freeze check-equiv-freeze-fails check-vt-mix check-vt-mix-fails check-clocks check-clocks-fails \
  check-clock-gating check-clock-gating-fails check-chain-open-fails check-chain-balance-fails \
  check-floorplan check-floorplan-fails check-scan-mux check-scan-mux-fails prove-mutants check-prove-mutants-fails

.PHONY: own-checks scan-shift-sim four-state-sim check-vt-mix check-clocks check-clock-gating
.PHONY: check-scan-shift-sim-fails check-four-state-sim-fails check-vt-mix-fails check-clocks-fails
.PHONY: check-clock-gating-fails check-chain-open-fails check-chain-balance-fails equiv-freeze check-equiv-freeze-fails check-scan-mux check-scan-mux-fails prove-mutants check-prove-mutants-fails

scan-shift-sim:
	SCAN_DB=$(CHECK_FINAL_DB) bash scripts/scan_shift_sim.sh

# The simulation must reject a netlist with one chain opened at the scan input of its last flop
check-scan-shift-sim-fails:
	@rm -rf $(CHECKS)/scan_broken && mkdir -p $(CHECKS)/scan_broken
	@if [ -f $(BUILD)/6_final.v ]; then cp $(BUILD)/6_final.v $(CHECKS)/scan_broken/intact.v; \
	else CHECK_DB=$(CHECK_FINAL_DB) CHECK_NETLIST=$(CHECKS)/scan_broken/intact.v $(OPENROAD) scripts/scan_netlist.tcl \
	  > $(CHECKS)/scan_broken/netlist.log 2>&1 || { cat $(CHECKS)/scan_broken/netlist.log; exit 1; }; fi
	python3 scripts/break_scan_chain.py --netlist $(CHECKS)/scan_broken/intact.v --chains $(BUILD)/scan_chains.txt \
	  --chain $(CHECK_BROKEN_CHAIN) --output $(CHECKS)/scan_broken/dit_tile.v
	@if SCAN_NETLIST=$(CHECKS)/scan_broken/dit_tile.v SCAN_WORK=$(CHECKS)/scan_broken \
	  bash scripts/scan_shift_sim.sh > $(CHECKS)/scan_broken/run.log 2>&1; then \
	  cat $(CHECKS)/scan_broken/run.log; echo "check-scan-shift-sim-fails: FAILED, the broken chain passed"; exit 1; \
	fi
	@grep -E "chain $(CHECK_BROKEN_CHAIN) .*FAIL|FAIL 1 of 16 chains" $(CHECKS)/scan_broken/run.log
	@test $$(grep -c -E "chain $(CHECK_BROKEN_CHAIN) .*FAIL|FAIL 1 of 16 chains" $(CHECKS)/scan_broken/run.log) -eq 2 || \
	  { cat $(CHECKS)/scan_broken/run.log; echo "check-scan-shift-sim-fails: FAILED, not exactly chain $(CHECK_BROKEN_CHAIN) failed"; exit 1; }
	@rm -rf $(CHECKS)/scan_broken/obj
	@echo "check-scan-shift-sim-fails: passed, chain $(CHECK_BROKEN_CHAIN) alone was caught"

four-state-sim:
	bash scripts/four_state_sim.sh

# The simulation must reject an RTL copy whose write response flag has no reset
check-four-state-sim-fails:
	@rm -rf $(CHECKS)/four_state_bad && mkdir -p $(CHECKS)/four_state_bad
	@cp -r rtl $(CHECKS)/four_state_bad/rtl
	@sed -i '0,/^      write_response <= 1.b0;$$/{//d}' $(CHECKS)/four_state_bad/rtl/dit_axil_slave.sv
	@if cmp -s rtl/dit_axil_slave.sv $(CHECKS)/four_state_bad/rtl/dit_axil_slave.sv; then \
	  echo "check-four-state-sim-fails: FAILED, the reset of write_response was not found"; exit 1; \
	fi
	@if FOUR_STATE_RTL=$(CHECKS)/four_state_bad/rtl FOUR_STATE_WORK=$(CHECKS)/four_state_bad \
	  bash scripts/four_state_sim.sh > $(CHECKS)/four_state_bad/run.log 2>&1; then \
	  cat $(CHECKS)/four_state_bad/run.log; echo "check-four-state-sim-fails: FAILED, the copy without the reset passed"; exit 1; \
	fi
	@grep -m 3 "four_state_tb: FAIL s_axi_bvalid" $(CHECKS)/four_state_bad/run.log || \
	  { cat $(CHECKS)/four_state_bad/run.log; echo "check-four-state-sim-fails: FAILED, s_axi_bvalid was not reported"; exit 1; }
	@echo "check-four-state-sim-fails: passed, the unknown s_axi_bvalid was caught"

equiv-freeze:
	bash scripts/equiv_freeze.sh

# The proof must reject a copy whose gradient matrix select takes sub-row 2 for sub-row 3
check-equiv-freeze-fails:
	@rm -rf $(CHECKS)/equiv_bad && mkdir -p $(CHECKS)/equiv_bad
	@cp -r rtl $(CHECKS)/equiv_bad/rtl
	@sed -i 's/({16{step3_gmat_select\[3\]}} & matrix_row\[r\]\[3\])/({16{step3_gmat_select[3]}} \& matrix_row[r][2])/' \
	  $(CHECKS)/equiv_bad/rtl/dit_operand_steer.sv
	@if cmp -s rtl/dit_operand_steer.sv $(CHECKS)/equiv_bad/rtl/dit_operand_steer.sv; then \
	  echo "check-equiv-freeze-fails: FAILED, the select of sub-row 3 was not found"; exit 1; \
	fi
	@if EQUIV_RTL=$(CHECKS)/equiv_bad/rtl EQUIV_WORK=$(CHECKS)/equiv_bad bash scripts/equiv_freeze.sh > $(CHECKS)/equiv_bad/run.log 2>&1; then \
	  cat $(CHECKS)/equiv_bad/run.log; echo "check-equiv-freeze-fails: FAILED, the changed select was proven equal"; exit 1; \
	fi
	@grep "equiv_freeze: FAIL" $(CHECKS)/equiv_bad/run.log
	@echo "check-equiv-freeze-fails: passed, the changed select was caught"

# The shift mode drops the hold check at the AXI read-data D pins, which holds while SE at 1 selects SI
SCAN_MUX_LIBS = $(foreach vt,LVT SLVT,$(foreach corner,SS TT FF,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

check-scan-mux:
	@mkdir -p $(CHECKS)
	@python3 scripts/check_scan_mux.py $(SCAN_MUX_LIBS) > $(CHECKS)/scan_mux.log 2>&1; \
	  status=$$?; tail -n 1 $(CHECKS)/scan_mux.log; test $$status -eq 0

# The check must reject a scan flop whose next state keeps D with SE at 1
check-scan-mux-fails:
	@mkdir -p $(CHECKS)/scan_mux
	@sed 's/next_state : "(!D \* !SE) + (!D \* !SI) + (SE \* !SI)"/next_state : "(!D * !SE) + (!D * !SI)"/' \
	  $(word 1,$(SCAN_MUX_LIBS)) > $(CHECKS)/scan_mux/bad_seq.lib
	@if python3 scripts/check_scan_mux.py $(CHECKS)/scan_mux/bad_seq.lib > $(CHECKS)/scan_mux/check.log 2>&1; then \
	  cat $(CHECKS)/scan_mux/check.log; echo "check-scan-mux-fails: FAILED, the changed function passed"; exit 1; \
	fi
	@grep "check_scan_mux: FAIL" $(CHECKS)/scan_mux/check.log
	@rm -f $(CHECKS)/scan_mux/bad_seq.lib
	@echo "check-scan-mux-fails: passed, the flop that keeps D was caught"

prove-mutants:
	bash scripts/prove_mutants.sh

# The proof script must fail on a property that a short trace refutes
check-prove-mutants-fails:
	@mkdir -p $(CHECKS)/prove_bad
	@if PROVE_WORK=$(CHECKS)/prove_bad bash scripts/prove_mutants.sh negative_control > $(CHECKS)/prove_bad/run.log 2>&1; then \
	  cat $(CHECKS)/prove_bad/run.log; echo "check-prove-mutants-fails: FAILED, the false property was proven"; exit 1; \
	fi
	@grep "prove_mutants: FAIL negative_control" $(CHECKS)/prove_bad/run.log
	@echo "check-prove-mutants-fails: passed, the false property was refuted"

check-vt-mix:
	@mkdir -p $(CHECKS)
	CHECK_DB=$(CHECK_FINAL_DB) $(OPENROAD) scripts/check_vt_mix.tcl > $(CHECKS)/vt_mix.log 2>&1; \
	  status=$$?; grep "check_vt_mix" $(CHECKS)/vt_mix.log; test $$status -eq 0

# The check must reject a copy with 28.5% SLVT logic cells and pass one with 27.5%
check-vt-mix-fails:
	@rm -rf $(CHECKS)/vt_mix && mkdir -p $(CHECKS)/vt_mix
	@for share in 28.5 27.5; do \
	  CHECK_DB=$(CHECK_FINAL_DB) CHECK_OUTPUT=$(CHECKS)/vt_mix/slvt_$$share.odb CHECK_SLVT_TARGET=$$share \
	    $(OPENROAD) scripts/damage_vt_mix.tcl > $(CHECKS)/vt_mix/damage_$$share.log 2>&1 || { cat $(CHECKS)/vt_mix/damage_$$share.log; exit 1; }; \
	  grep "damage_vt_mix" $(CHECKS)/vt_mix/damage_$$share.log; \
	  CHECK_DB=$(CHECKS)/vt_mix/slvt_$$share.odb $(OPENROAD) scripts/check_vt_mix.tcl > $(CHECKS)/vt_mix/check_$$share.log 2>&1; \
	  echo $$? > $(CHECKS)/vt_mix/status_$$share; \
	  grep -E "check_vt_mix: (SLVT share|FAIL|PASS)" $(CHECKS)/vt_mix/check_$$share.log; \
	done
	@test "$$(cat $(CHECKS)/vt_mix/status_28.5)" -ne 0 && grep -q "check_vt_mix: FAIL SLVT share" $(CHECKS)/vt_mix/check_28.5.log || \
	  { cat $(CHECKS)/vt_mix/check_28.5.log; echo "check-vt-mix-fails: FAILED, the copy at 28.5% was not rejected for its SLVT share"; exit 1; }
	@test "$$(cat $(CHECKS)/vt_mix/status_27.5)" -eq 0 && grep -q "check_vt_mix: PASS" $(CHECKS)/vt_mix/check_27.5.log || \
	  { cat $(CHECKS)/vt_mix/check_27.5.log; echo "check-vt-mix-fails: FAILED, the copy at 27.5% was rejected"; exit 1; }
	@rm -f $(CHECKS)/vt_mix/*.odb
	@echo "check-vt-mix-fails: passed, the copy at 28.5% was rejected and the one at 27.5% passed"

check-clocks:
	@mkdir -p $(CHECKS)
	@for mode in func shift; do \
	  CHECK_MODE=$$mode CHECK_STAGE=$(CHECK_CLOCK_STAGE) CHECK_DB=$(CHECK_FINAL_DB) $(OPENROAD) scripts/check_clocks.tcl \
	    > $(CHECKS)/clocks_$$mode.log 2>&1; \
	  status=$$?; grep "^check_clocks" $(CHECKS)/clocks_$$mode.log; test $$status -eq 0 || exit 1; \
	done
	CHECK_DB=$(CHECK_FINAL_DB) $(CHECK_FLOORPLAN) > $(CHECKS)/clocks_floorplan.log 2>&1; \
	  status=$$?; grep -E "check_floorplan: (FAIL|keepout|pin_|routing|signal|routed|chain|[0-9]+ passed)" $(CHECKS)/clocks_floorplan.log; test $$status -eq 0

# The check must reject a clock-path transition limit of 10 ps
check-clocks-fails:
	@rm -rf $(CHECKS)/clocks_lowered && mkdir -p $(CHECKS)/clocks_lowered
	@cp constraints/$(DESIGN).func.sdc constraints/$(DESIGN).boundary.sdc $(CHECKS)/clocks_lowered/
	@echo 'set_max_transition -clock_path 10 [all_clocks]' >> $(CHECKS)/clocks_lowered/$(DESIGN).func.sdc
	@if CHECK_MODE=func CHECK_STAGE=$(if $(wildcard $(BUILD)/6_final.odb),routed,cts) CHECK_DB=$(CHECK_FINAL_DB) \
	  CHECK_SDC=$(CHECKS)/clocks_lowered/$(DESIGN).func.sdc $(OPENROAD) scripts/check_clocks.tcl \
	  > $(CHECKS)/clocks_lowered/check.log 2>&1; then \
	  cat $(CHECKS)/clocks_lowered/check.log; echo "check-clocks-fails: FAILED, the lowered limit passed"; exit 1; \
	fi
	@grep "clock-tree pins" $(CHECKS)/clocks_lowered/check.log
	@echo "check-clocks-fails: passed, the lowered limit was caught"

check-clock-gating:
	@mkdir -p $(CHECKS)
	CHECK_DB=$(CHECK_FINAL_DB) $(OPENROAD) scripts/check_clock_gating.tcl > $(CHECKS)/clock_gating.log 2>&1; \
	  status=$$?; grep "^check_clock_gating" $(CHECKS)/clock_gating.log; test $$status -eq 0

# The check must reject a copy whose first feature bank takes the clock from in front of its gate
check-clock-gating-fails:
	@rm -rf $(CHECKS)/clock_gating && mkdir -p $(CHECKS)/clock_gating
	CHECK_DB=$(CHECK_FINAL_DB) CHECK_OUTPUT=$(CHECKS)/clock_gating/bypassed.odb $(OPENROAD) scripts/damage_clock_gating.tcl \
	  > $(CHECKS)/clock_gating/damage.log 2>&1 || { cat $(CHECKS)/clock_gating/damage.log; exit 1; }
	@grep "damage_clock_gating" $(CHECKS)/clock_gating/damage.log
	@if CHECK_DB=$(CHECKS)/clock_gating/bypassed.odb $(OPENROAD) scripts/check_clock_gating.tcl > $(CHECKS)/clock_gating/check.log 2>&1; then \
	  cat $(CHECKS)/clock_gating/check.log; echo "check-clock-gating-fails: FAILED, the bypassed gate passed"; exit 1; \
	fi
	@grep -E "check_clock_gating: (FAIL|[0-9]+ passed)" $(CHECKS)/clock_gating/check.log
	@grep -q -E "check_clock_gating: gated_sinks +FAIL \(1\)" $(CHECKS)/clock_gating/check.log && \
	  grep -q "check_clock_gating: 7 passed, 1 failed" $(CHECKS)/clock_gating/check.log || \
	  { cat $(CHECKS)/clock_gating/check.log; echo "check-clock-gating-fails: FAILED, not exactly the bypassed macro failed"; exit 1; }
	@rm -f $(CHECKS)/clock_gating/bypassed.odb
	@echo "check-clock-gating-fails: passed, the bypassed gate was caught"

# The chain tracer must reject a copy with chain $(CHECK_BROKEN_CHAIN) opened at its middle flop
check-chain-open-fails:
	@rm -rf $(CHECKS)/chain_open && mkdir -p $(CHECKS)/chain_open
	CHECK_DAMAGE=open CHECK_CHAIN=$(CHECK_BROKEN_CHAIN) CHECK_DB=$(CHECK_FINAL_DB) CHECK_OUTPUT=$(CHECKS)/chain_open/opened.odb \
	  $(OPENROAD) scripts/damage_scan_chains.tcl > $(CHECKS)/chain_open/damage.log 2>&1 || { cat $(CHECKS)/chain_open/damage.log; exit 1; }
	@grep "damage_scan_chains" $(CHECKS)/chain_open/damage.log
	@if CHECK_DB=$(CHECKS)/chain_open/opened.odb $(CHECK_FLOORPLAN) > $(CHECKS)/chain_open/check.log 2>&1; then \
	  cat $(CHECKS)/chain_open/check.log; echo "check-chain-open-fails: FAILED, the opened chain passed"; exit 1; \
	fi
	@grep -E "check_floorplan: (FAIL|chain lengths|[0-9]+ passed)" $(CHECKS)/chain_open/check.log
	@test "$$(grep -c "check_floorplan: FAIL chain_tail:" $(CHECKS)/chain_open/check.log)" -eq 1 && \
	  grep -q "check_floorplan: FAIL chain_tail: chain $(CHECK_BROKEN_CHAIN) " $(CHECKS)/chain_open/check.log || \
	  { echo "check-chain-open-fails: FAILED, not exactly chain $(CHECK_BROKEN_CHAIN) was found open"; exit 1; }
	@rm -f $(CHECKS)/chain_open/opened.odb
	@echo "check-chain-open-fails: passed, chain $(CHECK_BROKEN_CHAIN) alone was found open"

# The chain tracer must reject a copy with one flop moved from the last chain to chain 0
check-chain-balance-fails:
	@rm -rf $(CHECKS)/chain_balance && mkdir -p $(CHECKS)/chain_balance
	CHECK_DAMAGE=unbalanced CHECK_DB=$(CHECK_FINAL_DB) CHECK_OUTPUT=$(CHECKS)/chain_balance/unbalanced.odb \
	  $(OPENROAD) scripts/damage_scan_chains.tcl > $(CHECKS)/chain_balance/damage.log 2>&1 || { cat $(CHECKS)/chain_balance/damage.log; exit 1; }
	@grep "damage_scan_chains" $(CHECKS)/chain_balance/damage.log
	@if CHECK_DB=$(CHECKS)/chain_balance/unbalanced.odb $(CHECK_FLOORPLAN) > $(CHECKS)/chain_balance/check.log 2>&1; then \
	  cat $(CHECKS)/chain_balance/check.log; echo "check-chain-balance-fails: FAILED, the unbalanced chains passed"; exit 1; \
	fi
	@grep -E "check_floorplan: (FAIL|chain lengths|[0-9]+ passed)" $(CHECKS)/chain_balance/check.log
	@grep -q -E "check_floorplan: chain_balance +FAIL" $(CHECKS)/chain_balance/check.log && \
	  test "$$(grep -c -E "check_floorplan: chain_(tail|coverage|fork) +pass" $(CHECKS)/chain_balance/check.log)" -eq 3 || \
	  { echo "check-chain-balance-fails: FAILED, the chains were not rejected for balance alone"; exit 1; }
	@rm -f $(CHECKS)/chain_balance/unbalanced.odb
	@echo "check-chain-balance-fails: passed, the unbalanced chains were caught"

# Every check runs even when an earlier one fails, and the failed ones are listed at the end
own-checks:
	@failed=""; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAILED:$$failed"; exit 1; fi; \
	echo "own-checks: passed"
