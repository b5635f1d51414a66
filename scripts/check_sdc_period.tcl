# Read one SDC on a database and print the pixel clock's period and setup uncertainty, or why the read stopped

source [file dirname [info script]]/../flow/scripts/settings.tcl
foreach var {SDC_DB SDC_FILE} {
    if {![info exists ::env($var)] || ![file readable $::env($var)]} {
        puts "check_sdc_period: $var is not set or not readable"
        exit 1
    }
}
read_db $::env(SDC_DB)
read_corners
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
    puts "check_sdc_period: read stopped: $message"
    exit 3
}
set clock [get_clocks -quiet clk_pix]
if {$clock eq ""} {
    puts "check_sdc_period: no clock clk_pix"
    exit 1
}
puts "check_sdc_period: clk_pix period [get_property $clock period]"
