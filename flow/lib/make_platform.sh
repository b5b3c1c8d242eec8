#!/usr/bin/env bash
# ----------------------------------------------------------------------
# make_platform.sh    run-time copy of the ORFS IHP platform
# ----------------------------------------------------------------------
set -euo pipefail

source_dir=$FLOW_HOME/platforms/ihp-sg13g2
target_dir=$1
overlay_dir=$(dirname "$(readlink -f "$0")")/platform

rm -rf "$target_dir"
mkdir -p "$(dirname "$target_dir")"
cp -r "$source_dir" "$target_dir"

# Track grid and global route capacity
cp "$overlay_dir/make_tracks.tcl" "$target_dir/make_tracks.tcl"
cp "$overlay_dir/fastroute.tcl"   "$target_dir/fastroute.tcl"

# Filler without decap
# Decap cells placed as filler before detailed routing break Metal1
# spacing here, so fill uses plain filler and decap goes in by IR analysis.
sed -i 's/^export FILL_CELLS ?=.*/export FILL_CELLS ?= sg13g2_fill_1 sg13g2_fill_2/' "$target_dir/config.mk"
grep -q '^export FILL_CELLS ?= sg13g2_fill_1 sg13g2_fill_2$' "$target_dir/config.mk"

# Constant-driven ABC period
# The stock rule greps a period out of SDC_FILE, which our mode files
# source from elsewhere; each block sets ABC_CLOCK_PERIOD_IN_PS instead.
sed -i '/^ifeq (\$(origin ABC_CLOCK_PERIOD_IN_PS), undefined)/,/^endif$/d' "$target_dir/config.mk"
! grep -q 'SDC_FILE' "$target_dir/config.mk"

echo "platform copy in $target_dir"
