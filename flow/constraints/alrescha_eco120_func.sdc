# Alrescha-HDR functional mode at 120 MHz

# The base constraints with the 120 MHz pixel period, 8.3333 ns
# The base file takes the period from alr_pix_period_ns, which is set only while that file is read. The base file
# stops on a PIX_PERIOD_NS in the environment, so nothing there can retime this level.
set ::alr_pix_period_ns 8.3333
try {
    source [file join [file dirname [file normalize [info script]]] alrescha_func.sdc]
} finally {
    unset ::alr_pix_period_ns
}
