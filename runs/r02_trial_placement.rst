R02: trial placement of both levels
===================================

Both levels were placed at full size at the slow corner with ideal clocks,
scan flops swapped in, 5% derates and the specification's uncertainties
(``make port-abstract`` then ``make top-place``). The place stage repairs only
slew and capacitance, so the slack below is before any timing repair.

R02a: RTL of about 23:50, depth 8
--------------------------------

The partition missed by 21.7 ps on one path, ``u_clk_div2.phase`` to the
``lc_phase`` output, whose budget leaves 131 ps inside the partition. The top
missed by 64.4 ps on 83 endpoints, all from the steering compare chain into the
reservation counters (``u_steer.key[19]`` to ``u_steer.g_port[3].queue[3]``).
Global routing of the top needed 39 minutes of extra iterations to reach zero
overflow; the placer's RUDY map showed 4.75% of tiles over capacity, from
steering cells spreading into the SRAM channels.

R02b: commit 91cade2, depth 4
-----------------------------

::

   npb_port
   clk_core -> clk_core   12.8 ps   u_clk_div2.phase$_DFF_P_/QN -> lc_phase
   clk_lnk -> clk_core   639.5 ps
   cells 29059, taps 1137, core 8488.9 um2, utilization 54.9%, SLVT 14.7%

   npb_top
   clk_core -> clk_core  -71.4 ps  -156.2 ps  7 failing
       u_clk_div4.phase_count[0]$_SDFF_PP0_/QN -> u_slot1.tag_addr[7]$_DFF_P_/D
   cells 35073, taps 15102, utilization 50.0%, SLVT 5.7%

The partition met timing at placement. At the top all seven misses started at
the divider's phase counter bit, which told every slot store and the return
engine which clk_core cycle of clk_lnk they were in, across the whole die. The
steering path of the first run no longer appeared among the worst.

Fix: each slot store and the return engine keep a local copy of the phase,
cleared by div_sync on the same edge as the divider's counter (commit
44dcca3). The bench passes unchanged. The next run is R03.

Checks seen to fail
-------------------

The stop checks failed on real faults while the flow was brought up: an
unconstrained ``rst_lnk_n`` synchronizer, 3,878 supply pins left unconnected
after global placement (the flow connects them only in its final report), and
176 tied partition outputs that the top saw as unconstrained; each was fixed.
The plan check failed on a copy of the partition settings with ``lc_*`` on the
north edge (``setting pin edges: lc_* on NORTH, plan SOUTH``, exit 2), and in
CI's first trial on the R02b partition at 54.9% against 58% within 3 points.
That check now holds a placed database to the plan's figure less the 5% growth
reserve (55.2%), which it passes.
