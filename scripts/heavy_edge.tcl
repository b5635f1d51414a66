# Heaviest clock edge and decap

source [file dirname [info script]]/../flow/scripts/settings.tcl

proc fail {text} {
    puts "heavy_edge: FAIL, $text"
    exit 1
}

foreach var {HEAVY_DB HEAVY_SIGNOFF HEAVY_POWER_MW HEAVY_CLOCK_MW HEAVY_SEQUENTIAL_MW HEAVY_PERIOD_NS} {
    if {![info exists ::env($var)]} {
        fail "$var is not set"
    }
}
set database $::env(HEAVY_DB)
set signoff_dir $::env(HEAVY_SIGNOFF)
set block_power_mw $::env(HEAVY_POWER_MW)
set signoff_clock_mw $::env(HEAVY_CLOCK_MW)
set signoff_sequential_mw $::env(HEAVY_SEQUENTIAL_MW)
set report_period_ns $::env(HEAVY_PERIOD_NS)
set spef $signoff_dir/parasitics/typ_1p20V_25C.spef
set activity_file $signoff_dir/activity/activity.tcl
set libraries [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $signoff_dir/power/macro0.lib]
foreach file [concat $database $spef $activity_file $libraries $signoff_dir/power/ports.sdc $signoff_dir/power/mode.sdc] {
    if {![file readable $file] || [file size $file] == 0} {
        fail "cannot read $file"
    }
}

# Set the supply, the droop allowed and the decap floor
# The floor is the decap that revision A carries, 1.061 nF, which no later revision goes below.
set supply_v 1.2
set droop_v 0.060
set floor_pf 1061.0

# Check every line of the activity file
# Each line sets one pin's activity, except the loop at the end that applies them. A truncated file would
# otherwise apply only part of the activity, or none, without an error.
set file [open $activity_file]
set number 0
set entries 0
set loop_start 0
set loop ""
while {[gets $file line] >= 0} {
    incr number
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        if {$loop_start} {
            close $file
            fail "unparsed line $loop_start of $activity_file: [string range [lindex [split $loop \n] 0] 0 80]"
        }
        if {![string is double -strict $density] || ![string is double -strict $duty]} {
            close $file
            fail "unparsed line $number of $activity_file: [string range $line 0 80]"
        }
        incr entries
        continue
    }
    if {!$loop_start} {
        set loop_start $number
    }
    append loop $line\n
}
close $file
if {$entries == 0 || !$loop_start || ![info complete $loop]
    || ![string match {*set_power_pin_activity*} $loop] || ![string match {*set_power_input_port_activity*} $loop]} {
    fail "unparsed line [expr {$loop_start ? $loop_start : $number}] of $activity_file: the file does not end with the loop that applies its $entries values"
}
puts "heavy_edge: $entries activity values in [file tail $activity_file]"

# Load the typical corner as the power run does
foreach lib $libraries {
    read_liberty $lib
}
read_db $database
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff_dir/power/ports.sdc
namespace eval ::so {}
source $activity_file
set block [ord::get_db_block]

# Take each clock's own activity from the port
set clock_activity [dict create]
foreach clock {clk_pix clk_reg} {
    if {![info exists ::so::activity($clock)]} {
        fail "the activity file gives no activity for the port $clock"
    }
    lassign $::so::activity($clock) density duty
    if {$density <= 0.0} {
        fail "the port $clock does not toggle in the activity file"
    }
    dict set clock_activity $clock [list $density $duty]
}
set frequency [expr {[lindex [dict get $clock_activity clk_pix] 0] / 2.0}]
set period_ns [expr {1e9 / $frequency}]
if {abs($period_ns - $report_period_ns) > 0.005 * $report_period_ns} {
    fail [format "clk_pix runs at %.4f ns in the activity file and at %.4f ns in the power run's report" $period_ns $report_period_ns]
}
puts [format "heavy_edge: clk_pix at %.3f MHz (%.4f ns)" [expr {$frequency / 1e6}] $period_ns]

# Trace each clock from its port through buffers, inverters and clock gates
# Clock gates are told by name, since the Tcl interface gives no clock gate flag for a Liberty cell.
set tree_cells [dict create]
set tree_pins [dict create]
set gates 0
foreach clock {clk_pix clk_reg} {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no clock port $clock in [file tail $database]"
    }
    set port_net [get_nets -quiet [[$bterm getNet] getName]]
    if {[llength $port_net] != 1} {
        fail "the net of the port $clock is not in the timing network"
    }
    set queue [list $port_net]
    set nets 0
    set pins {}
    set sinks 0
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set net_name [get_full_name $net]
        if {[info exists visited($net_name)]} {
            fail "clock net $net_name is reached twice"
        }
        set visited($net_name) 1
        incr nets
        foreach pin [get_pins -of_objects $net] {
            lappend pins $pin
            if {[get_property $pin direction] ne "input"} continue
            set inst [$pin instance]
            set master [get_property $inst ref_name]
            set lib_cell [$inst liberty_cell]
            set through 0
            if {[regexp {^sg13g2_s?lgcp_} $master]} {
                set through [expr {[get_property $pin lib_pin_name] eq "CLK"}]
                incr gates $through
            } elseif {$lib_cell ne "NULL" && ([$lib_cell is_buffer] || [$lib_cell is_inverter])} {
                set through 1
            }
            if {!$through} {
                incr sinks
                continue
            }
            set outputs {}
            foreach other [get_pins -of_objects $inst] {
                if {[get_property $other direction] eq "output"} {
                    lappend outputs $other
                }
            }
            if {[llength $outputs] != 1} {
                fail "tree cell [get_full_name $inst] ($master) has [llength $outputs] outputs"
            }
            dict set tree_cells [get_full_name $inst] [list $clock $inst]
            set next [[lindex $outputs 0] net]
            if {$next ne "NULL"} {
                lappend queue $next
            }
        }
    }
    dict set tree_pins $clock $pins
    set count [llength [dict filter $tree_cells script {name entry} {expr {[lindex $entry 0] eq $clock}}]]
    puts "heavy_edge: $clock has $count tree cells, $nets nets, [llength $pins] pins and $sinks loads that end the tree"
}

# Collect the flip-flops
set flops {}
foreach cell [get_cells -quiet [all_registers -edge_triggered -cells]] {
    if {[get_property [get_lib_cells -of_objects $cell] is_memory]} continue
    if {[dict exists $tree_cells [get_full_name $cell]]} continue
    lappend flops $cell
}
if {[llength $flops] == 0} {
    fail "no flip-flops in [file tail $database]"
}

# Check that signoff's activity reaches every pin of the tree cells and flops
set missing {}
foreach inst [concat [lmap entry [dict values $tree_cells] {lindex $entry 1}] $flops] {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            lappend missing [get_full_name $pin]
        }
    }
}
if {[llength $missing]} {
    fail "[llength $missing] pins of the tree cells and flops have no activity from the power run, first [lindex $missing 0]"
}

# Sum the power of the tree cells and the flops, in mW
proc part_power {} {
    global tree_cells flops
    set scene [sta::cmd_scene]
    set tree 0.0
    foreach entry [dict values $tree_cells] {
        set tree [expr {$tree + [lindex [sta::instance_power [lindex $entry 1] $scene] 3]}]
    }
    set flop 0.0
    foreach cell $flops {
        set flop [expr {$flop + [lindex [sta::instance_power $cell $scene] 3]}]
    }
    return [list [expr {$tree * 1e3}] [expr {$flop * 1e3}]]
}
lassign [part_power] simulated_tree_mw simulated_flop_mw
set simulated_mw [expr {$simulated_tree_mw + $simulated_flop_mw}]
set signoff_mw [expr {$signoff_clock_mw + $signoff_sequential_mw}]
puts [format "heavy_edge: as simulated, tree %.3f mW and flops %.3f mW (%d), against signoff's clock %.3f mW and sequential %.3f mW" \
    $simulated_tree_mw $simulated_flop_mw [llength $flops] $signoff_clock_mw $signoff_sequential_mw]

# Check that this session reproduces the power run
# The sum must agree with signoff's clock and sequential groups within 1%, or the inputs do not belong together.
if {abs($simulated_mw - $signoff_mw) > 0.01 * $signoff_mw} {
    fail [format "tree and flops draw %.3f mW here and %.3f mW in the power run" $simulated_mw $signoff_mw]
}

# Open every gate by giving each clock's tree nets the port's activity
dict for {clock pins} $tree_pins {
    lassign [dict get $clock_activity $clock] density duty
    foreach pin $pins {
        sta::set_power_pin_activity $pin $density $duty
    }
}

# Check that every tree net took its clock's activity
dict for {clock pins} $tree_pins {
    lassign [dict get $clock_activity $clock] density duty
    set refused {}
    foreach pin $pins {
        lassign [get_property $pin activity] pin_density pin_duty origin
        if {$origin ne "user" || abs($pin_density - $density) > 1e-4 * $density} {
            lappend refused "[get_full_name $pin] ($pin_density $origin)"
        }
    }
    if {[llength $refused]} {
        fail "cannot set the activity of [llength $refused] pins on the $clock tree nets, first [lindex $refused 0]"
    }
    puts "heavy_edge: [llength $pins] pins on the $clock tree nets set to $density transitions/s"
}
lassign [part_power] open_tree_mw open_flop_mw
set open_mw [expr {$open_tree_mw + $open_flop_mw}]
puts [format "heavy_edge: %d clock gates open, tree %.3f mW and flops %.3f mW" $gates $open_tree_mw $open_flop_mw]

# Measure the mean clk_pix arrival at the registers with the power run's mode constraints
# The arrival is taken midway between the early and the late one, which takes out the derates.
read_sdc $signoff_dir/power/mode.sdc
set arrivals {}
foreach pin [get_pins -quiet [all_registers -rise_clock clk_pix -edge_triggered -clock_pins]] {
    if {[get_property [get_lib_cells -of_objects [$pin instance]] is_memory]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
        fail "no clk_pix arrival at [get_full_name $pin]"
    }
    lappend arrivals [expr {($late + $early) / 2.0}]
}
if {[llength $arrivals] == 0} {
    fail "no registers on the rising edge of clk_pix"
}
set window_ns [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
if {$window_ns <= 0.0} {
    fail [format "the mean clk_pix arrival is %.3f ns" $window_ns]
}

# Count the placed decap in the database
set caps [dict create {*}$decap_cells]
set decap_count [dict map {name cap} $caps {expr 0}]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $caps $name] && [$inst isPlaced]} {
        dict incr decap_count $name
    }
}
set inserted_pf 0.0
set decap_terms {}
dict for {name cap} $caps {
    set inserted_pf [expr {$inserted_pf + [dict get $decap_count $name] * $cap / 1000.0}]
    lappend decap_terms "[dict get $decap_count $name] $name x $cap fF"
}

# Derive the decap from the heaviest edge
set current_ma [expr {$block_power_mw / $supply_v}]
set edge_pc [expr {$open_mw * 1e-3 / ($supply_v * $frequency) / 2.0 * 1e12}]
set supply_pc [expr {$current_ma * $window_ns}]
set decap_pc [expr {$edge_pc - $supply_pc}]
set needed_pf [expr {$decap_pc / $droop_v}]
set required_pf [expr {max($needed_pf, $floor_pf)}]
set mhz [expr {$frequency / 1e6}]

# Print the derivation
set rows [list \
    [list "Video window power" "all cells and macros, from the power run at [format %.2f $mhz] MHz" [format "%.2f mW" $block_power_mw]] \
    [list "Clock network and flip-flops, as simulated" \
        [format "%.2f mW and %.2f mW of it (power run's groups %.2f mW and %.2f mW)" $simulated_tree_mw $simulated_flop_mw $signoff_clock_mw $signoff_sequential_mw] \
        [format "%.2f mW" $simulated_mw]] \
    [list "Clock network and flip-flops, every gate open" \
        [format "%.2f mW and %.2f mW of it, %d clock gates open, every tree net at its clock's activity" $open_tree_mw $open_flop_mw $gates] \
        [format "%.2f mW" $open_mw]] \
    [list "Average supply current" [format "%.2f mW / %.1f V" $block_power_mw $supply_v] [format "%.1f mA" $current_ma]] \
    [list "Charge at each rising edge" [format "%.2f mW / (%.1f V x %.2f MHz) / 2" $open_mw $supply_v $mhz] [format "%.1f pC" $edge_pc]] \
    [list "Window after the edge" "mean clk_pix arrival at the [llength $arrivals] registers, typical corner" [format "%.2f ns" $window_ns]] \
    [list "Charge that the supply gives in the window" [format "%.1f mA x %.2f ns" $current_ma $window_ns] [format "%.1f pC" $supply_pc]] \
    [list "Charge that the decap gives" [format "%.1f pC - %.1f pC" $edge_pc $supply_pc] [format "%.1f pC" $decap_pc]] \
    [list "Local droop allowed" [format "%.0f%% of %.1f V" [expr {100.0 * $droop_v / $supply_v}] $supply_v] [format "%.0f mV" [expr {$droop_v * 1e3}]]] \
    [list "Decap needed" [format "%.1f pC / %.0f mV" $decap_pc [expr {$droop_v * 1e3}]] [format "%.3f nF" [expr {$needed_pf / 1000.0}]]] \
    [list "Decap required" [format "the larger of %.3f nF and revision A's %.3f nF" [expr {$needed_pf / 1000.0}] [expr {$floor_pf / 1000.0}]] \
        [format "%.3f nF" [expr {$required_pf / 1000.0}]]] \
    [list "Decap inserted" [join $decap_terms " + "] [format "%.3f nF" [expr {$inserted_pf / 1000.0}]]]]
set widths {0 0 0}
foreach row [concat [list {Quantity Derivation Value}] $rows] {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
puts ""
foreach row [concat [list {Quantity Derivation Value}] $rows] {
    puts [string trimright [format "%-*s  %-*s  %s" [lindex $widths 0] [lindex $row 0] [lindex $widths 1] [lindex $row 1] [lindex $row 2]]]
}
puts ""

# Judge the inserted decap
if {$edge_pc <= 0.0 || $inserted_pf < $required_pf} {
    puts [format "heavy_edge: FAIL, %.3f nF of decap inserted, %.3f nF required" [expr {$inserted_pf / 1000.0}] [expr {$required_pf / 1000.0}]]
    exit 1
}
puts [format "heavy_edge: PASS, %.3f nF of decap inserted, %.3f nF required" [expr {$inserted_pf / 1000.0}] [expr {$required_pf / 1000.0}]]
exit 0
