# ==============================================================================
# Makefile
# Build, test and sign-off entry points of Starogard-HPG
# ==============================================================================

SHELL      := /bin/bash
THREADS    ?= 8
PYTHON     ?= python3

.PHONY: all help
all: help

help:
	@grep -hE '^[a-z][a-z0-9_-]*:.*## ' $(MAKEFILE_LIST) | sed 's/:.*## /\t/' | sort

include $(sort $(wildcard mk/*.mk))
