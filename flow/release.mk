# RELEASES
# The release that make signoff, the hand-off and the own checks take. This file comes before the
# files whose rules name the release's folders, since make expands a rule's target as it reads it.
# make signoff signs off release 1.3: it rebuilds releases 1.0 to 1.2 as its start, makes the
# metal-only fix at both levels, and runs the command on both metal levels and every own check on
# them. SIGNOFF_RELEASE=1.2, 1.1 and 1.0 sign off those releases alone, as they were released.
# Each level's configuration and build folder share a name. Releases 1.1 to 1.3 carry metal and
# Activ fill in their GDS, which release 1.0's never had.
SIGNOFF_RELEASE ?= 1.3
ifeq ($(SIGNOFF_RELEASE),1.0)
SIGNOFF_PART = srb_part
SIGNOFF_TOP = srb_top
SIGNOFF_GDS = 6_final.gds
SIGNOFF_TOP_LEFS = $(srb_top_LEFS) $(srb_top_PART_LEF)
SIGNOFF_XRESET_DESIGN = designs/srb_top.json
SIGNOFF_XRESET_ID = 53524201
SIGNOFF_SPARES = 0
else ifeq ($(SIGNOFF_RELEASE),1.1)
SIGNOFF_PART = srb_part_eco
SIGNOFF_TOP = srb_top_eco
SIGNOFF_GDS = 6_final_fill.gds
SIGNOFF_TOP_LEFS = $(ECO_TOP_LEFS)
SIGNOFF_XRESET_DESIGN = $(ECO_SRC)/designs/srb_top.json
SIGNOFF_XRESET_ID = 53524201
SIGNOFF_SPARES = 0
else ifeq ($(SIGNOFF_RELEASE),1.2)
SIGNOFF_PART = srb_part_spare
SIGNOFF_TOP = srb_top_spare
SIGNOFF_GDS = 6_final_fill.gds
SIGNOFF_TOP_LEFS = $(SPARE_TOP_LEFS)
SIGNOFF_XRESET_DESIGN = $(ECO_SRC)/designs/srb_top.json
SIGNOFF_XRESET_ID = 53524201
SIGNOFF_SPARES = 1
else ifeq ($(SIGNOFF_RELEASE),1.3)
SIGNOFF_PART = srb_part_metal
SIGNOFF_TOP = srb_top_metal
SIGNOFF_GDS = 6_final_fill.gds
SIGNOFF_TOP_LEFS = $(METAL_TOP_LEFS)
SIGNOFF_XRESET_DESIGN = $(METAL_SRC)/designs/srb_top.json
SIGNOFF_XRESET_ID = 53524203
SIGNOFF_SPARES = 1
else
$(error SIGNOFF_RELEASE is 1.0, 1.1, 1.2 or 1.3, not $(SIGNOFF_RELEASE))
endif
