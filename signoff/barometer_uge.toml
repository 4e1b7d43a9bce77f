include = "signoff/barometer_uge.limits.toml"
design = "design.json"

# The flow's work folder; make signoff passes its own with -D.
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/asap7/barometer_uge/base/1_2_yosys.v"
odb = "$flow/results/asap7/barometer_uge/base/6_final.odb"
gds = "$flow/results/asap7/barometer_uge/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/barometer_uge.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/barometer_uge.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped to SDFH after the floorplan and stitched into eight chains after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.start_req_q", "u_ahb_regs.status_req_q", "u_ahb_regs.start_ack_q", "u_ahb_regs.status_ack_q"]
reason = "request and acknowledge levels of the start and status handshakes, each into its own sync_2ff"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_ahb_regs.u_core_reset_sync.stage1_q"]
modes = ["func"]
reason = "the core reset state reaches hclk only through u_core_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.cfg_enable", "u_ahb_regs.cfg_group_size", "u_ahb_regs.cfg_threshold", "u_ahb_regs.cfg_window", "u_ahb_regs.cfg_priority"]
reason = "settings image, held from the start write until the acknowledge and taken on core_clk only after u_start_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.snapshot_q"]
reason = "status snapshot, held until the next status request and copied on hclk only after u_status_ack_sync"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["hsize", "haddr[0]", "haddr[1]", "htrans[0]"]
reason = "every access is a whole word, so the size and the byte offset are ignored, and a transfer is taken on htrans[1] alone (NONSEQ or SEQ)"
