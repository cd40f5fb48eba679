THREADS ?= 4
BUILD ?= build
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout

export THREADS
export YOSYS_MAX_THREADS := $(THREADS)

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
KIT_SETTINGS = PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS)

# A target whose recipe fails is removed, so that a check that fails after a stage wrote its
# output leaves nothing that a later make would take as done.
.DELETE_ON_ERROR:

.PHONY: FORCE
FORCE:

# BLOCK FLOW
# Each block's fragment sets NAME_RTL_FILES, NAME_RTL_DIRS, NAME_MACROS, NAME_CLOCK_PERIOD and
# NAME_SDC, and may set NAME_ABC_PERIOD, then calls this template with the block name and the
# prefix of its targets.
# A stage reruns when its stamp changes, and a stamp changes only with the hash of its inputs.
define block_flow
$(1)_OUT := $(BUILD)/$(1)
$(1)_LIB := $(sort $(wildcard flow/lib/*.tcl))
$(1)_COMMON = $$($(1)_LIB) flow/$(1)/setup.tcl $$($(1)_SDC)
$(1)_KIT_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $$(foreach macro,$$($(1)_MACROS),$(KIT_REF)/sg13g2_sram/lib/$$(macro)_slow_1p08V_125C.lib)
$(1)_LEFS = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $$(foreach macro,$$($(1)_MACROS),$(KIT_REF)/sg13g2_sram/lef/$$(macro).lef)
$(1)_KIT_GDS = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $$(foreach macro,$$($(1)_MACROS),$(KIT_REF)/sg13g2_sram/gds/$$(macro).gds)
$(1)_SOURCES = $$(or $$(shell cat $$($(1)_OUT)/synth.deps 2>/dev/null),$$(wildcard $$(addsuffix /*.v,$$($(1)_RTL_DIRS))))
$(1)_ENV = FLOW_BLOCK=$(1) FLOW_OUT=$$($(1)_OUT) FLOW_SDC=$$($(1)_SDC) FLOW_MACROS="$$($(1)_MACROS)"
$(1)_SETTINGS = $(KIT_SETTINGS) $$($(1)_ENV) RTL_FILES="$$($(1)_RTL_FILES)" RTL_DIRS="$$($(1)_RTL_DIRS)"$$(if \
    $$($(1)_ABC_PERIOD), ABC_PERIOD=$$($(1)_ABC_PERIOD))
$(1)_OPENROAD = $$($(1)_ENV) scripts/run_stage.sh $$($(1)_OUT) \
    $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

$$($(1)_OUT)/%.stamp: FORCE
	@scripts/stamp.sh $$@ '$$($(1)_SETTINGS)' $$($(1)_STAMP_$$*)

$(1)_STAMP_synth = flow/synth.tcl $$($(1)_SOURCES) $$($(1)_RTL_FILES) $$($(1)_KIT_LIBS)
$(1)_STAMP_floorplan = flow/$(1)/floorplan.tcl $$($(1)_COMMON)
$(1)_STAMP_place_gp = $$($(1)_COMMON)
$(1)_STAMP_place = $$($(1)_COMMON)
$(1)_STAMP_cts = flow/$(1)/clock.tcl $$($(1)_COMMON)
$(1)_STAMP_eco = flow/$(1)/eco.tcl $$($(1)_COMMON)
$(1)_STAMP_grt = flow/$(1)/global_route.tcl $$($(1)_COMMON)
$(1)_STAMP_route = flow/$(1)/detail_route.tcl $$($(1)_COMMON)
$(1)_STAMP_final = flow/$(1)/final.tcl $$($(1)_COMMON)
$(1)_STAMP_gds = scripts/def_to_gds.py $(KIT_MAP) $$($(1)_LEFS) $$($(1)_KIT_GDS)
$(1)_PICTURE = $$(or $$($(1)_PICTURE_SCRIPT),scripts/layout_picture.py)
$(1)_STAMP_picture = flow/lib/picture.tcl $$($(1)_PICTURE)

# Synthesis lists the RTL files that it used in synth.deps. The stamp is rewritten from that
# list at once, so that a first run, which hashed the whole RTL folder, is not repeated.
$$($(1)_OUT)/1_synth.v: $$($(1)_OUT)/synth.stamp
	$$($(1)_ENV) FLOW_DESIGN=$(1) FLOW_CLOCK_PERIOD=$$($(1)_CLOCK_PERIOD) \
	    FLOW_ABC_PERIOD=$$(or $$($(1)_ABC_PERIOD),$$($(1)_CLOCK_PERIOD)) \
	    FLOW_RTL_FILES="$$($(1)_RTL_FILES)" FLOW_RTL_DIRS="$$($(1)_RTL_DIRS)" \
	    scripts/run_stage.sh $$($(1)_OUT) $(YOSYS) -c flow/synth.tcl
	@scripts/stamp.sh $$($(1)_OUT)/synth.stamp '$$($(1)_SETTINGS)' flow/synth.tcl \
	    $$$$(cat $$($(1)_OUT)/synth.deps) $$($(1)_RTL_FILES) $$($(1)_KIT_LIBS)
	touch $$@
	ln -sf 1_synth.v $$($(1)_OUT)/synth.v

$$($(1)_OUT)/2_floorplan.odb: $$($(1)_OUT)/floorplan.stamp $$($(1)_OUT)/1_synth.v
	$$($(1)_OPENROAD) flow/$(1)/floorplan.tcl

$$($(1)_OUT)/3_place_gp.odb: $$($(1)_OUT)/place_gp.stamp $$($(1)_OUT)/2_floorplan.odb
	$$($(1)_OPENROAD) flow/lib/global_place.tcl

$$($(1)_OUT)/3_place.odb: $$($(1)_OUT)/place.stamp $$($(1)_OUT)/3_place_gp.odb
	$$($(1)_OPENROAD) flow/lib/detail_place.tcl

$$($(1)_OUT)/4_cts.odb: $$($(1)_OUT)/cts.stamp $$($(1)_OUT)/3_place.odb
	$$($(1)_OPENROAD) flow/$(1)/clock.tcl

$$($(1)_OUT)/5_eco.odb: $$($(1)_OUT)/eco.stamp $$($(1)_OUT)/4_cts.odb
	$$($(1)_OPENROAD) flow/$(1)/eco.tcl

$$($(1)_OUT)/5_1_grt.odb: $$($(1)_OUT)/grt.stamp $$($(1)_OUT)/5_eco.odb
	$$($(1)_OPENROAD) flow/$(1)/global_route.tcl

$$($(1)_OUT)/5_2_route.odb: $$($(1)_OUT)/route.stamp $$($(1)_OUT)/5_1_grt.odb
	$$($(1)_OPENROAD) flow/$(1)/detail_route.tcl

# The final stage writes the database, its DEF and the netlist together.
$$($(1)_OUT)/6_final.odb: $$($(1)_OUT)/final.stamp $$($(1)_OUT)/5_2_route.odb
	$$($(1)_OPENROAD) flow/$(1)/final.tcl

$$($(1)_OUT)/6_final.def $$($(1)_OUT)/6_final.v: $$($(1)_OUT)/6_final.odb

# The GDS is streamed from the DEF with the kit's cell and SRAM layouts. It depends on the
# database, since make does not see a rewritten DEF that has no recipe of its own.
$$($(1)_OUT)/6_final.gds: $$($(1)_OUT)/gds.stamp $$($(1)_OUT)/6_final.odb
	scripts/run_stage.sh $$($(1)_OUT) $(KLAYOUT) -zz -rd def_file=$$($(1)_OUT)/6_final.def -rd gds_file=$$@ \
	    -rd lef_files="$$(abspath $$($(1)_LEFS))" -rd gds_files="$$($(1)_KIT_GDS)" -rd map_file=$(KIT_MAP) \
	    -r scripts/def_to_gds.py

$$($(1)_OUT)/layout.png: $$($(1)_OUT)/picture.stamp $$($(1)_OUT)/3_place.odb
	$$($(1)_ENV) FLOW_PICTURE_DB=$$($(1)_OUT)/3_place.odb scripts/run_stage.sh $$($(1)_OUT) \
	    $(OPENROAD) -no_init -no_splash -exit flow/lib/picture.tcl
	scripts/run_stage.sh $$($(1)_OUT) $(KLAYOUT) -zz -rd def_file=$$($(1)_OUT)/3_place.def -rd png_file=$$@ \
	    -rd lef_files="$$(abspath $$($(1)_LEFS))" -r $$($(1)_PICTURE)

.PHONY: $(2)-synth $(2)-floorplan $(2)-gpl $(2)-place $(2)-cts $(2)-eco $(2)-picture
.PHONY: $(2)-grt $(2)-route $(2)-final $(2)-gds
$(2)-synth: $$($(1)_OUT)/1_synth.v
$(2)-floorplan: $$($(1)_OUT)/2_floorplan.odb
$(2)-gpl: $$($(1)_OUT)/3_place_gp.odb
$(2)-place: $$($(1)_OUT)/3_place.odb $$($(1)_OUT)/layout.png
$(2)-cts: $$($(1)_OUT)/4_cts.odb
$(2)-eco: $$($(1)_OUT)/5_eco.odb
$(2)-picture: $$($(1)_OUT)/layout.png
$(2)-grt: $$($(1)_OUT)/5_1_grt.odb
$(2)-route: $$($(1)_OUT)/5_2_route.odb
$(2)-final: $$($(1)_OUT)/6_final.odb
$(2)-gds: $$($(1)_OUT)/6_final.gds
endef

include flow/srb_part/part.mk
-include flow/srb_top/top.mk
include flow/release.mk
include flow/checks.mk
include flow/grid.mk
include flow/power.mk
include flow/scanflush.mk
include flow/flat.mk
include flow/signoff.mk
include flow/handoff.mk
include flow/spare_eco.mk
include flow/wire_rc.mk
include flow/fill.mk
include flow/spares.mk

# TESTS
# The README's test command. Each signoff run gets its own folder, since a run empties it.
SIGNOFF ?= signoff
TEST_OUT = $(BUILD)/test

.PHONY: test test-model test-function test-mutants-lines test-xreset test-flow test-early test-negative
test: test-model test-function test-mutants-lines test-xreset test-current-density test-merged-grid test-power-reports test-density-windows test-power-runs test-flow test-early test-negative

# The reference model against its hand-worked cases.
MODEL_OUT = $(BUILD)/model

test-model:
	mkdir -p $(MODEL_OUT)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --Mdir $(MODEL_OUT)/obj \
	    --top-module srb_model_tb -o model_tb tb/srb_model.sv tb/srb_model_tb.sv > $(MODEL_OUT)/build.log 2>&1
	$(MODEL_OUT)/obj/model_tb +cases=tests/cases/model_cases.txt > $(MODEL_OUT)/cases.log
	grep -v '^- ' $(MODEL_OUT)/cases.log
	! grep -q 'BENCH FAIL' $(MODEL_OUT)/cases.log
	grep -qx 'BENCH PASS' $(MODEL_OUT)/cases.log

# Both levels' benches with coverage and mutants, the partition's own bench among them.
test-function:
	$(SIGNOFF) lock
	$(SIGNOFF) run signoff/srb_part_spare.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out $(TEST_OUT)/srb_part_spare_function
	$(SIGNOFF) run signoff/srb_top_spare.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out $(TEST_OUT)/srb_top_spare_function

# signoff draws its mutants over all modules, so the saturation guard, the pair's single threshold
# set and the register port's own acknowledge get mutants of their own.
test-mutants-lines:
	THREADS=$(THREADS) OUT=$(BUILD)/mutants_lines tests/mutants/lines.sh

XRESET_DESIGN ?= designs/srb_top.json
XRESET_ID ?= 53524203

test-xreset:
	BUILD=$(abspath $(BUILD))/xreset DESIGN=$(XRESET_DESIGN) XRESET_ID=$(XRESET_ID) tests/xreset/run.sh

# CI places the top on the placed partition's abstract, since routing the partition takes most
# of an hour.
CI_VIEWS = SRB_PART_VIEWS=placed

test-flow:
	$(MAKE) $(CI_VIEWS) part-place check-floorplan top-place check-top

test-early: test-flow
	$(SIGNOFF) run signoff/srb_part.toml --early $(srb_part_OUT)/3_place.odb -j $(THREADS) --out $(TEST_OUT)/srb_part_early
	$(SIGNOFF) run signoff/srb_top.toml --early $(srb_top_OUT)/3_place.odb -D part_views=$(srb_top_OUT)/part \
	    -j $(THREADS) --out $(TEST_OUT)/srb_top_early

# The flat timing, clock and hand-off SDC cases need both levels' sign-off outputs, and the spare
# cases the spare levels, their filled GDS and views, so make signoff runs them as steps of their
# own (flat_timing_cases and spare_cases). The mask, view and kept-top cases belong to the checks of
# releases 1.1 and 1.3, which this commit does not build.
NEGATIVE_SPARE_CASES = top_spare_output top_spare_scan_enable top_spare_unmapped floorplan_spare_scan_enable \
    spares_island_removed spares_top_island_removed spares_map_stale spares_top_reg_clk \
    spares_used_listed_free spares_used_net spares_used_unparsed spares_used_island_full spares_mark_net spares_nearest_used \
    top_spare_used_free
NEGATIVE_SIGNOFF_CASES = flat_missing_spef flat_short_period flat_unannotated_net clock_tight_window \
    handoff_sdc_offset
NEGATIVE_OLD_CASES = masks_cell_moved metal_views_pin top_kept_differs
NEGATIVE_CASES = $(filter-out $(NEGATIVE_SIGNOFF_CASES) $(NEGATIVE_SPARE_CASES) $(NEGATIVE_OLD_CASES),\
    $(basename $(notdir $(wildcard tests/cases/negative/*.case))))

test-negative:
	THREADS=$(THREADS) tests/negative/run.sh $(NEGATIVE_CASES)
