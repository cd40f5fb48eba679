# SCAN FLUSH
# Each chain of a final netlist is flushed in zero-delay simulation. The netlist is read as it
# stands, so the stages that write it are not run from here.
SCANFLUSH_OUT = $(BUILD)/scanflush
SCANFLUSH = python3 tests/scanflush/scanflush.py
SCANFLUSH_PART_SETTINGS = --clock core_clk --hold test_mode=1 --hold scan_en=1 --hold core_rst_n=1
SCANFLUSH_TOP_SETTINGS = --clock core_clk --clock reg_clk --hold test_mode=1 --hold scan_en=1 \
    --hold core_rst_n=1 --hold reg_rst_n=1

SCANFLUSH_PART_NETLIST ?= $(BUILD)/srb_part/6_final.v
SCANFLUSH_PART_CHAINS ?= $(BUILD)/srb_part/scan_chains.txt
SCANFLUSH_PART_LENGTHS ?=
SCANFLUSH_TOP_NETLIST ?= $(BUILD)/srb_top/6_final.v
SCANFLUSH_TOP_CHAINS ?= $(BUILD)/srb_top/scan_chains.txt
SCANFLUSH_TOP_LENGTHS ?=

# Spare maps name the only flops allowed out of the chains. The partition's map serves the top too.
SCANFLUSH_PART_SPARES ?=
SCANFLUSH_TOP_SPARES ?=

# SCANFLUSH_PART_DB (or SCANFLUSH_TOP_DB) flushes the netlist of another database of the flow,
# written beside the results.
define scanflush_netlist
ifneq ($$(SCANFLUSH_$(1)_DB),)
SCANFLUSH_$(1)_NETLIST = $$(SCANFLUSH_OUT)/$(2)/$$(basename $$(notdir $$(SCANFLUSH_$(1)_DB))).v
$$(SCANFLUSH_$(1)_NETLIST): $$(SCANFLUSH_$(1)_DB) FORCE
	mkdir -p $$(@D)
	SCANFLUSH_DB=$$< SCANFLUSH_NETLIST=$$@ $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	    tests/scanflush/write_netlist.tcl > $$@.log 2>&1 || { cat $$@.log; exit 1; }
scanflush-$(3): $$(SCANFLUSH_$(1)_NETLIST)
endif
endef
$(eval $(call scanflush_netlist,PART,srb_part,part))
$(eval $(call scanflush_netlist,TOP,srb_top,top))

.PHONY: scanflush-part scanflush-top scanflush-cases
scanflush-part:
	$(SCANFLUSH) --top srb_part --netlist $(SCANFLUSH_PART_NETLIST) --chains $(SCANFLUSH_PART_CHAINS) \
	    $(SCANFLUSH_PART_SETTINGS) $(if $(SCANFLUSH_PART_LENGTHS),--lengths $(SCANFLUSH_PART_LENGTHS)) \
	    $(if $(SCANFLUSH_PART_SPARES),--spares $(SCANFLUSH_PART_SPARES)) \
	    --threads $(THREADS) --out $(SCANFLUSH_OUT)/srb_part

# The partition's own netlist and chain report are read beside the top's.
scanflush-top:
	$(SCANFLUSH) --top srb_top --netlist $(SCANFLUSH_TOP_NETLIST) --netlist $(SCANFLUSH_PART_NETLIST) \
	    --chains $(SCANFLUSH_TOP_CHAINS) --block srb_part=$(SCANFLUSH_PART_CHAINS) \
	    $(SCANFLUSH_TOP_SETTINGS) $(if $(SCANFLUSH_TOP_LENGTHS),--lengths $(SCANFLUSH_TOP_LENGTHS)) \
	    $(if $(SCANFLUSH_TOP_SPARES),--spares $(SCANFLUSH_TOP_SPARES)) \
	    $(if $(SCANFLUSH_PART_SPARES),--block-spares srb_part=$(SCANFLUSH_PART_SPARES)) \
	    --threads $(THREADS) --out $(SCANFLUSH_OUT)/srb_top

scanflush-cases: $(if $(SCANFLUSH_PART_DB),$(SCANFLUSH_PART_NETLIST))
	SCANFLUSH_PART_NETLIST=$(SCANFLUSH_PART_NETLIST) SCANFLUSH_PART_CHAINS=$(SCANFLUSH_PART_CHAINS) \
	    SCANFLUSH_PART_SETTINGS="$(SCANFLUSH_PART_SETTINGS)" SCANFLUSH_TOP_SETTINGS="$(SCANFLUSH_TOP_SETTINGS)" \
	    THREADS=$(THREADS) OUT=$(SCANFLUSH_OUT)/cases tests/scanflush/cases.sh
