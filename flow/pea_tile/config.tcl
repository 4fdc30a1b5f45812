# SYNTHESIS
set vt_list {L R SL}                   ;# the first flavor gives flops, ties and taps
set synth_keep_modules {}              ;# flat mapping left 50 ps more slack than keeping the units
set synth_flatten_below 1
set abc_delay_ps 1250
set synth_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFHQNx3_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
}

# LEVEL VIEWS
set macro_lefs {}
set macro_libs {SS {} TT {} FF {}}

# FLOORPLAN
set target_utilization 56.0            ;# percent of the core, standard cells and taps
set min_routing_layer M2
set max_routing_layer M6
set tap_distance 25

# PINS
# Edge groups by port name. The order within an edge runs west to east or south to north.
set pin_edges {
  north {rst_n_in bc_* pe_index sw_* flag_out* bank_conflict scan_* test_mode}
  south {bank0_* bank1_* clk line_*}
  west  {link_in_*}
  east  {link_out_*}
}
set pin_layers {north M5 south M5 west M6 east M6}
set pin_depth 0.192
set pin_pairs {link_in_ link_out_}     ;# west and east ports at equal heights

# POWER GRID
set pdn_straps {
  M5 {width 0.12  spacing 0.072 pitch 5.4 offset 0.300}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
}
set pdn_pin_layer M6

# PLACEMENT
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQNx3_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*}
set place_density 0.58                 ;# at 0.66 the middle of the tile packed to 70%, where global routing kept overflow
set scan_flops {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2}

# SCAN CHAINS
set scan_chains 8
set scan_port_buffer BUFx2_ASAP7_75t_R
set scan_branch_penalty 1.5           ;# um added to a link between clock branches

# CLOCK TREE
set min_clock_layer M4
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}

# TIMING REPAIR
set setup_margin 10                    ;# ps, for the loss from placement estimates to extraction
set hold_margin 5
set route_hold_margin 2                ;# after routing, whose extracted hold agreed with sign-off's to 1 ps
set eco_buffers {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}  ;# the ECO's swaps for hold buffers, slowest first
set eco_hold_margin 10                 ;# ps at FF that a swap must leave, for the wires that are routed again
set eco_setup_margin 5                 ;# ps at SS that the ECO aims for, over the flow's 0.3 ps difference from sign-off
set eco_hold_floor 5                   ;# ps at FF on the extracted wires, under which a register pin gets a delay cell
# The ECO's delay cells, least delay first: 8, 10, 12, 17, 21, 30 and 41 ps at FF added to a scan input.
set eco_hold_buffers {
  HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R
  HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
}
# Hold passes: a delay cell and the setup slack, in ps, that it must leave. HB4 in RVT gives the most delay for
# its area (38 ps at FF) and goes where setup has room. HB1 in SLVT (11 ps at FF) follows for the ports whose
# windows are narrow across the corners, because its delay rises least from FF to SS (1.7 times, against 2.0 for
# RVT). Coarser SLVT cells overshoot the south outputs' setup window.
set hold_passes {
  {HB4xp67_ASAP7_75t_R 40}
  {HB1xp67_ASAP7_75t_SL 0}
}

# ROUTING
set routing_adjustment 0.25            ;# share of each layer's tracks kept from the global router

# FILL
# Each flavor's own fillers, because the placer fills a gap only with cells of its neighbours' implant.
set fill_cells {
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
