R47: both levels rebuilt on the reset mends
===========================================

The RTL changed for four failing cases of the interface's reset rules
(e32375a) and for a fifth found while the reset timing was written up
(b9b3fb6), and the functional SDC now holds scan_en low by itself. Both levels
were rebuilt from synthesis on a new machine, in ``/var/cache/npb/b20``:

- the partition at e32375a (8 threads, 47 min to its views),
- the top at e32375a on a copy of those views (12 threads), started as soon
  as they were written,
- the partition again at b9b3fb6, beside the top, meant to be merged at the
  top's final stage. Its outline turned out larger (below), so the top was
  stopped and is built again on its views as R48.

Partition
---------

At b9b3fb6 the partition has 30,414 cells at synthesis (29,565 in R25); the
mend of ``npb_order`` adds the error conversion to each of the 128 slots.
The flow's final report of the routed partition::

   setup at slow: WNS -2.5 ps, TNS -2.5 ps, 1 endpoints failing
     -2.5 u_clk_div2.phase$_DFF_P_/QN -> lc_phase
   hold at fast: WNS -3.6 ps, TNS -28.6 ps, 28 endpoints failing
     -3.6 u_cpl_rx.odd_row[2]$_DFF_P_/QN -> u_realign.cb_odd_row[2]$_DFF_P_/D

Sign-off on it (so_p47a, 6 jobs) passed 26 checks and failed two::

   FAIL  slack        28 of 30 items passed
           fail hold/func/FF: -0.001594 ns ... u_cpl_rx.odd_row[2]$_DFF_P_/QN to u_realign.cb_odd_row[2]$_DFF_P_/D; 1 of 14383 endpoints miss
           fail hold/shift/FF: -0.001594 ns ... 13 of 14383 endpoints miss
   FAIL  record       20 of 22 items passed
           fail excepted_endpoints: 488, recorded as 462 (within 0.02)
           fail synth_cells: 30414, recorded as 29565 (within 591)

Setup is +6.8 ps at SS, power 10.591 mW, cell area 5,164.9 um2. The record
fails on the release's figures, which the next release records again.

The hold miss is where the global route's repair (10 ps margin) met the
routed wires: the route took up to 13.6 ps of hold from a few paths. Three
fixes were tried:

.. list-table::
   :header-rows: 1

   * - try
     - what
     - result
   * - ECO, 10 ps
     - ECO stage with the flow's 10 ps hold margin, slow and fast corners,
       neighbours' nets unrouted within 1 um
     - 151 hold buffers, 1,422 cells changed, 6,861 nets unrouted; the
       incremental global route had not ended after 20 min (the whole
       partition's takes 4) and was stopped
   * - ECO, 10 ps, no neighbours
     - the same, only the changed cells' nets unrouted (1,800)
     - the incremental global route stopped on ``GRT-0232 Routing congestion
       too high``
   * - margin 20 ps
     - the partition from synthesis with HOLD_SLACK_MARGIN 20
     - the tree stage's hold repair stopped at its buffer limit
       (``RSZ-0060 Max buffer count reached``) after 6,554 buffers, with
       -50.1 ps left on scan inputs; not kept
   * - ECO, 3 ps, no neighbours
     - ECO stage with a 3 ps hold margin, the flow's own extraction reading
       2 ps more pessimistic than sign-off's on the worst path
     - 49 hold buffers on 49 endpoints, 198 cells changed, 222 nets
       unrouted; see below

The last is what ``make`` now runs (``ECO_LEVELS`` holds the partition by
default, and its settings are in ``mk/flow.mk``, ed3d7ba). Its own readings
(both corners; scan_en free for the first and last line)::

   [INFO FLW-0961] before: setup -2.5 ps, hold -6.6 ps, 0 slew and 0 capacitance violations
   [INFO RSZ-0046] Found 49 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 49 hold buffers.
   [INFO FLW-0962] 198 instances changed by the repair, 198 with their neighbours; 222 routed nets unrouted
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0961] after: setup -2.5 ps, hold 2.9 ps, 0 slew and 0 capacitance violations

The final report reads hold +2.9 ps at fast, setup -2.5 ps at slow on
``lc_phase`` (an output that sign-off times against its own budget and
passes), 35,539 cells and 5,203.3 um2. Sign-off on the result (so_p47b, 8
jobs) passes 27 checks and fails only the record, on synth_cells (30,414
against 29,565) and excepted_endpoints (488 against 462), both moved by the
RTL change:

.. list-table::
   :header-rows: 1

   * - figure
     - so_p47a (no ECO)
     - so_p47b (ECO)
   * - setup at SS, ps
     - +6.8
     - +6.8
   * - hold at FF, ps
     - -1.6 (1 endpoint; 13 in shift)
     - +3.8
   * - power, mW
     - 10.591
     - 10.591
   * - cell area, um2
     - 5,164.9
     - 5,169.9
   * - IR drop
     - passes
     - 0.18% (1.23 mV)

The record was then renewed with ``signoff run --record`` (so_p47c, SIGNOFF
PASS, 27 checks), since a design change moved those two figures, and a run
at d7905df (so_p47d) passes all 28 checks with the same figures.

.. image:: images/npb_port_r47_final.png

R47's routed partition after its ECO stage, cells coloured by unit: the
order unit (orange) with its 128 slot registers around an empty core, the
completion receiver and realignment (gold and violet), the request queue
(pink) along the north edge.

The project's own checks on this partition: the clock check on its database
with so_p47b's SS extraction passes (clk_core registers 201.9 to 270.1 ps from
the pin, clk_lnk 224.1 to 255.3 ps, crossings 37.8 and -37.9 ps), the scan
shift through both chains of so_p47b's netlist passes (14,244 cells probed,
none wrong), and SLVT is 16.7% of 34,392 cells.

Top
---

The top's tree stage estimate (report_4_cts, SS unless named)::

   clock        corner     sinks      min     mean      max     skew
   clk_core     slow        8794    415.7    466.6    515.6     99.9
   clk_req      slow         535    448.4    463.0    550.1    101.7

Its initial global route took about an hour and 23 of its 30 extra
iterations to clear overflow (R44's took 30 min); the last overflow was a few
gcells of one track in port 1's band channel (184.7, 97 to 101 um). The
branch balance settled in four rounds with the partitions' mean at 598.1 ps.

The repair session then read, on the route's wires (both corners, scan_en
held at 0 for the timing repairs)::

   [INFO RSZ-0034] Found 1584 slew violations.
   [INFO RSZ-0038] Inserted 2561 buffers in 1502 nets.
       final |  0 | 1056 | 23 | 0 | 52 | +0.0% | -188.329 | ... | u_return.ret_data\[168\]$_DFF_P_/D
   [INFO FLW-0982] Setup after the rerouted repair: -234.5 ps, so it is repaired again
       final |  0 |  266 | 15 | 0 | 25 | +0.0% | -219.828 | ... | u_return.ret_data\[168\]$_DFF_P_/D
   [INFO RSZ-0034] Found 114 slew violations.
   [INFO RSZ-0038] Inserted 84 buffers in 114 nets.
   [INFO RSZ-0046] Found 1205 endpoints with hold violations.

The first setup round stayed on ``u_return.ret_data[168]`` at -188.3 ps for
its last 2,000 passes, and after the reroute the stage reads -219.8 ps, where
R44 read -9.7 and -32.5 ps at the same points. The cause has not been read
yet: the paths, the congestion left by the long global route and the clock
buffers now standing on the VDD straps are the first things to look at.

The top was stopped in that hold repair, for the reason below, and none of
its figures stand in the README's table.

Outline
-------

The partition's outline follows its synthesized area at 58% utilization
(``CORE_UTILIZATION``), so the RTL change moved it: R25's partition was
8,689.3 um2, e32375a's views give 98.55 x 88.83 um and b9b3fb6's 99.144 x
89.37 um (8,860.5 um2, within the die-area goal of 8,900 um2). The top of
R47 was floorplanned on the smaller views, so the partition of b9b3fb6 would
not fit its placement when the final stage merges it. The top is therefore
built again from its floorplan on the views of b9b3fb6 (R48, with ``make
top-views``), and the rows of ``signoff/pending`` keep R44's figures until it
is signed off. Building the top on views of a partition at another commit
saves the partition's run time only where the partition's outline stays.
