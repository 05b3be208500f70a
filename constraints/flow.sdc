# cliffrose_acm, constraints read by the flow

# The functional constraints with scan_en and test_mode left free, so that the
# flow repairs shift and test paths too. Read from the project's root.
# The flow closes at the faster grade's period; the 120 MHz grade is signed
# off on the same layout.
set ::CORE_PERIOD 7.5
set ::scan_controls_free 1
source constraints/func.sdc
unset ::scan_controls_free
