# Zealandia-DVU build. Each stage reruns only when the content of its inputs changes.
SHELL := /bin/bash
BUILD := build
THREADS ?= 8
STAGE := scripts/run_stage

.PHONY: all
all: place

-include tools/synth.mk
-include tools/pnr_slice.mk
-include tools/pnr_top.mk
-include tb/bench.mk
-include model/model.mk
