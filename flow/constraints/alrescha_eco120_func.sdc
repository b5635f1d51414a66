# Alrescha-HDR functional mode at 120 MHz

# Read the base constraints with the 120 MHz pixel period
# The base file takes its period from PIX_PERIOD_NS, so it is set only while that file is read and removed
# afterwards. A value already in the environment is left in place and overrides this one, as it does for the base.
set eco120_base_sdc [file join [file dirname [file normalize [info script]]] alrescha_func.sdc]
if {[info exists ::env(PIX_PERIOD_NS)]} {
    source $eco120_base_sdc
} else {
    set ::env(PIX_PERIOD_NS) 8.3333
    try {
        source $eco120_base_sdc
    } finally {
        unset ::env(PIX_PERIOD_NS)
    }
}
