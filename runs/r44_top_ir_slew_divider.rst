R42e to R46: IR drop at the H-tree points, slew after the reroutes, the divider's gate and the ECO stage
========================================================================================================

R42 (033b2d1) was the best routed top at the start of this session: setup
-106.4 ps at SS on 23 endpoints, hold -25.9 ps at FF on 11, slew over the
limit on 306 pins, static IR drop failing on both rails and clock-pin slew
100.7 ps at TT (so_r42). This session reads the causes of those misses on its
extraction and runs three things, each in a build folder of its own beside
the checkout, on R38's partition views:

- R42e: the ECO stage (eco.tcl) on R42's routed database, with the hold
  repair of 2163768 and setup repair on, 8 threads.
- R44 (2163768): from the tree stage, branch buffers spread along their
  branches, slew repaired with scan_en free and once more after the
  reroutes at global route, the narrower hold repair scope, 12 threads.
- R45 (1c76ac5): R44 with the divider's gate fixed among its registers.
- R46 (9da9bef, global route at ffd62b4): R45 with the clock trunk's
  buffers across the VDD straps, and hold repaired last at global route.

Causes on R42's extraction
--------------------------

IR drop. Sign-off's VDD map (so_r42) peaks at 12.8 mV on
``clk_branch_channel14_direct_buf`` (175.392, 146.61 um), the H-tree point
over partition 1, and falls to about 9 mV within 3 to 5 um. Within 6 um of
that point stand 24 clock buffers, the branch buffers (BUFx16f) at 11 to 13 uW
each, the trunk's end buffer at 22.9 uW and the hub at 25.5 uW. The east
point (VSS, 337.716, 147.42 um) is the same picture. The drop is local to the
crowd, not a weakness of the grid around it.

Slew. Of the 306 pins over the limit at SS, 223 are scan enable pins. The
repair at global route held scan_en at 0 for all its repairs, so that its
timing repair would not work on paths no mode times, and that also kept the
slew repair off the scan enable's tree. Most of the rest are 2-pin nets that
the first slew repair split and the incremental route then took around the
band: ``wire32542`` drives 135 um between its pins, routed at 446 um (71 um
on M2, 75 on M3), 68 fF and 10.4 kOhm, and its load reads 0.996 ns of slew.
That net is also on the worst setup path (the AO221 behind it takes 497 ps)::

   wire32542/Y (BUFx24_ASAP7_75t_SL)    68.3 fF    0.0767  1.0696
   _36357_/Y (AO221x2_ASAP7_75t_SL)                0.4968  1.5664
   ...                                                    -0.1064  slack (VIOLATED)

Clock-pin slew. The 14 pins at 100.7 ps are clk_req's: the command queue's
registers and the lockup latch ``scan_lockup_3_6`` at about (143, 197) hang
on a net whose buffer stands at (106.8, 156.9), behind a tree rooted at the
divider's gate at (64.3, 158.8), 80 um from its registers and its tap. The
gate was at (144.9, 196.0) after placement. A side session of R44's tree
stage shows the tree builder moving it to (77.6, 159.1) and the placement
after it to (64.3, 158.8), also after the trunk script had put it among its
loads (131.4, 206.0).

Hold. The worst hold at sign-off, -25.9 ps at FF, is
``u_cmd_ingress.in_data[76]`` into ``scan_lockup_3_6``, a path within clk_req.
The repair at global route left out every clk_req check (9f393c3), where only
the crossings read the two-corner mixing.

Fixes
-----

- clock_trunk.tcl: each branch buffer stands on its own branch, up to a quarter
  of the branch repeat distance (9.4 um) from its H-tree point, and is the
  tap's cell (BUFx8) again now that branches are repeated every 37.5 um. A
  region's ungated branch stands at half the distance of its gated one, since
  they share a centroid.
- grt_repair.tcl: the slew repair runs with scan_en free, and once more after
  the setup rounds' reroutes, on the rerouted wires.
- hold_repair.tcl: one proc for the repair at global route and the ECO stage,
  leaving out clk_req's crossings only.
- clock_trunk.tcl (1c76ac5, R45 on): the divider's gate is legalized among
  its loads once the trunk is placed, and fixed (FIRM).
- clock_trunk.tcl (9da9bef, R46): every trunk, hub, branch and tap buffer
  stands across the nearest VDD strap on M5 where the macros leave room
  (below, from R44's sign-off).

R42e: the ECO stage on R42's routed top
---------------------------------------

``make do-top-eco ECO_LEVELS=npb_top`` with 8 threads on a copy of R42's
build. The stage's own readings (both corners, scan_en free for the first and
last line)::

   [INFO FLW-0961] before: setup -461.2 ps, hold -109.8 ps, 306 slew and 0 capacitance violations
   [INFO RSZ-0034] Found 201 slew violations.
   [INFO RSZ-0038] Inserted 57 buffers in 190 nets.
       final | ... |  -89.680 | ... | u_return.ret_data\[357\]$_DFF_P_/D
   [INFO RSZ-0046] Found 180 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 188 hold buffers.
   [INFO FLW-0962] 1221 instances changed by the repair, 1221 with their neighbours; 1979 routed nets unrouted
   [INFO FLW-0961] after: setup -363.2 ps, hold -108.6 ps, 97 slew and 7 capacitance violations

The setup repair resized 36 cells and left the worst path at -89.7 ps, since
it cannot buffer the detoured net over the band. Its detailed route
reroutes the whole top, not the 1,979 nets: track assignment over every
net, 14,115 violations after the first iteration, 3 after the twentieth
(1 h 25 min at 8 threads, 28.6 GB), all three M3 shapes against VDD at
(379.5, 98.5 to 101.3 um), at the band's east edge.

Sign-off on it (so_r42e, 3 threads) ran in part: it was stopped after 35
min to keep memory for R44's detailed route. What it read:

- slack: setup -111.9 ps at SS on 10 endpoints (so_r42 -106.4 on 23), the
  same path; TT -29.6 ps on 1; hold -2.0 ps at FF on 1 in func and shift
  (so_r42 -25.9 on 11), and none at SS.
- electrical: slew over the limit on 97 pins at SS (306), worst
  ``u_slot1.tag_wdata[31]`` at 1.017 ns; capacitance over its limit on 7 pins
  (none in so_r42), the ECO's own small buffers (``wire35304/Y`` 44.06 fF
  against 23.04).
- lvs fails: one short, VDD to net22609, the router's marker above.
- ir: VDD 1.8294%, VSS 1.999%, as so_r42.
- pass: lock, size, placement, structure, design, grid, crossings, equiv,
  parasitics, corners, coverage, bench, macros, power, rtl.
- not run: clocks, drc, routing, gatesim, mutants, levels and the rest.

So the ECO's repairs work on the routed database, but its route costs a
full detailed route and ends with a short, and it does not reach the setup
path's cause. It stays off (``ECO_LEVELS`` empty).

R44: tree stage and global route
--------------------------------

The tree stage builds the same 97 taps as R42 (45 channel patches). Its
estimate puts clk_core at 414.5 to 516.2 ps at SS; its hold repair inserts
2,295 buffers for 3,792 endpoints (R42 2,638) and the shift hold repair
5,023 (R42 5,198). Clock buffers within 6 um of each H-tree point, on the
tree stage's database (R42's routed database in brackets): the ends over
partitions 0 to 3 13 (18), 15 (24), 9 (13) and 13 (23), the east and west
splits 13 (18) and 20 (50), and the middle 7 (15).

At global route the partitions' mean reads 550.4 ps (R42 599.7), and the
balance again flips one branch from round 3 to its limit. The stage's
worst setup, in order (scan_en at 0)::

   after the balance                 -313.0
   slew repair                       1,129 violations, 1,712 buffers
   first setup round                 -9.7
   hold repair                       1,635 endpoints, ends at +4.0
   after its reroute                 -643.2
   second setup round                -444.7, after its reroute -456.6
   last slew repair                  183 violations, 153 buffers
   after its reroute                 -32.5   (R42's stage end: -256.9)

So the reroutes' long nets, not the logic, were what the second setup round
could not repair: a slew repair on the rerouted wires took 424 ps back. The
stage report (scan_en free) reads 8 slew violations (R42 305).

R44 routed and signed off (so_r44)
----------------------------------

Detailed route at 12 threads: 27,535 violations after the first iteration, 0
after the seventh, 48 min. The flow's final report: 75,650 cells, 9,029.0
um2, 38 slew violations. ``signoff run`` (8 threads, 41 min) ends SIGNOFF OPEN
with 25 checks passed, among them routing, drc, lvs, crossings, equiv,
mutants, gatesim (24 of 24), power (151.20 mW) and levels. Open:

- slack: setup -42.1 ps at SS on 28 endpoints (R42 -106.4 on 23), TT and FF
  met. The worst is still port 0's odd bank into ``u_return.ret_data``: its
  SRAM is clocked at 559.7 ps and the output register at 477.7 ps, and the
  read data take 1,046 ps through two band crossings, now with no detour.
  Hold -13.8 ps at SS on 2 (a slot store register into the return engine's
  skid register's scan input), -11.7 ps at TT on 2, and -24.0 ps at FF on
  482, in func and shift alike (R42 -25.9 on 11). Of the 482, 425 are the link
  inputs of partitions 0 and 1 (``u_port0/lc_cpl_data``, ``u_port1/lc_cpl_data``,
  about -8.6 ps each) and 34 are in slot store 1. The hold repair
  ran before the last two reroutes and slew repair, which it no longer sees.
- electrical: slew over the limit on 38 pins at SS (R42 306), worst
  ``place11615/A`` at 0.406 ns (R42 0.996 ns); capacitance within its limit.
- ir: VDD 1.775% at ``clk_hub_3_buf`` (175.392, 146.61 um); VSS passes (R42
  1.998%).
- clocks: port registers within tolerance; clock-pin slew 104.0 ps at TT on
  14 pins (``scan_lockup_3_6``), since the divider's gate still stood at
  (64.3, 158.8).
- record: the release's figures, as before.

The own clock check on so_r44's SS extraction (``make check-clocks``)::

   clk_core   register    8788     474.3     583.1     108.8     590.0
   clk_core   sram          12     530.8     577.2      46.4     590.0
   clk_core   block          4     293.2     372.9      79.7     590.0
   clk_req    register     532     560.7     658.7      98.1     710.0
   miss: clk_core skew 108.8 ps over 100.0 ps
   miss: clk_core to clk_req skew 113.8 ps over 100.0 ps
   miss: clk_req to clk_core skew -133.2 ps over 100.0 ps

Every clk_core sink now ends at or before 590 ps (R42: port 3's tag SRAM at
599.9), and the window is 108.8 ps wide (134.1). The crossings are worse
than R42's (74.7 and -86.7 ps) because clk_req came later: its tap moved to
the gate's intended place at (131.4, 205.7) while the tree builder had put
the gate back at (64.3, 158.8), so the branch runs out to the tap and back.

The IR drop on R44
------------------

The drop on VDD is now a single point. Sign-off's map reads 12.4 mV at the
H-tree point over partition 1, where the end buffer (28.1 uW) and the hub
(16.5 uW) stand, and 6.2 mV 4 um away. The row's rails there carry the two
buffers' 64 uA east along the row to the channel's VDD strap at x = 179.772
um, 4.4 um away; the strap over the SRAM to the west is cut by its halo. The
second point (10.6 mV, 1.51%) is a branch repeater at the same x, 27 um
south. Both stand at the channel's west edge because the H-tree point is
the partition pin's x.

The fix (9da9bef) puts every trunk, hub, branch and tap buffer across the
nearest VDD strap where the macros leave room. It was judged on the flow's
own IR report (ORFS's final report, analyze_power_grid with R44's
extraction and default activity, SS voltage), not by sign-off::

   database                                        VDD        VSS
   R44 as routed                                 10.2 mV    7.9 mV
   R44's, 221 clock buffers moved to the straps   6.8 mV    7.5 mV

With the buffers moved the worst VDD point is logic in the north band. A
side session of R44's tree stage places the buffers so and legalizes
cleanly. No run has routed it yet (R46).

Before and after
----------------

Sign-off at SS unless named (so_r42 at 033b2d1, so_r42e on R42's routed
database, so_r44 at 2163768); clock figures from the own clock check on each
run's SS extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - R42 (so_r42)
     - R42e (so_r42e, in part)
     - R44 (so_r44)
   * - setup
     - -106.4 ps, 23 endpoints
     - -111.9 ps, 10
     - -42.1 ps, 28
   * - hold at FF, func
     - -25.9 ps, 11
     - -2.0 ps, 1
     - -24.0 ps, 482
   * - hold at SS, func
     - -7.8 ps, 2
     - met
     - -13.8 ps, 2
   * - slew over the limit (SS)
     - 306 pins, worst 0.996 ns
     - 97, 1.017 ns
     - 38, 0.406 ns
   * - capacitance over the limit
     - 0
     - 7 pins
     - 0
   * - IR drop VDD, VSS
     - 1.8283%, 1.998%
     - 1.8294%, 1.999%
     - 1.775%, within 1.5%
   * - clock-pin slew at TT
     - 100.7 ps, 14 pins
     - not run
     - 104.0 ps, 14 pins
   * - clk_core registers, SRAM clock pins
     - 465.8-580.3, 509.1-599.9 ps
     - not run
     - 474.3-583.1, 530.8-577.2 ps
   * - clk_core to clk_req, clk_req to clk_core
     - 74.7, -86.7 ps
     - not run
     - 113.8, -133.2 ps
   * - routing, drc, lvs
     - pass
     - lvs fails (short); drc and routing not run
     - pass
   * - power
     - 151.61 mW
     - passes, figure not kept (the run was stopped before its report)
     - 151.20 mW

R45 and R46
-----------

R45 (1c76ac5) runs from the tree stage with the divider's gate fixed among
its registers. Its tree stage reads clk_core at 416.3 to 518.8 ps and clk_req
at 455.0 to 547.8 ps at SS on the placement estimate (R44 436.5 to 514.7),
which does not see the long wire back over the band that R44's routed clk_req
tree had; the shift hold repair inserts 3,928 buffers (R44 5,023). At global
route the partitions' mean reads 609.9 ps (R44 550.4 on the same tree stage
estimate: the global router's H-tree differs between runs by more than the
tree does), and setup -369.8 ps after the balance. Its hold repair (1,847
endpoints) then stayed on ``u_cmd_ingress.hold_command[66]/SI`` at -7.0 ps,
adding and removing buffers, for more than 50 minutes, as R41's had on one
SRAM input, and ended at +1.8 ps on its own reading after about an hour. The
stage ended at -34.3 ps (R44 -32.5). Its stage report (scan_en free) reads
clk_core at 498.4 to 674.4 ps and clk_req at 474.3 to 600.5 ps at SS, and
clk_core to clk_req crossings up to 111.9 ps apart (R44's: 493.4 to 649.3,
493.9 to 617.4 and 64.6 ps); the global-route estimate of the H-tree is the
late part, as in R39 and R40, so R45 is judged once routed.

R46 runs from 9da9bef's tree stage with both changes, and its global route
with the hold repair moved after the last slew repair (ffd62b4). R45 and R46
were not finished within this session; their state at the last commit is in
the run table.

Not checked, or failed
----------------------

- so_r42e was stopped after 35 minutes, when memory ran short with R44's
  detailed route beside it; clocks, drc, routing, gatesim, mutants and
  levels did not run on R42e.
- The strap placement (9da9bef) is judged on the flow's own IR report on a
  database whose moved buffers were not legalized against their neighbours
  or rerouted, not by sign-off.
- The branch balance at global route still flips one branch from round 3 to
  its limit (R44, R45).
- R44's hold misses at FF come after the hold repair at global route. The
  repair now runs after the last slew repair (ffd62b4); no run has finished
  with it.
- The ECO stage stays off: its route costs a whole detailed route and did
  not end clean on R42.
