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
