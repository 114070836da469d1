TOP = build/pnrc_top$(BUILD_SUFFIX)
# the layout that the checks and views read; make TOP=build/pnrc_top_mask TOP_STAGES=no runs them on
# the ECO's top without the stages that build the release 1.1 top
TOP_STAGES ?= yes
export LAYOUT_DIR = $(TOP)
TOP_SDC ?= constraints/pnrc_top.sdc
VIEWS = $(CHAN)/views
# the partition views that the top's layout stages read: release 1.2's for the 1.125 GHz tops and
# the mask ECO, the grade's own partition otherwise
LAYOUT_VIEWS := $(call grade_value,partition_layout_views)
TIMING_VIEWS = $(foreach corner,ss tt ff,$(VIEWS)/pnrc_chan_$(corner).lib)
TOP_RTL = rtl/pnrc_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/chan/pnrc_chan.sv
TOP_SOURCES = $(patsubst rtl/%,$(RTL_DIR)/%,$(TOP_RTL))
MACRO_LIBS = $(foreach macro,fakeram7_128x64 fakeram_256x128 fakeram_256x64,$(LIB_DIR)/$(macro).lib)
TOP_FLOW = $(GRADE_SETTINGS) flow/libraries.tcl flow/queries.tcl flow/check_supplies.tcl flow/pnrc_top/settings.tcl \
  flow/pnrc_top/read_constraints.tcl flow/pnrc_top/timing_views.tcl flow/pnrc_top/scan_repeaters.tcl $(TOP_SDC) $(LAYOUT_VIEWS)/pnrc_chan_ss.lib $(LAYOUT_VIEWS)/pnrc_chan_ff.lib

# top stage THREADS SCRIPT LOG
# The placement stages keep the test pins held, so that repair works on functional paths and not on
# scan_en and the scan outputs at the functional clock.
define top_stage
	SDC_FILE=$(TOP_SDC) PARTITION_VIEWS=$(LAYOUT_VIEWS) LAYOUT_VIEWS=$(LAYOUT_VIEWS) THREADS=$(1) $(PNR) -exit $(2) > $(3) 2>&1 || (tail -30 $(3); exit 1)
endef

.PHONY: top-views top-synth top-floorplan top-global top-placed top-clock top-routed top-final top-flat top-lanes \
  top-handoff-views top-handoff-sdc chan-correlation top-correlation

# partition views from the routed partition
top-views: chan-views

ifeq ($(TOP_STAGES),yes)
# synthesis with the partitions as black boxes
top-synth: $(TOP)/synth.v

$(TOP)/synth.hash: tools/synth.tcl $(TOP_SDC) $(GRADE_SETTINGS) $(TOP_SOURCES) FORCE | $(SOURCES_READY)
	$(hash)

$(TOP)/synth.v: $(TOP)/synth.hash
	THREADS=4 SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_BLACKBOXES=pnrc_chan $(SYNTH) tools/synth.tcl \
	  pnrc_top $(TOP) $(TOP_SDC) $(TOP_SOURCES) > $(TOP)/synth.log 2>&1 || (tail -30 $(TOP)/synth.log; exit 1)
	grep -h "FLOW-040" $(TOP)/synth.log

# floorplan, pins, macros, scan swap and power grid
top-floorplan: $(TOP)/floorplan.odb

$(TOP)/floorplan.hash: $(TOP)/synth.v $(LAYOUT_VIEWS)/pnrc_chan.lef $(TOP_FLOW) flow/scan_swap.tcl \
  flow/pnrc_top/floorplan.tcl flow/pnrc_top/power_grid.tcl FORCE
	$(hash)

$(TOP)/floorplan.odb: $(TOP)/floorplan.hash
	$(call top_stage,4,flow/pnrc_top/floorplan.tcl,$(TOP)/floorplan.log)

# global placement and scan stitching
top-global: $(TOP)/global.odb

$(TOP)/global.hash: $(TOP)/floorplan.odb $(TOP_FLOW) flow/pnrc_top/global.tcl flow/scan_stitch.tcl FORCE
	$(hash)

$(TOP)/global.odb: $(TOP)/global.hash
	$(call top_stage,8,flow/pnrc_top/global.tcl,$(TOP)/global.log)

# repair, detailed placement and placed timing
top-placed: $(TOP)/placed.odb

$(TOP)/placed.hash: $(TOP)/global.odb $(TOP_FLOW) flow/pnrc_top/detail.tcl flow/check_endpoints.tcl FORCE
	$(hash)

$(TOP)/placed.odb: $(TOP)/placed.hash
	$(call top_stage,8,flow/pnrc_top/detail.tcl,$(TOP)/detail.log)

$(TOP)/placed.def $(TOP)/placed.v: $(TOP)/placed.odb ;

# clock trees, constraints behind them, repair at the slow and fast corners
top-clock: $(TOP)/clock.odb

$(TOP)/clock.hash: $(TOP)/placed.odb $(TOP_FLOW) flow/pnrc_top/clock.tcl flow/check_endpoints.tcl FORCE
	$(hash)

$(TOP)/clock.odb: $(TOP)/clock.hash
	$(call top_stage,4,flow/pnrc_top/clock.tcl,$(TOP)/clock.log)

# spares placed with the design, where the grade asks for it, on the clock stage's layout
$(TOP)/spared.hash: $(TOP)/clock.odb $(SPARE_STAGE) $(TOP_FLOW) flow/pnrc_top/spares.tcl FORCE
	$(hash)

$(TOP)/spared.odb: $(TOP)/spared.hash
	$(call top_stage,8,flow/pnrc_top/spares.tcl,$(TOP)/spares.log)
	grep "^spares: [0-9]" $(TOP)/spares.log

# global and detailed routing, antennas and fill
top-routed: $(TOP)/routed.odb

$(TOP)/routed.hash: $(TOP)/$(ROUTE_START).odb $(TOP_FLOW) flow/pnrc_top/route.tcl FORCE
	$(hash)

$(TOP)/routed.odb: $(TOP)/routed.hash
	$(call top_stage,8,flow/pnrc_top/route.tcl,$(TOP)/route.log)

$(TOP)/routed.def: $(TOP)/routed.odb ;

# repair of the last violations on the routed database
# the repaired layout is final, or base where the grade places the top's spares on it
TOP_REPAIRED := $(call grade_value,top_repair_layout)

top-final: $(TOP)/final.odb

$(TOP)/$(TOP_REPAIRED).hash: $(TOP)/routed.odb $(TOP)/routed.spef $(TOP_FLOW) flow/pnrc_top/eco.tcl FORCE
	$(hash)

$(TOP)/$(TOP_REPAIRED).odb: $(TOP)/$(TOP_REPAIRED).hash
	$(call top_stage,8,flow/pnrc_top/eco.tcl,$(TOP)/eco.log)

$(TOP)/$(TOP_REPAIRED).def $(TOP)/$(TOP_REPAIRED).v: $(TOP)/$(TOP_REPAIRED).odb ;

ifeq ($(TOP_REPAIRED),base)
# spare cells on the repaired top, placed and routed in a session of their own with every other net
# held, spliced into the repaired DEF and read back, as on the spare top
TOP_SPARE_LEFS = $(foreach macro,fakeram_256x128 fakeram7_128x64 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef) $(LAYOUT_VIEWS)/pnrc_chan.lef

$(TOP)/final.hash: $(TOP)/base.def $(SPARE_STAGE) $(LAYOUT_VIEWS)/pnrc_chan.lef flow/pnrc_top/settings.tcl \
  flow/pnrc_top/spares.tcl $(GRADE_SETTINGS) FORCE
	$(hash)

$(TOP)/final.odb: $(TOP)/final.hash
	SPARE_START=$(TOP)/base.def SPARE_OUT=$(TOP) LAYOUT_VIEWS=$(LAYOUT_VIEWS) TEST_PINS_FREE=1 THREADS=8 \
	  $(PNR) -exit flow/pnrc_top/spares.tcl > $(TOP)/spares.log 2>&1 || (tail -30 $(TOP)/spares.log; exit 1)
	grep "^spares: [0-9]" $(TOP)/spares.log
	python3 flow/splice_nets.py $(TOP)/base.def $(TOP)/spares_scratch.def $(TOP)/spares_routed.def
	SPARE_ROUTED=$(TOP)/spares_routed.def OUT=$(TOP) EXTRA_LEFS="$(TOP_SPARE_LEFS)" THREADS=4 \
	  $(PNR) -exit flow/spare_final.tcl > $(TOP)/spares_final.log 2>&1 || (tail -30 $(TOP)/spares_final.log; exit 1)

$(TOP)/final.def $(TOP)/final.v: $(TOP)/final.odb ;
endif

endif

# flat timing across the hierarchy, one mode and corner a session
# Each level enters as its final netlist and extraction, the partitions' with their instance path.
FLAT_RUNS = func_ss func_tt func_ff scan_ss scan_ff

top-flat: $(foreach run,$(FLAT_RUNS),$(TOP)/flat/$(run).log)

$(TOP)/flat/%.log: $(TOP)/final.v $(TOP)/final.spef $(CHAN)/final.v $(CHAN)/final.spef constraints/pnrc_top.sdc \
  flow/libraries.tcl flow/pnrc_top/settings.tcl flow/pnrc_top/flat_timing.tcl flow/pnrc_top/partition_crossings.tcl flow/pnrc_top/layout_dir.tcl
	@mkdir -p $(@D)
	SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) THREADS=4 \
	  $(PNR) -exit flow/pnrc_top/flat_timing.tcl > $@.new 2>&1; status=$$?; grep "^flat:" $@.new; \
	  mv $@.new $(@D)/$*.last; if [ $$status -eq 0 ]; then cp $(@D)/$*.last $@; else rm -f $@; exit 1; fi

# lane capture at the block's pins, one corner a session as in the flat timing
# Each corner writes its own table and log in $(TOP)/lanes/. Every corner runs even after one
# fails, and the joined table is written only when all of them pass.
LANE_CORNERS = ss tt ff

top-lanes: $(TOP)/lane_table.tsv

$(TOP)/lane_table.tsv: $(TOP)/final.v $(TOP)/final.spef $(CHAN)/final.v $(CHAN)/final.spef constraints/pnrc_top.sdc \
  flow/libraries.tcl flow/queries.tcl flow/pnrc_top/settings.tcl flow/pnrc_top/lane_table.tcl flow/pnrc_top/layout_dir.tcl
	@mkdir -p $(TOP)/lanes
	@rm -f $@; status=0; for corner in $(LANE_CORNERS); do \
	  CORNER=$$corner LANE_TABLE=$(TOP)/lanes/$$corner.tsv THREADS=2 $(PNR) -exit flow/pnrc_top/lane_table.tcl \
	    > $(TOP)/lanes/$$corner.log 2>&1 || status=1; grep -h "^lane:\|^Error" $(TOP)/lanes/$$corner.log; \
	done; [ $$status -eq 0 ] || exit 1; \
	head -1 $(TOP)/lanes/$(firstword $(LANE_CORNERS)).tsv > $@.new; \
	for corner in $(LANE_CORNERS); do tail -n +2 $(TOP)/lanes/$$corner.tsv >> $@.new; done; mv $@.new $@

# hand-off views of the top: the abstract, and a timing model of each corner in a session of its own
TOP_VIEW_CORNERS = ss tt ff

top-handoff-views: $(TOP)/views/pnrc_top.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP)/views/pnrc_top_$(corner).lib)

$(TOP)/views/pnrc_top.lef: $(TOP)/final.odb flow/pnrc_top/settings.tcl flow/pnrc_top/abstract.tcl flow/pnrc_top/layout_dir.tcl
	@mkdir -p $(@D)
	THREADS=4 $(PNR) -exit flow/pnrc_top/abstract.tcl > $(@D)/abstract.log 2>&1 || (tail -30 $(@D)/abstract.log; exit 1)

$(TOP)/views/pnrc_top_%.lib: $(TOP)/final.odb $(TOP)/final.spef $(TOP_FLOW) $(TIMING_VIEWS) flow/pnrc_top/views.tcl flow/pnrc_top/layout_dir.tcl
	@mkdir -p $(@D)
	CORNER=$* TEST_PINS_FREE=1 THREADS=4 $(PNR) -exit flow/pnrc_top/views.tcl > $(@D)/model_$*.log 2>&1 \
	  || (tail -30 $(@D)/model_$*.log; exit 1)

# stand-alone constraints of each mode for chip integration, written from a session on the final top,
# then read back in a fresh session on the final netlist with the partitions' models
TOP_SDC_MODES = func scan

top-handoff-sdc: $(foreach mode,$(TOP_SDC_MODES),$(TOP)/sdc/pnrc_top_$(mode).sdc $(TOP)/sdc/pnrc_top_$(mode).pass)

$(TOP)/sdc/pnrc_top_%.sdc: $(TOP)/final.odb $(TOP)/final.spef $(TOP_FLOW) $(TIMING_VIEWS) \
  flow/pnrc_top/write_constraints.tcl flow/pnrc_top/layout_dir.tcl
	@mkdir -p $(@D)
	SDC_FILE=$(TOP_SDC) SIGNOFF_MODE=$* OUTPUT=$@ THREADS=2 $(PNR) -exit flow/pnrc_top/write_constraints.tcl \
	  > $(@D)/write_$*.log 2>&1 || (tail -30 $(@D)/write_$*.log; rm -f $@; exit 1)
	sed -i '1s|^# generated-by.*|# generated by make top-handoff-sdc from the final top, mode $*|' $@
	grep "^sdc:" $(@D)/write_$*.log

$(TOP)/sdc/pnrc_top_%.pass: $(TOP)/sdc/pnrc_top_%.sdc $(TOP)/final.v $(VIEWS)/pnrc_chan_ss.lib flow/libraries.tcl \
  flow/pnrc_top/settings.tcl flow/pnrc_top/timing_views.tcl flow/pnrc_top/check_constraints.tcl flow/pnrc_top/layout_dir.tcl
	CONSTRAINTS=$< REREAD=$(@D)/reread_$*.sdc $(if $(TOP_SPARES),SPARES=$(TOP_SPARES)) THREADS=2 $(PNR) -exit flow/pnrc_top/check_constraints.tcl \
	  > $(@D)/check_$*.log 2>&1; status=$$?; grep "^sdc:" $(@D)/check_$*.log || tail -5 $(@D)/check_$*.log; \
	  if [ $$status -eq 0 ]; then cp $(@D)/check_$*.log $@; else rm -f $@; exit 1; fi

# timing models against flat timing on the same pins, one view and corner a session
# The flat session times both levels' port groups from the final netlists and extractions, the
# partition session the top with the partitions' models, and the top session the top's own model.
# Each comparison prints its table and fails where a model is optimistic.
CORRELATION_CORNERS = ss ff
CORRELATION_FLOW = flow/libraries.tcl flow/pnrc_top/settings.tcl flow/pnrc_top/model_correlation.tcl constraints/pnrc_top.sdc \
  flow/pnrc_top/layout_dir.tcl

# correlation VIEW CORNER LOG
define correlation
	CORRELATION_VIEW=$(1) CORNER=$(2) TEST_PINS_FREE=1 THREADS=2 $(PNR) -exit flow/pnrc_top/model_correlation.tcl > $(3) 2>&1
endef

chan-correlation: $(foreach corner,$(CORRELATION_CORNERS),$(TOP)/correlation/pnrc_chan_$(corner).txt)

top-correlation: $(foreach corner,$(CORRELATION_CORNERS),$(TOP)/correlation/pnrc_top_$(corner).txt)

.PRECIOUS: $(TOP)/correlation/flat_%.tsv

$(TOP)/correlation/flat_%.tsv: $(TOP)/final.v $(TOP)/final.spef $(CHAN)/final.v $(CHAN)/final.spef $(CORRELATION_FLOW) \
  flow/pnrc_top/partition_crossings.tcl
	@mkdir -p $(@D)
	$(call correlation,flat,$*,$(@D)/flat_$*.log) || (tail -20 $(@D)/flat_$*.log; rm -f $@; exit 1)

$(TOP)/correlation/pnrc_chan_%.txt: $(TOP)/correlation/flat_%.tsv $(TOP)/final.odb $(TOP)/final.spef $(VIEWS)/pnrc_chan_%.lib \
  $(CORRELATION_FLOW) flow/pnrc_top/timing_views.tcl
	$(call correlation,partition,$*,$(@D)/partition_$*.log); status=$$?; grep "^correlation:" $(@D)/partition_$*.log; \
	  if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi

$(TOP)/correlation/pnrc_top_%.txt: $(TOP)/correlation/flat_%.tsv $(TOP)/final.v $(TOP)/views/pnrc_top_%.lib $(CORRELATION_FLOW)
	$(call correlation,top,$*,$(@D)/top_$*.log); status=$$?; grep "^correlation:" $(@D)/top_$*.log; \
	  if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi
