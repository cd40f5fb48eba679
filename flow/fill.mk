# METAL AND ACTIV FILL
# make part-fill and make top-fill write each level's final GDS with its fill as 6_final_fill.gds.
# The top's is streamed again from its DEF with the filled partition in place, and then filled in
# its own area. FILL_PART_DIR and FILL_TOP_DIR are the build folders that hold each level's final
# GDS, DEF and (for the partition) abstract, FILL_PART_OUT and FILL_TOP_OUT where the results go.
# They follow SIGNOFF_RELEASE, release 1.1's ECO folders unless it is 1.0.
FILL_PART_DIR ?= $(BUILD)/$(SIGNOFF_PART)
FILL_TOP_DIR ?= $(BUILD)/$(SIGNOFF_TOP)
FILL_PART_OUT ?= $(FILL_PART_DIR)
FILL_TOP_OUT ?= $(FILL_TOP_DIR)
FILL_PART_GDS = $(FILL_PART_OUT)/6_final_fill.gds
FILL_TOP_STREAM = $(FILL_TOP_OUT)/6_final_part_fill.gds
FILL_TOP_GDS = $(FILL_TOP_OUT)/6_final_fill.gds
FILL_TOP_LEFS = $(filter-out $(srb_top_PART_LEF),$(srb_top_LEFS)) $(FILL_PART_DIR)/srb_part.lef
FILL_TOP_KIT_GDS = $(filter-out $(SRB_PART_GDS),$(srb_top_KIT_GDS)) $(FILL_PART_GDS)

# The fill stages rerun when their scripts' content changes, not their dates, so that a new
# checkout over a kept build folder does not fill the signed-off GDS again.
FILL_PART_STAMP = $(FILL_PART_OUT)/fill.stamp
FILL_TOP_STAMP = $(FILL_TOP_OUT)/fill.stamp

$(FILL_PART_STAMP) $(FILL_TOP_STAMP): FORCE
	@scripts/stamp.sh $@ '' scripts/gds_fill.py scripts/stream_gds.py

$(FILL_PART_GDS): $(FILL_PART_DIR)/6_final.gds $(FILL_PART_STAMP)
	@mkdir -p $(FILL_PART_OUT)
	scripts/run_stage.sh $(FILL_PART_OUT) $(KLAYOUT) -zz -rd input_gds=$< -rd output_gds=$@ \
	    -rd box_file=$(FILL_PART_OUT)/6_final_fill.boxes -rd top_layer=TopMetal1 -r scripts/gds_fill.py

# The stream's log is named apart from the level's own stream log, which it would overwrite in the
# level's folder. Release 1.1's streams (scripts/stream_gds.py) keep the first definition of a cell
# that two files hold.
$(FILL_TOP_STREAM): $(FILL_TOP_DIR)/6_final.def $(FILL_PART_GDS) $(FILL_PART_DIR)/srb_part.lef $(FILL_TOP_STAMP)
	@mkdir -p $(FILL_TOP_OUT)/logs
	$(KLAYOUT) -zz -rd def_file=$< -rd gds_file=$@ -rd lef_files="$(abspath $(FILL_TOP_LEFS))" \
	    -rd gds_files="$(FILL_TOP_KIT_GDS)" -rd map_file=$(KIT_MAP) -r scripts/stream_gds.py \
	    > $(FILL_TOP_OUT)/logs/part_fill_stream.log 2>&1 || { tail -n 20 $(FILL_TOP_OUT)/logs/part_fill_stream.log; exit 1; }

$(FILL_TOP_GDS): $(FILL_TOP_STREAM) $(FILL_TOP_STAMP)
	scripts/run_stage.sh $(FILL_TOP_OUT) $(KLAYOUT) -zz -rd input_gds=$< -rd output_gds=$@ \
	    -rd box_file=$(FILL_TOP_OUT)/6_final_fill.boxes -rd top_layer=TopMetal2 -rd blocks=srb_part \
	    -rd boundary=1 -r scripts/gds_fill.py

.PHONY: part-fill top-fill
part-fill: $(FILL_PART_GDS)
top-fill: $(FILL_TOP_GDS)

# CELLS DEFINED ONCE
# make gds-cells counts the shapes that repeat another shape of the same cell and layer in each
# level's filled GDS, and fails on any beyond those that the kit's own GDS files hold. With
# GDS_CELLS_PART_REF and GDS_CELLS_TOP_REF (another stream of the same databases, such as one by
# release 1.0's script) it also takes the XOR of every layer against them and fails on any
# difference.
GDS_CELLS_OUT ?= $(FILL_TOP_OUT)/gds_cells
GDS_CELLS_KIT = $(srb_part_KIT_GDS)

# $(call gds_cells_run,GDS,REFERENCE,REPORT)
define gds_cells_run
	$(KLAYOUT) -zz -rd input_gds=$(1) -rd kit_gds="$(GDS_CELLS_KIT)" -rd reference_gds=$(2) \
	    -rd output_file=$(3) -rd threads=$(THREADS) -r scripts/gds_cells.py > $(3).log 2>&1 \
	    || { tail -n 20 $(3).log; exit 1; }
	@cat $(3)

endef

.PHONY: gds-cells
gds-cells: $(FILL_PART_GDS) $(FILL_TOP_GDS)
	@mkdir -p $(GDS_CELLS_OUT)
	$(call gds_cells_run,$(FILL_PART_GDS),$(GDS_CELLS_PART_REF),$(GDS_CELLS_OUT)/srb_part.txt)
	$(call gds_cells_run,$(FILL_TOP_GDS),$(GDS_CELLS_TOP_REF),$(GDS_CELLS_OUT)/srb_top.txt)

# DENSITY
# The kit's density rules on a GDS, and the density of each layer over the chip area and in its
# lowest and highest window (scripts/density_windows.py, since the deck marks only the windows that
# break a rule). make density takes any GDS, such as a release's. The deck takes the layout's
# extent as the chip area unless a prBoundary (189/0) is drawn, as the top's fill step draws its
# L: the notch is a quarter of the extent, and it is the chip's, so it stays empty.
DENSITY_DECK = python3 $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --density_only \
    --density_thr=$(THREADS)

# $(call density_run,GDS,TOP,FOLDER)
define density_run
	@rm -rf $(3) && mkdir -p $(3)
	$(DENSITY_DECK) --path=$(1) --topcell=$(2) --run_dir=$(3)/deck > $(3)/deck.log 2>&1 || true
	@grep -q 'density table completed' $(3)/deck.log || { echo "density: the deck did not finish on $(1)" >&2; exit 1; }
	$(KLAYOUT) -zz -rd input_gds=$(1) -rd output_file=$(3)/windows.txt -rd threads=$(THREADS) \
	    -r scripts/density_windows.py > $(3)/windows.log 2>&1 || { tail -n 20 $(3)/windows.log; exit 1; }
	@grep -E 'Density %|Violated|No prBoundary|Using prBoundary' $(3)/deck.log
	@cat $(3)/windows.txt

endef

DENSITY_GDS ?= $(srb_part_OUT)/6_final.gds
DENSITY_TOP ?= srb_part
DENSITY_OUT ?= $(BUILD)/density/$(DENSITY_TOP)

.PHONY: density part-density top-density
density:
	$(call density_run,$(DENSITY_GDS),$(DENSITY_TOP),$(DENSITY_OUT))

part-density: $(FILL_PART_GDS)
	$(call density_run,$(FILL_PART_GDS),srb_part,$(FILL_PART_OUT)/density/fill)

top-density: $(FILL_TOP_GDS)
	$(call density_run,$(FILL_TOP_GDS),srb_top,$(FILL_TOP_OUT)/density/fill)

# The deck measures each 800 um window that crosses the notch's edge against its whole area,
# although its own markers give the window's part inside the prBoundary. The top's windows are
# checked here over that part, against the kit's window limits.
FILL_TOP_WINDOWS = $(FILL_TOP_OUT)/density/windows

.PHONY: top-density-windows
top-density-windows: $(FILL_TOP_GDS)
	@rm -rf $(FILL_TOP_WINDOWS) && mkdir -p $(FILL_TOP_WINDOWS)
	$(KLAYOUT) -zz -rd input_gds=$< -rd output_file=$(FILL_TOP_WINDOWS)/windows.txt -rd threads=$(THREADS) \
	    -r scripts/density_windows.py > $(FILL_TOP_WINDOWS)/windows.log 2>&1 || { tail -n 20 $(FILL_TOP_WINDOWS)/windows.log; exit 1; }
	python3 scripts/density_limits.py $(FILL_TOP_WINDOWS)/windows.txt --basis prBoundary

# FOOTPRINT DENSITY
# Each layer's density over each copy of the partition in the top's filled GDS, placed as the top's
# DEF says, and in every window of the kit's deck that overlaps it (scripts/footprint_density.py).
# Windows are taken over their part inside the L. The check fails on a window under the kit's
# window minimum (AFil.g2, MnFil.h, open at the top as whole rules), on a window across the notch's
# edge over the maximum (AFil.g3, MnFil.k, which the deck decides only inside the L), and on any
# part of a footprint that no window inside the L covers.
FOOTPRINT_GDS ?= $(FILL_TOP_GDS)
FOOTPRINT_DEF ?= $(FILL_TOP_DIR)/6_final.def
FOOTPRINT_OUT ?= $(FILL_TOP_OUT)/density/footprints
FOOTPRINT_RUN = $(KLAYOUT) -zz -rd block=srb_part -rd threads=$(THREADS)

.PHONY: top-footprint-density
top-footprint-density: $(FOOTPRINT_GDS) $(FOOTPRINT_DEF)
	@rm -rf $(FOOTPRINT_OUT) && mkdir -p $(FOOTPRINT_OUT)
	$(FOOTPRINT_RUN) -rd input_gds=$(FOOTPRINT_GDS) -rd def_file=$(FOOTPRINT_DEF) -rd output_file=$(FOOTPRINT_OUT)/footprints.txt \
	    -r scripts/footprint_density.py > $(FOOTPRINT_OUT)/footprints.log 2>&1 || { tail -n 20 $(FOOTPRINT_OUT)/footprints.log; exit 1; }
	@cat $(FOOTPRINT_OUT)/footprints.txt

# The case takes every fill shape over the window at (2000, 400) out of the top and out of a copy
# of the partition placed as u_part1, and moves u_part3 300 um east in the DEF, across the notch's
# edge.
FOOTPRINT_CASE_OUT = $(BUILD)/test/footprint_density

.PHONY: test-footprint-density
test-footprint-density: $(FOOTPRINT_GDS) $(FOOTPRINT_DEF)
	@rm -rf $(FOOTPRINT_CASE_OUT) && mkdir -p $(FOOTPRINT_CASE_OUT)
	$(KLAYOUT) -zz -rd input_gds=$(FOOTPRINT_GDS) -rd output_gds=$(FOOTPRINT_CASE_OUT)/unfilled.gds -rd block=srb_part \
	    -rd window="2000 400" -r tests/cases/density/footprint_unfilled.py
	sed 's/- u_part3 srb_part + FIXED ( 44160 /- u_part3 srb_part + FIXED ( 344160 /' $(FOOTPRINT_DEF) > $(FOOTPRINT_CASE_OUT)/moved.def
	grep -qF -- '- u_part3 srb_part + FIXED ( 344160 1643940 ) N' $(FOOTPRINT_CASE_OUT)/moved.def
	! $(FOOTPRINT_RUN) -rd input_gds=$(FOOTPRINT_CASE_OUT)/unfilled.gds -rd def_file=$(FOOTPRINT_CASE_OUT)/moved.def \
	    -rd output_file=$(FOOTPRINT_CASE_OUT)/footprints.txt -r scripts/footprint_density.py > $(FOOTPRINT_CASE_OUT)/footprints.log 2>&1
	! grep -q '^ERROR' $(FOOTPRINT_CASE_OUT)/footprints.log
	grep -E '^miss: ' $(FOOTPRINT_CASE_OUT)/footprints.txt
	grep -Eq '^miss: u_part1 Metal5 window at \(2000, 400\) \(edge\) has [0-9.]+%, under M5Fil.h 25%' $(FOOTPRINT_CASE_OUT)/footprints.txt
	grep -Eq '^miss: u_part3: [0-9]+ um2 of its footprint in no window inside the prBoundary' $(FOOTPRINT_CASE_OUT)/footprints.txt
	grep -Eq '^miss: u_part3: no copy of srb_part' $(FOOTPRINT_CASE_OUT)/footprints.txt
	grep -q 'footprint_density: FAIL' $(FOOTPRINT_CASE_OUT)/footprints.log
	@echo "footprint density: the case fails as expected"

# DRC
# The kit's main deck on each filled GDS, as its runner splits it into tables. DRC_FLAGS can
# take the extra rules in too (DRC_FLAGS=).
DRC_FLAGS ?= --disable_extra_rules
DRC_DECK = python3 $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --no_density --mp=$(THREADS) $(DRC_FLAGS)

# $(call drc_run,GDS,TOP,FOLDER)
define drc_run
	@rm -rf $(3) && mkdir -p $(dir $(3))
	$(DRC_DECK) --path=$(1) --topcell=$(2) --run_dir=$(3) > $(3).log 2>&1 || true
	@grep -E 'Violated|Total DRC Run time|No DRC violations' $(3).log
	@grep -q 'Total DRC Run time' $(3).log || { echo "drc: $(3) did not finish" >&2; exit 1; }

endef

.PHONY: part-fill-drc top-fill-drc
part-fill-drc: $(FILL_PART_GDS)
	$(call drc_run,$(FILL_PART_GDS),srb_part,$(FILL_PART_OUT)/drc/fill)

top-fill-drc: $(FILL_TOP_GDS)
	$(call drc_run,$(FILL_TOP_GDS),srb_top,$(FILL_TOP_OUT)/drc/fill)

# FILL AND TIMING
# Each level's final database is extracted twice with the flow's procedures, as it stands and
# with its GDS fill as grounded special wires, and both are timed in each mode. The top's filled
# run is timed through the partition's views written from the partition's filled extraction.
FILL_TIMING_OUT ?= $(BUILD)/fill_timing
FILL_TIMING_MODES = func shift
FILL_TIMING_SESSION = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)
FILL_PART_VIEWS = $(FILL_TIMING_OUT)/srb_part/fill_views

# $(call fill_timing_extract,LEVEL,STATE,DATABASE,BOXES,VIEWS)
define fill_timing_extract
	@mkdir -p $(FILL_TIMING_OUT)/$(1)/$(2)
	$($(1)_ENV) FLOW_OUT=$(FILL_TIMING_OUT)/$(1)/$(2) FLOW_PART_VIEWS=$(5) FILL_TIMING_STEP=extract \
	    FILL_TIMING_DB=$(3) FILL_TIMING_BOXES=$(4) \
	    scripts/run_stage.sh $(FILL_TIMING_OUT)/$(1)/$(2) $(FILL_TIMING_SESSION) scripts/fill_timing.tcl

endef

# $(call fill_timing_mode,LEVEL,STATE,DATABASE,VIEWS,MODE)
define fill_timing_mode
	$($(1)_ENV) FLOW_OUT=$(FILL_TIMING_OUT)/$(1)/$(2) FLOW_PART_VIEWS=$(4) FLOW_SDC=constraints/$(1)_$(5).sdc \
	    FILL_TIMING_STEP=time FILL_TIMING_DB=$(3) $(FILL_TIMING_SESSION) scripts/fill_timing.tcl \
	    > $(FILL_TIMING_OUT)/$(1)/$(2)/timing_$(5).log 2>&1 || { tail -n 20 $(FILL_TIMING_OUT)/$(1)/$(2)/timing_$(5).log; exit 1; }

endef

# $(call fill_timing_level,LEVEL,STATE,DATABASE,BOXES,VIEWS)
define fill_timing_level
$(call fill_timing_extract,$(1),$(2),$(3),$(4),$(5))
$(foreach mode,$(FILL_TIMING_MODES),$(call fill_timing_mode,$(1),$(2),$(3),$(5),$(mode)))
endef

.PHONY: fill-timing
fill-timing: $(FILL_PART_GDS) $(FILL_TOP_GDS)
	$(call fill_timing_level,srb_part,base,$(FILL_PART_DIR)/6_final.odb,,)
	$(call fill_timing_level,srb_part,fill,$(FILL_PART_DIR)/6_final.odb,$(FILL_PART_OUT)/6_final_fill.boxes,)
	@mkdir -p $(FILL_PART_VIEWS)
	for corner in fast typ slow; do \
	    $(srb_part_ENV) FLOW_OUT=$(FILL_PART_VIEWS) FLOW_VIEW_SOURCE=$(FILL_TIMING_OUT)/srb_part/fill \
	        FLOW_CORNER=$$corner scripts/run_stage.sh $(FILL_PART_VIEWS) $(FILL_TIMING_SESSION) \
	        flow/srb_part/views.tcl || exit 1; \
	done
	$(call fill_timing_level,srb_top,base,$(FILL_TOP_DIR)/6_final.odb,,$(FILL_PART_DIR))
	$(call fill_timing_level,srb_top,fill,$(FILL_TOP_DIR)/6_final.odb,$(FILL_TOP_OUT)/6_final_fill.boxes,$(FILL_PART_VIEWS))
	python3 scripts/fill_timing_compare.py --out $(FILL_TIMING_OUT)/compare.txt \
	    $(foreach level,srb_part srb_top,$(foreach mode,$(FILL_TIMING_MODES),\
	        --row $(level) $(mode) $(FILL_TIMING_OUT)/$(level)/base/timing_$(mode).txt \
	        $(FILL_TIMING_OUT)/$(level)/fill/timing_$(mode).txt))

# WINDOW REPORT CASE
# The window report on an L with 40% Metal2: 30% over the extent with empty windows in the notch,
# and 40% in every window once the L is the chip area.
DENSITY_CASE_OUT = $(BUILD)/test/density_windows

.PHONY: test-density-windows
test-density-windows:
	@mkdir -p $(DENSITY_CASE_OUT)
	$(KLAYOUT) -zz -rd output_dir=$(DENSITY_CASE_OUT) -r tests/cases/density/l_stripes.py
	for case in extent outline; do \
	    $(KLAYOUT) -zz -rd input_gds=$(DENSITY_CASE_OUT)/l_$$case.gds -rd output_file=$(DENSITY_CASE_OUT)/$$case.txt \
	        -rd threads=1 -r scripts/density_windows.py > /dev/null || exit 1; \
	done
	grep -Eq '^Metal2 +30\.00% +0\.00% .* 40\.00% ' $(DENSITY_CASE_OUT)/extent.txt
	grep -Eq '^Metal2 +40\.00% +40\.00% .* 40\.00% ' $(DENSITY_CASE_OUT)/outline.txt
	python3 scripts/density_limits.py $(DENSITY_CASE_OUT)/outline.txt --layers Metal2 --basis prBoundary
	! python3 scripts/density_limits.py $(DENSITY_CASE_OUT)/extent.txt --layers Metal2 > $(DENSITY_CASE_OUT)/extent_limits.log
	grep -q 'Metal2 window at (1200, 1200) has 0.00%, under 25%' $(DENSITY_CASE_OUT)/extent_limits.log
	grep -v '^Metal2 ' $(DENSITY_CASE_OUT)/outline.txt > $(DENSITY_CASE_OUT)/missing.txt
	! python3 scripts/density_limits.py $(DENSITY_CASE_OUT)/missing.txt --layers Metal2 > $(DENSITY_CASE_OUT)/missing_limits.log
	grep -q 'Metal2 is not in' $(DENSITY_CASE_OUT)/missing_limits.log
	! python3 scripts/density_limits.py $(DENSITY_CASE_OUT)/extent.txt --layers Metal2 --basis prBoundary > $(DENSITY_CASE_OUT)/basis_limits.log
	grep -q 'took the layout extent' $(DENSITY_CASE_OUT)/basis_limits.log
	@echo "density windows: both cases as expected"

# FLAT TIMING WITH FILL
# make flat-fill-timing runs the flat sessions of make flat-timing on three extractions of the
# signed-off release: sign-off's own, and the flow's (as make fill-timing writes them) without
# and with both levels' fill. The netlists are sign-off's in every one, and only the SPEFs
# change. FLAT_FILL_EXTRACTION is the folder of the flow's extractions, level by level as make
# fill-timing lays them out. Only in its default place are they made here.
FLAT_FILL_OUT ?= $(BUILD)/flat_fill_timing
FLAT_FILL_TOP_SIGNOFF ?= $(SIGNOFF_OUT)/$(SIGNOFF_TOP)
FLAT_FILL_PART_SIGNOFF ?= $(SIGNOFF_OUT)/$(SIGNOFF_PART)
FLAT_FILL_EXTRACTION ?= $(FILL_TIMING_OUT)
FLAT_FILL_STATES = base fill
FLAT_FILL_AIM = 0.05
FLAT_FILL_REPORT = $(FLAT_FILL_OUT)/report.txt
FLAT_FILL_SPEFS = $(foreach level,srb_part srb_top,$(foreach state,$(FLAT_FILL_STATES),\
    $(foreach corner,$(FLAT_CORNERS),$(FLAT_FILL_EXTRACTION)/$(level)/$(state)/6_final_$(corner).spef)))

# The top's extraction reads the partition's views but takes nothing from them, so the level's
# own stand in for the filled ones that make fill-timing writes after the partition's extraction.
$(FILL_TIMING_OUT)/extract.stamp: FORCE
	@scripts/stamp.sh $@ '' scripts/fill_timing.tcl flow/lib/parasitics.tcl

# $(call flat_fill_extraction,LEVEL,STATE,DATABASE,FILL_GDS,BOXES,VIEWS)
define flat_fill_extraction
$(foreach corner,slow fast typ,$(FILL_TIMING_OUT)/$(1)/$(2)/6_final_$(corner).spef) &: \
    $(3) $(4) $(FILL_TIMING_OUT)/extract.stamp
	$$(call fill_timing_extract,$(1),$(2),$(3),$(5),$(6))
endef

$(eval $(call flat_fill_extraction,srb_part,base,$(FILL_PART_DIR)/6_final.odb,,,))
$(eval $(call flat_fill_extraction,srb_part,fill,$(FILL_PART_DIR)/6_final.odb,$(FILL_PART_GDS),$(FILL_PART_OUT)/6_final_fill.boxes,))
$(eval $(call flat_fill_extraction,srb_top,base,$(FILL_TOP_DIR)/6_final.odb,,,$(FILL_PART_DIR)))
$(eval $(call flat_fill_extraction,srb_top,fill,$(FILL_TOP_DIR)/6_final.odb,$(FILL_TOP_GDS),$(FILL_TOP_OUT)/6_final_fill.boxes,$(FILL_PART_DIR)))

# $(call flat_fill_design,STATE,LEVEL,SIGNOFF): a level as flat_design.tcl reads it, sign-off's
# netlist beside the flow's SPEF of each corner.
define flat_fill_design
mkdir -p $(FLAT_FILL_OUT)/$(1)/$(2)/layout $(FLAT_FILL_OUT)/$(1)/$(2)/parasitics; \
ln -sfn $(abspath $(3))/layout/final.v $(FLAT_FILL_OUT)/$(1)/$(2)/layout/final.v; \
$(foreach corner,$(FLAT_CORNERS),ln -sfn $(abspath $(FLAT_FILL_EXTRACTION))/$(2)/$(1)/6_final_$(corner).spef \
    $(FLAT_FILL_OUT)/$(1)/$(2)/parasitics/$(FLAT_SPEF_$(corner)).spef;)
endef

# $(call flat_fill_run,STATE,TOP,PARTITION)
define flat_fill_run
echo "flat timing on the $(1) extraction"; \
$(MAKE) --no-print-directory flat-timing FLAT_OUT=$(FLAT_FILL_OUT)/$(1) FLAT_TOP_SIGNOFF=$(2) \
    FLAT_PART_SIGNOFF=$(3) > $(FLAT_FILL_OUT)/$(1).log 2>&1 || status=1; \
tail -n 1 $(FLAT_FILL_OUT)/$(1)/report.txt 2>/dev/null | sed 's/^/  /'; \
grep -h '^fail' $(FLAT_FILL_OUT)/$(1)/report.txt 2>/dev/null | sed 's/^/$(1): /' >> $(FLAT_FILL_REPORT); \
grep -qx 'FLAT TIMING PASS' $(FLAT_FILL_OUT)/$(1)/report.txt 2>/dev/null \
    || { status=1; echo "$(1): flat timing did not pass, see $(FLAT_FILL_OUT)/$(1).log" >> $(FLAT_FILL_REPORT); };
endef

# Every extraction is timed even after one has failed, so that the table is complete. A fill
# extraction must show its boxes on VSS in its log, and a base one none.
.PHONY: flat-fill-timing
flat-fill-timing: $(FLAT_FILL_SPEFS)
	@mkdir -p $(FLAT_FILL_OUT)
	@cd $(FLAT_FILL_OUT) && rm -rf signoff $(FLAT_FILL_STATES) *.log report.txt compare.txt
	@status=0; start=$$(date +%s); \
	$(foreach state,$(FLAT_FILL_STATES),$(foreach level,$(FLAT_TOP) $(FLAT_PART),$(call \
	    flat_fill_design,$(state),$(level),$(FLAT_FILL_$(if $(filter $(level),$(FLAT_TOP)),TOP,PART)_SIGNOFF)))) \
	{ echo "Flat timing of $(FLAT_TOP) with sign-off's netlists from $(FLAT_FILL_TOP_SIGNOFF) and $(FLAT_FILL_PART_SIGNOFF)"; \
	  echo "signoff: sign-off's SPEF, base and fill: the flow's extraction from $(FLAT_FILL_EXTRACTION)"; \
	  echo; } > $(FLAT_FILL_REPORT); \
	for level in $(FLAT_TOP) $(FLAT_PART); do \
	    grep -H '^fill: ' $(FLAT_FILL_EXTRACTION)/$$level/fill/logs/fill_timing.log >> $(FLAT_FILL_REPORT) \
	        && grep -q '^fill: .* on VSS$$' $(FLAT_FILL_EXTRACTION)/$$level/fill/logs/fill_timing.log \
	        || { echo "fail: no fill on VSS in $$level's fill extraction" >> $(FLAT_FILL_REPORT); status=1; }; \
	    ! grep -q '^fill: ' $(FLAT_FILL_EXTRACTION)/$$level/base/logs/fill_timing.log 2>/dev/null \
	        && test -f $(FLAT_FILL_EXTRACTION)/$$level/base/logs/fill_timing.log \
	        || { echo "fail: $$level's base extraction has no log or has fill" >> $(FLAT_FILL_REPORT); status=1; }; \
	done; \
	echo >> $(FLAT_FILL_REPORT); \
	$(call flat_fill_run,signoff,$(FLAT_FILL_TOP_SIGNOFF),$(FLAT_FILL_PART_SIGNOFF)) \
	$(foreach state,$(FLAT_FILL_STATES),$(call \
	    flat_fill_run,$(state),$(FLAT_FILL_OUT)/$(state)/$(FLAT_TOP),$(FLAT_FILL_OUT)/$(state)/$(FLAT_PART))) \
	python3 scripts/flat_fill_compare.py --out $(FLAT_FILL_OUT)/compare.txt --modes "$(FLAT_MODES)" \
	    --corners "$(FLAT_CORNERS)" --base base --fill fill --aim $(FLAT_FILL_AIM) \
	    $(foreach state,signoff $(FLAT_FILL_STATES),--state $(state) $(FLAT_FILL_OUT)/$(state)) \
	    >> $(FLAT_FILL_REPORT) 2>&1 || status=1; \
	echo "run time $$(( $$(date +%s) - start )) s" >> $(FLAT_FILL_REPORT); \
	if [ $$status -eq 0 ]; then echo "FLAT FILL TIMING PASS" >> $(FLAT_FILL_REPORT); \
	else echo "FLAT FILL TIMING FAIL" >> $(FLAT_FILL_REPORT); fi; \
	cat $(FLAT_FILL_REPORT); \
	exit $$status
