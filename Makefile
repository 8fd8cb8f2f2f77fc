# Yaupon-CPA build: RTL checks, both levels through the flow, sign-off

SHELL := /bin/bash
BUILD := build
THREADS ?= 4
export THREADS

.PHONY: all model cases bench-check

all: yaupon_cpa-place

include flow/pe_cluster.mk
include flow/yaupon_cpa.mk
