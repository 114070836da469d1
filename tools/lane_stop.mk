# stopped lane clock after RELOCK on the exclusion bench without the elastic buffer's stop mend, included by the
# top Makefile
# make lane-stop-before

LANE_STOP = build/lane_stop
LANE_STOP_BEFORE = $(LANE_STOP)/before
LANE_STOP_SEEDS = 1 2 3
LANE_STOP_VERILATOR = verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --top-module pnrc_tb

# the exclusion level's patches without the stop mend, the test's patch last
LANE_STOP_PATCHES = $(filter-out eco/lane_stop_rtl.patch eco/lane_stop_tb.patch,$(EXCL_PATCHES)) eco/lane_stop_tb.patch

# the stop cases of test=fclk_resume as its failure lines name them, separated by colons
LANE_STOP_CASES = lane 2 stopped at the first frame beat in entry 0 after RELOCK
LANE_STOP_CASES := $(LANE_STOP_CASES):lane 0 stopped at the first frame beat in entry 2 after RELOCK
LANE_STOP_CASES := $(LANE_STOP_CASES):lane 3 stopped at the second frame beat in entry 4 after RELOCK
LANE_STOP_CASES := $(LANE_STOP_CASES):lane 1 stopped at the second frame beat in entry 7 after RELOCK

.PHONY: lane-stop-before

# every run ends with failures, each of them names a stop case, and every stop case fails
lane-stop-before:
	rm -rf $(LANE_STOP_BEFORE)
	mkdir -p $(LANE_STOP_BEFORE)
	cp -r rtl model tb $(LANE_STOP_BEFORE)/
	for patch in $(LANE_STOP_PATCHES); do patch --no-backup-if-mismatch -s -p1 --fuzz=0 -d $(LANE_STOP_BEFORE) < $$patch || exit 1; done
	$(LANE_STOP_VERILATOR) -Mdir $(LANE_STOP_BEFORE)/obj \
	  $(foreach file,$(shell cat tb/bench.f),$(if $(filter rtl/% model/% tb/%,$(file)),$(LANE_STOP_BEFORE)/$(file),$(file))) \
	  > $(LANE_STOP_BEFORE)/build.log 2>&1 || (tail -20 $(LANE_STOP_BEFORE)/build.log; exit 1)
	@status=0; cases='$(LANE_STOP_CASES)'; named="^BENCH FAIL cycle [0-9]+: ($$(echo "$$cases" | tr ':' '|')): "; \
	for seed in $(LANE_STOP_SEEDS); do \
	  log=$(LANE_STOP_BEFORE)/fclk_resume-$$seed.log; name="$(LANE_STOP_BEFORE) test=fclk_resume seed=$$seed"; \
	  $(LANE_STOP_BEFORE)/obj/Vpnrc_tb +test=fclk_resume +seed=$$seed +period_ns=0.8889 > $$log 2>&1; code=$$?; \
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
	    echo "lane-stop: $$name: failed as expected, $$(grep -c '^BENCH FAIL' $$log) failures, every case named"; \
	  else \
	    echo "lane-stop: FAIL $$name$$why"; status=1; \
	  fi; \
	  grep "^BENCH FAIL" $$log | head -12; \
	done; exit $$status
