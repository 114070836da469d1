# lane arming test on the exclusion bench without the elastic buffer's mend, included by the top Makefile
# make lane-arm-before

LANE_ARM = build/lane_arm
LANE_ARM_BEFORE = $(LANE_ARM)/before
LANE_ARM_SEEDS = 1 2 3
LANE_ARM_VERILATOR = verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --top-module pnrc_tb

# the exclusion level's patches without the mend and the stop mend that builds on it, the test's patch last
LANE_ARM_PATCHES = $(filter-out eco/lane_arm_rtl.patch eco/lane_arm_tb.patch eco/lane_stop_rtl.patch eco/lane_stop_tb.patch,$(EXCL_PATCHES)) \
  eco/lane_arm_tb.patch

# the cases of test=fclk_resume as its failure lines name them, separated by colons
LANE_ARM_CASES = lane 3 stopped at pointer 0 in traffic:lane 1 stopped at pointer 0 before RELOCK
LANE_ARM_CASES := $(LANE_ARM_CASES):lane 2 stopped at pointer 0 before core reset:lane 0 stopped at pointer 15 before RELOCK

.PHONY: lane-arm-before

# every run ends with failures, each of them names a case, and every case fails
lane-arm-before:
	rm -rf $(LANE_ARM_BEFORE)
	mkdir -p $(LANE_ARM_BEFORE)
	cp -r rtl model tb $(LANE_ARM_BEFORE)/
	for patch in $(LANE_ARM_PATCHES); do patch --no-backup-if-mismatch -s -p1 --fuzz=0 -d $(LANE_ARM_BEFORE) < $$patch || exit 1; done
	$(LANE_ARM_VERILATOR) -Mdir $(LANE_ARM_BEFORE)/obj \
	  $(foreach file,$(shell cat tb/bench.f),$(if $(filter rtl/% model/% tb/%,$(file)),$(LANE_ARM_BEFORE)/$(file),$(file))) \
	  > $(LANE_ARM_BEFORE)/build.log 2>&1 || (tail -20 $(LANE_ARM_BEFORE)/build.log; exit 1)
	@status=0; cases='$(LANE_ARM_CASES)'; named="^BENCH FAIL cycle [0-9]+: ($$(echo "$$cases" | tr ':' '|')): "; \
	for seed in $(LANE_ARM_SEEDS); do \
	  log=$(LANE_ARM_BEFORE)/fclk_resume-$$seed.log; name="$(LANE_ARM_BEFORE) test=fclk_resume seed=$$seed"; \
	  $(LANE_ARM_BEFORE)/obj/Vpnrc_tb +test=fclk_resume +seed=$$seed +period_ns=0.8889 > $$log 2>&1; code=$$?; \
	  why=""; \
	  [ $$code -eq 0 ] || why="$$why, exit $$code"; \
	  grep -q "^checks [0-9]* failures [1-9]" $$log || why="$$why, no failures counted"; \
	  ! grep -q "^BENCH PASS" $$log || why="$$why, BENCH PASS"; \
	  IFS=:; for case in $$cases; do \
	    unset IFS; grep -q "^BENCH FAIL cycle [0-9]*: $$case: " $$log || why="$$why, no failure of case '$$case'"; \
	  done; unset IFS; \
	  others=$$(grep "^BENCH FAIL" $$log | grep -v -E "$$named" | head -3); \
	  [ -z "$$others" ] || why="$$why, failures of no case"; \
	  if [ -z "$$why" ]; then \
	    echo "lane-arm: $$name: failed as expected, $$(grep -c '^BENCH FAIL' $$log) failures, every case named"; \
	  else \
	    echo "lane-arm: FAIL $$name$$why"; status=1; \
	  fi; \
	  grep "^BENCH FAIL" $$log | head -8; \
	done; exit $$status
