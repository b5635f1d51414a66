# Alrescha-HDR layout stream

source [file dirname [info script]]/settings.tcl

# Load the routed design
read_db $::env(IN_DB)
set def_file [file rootname $::env(IN_DB)].def
set gds_file [file rootname $::env(IN_DB)].gds
if {![file exists $def_file] || [file mtime $def_file] < [file mtime $::env(IN_DB)]} {
    error "finish: $def_file is missing or older than the database"
}

# Write the KLayout technology with absolute LEF paths
# KLayout resolves relative LEF paths from the DEF's folder and, when they miss, streams the layout
# without its vias and warns only, so every path is written out in full.
set lef_files [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef \
    $platform_dir/lef/$macro_master.lef]
set file [open $platform_dir/sg13g2.lyt]
set technology [read $file]
close $file
set lef_entries [join [lmap lef $lef_files {string cat <lef-files> $lef </lef-files>}] ""]
set technology [string map [list <lef-files></lef-files> $lef_entries \
    <map-file>sg13g2.map</map-file> <map-file>$platform_dir/sg13g2.map</map-file>] $technology]
set lyt_file [file dirname $::env(IN_DB)]/klayout.lyt
set file [open $lyt_file w]
puts -nonewline $file $technology
close $file

# Merge the DEF with the cells' and the macro's layouts
# The macro's GDS carries empty bit-cell placeholders that the merge would count as missing.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
set gds_inputs [list $platform_dir/gds/sg13g2_stdcell.gds $platform_dir/gds/$macro_master.gds]
puts "finish: streaming $gds_file"
exec klayout -zz -rd design_name=[[ord::get_db_block] getName] -rd in_def=$def_file \
    -rd in_files=[join $gds_inputs] -rd seal_file= -rd out_file=$gds_file \
    -rd tech_file=$lyt_file -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# Draw the routed layout
exec klayout -zz -rd gds=$gds_file -rd lyp=$platform_dir/sg13g2.lyp -rd png=$::env(PICTURE) \
    -r [file dirname [info script]]/picture.py >@ stdout 2>@ stderr
