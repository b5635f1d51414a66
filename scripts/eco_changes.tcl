# Cells that an ECO changed

foreach var {START_DB REVISION_DB} {
    if {![info exists ::env($var)] || ![file readable $::env($var)]} {
        puts "eco_changes: FAIL, $var is not set or not readable"
        exit 1
    }
}

proc cells_of {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        # Skip fill, which a round takes out and puts back. Decap and spare cells that a round changes count as touched.
        if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} {
            continue
        }
        dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Read both databases
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START_DB)
set start [cells_of [[$start_db getChip] getBlock]]
set revision_db [odb::dbDatabase_create]
odb::read_db $revision_db $::env(REVISION_DB)
set revision [cells_of [[$revision_db getChip] getBlock]]
puts "eco_changes: [dict size $start] cells in [file tail $::env(START_DB)], [dict size $revision] in the revision"

# Compare cell by cell
set counts [dict create added 0 removed 0 resized 0 moved 0]
set lines {}
dict for {name state} $revision {
    lassign $state master location orient
    if {![dict exists $start $name]} {
        dict incr counts added
        lappend lines "added $name $master"
        continue
    }
    lassign [dict get $start $name] old_master old_location old_orient
    # A resized cell that the legalizer shifted counts as resized and as moved
    if {$old_master ne $master} {
        dict incr counts resized
        lappend lines "resized $name $old_master -> $master"
    }
    if {$old_location ne $location || $old_orient ne $orient} {
        dict incr counts moved
        lappend lines "moved $name $master $old_location -> $location"
    }
}
dict for {name state} $start {
    if {![dict exists $revision $name]} {
        dict incr counts removed
        lappend lines "removed $name [lindex $state 0]"
    }
}
foreach line [lsort $lines] {
    puts "eco_changes: $line"
}
set touched [expr {[dict get $counts added] + [dict get $counts resized] + [dict get $counts moved]}]
# Leave decap, spare and spare tie cells out of the functional count
set decap 0
set spare 0
dict for {name state} $start {
    if {[string match sg13g2_decap_* [lindex $state 0]]} {
        incr decap
    } elseif {[regexp {^spare_c\d+_} $name]} {
        incr spare
    }
}
set base [expr {[dict size $start] - $decap - $spare}]
puts [format "eco_changes: start %d cells: %d functional, %d decap, %d spare and spare tie cells" \
    [dict size $start] $base $decap $spare]
puts [format "eco_changes: added %d, removed %d, resized %d, moved %d; %d touched of %d functional start cells (%.2f%%)" \
    [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved] \
    $touched $base [expr {100.0 * $touched / $base}]]
exit 0
