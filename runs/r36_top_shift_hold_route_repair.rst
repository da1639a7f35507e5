R36: shift hold at the tree stage, slew repair on global-route wires
====================================================================

R34's routed top still missed hold in scan shift by 288.1 ps at SS on the
ring inputs (so_r34), and 1,190 pins were above the slew limit. Neither was
in reach of the repairs, because every stage of the flow times the
functional mode only, and the repair at global route did not run
repair_design. R36 is the first run of these fixes through ``make`` at the
pinned 12 threads, on top of R35's configuration (select copies and setup
and hold repair at global route).

Shift hold
----------

In shift every register takes clk_core. The ring registers take it through
their test clock mux (an AND2x2 and an AO21x1, 144 ps at SS), and the clk_req
registers through the bypassed divider gate, so they clock up to 350 ps after
the register that the shift constraints' port delays count from. so_r34's
worst path::

   u_return.ret_data[417]$_DFF_P_/CLK         0.4556   (reference pin)
   u_ring_node.ring_out_data[26]$_DFFE_PP_/D   0.5360   data arrival
   u_ring_node.ring_out_data[26]$_DFFE_PP_/CLK 0.8084
                                              -0.2881   slack (VIOLATED)

Of so_r34's 327 failing endpoints at SS, 50 are ring_in_data, 96 cmd_data,
about 150 partition 1 outputs into its slot store (also short in func at FF)
and the rest single ring and ingress controls.

``shift_hold.tcl`` runs after the tree stage in a session of its own (only
the top's tree stage counts it). It reads the shift constraints instead of
the functional ones, repairs hold at both corners with the placement
estimate and legalizes. On the first try its buffer on div_sync took 31 ps
from that input's functional setup (tree stage report: div_sync to u_port3
-58.2 ps, before -27.6 ps), so the session now leaves div_sync and ret_ready
alone, the two inputs with only a few ps of functional slack in so_r34. It
then gives::

   worst slack min -242.6
   [INFO RSZ-0046] Found 1329 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2111 hold buffers.
   worst slack min 10.1
   worst slack max 4986.6

and the tree stage's functional report is the same as without it (setup
-37.4 ps on 6 endpoints, hold at fast -111.6 ps on 5).

Global route
------------

The setup that R34 lost between global and detailed route (110 ps on SRAM
read data into the output register) is partly capacitance: on R34's own
nets, extraction reads more than the global route's estimate by a median of
8 to 11%, and resistance 3 to 10% less::

   extracted cap      nets    cap extracted/estimate    resistance
   5 to 10 fF         3,078   1.043 (sum 1.000)         0.897
   10 to 20 fF        3,190   1.084 (sum 1.061)         0.947
   20 to 40 fF        1,747   1.115 (sum 1.094)         0.964
   above 40 fF          452   1.100 (sum 1.082)         0.972

``grt_repair.tcl`` therefore raises the platform's M2 to M7 capacitance by
9% for its repairs, and runs repair_design on the route's wires ahead of the
setup and hold repairs. The first try (R36a) read, with scan_en held at 0::

   worst slack max -398.2            (R35: -388.4 on the uncalibrated estimate)
   worst slack min -132.0
   [INFO RSZ-0034] Found 955 slew violations.
   [INFO RSZ-0038] Inserted 1495 buffers in 894 nets.
   setup final  -114.953 ps, TNS -654.7 ps   u_slot3.odd_wdata[230]/SI
   [INFO RSZ-0046] Found 1993 endpoints with hold violations.
   hold final   -131.953 ps, TNS -658.1 ps   (from -13,026.5 ps)
   [ERROR GRT-0116] Global routing finished with congestion.

The incremental route after the repairs left one gcell in port 2's band
channel (271.9, 103.2 um) one track over, and GRT-0116 stopped the stage
after 2 h 10 min without a database. The incremental route now allows
congestion and leaves it to the detailed router, and R36 ran again from the
tree stage.

The setup repair's worst endpoint is a lockup latch's scan hop, a half-cycle
path: ``scan_lockup_1_2`` stands at (58.2, 128.3 um), where placement put it
for the chain as first stitched, but the reorder by clock leaf at the tree
stage gave it a successor in port 3's slot store, 80 um east and beyond. The
latch should follow its new successor; that is not done yet (it changes the
tree stage that the partition shares).

The hold repair's worst endpoint is the clk_req scan hop that R35's record
describes, which sign-off does not see.

R36 at global route
-------------------

The rerun repeated R36a to the last figure, then ended its incremental route
with a congestion warning (GRT-0115) and went on. Read on the route's own
SPEF (raised capacitance) by the project's timing script with scan_en held
at 0, against R35's route and routed sign-off::

   item                 R35 global route   so_r35 (routed)      R36 global route
   setup func SS        -10.5 ps, 5        -124.1 ps, 176       -312.2 ps, 92
   setup func FF        met                met                  -69.0 ps, 5
   hold func FF         -16.1 ps, 34       -13.2 ps, 42         -37.3 ps, 17
   hold shift SS        -                  -287.4 ps, 161       -6.0 ps, 1
   hold shift FF        -                  -196.2 ps, 190       -50.8 ps, 1

Hold in shift is repaired: one endpoint is left, the ring node's acknowledge
into its synchronizer, which the placement estimate had passed. Setup is
worse, and for a reason that the repairs did not see: after them, the
incremental route gave port 0's SRAM read nets about twice their length
(``u_slot0.read_even[19]``, SRAM to the merge's AO22x1 at x = 174.8 um,
101.8 fF against 51.3 fF in R35's route), and the read data then takes
696 ps to the first merge cell. The setup repair had ended at -115.0 ps on
the lockup hop, with these paths above it. Why the route stretched them
(detours around the congested band channel after the repairs' 1,500
buffers, or the repair's removal of 23 buffers) is not yet traced, and
should be before the next route. ``u_port3/cfg_err_count`` into the ring
node's response register (-219.1 ps) is new as well.

R36 was stopped in its first detailed route iteration so that this record
and the sign-off of R35 could land; no routed R36 exists.

R35 routed
----------

R35 (R34 with the hold repair at global route as well, global route with 3
threads at d98338d) was routed this time with 8 threads, from its kept
global route: 20 iterations in 1 h 7 min, ending with 2 M2 spacing markers
where ``u_slot2.read_odd[251]`` runs along the east edge of port 3's tag
SRAM (``u_slot3.u_tag.u_mem``, x = 319.24 um). Sign-off on it (so_r35, on a
copy of the working tree whose only differences from d98338d are flow
scripts that sign-off does not read) against so_r34::

   item                   so_r34 (R34)               so_r35 (R35)
   setup func SS          -124.2 ps, 168 ends        -124.1 ps, 176 ends
   setup TNS func SS      -5.75 ns                   -5.73 ns
   setup func TT / FF     -26.6 ps (3) / met         -27.6 ps (2) / met
   hold func SS           -29.9 ps, 170 ends         -6.7 ps, 4 ends
   hold func TT           -                          -6.9 ps, 10 ends
   hold func FF           -39.2 ps, 381 ends         -13.2 ps, 42 ends
   hold shift SS          -288.1 ps, 327 ends        -287.4 ps, 161 ends
   hold shift FF          -198.5 ps, 531 ends        -196.2 ps, 190 ends
   slew SS                1,190 pins, 1.028 ns       1,213 pins, 1.581 ns
   capacitance SS         5 pins, 61.3 fF            5 pins, 61.3 fF

so_r35 ends SIGNOFF FAIL with 23 groups passed, among them DRC, LVS, IR
drop, mutants, the gate-level bench and equivalence. Slack, clocks and
electrical are open as pending lists them; routing fails on the 2 markers;
levels fails because the copy's build holds no sign-off run of the partition
(so_r32's passed); record fails because its figures are not the release's in
``runs/signoff.csv``, among them power at 103.4 mW against 145.7 mW, a
difference that is not traced.

.. image:: images/npb_top_r35_final.png

R35 routed, cells coloured by unit (``scripts/layout_png.py`` on its final
database): the same floorplan as the release, with the return engine
(orange) and steering (gold) north of the band.

The hold repair on global-route wires took most of the functional hold
away, and the scan shift's hold is as before, since R35 has no shift repair.
Setup is unchanged and still SRAM read data into the output register, worst
from port 0's slot store, the farthest from the merge::

   -124.1 ps   81 ends   u_slot0.u_cbuf_odd.u_mem/rd_out -> u_return.ret_data
    -72.4 ps   12 ends   u_slot0.u_cbuf_even.u_mem/rd_out -> u_return.ret_data
    -72.2 ps    1 end    scan_lockup_1_2/Q -> u_slot3.odd_wdata (scan hop)
    -65.0 ps   50 ends   u_slot0.u_cbuf_odd.u_mem/rd_out -> u_return.g_skid

ECO stage on R34
----------------

The ECO stage ran on R34's routed top (3 threads) to see whether it could take
the last misses. With scan_en free its setup repair spent every pass on the
scan enable's tree (``u_port3/scan_en``, -284.2 ps), so ``eco.tcl`` now holds
scan_en at 0 for its repairs. repair_design fixed 969 slew and 2
capacitance violations with 339 buffers and 260 resized cells, and the hold
repair added 384 buffers. The reroute is the cost: 1,484 changed instances
unrouted 2,133 nets, the incremental global route took about 20 min and the
first detailed route iteration 58 min at 3 threads, with 24,373 violations at
10%. It was stopped in the second iteration to free memory for R36, so its
result is unknown.

Not checked
-----------

No routed R36 exists, so none of its fixes has a sign-off figure: the shift
hold and slew figures above are readings on global-route wires. The ECO
trial on R34 was stopped before its route ended, so its repairs' effect after
rerouting is unknown. The lockup latch that the scan reorder leaves behind
(``scan_lockup_1_2``) and the stretched SRAM read nets of R36's route are
causes found here and not yet fixed.
