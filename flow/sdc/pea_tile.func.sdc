# CLOCK
set period 1250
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

# FUNCTIONAL MODE
# test_mode is a static pin, held low in functional operation. It gates the SRAM enables after their south
# registers, so that shifting cannot enable a memory, and that path is timed in no mode.
set_case_analysis 0 [get_ports test_mode]

# scan_en is low in functional operation and switches only under test, where the shift mode times it to every
# SE pin at the test clock. The flow leaves it free (flow_scan_free), so that its repair also sees the hold of the
# shift paths.
if {!([info exists ::flow_scan_free] && $::flow_scan_free)} {
  set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
# The hand-off views (handoff_views) leave the data inputs' driver out too, so that their arcs start at the pins.
# The flow's own views, on which the top is built, keep it: leaving it out there changes the top's build.
if {!([info exists ::handoff_views] && $::handoff_views && [info exists ::writing_timing_model] && $::writing_timing_model)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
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

# NORTH: broadcast, reset, index strap, flags, test
set north_inputs [get_ports {rst_n_in bc_* pe_index* scan_en scan_in*}]
set north_outputs [get_ports {flag_out* bank_conflict scan_out*}]
set_input_delay {*}$outside -max $input_delay $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max $output_delay $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# NORTH: cluster switch
# The switch runs from one tile's send register through the top's multiplexer to another tile's receive
# register, up to about 550 um across the array, so the tile keeps 15% of the cycle at each end: the send
# and select registers drive their pins directly, and the receive register sits at its pins.
# The minimum budget is split at 25 ps, not at 0. The sending tile holds its switch pins 25 ps past the mean
# clock arrival at FF, which its register's clock-to-output gives with room (47 ps at FF on the routed tile), so
# the receive pins need no hold cells that would eat their 188 ps setup window at SS.
set switch_inputs [get_ports {sw_recv_data* sw_recv_valid}]
set switch_outputs [get_ports {sw_send_* sw_recv_sel*}]
set_input_delay {*}$outside -max [expr {round(0.85 * $period)}] $switch_inputs
set_input_delay {*}$outside -min 25 $switch_inputs
set_output_delay {*}$outside -max [expr {round(0.85 * $period)}] $switch_outputs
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
