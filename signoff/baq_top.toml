include = "signoff/baq_top.limits.toml"
design = "designs/baq_top.json"
patience = 3

[vars]
database = "6_final"            # -D database=3_3_detail judges a placed database while working

[files]
synth = "build/baq_top/1_synth.v"
odb = "build/baq_top/$database.odb"
gds = "build/baq_top/6_final.gds"

[[macro]]
name = "baq_lane"
lef = "build/baq_lane/baq_lane.lef"
gds = "build/baq_lane/6_final.gds"
lib = { slow = "build/baq_lane/baq_lane_slow.lib", typical = "build/baq_lane/baq_lane_typ.lib", fast = "build/baq_lane/baq_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/baq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/baq_top.shift.sdc"]

# RING AND CORE HANDSHAKES OF THE TOP NODE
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
scheme = "other"
modes = ["func"]
from = ["rst_n", "ring_rst_n"]
to = ["u_lane*.rst_n", "u_lane*.ring_rst_n"]
reason = "each lane releases both resets through its own two-flop synchronizers, which the lane's own run judges as reset crossings; the lane is a hardened block here"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "ring_rst_n"]
reason = "asserted asynchronously and released through the two-flop reset synchronizer of each level and domain"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops replace the flip-flops at the floorplan and the top's chains are stitched after global placement, behind the lanes' chains"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends on a lockup latch, so the next chain or level may be clocked later"

# STATUS BENCH
# Reset values and the set and clear rules of the status bytes, read over the ring before the
# first tile start and after each reset, where the top's bench never reads them.
[[extra_bench]]
top = "baq_status_tb"
files = ["tb/baq_tb_ring_master.sv", "tests/status/baq_status_tb.sv"]

# The lane's running flag set out of reset shows only in STATE read before any tile start.
[[fault]]
name = "running_reset"
patch = "tests/cases/faults/running_reset.patch"
command = "scripts/status_bench.sh"
says = "STATUS BENCH FAIL"

# CORNERS
# The slow and fast corners take the flow's own extraction rules: the kit's pattern set with each
# entry scaled by the ratio of the kit's maximum or minimum set to its nominal set, which moves
# wire resistance as well as capacitance. They are written at global route.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rcx = "build/baq_top/rcx_max.rules"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rcx = "build/baq_top/rcx_min.rules"
