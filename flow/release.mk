# RELEASES
# The release that make signoff, the hand-off and the own checks take. This file comes before the
# files whose rules name the release's folders, since make expands a rule's target as it reads it.
# make signoff signs off release 1.1: it rebuilds release 1.0's levels as the ECO's start, builds
# the ECO partition and the top's ECO GDS, runs the command on both ECO levels and every own check
# on the ECO design. Release 1.0's own sign-off runs only with SIGNOFF_RELEASE=1.0, which signs off
# release 1.0 alone, as it was released. Each level's configuration and build folder share a name.
# Release 1.1's GDS carry metal and Activ fill, which release 1.0's never had.
SIGNOFF_RELEASE ?= 1.1
ifeq ($(SIGNOFF_RELEASE),1.0)
SIGNOFF_PART = srb_part
SIGNOFF_TOP = srb_top
SIGNOFF_GDS = 6_final.gds
SIGNOFF_TOP_LEFS = $(srb_top_LEFS) $(srb_top_PART_LEF)
SIGNOFF_XRESET_DESIGN = designs/srb_top.json
else ifeq ($(SIGNOFF_RELEASE),1.1)
SIGNOFF_PART = srb_part_eco
SIGNOFF_TOP = srb_top_eco
SIGNOFF_GDS = 6_final_fill.gds
SIGNOFF_TOP_LEFS = $(ECO_TOP_LEFS)
SIGNOFF_XRESET_DESIGN = $(ECO_SRC)/designs/srb_top.json
else
$(error SIGNOFF_RELEASE is 1.0 or 1.1, not $(SIGNOFF_RELEASE))
endif
