R03: top placement after the phase fix
======================================

The top was placed again at commit 44dcca3, on the partition views of R02b,
with the same settings.

::

   clock group                WNS (ps)     TNS (ps)  failing  worst path
   clk_core -> clk_core          -78.4       -214.6        5  u_steer.key[59]$_DFF_P_/QN
                                                                -> u_steer.g_port[3].queue[2]$_SDFF_PP0_/D
   clk_core -> clk_req           221.9          0.0        0
   clk_req -> clk_core           350.2          0.0        0
   clk_ring -> clk_core          263.6          0.0        0
   cells 34747, taps 15102, utilization 49.9%, SLVT 4.9%

The phase-counter paths are gone. The five misses are the steering S2 paths of
R02a: about 500 ps of key comparison, then about 200 ps of buffered wire and a
186 ps input into the queue counter of port 3. The S1 paths into the keys have
112 ps to spare, so S1 as restructured in the RTL holds at placement.

The picture shows the cause. With no region, the placer pulled steering (gold)
to the west corner beside the command ingress (light orange) and its pins,
about 350 um from the return engine (lavender, north centre-east) whose
releases also update those counters, and from the east ports.

.. image:: images/npb_top_place.png

The miss is 7% of the period, over the 5% that this stage aims at. The next
fix is physical: a placement region for steering in the centre of the north
band beside the return engine, as the specification's floorplan places it,
then timing repair after the clock tree. If the path still misses, the
pairwise score comparisons move into S1, which has the slack for them.

The partition is unchanged from R02b. Shift mode was not timed in this run:
OpenSTA stops the clock at a clock gate whose test enable is held high, so the
flow's reports leave shift endpoints unclocked, while sign-off times them.
