# Pins on which the detailed router of the ECO B layout stage found no access point (DRT-1231),
# although no cell near them changed: the stage releases each pin's net, and the signal nets whose
# wires cross the pin, before it routes (flow/revision.tcl). Named as the router prints them.
# run T004, and again in the first start of run T005 with the kept nets' guides removed
gen_port\[0\].u_align.gen_entry\[1\].entry\[63\]_reg/D
