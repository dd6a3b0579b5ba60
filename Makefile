# ============================================================================
# Makefile    Build, test and flow targets of dabchick_enc
# ============================================================================

SHELL   := /bin/bash
BUILD   ?= build
PYTHON  ?= python3

.PHONY: all
all: cases

include $(wildcard mk/*.mk)
