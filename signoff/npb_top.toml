# Top: sign-off configuration that follows the implementation
include = "signoff/npb_top.limits.toml"
design = "design.json"

[files]
synth = "build/npb_top/1_synth.v"
odb = "build/npb_top/6_final.odb"
gds = "build/npb_top/6_final.gds"

[[macro]]
name = "npb_port"
lef = "build/npb_port/abstract/npb_port.lef"
gds = "build/npb_port/6_final.gds"
lib = { slow = "build/npb_port/abstract/npb_port_slow.lib", fast = "build/npb_port/abstract/npb_port_fast.lib" }

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/npb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/npb_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in the floorplan stage and chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_req_n", "rst_ring_n", "rst_lnk_n"]
modes = ["func"]
reason = "reset pins are asynchronous and each reaches only the reset synchronizer of its domain"
