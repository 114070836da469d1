# release 1.4: spare cells on the herald mask ECO's final top, included by the top Makefile
# make spare-final spare-layout spare-checks

# the checks and views of the top, run on the spare top in a make of their own
SPARE_MAKE = $(MAKE) TOP=$(SPARE) TOP_STAGES=no CHECKS=$(SPARE)/checks CHECK_TOP_RTL="$(MASK_CHECK_RTL)" \
  TOP_SPARES=flow/pnrc_top/spares.tsv
SPARE_LEFS = $(foreach macro,fakeram_256x128 fakeram7_128x64 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef) $(LAYOUT_VIEWS)/pnrc_chan.lef

.PHONY: spare-final spare-layout spare-checks spare-handoff-views

ifeq ($(TOP_STAGES),yes)

# spare cells on the ECO's final layout: placed and their tie nets routed in a session of their own
# with every other net held, then spliced into the start DEF and read back as the final layout
spare-final: $(SPARE)/final.odb

$(SPARE)/final.hash: $(MASK)/final.def $(SPARE_STAGE) $(LAYOUT_VIEWS)/pnrc_chan.lef flow/pnrc_top/settings.tcl \
  flow/pnrc_top/spares.tcl FORCE
	$(hash)

$(SPARE)/final.odb: $(SPARE)/final.hash
	TEST_PINS_FREE=1 THREADS=8 $(PNR) -exit flow/pnrc_top/spares.tcl > $(SPARE)/spares.log 2>&1 || (tail -30 $(SPARE)/spares.log; exit 1)
	grep "^spares: [0-9]" $(SPARE)/spares.log
	python3 flow/splice_nets.py $(MASK)/final.def $(SPARE)/spares_scratch.def $(SPARE)/spares_routed.def
	SPARE_ROUTED=$(SPARE)/spares_routed.def OUT=$(SPARE) EXTRA_LEFS="$(SPARE_LEFS)" THREADS=4 \
	  $(PNR) -exit flow/spare_final.tcl > $(SPARE)/spares_final.log 2>&1 || (tail -30 $(SPARE)/spares_final.log; exit 1)

$(SPARE)/final.def $(SPARE)/final.v: $(SPARE)/final.odb ;

# GDS, extraction, flat timing, lane capture and utilization of the spare top
spare-layout: $(SPARE)/final.odb mask-synth
	$(SPARE_MAKE) $(SPARE)/final.gds $(SPARE)/final.spef
	$(SPARE_MAKE) -k top-flat top-lanes top-utilization

# scan shift, four-state reset on the netlist and the patched RTL, and the models' correlation
spare-checks: spare-layout
	$(SPARE_MAKE) -k check-scan-top check-reset-top check-reset-top-rtl chan-correlation top-correlation

spare-handoff-views: spare-layout
	$(SPARE_MAKE) top-handoff-views top-handoff-sdc top-lanes

endif
