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
# Each entry names single bits, since a bus's name would waive every bit of it.
[[allow]]
what = "unread_input"
names = [
  "req_flit[0]", "req_flit[1]", "req_flit[2]", "req_flit[3]", "req_flit[4]", "evn_flit[0]",
  "evn_flit[1]", "evn_flit[2]", "evn_flit[3]", "evn_flit[4]",
]
reason = "line address bits [4:0] of requests and notices, which choose the slice and which the slice never stores"

[[allow]]
what = "unread_input"
names = [
  "req_flit[64]", "req_flit[65]", "req_flit[66]", "req_flit[67]", "req_flit[68]", "req_flit[69]",
  "req_flit[70]", "req_flit[71]", "req_flit[72]", "req_flit[73]", "req_flit[74]", "req_flit[75]",
  "req_flit[76]", "req_flit[77]", "req_flit[78]", "req_flit[79]", "req_flit[80]", "req_flit[81]",
  "req_flit[82]", "req_flit[83]", "req_flit[84]", "req_flit[85]", "req_flit[86]", "req_flit[87]",
  "req_flit[88]", "req_flit[89]", "req_flit[90]", "req_flit[91]", "req_flit[92]", "req_flit[93]",
  "req_flit[94]", "req_flit[95]",
]
reason = "reserved bits [95:64] of the request flit, which the slice ignores"

[[allow]]
what = "unread_input"
names = [
  "evn_flit[47]", "evn_flit[48]", "evn_flit[49]", "evn_flit[50]", "evn_flit[51]", "evn_flit[52]",
  "evn_flit[53]", "evn_flit[54]", "evn_flit[55]", "evn_flit[56]", "evn_flit[57]", "evn_flit[58]",
  "evn_flit[59]", "evn_flit[60]", "evn_flit[61]", "evn_flit[62]", "evn_flit[63]",
]
reason = "reserved bits [63:47] of the notice flit, which the slice ignores"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the sequential bit of HTRANS, which the slave does not need"

[[allow]]
what = "constant_output"
names = [
  "rsp_flit[122]", "rsp_flit[123]", "rsp_flit[124]", "rsp_flit[125]", "rsp_flit[126]",
  "rsp_flit[127]",
]
reason = "response flit bits [127:122] are reserved and zero"
