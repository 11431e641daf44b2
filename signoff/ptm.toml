include = ["signoff/ptm.limits.toml", "signoff/ptm.sources.toml", "signoff/revision_$variant.toml"]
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

# Structure: what the interface defines as constant or unread (Interface, AHB-Lite registers)
[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "transfers are zero wait state and always OKAY: hreadyout is tied high and hresp low"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "registers are word-aligned, so the byte address bits select nothing; htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

# Crossings between clk and hclk: two four-phase handshakes on levels (Microarchitecture, Crossings)
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1_reg"]
reason = "rst_n is asynchronous; u_core_reset (ptm_reset_sync) asserts and releases core_reset at a clk edge"

[[crossing]]
scheme = "synchroniser"
from = ["config_req_reg", "config_ack_reg", "config_want_reg", "config_alive_reg", "status_req_reg", "status_ack_reg"]
reason = "handshake levels, each through a two-stage ptm_sync in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["config_width[*]_reg", "config_height[*]_reg", "config_port_hold[*]_reg", "config_enable_reg", "config_fresh_reg"]
reason = "configuration set held by the register side while config_req is high; the core takes it on config_req through u_ctrl.u_config_req_sync"

[[crossing]]
scheme = "qualified"
from = ["status_grant[*]_reg", "status_stall[*]_reg", "status_rows[*]_reg", "status_frame_count[*]_reg", "status_flags[*]_reg", "status_events[*]_reg"]
reason = "status snapshot held by the core while status_req is high; the register side takes it on status_req through u_regs.u_status_req_sync"
