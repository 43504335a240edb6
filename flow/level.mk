# Level of the block that a build makes
#
# hwamei_voq is the 850 MHz level of release 1.0, built in build/. The speed
# grade hwamei_voq_950 is the same RTL, outline, pins and product rules with
# core_clk at 950 MHz; `make LEVEL=hwamei_voq_950 ...` builds it from the same
# scripts in build/hwamei_voq_950/, with the settings of
# flow/levels/hwamei_voq_950.mk on top of the flow's, and signs it off with
# signoff/hwamei_voq_950.toml. The eight-class derivative hwamei_voq_tc8 is the
# same RTL with NUM_TC = 8 at 850 MHz on an outline of its own, built in
# build/hwamei_voq_tc8/ with flow/levels/hwamei_voq_tc8.mk and signed off with
# signoff/hwamei_voq_tc8.toml.

ifndef LEVEL_MK_INCLUDED
LEVEL_MK_INCLUDED := 1

LEVEL ?= hwamei_voq
LEVELS := hwamei_voq hwamei_voq_950 hwamei_voq_tc8
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL=$(LEVEL) is not one of: $(LEVELS))
endif
BUILD := $(if $(filter hwamei_voq,$(LEVEL)),build,build/$(LEVEL))
LEVEL_DESIGN := $(if $(filter hwamei_voq,$(LEVEL)),design.json,designs/$(LEVEL).json)

# Threads of each level's flow and sign-off. Release 1.0 was built with 8;
# the grade and the derivative take 7, so that the 850 MHz level's build and
# either of the others side by side fit 15 cores. A run repeats exactly only
# at the same count.
LEVEL_THREADS := $(if $(filter hwamei_voq,$(LEVEL)),8,7)

endif
