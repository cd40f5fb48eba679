# MERGED UPPER GRID
# TopMetal2 and TopMetal1 of the top and of every partition copy, solved as one network for each
# rail. The loads are the TopVia1 currents of both levels' sign-off runs at 1.25 times the peak
# workload's power, and the taps are the only sources. The databases must be the ones that the
# sign-off runs were given. They follow SIGNOFF_RELEASE, as make power-reports does through them.
MERGED_GRID_TOP_DB ?= $(BUILD)/$(SIGNOFF_TOP)/6_final.odb
MERGED_GRID_PART_DB ?= $(BUILD)/$(SIGNOFF_PART)/6_final.odb
MERGED_GRID_TOP_SIGNOFF ?= $(BUILD)/signoff/$(SIGNOFF_TOP)
MERGED_GRID_PART_SIGNOFF ?= $(BUILD)/signoff/$(SIGNOFF_PART)
MERGED_GRID_TOP_LEFS ?= $(SIGNOFF_TOP_LEFS)
MERGED_GRID_PART_LEFS ?= $(srb_part_LEFS)
MERGED_GRID_TAPS ?= signoff/srb_top_common.toml
MERGED_GRID_NETS ?= VDD VSS
MERGED_GRID_SCALE ?= 1.25
MERGED_GRID_BAR ?= 0.70
MERGED_GRID_OUT ?= $(BUILD)/merged_grid

# Sign-off's IR analysis runs at the typical corner's 1.2 V. Of the 2% at 1.25 times the peak
# power, the upper grid takes the top's 1.5%, and each partition's own drop is added to it.
MERGED_GRID_VOLTS ?= 1.2
MERGED_GRID_SHARE ?= 1.5
MERGED_GRID_TOTAL ?= 2.0

MERGED_GRID_TECH_LEF = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
MERGED_GRID_RUN = $(OPENROAD) -python -no_splash -threads $(THREADS) scripts/check_merged_grid.py \
    --tech-lef $(MERGED_GRID_TECH_LEF) --bar $(MERGED_GRID_BAR) --volts $(MERGED_GRID_VOLTS) \
    --grid-share $(MERGED_GRID_SHARE) --total $(MERGED_GRID_TOTAL)

# $(call merged_grid_db,top or part,DATABASE,LEFS)
merged_grid_db = $(if $(filter %.def,$(2)),--$(1)-def $(2) $(addprefix --$(1)-lef ,$(3)),--$(1)-odb $(2))

.PHONY: check-merged-grid test-merged-grid
check-merged-grid:
	@mkdir -p $(MERGED_GRID_OUT)
	$(MERGED_GRID_RUN) $(call merged_grid_db,top,$(MERGED_GRID_TOP_DB),$(MERGED_GRID_TOP_LEFS)) \
	    $(call merged_grid_db,part,$(MERGED_GRID_PART_DB),$(MERGED_GRID_PART_LEFS)) \
	    --top-signoff $(MERGED_GRID_TOP_SIGNOFF) --part-signoff $(MERGED_GRID_PART_SIGNOFF) \
	    --taps $(MERGED_GRID_TAPS) --nets $(MERGED_GRID_NETS) --scale $(MERGED_GRID_SCALE) \
	    --report $(MERGED_GRID_OUT)/merged_grid.rpt

# FIXTURE CASES
# Two partition copies (R0 and MY) on one TopMetal2 strap, with one top strap of its own. The good
# case must give the hand-worked figures in expected.txt, and every broken one must fail with its
# message.
MERGED_GRID_CASES = tests/cases/merged_grid
MERGED_GRID_TEST = $(MERGED_GRID_OUT)/test
MERGED_GRID_FIXTURE = $(MERGED_GRID_RUN) --top-lef $(MERGED_GRID_CASES)/part.lef --nets VDD
MERGED_GRID_TOP_CASE = --top-def $(MERGED_GRID_CASES)/top.def --top-signoff $(MERGED_GRID_CASES)/top
MERGED_GRID_PART_CASE = --part-def $(MERGED_GRID_CASES)/part.def --part-signoff $(MERGED_GRID_CASES)/part
MERGED_GRID_TAPS_CASE = --taps $(MERGED_GRID_CASES)/taps.toml

# $(call merged_grid_fails,CASE,ARGUMENTS,MESSAGE)
define merged_grid_fails
	! $(MERGED_GRID_FIXTURE) $(2) --report $(MERGED_GRID_TEST)/$(1).rpt > $(MERGED_GRID_TEST)/$(1).log 2>&1
	grep -F '$(3)' $(MERGED_GRID_TEST)/$(1).log
endef

test-merged-grid:
	@mkdir -p $(MERGED_GRID_TEST)/stray/ir
	$(MERGED_GRID_FIXTURE) $(MERGED_GRID_TOP_CASE) $(MERGED_GRID_PART_CASE) $(MERGED_GRID_TAPS_CASE) \
	    --scale $(MERGED_GRID_SCALE) --report $(MERGED_GRID_TEST)/good.rpt > $(MERGED_GRID_TEST)/good.log 2>&1
	grep -F 'MERGED GRID PASS' $(MERGED_GRID_TEST)/good.rpt
	grep -v '^#' $(MERGED_GRID_CASES)/expected.txt | while read kind first second third fourth fifth sixth seventh; do \
	    case $$kind in \
	        drop) pattern="^$$first +$$second +$$third +$$fourth +$$fifth +$$sixth +$$seventh " ;; \
	        density) pattern="^$$first +$$second +$$third +[^ ]+ [^ ]+ +$$fourth +$$fifth +$$sixth " ;; \
	        tap) pattern="^$$first +$$second +$$third +$$fourth$$" ;; \
	        *) echo "unknown row $$kind in expected.txt"; exit 1 ;; \
	    esac; \
	    grep -Eq "$$pattern" $(MERGED_GRID_TEST)/good.rpt \
	        || { echo "expected $$kind $$first $$second $$third $$fourth $$fifth $$sixth $$seventh"; exit 1; }; \
	done

	sed 's/5.0, 25.0/5.0, 40.0/' $(MERGED_GRID_CASES)/taps.toml > $(MERGED_GRID_TEST)/off.toml
	grep -v '( 30000 25000 ) strap_via_4' $(MERGED_GRID_CASES)/top.def > $(MERGED_GRID_TEST)/island.def
	sed 's/^Metal5,10.0000,47.0000,TopMetal1,10.0000,/Metal5,30.0000,47.0000,TopMetal1,30.0000,/' \
	    $(MERGED_GRID_CASES)/part/ir/VDD.current.csv > $(MERGED_GRID_TEST)/stray/ir/VDD.current.csv
	cp $(MERGED_GRID_CASES)/part/report.json $(MERGED_GRID_TEST)/stray/

	$(call merged_grid_fails,scale,$(MERGED_GRID_TOP_CASE) $(MERGED_GRID_PART_CASE) $(MERGED_GRID_TAPS_CASE) \
	    --scale 2.5,1 over 70% of the DC limit (VDD TopMetal2 top))
	$(call merged_grid_fails,tap,$(MERGED_GRID_TOP_CASE) $(MERGED_GRID_PART_CASE) \
	    --taps $(MERGED_GRID_TEST)/off.toml --scale $(MERGED_GRID_SCALE),lands on no wire)
	$(call merged_grid_fails,island,--top-def $(MERGED_GRID_TEST)/island.def --top-signoff $(MERGED_GRID_CASES)/top \
	    $(MERGED_GRID_PART_CASE) $(MERGED_GRID_TAPS_CASE) --scale $(MERGED_GRID_SCALE),a piece of the network with no tap draws 5.0000 mA)
	$(call merged_grid_fails,stray,$(MERGED_GRID_TOP_CASE) --part-def $(MERGED_GRID_CASES)/part.def \
	    --part-signoff $(MERGED_GRID_TEST)/stray $(MERGED_GRID_TAPS_CASE) --scale $(MERGED_GRID_SCALE),meets no TopVia1)
	$(call merged_grid_fails,missing,--top-def $(MERGED_GRID_CASES)/top.def --top-signoff $(MERGED_GRID_TEST)/none \
	    $(MERGED_GRID_PART_CASE) $(MERGED_GRID_TAPS_CASE) --scale $(MERGED_GRID_SCALE),no current file)
	@echo "merged grid fixture cases passed"

