# ----------------------------------------------------------------------
# handoff_netlist.tcl    final netlist with supply pins for chip LVS
# ----------------------------------------------------------------------

read_db $::env(HANDOFF_DB)

# Fill cells
# Masters without a signal pin hold no device. Antenna diodes stay in,
# unlike in the flow's netlist, since LVS extracts them.
set fill {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] ni {POWER GROUND}}}]
    if {1 ni $signal_pins} {
      lappend fill [$master getName]
    }
  }
}

write_verilog -include_pwr_gnd -remove_cells $fill $::env(HANDOFF_NETLIST)
