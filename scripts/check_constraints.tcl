# Placed design constraint check

source [file dirname [info script]]/../flow/scripts/settings.tcl

if {![info exists ::env(IN_DB)] || ![file exists $::env(IN_DB)]} {
  puts "check_constraints: FAIL, no database"
  exit 1
}
if {[info exists ::env(FUNC_SDC)]} {
  set func_sdc $::env(FUNC_SDC)
}
read_db $::env(IN_DB)
read_corners
set failures 0

# Check each mode
foreach {mode sdc} [list func $func_sdc shift $shift_sdc] {
  puts "check_constraints: mode $mode"
  sta::redirect_string_begin
  read_sdc $sdc
  set read_output [sta::redirect_string_end]
  set unmatched [regexp -all -line {^\[?(Warning|WARNING).*(not found|matches nothing|no objects)} $read_output]
  if {$unmatched > 0} {
    puts $read_output
    puts "check_constraints: FAIL, $unmatched constraints in $mode match nothing"
    incr failures
  }

  # Report endpoints without a check and registers without a clock
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set setup_output [string trim [sta::redirect_string_end]]
  if {$setup_output ne ""} {
    puts $setup_output
    puts "check_constraints: FAIL, check_setup in $mode is not clean"
    incr failures
  } else {
    puts "check_constraints: $mode constraints match and every endpoint is timed"
  }
}

# Check placement legality and the supply connection
if {[catch {check_placement -verbose} message]} {
  puts "check_constraints: FAIL, placement: $message"
  incr failures
} else {
  puts "check_constraints: placement legal"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "check_constraints: FAIL, supply $net: $message"
    incr failures
  } else {
    puts "check_constraints: every $net pin reaches the grid"
  }
}

# Every cell's supply pins on the supply nets
# check_power_grid follows the grid's shapes and misses a cell whose supply pin is on no net.
set off_supply {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend off_supply "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $off_supply] > 0} {
  puts "check_constraints: FAIL, [llength $off_supply] supply pins not on VDD or VSS, first [lrange $off_supply 0 4]"
  incr failures
} else {
  puts "check_constraints: every cell's supply pins are on VDD and VSS"
}

if {$failures > 0} {
  puts "check_constraints: FAIL, $failures problems"
  exit 1
}
puts "check_constraints: PASS"
