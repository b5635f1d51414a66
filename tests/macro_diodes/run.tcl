# One case of tests/macro_diodes_bad.sh on revision C's placed database: CASE is protect (diodes, then the report),
# bare (the report alone), or removed (diodes, one taken away, then the report)
source [file dirname [info script]]/../../flow/scripts/settings.tcl
source [file dirname [info script]]/../../flow/scripts/macro_diodes.tcl
read_db $::env(DIODE_DB)
set block [ord::get_db_block]
switch $::env(DIODE_CASE) {
    protect {
        protect_macro_gates test -legalize
        check_placement
        if {[protect_macro_gates again] != 0} {
            error "macro_diodes test: a second pass added diodes"
        }
    }
    bare {}
    removed {
        protect_macro_gates test -legalize
        set gone [$block findInst macro_diode_test_0]
        set net [[$gone findITerm A] getNet]
        puts "macro_diodes test: removing macro_diode_test_0 of [$net getName]"
        odb::dbInst_destroy $gone
    }
    default {
        error "macro_diodes test: unknown case $::env(DIODE_CASE)"
    }
}
report_macro_diodes test
