# RELEASE
# make signoff signs off release 1.4: both levels built from the RTL, spare islands put into each
# routed level by the spare stage, the command run on both spare levels and every own check on
# them. Releases 1.0 to 1.3 were built by ECOs on release 1.0's layout, and make builds them at
# commit 94b9413 (SIGNOFF_RELEASE=1.0 to 1.3); their patches, ECO scripts and configurations stay
# in eco/, flow/ and signoff/, outside this build. This file comes before the files whose rules
# name the release's folders, since make expands a rule's target as it reads it.
SIGNOFF_RELEASE ?= 1.4
ifneq ($(SIGNOFF_RELEASE),1.4)
$(error this commit builds release 1.4 alone; releases 1.0 to 1.3 are built at commit 94b9413)
endif
SIGNOFF_PART = srb_part_spare
SIGNOFF_TOP = srb_top_spare
SIGNOFF_GDS = 6_final_fill.gds
SIGNOFF_TOP_LEFS = $(SPARE_TOP_LEFS)
SIGNOFF_XRESET_DESIGN = designs/srb_top.json
SIGNOFF_XRESET_ID = 53524203
