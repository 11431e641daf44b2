source constraints/ptm_common.sdc

# scan_en and test_mode stay free in the flow, so that the clock gates pass edges and the shift
# paths behind them are repaired together with the functional ones

# test_mode is held by case analysis in both sign-off modes, so its paths through the ready and
# valid gating to the outputs are never timed there and need no repair here
set_false_path -from [get_ports test_mode] -to [all_outputs]

# scan_en switches between shift and capture at the test rate, and both sign-off modes hold it,
# so only its hold is checked here
set_false_path -setup -from [get_ports scan_en]
