R34 and R35: repair on global-route wires
=========================================

R33 took the merge select's tree away, but its global route still missed
setup by 383.1 ps in func at SS, while the tree stage had read -37.4 ps on
the same cells. The missing 350 ps were long wires that the placement
estimate undercounts: an AO22x1 of the merge driving 38.7 fF at a slew of
632 ps, and the fanout limit's BUFx2 chains on the ring node's decode. The
repair at global route that sizes such cells had been skipped since R22,
because with scan_en free every one of the flow's thousands of scan_en
endpoints (a BUFx2 tree at the full clock rate, timed by no mode) drew the
repair's effort.

Fix
---

``grt_repair.tcl`` runs in the global route's own session, from its
report hook, before the report. It holds scan_en at 0 there, as sign-off's
functional mode does, repairs setup (``GRT_REPAIR_SETUP``) and hold
(``GRT_REPAIR_HOLD``) on the route's parasitics, legalizes, and routes the
changed nets again incrementally. scan_en is free again afterwards, so the
saved constraints are unchanged. R34 repaired setup only, R35 setup and hold.
Both start from R33's tree stage, with 3 threads for the global route.

Setup repair in R34::

   [INFO RSZ-0094] Found 390 endpoints with setup violations.
   [INFO RSZ-0045] Inserted 30 buffers, 2 to split loads.
   [INFO RSZ-0051] Resized 464 instances: 209 up, 0 up match, 0 down, 255 VT
   final |  11 | 464 | 30 | 0 | 14 | +0.0% | -34.075 | ... | 2 | u_slot3.odd_wdata\[230\]$_DFF_P_/SI

Result at global route
----------------------

One-corner readings of each route's own SPEF, functional constraints
(scan_en held at 0)::

   item                         R32 (= R31)       R33               R34              R35
   setup SS, failing / worst    804 / -797.9 ps   268 / -383.1 ps   2 / -10.9 ps     5 / -10.5 ps
   setup FF, failing            -                 -                 0                0
   hold SS, failing / worst     120 / -58.4 ps    234 / -42.4 ps    235 / -42.5 ps   0
   hold FF, failing / worst     -                 -                 389 / -53.8 ps   34 / -16.1 ps

The worst setup endpoint left in R34 and R35 is a lockup latch into a slot
store register's scan input. The hold left at FF in R35 is 29 partition
outputs of port 1 into its slot store's odd-bank registers. The hold repair
in R35 spent most of its passes on a scan hop in the clk_req domain
(``u_cmd_ingress.in_data[73]/SI``, -109.5 ps at fast with both corners
loaded) that it never moved. That is the flow's two-corner reading of a
divided clock, which sign-off does not share, so the hop is not a target.

Routed
------

R34 was routed with 8 threads and finished: 0 markers after the sixth
iteration (22,195 in the first). The flow's final report, with scan_en free,
reads setup -293.3 ps on 3,837 endpoints (the scan_en tree), hold -86.7 ps at
fast on 398 and slew on 1,193 pins. Sign-off on it (so_r34, on a copy of
the working tree of that time, which differs from commit d98338d only in
flow settings that sign-off does not read) against the release's so_r32::

   item                   so_r32 (R32 = R31)          so_r34 (R34)
   setup func SS          -956.7 ps, 1,158 ends       -124.2 ps, 168 ends
   setup TNS func SS      -237.9 ns                   -5.75 ns
   setup func TT / FF     -485.8 / -284.5 ps          -26.6 ps (3 ends) / met
   hold func SS           -58.4 ps, 115 ends          -29.9 ps, 170 ends
   hold func FF           -92.5 ps, 414 ends          -39.2 ps, 381 ends
   hold shift SS          -219.6 ps, 271 ends         -288.1 ps, 327 ends
   slew SS                1,214 pins, 1.103 ns        1,190 pins, 1.028 ns
   capacitance SS         8 pins, 71.6 fF             5 pins, 61.3 fF
   port registers         2 of 556 over tolerance     within tolerance
   clock-pin slew TT      251.5 ps, 14 pins           93.9 ps, 15 pins

Setup now misses on SRAM read data into the output register
(``u_slot0.u_cbuf_odd.u_mem/rd_out[153]`` to ``u_return.ret_data[409]``),
110 ps worse than the global route's reading of the same path. The worst
capacitance is a select copy's QN driving its 32 lanes alone
(``u_return.pipe2_select[2]$_DFF_P__copy8``, 61.3 fF), and the worst slews
are on scan inputs, neither of which the setup and hold repair looks at.
Twenty-one groups pass, among them crossings, routing, LVS, IR drop, power,
the bench, the gate-level bench and equivalence (the copies as cloned
registers). DRC and mutants had not ended when this record was written, and
the record check will fail on figures that moved. R35 was still
in detailed routing.

Not checked
-----------

Neither run went through `make`: both were started by hand from R33's tree
stage with the flow's own targets and 3 threads for the global route, so
`make` at the pinned 12 threads will not give the same database. Slew after
routing is unchanged in kind (the flow counts 1,193 pins), since this repair
does not run repair_design; shift mode's hold on the ring inputs is not
touched by a functional repair.
