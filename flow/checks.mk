# CURRENT DENSITY
# The specification's margin is 70% of the technology LEF's DC limit at 1.25 times the peak
# workload's power. Sign-off writes each supply segment's current at the workload's power, so the
# check scales it. The database must be the one that the sign-off run was given.
CURRENT_DENSITY_SIGNOFF ?= $(BUILD)/signoff/srb_part
CURRENT_DENSITY_DB ?= $(srb_part_OUT)/6_final.odb
CURRENT_DENSITY_NETS ?= VDD VSS
CURRENT_DENSITY_CSV ?= $(foreach net,$(CURRENT_DENSITY_NETS),$(net)=$(CURRENT_DENSITY_SIGNOFF)/ir/$(net).current.csv)
CURRENT_DENSITY_SCALE ?= 1.25
CURRENT_DENSITY_BAR ?= 0.70
CURRENT_DENSITY_OUT ?= $(BUILD)/current_density
CURRENT_DENSITY_REPORT ?= $(CURRENT_DENSITY_OUT)/$(notdir $(CURRENT_DENSITY_SIGNOFF)).rpt
CURRENT_DENSITY_LEFS ?=
# Set to pins, or to a TOML of taps, to add the current of each feed.
CURRENT_DENSITY_FEEDS ?=
CURRENT_DENSITY_RUN = $(OPENROAD) -python -no_splash -threads $(THREADS) scripts/check_current_density.py \
    --tech-lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef --bar $(CURRENT_DENSITY_BAR)

.PHONY: check-current-density test-current-density
check-current-density:
	@mkdir -p $(dir $(CURRENT_DENSITY_REPORT))
	$(CURRENT_DENSITY_RUN) $(if $(filter %.def,$(CURRENT_DENSITY_DB)),--def $(CURRENT_DENSITY_DB) \
	    $(addprefix --lef ,$(CURRENT_DENSITY_LEFS)),--odb $(CURRENT_DENSITY_DB)) \
	    $(addprefix --csv ,$(CURRENT_DENSITY_CSV)) --scale $(CURRENT_DENSITY_SCALE) \
	    $(addprefix --feeds ,$(CURRENT_DENSITY_FEEDS)) --report $(CURRENT_DENSITY_REPORT)

# FIXTURE CASES
# Two straps and a via in a hand-written DEF, with hand-written segment currents. The good case
# must give the figures in expected.txt, its two taps included, and every broken one must fail
# with its message.
CURRENT_DENSITY_CASES = tests/cases/current_density
CURRENT_DENSITY_TEST = $(CURRENT_DENSITY_OUT)/test
CURRENT_DENSITY_FIXTURE = $(CURRENT_DENSITY_RUN) --def $(CURRENT_DENSITY_CASES)/straps.def

# $(call current_density_fails,CASE,ARGUMENTS,MESSAGE)
define current_density_fails
	! $(CURRENT_DENSITY_FIXTURE) $(2) --report $(CURRENT_DENSITY_TEST)/$(1).rpt > $(CURRENT_DENSITY_TEST)/$(1).log 2>&1
	grep -F '$(3)' $(CURRENT_DENSITY_TEST)/$(1).log
endef

test-current-density:
	@mkdir -p $(CURRENT_DENSITY_TEST)
	$(CURRENT_DENSITY_FIXTURE) --csv VDD=$(CURRENT_DENSITY_CASES)/VDD.current.csv --scale $(CURRENT_DENSITY_SCALE) \
	    --feeds $(CURRENT_DENSITY_CASES)/taps.toml --report $(CURRENT_DENSITY_TEST)/good.rpt > $(CURRENT_DENSITY_TEST)/good.log 2>&1
	grep -F 'CURRENT DENSITY PASS' $(CURRENT_DENSITY_TEST)/good.rpt
	test $$(grep -Evc '^(#|feed)' $(CURRENT_DENSITY_CASES)/expected.txt) -eq $$(grep -c '^VDD ' $(CURRENT_DENSITY_TEST)/good.rpt)
	test $$(grep -c '^feed' $(CURRENT_DENSITY_CASES)/expected.txt) -eq $$(grep -c '^feed  *VDD ' $(CURRENT_DENSITY_TEST)/good.rpt)
	grep -Ev '^(#|feed)' $(CURRENT_DENSITY_CASES)/expected.txt | while read net layer checked over worst; do \
	    grep -Eq "^$$net +$$layer +[^ ]+ [^ ]+ +$$checked +$$over +$$worst " $(CURRENT_DENSITY_TEST)/good.rpt \
	        || { echo "expected $$net $$layer: $$checked checked, $$over over, worst $$worst"; exit 1; }; \
	done
	grep '^feed' $(CURRENT_DENSITY_CASES)/expected.txt | while read kind net layer box milliamperes; do \
	    grep -Eq "^feed +$$net +$$layer +$$(echo $$box | tr , ' ' | sed 's/ / +/g') +$$milliamperes$$" \
	        $(CURRENT_DENSITY_TEST)/good.rpt || { echo "expected feed $$net $$layer $$box: $$milliamperes mA"; exit 1; }; \
	done
	sed 's/"Metal5", 10.0, 11.0/"Metal5", 10.0, 20.0/' $(CURRENT_DENSITY_CASES)/taps.toml > $(CURRENT_DENSITY_TEST)/off.toml
	sed 's/"Metal5", 10.0, 11.0/"Metal5", 110.0, 11.0/' $(CURRENT_DENSITY_CASES)/taps.toml > $(CURRENT_DENSITY_TEST)/idle.toml
	$(call current_density_fails,scale,--csv VDD=$(CURRENT_DENSITY_CASES)/VDD.current.csv --scale 2.0,CURRENT DENSITY FAIL: 2 over 70%)
	$(call current_density_fails,stray,--csv VDD=$(CURRENT_DENSITY_CASES)/stray.current.csv --scale $(CURRENT_DENSITY_SCALE),2 on no shape or at no via)
	$(call current_density_fails,empty,--csv VDD=$(CURRENT_DENSITY_CASES)/empty.current.csv --scale $(CURRENT_DENSITY_SCALE),holds no segment)
	$(call current_density_fails,garbled,--csv VDD=$(CURRENT_DENSITY_CASES)/garbled.current.csv --scale $(CURRENT_DENSITY_SCALE),unreadable line)
	$(call current_density_fails,missing,--csv VDD=$(CURRENT_DENSITY_TEST)/none.current.csv --scale $(CURRENT_DENSITY_SCALE),no current file)
	$(call current_density_fails,tap,--csv VDD=$(CURRENT_DENSITY_CASES)/VDD.current.csv --scale $(CURRENT_DENSITY_SCALE) \
	    --feeds $(CURRENT_DENSITY_TEST)/off.toml,lands on no wire of the net)
	$(call current_density_fails,idle,--csv VDD=$(CURRENT_DENSITY_CASES)/VDD.current.csv --scale $(CURRENT_DENSITY_SCALE) \
	    --feeds $(CURRENT_DENSITY_TEST)/idle.toml,meets no segment)
	$(call current_density_fails,pins,--csv VDD=$(CURRENT_DENSITY_CASES)/VDD.current.csv --scale $(CURRENT_DENSITY_SCALE) \
	    --feeds pins,VDD has no block pin)
	@echo "current density fixture cases passed"
