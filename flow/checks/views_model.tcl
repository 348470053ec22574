# ----------------------------------------------------------------------------
# views_model.tcl
# Reads the Liberty models back into OpenSTA and times an instance of each
# ----------------------------------------------------------------------------

set views   $::env(VIEWS)
set out_dir $::env(CHECK_OUT)
set corners {ss tt ff}

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views/tso_$corner.lib
}

# Pins against the abstract
set source [open $out_dir/lef_pins.txt]
set lef_pins [lsort [split [string trim [read $source]] "\n"]]
close $source
foreach corner $corners {
  set cell [get_lib_cells -quiet tso_$corner/tso]
  if {![llength $cell]} { error "tso_$corner.lib holds no cell tso" }
  set pins {}
  foreach pin [get_lib_pins tso_$corner/tso/*] {
    if {[$pin is_bus] || [get_name $pin] in {VDD VSS}} continue
    lappend pins [get_name $pin]
  }
  set pins [lsort $pins]
  if {$pins ne $lef_pins} {
    set lef_only [lmap pin $lef_pins { expr {$pin in $pins ? [continue] : $pin} }]
    set lib_only [lmap pin $pins { expr {$pin in $lef_pins ? [continue] : $pin} }]
    error "tso_$corner.lib and tso.lef differ: [llength $lib_only] pins only in the Liberty\
      ([join [lrange $lib_only 0 2] {, }]), [llength $lef_only] only in the LEF ([join [lrange $lef_only 0 2] {, }])"
  }
}

# Wrapper with one instance
set widths {}
foreach pin $pins {
  set direction [get_property [get_lib_pins tso_ss/tso/$pin] direction]
  if {[regexp {^(.*)\[(\d+)\]$} $pin -> base index]} {
    set size [expr {[dict exists $widths $base] ? max([lindex [dict get $widths $base] 1], $index + 1) : $index + 1}]
    dict set widths $base [list $direction $size]
  } else {
    dict set widths $pin [list $direction 0]
  }
}
set declarations {}
set connections {}
dict for {name entry} $widths {
  lassign $entry direction size
  lappend declarations "  $direction [expr {$size ? "\[[expr {$size - 1}]:0\] " : ""}]$name;"
  lappend connections ".$name\($name\)"
}
set wrapper $out_dir/views_top.v
set sink [open $wrapper w]
puts $sink "module views_top ([join [dict keys $widths] {, }]);"
puts $sink [join $declarations "\n"]
puts $sink "  tso u_tso ([join $connections {, }]);"
puts $sink "endmodule"
close $sink

read_verilog $wrapper
link_design views_top

# Timing through the model
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name cfg_clk -period 1886 [get_ports cfg_clk]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {core_clk cfg_clk}} { lappend data_inputs $port }
}
set_input_delay 0 -clock core_clk $data_inputs
set_output_delay 0 -clock core_clk [all_outputs]
set summary {}
foreach corner $corners {
  foreach side {max min} {
    sta::redirect_string_begin
    report_checks -scenes $corner -path_delay $side -format end
    set report [sta::redirect_string_end]
    if {![regexp {(-?\d+\.\d+)\s+\((MET|VIOLATED)\)} $report -> slack]} {
      error "no $side path through the tso_$corner.lib model"
    }
    lappend summary "$corner $side $slack"
  }
}

puts "read: tso_ss.lib, tso_tt.lib and tso_ff.lib, [llength $pins] pins as in the LEF,\
  timed in a wrapper ([join $summary {, }] ps)"
