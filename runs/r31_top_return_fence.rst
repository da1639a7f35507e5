R31: the return engine's control in one place
=============================================

R30 (the wide trunk, commit 81726ef) was signed off as far as it goes in
so_r30 at commit 11eb349. Levels and crossings now pass, and 24 groups in
all. Setup misses by 0.882 ns at SS and hold by 0.170 ns at FF::

   fail setup/func/SS: -0.8817 ns (at least 0), u_return.g_port[0].beat_index[4]$_SDFFE_PP0P_/QN to
     u_return.g_port[0].beat_index[3]$_SDFFE_PP0P_/D; 2007 of 24489 endpoints miss
   fail hold/func/FF: -0.17042 ns (at least 0), u_port2/cb_even_data[11] to u_slot2.even_wdata[11]$_DFF_P_/D
   fail port_skew/func/SS/clk_core: 0.056427 ns (at most 0.05555), ... 2 of 556 port registers over
   fail drop/VDD: 1.6821 % (at most 1.5), 11.8 mV at clk_trunk_hwest_1_buf (175.392, 146.61)

The port registers, 70.1 ps from the mean on 165 of 556 in so_r29, are now
within 56.4 ps and only two miss. The power figure rose from 103.5 to
146.3 mW only because so_r29, whose levels check had failed, left out the
four partitions' 10.71 mW each.

Cause
-----

Grouped by start and end register, the 2,007 failing endpoints of so_r30
fall into three classes::

   count   worst ps  start -> end
     536     -588    u_return.pipe2_select[] -> u_return.g_skid[].stored[]
     264     -669    u_return.pipe2_select[] -> u_return.ret_data[]
     503     -134    u_return.slot_ready[], head_index[] -> u_return.g_stream[].value[]
      96     -492    u_return.g_port[].beat_index[] -> u_return.g_stream[] clock gates
       7     -882    u_return.g_port[].beat_index[] -> u_return.g_port[].beat_index[]
     260     -450    u_slot0.u_cbuf_odd, u_cbuf_even rd_out[] -> u_return.g_skid[], ret_data[]

The worst path leaves port 0's beat counter at (15, 113) um, at the west
edge of the SRAM band, reaches the return engine's arbiter in an east channel
at (337, 116) um and comes back, through four repeaters of about 300 ps each.
The placer had put each port's counters beside its own slot store, to which
they send the buffer read address, and the arbiter and stream table near the
output queue, so the loop that every beat closes in one cycle crossed the die
twice.

Most of the 1,984 slew misses are on drivers standing in the band's channels
(the merge's AO22 cells and the repair's buffers there), with up to 64 loads
on a BUFx5 of the merge selects.

Fix
---

- The return engine's head state, stream table, beat counters and arbiter
  registers start in a 50 x 25 um fence just east of steering's for global
  placement (``top_regions.tcl``), released with steering's after it. The
  output queue, the output registers and the merge selects stay free, beside
  the merge.
- The top's placement repair gets a fanout limit of 24
  (``RESIZE_MAX_FANOUT``), as the partition has one of 64.

At placement every fenced register of R31 lies between 253.7 and 305.2 um in
x and 191.4 and 216.8 um in y (R30: 12 to 438 um and 56 to 209 um).

Result at global route
----------------------

The route converged at the 18th extra iteration (R30: 24th) in 25.8 min, with
1,539,773 um of wire (R30: 1,596,735 um). The stage report
on the route's own parasitics, both corners::

   R30  setup at slow: WNS -877.5 ps
   R31  setup at slow: WNS -810.5 ps, TNS -1275030.5 ps, 7955 endpoints failing
   R31  hold at fast: WNS -118.0 ps, TNS -7221.1 ps, 770 endpoints failing
   R31  slew violations 953, capacitance violations 5

A one-corner reading at SS of the same route's SPEF with the flow's SDC, in
which scan_en is left free, counts 7,445 failing endpoints. Without the paths
from scan_en, which func holds at 0 and shift times at 10 ns, 804 are left::

   count   worst ps  start -> end
     235     -798    u_return.pipe2_select[] -> u_return.ret_data[]
     446     -731    u_return.pipe2_select[] -> u_return.g_skid[].stored[]
      22     -308    u_ring_node.ring_out_data[] -> u_ring_node.response[]
      48     -231    u_slot0.u_cbuf_odd.u_mem/rd_out[] -> u_return.ret_data[], g_skid[]
       2      -77    u_return.cycle_b -> u_return.g_port[].is_next

So the control loop is closed to within 77 ps on global-route wires, and the
merge selects are now the whole setup miss. Their tree is INVx4, BUFx5, then
BUFx2 leaves of the fanout repair with 19 and 24 loads (296 and 490 ps), and
an AO22x1 of the first merge level that drives 41 fF of wire to the next
(312 ps). The fanout limit also made the scan enable a tree of BUFx2 chains,
which is why scan_en paths fail in the flow's SDC.

ECO trials on R30
-----------------

The ECO stage (``eco.tcl``) ran on R30's routed database with slew,
capacitance and hold repair at a hold margin of 10 ps. The repair took two
minutes: 1,213 slew misses repaired (330 cells resized, 390 buffers), hold
from -170.4 to -30.7 ps with 2,756 buffers. With the nets of every cell within
1 um of a changed one, 20,770 routed nets lost their wires, and the
incremental global route had not ended after 1 h 55 min, so it was stopped.
A second try without hold repair and with only the changed cells' nets
(``ECO_NEIGHBOUR_UM = 0``) unrouted 1,549 nets and routed them globally in a
few minutes, but its detailed route was still in its first pass after
35 minutes when it was stopped, since it held 24.5 GB and the machine had run
R31's detailed route out of memory. The ECO
stage is therefore off by default again (``ECO_LEVELS``), and its settings
stay in ``flow/npb_top/eco.mk`` for the next try.

Routed and signed off
---------------------

The detailed route ended with no marker after 4 iterations (restarted from
the same global route, see below). Sign-off on R31 (so_r31, commit c2beaf8)
against R30's (so_r30)::

   item                         so_r30 (R30)              so_r31 (R31)
   setup func SS                -881.7 ps, 2,007 ends     -956.7 ps, 1,158 ends
   setup TNS func SS            -262.3 ns                 -237.9 ns
   hold func FF                 -170.4 ps, 1,800 ends     -92.5 ps, 414 ends
   hold shift SS                -262.5 ps, 715 ends       -219.6 ps, 271 ends
   slew SS                      1,984 pins, 1.488 ns      1,214 pins, 1.103 ns
   capacitance SS               15 pins, 107.6 fF         8 pins, 71.6 fF
   port registers from mean     56.4 ps, 2 of 556         56.3 ps, 2 of 556
   clock-pin slew TT            227.2 ps, 38 pins         251.5 ps, 14 pins
   IR drop                      VDD 1.682%                VDD 1.24%, VSS 1.45% (pass)
   clk_core, flow's extraction  509.5-762.7 ps            444.3-596.8 ps

Every class but the worst setup path improved. The return engine's control
is no longer among the failing paths above -163 ps. The merge selects now
hold the worst paths (-956.7 ps to ``u_return.ret_data[424]``), because the
fanout limit's BUFx2 leaves and the merge's AO22x1 cells drive long wires in
the band's channels, as the global-route reading showed. R31 is the top's
best routed database, and the hand-off views and report come from it
(``handoff_r31_npb_top.txt``).

The crossings group failed once more on a chain end that the new order by
leaf made (``u_ring_node.u_ack_sync.q``, the synchronizer's second stage, to
``scan_out[2]``). The chain-end entry now names it in place of
``u_ring_reset.stage3``, which no chain ends on any more, and the group
passes (so_x31, commit 7da8351).

.. image:: images/npb_top_final.png

Next
----

The merge select tree needs sizing that holds once routed: stronger leaves
than BUFx2 and the first merge level's drivers upsized, judged on
global-route wires. The scan enable's tree of BUFx2 chains from the same
fanout limit fails only in the flow's SDC, where scan_en is left free.

Not checked
-----------

R31's first detailed route was killed by the kernel for lack of memory while
the ECO trial ran beside it, and was started again from the same global route.
The route stage was then stamped from its results (``STAGE_ADOPT=1``), as were
synthesis to the tree stage after the ECO settings moved out of the
configuration into ``flow/npb_top/eco.mk``, which those stages do not read.
