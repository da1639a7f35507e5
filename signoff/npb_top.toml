# Top: sign-off configuration that follows the implementation
include = "signoff/npb_top.limits.toml"
design = "design.json"
# The top holds 103,000 cells flat with its partitions: every tool gets three times its time-out
patience = 3

[files]
synth = "build/npb_top/1_synth.v"
odb = "build/npb_top/6_final.odb"
gds = "build/npb_top/6_final.gds"

[[macro]]
name = "npb_port"
lef = "build/npb_port/abstract/npb_port.lef"
gds = "build/npb_port/6_final.gds"
lib = { slow = "build/npb_port/abstract/npb_port_slow.lib", typical = "build/npb_port/abstract/npb_port_typical.lib", fast = "build/npb_port/abstract/npb_port_fast.lib" }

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

# West pins on clk_core: div_sync, the scan ports and the clk_req phase keep 500 ps outside,
# as the return stream does; scan_en is a static mode input.
[[timing.port]]
name = ["div_sync", "scan_in*", "scan_out*", "req_phase"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in the floorplan stage and chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_req_n", "rst_ring_n"]
modes = ["func"]
reason = "reset pins are asynchronous and each reaches only the reset synchronizer of its domain"

[[crossing]]
scheme = "other"
from = ["rst_lnk_n"]
modes = ["func"]
reason = "each rst_lnk_n bit goes straight to its partition's rst_lnk_n pin, where the partition's own reset synchronizer takes it; the partition's crossings check judges that chain"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock branch, inserted with the chains"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ack", "u_ring_node.request"]
reason = "ring node handshake: the request (clk_ring) and the acknowledge (clk_core) each cross through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["u_ring_node.*"]
to = ["scan_out*"]
reason = "scan chains end here: the chains are ordered by clock leaf after the tree, so the last cell of a chain can be any ring node register (ring_out_data or ring_out_valid in R31 and before, the acknowledge synchronizer's second stage in R31, the ring reset synchronizer's last stage in R39), never a synchronizer's first stage, since a synchronizer's stages stay together and in order; it feeds the chain's scan_out port, which only shift mode uses"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.ring_out_data"]
reason = "the ring message register holds the configuration access; the clk_core side takes it only once the synchronized request is seen, and the message does not change until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.response"]
to = ["u_ring_node.ring_out_data"]
reason = "the response is held from the serve of one request until the next; the ring side loads it through the message gate enabled by the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = [
  "u_port*.tt_wr_data[40]", "u_port*.tt_wr_data[41]", "u_port*.tt_wr_data[42]",
  "u_port*.tt_wr_data[43]", "u_port*.tt_wr_data[44]", "u_port*.tt_wr_data[45]",
  "u_port*.tt_wr_data[46]", "u_port*.tt_wr_data[47]", "u_port*.tt_wr_data[48]",
  "u_port*.tt_wr_data[49]", "u_port*.tt_wr_data[50]", "u_port*.tt_wr_data[51]",
  "u_port*.tt_wr_data[52]", "u_port*.tt_wr_data[53]", "u_port*.tt_wr_data[54]",
  "u_port*.tt_wr_data[55]", "u_port*.tt_wr_data[56]", "u_port*.tt_wr_data[57]",
  "u_port*.tt_wr_data[58]", "u_port*.tt_wr_data[59]", "u_port*.tt_wr_data[60]",
  "u_port*.tt_wr_data[61]", "u_port*.tt_wr_data[62]", "u_port*.tt_wr_data[63]",
  "u_port*.rel_head_index[2]", "u_port*.rel_head_index[3]", "u_port*.lc_req_hdr[8]",
  "u_port*.lc_req_hdr[9]", "u_port*.lc_req_hdr[10]", "u_port*.lc_req_hdr[11]",
  "u_port*.lc_req_hdr[14]", "u_port*.lc_req_hdr[15]", "u_port*.lc_req_hdr[16]",
  "u_port*.lc_req_hdr[17]", "u_port*.lc_req_hdr[19]", "u_port*.lc_req_hdr[23]",
  "u_port*.lc_req_hdr[24]", "u_port*.lc_req_hdr[25]", "u_port*.lc_req_hdr[26]",
  "u_port*.lc_req_hdr[27]", "u_port*.lc_req_hdr[28]", "u_port*.lc_req_hdr[30]",
  "u_port*.lc_req_hdr[31]", "u_port*.lc_req_hdr[96]", "u_port*.lc_req_hdr[97]",
]
reason = "the partition ties these bits to constants (tag table bits 40 to 63, the upper queue index bits at depth 4, the request header fields fixed for a memory read); its timing view marks them constant, so they have no clock arc and read as asynchronous"
