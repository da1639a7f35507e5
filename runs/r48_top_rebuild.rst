R48: the top on the mended RTL, routed and through sign-off
===========================================================

R48 builds the top from its floorplan on the views of R47's partition
(b9b3fb6 with its ECO stage), at commit 58f402e, whose flow is that of
ed3d7ba. ``make top-views`` ran at 12 threads in ``/var/cache/npb/b20``. Its
floorplan, global placement and placement came from the previous session
(stamps kept), and the run went on from the tree stage: tree stage 10 min,
global route stage 1 h 32 min, detailed route 48 min, final stage and views
about 25 min.

Tree stage
----------

The tree stage estimate (report_4_cts, placement parasitics)::

   clock        corner     sinks      min     mean      max     skew
   clk_core     slow        8793    435.1    483.0    517.5     82.3
   clk_req      slow         536    467.7    481.5    565.5     97.8

Every SRAM but one is clocked within 8 ps of its registers' mean. Port 3's
tag SRAM is the exception (548.2 ps against 484.3 ps), since the SRAM clock
matching can only add delay. The hold repair found 3,968 endpoints and ended
with ``RSZ-0064 Unable to repair all hold checks within margin`` at -106.9 ps
on ``u_cmd_ingress.in_data[69]/SI``, the scan input path that sign-off still
reads below. The shift hold repair found 2,713 endpoints.

Global route
------------

The initial global route took 39 min (R47 about an hour, R44 30 min). Its
overflow was horizontal, in the SRAM band (y 90 to 140 um) on the read data
nets, and went from 1,480 gcells after 5 extra iterations to 4 after 20 and
none after 21. The stage's worst setup, in order (scan_en held at 0 for the
timing repairs)::

   after the route                   -469.1   (R47 -719.8)
   after the branch balance          -446.8   (R47 -719.8, R44 -313.0)
   slew repair                       1,116 violations, 1,714 buffers
   first setup round                 +5.0 on its own reading
   after its reroute                 -171.0
   second setup round                +5.2
   last slew repair                  76 violations, 45 buffers
   hold repair                       633 endpoints, ends at +10.0
   after its reroute                 -23.7    (R44 -32.5, R47 -219.8)

The branch balance read the partitions' mean at 478.2 ps (R47 598.1, R44
550.4) and took out 46 of the tree stage's delay buffers. R47's setup miss at
this stage (-219.8 ps) does not recur on this placement, which puts the
partitions at the outline that the final stage merges. So R47's miss is put
down to its placement on the smaller views of e32375a, which is not proven.

Detailed route and final stage
------------------------------

Detailed routing at 12 threads: 23,323 violations after the first iteration,
0 at the end, 48 min, 28 GB peak. The flow's final report (scan_en free,
parasitics extracted)::

   clock        corner     sinks      min     mean      max     skew
   clk_core     slow        8793    416.7    463.3    504.1     87.4
   clk_req      slow         536    453.6    467.1    543.5     89.9
   cells 75506, cell area 8919.3 um2, core 134115.8 um2

Sign-off (so_r48)
-----------------

``signoff run`` at 8 jobs ended ``SIGNOFF FAIL`` (25 passed; failed: ir,
slack, clocks, electrical, record). The ir check and one slack item failed
only because a pending row named a miss that is gone. With the pending list
rewritten for so_r48, a run of slack, electrical, clocks and ir alone on the
same database (``--only``, not a sign-off) read slack, electrical and clocks
OPEN and ir PASS. Figures against R44 (so_r44):

.. list-table::
   :header-rows: 1

   * - item
     - so_r44
     - so_r48
   * - setup, func SS
     - -42.1 ps, 28 endpoints
     - -49.6 ps, 15 endpoints
   * - hold, func FF
     - -24.0 ps, 482 endpoints
     - met
   * - hold, func SS and TT
     - -13.8 ps (2), -11.7 ps (2)
     - -31.4 ps (3), -6.5 ps (1)
   * - hold, shift SS, TT and FF
     - as func
     - -25.8 ps (60), -11.4 ps (24), -6.1 ps (10)
   * - slew, SS
     - 38 pins, worst 0.406 ns
     - 53 pins, worst 0.531 ns (also 10 at TT and 27 at FF, both modes)
   * - clock-pin slew, TT
     - 104.0 ps on 14 pins
     - 126.7 ps on 11 pins (func and shift)
   * - IR drop
     - VDD 1.775%
     - VDD 0.92%, VSS 0.91%
   * - power
     - 151.20 mW
     - 149.6 mW
   * - cell area
     - 8,587.1 um2
     - 8,475.6 um2

Routing, drc, lvs, crossings, equiv, mutants, gatesim (24 of 24), power,
macros, placement and the rest pass. The record fails on seven figures
against release 1.0's, among them exceptions (18 against 16) and excepted
endpoints (7,500 against 4,716), which the shift SDC's maximum delay and hold
false path from scan_en added after the release.

The misses, read from sign-off's reports:

- Setup. The worst path is again port 0's odd bank into the output register.
  The SRAM is clocked at 492.6 ps and ``u_return.ret_data[369]`` at 429.0 ps.
  The read data take 240 ps in the SRAM and 830 ps from its output through
  two band crossings and the merge.
- Hold. At SS the worst path is ``scan_in[1]`` into
  ``u_cmd_ingress.in_data[69]/SI``, the first flop of a chain, which is on
  clk_req. The port's budget counts from a clk_core register at 429.8 ps,
  while the flop's clock arrives at 583.5 ps, behind eleven delay buffers of
  the divider's branch. In shift the other misses are ``cmd_data`` into
  ``u_cmd_ingress.in_data``.
- Slew. The worst pin is the C input of a read merge gate, fed by one BUFx2
  over a long wire (``place14162``).
- Clock-pin slew. The 11 pins are one clk_req leaf net. Its BUFx12 stands at
  (110.9, 178.7) um and drives nine ``u_cmd_ingress`` registers near
  (150, 197) um and ``scan_lockup_3_6`` at (193.9, 217.3) um.

Own checks
----------

The flat clock check (``make check-clocks LEVEL=npb_top``, so_r48 with
so_p47d's partition, SS)::

   clk_core   npb_top   register    8788     445.7     530.5      84.7     590.0
   clk_core   npb_top   sram          12     492.1     573.0      80.9     590.0
   clk_core   u_port0   register    3188     479.1     547.2      68.1     590.0
   clk_core   all       window     21552     445.7     573.0     127.3     100.0
   clk_req    npb_top   register     533     566.9     587.9      21.0     710.0
   miss: clk_core skew 127.3 ps over 100.0 ps (u_return.g_skid[1].stored[214]$_DFF_P_/CLK to u_slot3.u_tag.u_mem/clk)
   miss: clk_req to clk_core skew -137.4 ps over 100.0 ps at scan_lockup_0_0/CLK -> u_ring_node.g_port[1].bar_high[4]$_DFF_P_/CLK

For the first time every clk_core sink of both levels is within 590 ps. The
partition pins read 277.3 to 281.7 ps and their registers sit 197.4 to 265.6
ps behind them. The window is 127.3 ps, with port 3's tag SRAM (573.0 ps) at
its late end and the top's earliest registers (445.7 ps) at the other. The
branch balance aims the top's branches at the partitions' pin arrival plus
``CLOCK_BLOCK_LATENCY`` (212 ps). The partition's own final report puts its
clk_core registers 187.3 to 249.2 ps behind its pin (mean 218.2 ps), and the
flat check 197.4 to 265.6 ps, while the top's registers average 463.3 ps in
the flow's final report. So the top's registers sit early against the
partitions' registers, which the flat timing check reads as a setup miss.

Flat timing (``make check-flat``)::

   FLAT FAIL func   slow  setup WNS    -69.1 ps TNS     -662.4 ps, hold WNS     -1.7 ps TNS       -1.7 ps
   FLAT PASS func   fast  setup WNS    107.3 ps TNS        0.0 ps, hold WNS      0.8 ps TNS        0.0 ps
   FLAT FAIL shift  slow  setup WNS   4459.4 ps TNS        0.0 ps, hold WNS    -19.8 ps TNS     -229.1 ps
   FLAT FAIL shift  fast  setup WNS   4551.8 ps TNS        0.0 ps, hold WNS     -3.0 ps TNS      -38.4 ps

The func setup miss is ``u_port2/u_credit.hr_link_up`` into
``u_steer.g_port[2].select_tag``: the partition's register is clocked at
501.5 ps, the steering register at 425.4 ps. Sign-off at the top, which
reads the partition through its timing view, does not report this path
among its misses.

The plan check passes on R48's placement (50.0%, widest channel 11.97 um),
and SLVT is 6.7% of the top's 60,289 cells. The scan shift through all 12
chains of so_r48's netlist with so_p47d's partitions (Icarus, about an hour)
passes: 75,740 cells probed, none wrong, and the phase outputs aligned after
div_sync. The four-state check passes on the RTL and on both netlists (outputs
known for 1,500 clk_core cycles after reset). ``make handoff-report`` on R48
and R47 (the flow's own extraction) wrote the tables kept in
``handoff_r48_npb_top.txt`` and ``handoff_r47_npb_port.txt``. Its worst
setup at SS is sign-off's path at the same -49.6 ps, where the launch and
capture clock paths part at ``clk_trunk_split_buf/Y`` after 150.5 ps, with
19.9 ps of pessimism credited.

Not done
--------

No ECO was run on R48. Its top ECO stage costs a full detailed route (R44's
record), and with the sign-off after it that would not have ended inside this
session. What the misses point to for the next run, none of it tried yet:
``CLOCK_BLOCK_LATENCY`` from the partition's measured mean, a leaf buffer or
placement for ``scan_lockup_3_6``, hold buffers on the scan and command
inputs into clk_req's first flops, and a repair of the long single-fanout
read nets.

.. image:: images/npb_top_r48_final.png

R48's routed top, cells coloured by unit.
