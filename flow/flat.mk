# FLAT TIMING
# Sign-off times the top on the partition's Liberty views alone. Here the top is timed with every
# partition copy flat, from the netlists and parasitics that sign-off writes at each level, one
# session for each mode and corner.
STA ?= sta
FLAT_TOP ?= srb_top
FLAT_PART ?= srb_part
FLAT_TOP_SIGNOFF ?= $(BUILD)/signoff/$(FLAT_TOP)
FLAT_PART_SIGNOFF ?= $(BUILD)/signoff/$(FLAT_PART)
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_OUT ?= $(BUILD)/flat_timing
FLAT_REPORT = $(FLAT_OUT)/report.txt
FLAT_MACROS = $(sort $(srb_top_MACROS) $(srb_part_MACROS))

# Liberty and extraction corners, paired as sign-off pairs them
FLAT_LIBERTY_slow = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(FLAT_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
FLAT_LIBERTY_fast = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach macro,$(FLAT_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
FLAT_SPEF_slow = slow_1p08V_125C
FLAT_SPEF_fast = fast_1p32V_m40C

FLAT_ENV = FLAT_TOP=$(FLAT_TOP) FLAT_PART=$(FLAT_PART) FLAT_TOP_DIR=$(FLAT_TOP_SIGNOFF) \
    FLAT_PART_DIR=$(FLAT_PART_SIGNOFF)

# $(call flat_session,SCRIPT,OUT,REPORT,MODE,CORNER): a session counts as passed only with its own
# PASS line.
define flat_session
echo "$(notdir $(2)): $(4) $(5)"; \
$(FLAT_ENV) FLAT_OUT=$(2) FLAT_MODE=$(4) FLAT_CORNER=$(5) FLAT_SDC=constraints/$(FLAT_TOP)_$(4).sdc \
    FLAT_LIBERTY="$(FLAT_LIBERTY_$(5))" FLAT_SPEF_CORNER=$(FLAT_SPEF_$(5)) \
    $(STA) -no_init -no_splash -exit -threads $(THREADS) $(1) \
    > $(2)/$(4)_$(5).log 2>&1 || status=1; \
grep -qxF 'result $(4) $(5): PASS' $(2)/$(4)_$(5).rpt 2>/dev/null || status=1; \
cat $(2)/$(4)_$(5).rpt >> $(3) 2>/dev/null \
    || echo 'fail $(4) $(5): no session report, see $(2)/$(4)_$(5).log' >> $(3); \
echo >> $(3);
endef

# Every session runs even after one has failed, so that the report is complete.
.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/*.rpt $(FLAT_OUT)/*.paths $(FLAT_OUT)/*.log
	@echo "Flat timing of $(FLAT_TOP) from $(FLAT_TOP_SIGNOFF) and $(FLAT_PART_SIGNOFF)" > $(FLAT_REPORT)
	@echo >> $(FLAT_REPORT)
	@status=0; start=$$(date +%s); \
	$(if $(and $(FLAT_MODES),$(FLAT_CORNERS)),,status=1; echo "fail: no mode or corner to time" >> $(FLAT_REPORT);) \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call \
	    flat_session,scripts/flat_timing.tcl,$(FLAT_OUT),$(FLAT_REPORT),$(mode),$(corner)))) \
	echo "run time $$(( $$(date +%s) - start )) s" >> $(FLAT_REPORT); \
	if [ $$status -eq 0 ]; then echo "FLAT TIMING PASS" >> $(FLAT_REPORT); \
	else echo "FLAT TIMING FAIL" >> $(FLAT_REPORT); fi; \
	cat $(FLAT_REPORT); \
	exit $$status

# CLOCK REPORT
# Insertion delay and skew at every register and SRAM clock pin, flat, in sessions read as for flat
# timing. The window, in ns from a mean arrival, is the specification's (Sizes and budgets, Clock
# skew).
CLOCK_OUT ?= $(BUILD)/clock_report
CLOCK_REPORT = $(CLOCK_OUT)/report.txt
CLOCK_MODES ?= func shift
CLOCK_CORNERS ?= slow fast
CLOCK_COPIES ?= u_part0 u_part1 u_part2 u_part3
CLOCK_WINDOW ?= 0.50

.PHONY: clock-report
clock-report:
	@mkdir -p $(CLOCK_OUT)
	@rm -f $(CLOCK_OUT)/*.rpt $(CLOCK_OUT)/*.clock $(CLOCK_OUT)/*.log
	@echo "Clock arrivals of $(FLAT_TOP), flat, from $(FLAT_TOP_SIGNOFF) and $(FLAT_PART_SIGNOFF)" > $(CLOCK_REPORT)
	@echo >> $(CLOCK_REPORT)
	@status=0; start=$$(date +%s); \
	$(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(call \
	    flat_session,scripts/clock_report.tcl,$(CLOCK_OUT),$(CLOCK_REPORT),$(mode),$(corner)))) \
	python3 scripts/clock_report.py $(CLOCK_OUT) --window $(CLOCK_WINDOW) --modes "$(CLOCK_MODES)" \
	    --corners "$(CLOCK_CORNERS)" --copies "$(CLOCK_COPIES)" >> $(CLOCK_REPORT) 2>&1 || status=1; \
	echo "run time $$(( $$(date +%s) - start )) s" >> $(CLOCK_REPORT); \
	if [ $$status -eq 0 ]; then echo "CLOCK REPORT PASS" >> $(CLOCK_REPORT); \
	else echo "CLOCK REPORT FAIL" >> $(CLOCK_REPORT); fi; \
	cat $(CLOCK_REPORT); \
	exit $$status
