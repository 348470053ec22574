# ----------------------------------------------------------------------------
# cts.tcl
# Register clock trees with the SRAM clock pins left off
# ----------------------------------------------------------------------------

# Both corners are loaded from here on: setup binds at SS, hold at FF.
set ::tso_corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/clock_utils.tcl

read_db $build_dir/place.odb
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# The tree builder would put the ten SRAMs on a macro tree of their own,
# clocked well before the registers. Their clock pins are taken off the net
# here and hung on the register tree afterwards.
set sram_roots {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  dict set sram_roots [$inst getName] [[$iterm getNet] getName]
  odb::dbStringProperty_create $inst tso_clock_root [[$iterm getNet] getName]
  $iterm disconnect
}
puts "SRAM clock pins taken off: [dict size $sram_roots] ([lsort -unique [dict values $sram_roots]])"

# The platform's clock wire (51 ohm/um) is far above M5's, where the trunks
# run. LVT buffers: the first Vt of synthesis, as for the flops.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -repair_clock_nets
estimate_parasitics -placement
puts "After the tree builder:"
tso_report_clock_latency

tso_replace_port_repeaters core_clk $clock_port_buffer
detailed_placement -max_displacement {500 200}
write_db $build_dir/cts_tree.odb
estimate_parasitics -placement
puts "After the port buffer:"
tso_report_clock_latency

