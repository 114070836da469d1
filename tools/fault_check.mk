# lane-fault check of the exclusion bench, included by the top Makefile
# make fault-check fault-check-planted

FAULT_CHECK = build/fault_check
FAULT_CHECK_PATCHES = eco/fault_check_tb.patch
FAULT_CHECK_RUNS = exclude:1 exclude:2 exclude:3 lanes:1
FAULT_CHECK_VERILATOR = verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --top-module pnrc_tb

# the grade's patch list, read from its settings as tools.mk reads them
FAULT_CHECK_GRADE_PATCHES = $(shell printf 'source flow/grade.tcl\nputs [set source_patches]\n' | GRADE=1250 tclsh)
FAULT_CHECK_COMPACT_PATCHES = $(shell printf 'source flow/grade.tcl\nputs [set source_patches]\n' | GRADE=compact tclsh)

# copy of rtl/, model/ and tb/ with the patches applied in order
define fault_check_copy
rm -rf $(1)
mkdir -p $(1)
cp -r rtl model tb $(1)/
for patch in $(2); do patch --no-backup-if-mismatch -s -p1 -d $(1) < $$patch || exit 1; done
endef

# the bench of tb/bench.f from the copy's sources, with any extra files
define fault_check_build
$(FAULT_CHECK_VERILATOR) -Mdir $(1)/obj \
  $(foreach file,$(shell cat tb/bench.f),$(if $(filter rtl/% model/% tb/%,$(file)),$(1)/$(file),$(file))) $(2) \
  > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)
endef

# lane 3's overflow one cycle late in the top's status register
define fault_check_plant
sed -i -e 's/^  \/\/ partition status register$$/  logic overflow_late;\n\n&/' \
  -e "s/^      overflow <= '0;$$/&\n      overflow_late <= 1'b0;/" \
  -e 's/^      overflow <= sts_overflow;$$/      overflow <= {overflow_late, sts_overflow[2:0]};\n      overflow_late <= sts_overflow[3];/' \
  $(1)/rtl/top/pnrc_top.sv
test $$(grep -c overflow_late $(1)/rtl/top/pnrc_top.sv) -eq 4 || (echo "fault-check: the fault was not planted in $(1)"; exit 1)
grep -n overflow_late $(1)/rtl/top/pnrc_top.sv
endef

# every run of the folder's bench: $(call fault_check_runs,folder,period,plusargs,verdict)
define fault_check_runs
(status=0; for run in $(FAULT_CHECK_RUNS); do \
  test=$${run%:*}; seed=$${run#*:}; log=$(1)/$$test-$$seed.log; name="$(1) test=$$test seed=$$seed"; \
  $(1)/obj/Vpnrc_tb +test=$$test +seed=$$seed +period_ns=$(2) $(3) > $$log 2>&1; code=$$?; \
  last=$$(grep -v '^- ' $$log | tail -1); \
  $(4) \
done; exit $$status)
endef

# the bench's pass line last, no failure, and the line that the pattern names
fault_check_passed = \
  summary=$$(grep -m1 -E '$(1)' $$log); \
  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log && [ -n "$$summary" ]; then \
    echo "fault-check: $$name: BENCH PASS, $$summary"; \
  else \
    echo "fault-check: FAIL $$name: exit $$code, last line '$$last'"; grep -m5 "BENCH FAIL" $$log; status=1; \
  fi;

# the run ended, every failure is the fault check's, and the first names lane 3's overflow in the
# status register
fault_check_caught = \
  first=$$(grep -m1 "BENCH FAIL" $$log); \
  if [ $$code -eq 0 ] && grep -q -E '^fault check: [0-9]+ cycles compared' $$log && ! grep -q "BENCH PASS" $$log && \
    ! grep "BENCH FAIL" $$log | grep -q -v ": fault check: " && echo "$$first" | grep -q "lane 3 status register overflow"; then \
    echo "fault-check: $$name: caught, $$(grep -c "BENCH FAIL" $$log) failures, the first: $$first"; \
  else \
    echo "fault-check: FAIL $$name: the planted fault was not caught by the fault check alone, exit $$code"; \
    grep -m5 "BENCH FAIL" $$log; status=1; \
  fi;

.PHONY: fault-check fault-check-planted

# the exclusion's copy at 1.125 GHz, the 1.25 GHz grade's and the compact derivative's, each with the
# check's patch
FAULT_CHECK_EXCL = $(FAULT_CHECK)/exclude
FAULT_CHECK_GRADE = $(FAULT_CHECK)/1250
FAULT_CHECK_COMPACT = $(FAULT_CHECK)/compact

fault-check:
	$(call fault_check_copy,$(FAULT_CHECK_EXCL),$(EXCL_PATCHES) $(FAULT_CHECK_PATCHES))
	$(call fault_check_build,$(FAULT_CHECK_EXCL),$(FAULT_CHECK_EXCL)/tb/pnrc_fault_probe.sv)
	$(call fault_check_copy,$(FAULT_CHECK_GRADE),$(FAULT_CHECK_GRADE_PATCHES) $(FAULT_CHECK_PATCHES))
	$(call fault_check_build,$(FAULT_CHECK_GRADE),$(FAULT_CHECK_GRADE)/tb/pnrc_fault_probe.sv)
	$(call fault_check_copy,$(FAULT_CHECK_COMPACT),$(FAULT_CHECK_COMPACT_PATCHES) $(FAULT_CHECK_PATCHES))
	$(call fault_check_build,$(FAULT_CHECK_COMPACT),$(FAULT_CHECK_COMPACT)/tb/pnrc_fault_probe.sv)
	@status=0; \
	$(call fault_check_runs,$(FAULT_CHECK_EXCL),0.8889,+fault_check,$(call fault_check_passed,^fault check: [1-9][0-9]* cycles)) || status=1; \
	$(call fault_check_runs,$(FAULT_CHECK_GRADE),0.8,+fault_check,$(call fault_check_passed,^fault check: [1-9][0-9]* cycles)) || status=1; \
	$(call fault_check_runs,$(FAULT_CHECK_COMPACT),0.8889,+fault_check,$(call fault_check_passed,^fault check: [1-9][0-9]* cycles)) || status=1; \
	exit $$status

# the planted fault on the exclusion's copy: the check must fail on it, while the locked bench
# without the check still passes
FAULT_CHECK_PLANTED = $(FAULT_CHECK)/planted
FAULT_CHECK_LOCKED = $(FAULT_CHECK)/planted_locked

fault-check-planted:
	$(call fault_check_copy,$(FAULT_CHECK_PLANTED),$(EXCL_PATCHES) $(FAULT_CHECK_PATCHES))
	$(call fault_check_plant,$(FAULT_CHECK_PLANTED))
	$(call fault_check_build,$(FAULT_CHECK_PLANTED),$(FAULT_CHECK_PLANTED)/tb/pnrc_fault_probe.sv)
	$(call fault_check_copy,$(FAULT_CHECK_LOCKED),$(EXCL_PATCHES))
	$(call fault_check_plant,$(FAULT_CHECK_LOCKED))
	$(call fault_check_build,$(FAULT_CHECK_LOCKED))
	@status=0; \
	$(call fault_check_runs,$(FAULT_CHECK_PLANTED),0.8889,+fault_check,$(fault_check_caught)) || status=1; \
	$(call fault_check_runs,$(FAULT_CHECK_LOCKED),0.8889,,$(call fault_check_passed,^checks [0-9]+ failures 0$$)) || status=1; \
	exit $$status
