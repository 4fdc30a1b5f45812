# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they take 10% in place of 5%.
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# SCAN SHIFT
# Test mode is held high in shift, as on the tester.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
# The drivers are left out where the timing views are written, because write_timing_model counts an input's
# driving cell into that input's arcs, and the clock ports' into every arc. The view's arcs then start at its
# pins, whose capacitance the chip's own drivers see.
if {!([info exists ::writing_timing_model] && $::writing_timing_model)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

set broadcast_ports [get_ports {bc_valid bc_op* bc_mask* rst_n}]
set flag_ports [get_ports {flag_valid flag_data* flag_ready}]
set_load 5 $broadcast_ports
set_load 5 $flag_ports

set dma_inputs [get_ports {dma?_req_valid dma?_req_write dma?_req_addr* dma?_req_wdata* dma?_rsp_ready}]
set dma_outputs [get_ports {dma?_req_ready dma?_rsp_valid dma?_rsp_rdata*}]
set_load 10 $dma_inputs
set_load 10 $dma_outputs

set link_inputs [get_ports {link_in_valid link_in_data* link_rst_n}]
set link_outputs [get_ports {link_out_valid link_out_data*}]
set_load 10 $link_inputs
set_load 10 $link_outputs

set ring_inputs [get_ports {ring_si ring_shift ring_capture ring_update ring_rst_n}]
set ring_outputs [get_ports ring_so]
set_load 10 $ring_inputs
set_load 10 $ring_outputs

set test_inputs [get_ports scan_in*]
set test_outputs [get_ports scan_out*]
set scan_enable [get_ports scan_en]
set_load 5 $test_inputs
set_load 5 $test_outputs
set_load 5 $scan_enable
set_load 5 [get_ports test_mode]

set ring_test_input [get_ports scan_ring_in]
set ring_test_output [get_ports scan_ring_out]
set_load 10 $ring_test_input
set_load 10 $ring_test_output

# PORT BUDGETS ON CLK
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# broadcast and core reset, west edge
set_input_delay {*}$core -max 550 $broadcast_ports
set_input_delay {*}$core -min 0 $broadcast_ports

# flags, west edge
set_output_delay {*}$core -max 500 $flag_ports
set_output_delay {*}$core -min 0 $flag_ports

# DMA channels, east edge
set_input_delay {*}$core -max 625 $dma_inputs
set_input_delay {*}$core -min 0 $dma_inputs
set_output_delay {*}$core -max 625 $dma_outputs
set_output_delay {*}$core -min 0 $dma_outputs

# pass-through link and its reset, west edge at both ends of the chain
set_input_delay {*}$core -max 680 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 680 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# scan chains, west edge beside the broadcast
set_input_delay {*}$core -max 550 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 500 $test_outputs
set_output_delay {*}$core -min 0 $test_outputs

# scan enable, west edge
# scan_en is left free here, because held high it would stop the clock at every clock gate's SE pin. Shift mode
# then clocks every flop and times its SI and D paths, and scan_en to every SE pin, at the test clock.
set_input_delay {*}$core -max 550 $scan_enable
set_input_delay {*}$core -min 0 $scan_enable

# PORT BUDGETS ON CLK_RING
set ring [at_mean_arrival clk_ring]

# register ring, east edge
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# scan enable of the ring's flops, with the budget that it has on clk
set_input_delay {*}$ring -max 550 -add_delay $scan_enable
set_input_delay {*}$ring -min 0 -add_delay $scan_enable

# ring scan chain
set_input_delay {*}$ring -max 4000 $ring_test_input
set_input_delay {*}$ring -min 0 $ring_test_input
set_output_delay {*}$ring -max 4000 $ring_test_output
set_output_delay {*}$ring -min 0 $ring_test_output

# CROSSINGS BETWEEN CLK AND CLK_RING
# clk and clk_ring are asynchronous, and every crossing ends on a two-flop synchronizer.
# Ring to core: bounded by one core period from launch to capture, clock latency left out.
set_max_delay -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk] 1250
# Ring to core: no hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk]
# Core to ring: bounded by one core period, so that the bits of a status word arrive together.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_ring] 1250
# Core to ring: no hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_ring]
# Scan enable: the tester times scan_en to each domain's own clock, and a change stands for the whole test cycle
# before any flop uses it, so every path from the pin is bounded by the test period, whichever clock's budget
# launches it. Under the 1,250 ps crossing bound the combination of one clock's budget with the other domain's
# flops would count the input delay from the mean arrival of the launching clock (about 600 ps for clk) and no
# capture tree.
# From the scan enable pin into the clk_ring flops: bounded by the test period.
set_max_delay -ignore_clock_latency -from $scan_enable -to [get_clocks clk_ring] 10000
# From the scan enable pin into the clk flops: bounded by the test period.
set_max_delay -ignore_clock_latency -from $scan_enable -to [get_clocks clk] 10000
