# histogram read window of the count check, included by the top Makefile
# make histogram-window histogram-window-planted

HISTOGRAM_WINDOW = build/histogram_window
HISTOGRAM_WINDOW_VERILATOR = verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -Wno-ZERODLY --top-module pnrc_tb

# the 1.125 GHz and 1.25 GHz grades' patch lists, read from their settings as tools.mk reads them
HISTOGRAM_WINDOW_BASE_PATCHES = $(shell printf 'source flow/grade.tcl\nputs [set source_patches]\n' | GRADE=1125 tclsh)
HISTOGRAM_WINDOW_GRADE_PATCHES = $(shell printf 'source flow/grade.tcl\nputs [set source_patches]\n' | GRADE=1250 tclsh)

# the tests that read histogram rows, as copy:test:period
HISTOGRAM_WINDOW_TESTS = workload_clear workload switch bins resets fclk_stop fclk_resume lanes
HISTOGRAM_WINDOW_RUNS = $(foreach test,$(HISTOGRAM_WINDOW_TESTS),base:$(test):0.8889 exclude:$(test):0.8889 1250:$(test):0.8) \
  $(foreach test,mask mask_resets exclude relock,exclude:$(test):0.8889 1250:$(test):0.8) 1250:lane_skew:0.8

# copy of rtl/, model/ and tb/ with the patches applied in order
define histogram_window_copy
rm -rf $(1)
mkdir -p $(1)
cp -r rtl model tb $(1)/
for patch in $(2); do patch --no-backup-if-mismatch -s -p1 --fuzz=0 -d $(1) < $$patch || exit 1; done
endef

# the bench of tb/bench.f from the copy's sources
define histogram_window_build
$(HISTOGRAM_WINDOW_VERILATOR) -Mdir $(1)/obj \
  $(foreach file,$(shell cat tb/bench.f),$(if $(filter rtl/% model/% tb/%,$(file)),$(1)/$(file),$(file))) \
  > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)
endef

# the copy's bench with the tightened count check or without it
histogram_window_tightened = grep -q before_handshake $(1)/tb/pnrc_tb.sv || \
  (echo "histogram-window: FAIL the count check in $(1) is not the tightened one"; exit 1)
histogram_window_present = ! grep -q before_handshake $(1)/tb/pnrc_tb.sv || \
  (echo "histogram-window: FAIL the count check in $(1) is the tightened one"; exit 1)

# the engine takes a software access in the capture cycle of an update in flight, one cycle before the update's write
define histogram_window_plant
sed -i 's/ && !reading && !capturing && !updating / \&\& !reading \&\& !updating /' $(1)/rtl/top/pnrc_histogram.sv
test $$(grep -c 'access_accept = access_request && !res_valid && !reading && !updating && !clearing;' \
  $(1)/rtl/top/pnrc_histogram.sv) -eq 1 || (echo "histogram-window: the fault was not planted in $(1)"; exit 1)
grep -n "assign access_accept" $(1)/rtl/top/pnrc_histogram.sv
endef

# a run passes on the bench's pass line last with no failure
histogram_window_passed = \
  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" $$log; then \
    echo "histogram-window: $$name: BENCH PASS, $$(grep '^checks' $$log)"; \
  else \
    echo "histogram-window: FAIL $$name: exit $$code, last line '$$last'"; grep -m5 "^BENCH FAIL" $$log; status=1; \
  fi;

# a run on the planted fault ends with the count check's message as its first failure
histogram_window_caught = \
  first=$$(grep -m1 "^BENCH FAIL" $$log); \
  if [ $$code -eq 0 ] && ! grep -q "^BENCH PASS" $$log && \
    echo "$$first" | grep -q -E ': histogram [0-9]+ row [0-9]+ lane [0-9]+ read [0-9]+, expected [0-9]+ to [0-9]+$$'; then \
    echo "histogram-window: $$name: caught, $$(grep -c '^BENCH FAIL' $$log) failures, the first: $$first"; \
  else \
    echo "histogram-window: FAIL $$name: the count check did not catch the planted fault, exit $$code"; \
    grep -m5 "^BENCH FAIL" $$log; status=1; \
  fi;

# runs as copy:test:period: $(call histogram_window_runs,runs,verdict)
define histogram_window_runs
(status=0; for run in $(1); do \
  copy=$${run%%:*}; rest=$${run#*:}; test=$${rest%%:*}; period=$${rest#*:}; \
  log=$(HISTOGRAM_WINDOW)/$$copy/$$test-$$period.log; name="$$copy test=$$test $$period ns"; \
  $(HISTOGRAM_WINDOW)/$$copy/obj/Vpnrc_tb +test=$$test +seed=1 +period_ns=$$period > $$log 2>&1; code=$$?; \
  last=$$(grep -v '^- ' $$log | tail -1); \
  $(2) \
done; exit $$status)
endef

.PHONY: histogram-window histogram-window-planted

# the tightened check on the 1.125 GHz grade's sources, the exclusion's and the 1.25 GHz grade's, the mend included
histogram-window:
	$(call histogram_window_copy,$(HISTOGRAM_WINDOW)/base,$(HISTOGRAM_WINDOW_BASE_PATCHES))
	$(call histogram_window_tightened,$(HISTOGRAM_WINDOW)/base)
	$(call histogram_window_build,$(HISTOGRAM_WINDOW)/base)
	$(call histogram_window_copy,$(HISTOGRAM_WINDOW)/exclude,$(EXCL_PATCHES))
	$(call histogram_window_tightened,$(HISTOGRAM_WINDOW)/exclude)
	$(call histogram_window_build,$(HISTOGRAM_WINDOW)/exclude)
	$(call histogram_window_copy,$(HISTOGRAM_WINDOW)/1250,$(HISTOGRAM_WINDOW_GRADE_PATCHES))
	$(call histogram_window_tightened,$(HISTOGRAM_WINDOW)/1250)
	$(call histogram_window_build,$(HISTOGRAM_WINDOW)/1250)
	@$(call histogram_window_runs,$(HISTOGRAM_WINDOW_RUNS),$(histogram_window_passed))

# the planted fault on the exclusion's sources: the tightened check must catch it, while the present one passes
HISTOGRAM_WINDOW_PLANTED_RUNS = planted:workload_clear:0.8889 planted_present:workload_clear:0.8889

histogram-window-planted:
	$(call histogram_window_copy,$(HISTOGRAM_WINDOW)/planted,$(EXCL_PATCHES))
	$(call histogram_window_tightened,$(HISTOGRAM_WINDOW)/planted)
	$(call histogram_window_plant,$(HISTOGRAM_WINDOW)/planted)
	$(call histogram_window_build,$(HISTOGRAM_WINDOW)/planted)
	$(call histogram_window_copy,$(HISTOGRAM_WINDOW)/planted_present,$(filter-out eco/histogram_window_tb.patch,$(EXCL_PATCHES)))
	$(call histogram_window_present,$(HISTOGRAM_WINDOW)/planted_present)
	$(call histogram_window_plant,$(HISTOGRAM_WINDOW)/planted_present)
	$(call histogram_window_build,$(HISTOGRAM_WINDOW)/planted_present)
	@status=0; \
	$(call histogram_window_runs,$(word 1,$(HISTOGRAM_WINDOW_PLANTED_RUNS)),$(histogram_window_caught)) || status=1; \
	$(call histogram_window_runs,$(word 2,$(HISTOGRAM_WINDOW_PLANTED_RUNS)),$(histogram_window_passed)) || status=1; \
	exit $$status
