# The 133.3 MHz grade with a deliberate fault: the core-to-microwave crossing
# keeps the 120 MHz period as its bound. flow/check_placed.tcl must reject it.
set ::CORE_PERIOD 7.5
source constraints/func.sdc
# Deliberate fault: the bound of the slower grade.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mw]
