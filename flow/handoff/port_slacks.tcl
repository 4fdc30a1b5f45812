# LEVEL SETTINGS
source flow/scripts/kit.tcl
source flow/pea_tile/config.tcl
set flavors $vt_list
source flow/pea_top/config.tcl
set flavors [lsort -unique [concat $flavors $vt_list]]

set corner $::env(CORNER)
set model $::env(MODEL)
set out $::env(OUT)
set sdc $::env(SDC)
set top_netlist $::env(TOP_NETLIST)
file mkdir $out

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# Every warning while a step runs stops the check, so an unlinked cell or a constraint that matches nothing can't
# pass unseen.
proc checked {label script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$code} { fail "$label: $message" }
  if {[regexp -line {^.*Warning.*$} $text line]} { fail "$label: $line" }
}

set inputs [list $top_netlist $sdc]
switch $model {
  flat { lappend inputs $::env(TILE_NETLIST) $::env(TOP_SPEF) $::env(TILE_SPEF) }
  tiles { lappend inputs $::env(TILE_LIB) $::env(TOP_SPEF) }
  view { lappend inputs $::env(VIEW_LIB) $::env(VIEW_MIN_LIB) $::env(VIEW_CLOCKS) $::env(VIEW_REFERENCES) $out/reference_flat.txt }
  default { fail "MODEL is flat, tiles or view, not $model" }
}
foreach path $inputs {
  if {![file readable $path]} { fail "$path is missing" }
}

# LIBRARIES
suppress_msg 1212
foreach lib [concat [kit_liberty $corner $flavors] $sram_libs] {
  read_liberty $lib
}

# DESIGN
# The flat top reads the tiles' netlists and SPEF, the top with the tiles' views reads the Liberty that the top was
# built on, and the view stands alone in a wrapper whose ports carry the top's port names.
if {$model eq "flat"} {
  checked "netlists" {
    read_verilog $::env(TILE_NETLIST)
    read_verilog $top_netlist
    link_design pea_top
  }
  checked "parasitics" {
    read_spef $::env(TOP_SPEF)
    foreach tile [lsort [lmap cell [get_cells -filter "ref_name == pea_tile" *] { get_full_name $cell }]] {
      read_spef -path $tile $::env(TILE_SPEF)
    }
  }
} elseif {$model eq "tiles"} {
  read_liberty $::env(TILE_LIB)
  checked "netlist" {
    read_verilog $top_netlist
    link_design pea_top
  }
  checked "parasitics" { read_spef $::env(TOP_SPEF) }
} else {
  # The view's minimum side holds the earliest clock-to-output delays, which the hold checks at the outputs read.
  read_liberty -max $::env(VIEW_LIB)
  read_liberty -min $::env(VIEW_MIN_LIB)
  set channel [open $top_netlist]
  set text [read $channel]
  close $channel
  if {![regexp {module pea_top \((.*?)\);(.*?)\n\s*(wire|endmodule)} $text -> port_list declarations]} {
    fail "no module pea_top in $top_netlist"
  }
  set wrapper [open $out/view_wrapper.v w]
  puts $wrapper "module pea_top_view ([string trim $port_list]);"
  puts $wrapper $declarations
  set connections {}
  foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $declarations] {
    lappend connections ".$name\($name\)"
  }
  puts $wrapper "  pea_top u_view ([join $connections {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  checked "view" {
    read_verilog $out/view_wrapper.v
    link_design pea_top_view
  }
}

# CONSTRAINTS
# The constraints are the flow's, as the views were written: scan_en and test_mode are free.
set ::flow_scan_free 1
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} { error "STA-$id $message" }

if {$model ne "view"} {
  set ::clock_tree_built 1

  # The port budgets count from the top's register nearest the mean clock arrival, which leaves the tiles' and
  # memories' registers out.
  rename ::sta::all_registers ::sta::all_registers_plain
  proc ::sta::all_registers {args} {
    set found [::sta::all_registers_plain {*}$args]
    if {"-clock_pins" ni $args} { return $found }
    set kept {}
    foreach pin $found {
      if {[string match u_tile_* [get_full_name $pin]]} continue
      if {[string match fakeram* [[[$pin instance] cell] name]]} continue
      lappend kept $pin
    }
    return $kept
  }
  checked "constraints $sdc" { uplevel #0 [list source $sdc] }
  rename ::sta::all_registers {}
  rename ::sta::all_registers_plain ::sta::all_registers
} else {
  # The view has no registers, so the SDC's budgets count from the clock at the view's pin. Each is moved by the
  # arrival at the reference register that the view's own session measured from an ideal edge at that pin. An
  # input budget adds the late arrival for setup and the early one for hold. An output budget takes off the late
  # arrival for setup and the early one for hold. OpenSTA counts an output's reference pin from its late arrival,
  # but in the flat top a hold check at an output then gets back the clock path that its launching register shares
  # with the reference register (clock reconvergence pessimism), which leaves about the early arrival; the view's
  # minimum side holds the outputs' earliest arrivals, launched from the early clock, and can share no path. The
  # reference must be the register that the flat top's budgets count from.
  set ::clock_tree_built 1
  set channel [open $out/reference_flat.txt]
  set flat_references [dict create {*}[string trim [read $channel]]]
  close $channel
  # Where the flat top chose another register near the mean, the view's session lists that register's arrivals
  # among its reference candidates, and the view's budgets count from it instead.
  set candidates {}
  set channel [open $::env(VIEW_REFERENCES)]
  foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
    lassign $line clock early late nominal_early nominal_late pin
    dict set candidates $clock $pin [list $early $late $nominal_early $nominal_late]
  }
  close $channel
  set channel [open $::env(VIEW_CLOCKS)]
  foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
    lassign $line clock - - - - - - - early late nominal_early nominal_late pin
    set flat_pin [expr {[dict exists $flat_references $clock] ? [dict get $flat_references $clock] : "no register"}]
    if {$flat_pin ne $pin} {
      if {![dict exists $candidates $clock $flat_pin]} {
        fail "the view counts $clock budgets from $pin, the flat top from $flat_pin, which is not among the view's candidates"
      }
      lassign [dict get $candidates $clock $flat_pin] early late nominal_early nominal_late
      puts "the view counts $clock budgets from the flat top's reference $flat_pin (its own nearest the mean is $pin)"
    }
    dict set reference $clock [expr {$::env(DERATE) ? [list $late $early] : [list $nominal_late $nominal_early]}]
  }
  close $channel

  proc shifted {command kind args} {
    global reference
    set side ""
    set clock ""
    set delay ""
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      switch -- $word {
        -clock { set clock [lindex $args [incr i]] }
        -max - -min { set side [string range $word 1 end] }
        default {
          if {$delay eq "" && [string is double -strict $word]} { set delay $i }
        }
      }
    }
    if {$clock eq "" || $side eq "" || $delay eq ""} { error "$command $args: no clock, side or delay" }
    lassign [dict get $reference $clock] late early
    set offset [expr {$kind eq "output" ? ($side eq "max" ? -$late : -$early) : ($side eq "max" ? $late : $early)}]
    set args [lreplace $args $delay $delay [expr {[lindex $args $delay] + $offset}]]
    uplevel 1 [list $command {*}$args]
  }
  rename ::set_input_delay ::set_input_delay_plain
  rename ::set_output_delay ::set_output_delay_plain
  proc ::set_input_delay {args} { uplevel 1 [list shifted ::set_input_delay_plain input {*}$args] }
  proc ::set_output_delay {args} { uplevel 1 [list shifted ::set_output_delay_plain output {*}$args] }
  checked "constraints $sdc" { uplevel #0 [list source $sdc] }
}
rename ::sta::sta_warn {}
rename ::sta::sta_warn_plain ::sta::sta_warn

# REFERENCE
if {$model ne "view"} {
  set channel [open $out/reference_$model.txt w]
  foreach name [lsort [array names ::clock_arrival::chosen]] {
    puts $channel [split $name ,]
  }
  close $channel
}

# PORT SLACKS
# Worst setup and hold slack of the paths through each port, with the SDC's derates and without them. The view
# carries no derate, because write_timing_model sets the derates aside while it measures.
proc port_slacks {path} {
  set channel [open $path w]
  foreach port [lsort -dictionary [lmap object [concat [all_inputs -no_clocks] [all_outputs]] { get_full_name $object }]] {
    set object [get_ports $port]
    puts $channel [format "%s %s %s" $port [get_property $object slack_max] [get_property $object slack_min]]
  }
  close $channel
}

if {$model ne "view"} {
  port_slacks $out/slacks_${model}_derated.txt
  unset_timing_derate
  port_slacks $out/slacks_${model}_nominal.txt
} elseif {$::env(DERATE)} {
  port_slacks $out/slacks_view_derated.txt
} else {
  unset_timing_derate
  port_slacks $out/slacks_view_nominal.txt
}
puts "port slacks $model $corner: [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
