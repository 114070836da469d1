SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk
include tools/top.mk

SIGNOFF = signoff
CI_OUT = build/ci

PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
OPENROAD = openroad -no_init -no_splash -exit

.PHONY: chan-image top-image top-early top all test function function-top function-chan early early-chan early-top lock

all: chan-placed chan-check top

# what CI runs at every landing
test: lock function chan-placed chan-check chan-equiv early

lock:
	$(SIGNOFF) validate signoff/pnrc_top.limits.toml
	$(SIGNOFF) validate signoff/pnrc_chan.limits.toml

# testbench and mutants on the RTL
function: function-top function-chan

function-top:
	$(SIGNOFF) run signoff/pnrc_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/pnrc_top-function

function-chan:
	$(SIGNOFF) run signoff/pnrc_chan.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/pnrc_chan-function

# constraints and taps before routing
early: early-chan early-top

early-chan: $(CHAN)/placed.def
	$(SIGNOFF) run signoff/pnrc_chan.toml --early $(CHAN)/placed.def --out $(CI_OUT)/pnrc_chan-early

early-top: $(TOP)/synth.v top-views
	$(SIGNOFF) run signoff/pnrc_top.toml --early $(TOP)/synth.v --out $(CI_OUT)/pnrc_top-early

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
chan: chan-final chan-gds chan-views chan-lanes chan-check-final

# picture of the routed partition
chan-final-image: runs/pnrc_chan_final.png

runs/pnrc_chan_final.png: $(CHAN)/final.def flow/picture.tcl
	DESIGN=pnrc_chan STAGE=final IMAGE=$@ $(PICTURE) flow/picture.tcl > $(CHAN)/picture_final.log 2>&1 \
	  || (tail -20 $(CHAN)/picture_final.log; exit 1)

# GDS of the final partition, the kit's cells merged in
chan-gds: $(CHAN)/final.gds

$(CHAN)/final.gds: $(CHAN)/final.def flow/gds_merge.py
	klayout -zz -rd design=pnrc_chan -rd def_file=$< -rd out_file=$@ -rd platform=$(PLATFORM_DIR) \
	  -r flow/gds_merge.py > $(CHAN)/gds.log 2>&1 || (tail -20 $(CHAN)/gds.log; exit 1)
	grep "^gds:" $(CHAN)/gds.log

# per-lane table of fclk insertion, bit spread and capture slack at the slow and fast corners
chan-lanes: $(CHAN)/lane_table.tsv

$(CHAN)/lane_table.tsv: $(CHAN)/final.def flow/libraries.tcl flow/queries.tcl flow/pnrc_chan/lane_table.tcl \
  constraints/pnrc_chan.sdc
	$(OPENROAD) flow/pnrc_chan/lane_table.tcl > $(CHAN)/lane_table.log 2>&1 || (grep "^lane:" $(CHAN)/lane_table.log; tail -5 $(CHAN)/lane_table.log; rm -f $@; exit 1)
	grep "^lane:" $(CHAN)/lane_table.log

# full sign-off of the partition
chan-signoff: $(CHAN)/final.def $(CHAN)/final.gds
	$(SIGNOFF) run signoff/pnrc_chan.toml --out build/signoff-chan-full
