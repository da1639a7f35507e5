# Pleione-NPB build: simulation, models, flow and sign-off by level

.PHONY: all
all: sim

include $(sort $(wildcard mk/*.mk))
