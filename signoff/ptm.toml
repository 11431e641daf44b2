include = "signoff/ptm.limits.toml"
name = "ptm-$variant"
design = "design.json"
patience = 3

[vars]
variant = "base"

[files]
synth = "build/ptm/synth/ptm.v"
odb = "build/ptm/6_final.odb"
gds = "build/ptm/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ptm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptm_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"

[power]
mode = "func"
workload = "test=workload"
