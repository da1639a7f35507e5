# npb_port, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_lnk at the divide-by-2 gate
# The gate passes every second clk_core pulse, so the generated clock is high for half a clk_core
# period and rises every two (edges 1, 2 and 5 of clk_core).
set lnk_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *div2*]
if {[llength $lnk_gate] != 1} {
  error "expected one clock gate in the divide-by-2, found [llength $lnk_gate]"
}
create_generated_clock -name clk_lnk -source [get_ports clk_core] -edges {1 2 5} \
  [get_pins -of_objects $lnk_gate -filter "direction == output"]
set_clock_uncertainty -setup 50 [get_clocks clk_lnk]
set_clock_uncertainty -hold 8 [get_clocks clk_lnk]

# Test inputs
# test_mode reaches no logic in the partition (the ring clock mux is at the top), so it takes no
# case analysis. scan_en is held low, because shift is timed as a mode of its own. The flow's own
# sessions set FLOW_SCAN_EN_FREE and keep scan_en free with the whole cycle, so that shift paths
# get their hold repair in the same pass.
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
# The partition's timing views are written without a driver on the clock pin, which
# write_timing_model would otherwise add to every arc.
if {[info exists ::partition_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Link ports on clk_lnk
#
# The top gives 890 ps to the link controller outside its lcK_ pins. Between those pins and ours
# the top has one port buffer and at most 10 um of wire, about 40 ps at the slow corner. We keep
# 60 ps for it, so 950 ps of each transfer lies outside the partition.
set link_inputs [get_ports {lc_req_ready lc_cpl_* lc_cred* lc_pw_*}]
set link_outputs [get_ports {lc_req_valid lc_req_hdr* lc_active}]
set link_clock [at_mean_arrival clk_lnk]
set_input_delay {*}$link_clock -max 950 $link_inputs
set_input_delay {*}$link_clock -min 0 $link_inputs
set_output_delay {*}$link_clock -max 950 $link_outputs
set_output_delay {*}$link_clock -min 0 $link_outputs

# North edge and west inputs on clk_core
#
# st_, tt_, cb_, rel_ and cfg_ are registered on both sides. The top takes 650 ps of the 1111 ps
# cycle for its register and the wire across the SRAM band, which leaves 430 ps here for a
# clock-to-output or a setup behind a short wire. core_rst and lnk_hold come from top registers,
# div_sync and test_mode from top pins, on the same budget.
# hr_ feeds the steering counters at the top without a register, so the top keeps 850 ps of it
# and the partition drives it straight from a flop at the pin.
# lc_phase counts like the other link pins (950 ps outside).
set core_clock [at_mean_arrival clk_core]
set north_inputs [get_ports {st_* tt_rd_data* rel_slot_done rel_cmd_done cfg_enable cfg_nph* cfg_bar* cfg_req_id* cfg_dev_id*}]
set west_inputs [get_ports {core_rst lnk_hold div_sync test_mode scan_in*}]
set north_outputs [get_ports {tt_wr_* tt_rd_valid tt_rd_tag* cb_* rel_head_* rel_slot_ready* rel_slot_error* cfg_drop_count* cfg_err_count*}]
set headroom_outputs [get_ports hr_*]
set_input_delay {*}$core_clock -max 650 [concat $north_inputs $west_inputs]
set_input_delay {*}$core_clock -min 0 [concat $north_inputs $west_inputs]
set_output_delay {*}$core_clock -max 650 [concat $north_outputs [get_ports scan_out*]]
set_output_delay {*}$core_clock -max 850 $headroom_outputs
set_output_delay {*}$core_clock -max 950 [get_ports lc_phase]
set_output_delay {*}$core_clock -min 0 [concat $north_outputs $headroom_outputs [get_ports {lc_phase scan_out*}]]
set_input_delay {*}$core_clock 0 [get_ports scan_en]

# Raw link reset
# rst_lnk_n comes from a pin and feeds only its reset synchronizer, so it is bounded to one
# clk_core period instead of being timed to an edge. The zero input delay only gives the path a
# start that the timer counts as constrained.
set_input_delay -clock clk_core 0 [get_ports rst_lnk_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_lnk_n]
set_false_path -hold -from [get_ports rst_lnk_n]
