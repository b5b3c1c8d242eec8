# ----------------------------------------------------------------------
# func.sdc    top functional mode, 125 MHz grade
# ----------------------------------------------------------------------

source constraints/jpm_top_125/clock_core.sdc
source constraints/jpm_top/clock_fabric.sdc

# Test controls
# Held functional here, because scan shift is timed in the shift mode.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Buffer BIST clocks
# Both BIST clock gates of each buffer stay closed outside memory BIST,
# so the BIST ports are timed in the mbist mode only.
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"] -filter "lib_pin_name =~ ?_BIST_CLK"]

source constraints/jpm_top/drivers.sdc
source constraints/common/derates.sdc
source constraints/jpm_top_125/crossings.sdc
source constraints/jpm_top/ports.sdc
