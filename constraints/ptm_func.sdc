# functional operation holds both test inputs low
set_case_analysis 0 [get_ports scan_en]
# functional operation holds both test inputs low
set_case_analysis 0 [get_ports test_mode]

source constraints/ptm_flow.sdc
