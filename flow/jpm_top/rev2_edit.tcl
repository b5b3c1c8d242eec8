# ----------------------------------------------------------------------
# rev2_edit.tcl    release 1.1 netlist edits of the routed top
# ----------------------------------------------------------------------

source $::env(JPM_ROOT)/flow/lib/netlist_patch.tcl
source $::env(REV2_PATCH_DATA)

set db    [ord::get_db]
set block [ord::get_db_block]

# ======================================================================
# Procedures
# ======================================================================

proc rev2_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1010 "no instance $name"
  }
  return $inst
}

proc rev2_pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 1011 "[$inst getName]/$pin is not connected"
  }
  return $net
}

# A register's output net, by the register's name as synthesized. The
# database keeps a bus bit's brackets escaped in an instance's name.
proc rev2_register {name} {
  set prefix  "[string map {[ \\[ ] \\]} $name]\$_"
  set matches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
      lappend matches [$inst getName]
    }
  }
  if {[llength $matches] != 1} {
    utl::error FLW 1012 "register $name matches [llength $matches] instances"
  }
  return [rev2_pin_net [rev2_inst [lindex $matches 0]] Q]
}

# An input port's net after its port buffer
proc rev2_input {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [$net getITerms]
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match "sg13g2_buf_*" [[$buffer getMaster] getName]]} {
    utl::error FLW 1013 "input $port has no port buffer"
  }
  return [rev2_pin_net $buffer X]
}

# An output port's buffer
proc rev2_output_buffer {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1 || ![string match "sg13g2_buf_*" [[[lindex $drivers 0] getMaster] getName]]} {
    utl::error FLW 1014 "output $port has no port buffer"
  }
  return [lindex $drivers 0]
}

# ======================================================================
# Sticky flag register
# ======================================================================

# A scan flip-flop beside VOID's, on its clock leaf, reset and scan
# enable. It joins VOID's chain just ahead of VOID's register, so that
# chain grows by one.
set neighbour_name [lsearch -inline -glob [lmap inst [$block getInsts] {$inst getName}] {u_regs.void_sticky$_*}]
set neighbour      [rev2_inst $neighbour_name]
# The flop takes the register's name from release 1.1's synthesis
set synthesis [open $::env(REV2_SYNTH)]
if {![regexp {u_regs\.credit_stall_sticky\$[A-Za-z0-9_]*} [read $synthesis] flop_name]} {
  utl::error FLW 1016 "no register u_regs.credit_stall_sticky in $::env(REV2_SYNTH)"
}
close $synthesis
set flop [odb::dbInst_create $block [$db findMaster [[$neighbour getMaster] getName]] $flop_name]
foreach pin {CLK RESET_B SCE} {
  [$flop findITerm $pin] connect [rev2_pin_net $neighbour $pin]
}

set scan_net [rev2_pin_net $neighbour SCD]
[$neighbour findITerm SCD] disconnect
[$flop findITerm SCD] connect $scan_net
set flag_net [odb::dbNet_create $block u_regs.credit_stall_sticky]
[$flop findITerm Q] connect $flag_net
[$neighbour findITerm SCD] connect $flag_net

lassign [$neighbour getLocation] x y
$flop setLocation $x $y
$flop setPlacementStatus PLACED

# ======================================================================
# Patch logic
# ======================================================================

set inputs [dict create \
  data_valid    [rev2_register u_regs.data_valid] \
  data_write    [rev2_register u_regs.data_write] \
  response_data_n [rev2_register {u_regs.response[0]}] \
  hwdata_clear  [rev2_input {ahb_hwdata[8]}] \
  credit_stall  $flag_net \
  framing       [rev2_register u_ingest.framing] \
  tvalid        [rev2_input s_axis_tvalid]]
for {set index 0} {$index < 10} {incr index} {
  dict set inputs "data_addr\[$index\]" [rev2_register "u_regs.data_addr\[$index\]"]
}
for {set index 0} {$index < 8} {incr index} {
  dict set inputs "alloc_count\[$index\]"  [rev2_register "u_ingest.alloc_count\[$index\]"]
  dict set inputs "release_gray\[$index\]" [rev2_register "u_cdc.g_release_sync\[$index\].u_sync.sync_out"]
}

# Read data bits 0, 1 and 8 leave their port buffers' inputs for the
# patch, which takes them as its old values
set read_buffers {}
foreach {index port} {0 ahb_hrdata[0] 1 ahb_hrdata[1] 2 ahb_hrdata[8]} {
  set buffer [rev2_output_buffer $port]
  dict set inputs "read_old\[$index\]" [rev2_pin_net $buffer A]
  [$buffer findITerm A] disconnect
  lappend read_buffers $index $buffer
}

lassign [patch_build eco_rev2 $inputs] outputs created
[$flop findITerm D] connect [dict get $outputs credit_stall_next]
foreach {index buffer} $read_buffers {
  [$buffer findITerm A] connect [dict get $outputs "read_new\[$index\]"]
}
patch_place $created

utl::info FLW 1015 "release 1.1 patch: [llength $created] cells and register [$flop getName] after [$neighbour getName] on its chain"
