# ----------------------------------------------------------------------
# shift.sdc    top scan shift mode, 125 MHz grade
# ----------------------------------------------------------------------

# Shift runs on the 25 MHz test clock in both grades
source constraints/jpm_top/shift.sdc
