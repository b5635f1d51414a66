# Alrescha-HDR revision C functional mode, 115 MHz

# The base constraints with the 115 MHz pixel period, 8.6957 ns
# The base file takes the period from alr_pix_period_ns, which is set only while that file is read. The base file
# stops on a PIX_PERIOD_NS in the environment, so nothing there can retime this level.
set ::alr_pix_period_ns 8.6957
try {
    source [file join [file dirname [file normalize [info script]]] alrescha_func.sdc]
} finally {
    unset ::alr_pix_period_ns
}
