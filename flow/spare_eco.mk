# SPARE CELLS
# Spare-cell islands go into each routed level as a scripted stage in a build folder of its own.
# No start cell moves. The level's own final stage then writes its database, netlist and
# parasitics, and the GDS, views and fill are made again from them. The top is built on the spare
# partition's views.

# PARTITION
srb_part_spare_OUT = $(BUILD)/srb_part_spare
SPARE_PART_ENV = FLOW_BLOCK=srb_part FLOW_OUT=$(srb_part_spare_OUT) FLOW_SDC=$(srb_part_SDC) \
    FLOW_MACROS="$(srb_part_MACROS)"
SPARE_PART_SETTINGS = $(KIT_SETTINGS) $(SPARE_PART_ENV)
SPARE_PART_OPENROAD = $(SPARE_PART_ENV) scripts/run_stage.sh $(srb_part_spare_OUT) \
    $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)
SPARE_PART_START = $(srb_part_OUT)/6_final.odb
SPARE_PART_START_SPEFS = $(srb_part_OUT)/6_final_slow.spef $(srb_part_OUT)/6_final_fast.spef
SPARE_STAGE = flow/eco/spare_eco.tcl flow/eco/spare_plan.py flow/eco/spare_reroute.tcl flow/eco/split_nets.py \
    flow/lib/routing.tcl flow/lib/parasitics.tcl

# $(call spare_split_nets,OUT,OPENROAD): a net whose extraction falls into pieces is routed again,
# up to three times, and the stage fails if one is left.
define spare_split_nets
	for round in 1 2 3 4; do \
	    split=$$(python3 flow/eco/split_nets.py $(1)/5_6_spare_typ.spef) || exit 1; \
	    test -z "$$split" && break; \
	    test $$round -lt 4 || { echo "spare: nets still split after three rounds: $$split"; exit 1; }; \
	    echo "spare: extraction split $$split, routed again"; \
	    FLOW_REROUTE_NETS="$$split" $(2) flow/eco/spare_reroute.tcl || exit 1; \
	done
endef

# Each stage's stamp hashes its scripts and the content of the start that it reads.
$(srb_part_spare_OUT)/%.stamp: FORCE | $(SPARE_PART_START)
	@scripts/stamp.sh $@ '$(SPARE_PART_SETTINGS)' $(SPARE_PART_STAMP_$*)

SPARE_PART_STAMP_spare = flow/srb_part/spare.tcl $(SPARE_STAGE) $(srb_part_COMMON) $(SPARE_PART_START) \
    $(SPARE_PART_START_SPEFS)
SPARE_PART_STAMP_final = flow/srb_part/final.tcl flow/srb_part/clock_arrivals.tcl flow/lib/parasitics.tcl \
    $(srb_part_COMMON) $(srb_part_OUT)/scan_chains.txt
SPARE_PART_STAMP_gds = scripts/stream_gds.py $(KIT_MAP) $(srb_part_LEFS) $(srb_part_KIT_GDS)
SPARE_PART_STAMP_views = flow/srb_part/views.tcl flow/lib/parasitics.tcl $(srb_part_COMMON)

$(srb_part_spare_OUT)/5_6_spare.odb: $(srb_part_spare_OUT)/spare.stamp $(SPARE_PART_START)
	FLOW_SPARE_START=$(SPARE_PART_START) $(SPARE_PART_OPENROAD) flow/srb_part/spare.tcl
	$(call spare_split_nets,$(srb_part_spare_OUT),$(SPARE_PART_OPENROAD))

# The final stage is the partition's own, and reads the stage before it under that stage's name.
$(srb_part_spare_OUT)/6_final.odb: $(srb_part_spare_OUT)/final.stamp $(srb_part_spare_OUT)/5_6_spare.odb
	ln -sf 5_6_spare.odb $(srb_part_spare_OUT)/5_4_slew_eco.odb
	cp $(srb_part_OUT)/scan_chains.txt $(srb_part_spare_OUT)/scan_chains.txt
	$(SPARE_PART_OPENROAD) flow/srb_part/final.tcl
	split=$$(python3 flow/eco/split_nets.py $(srb_part_spare_OUT)/6_final_typ.spef) && test -z "$$split" \
	    || { echo "spare: extraction of the final partition splits $$split"; exit 1; }
	python3 flow/eco/wire_changes.py $(srb_part_OUT)/6_final.def $(srb_part_spare_OUT)/6_final.def \
	    --report $(srb_part_spare_OUT)/reports/spare_wires.txt

$(srb_part_spare_OUT)/6_final.def $(srb_part_spare_OUT)/6_final.v: $(srb_part_spare_OUT)/6_final.odb

$(srb_part_spare_OUT)/6_final.gds: $(srb_part_spare_OUT)/gds.stamp $(srb_part_spare_OUT)/6_final.odb
	scripts/run_stage.sh $(srb_part_spare_OUT) $(KLAYOUT) -zz -rd def_file=$(srb_part_spare_OUT)/6_final.def -rd gds_file=$@ \
	    -rd lef_files="$(abspath $(srb_part_LEFS))" -rd gds_files="$(srb_part_KIT_GDS)" -rd map_file=$(KIT_MAP) \
	    -r scripts/stream_gds.py

srb_part_spare_VIEW_LEF = $(srb_part_spare_OUT)/srb_part.lef
srb_part_spare_VIEW_LIBS = $(foreach corner,$(srb_part_VIEW_CORNERS),$(srb_part_spare_OUT)/srb_part_$(corner).lib)

$(srb_part_spare_VIEW_LEF): $(srb_part_spare_OUT)/views.stamp $(srb_part_spare_OUT)/6_final.odb
	rm -f $(srb_part_spare_VIEW_LEF) $(srb_part_spare_VIEW_LIBS)
	for corner in $(srb_part_VIEW_CORNERS); do \
	    FLOW_CORNER=$$corner $(SPARE_PART_OPENROAD) flow/srb_part/views.tcl || exit 1; \
	done

$(srb_part_spare_VIEW_LIBS): $(srb_part_spare_VIEW_LEF)

.PHONY: spare-part spare-part-views
spare-part: $(srb_part_spare_OUT)/6_final.gds
spare-part-views: $(srb_part_spare_VIEW_LEF)

# TOP
# The top's spares are timed against the spare partition's views.
srb_top_spare_OUT = $(BUILD)/srb_top_spare
SPARE_TOP_ENV = FLOW_BLOCK=srb_top FLOW_OUT=$(srb_top_spare_OUT) FLOW_SDC=$(srb_top_SDC) FLOW_MACROS="" \
    FLOW_PART_VIEWS=$(srb_part_spare_OUT)
SPARE_TOP_SETTINGS = $(KIT_SETTINGS) $(SPARE_TOP_ENV)
SPARE_TOP_OPENROAD = $(SPARE_TOP_ENV) scripts/run_stage.sh $(srb_top_spare_OUT) \
    $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)
SPARE_TOP_START = $(srb_top_OUT)/6_final.odb
SPARE_TOP_START_SPEFS = $(srb_top_OUT)/6_final_slow.spef $(srb_top_OUT)/6_final_fast.spef
SPARE_TOP_LEFS = $(filter-out $(srb_top_PART_LEF),$(srb_top_LEFS)) $(srb_part_spare_VIEW_LEF)
SPARE_TOP_GDS_FILES = $(filter-out $(SRB_PART_GDS),$(srb_top_KIT_GDS)) $(srb_part_spare_OUT)/6_final.gds

$(srb_top_spare_OUT)/%.stamp: FORCE | $(SPARE_TOP_START)
	@scripts/stamp.sh $@ '$(SPARE_TOP_SETTINGS)' $(SPARE_TOP_STAMP_$*)

SPARE_TOP_STAMP_spare = flow/srb_top/spare.tcl $(SPARE_STAGE) $(srb_top_COMMON) $(SPARE_TOP_START) \
    $(SPARE_TOP_START_SPEFS) $(srb_part_spare_VIEW_LIBS)
SPARE_TOP_STAMP_final = flow/srb_top/final.tcl flow/srb_top/clock_arrivals.tcl flow/lib/parasitics.tcl \
    $(srb_top_COMMON) $(srb_top_OUT)/scan_chains.txt $(srb_part_spare_VIEW_LIBS)
SPARE_TOP_STAMP_gds = scripts/stream_gds.py $(KIT_MAP) $(SPARE_TOP_LEFS)

$(srb_top_spare_OUT)/5_6_spare.odb: $(srb_top_spare_OUT)/spare.stamp $(SPARE_TOP_START) $(srb_part_spare_VIEW_LEF)
	FLOW_SPARE_START=$(SPARE_TOP_START) $(SPARE_TOP_OPENROAD) flow/srb_top/spare.tcl
	$(call spare_split_nets,$(srb_top_spare_OUT),$(SPARE_TOP_OPENROAD))

$(srb_top_spare_OUT)/6_final.odb: $(srb_top_spare_OUT)/final.stamp $(srb_top_spare_OUT)/5_6_spare.odb
	ln -sf 5_6_spare.odb $(srb_top_spare_OUT)/5_3_repair.odb
	cp $(srb_top_OUT)/scan_chains.txt $(srb_top_spare_OUT)/scan_chains.txt
	$(SPARE_TOP_OPENROAD) flow/srb_top/final.tcl
	split=$$(python3 flow/eco/split_nets.py $(srb_top_spare_OUT)/6_final_typ.spef) && test -z "$$split" \
	    || { echo "spare: extraction of the final top splits $$split"; exit 1; }
	python3 flow/eco/wire_changes.py $(srb_top_OUT)/6_final.def $(srb_top_spare_OUT)/6_final.def \
	    --report $(srb_top_spare_OUT)/reports/spare_wires.txt

$(srb_top_spare_OUT)/6_final.def $(srb_top_spare_OUT)/6_final.v: $(srb_top_spare_OUT)/6_final.odb

$(srb_top_spare_OUT)/6_final.gds: $(srb_top_spare_OUT)/gds.stamp $(srb_top_spare_OUT)/6_final.odb \
    $(srb_part_spare_OUT)/6_final.gds $(srb_part_spare_VIEW_LEF)
	scripts/run_stage.sh $(srb_top_spare_OUT) $(KLAYOUT) -zz -rd def_file=$(srb_top_spare_OUT)/6_final.def -rd gds_file=$@ \
	    -rd lef_files="$(abspath $(SPARE_TOP_LEFS))" -rd gds_files="$(SPARE_TOP_GDS_FILES)" -rd map_file=$(KIT_MAP) \
	    -r scripts/stream_gds.py

.PHONY: spare-top
spare-top: $(srb_top_spare_OUT)/6_final.gds

# PARTITION ABSTRACT
# The top's database holds the routed partition's abstract. The spare partition keeps its outline,
# pins and obstructions, so its LEF must match that one.
.PHONY: check-spare-lef
check-spare-lef: $(srb_part_spare_VIEW_LEF) $(srb_part_VIEW_LEF)
	@cmp -s $(srb_part_VIEW_LEF) $(srb_part_spare_VIEW_LEF) \
	    || { diff $(srb_part_VIEW_LEF) $(srb_part_spare_VIEW_LEF) | head -n 20; \
	         echo "spare LEF: $(srb_part_spare_VIEW_LEF) differs from $(srb_part_VIEW_LEF)"; exit 1; }
	@echo "spare LEF: $(srb_part_spare_VIEW_LEF) equals $(srb_part_VIEW_LEF)"
