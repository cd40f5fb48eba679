[[mode]]
name = "func"
sdc = ["constraints/srb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srb_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, "u_part*/scan_in" = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after placement, so the synthesised netlist and the RTL tie the top's scan outputs and the partitions' scan inputs low. With scan_en low a partition ignores its scan inputs, as its own sign-off proves, so they are compared at their RTL value"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch after each partition's scan output, open while core_clk is low, so that the top's next scan flop takes the partition's bit half a cycle late whatever the skew between the partition's clock tree and the top's"

# Power is the sustained workload's, as at the partition. The five taps a rail are as the
# floorplan places them (its reports/power_sources.toml, which make signoff compares with these
# lines).
[power]
from_ns = "acquisition_start_ns"
to_ns = "acquisition_end_ns"
sources.VDD = [["TopMetal1", 13.00, 402.57], ["TopMetal1", 13.00, 1230.15], ["TopMetal1", 13.00, 2042.73], ["TopMetal2", 1784.16, 13.78], ["TopMetal2", 2716.08, 13.78]]
sources.VSS = [["TopMetal1", 35.00, 402.57], ["TopMetal1", 35.00, 1230.15], ["TopMetal1", 35.00, 2042.73], ["TopMetal2", 1784.16, 39.78], ["TopMetal2", 2716.08, 39.78]]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_reg_port.ack_meta_q_reg"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the core reset port clears the acknowledge synchronizer's first stage directly; the reset is held inactive while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_reg"]
to = ["u_reg_core.u_request_sync.stage1_q_reg"]
reason = "four-phase request level into the core's two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.acknowledge_reg"]
to = ["u_reg_port.ack_meta_q_reg"]
gated_by = ["u_core_reset.stage2_q_reg"]
reason = "four-phase acknowledge level into the reg_clk synchronizer, whose first stage the synchronized core reset also clears"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2_q_reg"]
to = ["u_reg_port.ack_meta_q_reg"]
modes = ["func"]
reason = "the synchronized core reset clears the acknowledge synchronizer's first stage and is released while the acknowledge is low"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.capture_write_reg", "u_reg_port.capture_addr[*]_reg", "u_reg_port.capture_wdata[*]_reg"]
reason = "held address, data and write bit, loaded a reg_clk cycle before the request rises and sampled only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.read_data[*]_reg"]
to = ["u_reg_port.reg_rdata[*]_reg"]
reason = "read data loaded no later than the acknowledge and taken by the holding register on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_part*.core_rst_n"]
modes = ["func"]
reason = "each partition synchronizes the core reset itself, and the partition's own sign-off checks that synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a two-stage synchronizer in their own domain"
