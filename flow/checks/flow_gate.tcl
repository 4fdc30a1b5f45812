source flow/scripts/common.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set failures {}

# DESIGN
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "$build/$stage.odb"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/sdc/$level.$mode.sdc"}]
read_libs SS
read_db $design
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS
# read_constraints makes every unmatched name an error, so a bad SDC stops the run here.
if {[catch {read_constraints $sdc} message]} {
  puts "FAIL constraints: $message"
  exit 1
}
set block [ord::get_db_block]

# ENDPOINTS
# Both modes are held to it. Shift leaves scan_en free, so the clock gates pass the clock there and the registers
# behind them are timed as in sign-off.
tee -variable setup_report -quiet {check_setup -verbose}
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  lappend failures "check_setup reports unconstrained or unclocked logic"
}

# SHIFT CLOCKS
# A register counts as clocked where a setup or hold check is clocked at its clock pin. The pin property clocks is
# no test of this, because it follows the clock network through a clock gate whose SE is held constant.
if {$mode eq "shift"} {
  set data_pins [all_registers -data_pins]
  set clocked {}
  foreach path [find_timing_paths -to $data_pins -path_delay min_max -group_path_count [expr {2 * [llength $data_pins]}] \
      -endpoint_path_count 1] {
    dict set clocked [get_full_name [get_property $path endpoint_clock_pin]] 1
  }
  set unclocked {}
  set clock_pins [all_registers -clock_pins]
  foreach pin $clock_pins {
    if {![dict exists $clocked [get_full_name $pin]]} { lappend unclocked [get_full_name $pin] }
  }
  if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] of [llength $clock_pins] register clock pins have no clock in shift,\
      such as [join [lrange $unclocked 0 4] {, }]"
  }

  # SCAN INPUT HOLD
  set scan_inputs [get_pins -of_objects [all_registers -cells] -filter "lib_pin_name == SI"]
  set held {}
  foreach path [find_timing_paths -to $scan_inputs -path_delay min -group_path_count [llength $scan_inputs] \
      -endpoint_path_count 1] {
    dict set held [get_full_name [get_property $path endpoint]] 1
  }
  set unheld {}
  foreach pin $scan_inputs {
    if {[sta::pin_sim_logic_value $pin] eq "X" && ![dict exists $held [get_full_name $pin]]} {
      lappend unheld [get_full_name $pin]
    }
  }
  if {[llength $unheld]} {
    lappend failures "[llength $unheld] of [llength $scan_inputs] scan inputs have no hold check in shift,\
      such as [join [lrange $unheld 0 4] {, }]"
  }
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} { lappend failures "macro $name is not placed"; continue }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} { lappend failures "macro $name is off the manufacturing grid" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  foreach other [lrange $macros [expr {$i + 1}] end] {
    set other_box [$other getBBox]
    if {min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin]) &&
        min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
      lappend failures "macros [[lindex $macros $i] getName] and [$other getName] overlap"
    }
  }
}

# SUPPLY
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
    }
  }
}
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL" || ![llength [$supply getBTerms]]} {
    lappend failures "supply $net has no block pin"
    continue
  }
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid of $net: $message"
  }
}

# VERDICT
foreach failure [lrange $failures 0 49] { puts "FAIL $failure" }
if {[llength $failures]} {
  puts "flow gate: [llength $failures] failures in $stage ($mode)"
  exit 1
}
puts "flow gate: $stage ($mode) passed, [llength $macros] macros"
