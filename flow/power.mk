# POWER REPORTS
# Power, static drop and current density of each level at 1.25 times the workload's power, read
# from both levels' sign-off runs, with the merged upper grid fed from the taps. The databases must
# be the ones that the sign-off runs were given. Each level's reports go to a folder named after
# its sign-off folder, and the summary beside them.
POWER_PART_SIGNOFF ?= $(MERGED_GRID_PART_SIGNOFF)
POWER_TOP_SIGNOFF ?= $(MERGED_GRID_TOP_SIGNOFF)
POWER_PART_DB ?= $(MERGED_GRID_PART_DB)
POWER_TOP_DB ?= $(MERGED_GRID_TOP_DB)
POWER_PART_LEFS ?= $(MERGED_GRID_PART_LEFS)
POWER_TOP_LEFS ?= $(MERGED_GRID_TOP_LEFS)
POWER_TAPS ?= $(MERGED_GRID_TAPS)
POWER_NETS ?= $(MERGED_GRID_NETS)
POWER_SCALE ?= $(MERGED_GRID_SCALE)
POWER_OUT ?= $(BUILD)/power_reports

# Sign-off feeds the partition over its block pins and the top at its taps.
POWER_PART_FEEDS ?= pins
POWER_TOP_FEEDS ?= $(POWER_TAPS)

POWER_PART_DIR = $(POWER_OUT)/$(notdir $(POWER_PART_SIGNOFF))
POWER_TOP_DIR = $(POWER_OUT)/$(notdir $(POWER_TOP_SIGNOFF))

# $(call power_density,SIGNOFF,DATABASE,LEFS,FEEDS,FOLDER)
power_density = $(MAKE) --no-print-directory check-current-density CURRENT_DENSITY_SIGNOFF=$(1) \
    CURRENT_DENSITY_DB=$(2) CURRENT_DENSITY_LEFS="$(3)" CURRENT_DENSITY_FEEDS=$(4) \
    CURRENT_DENSITY_NETS="$(POWER_NETS)" CURRENT_DENSITY_SCALE=$(POWER_SCALE) \
    CURRENT_DENSITY_REPORT=$(5)/current_density.rpt

.PHONY: power-reports test-power-reports
power-reports:
	@mkdir -p $(POWER_OUT)
	rm -f $(POWER_OUT)/summary.txt $(POWER_OUT)/merged_grid.rpt $(POWER_PART_DIR)/*.rpt $(POWER_TOP_DIR)/*.rpt
	$(call power_density,$(POWER_PART_SIGNOFF),$(POWER_PART_DB),$(POWER_PART_LEFS),$(POWER_PART_FEEDS),$(POWER_PART_DIR))
	$(call power_density,$(POWER_TOP_SIGNOFF),$(POWER_TOP_DB),$(POWER_TOP_LEFS),$(POWER_TOP_FEEDS),$(POWER_TOP_DIR))
	$(MAKE) --no-print-directory check-merged-grid MERGED_GRID_TOP_DB=$(POWER_TOP_DB) \
	    MERGED_GRID_PART_DB=$(POWER_PART_DB) MERGED_GRID_TOP_LEFS="$(POWER_TOP_LEFS)" \
	    MERGED_GRID_PART_LEFS="$(POWER_PART_LEFS)" MERGED_GRID_TOP_SIGNOFF=$(POWER_TOP_SIGNOFF) \
	    MERGED_GRID_PART_SIGNOFF=$(POWER_PART_SIGNOFF) MERGED_GRID_TAPS=$(POWER_TAPS) \
	    MERGED_GRID_NETS="$(POWER_NETS)" MERGED_GRID_SCALE=$(POWER_SCALE) MERGED_GRID_OUT=$(POWER_OUT)
	python3 scripts/power_report.py --nets $(POWER_NETS) --scale $(POWER_SCALE) \
	    --part $(POWER_PART_SIGNOFF) $(POWER_PART_DIR)/current_density.rpt \
	    --top $(POWER_TOP_SIGNOFF) $(POWER_TOP_DIR)/current_density.rpt \
	    --merged $(POWER_OUT)/merged_grid.rpt --summary $(POWER_OUT)/summary.txt

# FIXTURE CASES
# Sign-off folders for the merged grid fixture's two levels, with hand-written reports and logs.
# The good case must give the summary lines in expected.txt, and every broken copy must fail with
# its message.
POWER_CASES = tests/cases/power_reports
POWER_TEST = $(BUILD)/power_reports_test
POWER_FIXTURE = POWER_TOP_DB=tests/cases/merged_grid/top.def POWER_TOP_LEFS=tests/cases/merged_grid/part.lef \
    POWER_PART_DB=tests/cases/merged_grid/part.def POWER_PART_LEFS= POWER_TAPS=tests/cases/merged_grid/taps.toml \
    POWER_NETS=VDD

# $(call power_fails,CASE,MESSAGE), with $(power_comma) for a comma in the message
power_comma := ,
define power_fails
	! $(MAKE) --no-print-directory power-reports $(POWER_FIXTURE) POWER_PART_SIGNOFF=$(POWER_TEST)/$(1)/part \
	    POWER_TOP_SIGNOFF=$(POWER_TEST)/$(1)/top POWER_OUT=$(POWER_TEST)/$(1)/out > $(POWER_TEST)/$(1).log 2>&1
	grep -F '$(2)' $(POWER_TEST)/$(1).log
endef

POWER_BROKEN = unannotated garbled load feeds

test-power-reports:
	rm -rf $(POWER_TEST)
	@mkdir -p $(POWER_TEST)
	$(MAKE) --no-print-directory power-reports $(POWER_FIXTURE) POWER_PART_SIGNOFF=$(POWER_CASES)/part \
	    POWER_TOP_SIGNOFF=$(POWER_CASES)/top POWER_OUT=$(POWER_TEST)/good > $(POWER_TEST)/good.log 2>&1
	grep -v '^#' $(POWER_CASES)/expected.txt | while IFS= read -r line; do \
	    tr -s ' ' < $(POWER_TEST)/good/summary.txt | grep -qxF -- "$$line" || { echo "expected: $$line"; exit 1; }; \
	done

	for name in $(POWER_BROKEN); do \
	    mkdir -p $(POWER_TEST)/$$name && cp -r $(POWER_CASES)/part $(POWER_CASES)/top $(POWER_TEST)/$$name; \
	done
	rm $(POWER_TEST)/unannotated/top/power/unannotated.txt
	sed -i 's/"100 % (at least 95), of 40 pins"/"100 % of 40 pins"/' $(POWER_TEST)/garbled/part/report.json
	sed -i 's/"power_mw": 10.8,/"power_mw": 12.0,/' $(POWER_TEST)/load/top/report.json
	sed -i 's/"power_mw": 4.8,/"power_mw": 5.4,/' $(POWER_TEST)/feeds/part/report.json
	sed -i 's/4.80e-03 W/5.40e-03 W/' $(POWER_TEST)/feeds/part/ir/VDD.log

	$(call power_fails,unannotated,no list of unannotated pins at)
	$(call power_fails,garbled,report.json power annotated: cannot read)
	$(call power_fails,load,VDD.log loads 10.800 mW$(power_comma) the power check 12.000 mW)
	$(call power_fails,feeds,the VDD feeds give 4.0000 mA$(power_comma) the rail draws 4.5000 mA)
	@echo "power report fixture cases passed"
