# release 1.2: the herald mask ECO on the release 1.1 top, included by the top Makefile
# make mask-synth mask-final mask-layout mask-checks

BASE_TOP = build/pnrc_top
MASK_SOURCES = $(patsubst %,$(MASK_SRC)/%,$(TOP_RTL))
MASK_CHECK_RTL = $(patsubst %,$(MASK_SRC)/%,$(CHAN_RTL) $(filter-out rtl/chan/pnrc_chan.sv,$(TOP_RTL)))

# the checks and views of the top, run on the ECO's top in a make of their own
MASK_MAKE = $(MAKE) TOP=$(MASK) TOP_STAGES=no CHECKS=$(MASK)/checks CHECK_TOP_RTL="$(MASK_CHECK_RTL)"

.PHONY: mask-synth mask-final mask-layout mask-checks mask-handoff-views

ifeq ($(TOP_STAGES),yes)

# the patched RTL through the base synthesis script, the reference for equivalence
mask-synth: $(MASK)/synth.v

$(MASK)/synth.hash: $(MASK_SRC)/applied tools/synth.tcl $(TOP_SDC) FORCE
	$(hash)

$(MASK)/synth.v: $(MASK)/synth.hash
	THREADS=4 SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_BLACKBOXES=pnrc_chan $(SYNTH) tools/synth.tcl \
	  pnrc_top $(MASK) $(TOP_SDC) $(MASK_SOURCES) > $(MASK)/synth.log 2>&1 || (tail -30 $(MASK)/synth.log; exit 1)
	grep -h "FLOW-040" $(MASK)/synth.log

# the ECO stage on the release 1.1 top's final layout, written to a folder of its own
mask-final: $(MASK)/final.odb

$(MASK)/final.hash: $(BASE_TOP)/final.odb $(BASE_TOP)/final.spef $(TOP_FLOW) flow/pnrc_top/mask_eco.tcl FORCE
	$(hash)

$(MASK)/final.odb: $(MASK)/final.hash
	$(call top_stage,8,flow/pnrc_top/mask_eco.tcl,$(MASK)/eco.log)
	grep "^mask:" $(MASK)/eco.log

$(MASK)/final.def $(MASK)/final.v: $(MASK)/final.odb ;

# GDS, extraction, flat timing, lane capture and utilization of the ECO's top
mask-layout: $(MASK)/final.odb $(MASK)/synth.v
	$(MASK_MAKE) $(MASK)/final.gds $(MASK)/final.spef
	$(MASK_MAKE) -k top-flat top-lanes top-utilization

# scan shift, four-state reset on the netlist and the patched RTL, and the models' correlation
mask-checks: mask-layout
	$(MASK_MAKE) -k check-scan-top check-reset-top check-reset-top-rtl chan-correlation top-correlation

mask-handoff-views: mask-layout
	$(MASK_MAKE) top-handoff-views top-handoff-sdc top-lanes

endif
