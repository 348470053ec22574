# ----------------------------------------------------------------------------
# write_netlist.tcl
# Gate netlist of a tso database for simulation
# ----------------------------------------------------------------------------

set database $::env(GATE_ODB)
set netlist  $::env(GATE_NETLIST)

read_db $database

# Fill, tap and decap cells carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNA ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $netlist
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances in $database"
