# Alrescha-HDR metal-only change 1

source [file normalize [file dirname [info script]]/../../flow/scripts/settings.tcl]

read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set regions [floorplan_regions $block]

# Index the registers by their RTL names
set registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register] && [[$inst getMaster] getName] ne "sg13g2_tiehi"} {
        dict set registers $register $inst
    }
}

proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "metal: no register $name"
    }
    return [dict get $registers $name]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "metal: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc q_net {name} {
    return [pin_net [register $name] Q]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Net at the start of a chain of buffers
proc source_of {net} {
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [pin_net [$driver getInst] A]
    }
}

# Input nets of a net's driver, if its master matches
proc inputs_of {net pattern} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match $pattern [[[$driver getInst] getMaster] getName]]} {
        return {}
    }
    set nets {}
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc same_set {nets expected} {
    return [expr {[lsort [lmap net $nets {[source_of $net] getName}]] eq [lsort [lmap net $expected {$net getName}]]}]
}

proc center_of {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the decode of status address bits 7 to 2 all zero
set address [lmap bit {0 1 2 3 4 5 6 7} {q_net "u_regs.tab_addr\[$bit\]"}]
set high_inverted [lmap bit {4 5 6 7} {lindex $address $bit}]
set decode_high NULL
foreach net [$block getNets] {
    set inputs [inputs_of $net sg13g2_nor3_*]
    if {[llength $inputs] != 3} continue
    set others {}
    set found {}
    foreach input $inputs {
        if {[[source_of $input] getName] in [lmap bit {2 3} {[lindex $address $bit] getName}]} {
            lappend found $input
        } else {
            lappend others $input
        }
    }
    if {[llength $found] != 2 || [llength $others] != 1} continue
    set terms [inputs_of [source_of [lindex $others 0]] sg13g2_nand4_*]
    if {[llength $terms] != 4} continue
    if {[same_set [lmap term $terms {lindex [inputs_of [source_of $term] sg13g2_inv_*] 0}] $high_inverted]} {
        set decode_high $net
        break
    }
}
if {$decode_high eq "NULL"} {
    error "metal: no decode of tab_addr\[7:2\] == 0"
}
puts "metal: tab_addr\[7:2\] == 0 is net [$decode_high getName]"

# Find the served status access: serve and not copy and not table
set serve_status NULL
set copy [q_net u_regs.serve_copy]
foreach net [$block getNets] {
    set inputs [inputs_of $net sg13g2_nor2_*]
    if {[llength $inputs] != 2} continue
    set index [lsearch -exact [lmap input $inputs {[source_of $input] getName}] [$copy getName]]
    if {$index < 0} continue
    set rest [inputs_of [source_of [lindex $inputs [expr {1 - $index}]]] sg13g2_or2_*]
    if {[llength $rest] != 2} continue
    set table_index [lsearch -exact [lmap input $rest {[source_of $input] getName}] [[q_net u_regs.serve_table] getName]]
    if {$table_index < 0} continue
    set served [inputs_of [source_of [lindex $rest [expr {1 - $table_index}]]] sg13g2_nand2_*]
    if {[same_set $served [list [q_net u_regs.serve_start] [q_net u_regs.u_req_sync.q]]]} {
        set serve_status $net
        break
    }
}
if {$serve_status eq "NULL"} {
    error "metal: no served status access"
}
puts "metal: serve_status is net [$serve_status getName]"

# Find the ID read decode, the one net that the next states of the ID's upper one bits share
set shared {}
foreach bit {19 22 24 30} {
    set inputs [lmap net [inputs_of [pin_net [register "u_regs.reg_rdata\[$bit\]"] D] sg13g2_nand2_*] {$net getName}]
    if {[llength $inputs] != 2} {
        error "metal: reg_rdata\[$bit\] is not driven by a two-input NAND"
    }
    set shared [expr {$bit == 19 ? $inputs : [lmap name $shared {expr {$name in $inputs ? $name : [continue]}}]}]
}
if {[llength $shared] != 1} {
    error "metal: the ID bits share [llength $shared] nets, one expected"
}
set id_read_n [$block findNet [lindex $shared 0]]
puts "metal: not (local read of ID) is net [$id_read_n getName]"

# Check a clock pin's net back to the clk_pix port through buffers and an even number of inverters
proc on_clk_pix {net} {
    set inversions 0
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "clk_pix"} {
                return [expr {$inversions % 2 == 0}]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} [$master getName] -> kind]} {
            return 0
        }
        if {[string match *inv $kind]} {
            incr inversions
        }
        set net [pin_net [$driver getInst] A]
    }
    return 0
}

# Spare cells by cluster
# A spare is free while its inputs are on its cluster's tie nets and its outputs are open.
proc is_free {inst} {
    regexp {^(spare_c\d+)_} [$inst getName] -> cluster
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq "CLK"} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                return 0
            }
        } elseif {$net eq "NULL" || ![regexp "^${cluster}_(lo|hi)_\\d+\$" [$net getName]]} {
            return 0
        }
    }
    return 1
}

set spares [dict create]
set taken 0
foreach inst [$block getInsts] {
    if {[regexp {^(spare_c\d+)_(inv_2|nand2_2|nor2_2|mux2_2|dfrbpq_1)_\d+$} [$inst getName] -> cluster kind]} {
        if {[is_free $inst]} {
            dict lappend spares $kind $inst
        } else {
            incr taken
        }
    }
}
puts "metal: [tcl::mathop::+ {*}[lmap list [dict values $spares] {llength $list}]] free spares, $taken in use already"
set used [dict create]

# Take the free spare of a kind nearest a point
proc take_spare {kind point allowed_regions use} {
    global spares used regions dbu
    set best NULL
    set best_distance 0
    foreach inst [dict get $spares $kind] {
        if {[dict exists $used [$inst getName]]} continue
        lassign [$inst getLocation] x y
        if {[region_of $regions $x $y] ni $allowed_regions} continue
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "metal: no free $kind spare for $use"
    }
    lassign [$best getLocation] x y
    dict set used [$best getName] [list $kind [region_of $regions $x $y] $use [expr {$best_distance / double($dbu)}]]
    return $best
}

# Mean place of the cells on some nets, the spares already taken included
proc centroid {nets} {
    set xs {}
    set ys {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[string match sg13g2_tie* [$master getName]]} continue
            lassign [center_of $iterm] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        error "metal: no placed pin on [lmap net $nets {$net getName}]"
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Pick the flag's flop near the pixel-status registers, in the main band or the channel, on clk_pix
set status_nets [list [q_net u_regs.tab_addr\[0\]] [q_net u_regs.serve_copy] [pin_net [register u_regs.pix_rdata\[0\]] D]]
set flag [take_spare dfrbpq_1 [centroid $status_nets] {main_band channel} "flag flop SPD_CLIP"]
if {![on_clk_pix [pin_net $flag CLK]]} {
    error "metal: [$flag getName]/CLK is not on clk_pix"
}
puts "metal: flag flop [$flag getName], CLK on clk_pix through [[pin_net $flag CLK] getName]"

# Pick the scan link: the nearest clk_pix scan flop whose scan input a flop or buffer drives
set link NULL
set link_distance 0
lassign [$flag getLocation] flag_x flag_y
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
    set scan_in [[$inst findITerm SCD] getNet]
    if {$scan_in eq "NULL" || [driver_of $scan_in] eq "NULL" || ![on_clk_pix [pin_net $inst CLK]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $flag_x) + abs($y - $flag_y)}]
    if {$link eq "NULL" || $distance < $link_distance} {
        set link $inst
        set link_distance $distance
    }
}
if {$link eq "NULL"} {
    error "metal: no clk_pix scan flop for the flag's link"
}
set chain_net [pin_net $link SCD]
set scan_enable [pin_net $link SCE]
puts [format "metal: scan link into %s/SCD from %s, %.1f um from the flag flop" [$link getName] \
    [[[driver_of $chain_net] getInst] getName] [expr {$link_distance / double($dbu)}]]

# Nets that the change joins
set tab_addr0 [lindex $address 0]
set tab_addr1 [lindex $address 1]
set tab_we [q_net u_regs.tab_we]
set tab_wdata0 [q_net u_regs.tab_wdata\[0\]]
set stage1_valid [q_net u_blend.stage1_valid]
set scaled20 [q_net u_blend.stage1_scaled\[20\]]
set scaled21 [q_net u_blend.stage1_scaled\[21\]]
set pix_rdata0 [register u_regs.pix_rdata\[0\]]
set reg_rdata8 [register u_regs.reg_rdata\[8\]]
set pix_reset [$block findNet pix_arst_n]
if {$pix_reset eq "NULL"} {
    error "metal: no net pix_arst_n"
}
set old_status_d [pin_net $pix_rdata0 D]
set old_id_d [pin_net $reg_rdata8 D]

# Pins of existing cells that the change must drive
set needed_moves [list [$pix_rdata0 getName]/D [$reg_rdata8 getName]/D [$link getName]/SCD]
set moved {}
set changed [dict create]

# Keep each touched net's original pins, so that only nets whose pins differ at the end count as changed
set original [dict create]
proc mark {net} {
    global changed original
    if {![dict exists $changed [$net getName]]} {
        dict set original [$net getName] [terms_of $net]
    }
    dict set changed [$net getName] $net
}

proc terms_of {net} {
    return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}

# Connect a pin, lifting dont_touch for the edit
# The spares and their tie nets are dont_touch, which odb enforces on every connection change.
set spare_ties [dict create]
proc connect {inst pin net} {
    global spare_ties
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {[string match spare_c* [$inst getName]] && ![dict exists $spare_ties [$inst getName]/$pin]} {
        dict set spare_ties [$inst getName]/$pin [expr {$old eq "NULL" ? "" : [$old getName]}]
    }
    set touched [list $inst $net]
    if {$old ne "NULL"} {
        lappend touched $old
    }
    set kept [lmap object $touched {expr {[$object isDoNotTouch] ? $object : [continue]}}]
    foreach object $kept {
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        mark $old
        $iterm disconnect
    }
    mark $net
    $iterm connect $net
    foreach object $kept {
        $object setDoNotTouch 1
    }
}

# Move a pin of an existing cell, only where the change needs it
proc move_pin {inst pin net} {
    global needed_moves moved
    set name [$inst getName]/$pin
    if {$name ni $needed_moves} {
        error "metal: moving $name is not part of the change"
    }
    set old [[$inst findITerm $pin] getNet]
    puts "metal: moved pin $name from [$old getName] to [$net getName]"
    lappend moved [list $name [$old getName] [$net getName]]
    connect $inst $pin $net
}

proc new_net {name} {
    global block original
    if {[$block findNet $name] ne "NULL"} {
        error "metal: net $name exists"
    }
    set net [odb::dbNet_create $block $name]
    mark $net
    dict set original $name new
    return $net
}

# Place a spare gate near the nets it joins and wire it
proc spare_gate {kind use inputs output} {
    set nets [lmap {pin net} $inputs {set net}]
    if {$output ne "NULL" && [llength [$output getITerms]]} {
        lappend nets $output
    }
    set inst [take_spare $kind [centroid $nets] {main_band channel register_block} $use]
    foreach {pin net} $inputs {
        connect $inst $pin $net
    }
    if {$output ne "NULL"} {
        connect $inst [expr {$kind eq "mux2_2" ? "X" : "Y"}] $output
    }
    return $inst
}

# Decode status address 0x02
set addr_high_n [new_net fix1_addr_high_n]
set flag_address [new_net fix1_flag_address]
spare_gate nand2_2 "not tab_addr\[7:1\] == 1" [list A $tab_addr1 B $decode_high] $addr_high_n
spare_gate nor2_2 "status address 0x02" [list A $addr_high_n B $tab_addr0] $flag_address

# Decode the served access and the clear
set flag_access_n [new_net fix1_flag_access_n]
set write_one_n [new_net fix1_write_one_n]
set clear [new_net fix1_flag_clear]
set clear_n [new_net fix1_flag_clear_n]
spare_gate nand2_2 "not status access to 0x02" [list A $serve_status B $flag_address] $flag_access_n
spare_gate nand2_2 "not write of bit 0" [list A $tab_we B $tab_wdata0] $write_one_n
spare_gate nor2_2 "flag clear" [list A $flag_access_n B $write_one_n] $clear
spare_gate inv_2 "not flag clear" [list A $clear] $clear_n

# Detect a clipped valid pixel in the blend's first stage
set unclipped [new_net fix1_unclipped]
set clipped [new_net fix1_clipped]
set set_n [new_net fix1_flag_set_n]
spare_gate nor2_2 "scaled SPD bits 21:20 zero" [list A $scaled21 B $scaled20] $unclipped
spare_gate inv_2 "scaled SPD clipped" [list A $unclipped] $clipped
spare_gate nand2_2 "not flag set" [list A $stage1_valid B $clipped] $set_n

# Hold the flag: next = set or (flag and not clear)
set flag_q [new_net fix1_spd_clipped]
connect $flag Q $flag_q
set hold_n [new_net fix1_flag_hold_n]
set next [new_net fix1_flag_next]
set flag_d [new_net fix1_flag_d]
spare_gate nand2_2 "not flag held" [list A $flag_q B $clear_n] $hold_n
spare_gate nand2_2 "flag next state" [list A $set_n B $hold_n] $next

# Clock the flag and link it into the scan chain
set scan_mux [take_spare mux2_2 [centroid [list $flag_q $chain_net]] {main_band channel} "scan multiplexer of the flag"]
connect $scan_mux S $scan_enable
connect $scan_mux A0 $next
connect $scan_mux A1 $chain_net
connect $scan_mux X $flag_d
connect $flag D $flag_d
connect $flag RESET_B $pix_reset
move_pin $link SCD $flag_q

# Return the flag in the status read data bit 0
set status_d [new_net fix1_status_read_d]
spare_gate mux2_2 "status read data bit 0" [list S $flag_access_n A0 $flag_q A1 $old_status_d] $status_d
move_pin $pix_rdata0 D $status_d

# Set ID bit 8, the metal revision
set old_id_n [new_net fix1_id_bit8_old_n]
set id_d [new_net fix1_id_bit8_d]
spare_gate inv_2 "not ID bit 8 old next state" [list A $old_id_d] $old_id_n
spare_gate nand2_2 "ID bit 8 next state" [list A $old_id_n B $id_read_n] $id_d
move_pin $reg_rdata8 D $id_d

# Move each gate to the free spare nearest the logic that it joins, until no gate moves
# A gate is taken when its output net is still empty, so the first choice leaves out where it drives.
proc join_point {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] eq "CLK"} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst || [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} continue
            lappend points [center_of $other]
        }
    }
    return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
}

proc distance_to {inst point} {
    lassign [$inst getLocation] x y
    return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

proc swap_spare {old_inst new_inst} {
    global block spare_ties used regions dbu
    foreach iterm [$old_inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![dict exists $spare_ties [$old_inst getName]/$pin]} continue
        connect $new_inst $pin [$iterm getNet]
        set tie [dict get $spare_ties [$old_inst getName]/$pin]
        if {$tie eq ""} {
            $old_inst setDoNotTouch 0
            mark [$iterm getNet]
            $iterm disconnect
            $old_inst setDoNotTouch 1
        } else {
            connect $old_inst $pin [$block findNet $tie]
        }
    }
    lassign [dict get $used [$old_inst getName]] kind region use
    dict unset used [$old_inst getName]
    lassign [$new_inst getLocation] x y
    dict set used [$new_inst getName] [list $kind [region_of $regions $x $y] $use 0]
}

for {set pass 1} {$pass <= 6} {incr pass} {
    set swaps 0
    foreach name [dict keys $used] {
        set inst [$block findInst $name]
        lassign [dict get $used $name] kind
        if {$kind eq "dfrbpq_1"} continue
        set point [join_point $inst]
        set best $inst
        set best_distance [distance_to $inst $point]
        foreach candidate [dict get $spares $kind] {
            if {[dict exists $used [$candidate getName]]} continue
            set distance [distance_to $candidate $point]
            if {$distance + 1000 < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best ne $inst} {
            swap_spare $inst $best
            incr swaps
        }
    }
    puts "metal: placement pass $pass moved $swaps gates"
    if {$swaps == 0} break
}
dict for {name record} $used {
    dict set used $name [lreplace $record 3 3 [expr {[distance_to [$block findInst $name] [join_point [$block findInst $name]]] / double($dbu)}]]
}

# Fail on a pin move that a test adds
if {[info exists ::env(FIX1_EXTRA_MOVE)]} {
    lassign [split $::env(FIX1_EXTRA_MOVE) " "] inst_name pin net_name
    move_pin [$block findInst $inst_name] $pin [$block findNet $net_name]
}

# Check that every needed pin moved once
if {[lsort [lmap move $moved {lindex $move 0}]] ne [lsort $needed_moves]} {
    error "metal: moved [llength $moved] pins, [llength $needed_moves] needed"
}

# Write the used spares
set file [open $out_dir/spares_used.csv w]
puts $file "instance,master,cluster,region,use,distance_um"
dict for {name record} $used {
    lassign $record kind region use distance
    regexp {^(spare_c\d+)_} $name -> cluster
    puts $file [format "%s,%s,%s,%s,%s,%.1f" $name [[[$block findInst $name] getMaster] getName] $cluster $region \
        "\"$use\"" $distance]
    puts [format "metal: spare %s (%s) for %s, %.1f um from the logic it joins" $name $region $use $distance]
}
close $file

# Write the moved pins
set file [open $out_dir/pins_moved.txt w]
foreach move $moved {
    puts $file [join $move " "]
}
close $file

# Destroy the wires of every changed net and list them
set file [open $out_dir/nets_changed.txt w]
dict for {name net} $changed {
    if {[dict get $original $name] ne "new" && [dict get $original $name] eq [terms_of $net]} {
        dict unset changed $name
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $file $name
}
close $file
puts "metal: [llength $moved] pins moved, [dict size $used] spares used, [dict size $changed] nets changed"

write_db $out_dir/patched.odb
if {[info exists ::env(FIX1_STOP)] && $::env(FIX1_STOP) eq "netlist"} {
    exit 0
}

# Route the changed nets with every other net held
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set ::env(IN_DB) $out_dir/patched.odb
set ::env(NETS_FILE) $out_dir/nets_changed.txt
set ::env(OUT_DB) $out_dir/6_final.odb
set ::env(OUT_DEF) $out_dir/6_final.def
set ::env(WORK_DIR) $out_dir/route
set ::env(THREADS) $threads
exec openroad -no_init -no_splash -threads $threads -exit [file dirname [info script]]/route_held.tcl >@ stdout 2>@ stderr

# List the freed neighbours
set file [open $out_dir/route/route_held.rpt]
set freed {}
while {[gets $file line] >= 0} {
    if {[regexp {^freed\s+(\S+)} $line -> name]} {
        lappend freed $name
    }
}
close $file
set file [open $out_dir/nets_freed.txt w]
foreach name $freed {
    puts $file $name
}
close $file
puts "metal: [llength $freed] neighbouring nets freed[expr {[llength $freed] ? ": [join $freed {, }]" : ""}]"

# Stream the GDS and draw the layout
set ::env(IN_DB) $out_dir/6_final.odb
exec openroad -no_init -no_splash -threads $threads -exit [file normalize [file dirname [info script]]/../../flow/scripts/finish.tcl] \
    >@ stdout 2>@ stderr
puts "metal: $out_dir/6_final.odb, .def and .gds written"
