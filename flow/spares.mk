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
