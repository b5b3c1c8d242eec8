# ----------------------------------------------------------------------
# rev2.mk    release 1.1 sources, patched from the frozen design
# ----------------------------------------------------------------------

# ======================================================================
# Patched sources
# ======================================================================

# Release 1.0's RTL, testbench, tests and reference model stay as they
# are, so that make still rebuilds its databases. Release 1.1 is their
# copy with the patches of eco/rev2 applied in name order. A file of the
# copy is replaced only when its contents change, so that the stages
# that read it are not run again for a new date alone.
REV2_SOURCE  := build/eco/rev2
REV2_PATCHES := $(sort $(wildcard eco/rev2/*.patch))
REV2_TREES   := rtl tb tests model

.PHONY: rev2_sources
rev2_sources: ## release 1.1 sources: the frozen RTL, testbench and model with eco/rev2 applied
	rm -rf $(REV2_SOURCE).new
	mkdir -p $(REV2_SOURCE).new $(REV2_SOURCE)
	cp -r $(REV2_TREES) $(REV2_SOURCE).new/
	for patch in $(REV2_PATCHES); do \
	  patch -p1 -s -N -d $(REV2_SOURCE).new < $$patch || exit 1; \
	done
	rsync -rc --delete $(REV2_SOURCE).new/ $(REV2_SOURCE)/
	rm -rf $(REV2_SOURCE).new
