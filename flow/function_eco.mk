# RELEASE 1.1: FUNCTIONAL ECO
# Release 1.0's RTL and scripts stay as they are, so that make rebuilds its databases, and the
# ECO starts from them. Its RTL and bench changes are a patch, applied to a copy of the sources.
# The partition's change is then copied into release 1.0's routed partition as a scripted stage,
# in a build folder of its own, and the top keeps release 1.0's layout, with the ECO partition's
# views and GDS.
ECO_PATCH = eco/release_1_1.patch
ECO_SRC = $(BUILD)/eco_src
ECO_SRC_FILES = $(sort $(wildcard rtl/* tb/* tb/cells/* designs/*)) tests/cases/model_cases.txt

# PATCHED SOURCES
# Design files name their sources from the project's root, so the copies point at the copy.
$(ECO_SRC)/patch.stamp: FORCE
	@scripts/stamp.sh $@ '$(ECO_SRC)' $(ECO_PATCH) $(ECO_SRC_FILES)

$(ECO_SRC)/applied: $(ECO_SRC)/patch.stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/designs $(ECO_SRC)/tests
	mkdir -p $(ECO_SRC)/tests/cases
	cp -r rtl tb designs $(ECO_SRC)/
	cp tests/cases/model_cases.txt $(ECO_SRC)/tests/cases/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	sed -i -e 's|"rtl/|"$(ECO_SRC)/rtl/|g' -e 's|"tb/|"$(ECO_SRC)/tb/|g' -e 's|"rtl"|"$(ECO_SRC)/rtl"|g' \
	    -e 's|"tests/cases/|"$(ECO_SRC)/tests/cases/|g' $(ECO_SRC)/designs/*.json
	touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

# PARTITION
srb_part_eco_OUT = $(BUILD)/srb_part_eco
ECO_PART_ENV = FLOW_BLOCK=srb_part FLOW_OUT=$(srb_part_eco_OUT) FLOW_SDC=$(srb_part_SDC) \
    FLOW_MACROS="$(srb_part_MACROS)"
ECO_PART_SETTINGS = $(KIT_SETTINGS) $(ECO_PART_ENV)
ECO_PART_OPENROAD = $(ECO_PART_ENV) scripts/run_stage.sh $(srb_part_eco_OUT) \
    $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)
ECO_START_DB = $(srb_part_OUT)/6_final.odb
ECO_START_DEF = $(srb_part_OUT)/6_final.def
ECO_START_NETLIST = $(srb_part_OUT)/6_final.v

# Each stage's stamp hashes its scripts and the content of the release 1.0 files that it reads.
# Synthesis hashes the patched RTL alone, listed when the stamp is made, so that a change of the
# bench does not run the ECO again.
$(srb_part_eco_OUT)/%.stamp: FORCE | $(ECO_START_DB) $(ECO_SRC)/applied
	@scripts/stamp.sh $@ '$(ECO_PART_SETTINGS)' $(ECO_PART_STAMP_$*)

ECO_PART_STAMP_synth = flow/synth.tcl $$(find $(ECO_SRC)/rtl -type f | sort) $(srb_part_KIT_LIBS)
ECO_PART_STAMP_cones = flow/eco/netlists.tcl flow/eco/cones.py $(ECO_START_NETLIST)
ECO_PART_STAMP_patch = flow/srb_part/function_eco.tcl flow/lib/routing.tcl $(srb_part_COMMON) $(ECO_START_DB)
ECO_PART_STAMP_final = flow/srb_part/final.tcl flow/srb_part/clock_arrivals.tcl flow/lib/parasitics.tcl \
    $(srb_part_COMMON) $(srb_part_OUT)/scan_chains.txt
ECO_PART_STAMP_gds = scripts/stream_gds.py $(KIT_MAP) $(srb_part_LEFS) $(srb_part_KIT_GDS)
ECO_PART_STAMP_views = flow/srb_part/views.tcl flow/lib/parasitics.tcl $(srb_part_COMMON)

$(srb_part_eco_OUT)/1_synth.v: $(srb_part_eco_OUT)/synth.stamp
	$(ECO_PART_ENV) FLOW_DESIGN=srb_part FLOW_CLOCK_PERIOD=$(srb_part_CLOCK_PERIOD) \
	    FLOW_ABC_PERIOD=$(srb_part_CLOCK_PERIOD) FLOW_RTL_FILES=$(ECO_SRC)/rtl/srb_part.v \
	    FLOW_RTL_DIRS=$(ECO_SRC)/rtl scripts/run_stage.sh $(srb_part_eco_OUT) $(YOSYS) -c flow/synth.tcl

# The changed registers' cones, found by simulating both netlists on the same random vectors.
$(srb_part_eco_OUT)/function_eco_changes.tcl: $(srb_part_eco_OUT)/cones.stamp $(srb_part_eco_OUT)/1_synth.v
	$(ECO_PART_ENV) FLOW_DESIGN=srb_part FLOW_ECO_NEW_NETLIST=$(srb_part_eco_OUT)/1_synth.v \
	    FLOW_ECO_ROUTED_NETLIST=$(ECO_START_NETLIST) \
	    scripts/run_stage.sh $(srb_part_eco_OUT) $(YOSYS) -c flow/eco/netlists.tcl
	python3 flow/eco/cones.py \
	    --new $(srb_part_eco_OUT)/function_eco_new.json --routed $(srb_part_eco_OUT)/function_eco_routed.json \
	    --liberty $(srb_part_KIT_LIBS) --inserted 'scan_out*' --prefix release_1_1 \
	    --tcl $@.partial --report $(srb_part_eco_OUT)/reports/function_eco_cones.rpt \
	    > $(srb_part_eco_OUT)/logs/cones.log 2>&1 || { cat $(srb_part_eco_OUT)/logs/cones.log; exit 1; }
	mv $@.partial $@

# Patch, sweep, placement and routing on release 1.0's final database.
$(srb_part_eco_OUT)/5_5_function_eco.odb: $(srb_part_eco_OUT)/patch.stamp \
    $(srb_part_eco_OUT)/function_eco_changes.tcl
	$(ECO_PART_ENV) FLOW_ECO_START=$(ECO_START_DB) FLOW_ECO_CHANGES=$(srb_part_eco_OUT)/function_eco_changes.tcl \
	    scripts/run_stage.sh $(srb_part_eco_OUT) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	    flow/srb_part/function_eco.tcl

# The final stage is release 1.0's own, and reads the stage before it under that stage's name.
$(srb_part_eco_OUT)/6_final.odb: $(srb_part_eco_OUT)/final.stamp $(srb_part_eco_OUT)/5_5_function_eco.odb
	ln -sf 5_5_function_eco.odb $(srb_part_eco_OUT)/5_4_slew_eco.odb
	cp $(srb_part_OUT)/scan_chains.txt $(srb_part_eco_OUT)/scan_chains.txt
	$(ECO_PART_OPENROAD) flow/srb_part/final.tcl
	python3 flow/eco/wire_changes.py $(ECO_START_DEF) $(srb_part_eco_OUT)/6_final.def \
	    --report $(srb_part_eco_OUT)/reports/function_eco_wires.txt

$(srb_part_eco_OUT)/6_final.def $(srb_part_eco_OUT)/6_final.v: $(srb_part_eco_OUT)/6_final.odb

$(srb_part_eco_OUT)/6_final.gds: $(srb_part_eco_OUT)/gds.stamp $(srb_part_eco_OUT)/6_final.odb
	scripts/run_stage.sh $(srb_part_eco_OUT) $(KLAYOUT) -zz -rd def_file=$(srb_part_eco_OUT)/6_final.def -rd gds_file=$@ \
	    -rd lef_files="$(abspath $(srb_part_LEFS))" -rd gds_files="$(srb_part_KIT_GDS)" -rd map_file=$(KIT_MAP) \
	    -r scripts/stream_gds.py

srb_part_eco_VIEW_LEF = $(srb_part_eco_OUT)/srb_part.lef
srb_part_eco_VIEW_LIBS = $(foreach corner,$(srb_part_VIEW_CORNERS),$(srb_part_eco_OUT)/srb_part_$(corner).lib)

$(srb_part_eco_VIEW_LEF): $(srb_part_eco_OUT)/views.stamp $(srb_part_eco_OUT)/6_final.odb
	rm -f $(srb_part_eco_VIEW_LEF) $(srb_part_eco_VIEW_LIBS)
	for corner in $(srb_part_VIEW_CORNERS); do \
	    FLOW_CORNER=$$corner $(ECO_PART_OPENROAD) flow/srb_part/views.tcl || exit 1; \
	done

$(srb_part_eco_VIEW_LIBS): $(srb_part_eco_VIEW_LEF)

.PHONY: eco-part eco-part-views
eco-part: $(srb_part_eco_OUT)/6_final.gds
eco-part-views: $(srb_part_eco_VIEW_LEF)

# TOP
# Release 1.0's top, with its database, netlist and parasitics copied into a folder of its own and
# its GDS streamed again with the ECO partition's GDS, so that sign-off, the own checks and the
# hand-off read the ECO top from one place.
srb_top_eco_OUT = $(BUILD)/srb_top_eco
ECO_TOP_GDS_FILES = $(filter-out $(SRB_PART_GDS),$(srb_top_KIT_GDS)) $(srb_part_eco_OUT)/6_final.gds
ECO_TOP_LEFS = $(filter-out $(srb_top_PART_LEF),$(srb_top_LEFS)) $(srb_part_eco_VIEW_LEF)
ECO_TOP_COPIES = 6_final.odb 6_final.def 6_final.v 6_final_fast.spef 6_final_typ.spef 6_final_slow.spef \
    scan_chains.txt

$(srb_top_eco_OUT)/gds.stamp: FORCE
	@scripts/stamp.sh $@ '$(KIT_SETTINGS)' scripts/stream_gds.py $(KIT_MAP) $(ECO_TOP_LEFS)

$(srb_top_eco_OUT)/6_final.odb: $(srb_top_OUT)/6_final.odb
	mkdir -p $(srb_top_eco_OUT)
	for file in $(ECO_TOP_COPIES); do cp $(srb_top_OUT)/$$file $(srb_top_eco_OUT)/$$file || exit 1; done

$(srb_top_eco_OUT)/6_final.gds: $(srb_top_eco_OUT)/gds.stamp $(srb_top_eco_OUT)/6_final.odb \
    $(srb_part_eco_OUT)/6_final.gds $(srb_part_eco_VIEW_LEF)
	scripts/run_stage.sh $(srb_top_eco_OUT) $(KLAYOUT) -zz -rd def_file=$(srb_top_eco_OUT)/6_final.def -rd gds_file=$@ \
	    -rd lef_files="$(abspath $(ECO_TOP_LEFS))" -rd gds_files="$(ECO_TOP_GDS_FILES)" -rd map_file=$(KIT_MAP) \
	    -r scripts/stream_gds.py

.PHONY: eco-top
eco-top: $(srb_top_eco_OUT)/6_final.gds

# TOP KEPT
# The ECO top's database must be release 1.0's, byte for byte. Sign-off's frozen check refuses a
# start that is the final layout itself, so this comparison stands in for it.
ECO_TOP_KEPT_START ?= $(srb_top_OUT)/6_final.odb
ECO_TOP_KEPT_END ?= $(srb_top_eco_OUT)/6_final.odb

.PHONY: check-top-kept
check-top-kept:
	@test -s $(ECO_TOP_KEPT_START) && test -s $(ECO_TOP_KEPT_END) \
	    || { echo "top kept: a database is missing or empty"; exit 1; }
	@cmp -s $(ECO_TOP_KEPT_START) $(ECO_TOP_KEPT_END) \
	    || { echo "top kept: $(ECO_TOP_KEPT_END) differs from $(ECO_TOP_KEPT_START)"; exit 1; }
	@echo "top kept: $(ECO_TOP_KEPT_END) is $(ECO_TOP_KEPT_START), byte for byte"
