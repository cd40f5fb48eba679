[[mode]]
name = "func"
sdc = ["constraints/srb_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srb_part_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after placement, so the synthesised netlist has the scan ports tied"

# Power is the sustained workload's: the acquisition window of the workload run, in which the
# link delivers one coincidence a cycle. The run's grid loading and drain are left out.
[power]
from_ns = "acquisition_start_ns"
to_ns = "acquisition_end_ns"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# Port budgets derived from the spine's register stages (specification, Budgets)
[[timing.port]]
name = ["pair_*", "drain_*", "cfg_*", "retire*", "idle"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the partition's two-stage reset synchronizer"
