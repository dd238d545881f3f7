# Dhahran-DIT hand-off views

DESIGN       ?= dit_tile
BUILD        ?= build/$(DESIGN)
OPENROAD     ?= openroad -no_init -exit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_FUNC     ?= constraints/$(DESIGN).func.sdc constraints/$(DESIGN).boundary.sdc
SDC_SHIFT    ?= constraints/$(DESIGN).shift.sdc constraints/$(DESIGN).boundary.sdc
STA          ?= sta -no_init -exit
PYTHON       ?= python3

VIEWS_DIR      = $(BUILD)/views
VIEWS_CHECK    = $(VIEWS_DIR)/check
VIEWS_THREADS ?= 2
VIEW_CORNERS  := SS TT FF
VIEW_MODES    := func shift
VIEWS_COMMON  := flow/settings.tcl flow/tech.tcl $(BUILD)/6_final.odb

# The sign-off run of the same database, and the largest slack difference it may show
SIGNOFF_DIR        ?= build/signoff/$(DESIGN)
SIGNOFF_REPORT     ?= $(SIGNOFF_DIR)/report.json
VIEWS_TOLERANCE_PS ?= 1

VIEW_LEF     = $(VIEWS_DIR)/$(DESIGN).lef
VIEW_SPEFS   = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
VIEW_NETLIST = $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_pg.v
VIEW_SDCS    = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).sdc))
VIEW_MODEL_SDCS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/work/$(DESIGN)_func_$(corner)_model.sdc)
VIEW_LIBS    = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_func_$(corner).lib)
VIEW_TIMING  = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECK)/timing_$(mode)_$(corner).txt))

.PHONY: views views-gds check-views check-views-fails update-views

# run_view: name, log, command
define run_view
	@mkdir -p $(VIEWS_DIR)/work $(VIEWS_CHECK)
	@echo "views: $(1), log in $(2)"
	@start=$$(date +%s); \
	if ! $(3) > $(2) 2>&1; then tail -n 30 $(2); rm -f $@; echo "views: $(1) FAILED"; exit 1; fi; \
	echo "views: $(1) done in $$(( $$(date +%s) - start )) s"
endef

views: views-gds $(VIEW_LEF) $(VIEW_SPEFS) $(VIEW_NETLIST) $(VIEW_SDCS) $(VIEW_MODEL_SDCS) $(VIEW_LIBS)
	@ls -l $(BUILD)/6_final.gds $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_LIBS)
	@echo "views: passed, in $(VIEWS_DIR)"

# The GDS is the flow's own, from make gds
views-gds:
	@test -s $(BUILD)/6_final.gds || { echo "views: $(BUILD)/6_final.gds is missing, run make gds"; exit 1; }
	@echo "views: GDS $(BUILD)/6_final.gds"

$(VIEW_LEF): flow/views_abstract.tcl $(VIEWS_COMMON)
	$(call run_view,abstract,$(VIEWS_DIR)/abstract.log,FLOW_BUILD_DIR=$(BUILD) $(OPENROAD) -threads $(VIEWS_THREADS) flow/views_abstract.tcl)

$(VIEW_SPEFS) &: flow/views_spef.tcl flow/extract.tcl $(VIEWS_COMMON)
	$(call run_view,parasitics,$(VIEWS_DIR)/spef.log,FLOW_BUILD_DIR=$(BUILD) VIEWS_CORNERS="$(VIEW_CORNERS)" \
	  $(OPENROAD) -threads $(VIEWS_THREADS) flow/views_spef.tcl)

$(VIEW_NETLIST) &: flow/views_netlist.tcl $(VIEWS_COMMON)
	$(call run_view,netlists,$(VIEWS_DIR)/netlist.log,FLOW_BUILD_DIR=$(BUILD) $(OPENROAD) -threads $(VIEWS_THREADS) flow/views_netlist.tcl)

# One constraints file per mode and corner, each with the reference registers of its corner
$(VIEWS_DIR)/$(DESIGN)_func_%.sdc $(VIEWS_DIR)/work/$(DESIGN)_func_%_model.sdc: flow/views_sdc.tcl $(SDC_FUNC) $(VIEWS_DIR)/$(DESIGN)_%.spef $(VIEWS_COMMON)
	$(call run_view,func $* constraints,$(VIEWS_DIR)/sdc_func_$*.log,FLOW_BUILD_DIR=$(BUILD) VIEWS_MODE=func VIEWS_CORNER=$* \
	  $(OPENROAD) -threads $(VIEWS_THREADS) flow/views_sdc.tcl)

$(VIEWS_DIR)/$(DESIGN)_shift_%.sdc: flow/views_sdc.tcl $(SDC_SHIFT) $(VIEWS_DIR)/$(DESIGN)_%.spef $(VIEWS_COMMON)
	$(call run_view,shift $* constraints,$(VIEWS_DIR)/sdc_shift_$*.log,FLOW_BUILD_DIR=$(BUILD) VIEWS_MODE=shift VIEWS_CORNER=$* \
	  $(OPENROAD) -threads $(VIEWS_THREADS) flow/views_sdc.tcl)

$(VIEWS_DIR)/$(DESIGN)_func_%.lib: flow/views_liberty.tcl $(VIEWS_DIR)/work/$(DESIGN)_func_%_model.sdc $(VIEWS_DIR)/$(DESIGN)_%.spef $(VIEWS_COMMON)
	$(call run_view,$* timing model,$(VIEWS_DIR)/liberty_$*.log,FLOW_BUILD_DIR=$(BUILD) VIEWS_CORNER=$* \
	  $(OPENROAD) -threads $(VIEWS_THREADS) flow/views_liberty.tcl)

# Copy the abstract and the timing models into views/, where they are committed
update-views: $(VIEW_LEF) $(VIEW_LIBS)
	@mkdir -p views
	cp $(VIEW_LEF) $(VIEW_LIBS) views/

# --------------------------------------------------------------------------
# Load-back of each view
# --------------------------------------------------------------------------

$(VIEWS_CHECK)/timing_%.txt: scripts/check_views_timing.tcl $(VIEW_NETLIST) $(VIEWS_DIR)/$(DESIGN)_%.sdc $(VIEW_SPEFS)
	@mkdir -p $(VIEWS_CHECK)
	@set -- $(subst _, ,$*); \
	start=$$(date +%s); \
	CHECK_MODE=$$1 CHECK_CORNER=$$2 CHECK_VIEWS=$(VIEWS_DIR) CHECK_RESULT=$@ \
	  $(STA) -threads $(VIEWS_THREADS) scripts/check_views_timing.tcl > $(VIEWS_CHECK)/timing_$*.log 2>&1; \
	status=$$?; grep "^check_views_timing" $(VIEWS_CHECK)/timing_$*.log; \
	test $$status -eq 0 && test -s $@ || { tail -n 20 $(VIEWS_CHECK)/timing_$*.log; rm -f $@; exit 1; }; \
	echo "check-views: $$1 $$2 timed in $$(( $$(date +%s) - start )) s"

check-views: views $(VIEW_TIMING)
	CHECK_LEF=$(VIEW_LEF) $(OPENROAD) scripts/check_views_abstract.tcl > $(VIEWS_CHECK)/abstract.log 2>&1; \
	  status=$$?; grep "^check_views_abstract" $(VIEWS_CHECK)/abstract.log; test $$status -eq 0
	@for corner in $(VIEW_CORNERS); do \
	  CHECK_CORNER=$$corner CHECK_LIB=$(VIEWS_DIR)/$(DESIGN)_func_$$corner.lib CHECK_LEF=$(VIEW_LEF) CHECK_WORK=$(VIEWS_CHECK) \
	    $(OPENROAD) scripts/check_views_model.tcl > $(VIEWS_CHECK)/model_openroad_$$corner.log 2>&1; \
	  status=$$?; grep "^check_views_model" $(VIEWS_CHECK)/model_openroad_$$corner.log; test $$status -eq 0 || exit 1; \
	  CHECK_CORNER=$$corner CHECK_LIB=$(VIEWS_DIR)/$(DESIGN)_func_$$corner.lib CHECK_WORK=$(VIEWS_CHECK) \
	    $(STA) scripts/check_views_model.tcl > $(VIEWS_CHECK)/model_sta_$$corner.log 2>&1; \
	  status=$$?; grep "^check_views_model" $(VIEWS_CHECK)/model_sta_$$corner.log; test $$status -eq 0 || exit 1; \
	done
	$(PYTHON) scripts/check_views.py sdc $(VIEW_SDCS)
	$(PYTHON) scripts/check_views.py references --signoff-dir $(SIGNOFF_DIR) $(VIEW_SDCS)
	$(PYTHON) scripts/check_views.py compare --report $(SIGNOFF_REPORT) --odb $(BUILD)/6_final.odb \
	  --modes $(VIEW_MODES) --corners $(VIEW_CORNERS) --tolerance-ps $(VIEWS_TOLERANCE_PS) --results $(VIEW_TIMING)
	@echo "check-views: passed"

# Each check must reject a damaged input, which is a figure moved by 2 ps, a figure missing, the SS
# constraints in place of the FF ones, an abstract that covers the keep-out on M3, or constraints
# that call the sign-off helper
VIEWS_BAD = $(VIEWS_CHECK)/bad
check-views-fails: $(VIEW_TIMING) $(VIEW_LEF) $(VIEW_SDCS)
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	@$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["figures"]["setup_slack_func_SS_ns"] += 0.002; json.dump(report, open(sys.argv[2], "w"), indent=1)' \
	  $(SIGNOFF_REPORT) $(VIEWS_BAD)/shifted.json
	@if $(PYTHON) scripts/check_views.py compare --report $(VIEWS_BAD)/shifted.json --odb $(BUILD)/6_final.odb \
	  --modes $(VIEW_MODES) --corners $(VIEW_CORNERS) --tolerance-ps $(VIEWS_TOLERANCE_PS) --results $(VIEW_TIMING) \
	  > $(VIEWS_BAD)/shifted.log 2>&1; then cat $(VIEWS_BAD)/shifted.log; echo "check-views-fails: FAILED, the moved figure passed"; exit 1; fi
	@grep "setup_slack_func_SS_ns.*FAIL" $(VIEWS_BAD)/shifted.log
	@$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  del report["figures"]["hold_slack_shift_FF_ns"]; json.dump(report, open(sys.argv[2], "w"), indent=1)' \
	  $(SIGNOFF_REPORT) $(VIEWS_BAD)/missing.json
	@if $(PYTHON) scripts/check_views.py compare --report $(VIEWS_BAD)/missing.json --odb $(BUILD)/6_final.odb \
	  --modes $(VIEW_MODES) --corners $(VIEW_CORNERS) --tolerance-ps $(VIEWS_TOLERANCE_PS) --results $(VIEW_TIMING) \
	  > $(VIEWS_BAD)/missing.log 2>&1; then cat $(VIEWS_BAD)/missing.log; echo "check-views-fails: FAILED, the missing figure passed"; exit 1; fi
	@grep "hold_slack_shift_FF_ns is missing" $(VIEWS_BAD)/missing.log
	@cp $(VIEWS_DIR)/$(DESIGN)_func_SS.sdc $(VIEWS_BAD)/$(DESIGN)_func_FF.sdc
	@if $(PYTHON) scripts/check_views.py references --signoff-dir $(SIGNOFF_DIR) $(VIEWS_BAD)/$(DESIGN)_func_FF.sdc \
	  > $(VIEWS_BAD)/corner.log 2>&1; then cat $(VIEWS_BAD)/corner.log; echo "check-views-fails: FAILED, the SS constraints passed at FF"; exit 1; fi
	@grep -m 2 "FAIL func FF" $(VIEWS_BAD)/corner.log
	@awk '{ print } /^  OBS/ { print "    LAYER M3 ;"; print "      RECT  80 15 90 25 ;" }' $(VIEW_LEF) > $(VIEWS_BAD)/covered.lef
	@if CHECK_LEF=$(VIEWS_BAD)/covered.lef $(OPENROAD) scripts/check_views_abstract.tcl > $(VIEWS_BAD)/covered.log 2>&1; then \
	  cat $(VIEWS_BAD)/covered.log; echo "check-views-fails: FAILED, the covered keep-out passed"; exit 1; fi
	@grep "check_views_abstract: FAIL M3" $(VIEWS_BAD)/covered.log
	@{ cat $(VIEWS_DIR)/$(DESIGN)_func_SS.sdc; echo 'source /opt/signoff/sdc.tcl'; echo 'set outside [at_mean_arrival core_clk]'; } > $(VIEWS_BAD)/helper.sdc
	@if $(PYTHON) scripts/check_views.py sdc $(VIEWS_BAD)/helper.sdc > $(VIEWS_BAD)/helper.log 2>&1; then \
	  cat $(VIEWS_BAD)/helper.log; echo "check-views-fails: FAILED, the helper call passed"; exit 1; fi
	@grep -m 2 "FAIL.*helper" $(VIEWS_BAD)/helper.log
	@echo "check-views-fails: passed, every damaged input was rejected"
