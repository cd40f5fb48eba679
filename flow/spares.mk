# SPARE ISLANDS
# make check-spares-part and make check-spares-top check the spare islands of a level's final DEF
# against its spare map and the island plan of its spare stage (scripts/check_spares.py): every
# island complete, the map true to the DEF, the island count of the plan, every island centre in a
# region, and every logic cell outside a waived box within reach of an island. The report goes to
# SPARES_OUT/LEVEL.rpt. SPARES_PART_DIR and SPARES_TOP_DIR name the level folders, and the DEF,
# map and plan can each be named apart, as for a trial that wrote no DEF.
SPARES_PART_DIR ?= $(BUILD)/srb_part_spare
SPARES_TOP_DIR ?= $(BUILD)/srb_top_spare
SPARES_PART_DEF ?= $(SPARES_PART_DIR)/6_final.def
SPARES_TOP_DEF ?= $(SPARES_TOP_DIR)/6_final.def
SPARES_PART_MAP ?= $(SPARES_PART_DIR)/spare_map.tsv
SPARES_TOP_MAP ?= $(SPARES_TOP_DIR)/spare_map.tsv
SPARES_PART_PLAN ?= $(SPARES_PART_DIR)/reports/spare_plan.rpt
SPARES_TOP_PLAN ?= $(SPARES_TOP_DIR)/reports/spare_plan.rpt
SPARES_OUT ?= $(BUILD)/spares
SPARES_LEF = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# The reach and the boxes, in um, are the specification's. They are given here apart from the
# stage's own settings, so that a change there cannot widen what the check accepts.
SPARES_REACH = 150.0
SPARES_PART_REGIONS = 18.24,195.12,1616.16,408.43 1404.05,408.43,1616.16,793.80
SPARES_PART_WAIVE = --waive 1500,190,1620,310 \
    'dense rows at the port corner, where no place with room for an island lies within reach'
SPARES_TOP_REGIONS = 1664.16,3.78,1904.16,2441.88 1904.16,3.78,3524.16,311.92
SPARES_TOP_WAIVE =
# Every register of a clock named here (outside the waived boxes) lies within reach of an island
# whose spare flops that clock drives: at the top the register port's clock, so that a fix in its
# front end finds a flop of its own clock. The top's core_clk is not held to it (a listed weakness).
SPARES_PART_CLOCKS = core_clk
SPARES_TOP_CLOCKS = reg_clk

# $(call spares_check,LEVEL,KEY)
define spares_check
	@mkdir -p $(SPARES_OUT)
	python3 scripts/check_spares.py --level $(1) --def $(SPARES_$(2)_DEF) --map $(SPARES_$(2)_MAP) \
	    --plan $(SPARES_$(2)_PLAN) --lef $(SPARES_LEF) --reach $(SPARES_REACH) \
	    $(addprefix --region ,$(SPARES_$(2)_REGIONS)) $(SPARES_$(2)_WAIVE) \
	    $(addprefix --clock-reach ,$(SPARES_$(2)_CLOCKS)) --report $(SPARES_OUT)/$(1).rpt
endef

.PHONY: check-spares-part check-spares-top
check-spares-part:
	$(call spares_check,srb_part,PART)

check-spares-top:
	$(call spares_check,srb_top,TOP)

# NEAREST SPARES
# make nearest-spares SPARES_AT=X,Y (um) or SPARES_AT=INSTANCE lists the nearest free spares of
# each cell, kind or family in SPARES_CELLS (sg13g2_buf_1, flop_0 or nand2), SPARES_COUNT of each,
# at the partition or, with SPARES_LEVEL=top, at the top. The level's DEF is read where it exists,
# to leave out the spares that a fix has taken already.
SPARES_LEVEL ?= part
SPARES_AT ?=
SPARES_CELLS ?=
SPARES_COUNT ?= 3
SPARES_KEY = $(if $(filter top srb_top,$(SPARES_LEVEL)),TOP,$(if $(filter part srb_part,$(SPARES_LEVEL)),PART))

.PHONY: nearest-spares
nearest-spares:
	@test -n "$(SPARES_KEY)" || { echo "nearest-spares: SPARES_LEVEL is part or top, not $(SPARES_LEVEL)" >&2; exit 1; }
	@test -n "$(SPARES_AT)" || { echo "nearest-spares: give SPARES_AT=X,Y in um or SPARES_AT=INSTANCE" >&2; exit 1; }
	@case '$(SPARES_AT)' in *,*) place="--at $(SPARES_AT)";; *) place="--near $(SPARES_AT)";; esac; \
	python3 scripts/nearest_spares.py --map $(SPARES_$(SPARES_KEY)_MAP) --lef $(SPARES_LEF) \
	    $(addprefix --def ,$(wildcard $(SPARES_$(SPARES_KEY)_DEF))) $$place \
	    $(addprefix --cell ,$(SPARES_CELLS)) --count $(SPARES_COUNT)

# USED SPARES
# make mark-spares SPARES_USED=FILE writes the level's map (SPARES_LEVEL) again with the spares
# of the list (instance and net, tab-separated) marked used in SPARES_RELEASE, after checking each
# against the level's DEF (scripts/mark_spares.py), into SPARES_MARKED.
SPARES_USED ?=
SPARES_RELEASE ?= 1.3
SPARES_MARKED ?= $(SPARES_OUT)/$(SPARES_LEVEL)_spare_map.tsv

.PHONY: mark-spares
mark-spares:
	@test -n "$(SPARES_KEY)" || { echo "mark-spares: SPARES_LEVEL is part or top, not $(SPARES_LEVEL)" >&2; exit 1; }
	@test -n "$(SPARES_USED)" || { echo "mark-spares: give SPARES_USED=FILE" >&2; exit 1; }
	python3 scripts/mark_spares.py --map $(SPARES_$(SPARES_KEY)_MAP) --used $(SPARES_USED) \
	    --release $(SPARES_RELEASE) --def $(SPARES_$(SPARES_KEY)_DEF) --lef $(SPARES_LEF) --out $(SPARES_MARKED)

# make test-spares wires spares of one island at each level in a copy of the level's final DEF
# (tests/cases/spares/use_spares.py), marks them used in a nine-column map, and runs the spare
# check and the nearest-spare listing on the copy. The partition uses two inverters and two NOR2
# of island i05, the top a flop and a NAND2 of island i03 near the register port.
SPARES_TEST = $(SPARES_OUT)/used
SPARES_PART_USE = --island 05 --kinds inv_0,nor2_0,inv_1,nor2_1
SPARES_TOP_USE = --island 03 --kinds flop_0,nand2_0

# Spares that a map already lists as used (release 1.3's maps list the fix's): the case's counts
# add to them. $(call spares_in_use,MAP)
spares_in_use = $(shell awk -F'\t' 'NF >= 9 && $$8 != "-" && $$8 != "release"' $(1) | wc -l)

# $(call spares_used_case,LEVEL,KEY,TARGET,NEWLY USED COUNT)
define spares_used_case
	rm -rf $(SPARES_TEST)/$(1)
	mkdir -p $(SPARES_TEST)/$(1)/reports
	cp $(SPARES_$(2)_PLAN) $(SPARES_TEST)/$(1)/reports/spare_plan.rpt
	python3 tests/cases/spares/use_spares.py $(SPARES_$(2)_DEF) $(SPARES_TEST)/$(1)/6_final.def \
	    --map $(SPARES_$(2)_MAP) --lef $(SPARES_LEF) $(SPARES_$(2)_USE) --prefix eco13_spare \
	    --used $(SPARES_TEST)/$(1)/used.tsv --moves $(SPARES_TEST)/$(1)/moves.txt
	python3 scripts/mark_spares.py --map $(SPARES_$(2)_MAP) --used $(SPARES_TEST)/$(1)/used.tsv --release 1.3 \
	    --def $(SPARES_TEST)/$(1)/6_final.def --lef $(SPARES_LEF) --out $(SPARES_TEST)/$(1)/spare_map.tsv
	test $$(awk -F'\t' '$$8 == "1.3"' $(SPARES_TEST)/$(1)/spare_map.tsv | wc -l) \
	    -eq $$(( $(4) + $(call spares_in_use,$(SPARES_$(2)_MAP)) ))
	$(MAKE) --no-print-directory check-spares-$(3) SPARES_$(2)_DIR=$(SPARES_TEST)/$(1) SPARES_OUT=$(SPARES_TEST)
	grep -q "^spare cells .*, $$(( $(4) + $(call spares_in_use,$(SPARES_$(2)_MAP)) )) in use$$" $(SPARES_TEST)/$(1).rpt
	grep -q '^SPARES PASS$$' $(SPARES_TEST)/$(1).rpt
	at=$$(awk -F'\t' 'NR == FNR {used[$$1]; next} $$1 in used {print $$4 "," $$5; exit}' \
	    $(SPARES_TEST)/$(1)/used.tsv $(SPARES_TEST)/$(1)/spare_map.tsv); \
	families=$$(awk -F'\t' 'NR == FNR {used[$$1]; next} $$1 in used {sub(/^spare_i[0-9]+_/, "", $$1); \
	    sub(/_[0-9]+$$/, "", $$1); print "--cell " $$1}' $(SPARES_TEST)/$(1)/used.tsv $(SPARES_TEST)/$(1)/spare_map.tsv | sort -u); \
	python3 scripts/nearest_spares.py --map $(SPARES_TEST)/$(1)/spare_map.tsv --lef $(SPARES_LEF) --at $$at $$families \
	    --count 4 > $(SPARES_TEST)/$(1)_nearest.txt || exit 1; \
	cat $(SPARES_TEST)/$(1)_nearest.txt; \
	! grep -Ff <(cut -f1 $(SPARES_TEST)/$(1)/used.tsv) $(SPARES_TEST)/$(1)_nearest.txt
	grep -q "; $$(( $(4) + $(call spares_in_use,$(SPARES_$(2)_MAP)) )) used in the map" $(SPARES_TEST)/$(1)_nearest.txt
endef

# The hand-off's manifest lists both maps' used spares, and fails on a nine-column row cut short.
# $(call spares_manifest,FOLDER)
spares_manifest = python3 flow/handoff/manifest.py $(1) --threads $(THREADS) $(foreach level,srb_part srb_top,\
    --copy $(level)/$(level)_spare_map.tsv=$(1)/$(level)/$(level)_spare_map.tsv --spare-map $(level)/$(level)_spare_map.tsv)

.PHONY: test-spares
test-spares: SHELL = /bin/bash
test-spares:
	$(call spares_used_case,srb_part,PART,part,4)
	$(call spares_used_case,srb_top,TOP,top,2)
	rm -rf $(SPARES_TEST)/handoff $(SPARES_TEST)/handoff_cut
	for level in srb_part srb_top; do \
	    mkdir -p $(SPARES_TEST)/handoff/$$level $(SPARES_TEST)/handoff_cut/$$level; \
	    cp $(SPARES_TEST)/$$level/spare_map.tsv $(SPARES_TEST)/handoff/$$level/$${level}_spare_map.tsv; \
	done
	$(call spares_manifest,$(SPARES_TEST)/handoff)
	grep -q "^srb_part/srb_part_spare_map.tsv: 9 columns, .* $$(( 4 + $(call spares_in_use,$(SPARES_PART_MAP)) )) used: spare_i05_" \
	    $(SPARES_TEST)/handoff/manifest.txt
	grep -q "^srb_top/srb_top_spare_map.tsv: 9 columns, .* $$(( 2 + $(call spares_in_use,$(SPARES_TOP_MAP)) )) used: spare_i03_" \
	    $(SPARES_TEST)/handoff/manifest.txt
	cp $(SPARES_TEST)/srb_part/spare_map.tsv $(SPARES_TEST)/handoff_cut/srb_part/srb_part_spare_map.tsv
	awk -F'\t' -v OFS='\t' '$$8 == "1.3" && !cut {NF = 8; cut = 1} {print}' $(SPARES_TEST)/srb_top/spare_map.tsv \
	    > $(SPARES_TEST)/handoff_cut/srb_top/srb_top_spare_map.tsv
	! $(call spares_manifest,$(SPARES_TEST)/handoff_cut)
	grep -q 'unparsed line, 8 fields where the header names 9' $(SPARES_TEST)/handoff_cut/manifest.failed.txt
	@echo "used spares: both levels' nine-column maps pass the spare check and the manifest, and no used spare is offered"
