# Port partition: sign-off configuration that follows the implementation
include = "signoff/npb_port.limits.toml"
design = "designs/npb_port.json"

[files]
synth = "build/npb_port/1_synth.v"
odb = "build/npb_port/6_final.odb"
gds = "build/npb_port/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/npb_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/npb_port.shift.sdc"]

# Port budgets of the partition, derived from the top's in the partition SDC: the link pins keep
# the top's 890 ps plus 60 ps for its port buffer and wire, the north edge is registered on both
# sides with 650 ps outside, and hr_ feeds the steering counters with 850 ps outside.
[[timing.port]]
name = ["lc_*"]
modes = ["func"]
input_ns = [0.0, 0.95]
output_ns = [0.0, 0.95]

[[timing.port]]
name = ["hr_*"]
modes = ["func"]
output_ns = [0.0, 0.85]

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["st_*", "tt_*", "cb_*", "rel_*", "cfg_*", "core_rst", "lnk_hold", "div_sync", "test_mode", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in the floorplan stage and chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_lnk_n"]
modes = ["func"]
reason = "the link reset pin is asynchronous and reaches only its clk_lnk reset synchronizer"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock branch, inserted with the chains"
