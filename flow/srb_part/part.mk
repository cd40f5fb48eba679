srb_part_RTL_FILES ?= rtl/srb_part.v
srb_part_RTL_DIRS ?= rtl
srb_part_SDC ?= constraints/srb_part_func.sdc
srb_part_CLOCK_PERIOD = 9.708
srb_part_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist

$(eval $(call block_flow,srb_part,part))

.DEFAULT_GOAL := part-place

# SCAN
# Chains are stitched on the placed database, and the tree is built on the stitched one.
srb_part_STAMP_scan = flow/srb_part/scan.tcl $(srb_part_COMMON)

$(srb_part_OUT)/4_scan.odb: $(srb_part_OUT)/scan.stamp $(srb_part_OUT)/3_place.odb
	$(srb_part_OPENROAD) flow/srb_part/scan.tcl

$(srb_part_OUT)/scan_chains.txt: $(srb_part_OUT)/4_scan.odb
$(srb_part_OUT)/4_cts.odb: $(srb_part_OUT)/4_scan.odb

.PHONY: part-scan
part-scan: $(srb_part_OUT)/4_scan.odb

# REPAIR ON EXTRACTED PARASITICS
# The routed database is repaired against its own extraction and routed again before the
# final stage.
srb_part_STAMP_route += flow/lib/routing.tcl
srb_part_STAMP_repair = flow/srb_part/route_repair.tcl flow/lib/routing.tcl flow/lib/parasitics.tcl \
    $(srb_part_COMMON)

$(srb_part_OUT)/5_2_route.spef: $(srb_part_OUT)/5_2_route.odb

# The repair extracts the routed database itself, one SPEF for each corner.
$(srb_part_OUT)/5_3_repair.odb: $(srb_part_OUT)/repair.stamp $(srb_part_OUT)/5_2_route.odb
	$(srb_part_OPENROAD) flow/srb_part/route_repair.tcl

.PHONY: part-repair
part-repair: $(srb_part_OUT)/5_3_repair.odb

# SRAM PIN SLEW
# An ECO on the repaired and routed database, for SRAM inputs that its final route left near
# their slew limit.
srb_part_STAMP_slew_eco = flow/srb_part/slew_eco.tcl $(srb_part_COMMON)

$(srb_part_OUT)/5_4_slew_eco.odb: $(srb_part_OUT)/slew_eco.stamp $(srb_part_OUT)/5_3_repair.odb
	$(srb_part_OPENROAD) flow/srb_part/slew_eco.tcl

$(srb_part_OUT)/6_final.odb: $(srb_part_OUT)/5_4_slew_eco.odb

# CLOCK ARRIVAL REPORTS
srb_part_STAMP_cts += flow/srb_part/clock_arrivals.tcl
srb_part_STAMP_grt += flow/srb_part/clock_arrivals.tcl
srb_part_STAMP_final += flow/srb_part/clock_arrivals.tcl flow/lib/parasitics.tcl

# ABSTRACT VIEWS
# One session for each corner, from the routed database and its extracted parasitics.
srb_part_VIEW_CORNERS = fast typ slow
srb_part_VIEW_LEF = $(srb_part_OUT)/srb_part.lef
srb_part_VIEW_LIBS = $(foreach corner,$(srb_part_VIEW_CORNERS),$(srb_part_OUT)/srb_part_$(corner).lib)
srb_part_STAMP_views = flow/srb_part/views.tcl flow/lib/parasitics.tcl $(srb_part_COMMON)
srb_part_FINAL_SPEFS = $(foreach corner,$(srb_part_VIEW_CORNERS),$(srb_part_OUT)/6_final_$(corner).spef)

$(srb_part_FINAL_SPEFS): $(srb_part_OUT)/6_final.odb

$(srb_part_VIEW_LEF): $(srb_part_OUT)/views.stamp $(srb_part_OUT)/6_final.odb $(srb_part_FINAL_SPEFS)
	rm -f $(srb_part_VIEW_LEF) $(srb_part_VIEW_LIBS)
	for corner in $(srb_part_VIEW_CORNERS); do \
	    FLOW_CORNER=$$corner $(srb_part_OPENROAD) flow/srb_part/views.tcl || exit 1; \
	done

$(srb_part_VIEW_LIBS): $(srb_part_VIEW_LEF)

.PHONY: part-views
part-views: $(srb_part_VIEW_LEF)

.PHONY: check-floorplan
# CI can hold the globally placed database to the targets with SRB_PART_CHECK_DB. SRB_PART_SPARE_MAP
# names the spare map whose flops may stay out of the chains.
SRB_PART_CHECK_DB ?= $(srb_part_OUT)/3_place.odb
SRB_PART_SPARE_MAP ?=
check-floorplan: $(SRB_PART_CHECK_DB)
	$(srb_part_ENV) FLOW_CHECK_DB=$< FLOW_SPARE_MAP=$(SRB_PART_SPARE_MAP) scripts/run_stage.sh $(srb_part_OUT) \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl
	@grep -E '^(ok|MISS) ' $(srb_part_OUT)/logs/check_floorplan.log
