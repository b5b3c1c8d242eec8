# ----------------------------------------------------------------------
# extract.mk    extraction of a routed level at each corner
# ----------------------------------------------------------------------

# FLOW_VARIANT names the routed database, 6_final.odb, and each corner's
# SPEF (6_final_CORNER.spef) is written beside it. One session a corner.
EXTRACT_CORNERS = slow typ fast

extract_results = $(JPM_BUILD)/jpm_$(1)/results/ihp-sg13g2/jpm_$(1)/$(FLOW_VARIANT)
extract_logs    = $(JPM_BUILD)/jpm_$(1)/logs/ihp-sg13g2/jpm_$(1)/$(FLOW_VARIANT)

.PHONY: bank_extract top_extract
bank_extract: ## extraction of the bank's 6_final.odb at the slow, typical and fast corners
top_extract:  ## extraction of the top's 6_final.odb at the slow, typical and fast corners

# The old SPEF goes first, so that a failed session leaves none behind
bank_extract top_extract: %_extract:
	test -f $(call extract_results,$*)/6_final.odb
	for corner in $(EXTRACT_CORNERS); do \
	  spef=$(call extract_results,$*)/6_final_$$corner.spef; \
	  rm -f $$spef; \
	  start=$$SECONDS; \
	  JPM_CORNER=$$corner $(MAKE) --no-print-directory $*_run RUN_SCRIPT=$(JPM_ROOT)/flow/lib/extract_corners.tcl \
	    RUN_LOG_NAME_STEM=extract_$$corner > /dev/null || \
	    { echo "jpm_$*: $$corner extraction failed, log $(call extract_logs,$*)/extract_$$corner.log"; exit 1; }; \
	  grep -q '^\*D_NET' $$spef || { echo "jpm_$*: $$spef holds no net"; exit 1; }; \
	  echo "jpm_$*: $$corner extracted in $$((SECONDS - start)) s, $$spef"; \
	done
