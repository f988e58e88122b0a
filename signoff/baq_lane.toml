include = "signoff/baq_lane.limits.toml"
design = "designs/baq_lane.json"

[vars]
database = "6_final"            # -D database=3_3_detail judges a placed database while working

[files]
synth = "build/baq_lane/1_synth.v"
odb = "build/baq_lane/$database.odb"
gds = "build/baq_lane/6_final.gds"

# The bench is the top's, whose output buffers hold this kit macro.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/baq_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/baq_lane.shift.sdc"]

# PORT BUDGETS
# The lane's own, rebudgeted in its SDC from flat timing for the worst instance in the top.
[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["bg_*", "cs_credit"]
modes = ["func"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = ["cs_data*", "cs_valid", "cs_last", "vr_*"]
modes = ["func"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# RING AND CORE HANDSHAKES
[[crossing]]
scheme = "synchroniser"
from = ["*u_config_transfer*source_request_q*", "*u_config_transfer*destination_ack_q*",
        "*u_status_transfer*source_request_q*", "*u_status_transfer*destination_ack_q*"]
reason = "toggle request and acknowledge of the configuration and status transfers, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*u_config_transfer*source_data_q*", "*u_status_transfer*source_data_q*"]
reason = "transfer data loaded only while the handshake is idle and captured on the synchronized request edge"

# RESETS
[[crossing]]
scheme = "reset"
from = ["*u_core_reset*stage2_q*", "*u_ring_reset*stage2_q*"]
reason = "each domain's synchronized reset clears the other side of the handshakes only through that side's own reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "ring_rst_n"]
reason = "asserted asynchronously and released through the two-flop reset synchronizer of its domain"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flip-flops at the floorplan and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends on a lockup latch, so the next chain or level may be clocked later"

# STATUS BENCH
# Reset values and the set and clear rules of the status bytes, read over the ring before the
# first tile start and after each reset. Like the top's bench, it tests the lane inside the top.
[[extra_bench]]
top = "baq_status_tb"
files = ["rtl/baq_sram_256x32.sv", "rtl/baq_input_stage.sv", "rtl/baq_budget_dist.sv", "rtl/baq_out_buffer.sv",
         "rtl/baq_crc16.sv", "rtl/baq_merger.sv", "rtl/baq_downlink_stage.sv", "rtl/baq_top.sv",
         "tb/baq_tb_ring_master.sv", "tests/status/baq_status_tb.sv"]

# CORNERS
# The slow and fast corners take the flow's own extraction rules: the kit's pattern set with each
# entry scaled by the ratio of the kit's maximum or minimum set to its nominal set, which moves
# wire resistance as well as capacitance. They are written at global route.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rcx = "build/baq_lane/rcx_max.rules"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rcx = "build/baq_lane/rcx_min.rules"
