# cliffrose_acm_deep, constraints read by the flow

# The functional constraints at the 120 MHz grade, with scan_en and
# test_mode left free as in constraints/flow.sdc. Read from the project's root.
set ::CORE_PERIOD 8.333
set ::scan_controls_free 1
source constraints/func.sdc
unset ::scan_controls_free
