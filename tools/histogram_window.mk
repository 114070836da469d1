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

# the copy's bench with the tightened count check
histogram_window_tightened = \
  test $$(grep -c -e 'return entry.cycle - 2 < accept + 1;$$' -e 'return entry.cycle - 2 > answer - 1;$$' \
  $(1)/tb/pnrc_tb.sv) -eq 2 || (echo "histogram-window: FAIL the count check in $(1) is not the tightened one"; exit 1)

# the locked bench's bounds put back into a copy of the tightened one, which keeps its read sweep
define histogram_window_present
sed -i -e 's/return entry.cycle - 2 < accept + 1;$$/return entry.cycle < accept;/' \
  -e 's/return entry.cycle - 2 > answer - 1;$$/return entry.cycle > answer + 3;/' $(1)/tb/pnrc_tb.sv
test $$(grep -c -e 'return entry.cycle < accept;$$' -e 'return entry.cycle > answer + 3;$$' $(1)/tb/pnrc_tb.sv) -eq 2 && \
  ! grep -q 'return entry.cycle - 2 ' $(1)/tb/pnrc_tb.sv || \
  (echo "histogram-window: FAIL the locked bounds were not put back in $(1)"; exit 1)
endef

# the histogram engine takes its results through five registers, so a read can miss a result that reached the
# pin in the cycle before the MEM_OP write's handshake. Four or fewer keep every read inside the documented
# window, because the engine takes the access three cycles after the handshake at the earliest
define histogram_window_plant
sed -i -e '/^  logic         input_clk;$$/,$$ s/\bres_\(valid\|abin\|sbin\)\b/late_\1/g' \
  -e "s/^  logic \[127:0\] incremented;$$/&\n  logic [4:0]   valid_line;\n  logic [54:0]  bin_line;\n  logic         late_valid;\n  logic [5:0]   late_abin;\n  logic [4:0]   late_sbin;\n\n  always_ff @(posedge core_clk) begin\n    valid_line <= core_reset_n ? {valid_line[3:0], res_valid} : '0;\n    bin_line <= {bin_line[43:0], res_abin, res_sbin};\n  end\n\n  assign late_valid = valid_line[4];\n  assign {late_abin, late_sbin} = bin_line[54:44];/" \
  $(1)/rtl/top/pnrc_histogram.sv
test $$(grep -c -w -e res_valid -e res_abin -e res_sbin $(1)/rtl/top/pnrc_histogram.sv) -eq 5 && \
  test $$(grep -c -w late_valid $(1)/rtl/top/pnrc_histogram.sv) -eq 5 || \
  (echo "histogram-window: the fault was not planted in $(1)"; exit 1)
grep -n -w -e valid_line -e bin_line -e late_valid $(1)/rtl/top/pnrc_histogram.sv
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

# runs as copy:test:period, each with every seed given: $(call histogram_window_runs,runs,seeds,verdict)
define histogram_window_runs
(status=0; for run in $(1); do for seed in $(2); do \
  copy=$${run%%:*}; rest=$${run#*:}; test=$${rest%%:*}; period=$${rest#*:}; \
  log=$(HISTOGRAM_WINDOW)/$$copy/$$test-$$period-$$seed.log; name="$$copy test=$$test seed=$$seed $$period ns"; \
  $(HISTOGRAM_WINDOW)/$$copy/obj/Vpnrc_tb +test=$$test +seed=$$seed +period_ns=$$period > $$log 2>&1; code=$$?; \
  last=$$(grep -v '^- ' $$log | tail -1); \
  $(3) \
done; done; exit $$status)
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
	@$(call histogram_window_runs,$(HISTOGRAM_WINDOW_RUNS),1,$(histogram_window_passed))

# the planted fault on the exclusion's sources: the tightened check must catch it, the same bench with the
# locked bounds must pass on it, and the tightened bench must pass without it
HISTOGRAM_WINDOW_PLANTED_SEEDS = 1 2 3
HISTOGRAM_WINDOW_PLANTED_CAUGHT = planted:workload_clear:0.8889
HISTOGRAM_WINDOW_PLANTED_PASSED = planted_present:workload_clear:0.8889 unplanted:workload_clear:0.8889

histogram-window-planted:
	$(call histogram_window_copy,$(HISTOGRAM_WINDOW)/planted,$(EXCL_PATCHES))
	$(call histogram_window_tightened,$(HISTOGRAM_WINDOW)/planted)
	$(call histogram_window_plant,$(HISTOGRAM_WINDOW)/planted)
	$(call histogram_window_build,$(HISTOGRAM_WINDOW)/planted)
	$(call histogram_window_copy,$(HISTOGRAM_WINDOW)/planted_present,$(EXCL_PATCHES))
	$(call histogram_window_tightened,$(HISTOGRAM_WINDOW)/planted_present)
	$(call histogram_window_present,$(HISTOGRAM_WINDOW)/planted_present)
	$(call histogram_window_plant,$(HISTOGRAM_WINDOW)/planted_present)
	$(call histogram_window_build,$(HISTOGRAM_WINDOW)/planted_present)
	$(call histogram_window_copy,$(HISTOGRAM_WINDOW)/unplanted,$(EXCL_PATCHES))
	$(call histogram_window_tightened,$(HISTOGRAM_WINDOW)/unplanted)
	$(call histogram_window_build,$(HISTOGRAM_WINDOW)/unplanted)
	@status=0; \
	$(call histogram_window_runs,$(HISTOGRAM_WINDOW_PLANTED_CAUGHT),$(HISTOGRAM_WINDOW_PLANTED_SEEDS),$(histogram_window_caught)) \
	  || status=1; \
	$(call histogram_window_runs,$(HISTOGRAM_WINDOW_PLANTED_PASSED),$(HISTOGRAM_WINDOW_PLANTED_SEEDS),$(histogram_window_passed)) \
	  || status=1; \
	exit $$status
