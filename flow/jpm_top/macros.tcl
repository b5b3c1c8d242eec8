# ----------------------------------------------------------------------
# macros.tcl    banks in the corners, buffers at the column's foot
# ----------------------------------------------------------------------

source $::env(JPM_ROOT)/flow/lib/jpm.tcl

lassign [jpm::core_box] core_x0 core_y0 core_x1 core_y1

# ======================================================================
# Banks
# ======================================================================

# u_bank0 north-west, u_bank1 south-west, u_bank2 north-east and
# u_bank3 south-east. The east banks are mirrored (MY) so that every
# bank's pin edge faces the column.
set banks [jpm::instances_of jpm_bank]
if {[llength $banks] != 4} {
  utl::error FLW 922 "expected 4 banks, found [llength $banks]"
}
set master [[lindex $banks 0] getMaster]
set bank_width  [jpm::um [$master getWidth]]
set bank_height [jpm::um [$master getHeight]]

set corners [list \
  [list $core_x0                            [expr {$core_y1 - $bank_height}] R0] \
  [list $core_x0                            $core_y0                         R0] \
  [list [expr {$core_x1 - $bank_width}]     [expr {$core_y1 - $bank_height}] MY] \
  [list [expr {$core_x1 - $bank_width}]     $core_y0                         MY] ]
foreach bank $banks corner $corners {
  lassign $corner x y orientation
  jpm::place_fixed $bank $x $y $orientation
}
set column_x0 [expr {$core_x0 + $bank_width}]
set column_x1 [expr {$core_x1 - $bank_width}]
set channel [expr {$core_y1 - $core_y0 - 2.0 * $bank_height}]

# The channels between the two banks of a side carry wires only (the
# test access on the west), and rows there would hold cells whose rails
# no strap reaches, so they are cut.
set channel_y0 [expr {$core_y0 + $bank_height}]
jpm::cut_rows $core_x0 $channel_y0 $column_x0 [expr {$channel_y0 + $channel}]
jpm::cut_rows $column_x1 $channel_y0 $core_x1 [expr {$channel_y0 + $channel}]
utl::info FLW 923 [format "column %.2f um wide, channel between banks %.2f um" \
  [expr {$column_x1 - $column_x0}] $channel]
if {$channel > 30.0} {
  utl::error FLW 924 "channel between banks is [format %.2f $channel] um, more than 30"
}

# ======================================================================
# Buffers
# ======================================================================

# Buffer 0 (R0, pins down) under buffer 1 (MX, pins up), centred in the
# column. Buffer 0 faces the band below, with the AXI and AHB front ends,
# and buffer 1 faces the logic above. With both facing the channel
# between them, the nets of both buffers and of the south banks' pins
# had to pass the buffers in the 57 um gaps, and global route spilled
# some 11,000 wires over the banks.
set buffers [jpm::instances_of RM_IHPSG13_2P_512x32_c2_bm_bist]
set master [[lindex $buffers 0] getMaster]
set buffer_width  [jpm::um [$master getWidth]]
set buffer_height [jpm::um [$master getHeight]]

# The TopMetal2 straps take a pitch of 1/21 of the distance between
# the south and the north banks, so one offset serves both rows. The
# channel between the buffers makes their distance six of those
# pitches, so the straps over both buffers line up too.
set strap_pitch    [expr {($bank_height + $channel) / 21.0}]
set front_band     75.60
set buffer_channel [expr {6 * $strap_pitch - $buffer_height}]
set buffer_x [expr {round(($column_x0 + $column_x1 - $buffer_width) / 2.0 / 0.48) * 0.48}]
set buffer0_y [expr {$core_y0 + $front_band}]
set buffer1_y [expr {$buffer0_y + $buffer_height + $buffer_channel}]
jpm::place_fixed [lindex $buffers 0] $buffer_x $buffer0_y R0
jpm::place_fixed [lindex $buffers 1] $buffer_x $buffer1_y MX
utl::info FLW 925 [format "buffer gaps %.2f um west, %.2f um east" \
  [expr {$buffer_x - $column_x0}] [expr {$column_x1 - $buffer_x - $buffer_width}]]

# ======================================================================
# Keep-outs
# ======================================================================

# Banks: a strip along each bank's pin edge keeps the top's cells clear
# of the pins' access and of the 2.4 um where pdngen stops the column's
# rails short of the bank grid. Buffers: narrow rings, as in the bank.
set bank_ring 4.8
jpm::keep_out $column_x0 $core_y0 [expr {$column_x0 + $bank_ring}] $core_y1
jpm::keep_out [expr {$column_x1 - $bank_ring}] $core_y0 $column_x1 $core_y1

set ring 3.0
foreach buffer $buffers y [list $buffer0_y $buffer1_y] {
  set x0 [expr {$buffer_x - $ring}]
  set x1 [expr {$buffer_x + $buffer_width + $ring}]
  jpm::keep_out $x0 [expr {$y - $ring}] $x1 [expr {$y + $buffer_height + $ring}]
}

# ======================================================================
# Gaps beside the buffers
# ======================================================================

# The two gaps between the buffers and the banks are left to the wires
# that run past the buffers, and so is the channel between the buffers,
# which no pin faces. None of them gets rows.
set gap_y0 [expr {$buffer0_y - $ring}]
set gap_y1 [expr {$buffer1_y + $buffer_height + $ring}]
jpm::cut_rows $column_x0 $gap_y0 $buffer_x $gap_y1
jpm::cut_rows [expr {$buffer_x + $buffer_width}] $gap_y0 $column_x1 $gap_y1
jpm::cut_rows $buffer_x [expr {$buffer0_y + $buffer_height}] [expr {$buffer_x + $buffer_width}] $buffer1_y
