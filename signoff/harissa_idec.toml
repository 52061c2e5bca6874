# Sign-off of harissa_idec on ASAP7
include = "signoff/harissa_idec.limits.toml"
design = "design.json"

# At 90,000 cells the tools need about three times their usual time.
patience = 3

# modes
[[mode]]
name = "func"
sdc = ["flow/harissa_idec.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/harissa_idec.shift.sdc"]

# SRAMs, with our own models: the kit ships empty stubs for 128x64 and 64x256
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macro_models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macro_models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.sv"]

# flow outputs: the netlist before scan, and the routed and filled layout
[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# crossings
# Synthesis names a register by its output net, so the write pointers go by
# the synchronisers' input, and it merges the top Gray bit with the top bit
# of the binary count, which is the same value.
[[crossing]]
scheme = "synchroniser"
from = ["*read_gray_q*", "*u_sync_write_gray.d*", "*read_bin_q[3]*"]
reason = "Gray-coded FIFO pointers, one bit changes per step; the top Gray bit equals the binary count's top bit"

[[crossing]]
scheme = "qualified"
from = ["*storage*"]
reason = "FIFO words are written before the pointer that announces them and read only behind the synchronised pointer"

[[crossing]]
scheme = "synchroniser"
from = ["*core_request_q*", "*core_ack_q*", "*fabric_cause_q*", "*u_sync_fabric_clear.d*"]
reason = "reset handshake levels, each held until the other domain answers"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronised by two flip-flops in its own domain, and rst_core_n also by two in the fabric domain, which close the fabric ports at once"


# ports that the interface fixes
[[allow]]
what = "constant_output"
names = ["m_axis_pix_tuser[2]"]
reason = "tuser bit 2 is reserved and always 0 in the interface specification"

[[allow]]
what = "unread_input"
names = ["s_axis_alpha_tkeep"]
reason = "every alpha beat is full, so the interface specification leaves tkeep unused"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL carries the scan ports with scan_out tied low, and the flow swaps in scan flip-flops and stitches the chains"
