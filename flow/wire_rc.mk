# WIRE RC CALIBRATION
# make wire-rc fits the estimate's wire figures of both levels, net by net, to the corner SPEFs of
# their routed databases and writes flow/lib/wire_rc.tcl, which every stage reads. make
# wire-rc-check times the placed, tree, global route and routed databases on the calibrated
# estimate, on the platform's figures and on the extraction, and compares them. Neither target
# builds a stage, so both need the routed databases and their corner SPEFs in place.
WIRE_RC_OUT = $(BUILD)/wire_rc
WIRE_RC_STAGE ?= 5_2_route
WIRE_RC_RUN_srb_part ?= P05
WIRE_RC_RUN_srb_top ?= T11
WIRE_RC_LEVELS = srb_part srb_top
WIRE_RC_CHECK_STAGES = 3_place 4_cts 5_1_grt 5_2_route
WIRE_RC_SESSION = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

# $(call wire_rc_nets,LEVEL)
define wire_rc_nets
	$($(1)_ENV) FLOW_WIRE_RC_STAGE=$(WIRE_RC_STAGE) FLOW_WIRE_RC_TABLE=$(WIRE_RC_OUT)/$(1)_nets.tsv \
	    scripts/run_stage.sh $($(1)_OUT) $(WIRE_RC_SESSION) scripts/wire_rc_nets.tcl

endef

# $(call wire_rc_timing,LEVEL,STAGE,PARASITICS)
define wire_rc_timing
	$($(1)_ENV) FLOW_WIRE_RC_STAGE=$(2) FLOW_WIRE_RC_PARASITICS=$(3) \
	    FLOW_WIRE_RC_REPORT=$(WIRE_RC_OUT)/$(1)_$(2)_$(3).txt $(WIRE_RC_SESSION) scripts/wire_rc_timing.tcl \
	    > $(WIRE_RC_OUT)/$(1)_$(2)_$(3).log 2>&1 || { tail -n 20 $(WIRE_RC_OUT)/$(1)_$(2)_$(3).log; exit 1; }

endef

.PHONY: wire-rc wire-rc-check
wire-rc:
	@mkdir -p $(WIRE_RC_OUT)
	$(foreach level,$(WIRE_RC_LEVELS),$(call wire_rc_nets,$(level)))
	python3 scripts/fit_wire_rc.py --platform-rc $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
	    $(foreach level,$(WIRE_RC_LEVELS),--level $(level) $(WIRE_RC_RUN_$(level)) $(WIRE_RC_OUT)/$(level)_nets.tsv \
	        $($(level)_OUT)/$(WIRE_RC_STAGE)) \
	    --out flow/lib/wire_rc.tcl --report $(WIRE_RC_OUT)/fit.txt

wire-rc-check:
	@mkdir -p $(WIRE_RC_OUT)
	$(foreach level,$(WIRE_RC_LEVELS),$(foreach stage,$(WIRE_RC_CHECK_STAGES),$(foreach parasitics,platform calibrated,\
	    $(call wire_rc_timing,$(level),$(stage),$(parasitics))))$(call wire_rc_timing,$(level),$(WIRE_RC_STAGE),extracted))
	python3 scripts/wire_rc_compare.py --out $(WIRE_RC_OUT)/compare.txt \
	    $(foreach level,$(WIRE_RC_LEVELS),--level $(level) $(WIRE_RC_OUT)/$(level)_$(WIRE_RC_STAGE)_extracted.txt \
	        $(WIRE_RC_OUT)/$(level)_nets_detours.txt \
	        $(foreach stage,$(WIRE_RC_CHECK_STAGES),$(foreach parasitics,platform calibrated,\
	            --row $(level) $(stage)/$(parasitics) $(WIRE_RC_OUT)/$(level)_$(stage)_$(parasitics).txt)))
