R41 to R43: hold repair scope, channel patches and R39's full sign-off
======================================================================

R39 is the best routed top of the last session. This session first reads it
in full: a whole sign-off run (so_r39f), the project's own clock check and
sign-off's timing setup branch by branch on its extraction. Three runs
follow, all on R38's partition views and at 12 threads, each in a build
folder of its own beside the checkout:

- R41 (9f393c3): R40's tree stage (hubs, branch balance on global-route
  wires) from its global route, with clk_req's checks left out of the hold
  repair there.
- R42 (033b2d1): as R41, and from the tree stage, the band's channels in
  patches with a tap each, and stronger, more often repeated branch buffers.
- R43: as R42, and clk_req's checks left out of the tree stage's hold repair
  too. Stopped in its global route; the change was not kept.

R39 signed off in full (so_r39f)
--------------------------------

``signoff run signoff/npb_top.toml`` on R39's build (89623b3, 4 threads,
1 h 12 min) passes lock, size, placement, structure, design, grid,
parasitics, corners, coverage, lvs, bench, equiv, power (149.83 mW), sdc,
constrained, exceptions, macros, rtl, routing, gatesim (24 of 24), mutants
(survivors 15 and 107, both proved equivalent in R19), drc and levels. Open,
as in so_r39: slack, electrical, clocks and ir, with the same figures. Two
more fail:

- crossings: chain 2 of R39 ends on ``u_ring_node.u_ring_reset.stage3``,
  which feeds ``scan_out[2]``, and the crossing entry for chain ends named
  only ``ring_out_data``, ``ring_out_valid`` and the acknowledge
  synchronizer (no chain ended on the last). The chains are ordered by clock
  leaf after the tree, so the end cell changes from run to run; the entry now
  names every ring node register (054c482), and the check passes on R39
  (so_x39, 9 of 9).
- record: the figures recorded in ``runs/signoff.csv`` are the release run's
  (R32), and R39's differ (setup -0.176 against -0.957 ns, 149.83 mW against
  145.71). They are recorded again at the next release.

R39's routed clock, branch by branch
------------------------------------

The own clock check on R39 with sign-off's SS extraction
(``make check-clocks``)::

   clk_core   register    8788     495.4     672.7     177.4     590.0  u_slot2.even_wdata[218]$_DFF_P_/CLK
   clk_core   sram          12     562.0     590.7      28.7     590.0  u_slot0.u_cbuf_even.u_mem/clk
   clk_core   block          4     335.8     354.7      18.9     590.0  u_port0/clk_core
   clk_req    register     532     577.3     698.4     121.1     710.0  u_cmd_ingress.read_ptr[1]$_SDFFE_PP0P_/CLK

The partitions' clock pins arrive at 335.8 to 354.7 ps routed, against 340 to
353 ps on the tree stage's estimate of R40's tree; with the partition's 200 to 243 ps
behind its pin, its registers reach 598 ps. By branch (mean and max over a
tap's registers and SRAM clock pins): the north band 544 and 563 ps, the
channels 557 to 598 and up to 611 ps, except channel 6 (611.5, 672.7), and
the gap patches 560 to 597 ps, except patch 18 (608 ps) and patches 13, 17
and 26 (622 to 635 ps).

Two causes, read on the extraction:

- Channel 6: one level-2 buffer of the tap's tree drove 13 gates spread over
  62 um of the 84 um channel; the farthest read 298 ps of slew, and the gates
  behind them (ICGx3) took 140 ps instead of 22. The tree builder had split
  the channel's region across its 11 um width first, so that its four level-2
  buffers stood in two pairs, each covering half the channel's height.
- Gap patches 13, 17 and 26: their BUFx8 branch buffers drive 64 to 74 um to
  the first cell of the branch, routed on the lower layers through a channel,
  and read 130 to 153 ps of slew there.

The H-tree is not the late part once routed. Its global-route estimate is:
a side session's global route of R40's tree read the partition pins at 391 to
438 ps, 50 to 80 ps above the routed figure, on the trunk's wide wires.

Cause: hold misses that no corner has
-------------------------------------

The hold repair at global route spent every pass on one endpoint in R38, R39
and R40. Read on R40's global-route database, the worst is
``u_cmd_ingress.g_entry[3].stored[24]`` (clk_req) into
``u_cmd_ingress.hold_command[24]`` (clk_core), and its launch clock path in
the slow corner's hold check takes fast-corner delays up to the divider's
gate::

   clk_trunk_root_buf/Y      13.4 ps (the capture path: 26.6)
   clk_tap_divider_buf/Y    205.3 ps (the slow corner's late path: 364.3)
   clock reconvergence pessimism   0.0

With both corners loaded, clk_req's latency up to its gate comes from the
fast corner on the early side and the slow one on the late side. Sign-off
loads one corner a session; with its own timing setup on R39's extraction
the same checks read::

   endpoint                                   SS        FF
   u_cmd_ingress.hold_command[24]/D        +176.0    +63.2
   u_cmd_ingress.in_data[69]/SI (scan_in)  +107.1    +69.6

On R40's global-route database (placement estimate, scan_en at 0), the
worst hold is -133.2 ps with clk_req's checks and -23.8 ps without. Since the
repair can't add 135 ps to a path with less setup slack than that, it stays
there. The fix (9f393c3) leaves clk_req's hold checks out of the repair at
global route, with ``set_false_path -hold`` from and to clk_req, taken off
again after it, so that the stage's SDC is unchanged. Sign-off times them.

R41: the hold repair at global route on R40's tree
--------------------------------------------------

The balance and setup repair ran as in R40. The hold repair then found 1,434
endpoints (R40 1,575) and worked through them, led by partition 1's link
inputs, then the SRAM data inputs::

   0 | ... | -22.378 |  -5927.386 | u_port1/lc_cred[3]
   final |  |   9.694 |      0.000 | u_slot2.odd_wdata[167]$_DFF_P_/D

It then stayed on ``u_slot1.u_cbuf_odd.u_mem/wd_in[146]`` for about 500
iterations and ended after about 35 min with no hold miss left on its own
reading (TNS 0) and the warning that not every check is within its 10 ps
margin (RSZ-0064). After the reroute and the second setup round, the stage ended
at setup -339.0 ps (R40 -310.1, R39 -238.7; scan_en at 0). Its stage report
(scan_en free, hold at FF with clk_req's checks in): clk_core 542.8 to
670.5 ps, hold -103.6 ps on 143 endpoints, led by the clk_req crossings above.
R41 was stopped in its detailed route to give the cores to R42.

R42: channel patches and branch buffers
---------------------------------------

The channels' sinks now go in patches of at most ``CLOCK_GAP_SPAN`` (40 um
half-perimeter), as those below the band do, each with its own tap; branch
buffers are the trunk's cell (BUFx16f), since behind the hubs they load no
H-tree net, and a branch is repeated every 37.5 um, half the trunk's
distance. The tree stage::

   [INFO FLW-0984] Clock trunk: 4 partition taps, 33 patches below the band and 45 in the channels, 97 band and gap taps ...
   [INFO FLW-0992] Branch balancing: 568 delay buffers
   clk_core     slow        8794    415.3    466.3    520.3    105.0

At global route, against R41 on the same placement::

   item                              R41 (R40's tree)    R42
   partitions' mean, route's wires   621.0 ps            599.7 ps
   setup before the balance          -525.1 ps           -358.7 ps
   setup after the balance           -472.3 ps           -317.1 ps
   setup after the first round       -53.4 ps            0.0 ps
   hold repair                       1,434 endpoints     1,377 endpoints, ends at +5.4 ps
   setup at the stage's end          -339.0 ps           -256.9 ps
   clk_core (stage report)           542.8 to 670.5 ps   446.2 to 579.5 ps
   hold at FF (stage report)         -103.6 ps, 143      -118.6 ps, 28

The balance moved one branch back and forth from its third round to its
eighth and last (48 delay buffers added, 46 taken out in all). R42's window
now ends before 590 ps on the route's wires but is 133 ps wide.

R43: clk_req's checks out of the tree stage's repair too (not kept)
------------------------------------------------------------------

The tree stage's hold repair (``cts_repair.tcl``) had also ended on a clk_req
crossing (R42: 2,638 hold buffers, stopped at
``u_cmd_ingress.in_data[69]/SI``, -109.0 ps). With those checks left out
there too, it went on through every other endpoint on the placement
estimate and inserted 8,460 hold buffers. Global route then read setup
-786.7 ps before any repair (R42 -358.7 ps) and -712.6 ps after the balance
(R42 -317.1 ps). The extra buffers fix hold misses that only the placement
estimate has, and they cost setup once routed, so the change was taken back,
and R43 was stopped in its global route. Holding the tree stage's hold
repair to what global route confirms is the next step for that stage.

R42 routed
----------

Detailed route 0 markers after its iterations (0th: 26,776, as R39's
27,387). The flow's final report on extracted wires (scan_en free, so setup
is led by the scan enable at the full clock rate)::

   clk_core     slow        8794    436.0    506.9    562.6    126.6
   clk_req      slow         534    442.0    460.7    544.5    102.5
   hold at fast: WNS -109.8 ps, TNS -575.5 ps, 23 endpoints failing
   slew violations 306, capacitance violations 0
   cells 75683, cell area 8998.3 um2

.. image:: images/npb_top_r42_final.png

R42 routed, cells coloured by unit (``scripts/layout_png.py`` on its final
database).

The own clock check with sign-off's SS extraction (``make check-clocks``,
R39's figures in brackets)::

   clk_core   register    8788     465.8     580.3     114.5   (495.4 to 672.7)
   clk_core   sram          12     509.1     599.9      90.8   (562.0 to 590.7)
   clk_core   block          4     299.5     346.9      47.3   (335.8 to 354.7)
   clk_req    register     532     542.4     613.9      71.6   (577.3 to 698.4)
   clk_core to clk_req at crossings   74.7 ps   (146.1)
   clk_req to clk_core at crossings  -86.7 ps   (-157.4)
   miss: clk_core sram insertion delay 599.9 ps over 590.0 ps at u_slot3.u_tag.u_mem/clk
   miss: clk_core skew 134.1 ps over 100.0 ps (u_reset_ctl.u_sync.stage2 to u_slot3.u_tag.u_mem/clk)

Two of R39's six misses are left: port 3's tag SRAM clock pin 9.9 ps past
590 ps, and the clk_core window 134.1 ps wide from the reset synchronizer to
that pin. Every register now arrives by 580.3 ps, and both crossings are
within 100 ps.

R42 signed off (so_r42)
-----------------------

``signoff run signoff/npb_top.toml -j 8`` on R42's build (033b2d1, 39 min)
passes lock, size, placement, crossings, structure, design, grid, bench,
coverage, parasitics, corners, equiv, power (151.61 mW), lvs, macros,
gatesim (24 of 24), rtl, constrained, exceptions, sdc, routing, mutants
(survivors 15 and 107 again), drc and goals. Levels first failed: the build
folder had no sign-off run of the partition, and the check took an older
failed one from elsewhere; with R38's partition run (so_p38, PASS) beside
the build it passes (so_r42_levels). Record fails, as in so_r39f, on the
release's figures. Open, against so_r39(f)::

   item                 so_r39 (R39)              so_r42 (R42)
   setup, func SS       -175.6 ps, 40             -106.4 ps, 23 (rd_out[101] -> u_return.ret_data[357])
   setup, func TT       -81.7 ps, 4               -24.5 ps, 1
   setup, func FF       -33.6 ps, 4               met
   hold, func SS        -33.0 ps, 109             -7.8 ps, 2 (u_slot0.odd_wdata[15] -> ring node req_id[12]/SI)
   hold, func TT        -48.5 ps, 130             -11.7 ps, 4
   hold, func FF        -62.5 ps, 236             -25.9 ps, 11 (u_cmd_ingress.in_data[76] -> scan_lockup_3_6/D)
   shift hold           as func                   as func
   slew, SS             344 pins                  306 pins (worst _36357_/C, 0.9959 ns)
   IR drop, VDD         1.5253%                   1.8283% at clk_branch_channel14_direct_buf (175.392, 146.61)
   IR drop, VSS         passes                    1.998% at clk_branch_channel31_direct_buf (337.716, 147.42)
   clock-pin slew, TT   102.4 ps, 14 pins         100.7 ps, 14 pins (scan_lockup_3_6/CLK)
   port registers       within tolerance          within tolerance

Setup and hold are the best of any routed top so far; the hold misses left
are scan hops and one lockup latch. The IR drop is worse, and its cause is
the change itself: every branch buffer now stands at its H-tree point as a
BUFx16f, and with 97 taps (53 in R39) they crowd the H-tree points. Within
6 um of the VDD point (over partition 1) stand 19 clock buffers, 18 of them
BUFx16f (R39: 10, of which 2 BUFx16f); within 6 um of the VSS point (the
east half's split) 14, all BUFx16f (R39: 7, 1 BUFx16f). The next change places each branch buffer along its branch,
and uses the tap's cell again now that the branch is repeated every 37.5 um.
