# DENSITY
# The kit's density rules on a GDS, and the density of each layer over the chip area and in its
# lowest and highest window (scripts/density_windows.py, since the deck marks only the windows that
# break a rule). make density takes any GDS, such as a release's.
DENSITY_DECK = python3 $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --density_only \
    --density_thr=$(THREADS)

# $(call density_run,GDS,TOP,FOLDER)
define density_run
	@rm -rf $(3) && mkdir -p $(3)
	$(DENSITY_DECK) --path=$(1) --topcell=$(2) --run_dir=$(3)/deck > $(3)/deck.log 2>&1 || true
	@grep -q 'density table completed' $(3)/deck.log || { echo "density: the deck did not finish on $(1)" >&2; exit 1; }
	$(KLAYOUT) -zz -rd input_gds=$(1) -rd output_file=$(3)/windows.txt -rd threads=$(THREADS) \
	    -r scripts/density_windows.py > $(3)/windows.log 2>&1 || { tail -n 20 $(3)/windows.log; exit 1; }
	@grep -E 'Density %|Violated|No prBoundary|Using prBoundary' $(3)/deck.log
	@cat $(3)/windows.txt

endef

DENSITY_GDS ?= $(srb_part_OUT)/6_final.gds
DENSITY_TOP ?= srb_part
DENSITY_OUT ?= $(BUILD)/density/$(DENSITY_TOP)

.PHONY: density
density:
	$(call density_run,$(DENSITY_GDS),$(DENSITY_TOP),$(DENSITY_OUT))
