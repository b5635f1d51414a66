# Alrescha-HDR extra bench of revision B

# Mid-frame resets of both domains, noise in idle cycles and a stopped pixel clock
[[extra_bench]]
top = "alrescha_extra_tb"
files = ["model/alr_model_pkg.sv", "tests/extra/alrescha_extra_tb.sv"]
plusargs = ["+test=idle +seed=21", "+test=reset_pixel +seed=22", "+test=reset_state +seed=23", "+test=reset_register +seed=24"]
