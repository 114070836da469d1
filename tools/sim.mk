# testbench runs, included by the top Makefile
# make bench-verilator BENCH_TEST=workload
# make bench-poppy BENCH_TEST=workload BENCH_SEED=3
# make bench-poppy-random BENCH_TEST=resets BENCH_SEED=3

BENCH_TEST ?= workload
BENCH_SEED ?= 1
BENCH_PERIOD ?= 0.8889
BENCH_DIR ?= build/bench
BENCH_ARGS = +test=$(BENCH_TEST) +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD)

$(BENCH_DIR)/Vpnrc_tb: tb/bench.f $(shell cat tb/bench.f)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --top-module pnrc_tb -Mdir $(BENCH_DIR) -f tb/bench.f

.PHONY: bench-verilator bench-poppy bench-poppy-random

bench-verilator: $(BENCH_DIR)/Vpnrc_tb
	$(BENCH_DIR)/Vpnrc_tb $(BENCH_ARGS)

bench-poppy:
	poppy sim -f tb/bench.f --top pnrc_tb --seed $(BENCH_SEED) $(BENCH_ARGS)

# random start state of the design before the first reset
bench-poppy-random:
	poppy sim -f tb/bench.f --top pnrc_tb --seed $(BENCH_SEED) --two-state=random:$(BENCH_SEED) \
	  --two-state-module pnrc_top $(BENCH_ARGS)

# the RELOCK run of the exclusion bench on release 1.4's RTL, where STICKY shows the spurious frame errors of
# releases 1.0 to 1.4. The run's own checks fail there, so the target asks only that the run ends
# make relock-erratum RELOCK_DIR=build/relock_erratum
RELOCK_DIR ?= build/relock_erratum
RELOCK_SOURCES = $(patsubst rtl/%,$(MASK_SRC)/rtl/%,$(filter-out model/% tb/%,$(shell cat tb/bench.f))) \
  $(EXCL_SRC)/model/pnrc_model.sv $(EXCL_SRC)/tb/pnrc_tb.sv

.PHONY: relock-erratum

relock-erratum: mask-source exclude-source
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --top-module pnrc_tb -Mdir $(RELOCK_DIR) $(RELOCK_SOURCES) > $(RELOCK_DIR).log 2>&1 \
	  || (tail -20 $(RELOCK_DIR).log; exit 1)
	$(RELOCK_DIR)/Vpnrc_tb +test=relock +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(RELOCK_DIR)/relock.log || true
	grep -E "^(RELOCK|BENCH|checks)" $(RELOCK_DIR)/relock.log
	grep -q "^checks" $(RELOCK_DIR)/relock.log
