# release 1.5: the lane-fault exclusion, rewired from spares on the spare top, included by the top Makefile
# make exclude-synth exclude-final exclude-layout exclude-checks

EXCL_SOURCES = $(patsubst %,$(EXCL_SRC)/%,$(TOP_RTL))
EXCL_CHECK_RTL = $(patsubst %,$(EXCL_SRC)/%,$(CHAN_RTL) $(filter-out rtl/chan/pnrc_chan.sv,$(TOP_RTL)))
# the level's own spare list, with the used spares marked
EXCL_SPARES = flow/pnrc_top/exclude_spares.tsv
# the ECO's nets, written by the stage
EXCL_NETS = flow/pnrc_top/exclude_nets.tsv

# the checks and views of the top, run on the exclusion top in a make of their own
EXCL_MAKE = $(MAKE) TOP=$(EXCL) TOP_STAGES=no CHECKS=$(EXCL)/checks CHECK_TOP_RTL="$(EXCL_CHECK_RTL)" \
  TOP_SPARES=$(EXCL_SPARES)

.PHONY: exclude-synth exclude-final exclude-layout exclude-checks exclude-paths exclude-handoff-views

ifeq ($(TOP_STAGES),yes)

# the patched RTL through the base synthesis script, the reference for equivalence
exclude-synth: $(EXCL)/synth.v

$(EXCL)/synth.hash: $(EXCL_SRC)/applied tools/synth.tcl $(TOP_SDC) FORCE
	$(hash)

$(EXCL)/synth.v: $(EXCL)/synth.hash
	THREADS=4 SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_BLACKBOXES=pnrc_chan $(SYNTH) tools/synth.tcl \
	  pnrc_top $(EXCL) $(TOP_SDC) $(EXCL_SOURCES) > $(EXCL)/synth.log 2>&1 || (tail -30 $(EXCL)/synth.log; exit 1)
	grep -h "FLOW-040" $(EXCL)/synth.log

# the ECO on the spare top's final layout: spares rewired and the ECO's nets routed in a session of
# their own with every other net held, then spliced into the start DEF and read back
exclude-final: $(EXCL)/final.odb

$(EXCL)/final.hash: $(SPARE)/final.def $(SPARE_STAGE) $(LAYOUT_VIEWS)/pnrc_chan.lef flow/pnrc_top/settings.tcl \
  flow/pnrc_top/spares.tsv flow/pnrc_top/exclude_eco.tcl FORCE
	$(hash)

$(EXCL)/final.odb: $(EXCL)/final.hash
	rm -f $(EXCL)/replaced.txt $(EXCL)/eco_*.log
	touch $(EXCL)/replaced.txt
	for try in 1 2 3 4 5 6 7 8; do \
	  EXCLUDE_REPLACED=$(EXCL)/replaced.txt TEST_PINS_FREE=1 THREADS=8 $(PNR) -exit flow/pnrc_top/exclude_eco.tcl \
	    > $(EXCL)/eco_try$$try.log 2>&1; \
	  cp $(EXCL)/eco_try$$try.log $(EXCL)/eco.log; \
	  if grep -q "^exclude: the ECO's nets routed clean" $(EXCL)/eco.log; then break; fi; \
	  if ! grep -q "^exclude: replace " $(EXCL)/eco.log; then tail -30 $(EXCL)/eco.log; exit 1; fi; \
	done
	grep -q "^exclude: the ECO's nets routed clean" $(EXCL)/eco.log || (echo "exclude: not routed clean after 8 tries"; exit 1)
	grep "^exclude: " $(EXCL)/eco.log
	python3 flow/splice_nets.py $(SPARE)/final.def $(EXCL)/eco_scratch.def $(EXCL)/eco_routed.def --nets $(EXCL)/eco_nets.tsv
	SPARE_ROUTED=$(EXCL)/eco_routed.def OUT=$(EXCL) EXTRA_LEFS="$(SPARE_LEFS)" THREADS=4 \
	  $(PNR) -exit flow/spare_final.tcl > $(EXCL)/eco_final.log 2>&1 || (tail -30 $(EXCL)/eco_final.log; exit 1)

$(EXCL)/final.def $(EXCL)/final.v $(EXCL)/eco_nets.tsv $(EXCL)/eco_cells.tsv: $(EXCL)/final.odb ;

# GDS, extraction, flat timing, lane capture and utilization of the exclusion top
exclude-layout: $(EXCL)/final.odb exclude-synth
	$(EXCL_MAKE) $(EXCL)/final.gds $(EXCL)/final.spef
	$(EXCL_MAKE) -k top-flat top-lanes top-utilization

# scan shift, four-state reset on the netlist and the patched RTL, and the models' correlation
exclude-checks: exclude-layout
	$(EXCL_MAKE) -k check-scan-top check-reset-top check-reset-top-rtl chan-correlation top-correlation

# setup at the slow corner and hold at the fast one on the exclusion's new paths
EXCL_PATH_CORNERS = ss ff
exclude-paths: exclude-layout flow/pnrc_top/exclude_paths.tcl
	@rm -f $(EXCL)/paths.tsv; status=0; for corner in $(EXCL_PATH_CORNERS); do \
	  LAYOUT_DIR=$(EXCL) CORNER=$$corner PATH_TABLE=$(EXCL)/paths_$$corner.tsv THREADS=4 $(PNR) -exit flow/pnrc_top/exclude_paths.tcl \
	    > $(EXCL)/paths_$$corner.log 2>&1 || status=1; grep -h "^paths:\|^Error" $(EXCL)/paths_$$corner.log; \
	done; [ $$status -eq 0 ] || exit 1; \
	head -1 $(EXCL)/paths_ss.tsv > $(EXCL)/paths.tsv.new; \
	for corner in $(EXCL_PATH_CORNERS); do tail -n +2 $(EXCL)/paths_$$corner.tsv >> $(EXCL)/paths.tsv.new; done; \
	mv $(EXCL)/paths.tsv.new $(EXCL)/paths.tsv

exclude-handoff-views: exclude-layout
	$(EXCL_MAKE) top-handoff-views top-handoff-sdc top-lanes

endif
