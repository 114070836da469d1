TOP = build/pnrc_top
TOP_SDC ?= constraints/pnrc_top.sdc
VIEWS = $(TOP)/views
TOP_SOURCES = rtl/pnrc_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/chan/pnrc_chan.sv
MACRO_LIBS = $(foreach macro,fakeram7_128x64 fakeram_256x128 fakeram_256x64,$(LIB_DIR)/$(macro).lib)
TOP_FLOW = flow/libraries.tcl flow/queries.tcl flow/check_supplies.tcl flow/pnrc_top/settings.tcl \
  flow/pnrc_top/read_constraints.tcl flow/pnrc_top/timing_views.tcl $(TOP_SDC) $(VIEWS)/pnrc_chan_ss.lib

# top stage THREADS SCRIPT LOG
# The placement stages keep the test pins held, so that repair works on functional paths and not on
# scan_en and the scan outputs at the functional clock.
define top_stage
	SDC_FILE=$(TOP_SDC) THREADS=$(1) $(PNR) -exit $(2) > $(3) 2>&1 || (tail -30 $(3); exit 1)
endef

.PHONY: top-views top-synth top-floorplan top-global top-placed


# partition views from the placed partition
# Each corner's model is written in a session of its own. The models keep the scan arcs, so their
# test pins are left free.
CHAN_CORNERS = ss tt ff

top-views: $(VIEWS)/pnrc_chan.lef $(foreach corner,$(CHAN_CORNERS),$(VIEWS)/pnrc_chan_$(corner).lib)

$(VIEWS)/pnrc_chan.lef: $(CHAN)/placed.odb flow/pnrc_top/settings.tcl flow/pnrc_top/partition_abstract.tcl
	@mkdir -p $(@D)
	THREADS=4 $(PNR) -exit flow/pnrc_top/partition_abstract.tcl > $(@D)/abstract.log 2>&1 \
	  || (tail -30 $(@D)/abstract.log; exit 1)

$(VIEWS)/pnrc_chan_%.lib: $(CHAN)/placed.odb constraints/pnrc_chan.sdc flow/pnrc_top/settings.tcl \
  flow/pnrc_top/partition_model.tcl
	@mkdir -p $(@D)
	CORNER=$* TEST_PINS_FREE=1 THREADS=4 $(PNR) -exit flow/pnrc_top/partition_model.tcl > $(@D)/model_$*.log 2>&1 \
	  || (tail -30 $(@D)/model_$*.log; exit 1)

# synthesis with the partitions as black boxes
top-synth: $(TOP)/synth.v

$(TOP)/synth.hash: tools/synth.tcl $(TOP_SDC) $(TOP_SOURCES) FORCE
	$(hash)

$(TOP)/synth.v: $(TOP)/synth.hash
	THREADS=4 SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_BLACKBOXES=pnrc_chan $(SYNTH) tools/synth.tcl \
	  pnrc_top $(TOP) $(TOP_SDC) $(TOP_SOURCES) > $(TOP)/synth.log 2>&1 || (tail -30 $(TOP)/synth.log; exit 1)
	grep -h "FLOW-040" $(TOP)/synth.log

# floorplan, pins, macros, scan swap and power grid
top-floorplan: $(TOP)/floorplan.odb

$(TOP)/floorplan.hash: $(TOP)/synth.v $(VIEWS)/pnrc_chan.lef $(TOP_FLOW) flow/scan_swap.tcl \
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
