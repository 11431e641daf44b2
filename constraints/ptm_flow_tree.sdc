source constraints/ptm_flow.sdc

# test_mode is held in both sign-off modes. Once the tree is built its input delay on clk counts
# from the registers' mean arrival and reaches the hclk registers as a clk to hclk crossing,
# so only its hold is checked from here on.
set_false_path -setup -from [get_ports test_mode]
