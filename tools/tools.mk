PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

SYNTH = gatesyn
PNR = laypnr
EQUIV = eqcheck

# speed grade: the released 1.125 GHz grade unless GRADE names another of flow/grades/. Every
# setting that differs between grades is read from its file, by make as by the scripts
GRADE ?= 1125
export GRADE
GRADE_SETTINGS = flow/grade.tcl flow/grades/$(GRADE).tcl
grade_value = $(shell printf 'source flow/grade.tcl\nputs [set %s]\n' $(1) | GRADE=$(GRADE) tclsh)
BUILD_SUFFIX := $(call grade_value,build_suffix)
GRADE_PATCHES := $(call grade_value,source_patches)
CORE_PERIOD_NS := $(shell printf 'source flow/grade.tcl\nputs [expr {$$core_period_func / 1000.0}]\n' | GRADE=$(GRADE) tclsh)

# a grade with patches builds from its own patched copy of rtl/, model/ and tb/
GRADE_SRC = build/pnrc_top$(BUILD_SUFFIX)/src
ifeq ($(strip $(GRADE_PATCHES)),)
RTL_DIR = rtl
SOURCES_READY =
else
RTL_DIR = $(GRADE_SRC)/rtl
SOURCES_READY = $(GRADE_SRC)/applied
endif

CHAN = build/pnrc_chan$(BUILD_SUFFIX)
CHAN_RTL := rtl/pnrc_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/chan/*.sv))
CHAN_SOURCES := $(patsubst rtl/%,$(RTL_DIR)/%,$(CHAN_RTL))
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
empty =
space = $(empty) $(empty)
comma = ,
CHAN_FLOW = flow/libraries.tcl flow/queries.tcl flow/read_constraints.tcl flow/check_supplies.tcl \
  flow/pnrc_chan/settings.tcl constraints/pnrc_chan.sdc $(GRADE_SETTINGS)
SS_LIBS = $(foreach group,SEQ_LVT INVBUF_LVT SIMPLE_LVT AO_LVT OA_LVT INVBUF_RVT SIMPLE_RVT AO_RVT OA_RVT,$(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_SS_nldm_*.lib*)))

# a stage reruns only when the content of its inputs changes: each stage depends on a hash file
# that is rewritten only when the hash differs. the scratch file is named by the shell's process, so
# that makes running side by side never share one
define hash
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new.$$$$ && if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# stage THREADS SCRIPT LOG
define pnr_stage
	TEST_PINS_FREE=1 THREADS=$(1) $(PNR) -exit $(2) > $(3) 2>&1 || (tail -30 $(3); exit 1)
endef

.PHONY: chan-synth chan-floorplan chan-global chan-placed chan-clock chan-routed chan-base chan-final chan-views chan-check chan-check-final chan-equiv FORCE
FORCE:

# synthesis
chan-synth: $(CHAN)/synth.v

$(CHAN)/synth.hash: tools/synth.tcl constraints/pnrc_chan.sdc $(GRADE_SETTINGS) $(CHAN_SOURCES) FORCE | $(SOURCES_READY)
	$(hash)

$(CHAN)/synth.v: $(CHAN)/synth.hash
	THREADS=4 SYNTH_MACRO_LIBS= SYNTH_BLACKBOXES= $(SYNTH) tools/synth.tcl \
	  pnrc_chan $(CHAN) constraints/pnrc_chan.sdc $(CHAN_SOURCES) > $(CHAN)/synth.log 2>&1 || (tail -30 $(CHAN)/synth.log; exit 1)
	grep -h "FLOW-040" $(CHAN)/synth.log

# floorplan, scan swap and power grid
chan-floorplan: $(CHAN)/floorplan.odb

$(CHAN)/floorplan.hash: $(CHAN)/synth.v $(CHAN_FLOW) flow/scan_swap.tcl flow/pnrc_chan/floorplan.tcl FORCE
	$(hash)

$(CHAN)/floorplan.odb: $(CHAN)/floorplan.hash
	$(call pnr_stage,4,flow/pnrc_chan/floorplan.tcl,$(CHAN)/floorplan.log)

# global placement and scan stitching
chan-global: $(CHAN)/global.odb

$(CHAN)/global.hash: $(CHAN)/floorplan.odb $(CHAN_FLOW) flow/pnrc_chan/global.tcl flow/scan_stitch.tcl FORCE
	$(hash)

$(CHAN)/global.odb: $(CHAN)/global.hash
	$(call pnr_stage,8,flow/pnrc_chan/global.tcl,$(CHAN)/global.log)

# repair, detailed placement and placed timing
chan-placed: $(CHAN)/placed.odb

$(CHAN)/placed.hash: $(CHAN)/global.odb $(CHAN_FLOW) flow/pnrc_chan/detail.tcl flow/check_endpoints.tcl FORCE
	$(hash)

$(CHAN)/placed.odb: $(CHAN)/placed.hash
	$(call pnr_stage,8,flow/pnrc_chan/detail.tcl,$(CHAN)/detail.log)

$(CHAN)/placed.def $(CHAN)/placed.v: $(CHAN)/placed.odb ;

# clock trees, constraints behind them, repair at the slow and fast corners
chan-clock: $(CHAN)/clock.odb

$(CHAN)/clock.hash: $(CHAN)/placed.odb $(CHAN_FLOW) flow/pnrc_chan/clock.tcl flow/check_endpoints.tcl FORCE
	$(hash)

$(CHAN)/clock.odb: $(CHAN)/clock.hash
	$(call pnr_stage,4,flow/pnrc_chan/clock.tcl,$(CHAN)/clock.log)

# spares placed with the design, where the grade asks for it, on the clock stage's layout
SPARE_STAGE = flow/libraries.tcl flow/spares.tcl flow/splice_nets.py flow/spare_final.tcl flow/check_supplies.tcl
SPARES_DESIGNED_IN := $(call grade_value,spares_designed_in)
ROUTE_START = $(if $(filter 1,$(SPARES_DESIGNED_IN)),spared,clock)
CHAN_REPAIRED := $(call grade_value,chan_repair_layout)

$(CHAN)/spared.hash: $(CHAN)/clock.odb $(SPARE_STAGE) $(CHAN_FLOW) flow/pnrc_chan/spares.tcl FORCE
	$(hash)

$(CHAN)/spared.odb: $(CHAN)/spared.hash
	$(call pnr_stage,8,flow/pnrc_chan/spares.tcl,$(CHAN)/spares.log)
	grep "^spares: [0-9]" $(CHAN)/spares.log

# global and detailed routing, antennas and fill
chan-routed: $(CHAN)/routed.odb

PARTITION_TOP_METAL := $(call grade_value,partition_top_metal)
CHAN_REFERENCE_VIEWS := $(call grade_value,partition_layout_views)

$(CHAN)/routed.hash: $(CHAN)/$(ROUTE_START).odb $(CHAN_FLOW) flow/pnrc_chan/route.tcl $(PARTITION_TOP_METAL) FORCE
	$(hash)

$(CHAN)/routed.odb: $(CHAN)/routed.hash
	$(call pnr_stage,8,flow/pnrc_chan/route.tcl,$(CHAN)/route.log)

$(CHAN)/routed.def: $(CHAN)/routed.odb ;

# repair of the last violations on the routed database: release 1.3's final layout
chan-base: $(CHAN)/$(CHAN_REPAIRED).odb

$(CHAN)/$(CHAN_REPAIRED).hash: $(CHAN)/routed.odb $(CHAN)/routed.spef $(CHAN_FLOW) flow/pnrc_chan/eco.tcl flow/pnrc_chan/trim.tcl \
  $(CHAN_REFERENCE_VIEWS)/pnrc_chan_lanes.tsv $(CHAN_REFERENCE_VIEWS)/pnrc_chan_ss.lib $(CHAN_REFERENCE_VIEWS)/pnrc_chan_ff.lib FORCE
	$(hash)

$(CHAN)/$(CHAN_REPAIRED).odb: $(CHAN)/$(CHAN_REPAIRED).hash
	$(call pnr_stage,8,flow/pnrc_chan/eco.tcl,$(CHAN)/eco.log)

$(CHAN)/$(CHAN_REPAIRED).def $(CHAN)/$(CHAN_REPAIRED).v: $(CHAN)/$(CHAN_REPAIRED).odb ;

# spare cells on release 1.3's layout: placed and their tie nets routed in a session of their own
# with every other net held, then spliced into the start DEF and read back as the final layout
chan-final: $(CHAN)/final.odb

ifeq ($(CHAN_REPAIRED),base)

$(CHAN)/final.hash: $(CHAN)/base.def $(SPARE_STAGE) flow/pnrc_chan/settings.tcl flow/pnrc_chan/spares.tcl FORCE
	$(hash)

$(CHAN)/final.odb: $(CHAN)/final.hash
	$(call pnr_stage,8,flow/pnrc_chan/spares.tcl,$(CHAN)/spares.log)
	grep "^spares: [0-9]" $(CHAN)/spares.log
	python3 flow/splice_nets.py $(CHAN)/base.def $(CHAN)/spares_scratch.def $(CHAN)/spares_routed.def
	SPARE_ROUTED=$(CHAN)/spares_routed.def OUT=$(CHAN) EXTRA_LEFS= \
	  $(call pnr_stage,4,flow/spare_final.tcl,$(CHAN)/spares_final.log)

$(CHAN)/final.def $(CHAN)/final.v: $(CHAN)/final.odb ;
endif

# views for the top: the abstract, and a timing model of each corner in a session of its own, since
# with several corners loaded every model would take the slow clock-to-output. the models keep the
# scan arcs, so the test pins are left free
VIEW_CORNERS = ss tt ff

chan-views: $(CHAN)/views/pnrc_chan.lef $(foreach corner,$(VIEW_CORNERS),$(CHAN)/views/pnrc_chan_$(corner).lib)

$(CHAN)/views/pnrc_chan.lef: $(CHAN)/final.odb flow/pnrc_chan/settings.tcl flow/pnrc_chan/abstract.tcl \
  flow/pnrc_chan/abstract_pins.py
	@mkdir -p $(@D)
	THREADS=4 $(PNR) -exit flow/pnrc_chan/abstract.tcl > $(@D)/abstract.log 2>&1 || (tail -30 $(@D)/abstract.log; exit 1)
	python3 flow/pnrc_chan/abstract_pins.py $(@D)/pnrc_chan.raw.lef $@

$(CHAN)/views/pnrc_chan_%.lib: $(CHAN)/final.odb $(CHAN)/final.spef constraints/pnrc_chan.sdc flow/libraries.tcl \
  flow/pnrc_chan/settings.tcl flow/pnrc_chan/views.tcl
	@mkdir -p $(@D)
	CORNER=$* TEST_PINS_FREE=1 THREADS=4 $(PNR) -exit flow/pnrc_chan/views.tcl > $(@D)/model_$*.log 2>&1 \
	  || (tail -30 $(@D)/model_$*.log; exit 1)
	sed -i '1s|^/\* generated-by.*|/* generated by make chan-views from the routed partition */|' $@

# setup at SS and hold at FF into and out of the register groups behind the partition's clock
# gates and of the result registers that they feed
.PHONY: chan-gating
chan-gating: $(CHAN)/gated_paths.log

$(CHAN)/gated_paths.log: $(CHAN)/final.def $(CHAN)/final.spef flow/libraries.tcl flow/pnrc_chan/gated_paths.tcl \
  constraints/pnrc_chan.sdc
	THREADS=1 $(PNR) -exit flow/pnrc_chan/gated_paths.tcl > $@.new 2>&1 || (grep "^gated:" $@.new; tail -5 $@.new; exit 1)
	mv $@.new $@
	grep "^gated:" $@

# floorplan and scan targets
chan-check: $(CHAN)/placed.odb
	THREADS=4 $(PNR) -exit flow/pnrc_chan/check.tcl > $(CHAN)/check.log 2>&1 || (tail -30 $(CHAN)/check.log; exit 1)
	grep "^check:" $(CHAN)/check.log

chan-check-final: $(CHAN)/final.odb
	LAYOUT=$< SPARES=$(CHAN_SPARES) THREADS=4 $(PNR) -exit flow/pnrc_chan/check.tcl > $(CHAN)/check_final.log 2>&1 || (tail -30 $(CHAN)/check_final.log; exit 1)
	grep "^check:" $(CHAN)/check_final.log

# equivalence of the placed netlist with the RTL
# the checker refuses paths through links and inputs in its working folder, so it runs in the real
# build folder with its inputs one folder below. scan_en is held low, and the scan outputs are left
# out of both sides, since the RTL ties them low
chan-equiv: $(CHAN)/equiv/result

$(CHAN)/equiv/result: $(CHAN)/placed.odb tools/equiv.yml flow/write_equiv_netlist.tcl
	rm -rf $(CHAN)/equiv && mkdir -p $(CHAN)/equiv/in
	$(SYNTH) ref --top pnrc_chan $(foreach lib,$(SS_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(CHAN)/equiv/in/ref.v $(CHAN_SOURCES) > $(CHAN)/equiv/ref.log 2>&1 || (tail -20 $(CHAN)/equiv/ref.log; exit 1)
	DESIGN=pnrc_chan THREADS=4 $(PNR) -exit flow/write_equiv_netlist.tcl > $(CHAN)/equiv/netlist.log 2>&1 || (tail -20 $(CHAN)/equiv/netlist.log; exit 1)
	cp -r $(CHAN)/stages $(CHAN)/equiv/in/stages
	sed -e 's|@TOP@|pnrc_chan|g' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(SS_LIBS))|' \
	  -e 's|@CLOCKS@|core_clk, fclk|' tools/equiv.yml > $(CHAN)/equiv/job.yml
	cd $$(realpath $(CHAN)/equiv) && $(EQUIV) --config job.yml > equiv.log 2>&1; echo "exit $$?" > result
	tail -5 $(CHAN)/equiv/equiv.log; grep -q "exit 0" $@ || (rm -f $@; exit 1)
