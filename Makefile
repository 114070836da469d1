SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk
include tools/top.mk
include tools/sim.mk
include tools/fault_check.mk
include tools/lane_arm.mk
include tools/lane_stop.mk
include tools/histogram_window.mk
include tools/late_sync.mk
include tools/area.mk
# release 1.2 builds in its own folder
MASK = build/pnrc_top_mask
MASK_SRC = $(MASK)/src
include tools/mask.mk
# release 1.4: the spare top, built in its own folder
SPARE = build/pnrc_top_spare
include tools/spare.mk
# release 1.5: the lane-fault exclusion ECO on the spare top, built in its own folder
EXCL = build/pnrc_top_exclude
EXCL_SRC = $(EXCL)/src
include tools/exclude.mk

SIGNOFF = signoff
CI_OUT = build/ci

PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
OPENROAD = openroad -no_init -no_splash -exit

.PHONY: chan-image top-image top-early top all test function function-top function-chan function-mask function-exclude function-1250 early early-chan \
  early-top lock

all: chan-placed chan-check top handoff

# what CI runs at every landing
# Only the main partition is laid out: through placement, its floorplan and scan check, equivalence
# and the early checks of it and of the released top, which reads its routed views. The derived
# partitions get the early checks on their synthesized netlists. The benches run side by side.
test: lock
	$(MAKE) sources
	$(MAKE) -j4 test-layout test-early-derived function

# every level's patched copy of the sources, made one after the other before parallel runs read them
.PHONY: sources
sources: grade-source mask-source exclude-source
	$(GRADE_MAKE) grade-source
	$(COMPACT_MAKE) grade-source

.PHONY: test-layout test-early-derived early-chan-synth
test-layout: chan-placed chan-check chan-equiv early-chan early-top

test-early-derived:
	$(GRADE_MAKE) early-chan-synth
	$(COMPACT_MAKE) early-chan-synth

early-chan-synth: $(CHAN)/synth.v
	$(SIGNOFF) run signoff/pnrc_chan$(BUILD_SUFFIX).toml --early $(CHAN)/synth.v --out $(CI_OUT)/pnrc_chan$(BUILD_SUFFIX)-synth-early

lock:
	$(SIGNOFF) validate signoff/pnrc_top.limits.toml
	$(SIGNOFF) validate signoff/pnrc_chan.limits.toml
	$(SIGNOFF) validate signoff/pnrc_top_mask.toml
	$(SIGNOFF) validate signoff/pnrc_top_spare.toml
	$(SIGNOFF) validate signoff/pnrc_top_exclude.toml
	$(SIGNOFF) validate signoff/pnrc_chan_1250.toml
	$(SIGNOFF) validate signoff/pnrc_top_1250.toml
	$(SIGNOFF) validate signoff/pnrc_chan_compact.toml
	$(SIGNOFF) validate signoff/pnrc_top_compact.toml

# testbench and mutants on the RTL, the ECOs' patched copies and the 1.25 GHz grade's copy included
# The compact derivative's sources are the 1.25 GHz grade's copy, run at the 1.125 GHz periods; its
# bench, coverage and mutants run in make signoff.
function: function-top function-chan function-mask function-exclude function-1250

function-top: $(SOURCES_READY)
	$(SIGNOFF) run signoff/pnrc_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/pnrc_top-function

function-chan: $(SOURCES_READY)
	$(SIGNOFF) run signoff/pnrc_chan.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/pnrc_chan-function

function-mask: mask-source
	$(SIGNOFF) run signoff/pnrc_top_mask.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/pnrc_top_mask-function

function-exclude: exclude-source
	$(SIGNOFF) run signoff/pnrc_top_exclude.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/pnrc_top_exclude-function

# the grade's bench runs at its own periods
function-1250:
	$(GRADE_MAKE) grade-source
	$(SIGNOFF) run signoff/pnrc_top_1250.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/pnrc_top_1250-function
	$(SIGNOFF) run signoff/pnrc_chan_1250.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/pnrc_chan_1250-function

# constraints and taps before routing
early: early-chan early-top
	$(GRADE_MAKE) early-chan early-top
	$(COMPACT_MAKE) early-chan early-top

early-chan: $(CHAN)/placed.def
	$(SIGNOFF) run signoff/pnrc_chan$(BUILD_SUFFIX).toml --early $(CHAN)/placed.def --out $(CI_OUT)/pnrc_chan$(BUILD_SUFFIX)-early

early-top: $(TOP)/synth.v top-views
	$(SIGNOFF) run signoff/pnrc_top$(BUILD_SUFFIX).toml --early $(TOP)/synth.v --out $(CI_OUT)/pnrc_top$(BUILD_SUFFIX)-early

# picture of the placed partition
chan-image: runs/pnrc_chan_placed.png

runs/pnrc_chan_placed.png: $(CHAN)/placed.def flow/picture.tcl
	DESIGN=pnrc_chan STAGE=placed IMAGE=$@ $(PICTURE) flow/picture.tcl > $(CHAN)/picture.log 2>&1 \
	  || (tail -20 $(CHAN)/picture.log; exit 1)

top: top-views top-placed top-image top-early

# picture of the placed top
top-image: runs/pnrc_top_placed.png

runs/pnrc_top_placed.png: $(TOP)/placed.def flow/pnrc_top/settings.tcl flow/pnrc_top/picture.tcl
	STAGE=placed IMAGE=$@ $(PICTURE) flow/pnrc_top/picture.tcl > $(TOP)/picture.log 2>&1 \
	  || (tail -20 $(TOP)/picture.log; exit 1)

# sign-off's early checks on the placed layout
top-early: $(TOP)/placed.def
	$(SIGNOFF) run signoff/pnrc_top.toml --early $(TOP)/placed.def --out $(CI_OUT)/pnrc_top-placed-early

.PHONY: chan chan-gds chan-lanes chan-signoff chan-final-image

# the routed partition and its hand-off: GDS, abstract, timing models and the lane table
chan: chan-final chan-gds chan-views chan-lanes chan-gating chan-check-final

# extraction of the routed layouts by the open tools, with the platform's via resistances, as
# sign-off extracts them. The router's own extraction gave 17% more wire capacitance on the same
# partition layout.
$(CHAN)/routed.spef $(CHAN)/final.spef: $(CHAN)/%.spef: $(CHAN)/%.def flow/libraries.tcl flow/extract.tcl
	LAYOUT=$< SPEF=$@ $(OPENROAD) flow/extract.tcl > $(CHAN)/extract_$*.log 2>&1 || (tail -20 $(CHAN)/extract_$*.log; exit 1)
	grep "^extract:" $(CHAN)/extract_$*.log

TOP_LEFS = $(foreach macro,fakeram7_128x64 fakeram_256x128 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef) $(LAYOUT_VIEWS)/pnrc_chan.lef

$(TOP)/routed.spef $(TOP)/final.spef: $(TOP)/%.spef: $(TOP)/%.def $(LAYOUT_VIEWS)/pnrc_chan.lef flow/libraries.tcl flow/extract.tcl
	LAYOUT=$< SPEF=$@ EXTRA_LEFS="$(TOP_LEFS)" $(OPENROAD) flow/extract.tcl > $(TOP)/extract_$*.log 2>&1 || (tail -20 $(TOP)/extract_$*.log; exit 1)
	grep "^extract:" $(TOP)/extract_$*.log

# picture of the routed partition
CHAN_FINAL_IMAGE = runs/pnrc_chan_final$(BUILD_SUFFIX).png

chan-final-image: $(CHAN_FINAL_IMAGE)

$(CHAN_FINAL_IMAGE): $(CHAN)/final.def flow/picture.tcl
	DESIGN=pnrc_chan STAGE=final IMAGE=$@ $(PICTURE) flow/picture.tcl > $(CHAN)/picture_final.log 2>&1 \
	  || (tail -20 $(CHAN)/picture_final.log; exit 1)

# the routed partition against the abstract and lane table that its frozen tops were laid out with
# (release 1.2's for the 1.125 GHz tops, the grade's own release for the others), and its wires
# against those tops' openings
.PHONY: chan-interface chan-pins chan-lanes-check chan-insertion-check chan-edges
RELEASE_12 = views/release_1.2

chan-interface: chan-pins chan-lanes-check chan-insertion-check chan-edges chan-clearance top-metal

# the frozen tops' metal over the partitions, which the partition's route stage keeps clear of, is
# listed in the grade's list; the list is written again from the tops' GDS and must not differ
.PHONY: chan-clearance top-metal
TOP_METAL_GDS = $(TOP)/final.gds $(if $(BUILD_SUFFIX),,$(MASK)/final.gds)

chan-clearance: $(CHAN)/final.gds $(CHAN)/views/pnrc_chan.lef
	python3 checks/partition_clearance.py $< $(PARTITION_TOP_METAL) $(CHAN)/views/pnrc_chan.lef

top-metal: $(TOP_METAL_GDS) flow/pnrc_chan/top_metal.py
	python3 flow/pnrc_chan/top_metal.py $(CHAN)/top_metal.tsv $(LAYOUT_VIEWS)/pnrc_chan.lef $(TOP_METAL_GDS)
	tail -n +2 $(CHAN)/top_metal.tsv | cmp - <(tail -n +2 $(PARTITION_TOP_METAL)) \
	  || (echo "top-metal: the tops' metal over the partitions differs from $(PARTITION_TOP_METAL)"; exit 1)

chan-pins: $(CHAN)/views/pnrc_chan.lef
	python3 checks/partition_pins.py $< $(LAYOUT_VIEWS)/pnrc_chan.lef

chan-lanes-check: $(CHAN)/lane_table.tsv
	python3 checks/lane_compare.py $< $(LAYOUT_VIEWS)/pnrc_chan_lanes.tsv

# core_clk insertion at the clock pin in the models, against the models that the tops were balanced to
chan-insertion-check: $(CHAN)/views/pnrc_chan_ss.lib $(CHAN)/views/pnrc_chan_ff.lib
	python3 checks/clock_insertion.py slow=$(CHAN)/views/pnrc_chan_ss.lib:$(LAYOUT_VIEWS)/pnrc_chan_ss.lib \
	  fast=$(CHAN)/views/pnrc_chan_ff.lib:$(LAYOUT_VIEWS)/pnrc_chan_ff.lib

chan-edges: $(CHAN)/final.def
	python3 checks/partition_edges.py $< --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# GDS of the final partition, the kit's cells merged in
chan-gds: $(CHAN)/final.gds

$(CHAN)/final.gds: $(CHAN)/final.def flow/gds_merge.py
	klayout -zz -rd design=pnrc_chan -rd def_file=$< -rd out_file=$@ -rd platform=$(PLATFORM_DIR) \
	  -r flow/gds_merge.py > $(CHAN)/gds.log 2>&1 || (tail -20 $(CHAN)/gds.log; exit 1)
	grep "^gds:" $(CHAN)/gds.log

# per-lane table of fclk insertion, bit spread and capture slack at the slow, typical and fast corners
chan-lanes: $(CHAN)/lane_table.tsv

$(CHAN)/lane_table.tsv: $(CHAN)/final.def $(CHAN)/final.spef flow/libraries.tcl flow/queries.tcl flow/pnrc_chan/lane_table.tcl \
  constraints/pnrc_chan.sdc
	$(OPENROAD) flow/pnrc_chan/lane_table.tcl > $(CHAN)/lane_table.log 2>&1 || (grep "^lane:" $(CHAN)/lane_table.log; tail -5 $(CHAN)/lane_table.log; rm -f $@; exit 1)
	grep "^lane:" $(CHAN)/lane_table.log

# full sign-off of the partition
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run, and --release adds the release bars
SIGNOFF_FLAGS ?=

chan-signoff: $(CHAN)/final.def $(CHAN)/final.gds chan-views
	$(SIGNOFF) run signoff/pnrc_chan$(BUILD_SUFFIX).toml --out build/signoff-chan$(subst _,-,$(BUILD_SUFFIX))-full $(SIGNOFF_FLAGS)

# scan shift and reset checks on the netlists, run by tools/checks.mk
CHECKS = build/checks$(BUILD_SUFFIX)
CHAN_NETLISTS = $(CHAN)/final.v
TOP_NETLISTS = $(TOP)/final.v $(CHAN)/final.v
CHECK_CELLS = $(CHECKS)/cells/liberty_cells.v $(CHECKS)/cells/other_cells.v
CHECK_LIBS = $(foreach group,SEQ INVBUF SIMPLE AO OA,$(foreach vt,LVT RVT,$(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*))))
CHECK_LEFS = $(sort $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_[LR]_1x_*.lef))

define netlists_present
	@for netlist in $(1); do test -f $$netlist || { echo "FAIL $(2): no netlist $$netlist"; exit 1; }; done
endef

$(CHECKS)/cells/liberty_cells.v: $(CHECK_LIBS)
	@mkdir -p $(@D)
	@yosys -q -l $(@D)/yosys.log -p "$(foreach lib,$(CHECK_LIBS),read_liberty -ignore_miss_func -ignore_miss_dir $(lib);) write_verilog -noattr $@" \
	  > /dev/null 2>&1 || (tail -5 $(@D)/yosys.log; exit 1)

# the clock gates and the cells without pins, which the Liberty reader leaves out
$(CHECKS)/cells/other_cells.v: checks/cell_models.py
	@mkdir -p $(@D)
	@python3 checks/cell_models.py $(foreach lib,$(filter $(LIB_DIR)/asap7sc7p5t_SEQ_%,$(CHECK_LIBS)),--liberty $(lib)) \
	  $(foreach lef,$(CHECK_LEFS),--lef $(lef)) --output $@

# chain lengths, inversion and shift latency traced from the netlists. a register on no chain passes
# only as a listed spare, tied low
CHAN_SPARES = flow/pnrc_chan/spares$(BUILD_SUFFIX).tsv
TOP_SPARES ?= $(if $(BUILD_SUFFIX),flow/pnrc_top/spares$(BUILD_SUFFIX).tsv)

$(CHECKS)/pnrc_chan/chains.args: $(CHECK_CELLS) checks/scan_chains.py FORCE
	$(call netlists_present,$(CHAN_NETLISTS),scan shift pnrc_chan)
	@mkdir -p $(@D)
	@python3 checks/scan_chains.py --top pnrc_chan $(CHECK_CELLS:%=--library %) $(CHAN_NETLISTS:%=--netlist %) --plusargs $@ \
	  --spares $(CHAN_SPARES)

$(CHECKS)/pnrc_top/chains.args: $(CHECK_CELLS) checks/scan_chains.py FORCE
	$(call netlists_present,$(TOP_NETLISTS),scan shift pnrc_top)
	@mkdir -p $(@D)
	@python3 checks/scan_chains.py --top pnrc_top $(CHECK_CELLS:%=--library %) $(TOP_NETLISTS:%=--netlist %) --plusargs $@ \
	  --spares pnrc_chan=$(CHAN_SPARES) $(TOP_SPARES:%=--spares %)

include tools/checks.mk

.PHONY: top-layout top-gds top-utilization top-final-image top-signoff

# the routed top and its own checks
top-layout: top-final top-gds top-final-image top-flat top-lanes top-utilization

# GDS of the final top, the kit's cells and the partition's own GDS merged in
top-gds: $(TOP)/final.gds

$(TOP)/final.gds: $(TOP)/final.def $(CHAN)/final.gds flow/gds_merge.py
	klayout -zz -rd design=pnrc_top -rd def_file=$< -rd out_file=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd lefs="$(LAYOUT_VIEWS)/pnrc_chan.lef $(foreach macro,fakeram7_128x64 fakeram_256x128 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef)" \
	  -rd blocks=$(CHAN)/final.gds -rd empty="fakeram.*" -r flow/gds_merge.py > $(TOP)/gds.log 2>&1 || (tail -20 $(TOP)/gds.log; exit 1)
	grep "^gds:" $(TOP)/gds.log

# utilization of the top outside the partitions
top-utilization: $(TOP)/final.def flow/pnrc_top/settings.tcl flow/pnrc_top/check_utilization.tcl
	$(OPENROAD) flow/pnrc_top/check_utilization.tcl > $(TOP)/utilization.log 2>&1; status=$$?; \
	  grep "^utilization:" $(TOP)/utilization.log; exit $$status

# the lane rows under the partitions, where the grade reserves them, at placement and on the final
# layout
.PHONY: top-lane-rows
top-lane-rows: $(TOP)/placed.def $(TOP)/final.def flow/pnrc_top/settings.tcl flow/pnrc_top/check_lane_rows.tcl
	for stage in placed final; do \
	  STAGE=$$stage $(OPENROAD) flow/pnrc_top/check_lane_rows.tcl > $(TOP)/lane_rows_$$stage.log 2>&1; status=$$?; \
	  grep "^lane rows:" $(TOP)/lane_rows_$$stage.log; test $$status = 0 || exit 1; \
	done

# picture of the final top
TOP_FINAL_IMAGE = runs/pnrc_top_final$(BUILD_SUFFIX).png

top-final-image: $(TOP_FINAL_IMAGE)

$(TOP_FINAL_IMAGE): $(TOP)/final.def flow/pnrc_top/settings.tcl flow/pnrc_top/picture.tcl
	STAGE=final IMAGE=$@ $(PICTURE) flow/pnrc_top/picture.tcl > $(TOP)/picture_final.log 2>&1 \
	  || (tail -20 $(TOP)/picture_final.log; exit 1)

# full sign-off of the top, which reads the partition's own run
top-signoff: $(TOP)/final.def $(TOP)/final.gds
	$(SIGNOFF) run signoff/pnrc_top$(BUILD_SUFFIX).toml --out build/signoff-top$(subst _,-,$(BUILD_SUFFIX))-full $(SIGNOFF_FLAGS)

# every level to GDS, the full sign-off runs and the project's own checks
.PHONY: signoff
# The tops' runs read their partition's report, so the three partitions' runs go first, side by
# side, and the six tops' runs after them, three at a time. The release 1.1 top, the mask top and the
# spare top are judged against their records as the starts of the next releases, the exclusion top
# is the released design, and the 1.25 GHz grade's and the compact derivative's levels follow.
signoff: chan chan-final-image top-layout mask-layout mask-image spare-layout spare-images exclude-layout exclude-image \
  grade-layout compact-layout
	$(MAKE) -j3 chan-signoff grade-chan-signoff compact-chan-signoff
	$(MAKE) -j3 top-signoff mask-signoff spare-signoff exclude-signoff grade-top-signoff compact-top-signoff
	$(MAKE) -k checks chan-correlation top-correlation spare-checks chan-interface spare-own exclude-checks exclude-paths \
	  exclude-own grade-checks compact-checks fault-check fault-check-planted lane-arm-before lane-stop-before histogram-window \
  histogram-window-planted

# picture of the ECO's top with its new cells and the moved frame stage marked
.PHONY: mask-image
mask-image: mask-layout flow/pnrc_top/mask_picture.py
	klayout -zz -rd gds=$(MASK)/final.gds -rd log=$(MASK)/eco.log -rd out=runs/pnrc_top_mask.png \
	  -r flow/pnrc_top/mask_picture.py > $(MASK)/picture.log 2>&1 || (tail -20 $(MASK)/picture.log; exit 1)
	grep "^picture:" $(MASK)/picture.log

# full sign-off of the ECO's top
.PHONY: mask-signoff
mask-signoff: $(MASK)/final.def $(MASK)/synth.v mask-layout
	$(SIGNOFF) run signoff/pnrc_top_mask.toml --out build/signoff-mask-full $(SIGNOFF_FLAGS)

# hand-off views for chip integration, from the exclusion top, each named with the make target that
# builds its source: GDS with the partitions merged, the abstracts and timing models of both levels, the final netlists
# and extractions, the constraints of each mode, the lane table at the top's pins and each level's spares
HANDOFF = build/handoff
HANDOFF_VIEWS = pnrc_top.gds:exclude-layout pnrc_top.lef:exclude-handoff-views \
  $(foreach corner,$(TOP_VIEW_CORNERS),pnrc_top_$(corner).lib:exclude-handoff-views) \
  pnrc_chan.lef:chan-views $(foreach corner,$(VIEW_CORNERS),pnrc_chan_$(corner).lib:chan-views) \
  pnrc_top.v:exclude-final pnrc_chan.v:chan-final pnrc_top.spef:exclude-layout pnrc_chan.spef:chan-final \
  $(foreach mode,$(TOP_SDC_MODES),pnrc_top_$(mode).sdc:exclude-handoff-views) pnrc_top_lanes.tsv:exclude-layout \
  pnrc_top_spares.tsv:exclude-lists pnrc_chan_spares.tsv:spare-lists
# the 1.25 GHz grade's and the compact derivative's views beside them, each named with its build.
# derived_views NAME PREFIX: the files of build/pnrc_*_NAME, each with the target that builds it
derived_views = pnrc_top_$(1).gds:$(2)-layout pnrc_top_$(1).lef:$(2)-handoff-views \
  $(foreach corner,$(TOP_VIEW_CORNERS),pnrc_top_$(1)_$(corner).lib:$(2)-handoff-views) \
  pnrc_chan_$(1).lef:$(2)-handoff-views $(foreach corner,$(VIEW_CORNERS),pnrc_chan_$(1)_$(corner).lib:$(2)-handoff-views) \
  pnrc_top_$(1).v:$(2)-layout pnrc_chan_$(1).v:$(2)-layout pnrc_top_$(1).spef:$(2)-layout pnrc_chan_$(1).spef:$(2)-layout \
  $(foreach mode,$(TOP_SDC_MODES),pnrc_top_$(1)_$(mode).sdc:$(2)-handoff-views) pnrc_top_$(1)_lanes.tsv:$(2)-handoff-views \
  pnrc_top_$(1)_spares.tsv:$(2)-checks pnrc_chan_$(1)_spares.tsv:$(2)-checks
HANDOFF_VIEWS += $(call derived_views,1250,grade) $(call derived_views,compact,compact)
HANDOFF_FILES = $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF)/$(firstword $(subst :, ,$(view))))

.PHONY: handoff
handoff: $(HANDOFF)/MANIFEST.tsv

$(HANDOFF)/pnrc_top.gds: $(EXCL)/final.gds
$(HANDOFF)/pnrc_top.lef: $(EXCL)/views/pnrc_top.lef
$(foreach corner,$(TOP_VIEW_CORNERS),$(HANDOFF)/pnrc_top_$(corner).lib): $(HANDOFF)/%: $(EXCL)/views/%
$(HANDOFF)/pnrc_chan.lef: $(VIEWS)/pnrc_chan.lef
$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/pnrc_chan_$(corner).lib): $(HANDOFF)/%: $(VIEWS)/%
$(HANDOFF)/pnrc_top.v: $(EXCL)/final.v
$(HANDOFF)/pnrc_chan.v: $(CHAN)/final.v
$(HANDOFF)/pnrc_top.spef: $(EXCL)/final.spef
$(HANDOFF)/pnrc_chan.spef: $(CHAN)/final.spef
$(foreach mode,$(TOP_SDC_MODES),$(HANDOFF)/pnrc_top_$(mode).sdc): $(HANDOFF)/%.sdc: $(EXCL)/sdc/%.sdc $(EXCL)/sdc/%.pass
$(HANDOFF)/pnrc_top_lanes.tsv: $(EXCL)/lane_table.tsv
$(HANDOFF)/pnrc_top_spares.tsv: $(EXCL)/spares.tsv
$(HANDOFF)/pnrc_chan_spares.tsv: $(CHAN)/spares.tsv

# derived_build NAME TARGET: the hand-off copies of a derived build's files, and the make of that
# build that writes them
define derived_build
$(1)_TOP = build/pnrc_top_$(1)
$(1)_CHAN = build/pnrc_chan_$(1)
$$(HANDOFF)/pnrc_top_$(1).gds: $$($(1)_TOP)/final.gds
$$(HANDOFF)/pnrc_top_$(1).lef: $$($(1)_TOP)/views/pnrc_top.lef
$$(foreach corner,$$(TOP_VIEW_CORNERS),$$(HANDOFF)/pnrc_top_$(1)_$$(corner).lib): $$(HANDOFF)/pnrc_top_$(1)_%.lib: $$($(1)_TOP)/views/pnrc_top_%.lib
$$(HANDOFF)/pnrc_chan_$(1).lef: $$($(1)_CHAN)/views/pnrc_chan.lef
$$(foreach corner,$$(VIEW_CORNERS),$$(HANDOFF)/pnrc_chan_$(1)_$$(corner).lib): $$(HANDOFF)/pnrc_chan_$(1)_%.lib: $$($(1)_CHAN)/views/pnrc_chan_%.lib
$$(HANDOFF)/pnrc_top_$(1).v: $$($(1)_TOP)/final.v
$$(HANDOFF)/pnrc_chan_$(1).v: $$($(1)_CHAN)/final.v
$$(HANDOFF)/pnrc_top_$(1).spef: $$($(1)_TOP)/final.spef
$$(HANDOFF)/pnrc_chan_$(1).spef: $$($(1)_CHAN)/final.spef
$$(foreach mode,$$(TOP_SDC_MODES),$$(HANDOFF)/pnrc_top_$(1)_$$(mode).sdc): $$(HANDOFF)/pnrc_top_$(1)_%.sdc: $$($(1)_TOP)/sdc/pnrc_top_%.sdc \
  $$($(1)_TOP)/sdc/pnrc_top_%.pass
$$(HANDOFF)/pnrc_top_$(1)_lanes.tsv: $$($(1)_TOP)/lane_table.tsv
$$(HANDOFF)/pnrc_top_$(1)_spares.tsv: $$($(1)_TOP)/spares.tsv
$$(HANDOFF)/pnrc_chan_$(1)_spares.tsv: $$($(1)_CHAN)/spares.tsv

$(1)_VIEWS = $$($(1)_TOP)/final.gds $$($(1)_TOP)/final.v $$($(1)_TOP)/final.spef $$($(1)_CHAN)/final.v $$($(1)_CHAN)/final.spef \
  $$($(1)_TOP)/views/pnrc_top.lef $$(foreach corner,$$(TOP_VIEW_CORNERS),$$($(1)_TOP)/views/pnrc_top_$$(corner).lib) \
  $$($(1)_CHAN)/views/pnrc_chan.lef $$(foreach corner,$$(VIEW_CORNERS),$$($(1)_CHAN)/views/pnrc_chan_$$(corner).lib) \
  $$(foreach mode,$$(TOP_SDC_MODES),$$($(1)_TOP)/sdc/pnrc_top_$$(mode).sdc $$($(1)_TOP)/sdc/pnrc_top_$$(mode).pass) \
  $$($(1)_TOP)/lane_table.tsv $$($(1)_TOP)/spares.tsv $$($(1)_CHAN)/spares.tsv

ifeq ($$(BUILD_SUFFIX),)
$$($(1)_VIEWS): $(2) ;
endif

.PHONY: $(2)
$(2):
	$$(MAKE) GRADE=$(1) $$($(1)_VIEWS)
endef

$(eval $(call derived_build,1250,grade-views))
$(eval $(call derived_build,compact,compact-views))

# the exclusion top's views, built by the make on its folder
EXCL_VIEWS = $(EXCL)/final.gds $(EXCL)/final.spef $(EXCL)/views/pnrc_top.lef \
  $(foreach corner,$(TOP_VIEW_CORNERS),$(EXCL)/views/pnrc_top_$(corner).lib) \
  $(foreach mode,$(TOP_SDC_MODES),$(EXCL)/sdc/pnrc_top_$(mode).sdc $(EXCL)/sdc/pnrc_top_$(mode).pass) $(EXCL)/lane_table.tsv

ifeq ($(TOP_STAGES),yes)
$(EXCL_VIEWS): exclude-handoff-views ;
endif

$(HANDOFF_FILES):
	@mkdir -p $(@D)
	cp $< $@

# files of an earlier set that this one no longer holds are removed, so that the folder holds
# exactly what the manifest names
HANDOFF_STALE = $(filter-out $(HANDOFF_FILES) $(HANDOFF)/MANIFEST.tsv,$(wildcard $(HANDOFF)/*))

$(HANDOFF)/MANIFEST.tsv: $(HANDOFF_FILES) flow/handoff_manifest.tcl FORCE
	$(if $(HANDOFF_STALE),rm -f $(HANDOFF_STALE))
	tclsh flow/handoff_manifest.tcl $@ $(HANDOFF_VIEWS)

# release 1.2: the herald mask, as an ECO on the release 1.1 top
# The RTL, model and testbench changes stand as patches in eco/, applied to a copy of rtl/, model/
# and tb/ in build/, so that rtl/ and model/ keep building the release 1.1 layouts.
# Every level's copy takes the patches common to all levels last.
ECO_PATCHES = eco/rtl.patch $(wildcard eco/model.patch) $(wildcard eco/tb.patch)
COMMON_PATCHES := $(call grade_value,common_patches)
MASK_PATCHES = $(ECO_PATCHES) $(COMMON_PATCHES)
BASE_SOURCES = $(sort $(wildcard rtl/*.sv rtl/*/*.sv model/*.sv tb/*))

.PHONY: mask-source
mask-source: $(MASK_SRC)/applied

$(MASK_SRC)/applied.hash: $(MASK_PATCHES) $(BASE_SOURCES) FORCE
	$(hash)

$(MASK_SRC)/applied: $(MASK_SRC)/applied.hash
	rm -rf $(MASK_SRC)/rtl $(MASK_SRC)/model $(MASK_SRC)/tb
	cp -r rtl model tb $(MASK_SRC)/
	for patch in $(MASK_PATCHES); do patch --no-backup-if-mismatch -s -p1 -d $(MASK_SRC) < $$patch || exit 1; done
	cp $< $@

# a speed grade with patches: its own copy of rtl/, model/ and tb/ with the patches that its
# settings name, in order
ifneq ($(strip $(GRADE_PATCHES)),)
.PHONY: grade-source
grade-source: $(GRADE_SRC)/applied

$(GRADE_SRC)/applied.hash: $(GRADE_PATCHES) $(BASE_SOURCES) $(GRADE_SETTINGS) FORCE
	$(hash)

$(GRADE_SRC)/applied: $(GRADE_SRC)/applied.hash
	rm -rf $(GRADE_SRC)/rtl $(GRADE_SRC)/model $(GRADE_SRC)/tb
	cp -r rtl model tb $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch --no-backup-if-mismatch -s -p1 -d $(GRADE_SRC) < $$patch || exit 1; done
	cp $< $@

$(GRADE_SRC)/%: $(GRADE_SRC)/applied ;
endif

# release 1.5: the lane-fault exclusion, applied after the herald mask's patches to a copy of its own
EXCL_PATCHES = $(ECO_PATCHES) eco/exclude_rtl.patch $(wildcard eco/exclude_model.patch) $(wildcard eco/exclude_tb.patch) \
  $(COMMON_PATCHES)

.PHONY: exclude-source
exclude-source: $(EXCL_SRC)/applied

$(EXCL_SRC)/applied.hash: $(EXCL_PATCHES) $(BASE_SOURCES) FORCE
	$(hash)

$(EXCL_SRC)/applied: $(EXCL_SRC)/applied.hash
	rm -rf $(EXCL_SRC)/rtl $(EXCL_SRC)/model $(EXCL_SRC)/tb
	cp -r rtl model tb $(EXCL_SRC)/
	for patch in $(EXCL_PATCHES); do patch --no-backup-if-mismatch -s -p1 -d $(EXCL_SRC) < $$patch || exit 1; done
	cp $< $@

# release 1.4: spare cells in both levels' base layers
# Each level's list of spares is written from its final layout and must equal the committed list,
# which the scan and constraints checks read.
.PHONY: spare-images spare-signoff spare-own start-layouts spare-lists spare-wiring spare-spread
CHAN_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CHECK_LEFS)
SPARE_TOP_LEFS = $(CHAN_LEFS) $(LAYOUT_VIEWS)/pnrc_chan.lef \
  $(foreach macro,fakeram7_128x64 fakeram_256x128 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef)

spare-own: start-layouts spare-lists spare-wiring spare-spread

# the spare stages' starts: release 1.9's repaired partition, with the lane stop mend, and release
# 1.3's final top layouts from its clean run at e1e4bfa
START_DEFS = 50a701e6098468bd59e323c9d26a5f9eb69dfc26b0e5acf36d96112486f2dc9c:$(CHAN)/base.def:release-1.9 \
  3394ec374ff0e73018506abb0a80fea8bd815c604738d97914a699e8a8c2cd74:$(BASE_TOP)/final.def:release-1.3 \
  90e45293334ca598d5e7df46b40028aaca015f11ed224e630955239ebf938479:$(MASK)/final.def:release-1.3

start-layouts: $(CHAN)/base.def $(BASE_TOP)/final.def $(MASK)/final.def
	@status=0; for entry in $(START_DEFS); do \
	  sum=$${entry%%:*}; rest=$${entry#*:}; file=$${rest%%:*}; start=$${rest#*:}; got=$$(sha256sum $$file | cut -d' ' -f1); \
	  if [ "$$got" = "$$sum" ]; then echo "start: $$file equals the $$start start, SHA-256 $$got"; \
	  else echo "start: FAIL $$file has SHA-256 $$got, the $$start start has $$sum"; status=1; fi; \
	done; exit $$status

$(CHAN)/spares.tsv: $(CHAN)/final.def flow/spare_list.py
	python3 flow/spare_list.py $< $(CHAN_LEFS) $@

$(SPARE)/spares.tsv: $(SPARE)/final.def flow/spare_list.py
	python3 flow/spare_list.py $< $(SPARE_TOP_LEFS) $@

spare-lists: $(CHAN)/spares.tsv $(SPARE)/spares.tsv
	cmp $(CHAN)/spares.tsv $(CHAN_SPARES) || (echo "spares: the partition's spares differ from $(CHAN_SPARES)"; exit 1)
	cmp $(SPARE)/spares.tsv flow/pnrc_top/spares.tsv || (echo "spares: the top's spares differ from flow/pnrc_top/spares.tsv"; exit 1)

# every start net's wiring against the start DEF
spare-wiring: $(CHAN)/base.def $(CHAN)/final.def $(MASK)/final.def $(SPARE)/final.def
	python3 checks/net_wiring.py $(CHAN)/base.def $(CHAN)/final.def --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
	python3 checks/net_wiring.py $(MASK)/final.def $(SPARE)/final.def --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# the clusters' contents, share and places on both levels
spare-spread: $(CHAN)/final.def $(SPARE)/final.def
	python3 checks/spare_spread.py --level chan $(CHAN)/final.def $(CHAN_LEFS)
	python3 checks/spare_spread.py --level top $(SPARE)/final.def $(SPARE_TOP_LEFS)

# pictures of each level with its clusters marked
spare-images: runs/pnrc_chan_spares.png runs/pnrc_top_spare.png

runs/pnrc_chan_spares.png: $(CHAN)/final.gds $(CHAN)/spares.tsv flow/spare_picture.py
	klayout -zz -rd gds=$< -rd spares=$(CHAN)/spares.tsv -rd out=$@ -rd width=620 -rd height=880 \
	  -r flow/spare_picture.py > $(CHAN)/spare_picture.log 2>&1 || (tail -20 $(CHAN)/spare_picture.log; exit 1)
	grep "^picture:" $(CHAN)/spare_picture.log

runs/pnrc_top_spare.png: spare-layout $(SPARE)/spares.tsv flow/spare_picture.py
	klayout -zz -rd gds=$(SPARE)/final.gds -rd spares=$(SPARE)/spares.tsv -rd out=$@ -rd width=1600 -rd height=420 \
	  -r flow/spare_picture.py > $(SPARE)/picture.log 2>&1 || (tail -20 $(SPARE)/picture.log; exit 1)
	grep "^picture:" $(SPARE)/picture.log

# full sign-off of the spare top
spare-signoff: $(SPARE)/final.def spare-layout
	$(SIGNOFF) run signoff/pnrc_top_spare.toml --out build/signoff-spare-full $(SIGNOFF_FLAGS)

# release 1.5: the exclusion top, its own checks and its picture
include checks/exclude.mk

.PHONY: exclude-signoff exclude-image
exclude-signoff: $(EXCL)/final.def exclude-layout
	$(SIGNOFF) run signoff/pnrc_top_exclude.toml --out build/signoff-exclude-full $(SIGNOFF_FLAGS)

exclude-image: runs/pnrc_top_exclude.png

runs/pnrc_top_exclude.png: exclude-layout $(EXCL)/eco_cells.tsv flow/pnrc_top/exclude_picture.py
	klayout -zz -rd gds=$(EXCL)/final.gds -rd layout_def=$(EXCL)/final.def -rd cells=$(EXCL)/eco_cells.tsv -rd nets=$(EXCL_NETS) \
	  -rd out=$@ -r flow/pnrc_top/exclude_picture.py > $(EXCL)/picture.log 2>&1 || (tail -20 $(EXCL)/picture.log; exit 1)
	grep "^picture:" $(EXCL)/picture.log

# release 1.6: the 1.25 GHz grade, built by the same rules and scripts in a make of its own that
# reads the grade's settings
GRADE_MAKE = $(MAKE) GRADE=1250
.PHONY: grade-layout grade-signoff grade-checks grade-own grade-spares grade-handoff-views

# both grade levels to GDS with their own checks, pictures and views
grade-layout:
	$(GRADE_MAKE) chan chan-final-image
	$(GRADE_MAKE) top-layout

grade-signoff: grade-chan-signoff
	$(MAKE) grade-top-signoff

.PHONY: grade-chan-signoff grade-top-signoff
grade-chan-signoff:
	$(GRADE_MAKE) chan-signoff

grade-top-signoff:
	$(GRADE_MAKE) top-signoff

# scan shift, four-state reset, the models' correlation, constraints read back in both modes and the
# spares of both grade levels
grade-checks:
	$(GRADE_MAKE) -k checks chan-correlation top-correlation top-handoff-sdc grade-spares chan-interface

grade-handoff-views:
	$(GRADE_MAKE) chan-views top-handoff-views top-handoff-sdc top-lanes

# release 1.7: the compact derivative, built by the same rules in a make that reads its settings
COMPACT_MAKE = $(MAKE) GRADE=compact
.PHONY: compact-layout compact-signoff compact-checks compact-handoff-views

compact-layout:
	$(COMPACT_MAKE) chan chan-final-image
	$(COMPACT_MAKE) top-layout

compact-signoff: compact-chan-signoff
	$(MAKE) compact-top-signoff

.PHONY: compact-chan-signoff compact-top-signoff
compact-chan-signoff:
	$(COMPACT_MAKE) chan-signoff

compact-top-signoff:
	$(COMPACT_MAKE) top-signoff

compact-checks:
	$(COMPACT_MAKE) -k checks chan-correlation top-correlation top-handoff-sdc grade-spares top-lane-rows chan-interface

compact-handoff-views:
	$(COMPACT_MAKE) chan-views top-handoff-views top-handoff-sdc top-lanes

ifneq ($(BUILD_SUFFIX),)
GRADE_TOP_LEFS = $(CHAN_LEFS) $(LAYOUT_VIEWS)/pnrc_chan.lef \
  $(foreach macro,fakeram7_128x64 fakeram_256x128 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef)

$(TOP)/spares.tsv: $(TOP)/final.def flow/spare_list.py
	python3 flow/spare_list.py $< $(GRADE_TOP_LEFS) $@

# each level's spares against its committed list, every start net's wiring against the repaired
# layout, and the clusters' contents, share and places
# Spares placed with the design have no start layout, so their wiring is not compared.
SPARE_STARTS = $(if $(filter base,$(CHAN_REPAIRED)),$(CHAN)/base.def) $(if $(filter base,$(TOP_REPAIRED)),$(TOP)/base.def)

grade-spares: $(CHAN)/spares.tsv $(TOP)/spares.tsv $(SPARE_STARTS)
	cmp $(CHAN)/spares.tsv $(CHAN_SPARES) || (echo "spares: the partition's spares differ from $(CHAN_SPARES)"; exit 1)
	cmp $(TOP)/spares.tsv $(TOP_SPARES) || (echo "spares: the top's spares differ from $(TOP_SPARES)"; exit 1)
ifeq ($(strip $(SPARE_STARTS)),)
	@echo "spares: placed with the design and routed with it, so no start layout to compare their wiring against"
else
	python3 checks/net_wiring.py $(CHAN)/base.def $(CHAN)/final.def --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
	python3 checks/net_wiring.py $(TOP)/base.def $(TOP)/final.def --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
endif
	python3 checks/spare_spread.py --level chan $(CHAN)/final.def $(CHAN_LEFS)
	python3 checks/spare_spread.py --level top $(TOP)/final.def $(GRADE_TOP_LEFS)
endif

