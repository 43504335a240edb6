# Level of the block that a build makes
#
# hwamei_voq is the 850 MHz level of release 1.0, built in build/. The speed
# grade hwamei_voq_950 is the same RTL, outline, pins and product rules with
# core_clk at 950 MHz; `make LEVEL=hwamei_voq_950 ...` builds it from the same
# scripts in build/hwamei_voq_950/, with the settings of
# flow/levels/hwamei_voq_950.mk on top of the flow's, and signs it off with
# signoff/hwamei_voq_950.toml.

ifndef LEVEL_MK_INCLUDED
LEVEL_MK_INCLUDED := 1

LEVEL ?= hwamei_voq
LEVELS := hwamei_voq hwamei_voq_950
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL=$(LEVEL) is not one of: $(LEVELS))
endif
BUILD := $(if $(filter hwamei_voq,$(LEVEL)),build,build/$(LEVEL))

# Threads of each level's flow and sign-off. Release 1.0 was built with 8;
# the grade takes 7, so that both builds side by side fit 15 cores. A run
# repeats exactly only at the same count.
LEVEL_THREADS := $(if $(filter hwamei_voq,$(LEVEL)),8,7)

endif
