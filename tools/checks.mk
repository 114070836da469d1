# scan shift and reset state in poppy, included by the top Makefile
# make checks
# make check-scan-chan check-reset-top-rtl

CHECK_TIMEOUT ?= 1800
CHECK_SIM = poppy sim --threads 4 --seed 1
# the reset check's clocks at the grade's periods
RESET_PERIOD = -D CORE_PERIOD_NS=$(CORE_PERIOD_NS)
CHECK_TOP_RTL ?= $(CHAN_SOURCES) $(filter-out $(CHAN_SOURCES),$(TOP_SOURCES))
CHECK_RTL = $(CHECK_TOP_RTL) $(sort $(wildcard sim/*.sv))
CHECK_MACROS = $(filter-out sim/kit_cells.sv,$(sort $(wildcard sim/*.sv)))

# run_check NAME LOG COMMAND
define run_check
	@mkdir -p $(dir $(2))
	@timeout $(CHECK_TIMEOUT) $(3) > $(2) 2>&1; status=$$?; \
	  grep -h -E "^(chain|PASS|FAIL)|unknown in" $(2); \
	  if [ $$status -eq 124 ]; then echo "FAIL $(1): no result within $(CHECK_TIMEOUT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then grep -q "^FAIL" $(2) || { tail -5 $(2); echo "FAIL $(1): simulator exit $$status"; }; exit 1; fi; \
	  grep -q "^PASS" $(2) || { echo "FAIL $(1): no verdict in $(2)"; exit 1; }
endef

.PHONY: checks check-scan check-scan-chan check-scan-top check-reset check-reset-chan check-reset-top-rtl check-reset-top

checks: check-scan check-reset

check-scan: check-scan-chan check-scan-top

check-reset: check-reset-chan check-reset-top-rtl check-reset-top

# a netlist runs from the unknown state with cell models from the kit's Liberty
SCAN_CHAN_RUN = $(CHECK_SIM) --top scan_shift_tb $$(cat $<) checks/scan_shift_tb.sv $(CHAN_NETLISTS) $(CHECK_CELLS)
SCAN_TOP_RUN = $(CHECK_SIM) --top scan_shift_tb -D TOP_LEVEL $$(cat $<) checks/scan_shift_tb.sv $(TOP_NETLISTS) $(CHECK_MACROS) $(CHECK_CELLS)
RESET_CHAN_RUN = $(CHECK_SIM) --top reset_tb $(RESET_PERIOD) -D NETLIST checks/reset_tb.sv $(CHAN_NETLISTS) $(CHECK_CELLS)
RESET_TOP_RTL_RUN = $(CHECK_SIM) --top reset_tb $(RESET_PERIOD) -D TOP_LEVEL checks/reset_tb.sv $(CHECK_RTL)
RESET_TOP_RUN = $(CHECK_SIM) --top reset_tb $(RESET_PERIOD) -D TOP_LEVEL -D NETLIST checks/reset_tb.sv $(TOP_NETLISTS) $(CHECK_MACROS) $(CHECK_CELLS)

check-scan-chan: $(CHECKS)/pnrc_chan/chains.args $(CHECK_CELLS)
	$(call run_check,scan shift pnrc_chan,$(CHECKS)/pnrc_chan/scan.log,$(SCAN_CHAN_RUN))

check-scan-top: $(CHECKS)/pnrc_top/chains.args $(CHECK_CELLS)
	$(call run_check,scan shift pnrc_top,$(CHECKS)/pnrc_top/scan.log,$(SCAN_TOP_RUN))

check-reset-chan: $(CHECK_CELLS) FORCE
	$(call netlists_present,$(CHAN_NETLISTS),reset pnrc_chan netlist)
	$(call run_check,reset pnrc_chan netlist,$(CHECKS)/pnrc_chan/reset.log,$(RESET_CHAN_RUN))

check-reset-top-rtl: FORCE
	$(call run_check,reset pnrc_top RTL,$(CHECKS)/pnrc_top/reset_rtl.log,$(RESET_TOP_RTL_RUN))

check-reset-top: $(CHECK_CELLS) FORCE
	$(call netlists_present,$(TOP_NETLISTS),reset pnrc_top netlist)
	$(call run_check,reset pnrc_top netlist,$(CHECKS)/pnrc_top/reset.log,$(RESET_TOP_RUN))
