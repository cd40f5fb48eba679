srb_top_RTL_FILES ?= $(BUILD)/srb_top/srb_part_blackbox.v rtl/srb_top.v
srb_top_RTL_DIRS ?= rtl
srb_top_SDC ?= constraints/srb_top_func.sdc
srb_top_CLOCK_PERIOD = 9.708
# ABC sees the partitions' outputs and the input ports as arriving at the clock edge, and then
# rippled the readout sum's 33-bit adders through the whole period. Those inputs arrive up to
# 40% into the cycle (the partition's output budget and the event link), and the drain words
# cross up to 1.5 mm of spine, so the top's logic is mapped for half the period.
srb_top_ABC_PERIOD = 4.854
srb_top_MACROS =
srb_top_PICTURE_SCRIPT = flow/srb_top/picture.py

$(eval $(call block_flow,srb_top,top))

# PARTITION BLACK BOX
# The top is synthesized against the partition's ports alone, read from its RTL. Source line
# attributes are dropped, so that only a change of ports reruns the top's synthesis.
srb_top_BLACKBOX = $(srb_top_OUT)/srb_part_blackbox.v

$(srb_top_OUT)/blackbox.stamp: FORCE
	@scripts/stamp.sh $@ '$(YOSYS)' rtl/srb_part.v

$(srb_top_BLACKBOX): $(srb_top_OUT)/blackbox.stamp
	$(YOSYS) -q -p "read_verilog -sv -D SYNTHESIS -lib rtl/srb_part.v; \
	    setattr -mod -unset src -unset cells_not_processed =*; setattr -unset src =w:*; \
	    write_verilog -blackboxes $@"

$(srb_top_OUT)/synth.stamp: $(srb_top_BLACKBOX)

# PARTITION VIEWS
# The top is built on the views that part-views writes from the routed partition, and its GDS
# takes the partition's own GDS. With SRB_PART_VIEWS=placed it is built on an abstract of the
# placed partition instead, with the same outline and pins, so that CI can place the top
# without routing the partition. That abstract is written one corner to a session, from the
# partition's SDC without set_driving_cell, as part-views does. It is taken after the partition's
# scan stage, since an unstitched partition ties its scan outputs and its view then has no arc to
# them, which leaves the top's lockup latches untimed.
SRB_PART_VIEWS ?= routed
ifeq ($(SRB_PART_VIEWS),routed)
srb_top_PART_DIR = $(srb_part_OUT)
srb_top_PART_LEF = $(srb_part_VIEW_LEF)
srb_top_PART_LIBS = $(srb_part_VIEW_LIBS)
SRB_PART_GDS ?= $(srb_part_OUT)/6_final.gds
else
SRB_PART_DB ?= $(srb_part_OUT)/4_scan.odb
SRB_PART_SDC ?= $(srb_part_SDC)
SRB_PART_CORNERS = fast typ slow
srb_top_PART_DIR = $(srb_top_OUT)/part
srb_top_PART_LEF = $(srb_top_PART_DIR)/srb_part.lef
srb_top_PART_LIBS = $(foreach corner,$(SRB_PART_CORNERS),$(srb_top_PART_DIR)/srb_part_$(corner).lib)
srb_top_PART_ENV = FLOW_BLOCK=srb_part FLOW_OUT=$(srb_top_PART_DIR) FLOW_SDC=$(SRB_PART_SDC) \
    FLOW_MACROS="$(srb_part_MACROS)" FLOW_PART_DB=$(SRB_PART_DB) FLOW_PART_DIR=$(srb_top_PART_DIR)
SRB_PART_GDS ?= $(srb_top_PART_DIR)/srb_part_abstract.gds

$(srb_top_OUT)/abstract.stamp: FORCE $(SRB_PART_DB)
	@scripts/stamp.sh $@ '$(KIT_SETTINGS) $(srb_top_PART_ENV)' flow/srb_top/abstract.tcl \
	    $(SRB_PART_DB) $(SRB_PART_SDC) $(srb_part_COMMON)

$(srb_top_PART_LEF): $(srb_top_OUT)/abstract.stamp
	@mkdir -p $(srb_top_PART_DIR)
	rm -f $(srb_top_PART_LEF) $(srb_top_PART_LIBS)
	for corner in $(SRB_PART_CORNERS); do \
	    $(srb_top_PART_ENV) FLOW_CORNER=$$corner scripts/run_stage.sh $(srb_top_PART_DIR) \
	        $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/srb_top/abstract.tcl || exit 1; \
	done

$(srb_top_PART_LIBS): $(srb_top_PART_LEF)

# The placed abstract has no layout of its own: its pins, straps and obstructions are drawn from
# the LEF.
$(srb_top_PART_DIR)/srb_part_abstract.gds: $(srb_top_PART_LEF) flow/srb_top/abstract_gds.py
	scripts/run_stage.sh $(srb_top_PART_DIR) $(KLAYOUT) -zz -rd lef_file=$(srb_top_PART_LEF) -rd cell_name=srb_part \
	    -rd map_file=$(KIT_MAP) -rd gds_file=$@ -r flow/srb_top/abstract_gds.py
endif

srb_top_ENV += FLOW_PART_VIEWS=$(srb_top_PART_DIR)

.PHONY: part-abstract
part-abstract: $(srb_top_PART_LEF)

# The views join the top's own settings in every stage's stamp.
srb_top_COMMON += $(srb_top_PART_LEF) $(srb_top_PART_LIBS)
$(foreach stage,floorplan place_gp place scan cts eco grt route final channel,$(srb_top_OUT)/$(stage).stamp): $(srb_top_PART_LEF)
srb_top_STAMP_floorplan += flow/srb_top/pdn.tcl

# SCAN
# Chains are stitched on the placed database, and the tree is built on the stitched one.
srb_top_STAMP_scan = flow/srb_top/scan.tcl $(srb_top_COMMON)

$(srb_top_OUT)/4_scan.odb: $(srb_top_OUT)/scan.stamp $(srb_top_OUT)/3_place.odb
	$(srb_top_OPENROAD) flow/srb_top/scan.tcl

$(srb_top_OUT)/scan_chains.txt: $(srb_top_OUT)/4_scan.odb
$(srb_top_OUT)/4_cts.odb: $(srb_top_OUT)/4_scan.odb

.PHONY: top-scan
top-scan: $(srb_top_OUT)/4_scan.odb

# CLOCK ARRIVALS AND ROUTING
# The tree stage balances the partitions' branches with the arrival procedures, which also report
# at global route and at the end. Detailed routing shares the partition's fill and antenna rounds.
srb_top_STAMP_cts += flow/srb_top/clock_arrivals.tcl
srb_top_STAMP_grt += flow/srb_top/clock_arrivals.tcl flow/srb_top/detours.tcl
srb_top_STAMP_route += flow/lib/routing.tcl
srb_top_STAMP_final += flow/srb_top/clock_arrivals.tcl flow/lib/parasitics.tcl

# REPAIR ON EXTRACTED PARASITICS
# The routed top is repaired against its own extraction and routed again before the final stage.
srb_top_STAMP_repair = flow/srb_top/route_repair.tcl flow/lib/fanout_trees.tcl flow/lib/routing.tcl \
    flow/lib/parasitics.tcl flow/srb_top/clock_arrivals.tcl $(srb_top_COMMON)

$(srb_top_OUT)/5_3_repair.odb: $(srb_top_OUT)/repair.stamp $(srb_top_OUT)/5_2_route.odb
	$(srb_top_OPENROAD) flow/srb_top/route_repair.tcl

$(srb_top_OUT)/6_final.odb: $(srb_top_OUT)/5_3_repair.odb

.PHONY: top-repair
top-repair: $(srb_top_OUT)/5_3_repair.odb

# PARTITION LAYOUT
srb_top_KIT_GDS += $(SRB_PART_GDS)
$(srb_top_OUT)/6_final.gds: $(SRB_PART_GDS)

# FLOORPLAN CHECK
# CI can hold the globally placed database to the targets with SRB_TOP_CHECK_DB. SRB_TOP_SPARE_MAP
# names the spare map whose flops may stay out of the chains.
SRB_TOP_CHECK_DB ?= $(srb_top_OUT)/3_place.odb
SRB_TOP_SPARE_MAP ?=
check-top: $(SRB_TOP_CHECK_DB)
	$(srb_top_ENV) FLOW_CHECK_DB=$< FLOW_SPARE_MAP=$(SRB_TOP_SPARE_MAP) scripts/run_stage.sh $(srb_top_OUT) \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/check_top_floorplan.tcl
	@grep -E '^(ok|MISS|info) ' $(srb_top_OUT)/logs/check_top_floorplan.log

# EVENT CHANNEL ROUTE
$(srb_top_OUT)/channel.stamp: FORCE
	@scripts/stamp.sh $@ '$(srb_top_SETTINGS)' flow/srb_top/channel.tcl $(srb_top_COMMON)

$(srb_top_OUT)/reports/channel.rpt: $(srb_top_OUT)/channel.stamp $(srb_top_OUT)/3_place.odb
	$(srb_top_OPENROAD) flow/srb_top/channel.tcl

.PHONY: top-channel
top-channel: $(srb_top_OUT)/reports/channel.rpt

# DETOURED NETS
# Detoured nets and repeater chains of a globally routed database, the grt stage's by default.
SRB_TOP_DETOUR_DB ?= $(srb_top_OUT)/5_1_grt.odb

.PHONY: top-detours
top-detours: $(SRB_TOP_DETOUR_DB)
	$(srb_top_ENV) FLOW_DETOUR_DB=$< scripts/run_stage.sh $(srb_top_OUT) \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/srb_top/detour_report.tcl
	@grep '^detours' $(srb_top_OUT)/logs/detour_report.log

# LAYOUT PICTURE
# The common picture knows SRAM macros only, so the top draws its own, with the L outline and
# the partitions. Stamps hash the relative path, and KLayout is given the absolute one, since it
# reads LEF paths from the DEF's folder.
srb_top_LEFS += $(srb_top_PART_LEF)

$(srb_top_OUT)/top_picture.stamp: FORCE
	@scripts/stamp.sh $@ '$(srb_top_SETTINGS)' flow/lib/picture.tcl flow/srb_top/picture.py

$(srb_top_OUT)/top_layout.png: $(srb_top_OUT)/top_picture.stamp $(srb_top_OUT)/3_place.odb
	$(srb_top_ENV) FLOW_PICTURE_DB=$(srb_top_OUT)/3_place.odb scripts/run_stage.sh $(srb_top_OUT) \
	    $(OPENROAD) -no_init -no_splash -exit flow/lib/picture.tcl
	scripts/run_stage.sh $(srb_top_OUT) $(KLAYOUT) -zz -rd def_file=$(srb_top_OUT)/3_place.def -rd png_file=$@ \
	    -rd lef_files="$(abspath $(srb_top_LEFS))" -r flow/srb_top/picture.py

.PHONY: top-layout
top-layout: $(srb_top_OUT)/top_layout.png

# READOUT FIFO DEPTH
# Cell counts of the top's own logic at the ends and middle of the accepted FIFO_DEPTH range.
SRB_FIFO_DEPTHS = 8 16 24
srb_top_DEPTH_COUNTS = $(foreach depth,$(SRB_FIFO_DEPTHS),$(srb_top_OUT)/depth_$(depth)/synth_stat.txt)

$(srb_top_OUT)/depth_%.stamp: FORCE
	@scripts/stamp.sh $@ '$(srb_top_SETTINGS)' flow/srb_top/synth_depth.tcl $(srb_top_STAMP_synth)

$(srb_top_OUT)/depth_%/synth_stat.txt: $(srb_top_OUT)/depth_%.stamp $(srb_top_BLACKBOX)
	$(srb_top_ENV) FLOW_OUT=$(srb_top_OUT)/depth_$* FLOW_FIFO_DEPTH=$* FLOW_DESIGN=srb_top \
	    FLOW_CLOCK_PERIOD=$(srb_top_CLOCK_PERIOD) FLOW_ABC_PERIOD=$(srb_top_ABC_PERIOD) \
	    FLOW_RTL_FILES="$(srb_top_RTL_FILES)" FLOW_RTL_DIRS="$(srb_top_RTL_DIRS)" \
	    scripts/run_stage.sh $(srb_top_OUT)/depth_$* $(YOSYS) -c flow/srb_top/synth_depth.tcl

$(srb_top_OUT)/fifo_depth.txt: $(srb_top_DEPTH_COUNTS) flow/srb_top/cell_count.tcl
	tclsh flow/srb_top/cell_count.tcl $@ $(srb_top_DEPTH_COUNTS)

.PRECIOUS: $(srb_top_OUT)/depth_%.stamp
.PHONY: top-fifo-depth
top-fifo-depth: $(srb_top_OUT)/fifo_depth.txt
