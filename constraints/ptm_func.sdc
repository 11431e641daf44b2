# functional operation holds both test inputs low
set_case_analysis 0 [get_ports scan_en]
# functional operation holds both test inputs low
set_case_analysis 0 [get_ports test_mode]
# the chains are idle in functional operation, so their inputs are held too
set_case_analysis 0 [get_ports scan_in*]

source constraints/ptm_common.sdc
