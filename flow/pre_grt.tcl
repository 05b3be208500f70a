# Repair margins at global routing

# On the first closure base, sign-off's extraction read long nets (100 fF and
# more in the global route's estimate) at a median of 1.03 times the estimate,
# but 1.4 times at the 90th percentile and up to 1.75 times, because detailed
# routes detour around the SRAM bands. Slew and load are therefore repaired
# here against 60% of their limits, and setup with 0.2 ns in hand, so that
# what the detours add stays within the limits.
set ::env(SLEW_MARGIN) 40
set ::env(CAP_MARGIN) 40
set ::env(SETUP_SLACK_MARGIN) 0.2

