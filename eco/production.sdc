source [file join [file dirname [file normalize [info script]]] .. constraints draytonite.sdc]

# PRODUCTION LIMITS
# The production stepping takes the foundry's revised hold and slew guidance on
# top of the base constraints. Clock nets keep the base limit of 0.5 ns.
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.7 [current_design]
