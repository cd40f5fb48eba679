# SIGN-OFF
# make signoff builds both levels to GDS, puts the spare islands into each, runs the sign-off command
# on the spare partition while the top is built and then on the spare top, and runs the project's
# own checks beside it. Every step runs even after one has failed,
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
    && test "$$(grep -cxF -f $(SIGNOFF_TAPS) signoff/srb_top_common.toml)" -eq "$$(wc -l < $(SIGNOFF_TAPS))"

# Pictures of each level's final GDS, drawn with the kit's layer colours.
SIGNOFF_PICTURE = $(KLAYOUT) -zz -rd picture_width=800 \
    -rd layer_file=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp -r scripts/gds_picture.py

SIGNOFF_PICTURE_GDS ?= $(foreach level,$(SIGNOFF_LEVELS),$(BUILD)/$(level)/6_final.gds)

.PHONY: final-pictures
final-pictures:
	@mkdir -p $(SIGNOFF_OUT)
	$(foreach gds,$(SIGNOFF_PICTURE_GDS),$(SIGNOFF_PICTURE) -rd gds_file=$(gds) \
	    -rd png_file=$(SIGNOFF_OUT)/$(notdir $(patsubst %/,%,$(dir $(gds))))_final.png &&) true

# The own checks read both levels' final databases and netlists and their sign-off folders.
SIGNOFF_PART_DIR = $(BUILD)/$(SIGNOFF_PART)
SIGNOFF_TOP_DIR = $(BUILD)/$(SIGNOFF_TOP)
SIGNOFF_CHECK_VARS = SCANFLUSH_PART_NETLIST=$(SIGNOFF_PART_DIR)/6_final.v \
    SCANFLUSH_TOP_NETLIST=$(SIGNOFF_TOP_DIR)/6_final.v \
    FLAT_PART_SIGNOFF=$(SIGNOFF_OUT)/$(SIGNOFF_PART) FLAT_TOP_SIGNOFF=$(SIGNOFF_OUT)/$(SIGNOFF_TOP) \
    MERGED_GRID_PART_DB=$(SIGNOFF_PART_DIR)/6_final.odb MERGED_GRID_PART_SIGNOFF=$(SIGNOFF_OUT)/$(SIGNOFF_PART) \
    MERGED_GRID_TOP_DB=$(SIGNOFF_TOP_DIR)/6_final.odb MERGED_GRID_TOP_SIGNOFF=$(SIGNOFF_OUT)/$(SIGNOFF_TOP) \
    MERGED_GRID_TOP_LEFS="$(SIGNOFF_TOP_LEFS)" \
    SCANFLUSH_PART_SPARES=$(SIGNOFF_PART_DIR)/spare_map.tsv SCANFLUSH_TOP_SPARES=$(SIGNOFF_TOP_DIR)/spare_map.tsv

define signoff_own_checks
	$(call signoff_step,scanflush_part,$(MAKE) scanflush-part $(SIGNOFF_CHECK_VARS))
	$(call signoff_step,scanflush_top,$(MAKE) scanflush-top $(SIGNOFF_CHECK_VARS))
	$(call signoff_step,flat_timing,$(MAKE) flat-timing $(SIGNOFF_CHECK_VARS))
	$(call signoff_step,clock_report,$(MAKE) clock-report $(SIGNOFF_CHECK_VARS))
	$(call signoff_step,flat_timing_cases,THREADS=$(THREADS) NEGATIVE_PART=$(SIGNOFF_PART) NEGATIVE_TOP=$(SIGNOFF_TOP) \
	    tests/negative/run.sh $(NEGATIVE_SIGNOFF_CASES))
	$(call signoff_step,spare_cases,THREADS=$(THREADS) NEGATIVE_PART=$(SIGNOFF_PART) NEGATIVE_TOP=$(SIGNOFF_TOP) \
	    tests/negative/run.sh $(NEGATIVE_SPARE_CASES))
	$(call signoff_step,current_density_part,$(MAKE) check-current-density \
	    CURRENT_DENSITY_SIGNOFF=$(SIGNOFF_OUT)/$(SIGNOFF_PART) CURRENT_DENSITY_DB=$(SIGNOFF_PART_DIR)/6_final.odb)
	$(call signoff_step,current_density_top,$(MAKE) check-current-density \
	    CURRENT_DENSITY_SIGNOFF=$(SIGNOFF_OUT)/$(SIGNOFF_TOP) CURRENT_DENSITY_DB=$(SIGNOFF_TOP_DIR)/6_final.odb)
	$(call signoff_step,merged_grid,$(MAKE) check-merged-grid $(SIGNOFF_CHECK_VARS))
	$(call signoff_step,floorplan_part,$(MAKE) check-floorplan)
	$(call signoff_step,floorplan_top,$(MAKE) check-top SRB_TOP_CHECK_DB=$(SIGNOFF_TOP_DIR)/6_final.odb \
	    SRB_TOP_SPARE_MAP=$(SIGNOFF_TOP_DIR)/spare_map.tsv)
	$(call signoff_step,power_sources,$(SIGNOFF_SOURCES_CHECK))
	$(call signoff_step,xreset,$(MAKE) test-xreset XRESET_DESIGN=$(SIGNOFF_XRESET_DESIGN) XRESET_ID=$(SIGNOFF_XRESET_ID))
	$(call signoff_step,density_windows_top,$(MAKE) top-density-windows)
	$(call signoff_step,gds_cells,$(MAKE) gds-cells)
	$(call signoff_step,spares_part,$(MAKE) check-spares-part)
	$(call signoff_step,spares_top,$(MAKE) check-spares-top)
	$(call signoff_step,spare_lef,$(MAKE) check-spare-lef)
	$(call signoff_step,spares_used,$(MAKE) test-spares)
	$(call signoff_step,pictures,$(MAKE) final-pictures \
	    SIGNOFF_PICTURE_GDS="$(SIGNOFF_PART_DIR)/6_final.gds $(SIGNOFF_TOP_DIR)/6_final.gds")
	@cat $(SIGNOFF_SUMMARY)
	@if grep -q '^FAIL' $(SIGNOFF_SUMMARY); then echo "SIGNOFF SUMMARY FAIL"; exit 1; fi
	@echo "SIGNOFF SUMMARY PASS"
endef

# $(call signoff_beside,NAME,COMMAND,VERDICT): a build step that runs beside another, with its verdict
# written to a file of its own.
define signoff_beside
if $(2) > $(SIGNOFF_OUT)/$(1).log 2>&1; then \
    echo "pass  $(1)" > $(3); \
else \
    echo "FAIL  $(1)  (see $(SIGNOFF_OUT)/$(1).log)" > $(3); \
fi
endef

# The own checks alone, on levels that are built and signed off already.
.PHONY: signoff-checks
signoff-checks:
	@mkdir -p $(SIGNOFF_OUT)
	@echo "# make signoff-checks, release $(SIGNOFF_RELEASE), commit $$(git rev-parse --short HEAD 2>/dev/null)$$(git diff --quiet 2>/dev/null || echo ' with local changes'), THREADS=$(THREADS)" > $(SIGNOFF_SUMMARY)
	$(signoff_own_checks)

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@echo "# make signoff, release $(SIGNOFF_RELEASE), commit $$(git rev-parse --short HEAD 2>/dev/null)$$(git diff --quiet 2>/dev/null || echo ' with local changes'), THREADS=$(THREADS)" > $(SIGNOFF_SUMMARY)
	$(call signoff_step,build_part,$(MAKE) part-gds part-views)
	@echo "signoff step: build_part_spare and srb_part_spare, beside build_top"
	@{ $(call signoff_beside,build_part_spare,$(MAKE) spare-part spare-part-views part-fill,$(SIGNOFF_OUT)/build_part_spare.verdict); \
	$(call signoff_level_run,srb_part_spare) > $(SIGNOFF_OUT)/srb_part_spare.verdict; } & \
	$(call signoff_beside,build_top,$(MAKE) top-gds,$(SIGNOFF_OUT)/build_top.verdict); \
	wait; \
	cat $(SIGNOFF_OUT)/build_part_spare.verdict $(SIGNOFF_OUT)/srb_part_spare.verdict \
	    $(SIGNOFF_OUT)/build_top.verdict >> $(SIGNOFF_SUMMARY)
	$(call signoff_step,build_top_spare,$(MAKE) spare-top top-fill)
	$(call signoff_level,$(SIGNOFF_TOP))
	$(signoff_own_checks)
