# Extraction of a round's layout for the next round

# Extract a routed database into the files that eco_load reads
proc eco_extract {database out_dir} {
    global platform_dir
    file mkdir $out_dir
    # Take the cut resistances from the technology LEF
    set resistances {}
    set cut 0
    set file [open $platform_dir/lef/sg13g2_tech.lef]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            lappend resistances $layer $ohms
        }
    }
    close $file
    if {[llength $resistances] == 0} {
        error "eco: no cut resistances in the technology LEF"
    }
    # Extract with the nominal rules in a session of its own
    set raw $out_dir/nominal.spef
    set script $out_dir/extract.tcl
    set file [open $script w]
    puts $file [list read_db $database]
    foreach {layer ohms} $resistances {
        puts $file "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
    }
    puts $file "define_process_corner -ext_model_index 0 X"
    puts $file [list extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules]
    puts $file [list write_spef $raw]
    close $file
    exec openroad -no_init -no_splash -threads [ord::thread_count] -exit $script >@ stdout 2>@ stderr
    set file [open $raw]
    set text [read $file]
    close $file
    if {![regexp -lineanchor {^\*C_UNIT 1 PF$} $text]} {
        error "eco: $raw does not give its capacitance in PF"
    }
    # Scale the capacitance through the SPEF's unit, 1.12 at the slow corner and 0.88 at the fast one, as sign-off does
    foreach {name factor} {slow_1p08V_125C.spef 1.12 fast_1p32V_m40C.spef 0.88} {
        set file [open $out_dir/$name w]
        puts -nonewline $file [regsub -lineanchor {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF"]
        close $file
    }
    file delete $raw
}
