# CLOCK
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SCAN SHIFT
# Test mode is held high in shift, so that the SRAM enables stay low.
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# The clock port's driver is left out where the timing views are written, because write_timing_model would count
# its delay into every arc of the view.
if {!([info exists ::writing_timing_model] && $::writing_timing_model)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}

# PORT BUDGETS
# Every port is registered inside the tile. An input may arrive at 60% of the cycle and an output must leave by 25%.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_delay [expr {round(0.60 * $period)}]
set output_delay [expr {round(0.75 * $period)}]

# NORTH: broadcast, reset, index strap, flags, scan
# scan_en is left free here, because held high it would stop the clock at every clock gate's SE pin. Shift mode
# then clocks every flop and times its SI and D paths, and scan_en to every SE pin, at the test clock.
set north_inputs [get_ports {rst_n_in bc_* pe_index* scan_en scan_in*}]
set north_outputs [get_ports {flag_out* bank_conflict scan_out*}]
set_input_delay {*}$outside -max $input_delay $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max $output_delay $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# NORTH: cluster switch
# As in functional mode, the minimum budget is split at 25 ps: the sending tile holds its switch pins 25 ps past
# the mean clock arrival, and the receiving tile counts on that.
set switch_inputs [get_ports {sw_recv_data* sw_recv_valid}]
set switch_outputs [get_ports {sw_send_* sw_recv_sel*}]
set_input_delay {*}$outside -max $input_delay $switch_inputs
set_input_delay {*}$outside -min 25 $switch_inputs
set_output_delay {*}$outside -max $output_delay $switch_outputs
set_output_delay {*}$outside -min -25 $switch_outputs

# SOUTH: line memory and data banks
# Read data leaves the SRAM 218 ps after its clock, 240 ps with the 10% derate. With about 140 ps of channel wire
# and repeaters it reaches the tile pins by 450 ps after the edge, which leaves 70 ps for an SRAM clock later than
# the tile's (the top aims it 40 ps earlier).
set memory_inputs [get_ports {line_rdata* bank0_rdata* bank1_rdata*}]
set_input_delay {*}$outside -max 450 $memory_inputs
set_input_delay {*}$outside -min 0 $memory_inputs

# The SRAM inputs need about 65 ps of hold beyond the tile register. The negative minimum output delay makes the
# tile repair that hold next to its own pins, where there is room, and not in the macro pin channels.
set memory_outputs [get_ports {line_addr* line_ce line_we line_wdata* bank0_addr* bank0_ce bank0_we bank0_wdata* \
  bank1_addr* bank1_ce bank1_we bank1_wdata*}]
set_output_delay {*}$outside -max $output_delay $memory_outputs
set_output_delay {*}$outside -min -65 $memory_outputs

# WEST AND EAST: pass-through link
set link_inputs [get_ports link_in_*]
set link_outputs [get_ports link_out_*]
set_input_delay {*}$outside -max $input_delay $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max $output_delay $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs
