# npb_top, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_req at the divide-by-4 gate
# The gate passes every fourth clk_core pulse, so the generated clock is high for half a
# clk_core period and rises every four (edges 1, 2 and 9 of clk_core).
set req_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *div4*]
if {[llength $req_gate] != 1} {
  error "expected one clock gate in the divide-by-4, found [llength $req_gate]"
}
create_generated_clock -name clk_req -source [get_ports clk_core] -edges {1 2 9} \
  [get_pins -of_objects $req_gate -filter "direction == output"]
set_clock_uncertainty -setup 90 [get_clocks clk_req]
set_clock_uncertainty -hold 8 [get_clocks clk_req]

# clk_ring
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# Test inputs
# test_mode and scan_en are held low, because shift is timed as a mode of its own. test_mode also
# keeps clk_core off the ring registers' clock mux. The flow's own sessions set FLOW_SCAN_EN_FREE
# and keep scan_en free with the whole cycle, so that shift paths get their hold repair in the same
# pass.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Derates
# The SRAMs have only a typical view, so their delays take 10% instead of 5%.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set srams [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# Drivers and loads
# The block's timing views are written without a driver on its clock pins, which
# write_timing_model would otherwise add to every arc.
if {[info exists ::partition_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Command link on clk_req
set req_clock [at_mean_arrival clk_req]
set_input_delay {*}$req_clock -max 2200 [get_ports {cmd_valid cmd_data*}]
set_input_delay {*}$req_clock -min 0 [get_ports {cmd_valid cmd_data*}]
set_output_delay {*}$req_clock -max 2200 [get_ports cmd_ready]
set_output_delay {*}$req_clock -min 0 [get_ports cmd_ready]

# Return stream on clk_core
set core_clock [at_mean_arrival clk_core]
set return_outputs [get_ports -filter "direction == output" ret_*]
set_input_delay {*}$core_clock -max 500 [get_ports ret_ready]
set_input_delay {*}$core_clock -min 0 [get_ports ret_ready]
set_output_delay {*}$core_clock -max 500 $return_outputs
set_output_delay {*}$core_clock -min 0 $return_outputs

# Link controller ports on clk_core
# The partitions hold their clk_lnk registers, so at this level the link pins are timed against
# clk_core. lcK_phase is a clk_core output and keeps one cycle.
set link_inputs [get_ports -filter "direction == input" lc*_*]
set link_outputs [get_ports {lc*_req_valid lc*_req_hdr* lc*_active}]
set_input_delay {*}$core_clock -max 890 $link_inputs
set_input_delay {*}$core_clock -min 0 $link_inputs
set_output_delay {*}$core_clock -max 890 [concat $link_outputs [get_ports lc*_phase]]
set_output_delay {*}$core_clock -min 0 [concat $link_outputs [get_ports lc*_phase]]

# A link transfer lasts one clk_lnk cycle. The enable is the clk_lnk phase (lcK_phase high):
# the controller and the partition's clk_lnk registers change link pins only in the clk_core
# cycle that starts at a clk_lnk edge, which the partition asserts, so each transfer has two
# clk_core cycles and hold stays at the launch edge.
set_multicycle_path 2 -setup -from $link_inputs
set_multicycle_path 1 -hold -from $link_inputs
set_multicycle_path 2 -setup -to $link_outputs
set_multicycle_path 1 -hold -to $link_outputs

# Register ring on clk_ring
set ring_clock [at_mean_arrival clk_ring]
set ring_inputs [get_ports -filter "direction == input" ring_*]
set ring_outputs [get_ports -filter "direction == output" ring_*]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Other west pins on clk_core
set_input_delay {*}$core_clock -max 500 [get_ports {div_sync scan_in*}]
set_input_delay {*}$core_clock -min 0 [get_ports {div_sync scan_in*}]
set_input_delay {*}$core_clock 0 [get_ports scan_en]
set_output_delay {*}$core_clock -max 500 [get_ports {req_phase scan_out*}]
set_output_delay {*}$core_clock -min 0 [get_ports {req_phase scan_out*}]

# Raw resets
# Each reset pin feeds only reset synchronizers (in the partitions for rst_lnk_n), so it is
# bounded to one clk_core period instead of being timed to an edge. The zero input delay only
# gives the path a start that the timer counts as constrained.
set resets [get_ports {rst_core_n rst_req_n rst_ring_n rst_lnk_n*}]
set_input_delay -clock clk_core 0 $resets
set_max_delay 1111 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Ring crossings
# The ring node passes each message between clk_ring and clk_core with a four-phase handshake
# through two-flop synchronizers, and the data stays still while it is sampled. One clk_core
# period bounds the data so that it settles before the synchronized request.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
