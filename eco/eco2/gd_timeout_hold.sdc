# The hold logic sits between the register and the carriers' timers, whose
# worst path in 2.1 had 3.9 ns to spare at the slow corner.
set_max_delay 3.0 -from [all_inputs] -to [all_outputs]
set_load 0.02 [all_outputs]
