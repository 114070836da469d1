# standard-cell area by class of one placed or routed layout, included by the Makefile
# make area-table LEVEL=chan LAYOUT=build/pnrc_chan/final.def OUT=build/area/chan.tsv
# make area-table LEVEL=top LAYOUT=build/pnrc_top_exclude/final.def OUT=build/area/top.tsv

.PHONY: area-table

# The layout is not a prerequisite, so that asking for a table never rebuilds a layout.
area-table: flow/area_classes.tcl flow/libraries.tcl
	@if [ -z "$(LEVEL)" ] || [ -z "$(LAYOUT)" ] || [ -z "$(OUT)" ]; then \
	  echo "area: FAIL give LEVEL (chan or top), LAYOUT (a DEF) and OUT (a TSV)"; exit 1; fi
	@mkdir -p $(dir $(OUT))
	@LEVEL=$(LEVEL) LAYOUT=$(LAYOUT) OUT=$(OUT) CLASS_LIST=$(basename $(OUT))_instances.tsv \
	  $(PNR) -exit flow/area_classes.tcl > $(basename $(OUT)).log 2>&1; status=$$?; \
	  grep "^area:\|^units:" $(basename $(OUT)).log || tail -20 $(basename $(OUT)).log; \
	  [ $$status -eq 0 ] && grep -q "^area: pass" $(basename $(OUT)).log
