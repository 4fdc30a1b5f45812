# LEVEL SETTINGS
# The level configurations are sourced ahead of this script's own variables, because they set some of the same
# names (corner among them).
source flow/scripts/kit.tcl
source flow/pea_tile/config.tcl
set flavors $vt_list
source flow/pea_top/config.tcl
set flavors [lsort -unique [concat $flavors $vt_list]]

set corner $::env(CORNER)
set mode $::env(MODE)
set model $::env(MODEL)
set out $::env(OUT)
file mkdir $out
set report $out/$model.txt
close [open $report w]

proc note {text} {
  puts $text
  set channel [open $::report a]
  puts $channel $text
  close $channel
}

proc fail {message} {
  note "FAIL $message"
  note "flat timing $::corner $::mode $::model: FAIL"
  exit 1
}

# Runs a step with its report captured, so that any warning (an unlinked cell, a SPEF name that matches nothing)
# stops the check.
proc checked {label script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$code} { fail "$label: $message" }
  if {[regexp -line {^.*Warning.*$} $text line]} { fail "$label: $line" }
}

# INPUTS
set top_netlist $::env(TOP_NETLIST)
set tile_netlist $::env(TILE_NETLIST)
set top_spef $::env(TOP_SPEF)
set tile_spef $::env(TILE_SPEF)
set tile_lib $::env(TILE_LIB)
set sdc $::env(SDC)
set inputs [list $top_netlist $top_spef $sdc]
if {$model eq "flat"} {
  lappend inputs $tile_netlist $tile_spef
} else {
  lappend inputs $tile_lib
}
note "flat timing $corner $mode $model"
foreach path $inputs {
  if {![file readable $path]} { fail "$path is missing" }
  note [format "  %-44s %s" $path [clock format [file mtime $path] -format {%Y-%m-%d %H:%M} -gmt 1]]
}

# LIBRARIES
suppress_msg 1212
foreach lib [concat [kit_liberty $corner $flavors] $sram_libs] {
  read_liberty $lib
}
if {$model eq "views"} {
  read_liberty $tile_lib
}

# NETLISTS
checked "netlists" {
  if {$model eq "flat"} { read_verilog $tile_netlist }
  read_verilog $top_netlist
  link_design pea_top
}
set tiles {}
foreach cell [get_cells -filter "ref_name == pea_tile" *] {
  lappend tiles [get_full_name $cell]
}
set tiles [lsort $tiles]
if {$tiles ne {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}} {
  fail "the top holds tiles {$tiles}, not u_tile_0 to u_tile_7"
}
note "instances [llength [get_cells -hierarchical *]], tiles [llength $tiles] ($model)"

# PARASITICS
# The top's SPEF goes first. A tile's SPEF read with -path adds its side of each boundary net to the network that
# the top's SPEF made, while a later read of the top's would replace those networks and drop the tile's side.
checked "parasitics" {
  read_spef $top_spef
  if {$model eq "flat"} {
    foreach tile $tiles { read_spef -path $tile $tile_spef }
  }
}

# CONSTRAINTS
# Every STA warning while the SDC is read is an error, so a name that matches nothing stops the check.
set ::clock_tree_built 1
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} { error "STA-$id $message" }

# The port budgets count from the register nearest the mean clock arrival. The top's own timing leaves its macros
# (tiles and SRAMs) out of that mean, while a flat read would take in every tile register and move the reference
# about 15 ps. While the SDC is read, all_registers therefore leaves them out in both sessions.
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
rename ::sta::sta_warn {}
rename ::sta::sta_warn_plain ::sta::sta_warn
foreach name [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $name ,] clock pin
  note "port budgets on $clock count from $pin"
}

# TILE MODE PINS
# The tile's own SDC holds some of its inputs constant in each mode. In the flat read those values must arrive
# from the top's ports, so they are checked on the loads inside each tile.
set failures {}
set channel [open flow/sdc/pea_tile.$mode.sdc]
set tile_constraints [read $channel]
close $channel
foreach {line value port} [regexp -all -inline -line {^set_case_analysis (\S+) \[get_ports (\S+)\]} $tile_constraints] {
  set count [llength $failures]
  foreach tile $tiles {
    if {$model eq "flat"} {
      set loads [get_pins -of_objects [get_nets $tile/$port] -filter "direction == input"]
    } else {
      set loads [get_pins $tile/$port]
    }
    foreach load $loads {
      set held [sta::pin_sim_logic_value $load]
      if {$held ne $value} {
        lappend failures "[get_full_name $load] is at $held, where the tile's own $mode constraints hold $port at $value"
      }
    }
  }
  if {[llength $failures] == $count} {
    note "$port held at $value in the tiles, as their own $mode constraints hold it"
  }
}

# PARASITIC ANNOTATION
# Dummy clock loads and unread inputs drive no load and carry no parasitics, so only drivers with a load count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set missing {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
set nets [llength [get_nets -hierarchical *]]
set share [expr {100.0 * [llength $missing] / $nets}]
note [format "unannotated drivers with loads: %d of %d nets (%.3f%%, limit %s%%)" [llength $missing] $nets $share \
  $::env(UNANNOTATED_PERCENT)]
foreach name [lrange $missing 0 19] { note "  $name" }
if {$share > $::env(UNANNOTATED_PERCENT)} {
  lappend failures "[llength $missing] loaded nets have no parasitics"
}

# CHECK SETUP
# Only the flat read in the functional mode is held to it. In shift the clock gates' SE is held at 1, and OpenSTA
# then passes no clock edge through them, so their registers are untimed here.
sta::redirect_string_begin
check_setup -verbose
set text [sta::redirect_string_end]
set channel [open $out/check_setup_$model.txt w]
puts -nonewline $channel $text
close $channel
foreach line [split $text \n] {
  if {[string match Warning* $line]} { note "check_setup: $line" }
}
if {[string trim $text] ne "" && $mode eq "func" && $model eq "flat"} {
  lappend failures "check_setup reports unconstrained or unclocked logic, list in $out/check_setup_$model.txt"
}

# WHOLE DESIGN
set figures {}
foreach side {max min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  lappend figures [list all $side $worst $total [sta::endpoint_violation_count $side] [sta::endpoint_count]]
  if {$model eq "flat" && $worst < 0} {
    lappend failures [format "%s slack %.1f ps, TNS %.1f ps" [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
  }
}

# BOUNDARY GROUPS
# Filters are used, not group_path: a group with two -through lists also took paths through the first list alone.
# A tile pin is a hierarchical pin in the flat read and a library pin with the views, and both are named alike.
# Where one tile's pin drives another's directly (the link), both hierarchical pins lie on one wire, and a second
# -through there matches nothing, so a group that ends in a tile names the tiles' endpoints instead.
set tile_outputs [get_pins -filter "direction == output" u_tile_*/*]
set switch_sends [get_pins -filter "direction == output" u_tile_*/sw_*]
set link_sends [get_pins -filter "direction == output" u_tile_*/link_out_*]
set top_starts [all_inputs -no_clocks]
foreach pin [all_registers -clock_pins] {
  if {![string match u_tile_* [get_full_name $pin]]} { lappend top_starts $pin }
}
set top_ends {}
set tile_ends {}
foreach pin [sta::endpoints] {
  if {[string match u_tile_* [get_full_name $pin]]} {
    lappend tile_ends $pin
  } else {
    lappend top_ends $pin
  }
}
set groups [list \
  top [list -from $top_starts -to $top_ends] \
  top_to_tile [list -from $top_starts -to $tile_ends] \
  tile_to_top [list -through $tile_outputs -to $top_ends] \
  tile_to_tile [list -through $tile_outputs -to $tile_ends] \
  switch [list -through $switch_sends -to $tile_ends] \
  link [list -through $link_sends -to $tile_ends] \
]

# worst path of each group
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 1
sta::set_report_path_fields 1 1 0 1 1 1 0 0
sta::set_report_path_no_split 0
foreach {group filter} $groups {
  foreach side {max min} {
    set ends [find_timing_paths {*}$filter -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
      -sort_by_slack]
    if {![llength $ends]} { fail "no $side path in group $group" }
    set worst [sta::time_sta_ui [[lindex $ends 0] slack]]
    set total 0.0
    set failing 0
    foreach end $ends {
      set slack [sta::time_sta_ui [$end slack]]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    lappend figures [list $group $side $worst $total $failing [llength $ends]]
    sta::redirect_file_append_begin $report
    puts "\n$group, [expr {$side eq "max" ? "setup" : "hold"}]"
    sta::report_path_end [lindex $ends 0]
    sta::redirect_file_end
  }
}
set channel [open $out/groups_$model.txt w]
foreach row $figures { puts $channel $row }
close $channel

# FLAT AGAINST VIEWS
# A negative difference means that the views were optimistic.
set views {}
if {$model eq "flat"} {
  set views_path $out/groups_views.txt
  if {![file readable $views_path]} { fail "$views_path is missing, so the views run did not finish" }
  set channel [open $views_path]
  foreach row [split [string trim [read $channel]] \n] {
    dict set views [lindex $row 0] [lindex $row 1] [lindex $row 2]
  }
  close $channel
}
note [format "\n%-13s %-6s %10s %10s %10s %12s %8s %9s" group check $model views difference TNS failing paths]
foreach row $figures {
  lassign $row group side worst total failing count
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set other --
  set difference --
  if {$model eq "flat"} {
    if {![dict exists $views $group $side]} { fail "the views run has no $check figure for $group" }
    set other [format %.1f [dict get $views $group $side]]
    set difference [format %.1f [expr {$worst - $other}]]
  }
  note [format "%-13s %-6s %10.1f %10s %10s %12.1f %8d %9d" $group $check $worst $other $difference $total $failing $count]
}

# VERDICT
foreach message $failures { note "FAIL $message" }
if {[llength $failures]} {
  note "flat timing $corner $mode $model: FAIL"
  exit 1
}
note "flat timing $corner $mode $model: PASS"
