# SIGN-OFF
# make signoff builds both levels to GDS, runs the sign-off command on the partition while the top
# is built and then on the top, and runs the project's own checks beside it. Every step runs even after one has failed,
# so that one run shows every miss. The summary passes only if both verdicts are SIGNOFF PASS and
# every own check passed.
SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_SUMMARY = $(SIGNOFF_OUT)/summary.txt
SIGNOFF_LEVELS = srb_part srb_top

# $(call signoff_step,NAME,COMMAND): the command's log goes beside the summary.
define signoff_step
	@echo "signoff step: $(1)"
	@if $(2) > $(SIGNOFF_OUT)/$(1).log 2>&1; then \
	    echo "pass  $(1)" >> $(SIGNOFF_SUMMARY); \
	else \
	    echo "FAIL  $(1)  (see $(SIGNOFF_OUT)/$(1).log)" >> $(SIGNOFF_SUMMARY); \
	fi

endef

# The command exits 0 on OPEN, so a level passes here only with SIGNOFF PASS as its verdict.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from a run whose figures have moved.
SIGNOFF_FLAGS ?=
# $(call signoff_level_run,LEVEL) prints the level's summary line.
define signoff_level_run
{ $(SIGNOFF) run signoff/$(1).toml -j $(THREADS) --out $(SIGNOFF_OUT)/$(1) $(SIGNOFF_FLAGS) > $(SIGNOFF_OUT)/$(1).log 2>&1; \
verdict=$$(grep -E '^SIGNOFF ' $(SIGNOFF_OUT)/$(1).log | tail -1); \
if echo "$$verdict" | grep -q '^SIGNOFF PASS'; then \
    echo "pass  $(1)  $$verdict"; \
else \
    echo "FAIL  $(1)  $${verdict:-no verdict, see $(SIGNOFF_OUT)/$(1).log}"; \
fi; }
endef

define signoff_level
	@echo "signoff step: $(1)"
	@$(call signoff_level_run,$(1)) >> $(SIGNOFF_SUMMARY)

endef

# The floorplan writes the taps that the top's configuration lists as its power sources.
SIGNOFF_TAPS = $(srb_top_OUT)/reports/power_sources.toml
SIGNOFF_SOURCES_CHECK = test -s $(SIGNOFF_TAPS) \
    && test "$$(grep -cxF -f $(SIGNOFF_TAPS) signoff/srb_top.toml)" -eq "$$(wc -l < $(SIGNOFF_TAPS))"

# Pictures of each level's final GDS, drawn with the kit's layer colours.
SIGNOFF_PICTURE = $(KLAYOUT) -zz -rd picture_width=800 \
    -rd layer_file=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp -r scripts/gds_picture.py

.PHONY: final-pictures
final-pictures:
	@mkdir -p $(SIGNOFF_OUT)
	$(foreach level,$(SIGNOFF_LEVELS),$(SIGNOFF_PICTURE) -rd gds_file=$(BUILD)/$(level)/6_final.gds \
	    -rd png_file=$(SIGNOFF_OUT)/$(level)_final.png &&) true

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@echo "# make signoff, commit $$(git rev-parse --short HEAD 2>/dev/null)$$(git diff --quiet 2>/dev/null || echo ' with local changes'), THREADS=$(THREADS)" > $(SIGNOFF_SUMMARY)
	$(call signoff_step,build_part,$(MAKE) part-gds part-views)
	@echo "signoff step: srb_part, beside build_top"
	@$(call signoff_level_run,srb_part) > $(SIGNOFF_OUT)/srb_part.verdict & \
	if $(MAKE) top-gds > $(SIGNOFF_OUT)/build_top.log 2>&1; then \
	    echo "pass  build_top" > $(SIGNOFF_OUT)/build_top.verdict; \
	else \
	    echo "FAIL  build_top  (see $(SIGNOFF_OUT)/build_top.log)" > $(SIGNOFF_OUT)/build_top.verdict; \
	fi; \
	wait; \
	cat $(SIGNOFF_OUT)/srb_part.verdict $(SIGNOFF_OUT)/build_top.verdict >> $(SIGNOFF_SUMMARY)
	$(call signoff_level,srb_top)
	$(call signoff_step,scanflush_part,$(MAKE) scanflush-part)
	$(call signoff_step,scanflush_top,$(MAKE) scanflush-top)
	$(call signoff_step,flat_timing,$(MAKE) flat-timing)
	$(call signoff_step,clock_report,$(MAKE) clock-report)
	$(call signoff_step,flat_timing_cases,THREADS=$(THREADS) tests/negative/run.sh $(NEGATIVE_SIGNOFF_CASES))
	$(call signoff_step,current_density_part,$(MAKE) check-current-density \
	    CURRENT_DENSITY_SIGNOFF=$(SIGNOFF_OUT)/srb_part CURRENT_DENSITY_DB=$(srb_part_OUT)/6_final.odb)
	$(call signoff_step,current_density_top,$(MAKE) check-current-density \
	    CURRENT_DENSITY_SIGNOFF=$(SIGNOFF_OUT)/srb_top CURRENT_DENSITY_DB=$(srb_top_OUT)/6_final.odb)
	$(call signoff_step,merged_grid,$(MAKE) check-merged-grid)
	$(call signoff_step,floorplan_part,$(MAKE) check-floorplan)
	$(call signoff_step,floorplan_top,$(MAKE) check-top SRB_TOP_CHECK_DB=$(srb_top_OUT)/6_final.odb)
	$(call signoff_step,power_sources,$(SIGNOFF_SOURCES_CHECK))
	$(call signoff_step,xreset,$(MAKE) test-xreset)
	$(call signoff_step,pictures,$(MAKE) final-pictures)
	@cat $(SIGNOFF_SUMMARY)
	@if grep -q '^FAIL' $(SIGNOFF_SUMMARY); then echo "SIGNOFF SUMMARY FAIL"; exit 1; fi
	@echo "SIGNOFF SUMMARY PASS"
