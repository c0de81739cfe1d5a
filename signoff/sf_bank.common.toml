[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# Inputs leave I1, merge-queue and register-block flops at the top and cross
# up to 180 um of spine, so 40% of the period is outside. Outputs are bank
# flops at the pins and feed the M0 queues and the counters, which keep 55%.
[[timing.port]]
name = ["mclk", "mrst_n", "lk_*", "ev_*", "rs_*", "mt_*", "inj_*", "evt*", "ready"]
modes = ["func"]
input_pct = [5.0, 40.0]
output_pct = [0.0, 55.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Scan ports pass straight through the top from its south edge.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the floorplan stage swaps every register to its scan twin and placement stitches the chains"
