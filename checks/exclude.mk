# release 1.5: the exclusion top's own checks against the spare top, included by the top Makefile
# make exclude-own

EXCL ?= build/pnrc_top_exclude
SPARE ?= build/pnrc_top_spare
EXCL_SPARES ?= flow/pnrc_top/exclude_spares.tsv
EXCL_NETS ?= flow/pnrc_top/exclude_nets.tsv

.PHONY: exclude-own exclude-lists exclude-nets exclude-wiring exclude-gds

exclude-own: exclude-lists exclude-nets exclude-wiring exclude-gds

# the level's own spare list, with the used spares marked, against the committed list
$(EXCL)/spares.tsv: $(EXCL)/final.def flow/spare_list.py
	python3 flow/spare_list.py --used $< $(SPARE_TOP_LEFS) $@

exclude-lists: $(EXCL)/spares.tsv
	cmp $(EXCL)/spares.tsv $(EXCL_SPARES) || (echo "spares: the exclusion top's spares differ from $(EXCL_SPARES)"; exit 1)

# every net whose pins differ between the netlists, and no cell changed, against the ECO's list
exclude-nets: $(SPARE)/final.v $(EXCL)/final.v $(EXCL_NETS) checks/eco_nets.py
	python3 checks/eco_nets.py $(SPARE)/final.v $(EXCL)/final.v $(EXCL_NETS)

# every start net off the ECO's list keeps its wiring
exclude-wiring: $(SPARE)/final.def $(EXCL)/final.def $(EXCL_NETS) checks/net_wiring.py
	python3 checks/net_wiring.py $(SPARE)/final.def $(EXCL)/final.def --eco $(EXCL_NETS) \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# The merged GDS against the spare top's, layer by layer. The base layers must be equal, and the
# metal and via layers that differ are the masks of the revision. Both GDS come from make exclude-layout
# and make spare-layout.
exclude-gds: $(SPARE)/final.gds $(EXCL)/final.gds checks/gds_layers.py
	python3 checks/gds_layers.py $(SPARE)/final.gds $(EXCL)/final.gds --platform $(PLATFORM_DIR) --threads 4
