# Rockrose-SRR build entry points. Tool-specific commands live in tools/*.mk.

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := $(ROOT)/build
THREADS ?= 4

include tools/sim.mk
include tools/impl.mk
include mk/bench.mk
include mk/model.mk
include mk/flow.mk
include mk/handoff.mk
include mk/checks.mk
include mk/signoff_scripts.mk
include mk/eco1.mk
include mk/signoff.mk

.PHONY: help
help:
	@echo "make bench      testbench runs on RTL (simulator and Verilator)"
	@echo "make bench-lane every lane case on the correction lane alone"
	@echo "make bench-one-lane  smoke, workload and relabel_settings built with one lane"
	@echo "make bench-reset-cases  the bench's reset checks on faulty copies of the RTL"
	@echo "make model      Murphi models of bank ownership and the update pipeline"
	@echo "make synth      synthesis of srr_partition and srr_top"
	@echo "make place      floorplan and placement of both levels"
	@echo "make checks     floorplan, scan and withdrawn-macro checks"
	@echo "make signoff    every level to GDS, the sign-off command and the own scripts"
	@echo "make ci         what .ci/run runs"
