# Timing ECO round 5: calibration read wires

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/extract.tcl
set eco_func_sdc $flow_root/flow/constraints/alrescha_eco120_func.sdc

# Load round 4's layout with its own extracted parasitics
eco_extract $::env(IN_DB) $::env(REPORT_DIR)/parasitics
eco_load $::env(IN_DB) $::env(REPORT_DIR)/parasitics
eco_report start
eco_snapshot
eco_freeze
eco_start_routing

# Find the buffer chains behind the calibration macros' read data
# The read data crosses about 600 um from u_ram0's pins to the host read register u_calib.host_word in two or three
# wire buffers (sg13g2_buf_4 to buf_16) that the repair after routing spaced along the wire. The wire's own RC is
# small there, so one sg13g2_buf_16 at the macro pin drives the whole net faster than the chain, and the macro's
# clock-to-output falls with the lighter load on its pin. The macro is clocked 0.44 ns after the register, and the
# clock tree is frozen.
set block [ord::get_db_block]
set chains [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.1 \
                      -from [get_cells u_calib.u_ram*.u_macro]] {
    set macro_pin ""
    set buffers {}
    set pins [[$path_end path] pins]
    if {[lindex $pins 0] eq [$path_end pin]} {
        set pins [lreverse $pins]
    }
    foreach pin $pins {
        if {[get_property $pin direction] ne "output"} continue
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[[$inst getMaster] isBlock]} {
            set macro_pin [sta::sta_to_db_pin $pin]
            continue
        }
        if {$macro_pin eq ""} continue
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
        lappend buffers [$inst getName]
    }
    if {$macro_pin eq "" || [llength $buffers] == 0} continue
    dict set chains [lindex $buffers 0] [list $macro_pin $buffers]
}
puts "eco: [dict size $chains] read data chains within 0.1 ns"

# Keep the first buffer of each chain, strongest, at the macro pin, and drop the rest
set strong [[ord::get_db] findMaster sg13g2_buf_16]
set dropped 0
dict for {name chain} $chains {
    lassign $chain macro_pin buffers
    set head [$block findInst [lindex $buffers 0]]
    if {$head eq "NULL" || [$head isDoNotTouch]} continue
    set head_net [[$head findITerm X] getNet]
    foreach buffer_name [lrange $buffers 1 end] {
        set buffer [$block findInst $buffer_name]
        if {$buffer eq "NULL" || [$buffer isDoNotTouch]} continue
        set out_net [[$buffer findITerm X] getNet]
        set loads [lmap iterm [$out_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        [$buffer findITerm A] disconnect
        [$buffer findITerm X] disconnect
        odb::dbInst_destroy $buffer
        # A held register keeps its master and place, and only its data pin moves to the same signal's net
        foreach iterm $loads {
            set load [$iterm getInst]
            set held [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $head_net
            $load setDoNotTouch $held
        }
        odb::dbNet_destroy $out_net
        puts "eco: dropped $buffer_name, [llength $loads] loads to [$head_net getName]"
        incr dropped
    }
    # Place it 10 um off the macro's pin edge, clear of the macro's halo, for the legalizer to finish
    set box [$macro_pin getBBox]
    set macro_box [[$macro_pin getInst] getBBox]
    set offset [expr {[ord::microns_to_dbu 10.0]}]
    if {2 * [$box yCenter] > [$macro_box yMin] + [$macro_box yMax]} {
        set y [expr {[$macro_box yMax] + $offset}]
    } else {
        set y [expr {[$macro_box yMin] - $offset - [$strong getHeight]}]
    }
    $head swapMaster $strong
    $head setLocation [$box xMin] $y
    puts "eco: [$head getName] to sg13g2_buf_16 at [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]"
}
puts "eco: dropped $dropped buffers"
eco_report repaired

# Legalize the strong buffers with their neighbours free
# The rows along the macros' pin edges are full, and a buf_16 found no gap there among locked cells (DPL-0036).
# Cells within 15 um of a moved buffer may shift, and they count as moved. Registers, clock cells and spares stay.
set reach [ord::microns_to_dbu 15.0]
set heads [lmap name [dict keys $chains] {set inst [$block findInst $name]; expr {$inst eq "NULL" ? [continue] : $inst}}]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    if {[dict exists $cells_before [$inst getName]] && [dict get $cells_before [$inst getName]] ne [cell_state $inst]} continue
    lassign [$inst getLocation] x y
    set near 0
    if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
        set heads_here {}
    } else {
        set heads_here $heads
    }
    foreach head $heads_here {
        lassign [$head getLocation] hx hy
        if {abs($x - $hx) < $reach && abs($y - $hy) < $reach} {
            set near 1
            break
        }
    }
    if {!$near} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

eco_finish $::env(OUT_DB) $::env(REPORT_DIR)
