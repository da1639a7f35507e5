R29: the top's global route converges
======================================

R29 takes R28's tree stage (the top from synthesis on R25's views, commit
25f9604) through global route again, with two changes in the route stage's
hook (``clock_route.tcl``, commit 7f73cf1). No earlier stage changed.

Cause
-----

R27 ended with 52 congested edges in its report, and 31 of them were
east-west edges over the buffer SRAMs at a capacity of 6 tracks, most on the
row 4 um inside the band's south edge::

   violation type: Horizontal congestion
     srcs: net:_05481_ net:_10595_ net:u_slot0.read_even\[33\] net:u_slot1.cb_even_data\[195\] ...
     comment: capacity:6 usage:7 overflow:1
     bbox = (144.7800, 107.7300) - (145.3500, 108.3000) on Layer -

The SRAMs block M1 to M4, so over the band only M6 runs east and west. The
platform holds 25% of every layer back for the detailed router, which at this
level matters for pin access on M2 to M5 but not on M6 and M7, where no cell
or partition pin lies.

R28 had come down to 14 overflowed edges at the 25th iteration and then gave
up the tree builder's rule on ``clknet_0_clk_tap_gap0_direct`` (GRT-0273) and
began its 30 iterations again. The tree builder puts its rule on the root net
of each tree it builds (74 nets here, besides the 13 trunk nets that
``clock_route.tcl`` names), and most of those start in the band's channels.

Fix
---

- The tree builder's rule is taken off its 74 root nets before global route.
  The trunk and the H-tree keep theirs.
- M6 and M7 keep 10% back instead of 25% (``UPPER_LAYER_ADJUSTMENT``).

Result
------

The congestion reports of the extra iterations, R28 (second round) against
R29::

   overflowed edges   it. 5    it. 10   it. 15   it. 20   end
   R28               10,032    1,316      156       --   stopped
   R29                2,511      556       35        1   0 at it. 22

::

   Total         13928226       2442224           17.53%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1568225 um

The route took 38 min at 6 threads (R27 ended at 1,796,201 um after failing).
No rule was given up. A second route with the new global router
(``-use_cugr``, same settings) finished in 20 s with 26,899 overflowed wires
and was not used.

Timing on the global route's wires
----------------------------------

The stage report (``grt_report.tcl``, both corners in the route's session)
reads::

   setup at slow: WNS -1499.1 ps, TNS -1954469.6 ps, 5779 endpoints failing
   hold at fast: WNS -178.6 ps, TNS -116932.5 ps, 2358 endpoints failing
   slew violations 1645, capacitance violations 5
   clk_core     slow        8732    555.4    629.3    889.8    334.4

Since a saved global route cannot be read back with its parasitics
(GRT-0008), the report now also writes them as SPEF, and a repeat of the
route (same result) gave them to a one-corner reading at SS: 2,802
endpoints fail setup, the worst by 1,492 ps, and clk_core and SRAM clock pins
arrive from 575 to 863 ps. Two causes stand out in the worst paths:

- The trunk. Its stages take 80 to 123 ps each on these wires
  (``clk_trunk_entry_2_buf`` 91.1 ps, ``clk_trunk_split_buf`` 99.2 ps,
  ``clk_trunk_end1_buf`` 122.7 ps) against 15 to 20 ps on the placement
  estimate, so every tap starts 250 to 510 ps behind the pin before its own
  tree. At the kit's 12.5 ohm/um on M7, a trunk stage of 200 um at minimum
  width costs about 90 ps.
- Wide select nets in the return engine. ``u_return.pipe2_select[0]``
  reaches the 512-bit merge through a BUFx5 with 23 loads whose wire adds
  851 ps, and the path ends at -1,492 ps on ``ret_data[443]``.

Detailed route and the finished top
-----------------------------------

Detailed routing took 40 min at 12 threads and ended clean::

   [INFO DRT-0199]   Number of violations = 89.
   [INFO DRT-0199]   Number of violations = 4.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1390852 um.
   Total number of vias = 726042.

The stage report of the finished top (extracted, both corners in one session)
against R22c, the last routed top::

                          R22c (no repair)     R29
   setup at SS            -1,209 ps            -1,447.6 ps, 6,670 endpoints
   hold at FF             -208 ps              -156.5 ps, 1,687 endpoints
   slew / load misses                          2,019 / 9
   clk_core at SS         596 to 930 ps        510.9 to 830.0 ps (skew 319.1)
   clk_req at SS          616 to 758 ps        464.2 to 598.3 ps

The repairs before global route took steering's broadcast nets off the list of
worst paths, and the branch buffers took about 90 ps off the tree, but the
trunk's routed stages and the return engine's wide select nets now set the
figures. No ECO ran (``ECO_LEVELS`` is empty): with 6,670 endpoints failing,
by up to 1.4 ns, a repair on the routed database is not the tool for it.

R30: a wide trunk
-----------------

R30 repeats R29's global route with the trunk's rule at 0.16 um on M6 and M7,
the next width in the kit's table, which has a fifth of the resistance, and
the wide-wire spacing of 0.072 um. It converged as R29 did (0 overflowed edges,
no rule given up, 1,596,735 um, 44 min at 3 threads), and the stage report on
its wires reads::

                          R29 (0.032 um)        R30 (0.16 um)
   setup at SS            -1,499.1 ps, 5,779    -877.5 ps, 4,408 endpoints
   clk_core at SS         555.4 to 889.8 ps     541.1 to 804.4 ps (skew 263.4)
   clk_req at SS          475.7 to 606.2 ps     463.0 to 606.0 ps

The wide trunk is kept (``clock_route.tcl``). It takes 85 ps off the latest
clk_core sinks but leaves the window far from its 100 ps, since the trees
behind the taps and the delay chains of the early taps were balanced on the
placement estimate.

R29 at sign-off
---------------

Sign-off on R29 (run so_r29, commit ed2378b, 48 min at ``-j 6``) ends
``SIGNOFF FAIL``: 22 groups pass, among them routing, drc, lvs, power and
gatesim, and slack, electrical, clocks and ir stay open::

   fail setup/func/SS: -1.4476 ns (at least 0), u_return.pipe2_select[0]$_DFF_P_/QN to u_return.ret_data[443]$_DFF_P_/D; 2848 of 24489 endpoints miss
   fail hold/func/FF: -0.15647 ns (at least 0), u_slot3.even_write_data[100]$_DFF_P_/QN to u_slot2.tt_rd_data[0]$_DFF_P_/SI; 2070 of 24476 endpoints miss
   fail port_skew/func/SS/clk_core: 0.070125 ns (at most 0.05555), u_return.ret_data[75]$_DFF_P_/CLK at 0.5109, mean 0.581; 165 of 556 port registers over
   fail drop/VDD: 1.8307 % (at most 1.5), 12.8 mV at clk_trunk_hwest_1_buf (175.392, 146.61)

Against R17 (sign-off on R14), clock-pin slew fell from 815 ps on 930 pins to
185.9 ps on 25, and the port registers' spread from 233 ps on 551 of 556 to
70.1 ps on 165. Three groups failed outright:

- crossings: two chains now end on ring registers (``ring_out_valid`` and
  ``u_ring_reset.stage3``), since R28 orders the top's chains by clock leaf.
  The listed crossing of the chain ends names them now, and the group
  passes on R30 (run so_x30, ``--only crossings``, commit 91158f3).
- levels: the partition's GDS had been written again when the partition was
  rebuilt at 7f73cf1's content, with identical databases but a new date
  inside, so no partition run had judged it. Run so_p26 signs it off again.
- record: ``runs/signoff.csv`` held R17's figures; it takes so_r29's.

The levels group is settled by so_p26 (sign-off on the rebuilt partition at
81726ef): ``SIGNOFF PASS npb_port``, 27 groups, in 16 min.

R30 finished
------------

R30 routed in 45 min at 12 threads with no marker (1,416,083 um, 722,933
vias), and its finished top reads, on the flow's extracted wires::

                          R29                    R30
   setup at SS            -1,447.6 ps, 6,670     -881.7 ps, 4,942 endpoints
   hold at FF             -156.5 ps, 1,687       -170.4 ps, 1,457 endpoints
   clk_core at SS         510.9 to 830.0 ps      509.5 to 762.7 ps (skew 253.2)
   clk_req at SS          464.2 to 598.3 ps      460.2 to 619.5 ps

R30 has no sign-off run yet; ``build/`` holds it at 81726ef's content.
