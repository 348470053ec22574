# ----------------------------------------------------------------------------
# clock_utils.tcl
# Clock arrival measurements shared by the clock-tree and later stages
# ----------------------------------------------------------------------------

# The port budgets' own measurement (clock_arrival) is loaded by the SDC.
# Times here are in the session's unit (ps), midway between early and late.

# {corner ps} at one pin for one clock, rising edge, not inverted
proc tso_pin_arrival {pin clock} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $found $clock]} { return {} }
  return [dict map {corner seconds} [dict get $found $clock] { sta::time_sta_ui $seconds }]
}

# {corner ps} averaged over the registers of one clock, macros left out
proc tso_mean_latency {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [dict map {corner seconds} $means { sta::time_sta_ui $seconds }]
}

# {corner {min max}} over the registers of one clock, macros left out
proc tso_latency_range {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set range {}
  dict for {pin corners} $pins {
    dict for {corner seconds} $corners {
      set t [sta::time_sta_ui $seconds]
      if {![dict exists $range $corner]} {
        dict set range $corner [list $t $t]
      } else {
        lassign [dict get $range $corner] lo hi
        dict set range $corner [list [expr {min($lo, $t)}] [expr {max($hi, $t)}]]
      }
    }
  }
  return $range
}

# The clock pins of the registers whose outputs reach the given pins
proc tso_driving_clock_pins {pins} {
  set found {}
  foreach start [get_fanin -to $pins -startpoints_only -flat] {
    set inst [$start instance]
    foreach name {CLK clk} {
      set clock_pin [sta::find_pin "[get_full_name $inst]/$name"]
      if {$clock_pin ne "NULL" && $clock_pin ne ""} { dict set found [get_full_name $clock_pin] $clock_pin }
    }
  }
  return [dict values $found]
}

proc tso_report_clock_latency {} {
  foreach clock {core_clk cfg_clk} {
    set means [tso_mean_latency $clock]
    set ranges [tso_latency_range $clock]
    dict for {corner mean} $means {
      lassign [dict get $ranges $corner] lo hi
      puts [format "clock latency %-8s %-3s mean %6.1f ps, min %6.1f, max %6.1f, spread %5.1f" \
        $clock $corner $mean $lo $hi [expr {$hi - $lo}]]
    }
  }
}
