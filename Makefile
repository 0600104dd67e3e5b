# Hoverfly-CRI build: simulation, model checks, both levels' flows and CI

.PHONY: all
all: sim

include $(wildcard mk/*.mk)
