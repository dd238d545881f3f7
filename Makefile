# Dhahran-DIT implementation flow

DESIGN      ?= dit_tile
DESIGN_JSON ?= design.json
BUILD       := build/$(DESIGN)
YOSYS       ?= yosys
OPENROAD    ?= openroad -no_init -exit
STAMP       := python3 flow/stamp.py

export TMPDIR := /tmp
export DESIGN_JSON

RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))" 2>/dev/null)
FLOW_COMMON := flow/settings.tcl flow/tech.tcl
SDC_FUNC := constraints/$(DESIGN).func.sdc constraints/$(DESIGN).boundary.sdc

.PHONY: all synth floorplan scan pdn place ci-flow clean-flow
.PHONY: check-floorplan check-floorplan-fails check-constraints check-constraints-fails check-withdrawn-macro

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

# The test command of the README, run by CI
ci:
	bash scripts/ci.sh
