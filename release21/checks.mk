# Release 2.1 checks, and release 2.0 held to its build of record

R21_BASE := build/dit_tile_1g
R21_BUILD ?= build/dit_tile_1g_eco
R21_CHECKS ?= build/checks_1g_eco
R21_UNCHANGED = RELEASE_RUN=speed-4 RELEASE_NAME="release 2.0"
R21_DIGESTS := runs/speed-4.sha256

.PHONY: release-2-0-unchanged release-2-0-unchanged-fails

# --------------------------------------------------------------------------
# Release 2.0 against speed-4
# --------------------------------------------------------------------------

# Release 2.0's netlists, DEF and GDS against the digests of speed-4, its build of record
release-2-0-unchanged:
	@$(R21_UNCHANGED) bash scripts/release_unchanged.sh check $(R21_DIGESTS) $(R21_BASE)

# The comparison must reject one changed byte of 6_final.def and a missing 6_final.v
release-2-0-unchanged-fails:
	@rm -rf $(R21_CHECKS)/release_2_0 && mkdir -p $(R21_CHECKS)/release_2_0/def $(R21_CHECKS)/release_2_0/missing
	@for file in 1_synth.v 6_final.v 6_final.def 6_final.gds; do \
	  test -f $(R21_BASE)/$$file || { echo "release-2-0-unchanged-fails: FAILED, no $(R21_BASE)/$$file"; exit 1; }; \
	  ln -s $(abspath $(R21_BASE))/$$file $(R21_CHECKS)/release_2_0/missing/$$file; \
	  test $$file = 6_final.def || ln -s $(abspath $(R21_BASE))/$$file $(R21_CHECKS)/release_2_0/def/$$file; \
	done
	@echo "release-2-0-unchanged-fails: one byte of 6_final.def changed"
	@cp $(R21_BASE)/6_final.def $(R21_CHECKS)/release_2_0/def/
	@$(FLIP_BYTE) $(R21_CHECKS)/release_2_0/def/6_final.def $$(( $$(stat -c %s $(R21_CHECKS)/release_2_0/def/6_final.def) / 2 ))
	@if $(R21_UNCHANGED) bash scripts/release_unchanged.sh check $(R21_DIGESTS) $(R21_CHECKS)/release_2_0/def > $(R21_CHECKS)/release_2_0/def.log 2>&1; then \
	  cat $(R21_CHECKS)/release_2_0/def.log; echo "release-2-0-unchanged-fails: FAILED, the changed DEF passed"; exit 1; \
	fi
	@grep "FAIL" $(R21_CHECKS)/release_2_0/def.log
	@grep -q "release_unchanged: FAILED: 6_final.def$$" $(R21_CHECKS)/release_2_0/def.log || \
	  { cat $(R21_CHECKS)/release_2_0/def.log; echo "release-2-0-unchanged-fails: FAILED, not exactly 6_final.def was named"; exit 1; }
	@rm -f $(R21_CHECKS)/release_2_0/def/6_final.def
	@echo "release-2-0-unchanged-fails: 6_final.v missing"
	@rm $(R21_CHECKS)/release_2_0/missing/6_final.v
	@if $(R21_UNCHANGED) bash scripts/release_unchanged.sh check $(R21_DIGESTS) $(R21_CHECKS)/release_2_0/missing > $(R21_CHECKS)/release_2_0/missing.log 2>&1; then \
	  cat $(R21_CHECKS)/release_2_0/missing.log; echo "release-2-0-unchanged-fails: FAILED, the folder without 6_final.v passed"; exit 1; \
	fi
	@grep "FAIL" $(R21_CHECKS)/release_2_0/missing.log
	@grep -q "release_unchanged: FAILED: 6_final.v$$" $(R21_CHECKS)/release_2_0/missing.log || \
	  { cat $(R21_CHECKS)/release_2_0/missing.log; echo "release-2-0-unchanged-fails: FAILED, not exactly 6_final.v was named"; exit 1; }
	@echo "release-2-0-unchanged-fails: passed, the changed DEF and the missing netlist were caught"

# --------------------------------------------------------------------------
# Wiring of the nets outside the change list
# --------------------------------------------------------------------------

.PHONY: r21-compare-def r21-compare-def-fails

R21_ECO_DEF ?= $(R21_BUILD)/6_final.def
R21_CHANGE_NETS ?= $(R21_BUILD)/change_nets.txt

r21-compare-def:
	@mkdir -p $(R21_CHECKS)/compare_def
	@python3 release21/compare_def.py $(R21_BASE)/6_final.def $(R21_ECO_DEF) --nets $(R21_CHANGE_NETS) \
	  --report $(R21_CHECKS)/compare_def/report.txt

# The comparison must reject an ECO copy with one via of an unchanged net moved by one track pitch,
# and another with one cell moved by one site, naming that net or cell alone
r21-compare-def-fails:
	@rm -rf $(R21_CHECKS)/compare_def_bad && mkdir -p $(R21_CHECKS)/compare_def_bad
	@for case in net component; do \
	  bad=$(R21_CHECKS)/compare_def_bad/$$case; \
	  if [ $$case = net ]; then damage="--via-of-unchanged-net $(R21_CHANGE_NETS)"; else damage="--component"; fi; \
	  python3 release21/damage_def.py $(R21_ECO_DEF) $$bad.def $$damage > $$bad.damage.log || { cat $$bad.damage.log; exit 1; }; \
	  cat $$bad.damage.log; \
	  name=$$(sed -n "s/^damage_def: $$case \([^ ]*\) .*/\1/p" $$bad.damage.log); \
	  python3 release21/compare_def.py $(R21_BASE)/6_final.def $$bad.def --nets $(R21_CHANGE_NETS) > $$bad.log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    tail -n 5 $$bad.log; echo "r21-compare-def-fails: FAILED, the moved $$case gave status $$status, not 1"; exit 1; \
	  fi; \
	  grep "compare_def: FAIL" $$bad.log; \
	  grep -qF "compare_def: FAIL 1 difference outside the change list: $$case $$name (" $$bad.log || \
	    { echo "r21-compare-def-fails: FAILED, not exactly $$case $$name was named"; exit 1; }; \
	  rm -f $$bad.def; \
	done
	@echo "r21-compare-def-fails: passed, the moved via and the moved cell were caught"

# --------------------------------------------------------------------------
# Scan chains with the spliced freeze flop
# --------------------------------------------------------------------------

.PHONY: r21-chains r21-scan-shift r21-splice-test

# SCAN_SPLICED_FLOPS=1 lets the tracer and the shift simulation take a DFFHQN flop behind an AO22
# scan mux as a chain member. Release 2.1 must then read one chain of 1,155 flops and 15 of 1,154.
R21_SPLICED = SCAN_SPLICED_FLOPS=1
R21_LENGTHS = awk '/^check_floorplan: chain lengths/ { for (i = 4; i <= NF; i++) { count[$$i]++ } } \
  END { exit !(count[1155] == 1 && count[1154] == 15) }'

r21-chains:
	@mkdir -p $(R21_CHECKS)/chains
	@$(R21_SPLICED) FLOW_BUILD_DIR=$(R21_BUILD) CHECK_STAGE=routed CHECK_DB=$(R21_BUILD)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(R21_CHECKS)/chains/floorplan.log 2>&1; status=$$?; \
	grep -E "check_floorplan: (FAIL|chain|spliced|[0-9]+ passed)" $(R21_CHECKS)/chains/floorplan.log; \
	test $$status -eq 0 || { echo "r21-chains: FAILED"; exit 1; }
	@$(R21_LENGTHS) $(R21_CHECKS)/chains/floorplan.log || { echo "r21-chains: FAILED, not one chain of 1155 and 15 of 1154"; exit 1; }
	@test $$(grep -c "through its scan mux" $(R21_CHECKS)/chains/floorplan.log) -eq 1 || { echo "r21-chains: FAILED, not exactly one spliced flop"; exit 1; }
	@echo "r21-chains: passed"

r21-scan-shift:
	@mkdir -p $(R21_CHECKS)
	@$(R21_SPLICED) SCAN_DB=$(R21_BUILD)/6_final.odb SCAN_CHAINS=$(R21_BUILD)/scan_chains.txt SCAN_WORK=$(R21_CHECKS)/scan \
	  bash scripts/scan_shift_sim.sh > $(R21_CHECKS)/scan_shift.log 2>&1; status=$$?; \
	grep -E "scan_shift_prepare: (chain|the netlist|FAIL)|scan_shift_tb: chain .*1155|scan_shift_sim: (PASS|FAIL)" $(R21_CHECKS)/scan_shift.log; \
	test $$status -eq 0 || { echo "r21-scan-shift: FAILED"; exit 1; }
	@rm -rf $(R21_CHECKS)/scan/obj
	@echo "r21-scan-shift: passed"

# The taught checks on a spare flop of release 2.0 spliced into a chain by connectivity alone:
# the good copy must pass with one chain of 1,155 flops, and the copy whose scan mux has A1 left
# on its tie net must fail in both checks, at that mux
R21_SPLICE := $(R21_CHECKS)/splice_test
r21-splice-test:
	@rm -rf $(R21_SPLICE) && mkdir -p $(R21_SPLICE)
	@cp $(R21_BASE)/6_final.odb $(R21_SPLICE)/
	@for case in good bad; do \
	  mkdir -p $(R21_SPLICE)/$$case && cp $(R21_BASE)/1_synth.syncs $(R21_SPLICE)/$$case/ && \
	  SPLICE_DB=$(R21_SPLICE)/6_final.odb SPLICE_OUTPUT=$(R21_SPLICE)/$$case/6_final.odb SPLICE_CHAINS=$(R21_BASE)/scan_chains.txt \
	    SPLICE_CHAINS_OUTPUT=$(R21_SPLICE)/$$case/scan_chains.txt SPLICE_BAD=$$([ $$case = bad ] && echo 1 || echo 0) \
	    $(OPENROAD) release21/splice_test.tcl > $(R21_SPLICE)/$$case/splice.log 2>&1 || { cat $(R21_SPLICE)/$$case/splice.log; exit 1; }; \
	  grep "^splice_test:" $(R21_SPLICE)/$$case/splice.log; \
	done
	@echo "r21-splice-test: tracer on the spliced copy"
	@$(R21_SPLICED) FLOW_BUILD_DIR=$(R21_SPLICE)/good CHECK_STAGE=routed CHECK_DB=$(R21_SPLICE)/good/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(R21_SPLICE)/good/floorplan.log 2>&1 || { grep "FAIL" $(R21_SPLICE)/good/floorplan.log; echo "r21-splice-test: FAILED, the spliced copy failed"; exit 1; }
	@grep -E "check_floorplan: (chain|spliced|[0-9]+ passed)" $(R21_SPLICE)/good/floorplan.log | grep -v "  pass$$"
	@$(R21_LENGTHS) $(R21_SPLICE)/good/floorplan.log || { echo "r21-splice-test: FAILED, not one chain of 1155 and 15 of 1154"; exit 1; }
	@echo "r21-splice-test: tracer on the copy with A1 on the tie net"
	@if $(R21_SPLICED) FLOW_BUILD_DIR=$(R21_SPLICE)/bad CHECK_STAGE=routed CHECK_DB=$(R21_SPLICE)/bad/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(R21_SPLICE)/bad/floorplan.log 2>&1; then echo "r21-splice-test: FAILED, the bad copy passed"; exit 1; fi
	@grep "check_floorplan: FAIL" $(R21_SPLICE)/bad/floorplan.log
	@grep -q "FAIL chain_splice: .*AO22.*A1 is not on the scan-enable tree" $(R21_SPLICE)/bad/floorplan.log || \
	  { echo "r21-splice-test: FAILED, the scan mux was not named"; exit 1; }
	@echo "r21-splice-test: shift simulation of the spliced copy"
	@$(R21_SPLICED) SCAN_DB=$(R21_SPLICE)/good/6_final.odb SCAN_CHAINS=$(R21_SPLICE)/good/scan_chains.txt SCAN_WORK=$(R21_SPLICE)/good/scan \
	  bash scripts/scan_shift_sim.sh > $(R21_SPLICE)/good/scan_shift.log 2>&1 || \
	  { tail -n 5 $(R21_SPLICE)/good/scan_shift.log; echo "r21-splice-test: FAILED, the spliced copy did not flush"; exit 1; }
	@grep -E "scan_shift_prepare: (chain|the netlist)|scan_shift_tb: chain .*1155|scan_shift_sim: PASS" $(R21_SPLICE)/good/scan_shift.log
	@echo "r21-splice-test: shift simulation of the copy with A1 on the tie net"
	@if $(R21_SPLICED) SCAN_DB=$(R21_SPLICE)/bad/6_final.odb SCAN_CHAINS=$(R21_SPLICE)/bad/scan_chains.txt SCAN_WORK=$(R21_SPLICE)/bad/scan \
	  bash scripts/scan_shift_sim.sh > $(R21_SPLICE)/bad/scan_shift.log 2>&1; then echo "r21-splice-test: FAILED, the bad copy flushed"; exit 1; fi
	@grep "FAIL" $(R21_SPLICE)/bad/scan_shift.log
	@grep -q "scan_shift_prepare: FAIL chain .*AO22.*A1 is not on the scan-enable tree" $(R21_SPLICE)/bad/scan_shift.log || \
	  { echo "r21-splice-test: FAILED, the scan mux was not named"; exit 1; }
	@rm -rf $(R21_SPLICE)/good/scan/obj $(R21_SPLICE)/bad/scan/obj $(R21_SPLICE)/6_final.odb $(R21_SPLICE)/*/6_final.odb
	@echo "r21-splice-test: passed, the spliced chain read 1155 and flushed, and the mux with A1 on the tie net was caught"
