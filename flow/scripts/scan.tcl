# Alrescha-HDR scan replacement

source [file dirname [info script]]/settings.tcl

# Load the floorplan
read_db $::env(IN_DB)
read_corners
read_sdc $func_sdc

# Replace every flop by its scan twin
# Replacement must come before the power grid, on which scan_replace crashes on this kit.
set_dft_config -max_chains [llength [concat {*}[dict values $scan_chains]]] -clock_mixing no_mix
scan_replace

# Tie the scan enables to scan_en and leave the scan inputs for stitching after placement
set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} continue
    if {[$enable getNet] ne "NULL"} {
        $enable disconnect
    }
    $enable connect $enable_net
    incr replaced
}

# Count flops that stayed without scan
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_dfrbp* $master] || [string match sg13g2_dllr* $master]} {
        incr plain
    }
}
puts "scan: $replaced scan flops, $plain flops left without scan"
if {$plain > 0} {
    error "scan: $plain flops could not be replaced"
}

write_db $::env(OUT_DB)
