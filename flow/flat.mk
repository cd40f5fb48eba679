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
    FLAT_PART_DIR=$(FLAT_PART_SIGNOFF) FLAT_OUT=$(FLAT_OUT)

# $(call flat_session,MODE,CORNER): a session counts as passed only with its own PASS line.
define flat_session
echo "flat timing: $(1) $(2)"; \
$(FLAT_ENV) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=constraints/$(FLAT_TOP)_$(1).sdc \
    FLAT_LIBERTY="$(FLAT_LIBERTY_$(2))" FLAT_SPEF_CORNER=$(FLAT_SPEF_$(2)) \
    $(STA) -no_init -no_splash -exit -threads $(THREADS) scripts/flat_timing.tcl \
    > $(FLAT_OUT)/$(1)_$(2).log 2>&1 || status=1; \
grep -qxF 'result $(1) $(2): PASS' $(FLAT_OUT)/$(1)_$(2).rpt 2>/dev/null || status=1; \
cat $(FLAT_OUT)/$(1)_$(2).rpt >> $(FLAT_REPORT) 2>/dev/null \
    || echo 'fail $(1) $(2): no session report, see $(FLAT_OUT)/$(1)_$(2).log' >> $(FLAT_REPORT); \
echo >> $(FLAT_REPORT);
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
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner)))) \
	echo "run time $$(( $$(date +%s) - start )) s" >> $(FLAT_REPORT); \
	if [ $$status -eq 0 ]; then echo "FLAT TIMING PASS" >> $(FLAT_REPORT); \
	else echo "FLAT TIMING FAIL" >> $(FLAT_REPORT); fi; \
	cat $(FLAT_REPORT); \
	exit $$status
