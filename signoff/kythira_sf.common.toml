# PARTITIONS
[[macro]]
name = "sf_bank"
lef = "$bank/sf_bank.lef"
gds = "$bank/final.gds"
lib = { slow = "$bank/sf_bank_slow.lib", typical = "$bank/sf_bank_typical.lib", fast = "$bank/sf_bank_fast.lib" }
report = "$bank_report"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the floorplan stage swaps the top's registers to their scan twins and placement stitches its eight chains"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["mrst_n", "frst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through a two-flop synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["mrst_n", "frst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives every reset straight from the pins"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.hs_req*", "u_mesh_regs.hs_ack*", "u_credit.mesh_ready*"]
reason = "handshake request and acknowledge, and the mesh ready level, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.hs_index*", "u_ahb.hs_write*", "u_ahb.hs_wdata*", "u_mesh_regs.hs_rdata*"]
reason = "held steady while the request or acknowledge is up, and sampled only after its synchronizer"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["req_flit", "evn_flit", "ahb_htrans"]
reason = "reserved flit bits, line address bits [4:0] that the slice never stores, and the sequential bit of HTRANS, which the slave does not need"

[[allow]]
what = "constant_output"
names = ["rsp_flit"]
reason = "response flit bits [127:122] are zero by definition"
