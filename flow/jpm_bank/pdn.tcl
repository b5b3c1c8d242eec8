# ----------------------------------------------------------------------
# pdn.tcl    bank power grid with TopMetal1 supply pins
# ----------------------------------------------------------------------

# ======================================================================
# Supply nets
# ======================================================================

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ======================================================================
# Core grid
# ======================================================================

# The TopMetal1 straps are the bank's supply pins, which the top's
# TopMetal2 straps cross and join.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5    -width 2.00 -pitch 22.68 -offset 5.67
add_pdn_stripe -grid core -layer TopMetal1 -width 4.00 -pitch 45.60 -offset 11.40

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ======================================================================
# SRAM grid
# ======================================================================

# The SRAMs' supplies run upright on Metal4, so Metal5 straps cross
# them and join the core grid's TopMetal1.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 22.68 -offset 5.67
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
