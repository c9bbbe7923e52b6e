# ============================================================================
# Makefile : build, test and hand-off targets of Bodrum-CST
# ============================================================================

SHELL   := /bin/bash
BUILD   := build
THREADS ?= 8

.PHONY: all test

all: test

include $(wildcard mk/*.mk)
