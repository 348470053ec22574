# ----------------------------------------------------------------------------
# eco.tcl
# Timing ECO on the routed database after the swaps
# ----------------------------------------------------------------------------

# Only what the swap stage left is mended here, so that only the nets of
# new and resized cells are routed again. A repair of the whole block with
# every net routed again (run signoff-4) lost 15.6 ps of setup against its
# own estimate and laid untouched nets longer.

set ::tso_corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/clock_utils.tcl
source $flow_dir/eco_utils.tcl

read_db $build_dir/route_swap.odb
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# New clock nets are estimated with M5's resistance, as in the tree stage
# and the own checks, and not with the platform's clock wire: with that,
# the root's repeater added 38 ps to core_clk's mean arrival in the
# estimate and took 2.4 ps off it once routed, and after cfg_clk's trim
# the hold repair found 158 endpoints to mend, against 20 without the trim
# (run signoff-10).
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The port budgets count from the register at the mean clock arrival, which
# the constraints pick when they are read. Read before the parasitics (run
# signoff-1), they picked it with unloaded clock wires, and the session
# then read the worst hold at FF as +2.65 ps where sign-off, one corner at a
# time, read -11.1 ps on the input host_tuser_payload_len[15]. They are read
# after the parasitics here, and the parasitics once more after them, since
# a load set after the SPEF is timed wrongly until it is read again. The
# SPEF comes from the extraction's own session (eco_extract.tcl).
remove_fillers
read_mode $sdc_func
foreach corner $::tso_corners { read_spef -corner $corner $build_dir/eco_before.spef }
read_mode $sdc_func
foreach corner $::tso_corners { read_spef -corner $corner $build_dir/eco_before.spef }
report_eco "before, func"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1

# ----------------------------------------------------------------------------
# Nets before the edits
# ----------------------------------------------------------------------------

# A net is rerouted when an instance on it is new, moved or given another
# footprint, or its pins changed. The threshold-voltage flavours of a cell
# (_L, _R, _SL) share one layout: a swap among them keeps the wires.
proc footprint {master} {
  global footprints
  set name [$master getName]
  if {[info exists footprints($name)]} { return $footprints($name) }
  set key $name
  if {[regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> base]} {
    set shape [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shape [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {![info exists footprints(shape:$base)]} { set footprints(shape:$base) $shape }
    if {$footprints(shape:$base) eq $shape} { set key $base }
  }
  set footprints($name) $key
  return $key
}

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [footprint [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] { lappend pins [list [$bterm getName]] }
  return [lsort $pins]
}

eco_snapshot
set original $::eco_original
set signatures [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set signatures [$net getName] [net_signature $net]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# cfg_clk's delay chain, balanced at global routing, is trimmed once more
# with the extracted wires, before the clock repeaters below. Their nets
# are timed with the platform's clock wire until routed, which put 38 ps
# on core_clk's mean arrival at SS; routed and extracted, they took 2.4 ps
# off it at SS and 5.3 ps at FF (run signoff-10). A trim after them, on
# that estimate, left cfg_clk 57.9 ps later than core_clk at SS.
set ::tso_parasitics extracted
tso_buffer_cfg_port $cfg_port_buffer
tso_balance_cfg_clk $cfg_balance_aim $cfg_delay_buffer 0

# The clock-slew split of the tree stage (tso_repair_clock_slew) is not
# run again here. Run on the extracted wires at its 75 ps aim, it split
# eight leaf nets behind u_hdr_store.read_clk and left their new buffers'
# inputs over 150 ps (clkslew_buf_19/A at 157.7 ps at FF in run signoff-2,
# 192.3 ps at SS in run eco-3's estimate), where the unsplit nets had met
# the limit.

# Clock pins over the aim on the extracted wires get a repeater on their
# branch (eco_repair_slew_left): the tree stage's split put its buffers at
# the far loads' centre and left their inputs at the end of long branches
# (clkslew_buf_1/A, 180.3 ps at SS, 100 um from clkbuf_6_30__f_core_clk_regs;
# clkslew_buf_3/A and _4/A behind clkbuf_3_2_0_u_rebuild.header_clk, run
# signoff-3), which the repair does not touch, being clock nets. The aim
# is the specification's clock-net limit, 110 ps at SS. On run signoff-10's
# routed database after the swaps it takes four nets: the two above, the
# root net from the core_clk port buffer (net28951, 148.7 ps at SS,
# 168 um), and clknet_3_6_0_u_hdr_store.read_clk (126.5 ps). The root's
# repeater puts about 38 ps on core_clk's mean arrival in the estimate
# and takes 2.4 ps off it once routed (above). In a probe on run
# signoff-10's database the estimate read setup +3.03 ps and hold -6.84 ps
# on host inputs before the hold repair below; routed and extracted, setup
# +5.60 ps and hold -3.23 ps before the swaps. An aim of 105 ps also took
# the branch to sram_clkbuf_7 (107.8 ps), whose repeater made the SRAM's
# clock later and cost 26 ps of hold on its write data (TNS -1.82 ns in
# the same probe).
# The repeaters' nets are timed without wires until the estimates below.
set eco_clock_slew_aim 110
set eco_slew_aim       147
set eco_repeater_span  25.0
set eco_slew_buffer    BUFx4f_ASAP7_75t_R
set clock_repeaters [eco_repair_slew_left [eco_slew_violators 1e9 $eco_clock_slew_aim] $eco_repeater_span $eco_slew_buffer]
puts "ECO: $clock_repeaters clock nets given a repeater or a stronger driver"

# The resizer's placement estimates go in only now (eco_read_parasitics):
# made before the clock edits above, which take a buffer out of cfg_clk's
# chain, they left the estimator inconsistent, and repair stopped
# (EST-0104). The clock edits also move arrivals, and with them the
# register that the port budgets count from, so the constraints are read
# again.
eco_read_parasitics $build_dir/eco_before.spef
eco_read_mode $sdc_func

# Data pins over the aim that the swap stage left have drivers with no
# faster flavour (place17800/A, 172.9 ps at SS behind a BUFx3, and
# wire33047/A, 150.3 ps, in run swap-1): each net gets a repeater or a
# stronger driver. The repeater is the data buffer, not sized afterwards:
# the swap stage that follows routing speeds it up if its pins miss.
set data_repeaters [eco_repair_slew_left [eco_slew_violators $eco_slew_aim 1e9] $eco_repeater_span $eco_slew_buffer]
puts "ECO: $data_repeaters data nets given a repeater or a stronger driver"
eco_read_mode $sdc_func

# Hold endpoints that the swap stage left have no cell on their paths that
# it may slow (three at FF in run swap-1, worst -2.10 ps): a delay cell goes
# in front of one pin of each path, in shift mode on the scan inputs and in
# functional mode elsewhere, with the setup margin kept at its pin. The
# margin covers the placement estimates of the new nets; the swap stage
# after routing reads their extracted wires.
set eco_setup_margin 8
set eco_hold_margin  2
set hold_leftover_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
tso_repair_shift_hold $eco_hold_margin $shift_hold_cell
# The resizer's hold repair first: the project's pass for leftover
# endpoints (tso_repair_hold_leftovers), which tries each delay cell in
# place and takes it out again, stopped the timer after nine cells here
# (STA-2300, a vertex whose level no longer matched the search, run
# signoff-7's first try), so it only takes what the repair leaves.
# Called on the estimates that the session's own edits left, the repair
# stopped at once (EST-0104, inconsistent parasitics, run signoff-7's
# third try), so every net is estimated again and the SPEF read over the
# unchanged ones first, as before the clock and data edits above.
eco_read_parasitics $build_dir/eco_before.spef
eco_read_mode $sdc_func
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -max_buffer_percent 1} message]} {
  puts "ECO: the resizer's hold repair stopped ($message); the leftover pass takes every endpoint"
}
set hold_cells [tso_repair_hold_leftovers $eco_hold_margin $eco_setup_margin $hold_leftover_cells]
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
puts "ECO: $hold_cells delay cells for hold in functional mode after the resizer's repair"

# Cells that the ECO left alone keep their places and their wires; the new
# and resized ones are legalised among them, and their nets estimated at
# their new places.
proc eco_legalise {title} {
  global block original
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $original [$inst getName]]} {
      if {[footprint [[ord::get_db] findMaster [dict get $original [$inst getName]]]] eq [footprint [$inst getMaster]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  tso_estimate_changed
  report_eco $title
}

eco_legalise "after legalisation, func"
report_checks -path_delay max -group_path_count 5 -digits 1 -format end
report_checks -path_delay min -group_path_count 5 -digits 1 -format end
eco_read_mode $sdc_shift
report_eco "after legalisation, shift"
eco_read_mode $sdc_func

# ----------------------------------------------------------------------------
# Changed nets and their global routes
# ----------------------------------------------------------------------------

# A net whose pins are new, moved or of another footprint loses its wires,
# and the routing session (eco_route.tcl) gives those nets alone new global
# and detailed routes among the wires of the others.
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend rerouted $name
}
puts "ECO: [llength $rerouted] nets changed"
foreach name [lsort $rerouted] { puts "ECO changed net: $name" }

set channel [open $build_dir/eco_changed.txt w]
puts $channel [join [lsort $rerouted] "\n"]
close $channel
write_db $build_dir/eco_placed.odb
