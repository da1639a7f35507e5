# npb_port, scan shift (ps, fF)

source /opt/signoff/sdc.tcl

# clk_core at 10 ns
# The divide-by-2 gate passes every clk_core pulse while scan_en is high, so the link registers
# shift on clk_core too and no divided clock is defined.
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Shift
# test_mode reaches no logic in the partition, so only scan_en is held.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Ports on clk_core, 2 ns outside
set core_clock [at_mean_arrival clk_core]
set inputs [get_ports -filter "direction == input" {div_sync core_rst lnk_hold test_mode scan_in* st_* tt_* rel_* cfg_* lc_*}]
set outputs [all_outputs]
set_input_delay {*}$core_clock -max 2000 $inputs
set_input_delay {*}$core_clock -min 0 $inputs
set_output_delay {*}$core_clock -max 2000 $outputs
set_output_delay {*}$core_clock -min 0 $outputs

# Raw link reset
# rst_lnk_n comes from a pin and feeds only its reset synchronizer, so it is bounded instead of
# being timed to an edge. The zero input delay only gives the path a start that the timer counts
# as constrained.
set_input_delay -clock clk_core 0 [get_ports rst_lnk_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_lnk_n]
set_false_path -hold -from [get_ports rst_lnk_n]
