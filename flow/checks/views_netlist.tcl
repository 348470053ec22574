# ----------------------------------------------------------------------------
# views_netlist.tcl
# Reads the netlist with its SPEF or a mode's SDC back into OpenSTA
# ----------------------------------------------------------------------------

set views   [file normalize $::env(VIEWS)]
set out_dir [file normalize $::env(CHECK_OUT)]
set corner  $::env(VIEWS_CORNER)
set mode    [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : ""}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Libraries
set tag [string toupper $corner]
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_2\[12\]*.lib*]] {
    read_liberty $lib
  }
}
foreach master {fakeram7_64x256 fakeram7_256x256 fakeram_256x64} {
  read_liberty $lib_dir/$master.lib
}

# Netlist
# Fillers, decaps and taps stay in the netlist and have no Liberty, so they
# become black boxes. Any other black box is a fault.
sta::redirect_string_begin
set failed [catch {
  read_verilog $views/tso.v
  link_design tso
} message]
set messages [sta::redirect_string_end]
if {$failed} { error "tso.v cannot be linked: $message" }
foreach {line module} [regexp -all -inline -line {module (\S+) not found.*$} $messages] {
  if {![regexp {^(FILLER|DECAP|TAPCELL)} $module]} { error "tso.v: $line" }
}

set source [open $out_dir/lef_pins.txt]
set lef_pins [lsort [split [string trim [read $source]] "\n"]]
close $source
set ports [lsort [lmap port [get_ports *] { get_name $port }]]
if {$ports ne $lef_pins} {
  error "tso.v has [llength $ports] ports and tso.lef [llength $lef_pins] signal pins, not the same names"
}

# Constraints of one mode
# Read away from the project root, so that a file that the SDC sources by a
# relative path is not found there.
if {$mode ne ""} {
  cd $out_dir
  set ::clock_tree_built 1
  sta::redirect_string_begin
  set failed [catch {read_sdc $views/tso_$mode.sdc} message]
  set messages [sta::redirect_string_end]
  if {$failed} { error "tso_$mode.sdc: $message" }
  if {[regexp -line {^.*(Warning|Error).*$} $messages line]} { error "tso_$mode.sdc: $line" }
  set clocks [lmap clock [all_clocks] { format "%s %g" [get_name $clock] [get_property $clock period] }]
  if {[llength $clocks] != 2} { error "tso_$mode.sdc defines [llength $clocks] clocks, not 2" }
  puts "read: tso.v at $corner with tso_$mode.sdc, clocks [join [lsort $clocks] {, }] ps"
  exit 0
}

# Parasitics
sta::redirect_string_begin
set failed [catch {read_spef $views/tso_$corner.spef} message]
set messages [sta::redirect_string_end]
if {$failed} { error "tso_$corner.spef cannot be read: $message" }
if {[regexp -line {^.*(not found|Warning|Error).*$} $messages line]} { error "tso_$corner.spef: $line" }

# Drivers without loads (unread inputs, unused macro outputs, clock-tree
# dummy loads) carry no parasitics, so only loaded nets must be annotated.
proc load_count {pin} {
  set count 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && [$other is_load]} { incr count }
  }
  $iterator finish
  return $count
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
  error "cannot read report_parasitic_annotation"
}
set missing 0
set unloaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { error "report_parasitic_annotation names an unknown pin $name" }
  if {[load_count $pin]} { incr missing } else { incr unloaded }
}
if {$missing + $partial > 0} {
  error "[expr {$missing + $partial}] loaded nets lack parasitics from tso_$corner.spef"
}

puts "read: tso.v and tso_$corner.spef at $corner, [llength [get_nets *]] nets,\
  every loaded driver annotated ($unloaded without loads)"
