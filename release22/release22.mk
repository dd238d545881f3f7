# Release 2.2, a new layout of release 2.1's RTL with the gradient-output mend, built by release 2.0's
# rules in its own folder from release22/copy.sh

R22_DESIGN := dit_tile_1g_r22
R22_BUILD  := build/$(R22_DESIGN)
R22_FLAGS = R2_DESIGN=$(R22_DESIGN) R2_COPY_SCRIPT=release22/copy.sh R2_CHECKS=build/checks_1g_r22 \
  R2_EXTRA_INPUTS="release21/copy.sh $(wildcard release21/*.patch release22/*.patch)" \
  R2_FLOORPLAN_INPUTS=$(BUILD)/2_floorplan.odb
R22_STEPS := copy synth floorplan scan pdn place cts route repair finish gds checks classes views signoff

.PHONY: $(addprefix r22-,$(R22_STEPS))

# Each step is release 2.0's, run on 2.2's folder. From the floorplan on, release 1.0's floorplan
# must be built, because 2.2 takes its pins.
$(addprefix r22-,$(R22_STEPS)):
	@case $@ in r22-copy|r22-synth) ;; *) $(MAKE) --no-print-directory floorplan ;; esac
	@$(MAKE) --no-print-directory r2-$(patsubst r22-%,%,$@) $(R22_FLAGS)

# Only the mended modules differ from release 2.1
.PHONY: r22-unchanged
r22-unchanged: r21-copy r22-copy
	@changed=""; \
	for name in $$(ls $(R21_BUILD)/rtl $(R22_BUILD)/rtl | grep '\.sv$$' | LC_ALL=C sort -u); do \
	  cmp -s $(R21_BUILD)/rtl/$$name $(R22_BUILD)/rtl/$$name || changed="$$changed $$(basename $$name .sv)"; \
	done; \
	echo "r22-unchanged: modules that differ from release 2.1:$$changed"; \
	test "$$changed" = " dit_grad_out dit_regs" || { echo "r22-unchanged: FAILED, the patch must change only dit_grad_out and dit_regs"; exit 1; }

# The placed database's floorplan, keep-out channel and scan checks, for CI
.PHONY: r22-check-placed
r22-check-placed: r22-place
	@mkdir -p build/checks_1g_r22
	@FLOW_BUILD_DIR=$(R22_BUILD) CHECK_STAGE=placed CHECK_DB=$(R22_BUILD)/5_place.odb $(OPENROAD) $(R22_BUILD)/scripts/check_floorplan.tcl \
	  > build/checks_1g_r22/floorplan_placed.log 2>&1 || { grep -E "FAIL" build/checks_1g_r22/floorplan_placed.log; echo "r22-check-placed: FAILED"; exit 1; }
	@grep -E "check_floorplan: (keepout|pin_keepout|[0-9]+ passed)" build/checks_1g_r22/floorplan_placed.log

# The abort tests and the keep run at PE_ROWS 4, which the sign-off bench (PE_ROWS 3) does not build
R22_ABORT_TESTS := grad_abort_stall grad_abort_burst grad_abort_chain
R22_UNMENDED := build/bench_rows/unmended
.PHONY: r22-bench-rows r22-bench-fails
r22-bench-rows: r22-copy
	@bash release22/bench_rows.sh $(R22_BUILD) 4 $(R22_ABORT_TESTS) grad_abort_early keep

# The same tests on release 2.1's sources with 2.2's bench, where each case of the fault
# must fail: all three at PE_ROWS 4, and the stall and chain cases at PE_ROWS 3
r22-bench-fails:
	@rm -rf $(R22_UNMENDED)
	@R21_COPY=$(R22_UNMENDED) bash release21/copy.sh > build/bench_rows_unmended.log 2>&1 || \
	  { tail -n 5 build/bench_rows_unmended.log; echo "r22-bench-fails: FAILED, no unmended copy"; exit 1; }
	@for patch_file in release22/*_bench.patch; do \
	  patch --quiet --forward --batch -p1 -d $(R22_UNMENDED) < $$patch_file >> build/bench_rows_unmended.log 2>&1 || \
	    { tail -n 5 build/bench_rows_unmended.log; echo "r22-bench-fails: FAILED, $$patch_file does not apply"; exit 1; }; \
	done
	@for rows in 3 4; do \
	  bash release22/bench_rows.sh $(R22_UNMENDED) $$rows $(R22_ABORT_TESTS) > build/bench_rows/unmended_rows$$rows.log 2>&1; \
	  grep -E "^bench_rows: (PASS|FAIL) " build/bench_rows/unmended_rows$$rows.log; \
	done
	@expected="grad_abort_stall:3 grad_abort_chain:3 grad_abort_stall:4 grad_abort_burst:4 grad_abort_chain:4"; \
	for item in $$expected; do \
	  name=$${item%:*}; rows=$${item#*:}; \
	  grep -q "^bench_rows: FAIL $$name at PE_ROWS $$rows " build/bench_rows/unmended_rows$$rows.log || \
	    { echo "r22-bench-fails: FAILED, $$name passed or did not run at PE_ROWS $$rows without the mend"; exit 1; }; \
	done; \
	echo "r22-bench-fails: passed, every case fails without the mend"

# Capture hold at the read-data D pins under 2.2's shift SDC, on release 1.0's final database and
# on 2.2's, each with its flow extraction; release 1.0's shift SDC, which drops these checks, must fail
.PHONY: r22-capture-hold
r22-capture-hold:
	@mkdir -p build/checks_1g_r22
	@for build in $(BUILD) $(R22_BUILD); do \
	  for corner in SS TT FF; do \
	    CAPTURE_DB=$$build/6_final.odb CAPTURE_SPEF=$$build/6_final.spef CAPTURE_SDC=$(R22_BUILD)/constraints/dit_tile.shift.sdc \
	      CAPTURE_CORNER=$$corner $(OPENROAD) release22/capture_hold.tcl > build/checks_1g_r22/capture_$$(basename $$build)_$$corner.log 2>&1 || \
	      { grep "capture_hold" build/checks_1g_r22/capture_$$(basename $$build)_$$corner.log; echo "r22-capture-hold: FAILED"; exit 1; }; \
	    echo "$$(basename $$build): $$(grep '^capture_hold:' build/checks_1g_r22/capture_$$(basename $$build)_$$corner.log)"; \
	  done; \
	done
	@if CAPTURE_DB=$(BUILD)/6_final.odb CAPTURE_SPEF=$(BUILD)/6_final.spef CAPTURE_SDC=constraints/dit_tile.shift.sdc CAPTURE_CORNER=SS \
	  $(OPENROAD) release22/capture_hold.tcl > build/checks_1g_r22/capture_untimed.log 2>&1; then \
	  echo "r22-capture-hold: FAILED, release 1.0's shift SDC passed"; exit 1; fi
	@grep "^capture_hold: FAIL no hold check" build/checks_1g_r22/capture_untimed.log
	@echo "r22-capture-hold: passed"

# The layout picture of release 2.2, with the keep-out and its channel
.PHONY: r22-picture
r22-picture:
	@mkdir -p build/checks_1g_r22
	@PICTURE_DB=$(R22_BUILD)/6_final.odb PICTURE_SHAPES=build/checks_1g_r22/picture.shapes $(OPENROAD) scripts/layout_picture.tcl > build/checks_1g_r22/picture.log 2>&1 && \
	  $(PYTHON_EXE) scripts/layout_picture.py build/checks_1g_r22/picture.shapes build/checks_1g_r22/picture.png >> build/checks_1g_r22/picture.log 2>&1 || \
	  { tail -n 5 build/checks_1g_r22/picture.log; echo "r22-picture: FAILED"; exit 1; }
	@grep -E "^layout_picture:" build/checks_1g_r22/picture.log
