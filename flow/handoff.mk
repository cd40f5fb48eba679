# HAND-OFF
# make handoff writes what chip integration takes of each level into build/handoff/LEVEL: the
# final GDS, the LEF abstract, Liberty at each corner, the final netlist with and without the
# physical-only cells, the SPEF of each corner, a stand-alone SDC of each mode and corner, the
# spare map of a level whose folder holds one (LEVEL_spare_map.tsv), and for the top a comparison
# of its port arcs with its sign-off figures; then a manifest of them all. It builds nothing of
# the flow: it hands off the final databases that are there, and takes them only as sign-off
# passed them, unless HANDOFF_REQUIRE_SIGNOFF=0. Each product reruns when the stamp of its
# sources and scripts changes.
PYTHON ?= python3
HANDOFF_OUT = $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_OUT)/work
HANDOFF_LEVELS = srb_part srb_top
# The slow session comes last, since it also writes the LEF.
HANDOFF_CORNERS = fast typ slow
HANDOFF_MODES = func shift
HANDOFF_SIGNOFF = $(BUILD)/signoff
HANDOFF_REQUIRE_SIGNOFF ?= 1
# With HANDOFF_ACCEPT_TOOL_OPEN=1 the gate also takes an OPEN verdict whose open items are all rows
# of signoff/pending that name a fault of the command (tool:), and the manifest lists each one.
HANDOFF_ACCEPT_TOOL_OPEN ?= 0

# The folders that each level is handed off from: its final database with the SPEF, GDS and views
# beside it, and its sign-off run: the spare levels, unless another build names its own.
HANDOFF_FROM_srb_part ?= $(BUILD)/$(SIGNOFF_PART)
HANDOFF_FROM_srb_top ?= $(BUILD)/$(SIGNOFF_TOP)
HANDOFF_SIGNOFF_srb_part ?= $(HANDOFF_SIGNOFF)/$(SIGNOFF_PART)
HANDOFF_SIGNOFF_srb_top ?= $(HANDOFF_SIGNOFF)/$(SIGNOFF_TOP)
# Where they lie in another working tree's build folder, the manifest finds them in sign-off's
# records as build/... only if that folder is named here.
HANDOFF_RECORDED_BUILD ?=
# Every product's recipe removes the manifest first, so that a run that stops halfway leaves none.
HANDOFF_MANIFESTS = $(HANDOFF_OUT)/manifest.json $(HANDOFF_OUT)/manifest.txt

# The top's outline as the specification gives it, in um, and the layers that the top routes on,
# which its LEF obstructs over the L only.
HANDOFF_OUTLINE_srb_top = 0 0 3528 0 3528 1117.28 1904.16 1117.28 1904.16 2445.66 0 2445.66
HANDOFF_LAYERS_srb_top = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2

# The kit's Liberty of each corner, as views.tcl reads it.
HANDOFF_CELLS_slow = slow_1p08V_125C
HANDOFF_CELLS_typ = typ_1p20V_25C
HANDOFF_CELLS_fast = fast_1p32V_m40C
HANDOFF_SRAMS_slow = slow_1p08V_125C
HANDOFF_SRAMS_typ = typ_1p20V_25C
HANDOFF_SRAMS_fast = fast_1p32V_m55C
# $(call handoff_kit_libs,LEVEL,CORNER)
handoff_kit_libs = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_$(HANDOFF_CELLS_$(2)).lib \
    $(foreach macro,$($(1)_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_$(HANDOFF_SRAMS_$(2)).lib)

# The top times its partitions through the partition's own views of each corner, those that it
# was built and signed off on.
HANDOFF_ENV_srb_top = FLOW_PART_VIEWS=$(HANDOFF_FROM_srb_part)
HANDOFF_PART_LIB_srb_top = $(HANDOFF_FROM_srb_part)/srb_part_$(1).lib

ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifneq ($(SRB_PART_VIEWS),routed)
$(error make handoff takes the top built on the routed partition's views, not SRB_PART_VIEWS=$(SRB_PART_VIEWS))
endif
endif

comma := ,
HANDOFF_SPARE_NOTE = every spare cell by island, with its place in um, the tie nets on its inputs, for a flop its clock net, and in a nine-column map the release that used it and the net that its output drives

# $(call handoff_level,LEVEL)
define handoff_level
$(1)_HANDOFF = $(HANDOFF_OUT)/$(1)
$(1)_HANDOFF_WORK = $(HANDOFF_WORK)/$(1)
$(1)_HANDOFF_LEF = $$($(1)_HANDOFF)/$(1).lef
$(1)_HANDOFF_LIBS = $$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_HANDOFF)/$(1)_$$(corner).lib)
$(1)_HANDOFF_NETLIST = $$($(1)_HANDOFF)/$(1).v
$(1)_HANDOFF_PHYSICAL = $$($(1)_HANDOFF)/$(1)_physical.v
$(1)_HANDOFF_GDS = $$($(1)_HANDOFF)/$(1).gds
$(1)_HANDOFF_SPEFS = $$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_HANDOFF)/$(1)_$$(corner).spef)
$(1)_HANDOFF_SDCS = $$(foreach mode,$(HANDOFF_MODES),$$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_HANDOFF)/$(1)_$$(mode)_$$(corner).sdc))
$(1)_HANDOFF_SPARE_SOURCE = $$(wildcard $$(HANDOFF_FROM_$(1))/spare_map.tsv)
$(1)_HANDOFF_SPARE_MAP = $$(if $$($(1)_HANDOFF_SPARE_SOURCE),$$($(1)_HANDOFF)/$(1)_spare_map.tsv)
$(1)_HANDOFF_FILES = $$($(1)_HANDOFF_GDS) $$($(1)_HANDOFF_LEF) $$($(1)_HANDOFF_LIBS) $$($(1)_HANDOFF_NETLIST) \
    $$($(1)_HANDOFF_PHYSICAL) $$($(1)_HANDOFF_SPEFS) $$($(1)_HANDOFF_SDCS) $$($(1)_HANDOFF_SPARE_MAP)

$(1)_HANDOFF_DB = $$(HANDOFF_FROM_$(1))/6_final.odb
$(1)_HANDOFF_SPEF_SOURCES = $$(foreach corner,$(HANDOFF_CORNERS),$$(HANDOFF_FROM_$(1))/6_final_$$(corner).spef)
$(1)_HANDOFF_KIT_LIBS = $$(foreach corner,$(HANDOFF_CORNERS),$$(call handoff_kit_libs,$(1),$$(corner)))
$(1)_HANDOFF_ENV = FLOW_BLOCK=$(1) FLOW_OUT=$$($(1)_HANDOFF_WORK) FLOW_VIEW_SOURCE=$$(HANDOFF_FROM_$(1)) \
    FLOW_SDC=$$($(1)_SDC) FLOW_MACROS="$$($(1)_MACROS)" $$(HANDOFF_ENV_$(1))
$(1)_HANDOFF_SETTINGS = $(KIT_SETTINGS) $$($(1)_HANDOFF_ENV) OUTLINE="$$(HANDOFF_OUTLINE_$(1))" \
    LAYERS="$$(HANDOFF_LAYERS_$(1))"
$(1)_HANDOFF_OPENROAD = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

$$($(1)_HANDOFF_WORK)/%.stamp: FORCE
	@scripts/stamp.sh $$@ '$$($(1)_HANDOFF_SETTINGS)' $$($(1)_HANDOFF_STAMP_$$*)

$(1)_HANDOFF_STAMP_views = flow/srb_part/views.tcl flow/lib/parasitics.tcl $$($(1)_COMMON) \
    flow/handoff/outline_lef.py flow/handoff/check_lef.tcl $$($(1)_HANDOFF_DB) $$($(1)_HANDOFF_SPEF_SOURCES) $$($(1)_HANDOFF_KIT_LIBS) \
    $$(if $$(HANDOFF_PART_LIB_$(1)),$$(foreach corner,$(HANDOFF_CORNERS),$$(call HANDOFF_PART_LIB_$(1),$$(corner))))
$(1)_HANDOFF_STAMP_netlist = flow/handoff/netlist.tcl $$($(1)_HANDOFF_DB)
$(1)_HANDOFF_STAMP_copies = flow/handoff/copy.sh $$(HANDOFF_FROM_$(1))/$(SIGNOFF_GDS) $$($(1)_HANDOFF_SPEF_SOURCES) \
    $$($(1)_HANDOFF_SPARE_SOURCE)

# VIEWS
# One views.tcl session for each corner, from the final database and its SPEF of that corner,
# into the work folder. The level's own steps then place the LEF, which is read back and checked
# against the die before it lands, after the Liberty.
$$($(1)_HANDOFF_LEF): $$($(1)_HANDOFF_WORK)/views.stamp
	@mkdir -p $$($(1)_HANDOFF)
	rm -f $$($(1)_HANDOFF_LEF) $$($(1)_HANDOFF_LIBS) $(HANDOFF_MANIFESTS)
	for corner in $(HANDOFF_CORNERS); do \
	    $$($(1)_HANDOFF_ENV) FLOW_CORNER=$$$$corner FLOW_VIEW_CLOCKS=$$($(1)_HANDOFF_WORK)/clocks_$$$$corner.txt \
	        scripts/run_stage.sh $$($(1)_HANDOFF_WORK)/$$$$corner $$($(1)_HANDOFF_OPENROAD) flow/srb_part/views.tcl \
	        || exit 1; \
	done
	$$(call handoff_views_$(1))
	flow/handoff/copy.sh $$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_HANDOFF_WORK)/$(1)_$$(corner).lib \
	    $$($(1)_HANDOFF)/$(1)_$$(corner).lib)
	HANDOFF_DB=$$($(1)_HANDOFF_DB) HANDOFF_LEF=$$($(1)_HANDOFF_WORK)/$(1)_handoff.lef HANDOFF_CELL=$(1) \
	    HANDOFF_OUTLINE="$$(HANDOFF_OUTLINE_$(1))" HANDOFF_OBS_LAYERS="$$(HANDOFF_LAYERS_$(1))" \
	    HANDOFF_REPORT=$$($(1)_HANDOFF_WORK)/lef_check.rpt \
	    scripts/run_stage.sh $$($(1)_HANDOFF_WORK) $$($(1)_HANDOFF_OPENROAD) flow/handoff/check_lef.tcl
	@grep -E '^(fail|LEF CHECK|outline|pins)' $$($(1)_HANDOFF_WORK)/lef_check.rpt
	flow/handoff/copy.sh $$($(1)_HANDOFF_WORK)/$(1)_handoff.lef $$@

$$($(1)_HANDOFF_LIBS): $$($(1)_HANDOFF_LEF)

# NETLISTS
$$($(1)_HANDOFF_NETLIST): $$($(1)_HANDOFF_WORK)/netlist.stamp
	@mkdir -p $$($(1)_HANDOFF)
	rm -f $$($(1)_HANDOFF_NETLIST) $$($(1)_HANDOFF_PHYSICAL) $$($(1)_HANDOFF_NETLIST).partial \
	    $$($(1)_HANDOFF_PHYSICAL).partial $(HANDOFF_MANIFESTS)
	HANDOFF_DB=$$($(1)_HANDOFF_DB) HANDOFF_DIR=$$($(1)_HANDOFF) HANDOFF_CELL=$(1) \
	    scripts/run_stage.sh $$($(1)_HANDOFF_WORK) $$($(1)_HANDOFF_OPENROAD) flow/handoff/netlist.tcl

$$($(1)_HANDOFF_PHYSICAL): $$($(1)_HANDOFF_NETLIST)

# COPIES
# The GDS goes last, since the rule stands for all the copies. A level with spare islands also
# hands off its spare map, which a metal-only fix is planned from.
$$($(1)_HANDOFF_GDS): $$($(1)_HANDOFF_WORK)/copies.stamp
	@mkdir -p $$($(1)_HANDOFF)
	rm -f $$($(1)_HANDOFF_GDS) $$($(1)_HANDOFF_SPEFS) $$($(1)_HANDOFF_SPARE_MAP) $(HANDOFF_MANIFESTS)
	flow/handoff/copy.sh \
	    $$(foreach corner,$(HANDOFF_CORNERS),$$(HANDOFF_FROM_$(1))/6_final_$$(corner).spef $$($(1)_HANDOFF)/$(1)_$$(corner).spef) \
	    $$($(1)_HANDOFF_SPARE_SOURCE) $$($(1)_HANDOFF_SPARE_MAP) $$(HANDOFF_FROM_$(1))/$(SIGNOFF_GDS) $$@

$$($(1)_HANDOFF_SPEFS) $$($(1)_HANDOFF_SPARE_MAP): $$($(1)_HANDOFF_GDS)

# MANIFEST ENTRIES
# Each file with the sources that it was derived from, or the file that it must still be a copy
# of, and each view with the Liberty that it rests on.
$(1)_HANDOFF_MANIFEST = \
    --copy $(1)/$(1).gds=$$(HANDOFF_FROM_$(1))/$(SIGNOFF_GDS) \
    --file $(1)/$(1).lef=$$($(1)_HANDOFF_DB) \
    $$(foreach corner,$(HANDOFF_CORNERS),--file $(1)/$(1)_$$(corner).lib=$$($(1)_HANDOFF_DB)$$(comma)$$(HANDOFF_FROM_$(1))/6_final_$$(corner).spef$$(if \
        $$(HANDOFF_PART_LIB_$(1)),$$(comma)$$(call HANDOFF_PART_LIB_$(1),$$(corner)))) \
    --file $(1)/$(1).v=$$($(1)_HANDOFF_DB) \
    --file $(1)/$(1)_physical.v=$$($(1)_HANDOFF_DB) \
    $$(foreach corner,$(HANDOFF_CORNERS),--copy $(1)/$(1)_$$(corner).spef=$$(HANDOFF_FROM_$(1))/6_final_$$(corner).spef) \
    $$(foreach mode,$(HANDOFF_MODES),$$(foreach corner,$(HANDOFF_CORNERS),--file $(1)/$(1)_$$(mode)_$$(corner).sdc=constraints/$(1)_$$(mode).sdc$$(comma)$$($(1)_HANDOFF_DB)$$(comma)$$(HANDOFF_FROM_$(1))/6_final_$$(corner).spef)) \
    $$(foreach corner,$(HANDOFF_CORNERS),$$(foreach lib,$$(call handoff_kit_libs,$(1),$$(corner)) \
        $$(if $$(HANDOFF_PART_LIB_$(1)),$$(call HANDOFF_PART_LIB_$(1),$$(corner))),--rests $(1)/$(1)_$$(corner).lib=$$(lib))) \
    $$(if $$($(1)_HANDOFF_SPARE_MAP),--copy $(1)/$(1)_spare_map.tsv=$$($(1)_HANDOFF_SPARE_SOURCE) \
        --describe '$(1)/$(1)_spare_map.tsv=$$(HANDOFF_SPARE_NOTE)' --spare-map $(1)/$(1)_spare_map.tsv) \
    --signoff $(1)=$$(HANDOFF_SIGNOFF_$(1))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# STAND-ALONE SDC
# The project's SDC count the port budgets from the mean clock arrival through the sign-off
# command's helper, which chip integration does not have. Each level's SDC is read here in one
# session for each mode and corner, on its final database and that corner's SPEF, with the Liberty
# of sign-off's session for the same mode and corner. sdc.tcl then writes the SDC again with the
# helper's reference register replaced by its early and late clock arrival as numbers.
# $(call handoff_signoff_session,LEVEL,MODE,CORNER)
handoff_signoff_session = $(HANDOFF_SIGNOFF_$(1))/timing/$(2)/$(HANDOFF_CELLS_$(3))
# $(call handoff_inputs,LEVEL,MODE,CORNER,TCL): what sign-off's session read, as Tcl, with the
# partition's view of the hand-off standing in for the one that sign-off read in another tree.
handoff_inputs = $(PYTHON) flow/handoff/signoff_inputs.py $(call handoff_signoff_session,$(1),$(2),$(3)) \
    --out $(4)$(if $(HANDOFF_PART_LIB_$(1)), --candidate $(call HANDOFF_PART_LIB_$(1),$(3)))

# $(call handoff_sdc,LEVEL,MODE,CORNER)
define handoff_sdc
$(1)_HANDOFF_STAMP_sdc_$(2)_$(3) = flow/handoff/sdc.tcl flow/handoff/signoff_session.tcl flow/handoff/signoff_inputs.py constraints/$(1)_$(2).sdc \
    $$($(1)_HANDOFF_DB) $$(HANDOFF_FROM_$(1))/6_final_$(3).spef $$(call handoff_signoff_session,$(1),$(2),$(3))/sta.tcl \
    $$(HANDOFF_SIGNOFF_$(1))/report.json $$(if $$(HANDOFF_PART_LIB_$(1)),$$(call HANDOFF_PART_LIB_$(1),$(3)))

$$($(1)_HANDOFF)/$(1)_$(2)_$(3).sdc: $$($(1)_HANDOFF_WORK)/sdc_$(2)_$(3).stamp
	@mkdir -p $$($(1)_HANDOFF) $$($(1)_HANDOFF_WORK)/sdc_$(2)_$(3)
	rm -f $$@ $(HANDOFF_MANIFESTS)
	$$(call handoff_inputs,$(1),$(2),$(3),$$($(1)_HANDOFF_WORK)/sdc_$(2)_$(3)/signoff.tcl)
	HANDOFF_SDC=constraints/$(1)_$(2).sdc HANDOFF_CORNER=$(3) HANDOFF_DB=$$($(1)_HANDOFF_DB) \
	    HANDOFF_SPEF=$$(HANDOFF_FROM_$(1))/6_final_$(3).spef HANDOFF_INPUTS=$$($(1)_HANDOFF_WORK)/sdc_$(2)_$(3)/signoff.tcl \
	    HANDOFF_TARGET=$$@ scripts/run_stage.sh $$($(1)_HANDOFF_WORK)/sdc_$(2)_$(3) $$($(1)_HANDOFF_OPENROAD) flow/handoff/sdc.tcl
	@grep '^offset' $$($(1)_HANDOFF_WORK)/sdc_$(2)_$(3)/logs/sdc.log | sed 's/^/handoff: $(1) $(2) /'
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# Both SDC are read in one session of sign-off's own timing (its layout, parasitics, Liberty and
# settings), each into a scene of its own: the project's through the helper and the hand-off's
# with its numbers. Every port's worst setup and hold slack must agree within the tolerance.
HANDOFF_SDC_COMPARE = $(HANDOFF_WORK)/sdc_compare.txt
HANDOFF_SDC_TOLERANCE = 0.001
HANDOFF_SDC_LEVELS ?= $(HANDOFF_LEVELS)
HANDOFF_SDC_MODES ?= $(HANDOFF_MODES)
HANDOFF_SDC_CORNERS ?= $(HANDOFF_CORNERS)

# $(call handoff_sdc_session,LEVEL,MODE,CORNER): a session counts as passed only with its own PASS line.
define handoff_sdc_session
echo "handoff-sdc-compare: $(1) $(2) $(3)"; \
folder=$($(1)_HANDOFF_WORK)/sdc_compare_$(2)_$(3); \
mkdir -p $$folder; rm -f $$folder/compare.rpt; \
if $(call handoff_inputs,$(1),$(2),$(3),$$folder/signoff.tcl) --sdc constraints/$(1)_$(2).sdc; then \
    HANDOFF_SDC=constraints/$(1)_$(2).sdc HANDOFF_STANDALONE=$($(1)_HANDOFF)/$(1)_$(2)_$(3).sdc \
        HANDOFF_INPUTS=$$folder/signoff.tcl HANDOFF_REPORT=$$folder/compare.rpt HANDOFF_SESSION="$(1) $(2) $(3)" \
        HANDOFF_TOLERANCE=$(HANDOFF_SDC_TOLERANCE) \
        $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/handoff/sdc_compare.tcl > $$folder/compare.log 2>&1 \
        || status=1; \
else \
    status=1; \
fi; \
grep -qxF 'result $(1) $(2) $(3): PASS' $$folder/compare.rpt 2>/dev/null || status=1; \
sed -n '1,/^$$/p' $$folder/compare.rpt >> $(HANDOFF_SDC_COMPARE) 2>/dev/null \
    || echo 'fail $(1) $(2) $(3): no session report, see '$$folder/compare.log >> $(HANDOFF_SDC_COMPARE); \
grep '^fail ' $$folder/compare.rpt >> $(HANDOFF_SDC_COMPARE) 2>/dev/null; \
grep '^result ' $$folder/compare.rpt >> $(HANDOFF_SDC_COMPARE) 2>/dev/null; \
echo >> $(HANDOFF_SDC_COMPARE);
endef

.PHONY: handoff-sdc-compare
handoff-sdc-compare: $(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach \
    corner,$(HANDOFF_SDC_CORNERS),$($(level)_HANDOFF)/$(level)_$(mode)_$(corner).sdc)))
	@mkdir -p $(HANDOFF_WORK)
	@echo "Stand-alone SDC against the helper, on sign-off's timing sessions" > $(HANDOFF_SDC_COMPARE)
	@echo >> $(HANDOFF_SDC_COMPARE)
	@status=0; start=$$(date +%s); \
	$(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(call \
	    handoff_sdc_session,$(level),$(mode),$(corner))))) \
	echo "run time $$(( $$(date +%s) - start )) s" >> $(HANDOFF_SDC_COMPARE); \
	if [ $$status -eq 0 ]; then echo "HANDOFF SDC COMPARE PASS" >> $(HANDOFF_SDC_COMPARE); \
	else echo "HANDOFF SDC COMPARE FAIL" >> $(HANDOFF_SDC_COMPARE); fi; \
	cat $(HANDOFF_SDC_COMPARE); \
	exit $$status

# The partition's views are the ones that the top was built and signed off on. Those written here
# with the same script must be the same, byte for byte, or the top would be handed off on views
# that differ from the partition's own.
define handoff_views_srb_part
for file in $(foreach corner,$(HANDOFF_CORNERS),srb_part_$(corner).lib) srb_part.lef; do \
    cmp -s $(srb_part_HANDOFF_WORK)/$$file $(HANDOFF_FROM_srb_part)/$$file \
        || { echo "handoff: $(srb_part_HANDOFF_WORK)/$$file differs from $(HANDOFF_FROM_srb_part)/$$file, which the top was built on"; exit 1; }; \
done
cp $(srb_part_HANDOFF_WORK)/srb_part.lef $(srb_part_HANDOFF_WORK)/srb_part_handoff.lef
endef

# The top's abstract covers its bounding box. Its outline is written in from the specification,
# and check_lef.tcl holds it to the die.
define handoff_views_srb_top
$(PYTHON) flow/handoff/outline_lef.py $(srb_top_HANDOFF_WORK)/srb_top.lef $(srb_top_HANDOFF_WORK)/srb_top_handoff.lef \
    --outline "$(HANDOFF_OUTLINE_srb_top)" --layers "$(HANDOFF_LAYERS_srb_top)"
endef

# PORT COMPARISON
# The top's port arcs at the slow and fast corners against its sign-off port figures.
HANDOFF_COMPARE_CORNERS = slow fast
HANDOFF_COMPARE = $(srb_top_HANDOFF)/port_compare.txt
HANDOFF_COMPARE_TIMING = $(foreach corner,$(HANDOFF_COMPARE_CORNERS),$(HANDOFF_SIGNOFF_srb_top)/timing/func/$(HANDOFF_CELLS_$(corner)))
srb_top_HANDOFF_STAMP_compare = flow/handoff/port_compare.py constraints/srb_top_func.sdc $(HANDOFF_SIGNOFF_srb_top)/report.json \
    $(foreach folder,$(HANDOFF_COMPARE_TIMING),$(folder)/effective.sdc $(folder)/sta.tsv $(folder)/sta.tcl)

$(HANDOFF_COMPARE): $(srb_top_HANDOFF_WORK)/compare.stamp $(srb_top_HANDOFF_LEF)
	rm -f $@ $(HANDOFF_MANIFESTS)
	$(PYTHON) flow/handoff/port_compare.py --signoff $(HANDOFF_SIGNOFF_srb_top) --sdc constraints/srb_top_func.sdc \
	    --mode func --out $@ \
	    $(foreach corner,$(HANDOFF_COMPARE_CORNERS),--view $(corner)=$(srb_top_HANDOFF)/srb_top_$(corner).lib \
	        --clocks $(corner)=$(srb_top_HANDOFF_WORK)/clocks_$(corner).txt --timing $(corner)=$(HANDOFF_CELLS_$(corner)) \
	        --kit-lib $(corner)=$(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_$(HANDOFF_CELLS_$(corner)).lib)
	@sed -n '/^## Overall/,/^$$/p' $@

srb_top_HANDOFF_FILES += $(HANDOFF_COMPARE)
srb_top_HANDOFF_MANIFEST += --file srb_top/port_compare.txt=$(HANDOFF_SIGNOFF_srb_top)/report.json

# The manifest is written on every run, since the commit and the state of the tree change without
# the hand-off's sources. It fails on a missing or empty file and on a sign-off that does not hold.
.PHONY: handoff
handoff: $(foreach level,$(HANDOFF_LEVELS),$($(level)_HANDOFF_FILES))
	@echo "handoff: checking $(HANDOFF_OUT) and writing its manifest"
	@$(PYTHON) flow/handoff/manifest.py $(HANDOFF_OUT) --threads $(THREADS) \
	    $(if $(filter 1,$(HANDOFF_REQUIRE_SIGNOFF)),--require-signoff) \
	    $(if $(filter 1,$(HANDOFF_ACCEPT_TOOL_OPEN)),--accept-tool-open) \
	    $(if $(HANDOFF_RECORDED_BUILD),--recorded-as $(HANDOFF_RECORDED_BUILD)=build) \
	    $(foreach level,$(HANDOFF_LEVELS),$($(level)_HANDOFF_MANIFEST))
	@head -n 4 $(HANDOFF_OUT)/manifest.txt
