# ----------------------------------------------------------------------------
# tso_func.sdc
# Functional mode constraints, in ps and fF
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 943
set cfg_period  1886

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk  -period $cfg_period  [get_ports cfg_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  5  [all_clocks]

# Scan shift is off in functional use.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Electrical limits, drivers and loads
# ----------------------------------------------------------------------------

# Clock nets are limited to 110 ps. OpenSTA applies no -clock_path limit,
# so the project's slew check holds clock nets to it with extracted wires.
set_max_transition 150 [current_design]
set_max_transition 110 -clock_path [all_clocks]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have typical views only, so they get 10%.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Port delays
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]

# Host stream
set host_inputs  [get_ports -filter "direction == input"  host_*]
set host_outputs [get_ports -filter "direction == output" host_*]
set_input_delay  {*}$core_outside -max 425 $host_inputs
set_input_delay  {*}$core_outside -min 0   $host_inputs
set_output_delay {*}$core_outside -max 425 $host_outputs
set_output_delay {*}$core_outside -min 0   $host_outputs

# Cipher lanes
set cipher_inputs  [get_ports -filter "direction == input"  cipher_*]
set cipher_outputs [get_ports -filter "direction == output" cipher_*]
set_input_delay  {*}$core_outside -max 613 $cipher_inputs
set_input_delay  {*}$core_outside -min 0   $cipher_inputs
set_output_delay {*}$core_outside -max 613 $cipher_outputs
set_output_delay {*}$core_outside -min 0   $cipher_outputs

# AXI4-Lite
set axil_inputs  [get_ports -filter "direction == input"  axil_*]
set axil_outputs [get_ports -filter "direction == output" axil_*]
set_input_delay  {*}$cfg_outside -max 755 $axil_inputs
set_input_delay  {*}$cfg_outside -min 0   $axil_inputs
set_output_delay {*}$cfg_outside -max 755 $axil_outputs
set_output_delay {*}$cfg_outside -min 0   $axil_outputs

# Scan, chain 7 on cfg_clk
set scan_core_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_outside -max [expr {0.4 * $core_period}] $scan_core_inputs
set_input_delay  {*}$core_outside -min 0                           $scan_core_inputs
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $scan_core_outputs
set_output_delay {*}$core_outside -min 0                           $scan_core_outputs
set_input_delay  {*}$cfg_outside  -max [expr {0.4 * $cfg_period}]  [get_ports {scan_in[7]}]
set_input_delay  {*}$cfg_outside  -min 0                           [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside  -max [expr {0.4 * $cfg_period}]  [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside  -min 0                           [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each reset pin asserts asynchronously and reaches only the clears of
# synchroniser flops: its own and, through one OR gate, those of
# u_both_reset. Half a core_clk period bounds both pins, so that their
# arrivals at the OR gate differ by less than that, and an overlap of one
# core cycle at the pins always reaches u_both_reset. Hold is left unchecked
# because every release is synchronised inside the block.
set_max_delay [expr {$core_period / 2.0}] -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
