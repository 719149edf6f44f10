patience = 3

[files]
synth = "$layout/synth/gyor_ipu.v"
def = "$layout/final/gyor_ipu.def"
gds = "$layout/final/gyor_ipu.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# POWER
[power]
workload = "test=workload"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]"]
reason = "IDLE and BUSY both get a zero-wait OKAY and NONSEQ and SEQ both start an access, so htrans bit 0 decides nothing; write-data bits 30 to 16 belong to no register field"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage", "u_reg_bridge.u_compute_reset_sync.first_stage"]
modes = ["func"]
reason = "the compute reset is asynchronous at the pin and is synchronized into each clock domain that needs it"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_reg_bridge.u_fabric_reset_sync.first_stage"]
modes = ["func"]
reason = "the fabric reset reaches the compute half of the bridge through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req_toggle", "u_reg_bridge.ack_level", "u_reg_bridge.ready_level"]
reason = "request and acknowledge toggles of the bridge handshake, and the bridge's ready level"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.req_write", "u_ahb_slave.req_addr", "u_ahb_slave.req_size", "u_ahb_slave.req_wdata"]
reason = "held stable by the slave from the request toggle until the acknowledge, and taken only when the synchronized toggle shows a new request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.ack_error", "u_reg_bridge.ack_rdata"]
reason = "held stable by the compute half from the acknowledge toggle until the next request, and taken only when the synchronized acknowledge changes"
