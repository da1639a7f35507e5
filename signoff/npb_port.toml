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
