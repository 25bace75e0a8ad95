SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all lint model bench ci signoff
all: lint

lint:
	verilator --lint-only -Wall -Wno-fatal -Irtl rtl/rbe_pkg.sv $(filter-out rtl/rbe_pkg.sv,$(wildcard rtl/*.sv)) --top-module rbe_top

include $(wildcard mk/*.mk)
