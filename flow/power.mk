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
	grep -F "mean over the window; the peak workload's power" $(POWER_TEST)/good/top/power.rpt
	! grep -F "grid_top's power at the peak workload" $(POWER_TEST)/good/summary.txt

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

# POWER OVER SUB-WINDOWS
# Each level's own power check, run again on every 1 us sub-window of the window that its sign-off
# run counted. A copy of the level's configuration sets the sub-window, and the top's copy holds
# each partition copy at the partition's power in the same sub-window. The databases must be the
# ones that the sign-off runs were given. The folders follow SIGNOFF_RELEASE through those of make
# power-reports, and each level's configuration is the one named after its sign-off folder.
POWER_WINDOWS_PART_SIGNOFF ?= $(POWER_PART_SIGNOFF)
POWER_WINDOWS_TOP_SIGNOFF ?= $(POWER_TOP_SIGNOFF)
POWER_WINDOWS_PART_DB ?= $(POWER_PART_DB)
POWER_WINDOWS_TOP_DB ?= $(POWER_TOP_DB)
POWER_WINDOWS_PART_CONFIG ?= signoff/$(notdir $(POWER_WINDOWS_PART_SIGNOFF)).toml
POWER_WINDOWS_TOP_CONFIG ?= signoff/$(notdir $(POWER_WINDOWS_TOP_SIGNOFF)).toml
POWER_WINDOWS_BLOCK ?= srb_part
POWER_WINDOWS_WIDTH_NS ?= 1000
POWER_WINDOWS_OUT ?= $(BUILD)/power_windows

# The rules below name these folders as make reads them, so the release must be known by then.
ifeq ($(notdir $(POWER_WINDOWS_PART_SIGNOFF))$(notdir $(POWER_WINDOWS_TOP_SIGNOFF)),)
$(error flow/power.mk is read before the release's sign-off folders are named)
endif
POWER_WINDOWS_LIST = $(POWER_WINDOWS_OUT)/windows.txt
POWER_WINDOWS_PART_RUNS = $(POWER_WINDOWS_OUT)/$(notdir $(POWER_WINDOWS_PART_SIGNOFF))
POWER_WINDOWS_TOP_RUNS = $(POWER_WINDOWS_OUT)/$(notdir $(POWER_WINDOWS_TOP_SIGNOFF))
POWER_RUNS = python3 scripts/power_runs.py


# $(call power_window,INDEX): the sub-window's start and end in ns
power_window = $$(sed -n 's/^$(1) //p' $(POWER_WINDOWS_LIST))

# A sub-window is done only when its run passed the power check, since a failed run leaves its
# report behind.
$(POWER_WINDOWS_PART_RUNS)/w%.done: $(POWER_WINDOWS_LIST) $(POWER_WINDOWS_PART_DB) \
        $(POWER_WINDOWS_PART_SIGNOFF)/report.json $(POWER_WINDOWS_PART_CONFIG)
	$(POWER_RUNS) config --config $(POWER_WINDOWS_PART_CONFIG) --database $(POWER_WINDOWS_PART_DB) \
	    --window $(call power_window,$*) --out $(@D)/w$*.toml
	$(SIGNOFF) run $(@D)/w$*.toml --only power -j 1 --out $(@D)/w$* > $(@D)/w$*.log 2>&1
	touch $@

$(POWER_WINDOWS_TOP_RUNS)/w%.done: $(POWER_WINDOWS_PART_RUNS)/w%.done $(POWER_WINDOWS_TOP_DB) \
        $(POWER_WINDOWS_TOP_SIGNOFF)/report.json $(POWER_WINDOWS_TOP_CONFIG)
	$(POWER_RUNS) config --config $(POWER_WINDOWS_TOP_CONFIG) --database $(POWER_WINDOWS_TOP_DB) \
	    --block-config $(POWER_WINDOWS_PART_CONFIG) --block-database $(POWER_WINDOWS_PART_DB) \
	    --block-power $(POWER_WINDOWS_BLOCK) $(POWER_WINDOWS_PART_RUNS)/w$* --block-signoff $(POWER_WINDOWS_PART_SIGNOFF) \
	    --window $(call power_window,$*) --out $(@D)/w$*.toml
	$(SIGNOFF) run $(@D)/w$*.toml --only power -j 1 --out $(@D)/w$* > $(@D)/w$*.log 2>&1
	touch $@

.PRECIOUS: $(POWER_WINDOWS_PART_RUNS)/w%.done $(POWER_WINDOWS_TOP_RUNS)/w%.done

# Both levels must have counted the same window. Each run takes one thread, so THREADS runs go at
# once.
.PHONY: power-windows
power-windows:
	@mkdir -p $(POWER_WINDOWS_PART_RUNS) $(POWER_WINDOWS_TOP_RUNS)
	$(POWER_RUNS) windows --signoff $(POWER_WINDOWS_PART_SIGNOFF) --width-ns $(POWER_WINDOWS_WIDTH_NS) \
	    > $(POWER_WINDOWS_LIST).new
	$(POWER_RUNS) windows --signoff $(POWER_WINDOWS_TOP_SIGNOFF) --width-ns $(POWER_WINDOWS_WIDTH_NS) \
	    | cmp - $(POWER_WINDOWS_LIST).new
	cmp -s $(POWER_WINDOWS_LIST).new $(POWER_WINDOWS_LIST) || mv $(POWER_WINDOWS_LIST).new $(POWER_WINDOWS_LIST)
	rm -f $(POWER_WINDOWS_LIST).new
	runs=$$(sed 's#^\([0-9]*\) .*#$(POWER_WINDOWS_TOP_RUNS)/w\1.done#' $(POWER_WINDOWS_LIST)) \
	    && test -n "$$runs" && $(MAKE) --no-print-directory -j $(THREADS) $$runs
	$(POWER_RUNS) windows-table --windows $(POWER_WINDOWS_LIST) \
	    --part $(POWER_WINDOWS_PART_SIGNOFF) $(POWER_WINDOWS_PART_RUNS) \
	    --top $(POWER_WINDOWS_TOP_SIGNOFF) $(POWER_WINDOWS_TOP_RUNS) \
	    --report $(POWER_WINDOWS_OUT)/windows.rpt --csv $(POWER_WINDOWS_OUT)/windows.csv

# FAST CORNER
# Power, static drop and current density of both levels at the fast corner, where the cells draw
# the most, beside the same reports at the typical corner of the sign-off runs. The bench runs
# too, since the power reports read its figures. This is a sensitivity and no sign-off item.
POWER_FAST_CORNER ?= fast_1p32V_m40C
POWER_FAST_VOLTS ?= 1.32
POWER_FAST_OUT ?= $(BUILD)/power_fast
POWER_FAST_PART = $(POWER_FAST_OUT)/$(notdir $(POWER_WINDOWS_PART_SIGNOFF))
POWER_FAST_TOP = $(POWER_FAST_OUT)/$(notdir $(POWER_WINDOWS_TOP_SIGNOFF))
power_fast_level = $(SIGNOFF) run $(1).toml --only bench,power,ir -j $(THREADS) --out $(1) > $(1).log 2>&1

# $(call power_fast_reports,PART SIGNOFF,TOP SIGNOFF,FOLDER,VOLTS)
power_fast_reports = $(MAKE) --no-print-directory power-reports POWER_PART_SIGNOFF=$(1) POWER_TOP_SIGNOFF=$(2) \
    POWER_PART_DB=$(POWER_WINDOWS_PART_DB) POWER_TOP_DB=$(POWER_WINDOWS_TOP_DB) POWER_OUT=$(3) MERGED_GRID_VOLTS=$(4)

.PHONY: power-fast
power-fast:
	@mkdir -p $(POWER_FAST_OUT)
	$(POWER_RUNS) config --config $(POWER_WINDOWS_PART_CONFIG) --database $(POWER_WINDOWS_PART_DB) \
	    --corner $(POWER_FAST_CORNER) --out $(POWER_FAST_PART).toml
	$(call power_fast_level,$(POWER_FAST_PART))
	$(POWER_RUNS) config --config $(POWER_WINDOWS_TOP_CONFIG) --database $(POWER_WINDOWS_TOP_DB) \
	    --block-config $(POWER_WINDOWS_PART_CONFIG) --block-database $(POWER_WINDOWS_PART_DB) \
	    --block-power $(POWER_WINDOWS_BLOCK) $(POWER_FAST_PART) --block-signoff $(POWER_WINDOWS_PART_SIGNOFF) \
	    --corner $(POWER_FAST_CORNER) --out $(POWER_FAST_TOP).toml
	$(call power_fast_level,$(POWER_FAST_TOP))
	$(call power_fast_reports,$(POWER_WINDOWS_PART_SIGNOFF),$(POWER_WINDOWS_TOP_SIGNOFF),$(POWER_FAST_OUT)/typical,$(MERGED_GRID_VOLTS))
	$(call power_fast_reports,$(POWER_FAST_PART),$(POWER_FAST_TOP),$(POWER_FAST_OUT)/fast,$(POWER_FAST_VOLTS))
	$(POWER_RUNS) corner-table --typical $(POWER_FAST_OUT)/typical/summary.txt --fast $(POWER_FAST_OUT)/fast/summary.txt \
	    --fast-signoff $(POWER_FAST_PART) $(POWER_FAST_TOP) --volts $(POWER_FAST_VOLTS) --scale $(POWER_SCALE) \
	    --report $(POWER_FAST_OUT)/corners.rpt

# FIXTURE CASES
# Hand-written sign-off folders of two levels, with two sub-window runs each, and the summaries of
# both corners. The good cases must give the lines in expected.txt, and every broken copy must
# fail with its message.
POWER_RUNS_CASES = tests/cases/power_runs
POWER_RUNS_TEST = $(BUILD)/power_runs_test
POWER_RUNS_TABLE = $(POWER_RUNS) windows-table --windows $(POWER_RUNS_TEST)/windows.txt
POWER_RUNS_CORNERS = $(POWER_RUNS) corner-table --typical $(POWER_RUNS_CASES)/typical_summary.txt \
    --fast-signoff $(POWER_RUNS_CASES)/fast_part $(POWER_RUNS_CASES)/fast_top --scale 1.25

# $(call power_runs_fails,CASE,COMMAND,MESSAGE)
define power_runs_fails
	! $(2) > $(POWER_RUNS_TEST)/$(1).log 2>&1
	grep -F '$(3)' $(POWER_RUNS_TEST)/$(1).log
endef

.PHONY: test-power-runs
test-power-runs:
	rm -rf $(POWER_RUNS_TEST)
	for level in srb_part srb_top srb_part_spare srb_top_spare grid_part; do \
	    mkdir -p $(POWER_RUNS_TEST)/db/$$level && echo $$level > $(POWER_RUNS_TEST)/db/$$level/6_final.odb; done
	mkdir -p $(POWER_RUNS_TEST)/signoff && cp -r $(POWER_RUNS_CASES)/part $(POWER_RUNS_TEST)/signoff/srb_part_spare
	$(POWER_RUNS) windows --signoff $(POWER_RUNS_CASES)/part --width-ns 1000 > $(POWER_RUNS_TEST)/windows.txt
	$(POWER_RUNS_TABLE) --part $(POWER_RUNS_CASES)/part $(POWER_RUNS_CASES)/part_runs \
	    --top $(POWER_RUNS_CASES)/top $(POWER_RUNS_CASES)/top_runs \
	    --report $(POWER_RUNS_TEST)/windows.rpt --csv $(POWER_RUNS_TEST)/windows.csv
	$(POWER_RUNS) config --config signoff/srb_top.toml --database $(POWER_RUNS_TEST)/db/srb_top/6_final.odb \
	    --block-config signoff/srb_part.toml --block-database $(POWER_RUNS_TEST)/db/srb_part/6_final.odb \
	    --block-power grid_part $(POWER_RUNS_CASES)/part_runs/w000 --window 1000 2000 --out $(POWER_RUNS_TEST)/srb_top.toml
	$(POWER_RUNS) config --config signoff/srb_part.toml --database $(POWER_RUNS_TEST)/db/srb_part/6_final.odb \
	    --corner fast_1p32V_m40C --out $(POWER_RUNS_TEST)/srb_part.toml
	$(POWER_RUNS) config --config signoff/srb_top_spare.toml --database $(POWER_RUNS_TEST)/db/srb_top_spare/6_final.odb \
	    --block-config signoff/srb_part_spare.toml --block-database $(POWER_RUNS_TEST)/db/srb_part_spare/6_final.odb \
	    --block-power srb_part $(POWER_RUNS_CASES)/part_runs/w000 --block-signoff $(POWER_RUNS_TEST)/signoff/srb_part_spare \
	    --window 1000 2000 --out $(POWER_RUNS_TEST)/srb_top_spare.toml
	$(POWER_RUNS) config --config signoff/srb_part_spare.toml --database $(POWER_RUNS_TEST)/db/srb_part_spare/6_final.odb \
	    --corner fast_1p32V_m40C --out $(POWER_RUNS_TEST)/srb_part_spare.toml
	$(POWER_RUNS) config --config $(POWER_RUNS_CASES)/config/grid_part.toml --database $(POWER_RUNS_TEST)/db/grid_part/6_final.odb \
	    --window 1000 2000 --out $(POWER_RUNS_TEST)/grid_part.toml
	for name in srb_top srb_part srb_top_spare srb_part_spare grid_part; do $(SIGNOFF) validate $(POWER_RUNS_TEST)/$$name.toml || exit 1; done
	! grep -n '"build/' $(POWER_RUNS_TEST)/srb_top.toml $(POWER_RUNS_TEST)/srb_part.toml $(POWER_RUNS_TEST)/grid_part.toml
	! grep -n 'acquisition_' $(POWER_RUNS_TEST)/srb_top.toml $(POWER_RUNS_TEST)/srb_top_spare.toml $(POWER_RUNS_TEST)/grid_part.toml
	$(POWER_RUNS_CORNERS) --fast $(POWER_RUNS_CASES)/fast_summary.txt --volts 1.32 --report $(POWER_RUNS_TEST)/corners.rpt
	grep -v '^#' $(POWER_RUNS_CASES)/expected.txt | sed 's#BUILD#$(abspath $(POWER_RUNS_TEST))#' \
	    | while read -r file line; do \
	    tr -s ' ' < $(POWER_RUNS_TEST)/$$file | grep -qxF -- "$$line" || { echo "expected in $$file: $$line"; exit 1; }; \
	done

	for name in failed shifted missing unwindowed; do cp -r $(POWER_RUNS_CASES) $(POWER_RUNS_TEST)/$$name; done
	sed -i 's/"status": "pass"/"status": "fail"/g' $(POWER_RUNS_TEST)/failed/part_runs/w001/report.json
	sed -i 's/so_from_ns=2000.0/so_from_ns=2100.0/' $(POWER_RUNS_TEST)/shifted/top_runs/w001/activity/run.log.cmd
	rm $(POWER_RUNS_TEST)/missing/top_runs/w000/report.json
	sed -i 's/ +so_from_ns=.*//' $(POWER_RUNS_TEST)/unwindowed/part/activity/run.log.cmd
	grep -v '^grid_top  VSS' $(POWER_RUNS_CASES)/fast_summary.txt > $(POWER_RUNS_TEST)/short_summary.txt
	for name in cornered unreadable; do \
	    cp -r $(POWER_RUNS_CASES)/config $(POWER_RUNS_TEST)/$$name \
	    && sed -i 's#$(POWER_RUNS_CASES)/config#$(POWER_RUNS_TEST)/'$$name'#' $(POWER_RUNS_TEST)/$$name/*.toml; done
	sed -i '/^to_ns/a corner = "typ_1p20V_25C"' $(POWER_RUNS_TEST)/cornered/grid_common.toml
	rm $(POWER_RUNS_TEST)/unreadable/grid_modes.toml

	$(call power_runs_fails,failed,$(POWER_RUNS_TABLE) --part $(POWER_RUNS_CASES)/part $(POWER_RUNS_TEST)/failed/part_runs \
	    --top $(POWER_RUNS_CASES)/top $(POWER_RUNS_CASES)/top_runs --report $(POWER_RUNS_TEST)/failed.rpt \
	    --csv $(POWER_RUNS_TEST)/failed.csv,the power check did not pass (fail))
	$(call power_runs_fails,shifted,$(POWER_RUNS_TABLE) --part $(POWER_RUNS_CASES)/part $(POWER_RUNS_CASES)/part_runs \
	    --top $(POWER_RUNS_CASES)/top $(POWER_RUNS_TEST)/shifted/top_runs --report $(POWER_RUNS_TEST)/shifted.rpt \
	    --csv $(POWER_RUNS_TEST)/shifted.csv,not the sub-window 2000.0 to 3000.0 ns)
	$(call power_runs_fails,missing,$(POWER_RUNS_TABLE) --part $(POWER_RUNS_CASES)/part $(POWER_RUNS_CASES)/part_runs \
	    --top $(POWER_RUNS_CASES)/top $(POWER_RUNS_TEST)/missing/top_runs --report $(POWER_RUNS_TEST)/missing.rpt \
	    --csv $(POWER_RUNS_TEST)/missing.csv,no sign-off report at)
	$(call power_runs_fails,unwindowed,$(POWER_RUNS) windows --signoff $(POWER_RUNS_TEST)/unwindowed/part \
	    --width-ns 1000,gives no window with so_from_ns and so_to_ns)
	$(call power_runs_fails,short,$(POWER_RUNS) windows --signoff $(POWER_RUNS_CASES)/part --width-ns 5000,holds no 5000 ns sub-window)
	$(call power_runs_fails,database,$(POWER_RUNS) config --config signoff/srb_part.toml \
	    --database $(POWER_RUNS_TEST)/db/none.odb --corner fast_1p32V_m40C --out $(POWER_RUNS_TEST)/none.toml,no database at)
	$(call power_runs_fails,report,$(POWER_RUNS) config --config signoff/srb_top_spare.toml \
	    --database $(POWER_RUNS_TEST)/db/srb_top_spare/6_final.odb --block-power srb_part $(POWER_RUNS_CASES)/part_runs/w000 \
	    --block-signoff $(POWER_RUNS_TEST)/signoff --corner fast_1p32V_m40C --out $(POWER_RUNS_TEST)/report.toml,no sign-off report at)
	$(call power_runs_fails,cornered,$(POWER_RUNS) config --config $(POWER_RUNS_TEST)/cornered/grid_part.toml \
	    --database $(POWER_RUNS_TEST)/db/grid_part/6_final.odb --corner fast_1p32V_m40C \
	    --out $(POWER_RUNS_TEST)/cornered.toml,grid_part.toml already sets power.corner)
	$(call power_runs_fails,unreadable,$(POWER_RUNS) config --config $(POWER_RUNS_TEST)/unreadable/grid_part.toml \
	    --database $(POWER_RUNS_TEST)/db/grid_part/6_final.odb --window 1000 2000 \
	    --out $(POWER_RUNS_TEST)/unreadable.toml,no configuration at $(POWER_RUNS_TEST)/unreadable/grid_modes.toml)
	$(call power_runs_fails,volts,$(POWER_RUNS_CORNERS) --fast $(POWER_RUNS_CASES)/fast_summary.txt --volts 1.2 \
	    --report $(POWER_RUNS_TEST)/volts.rpt,ran its drop at 1.32 V$(power_comma) and the merged grid at 1.2 V)
	$(call power_runs_fails,rows,$(POWER_RUNS_CORNERS) --fast $(POWER_RUNS_TEST)/short_summary.txt --volts 1.32 \
	    --report $(POWER_RUNS_TEST)/rows.rpt,are not all there)
	@echo "power run fixture cases passed"
