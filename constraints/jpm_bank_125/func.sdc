# ----------------------------------------------------------------------
# func.sdc    bank functional mode, 125 MHz grade
# ----------------------------------------------------------------------

source constraints/jpm_bank_125/clock_core.sdc

# Test controls
# Held functional here, because scan shift is timed in the shift mode.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Macro BIST clocks
# Every macro's BIST clock gate stays closed outside memory BIST, so the
# BIST ports are timed in the mbist mode only.
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"] -filter "lib_pin_name == A_BIST_CLK"]

source constraints/jpm_bank/drivers.sdc
source constraints/common/derates.sdc
source constraints/jpm_bank_125/ports.sdc
