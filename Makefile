# ----------------------------------------------------------------------
# Makefile    build, check and sign-off targets
# ----------------------------------------------------------------------

SHELL := /bin/bash

.PHONY: all
all: help

include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@grep -hE '^[a-z][a-z0-9_.%-]*( [a-z][a-z0-9_.%-]*)*:.*## ' $(MAKEFILE_LIST) | sed -E 's/:.*## /\t/' | sort
