R05: partition to GDS, and a first top clock tree
=================================================

The partition went through scan stitching, its own clock tree, repair after
the tree, global and detailed routing, antenna and fill, and GDS
(``make port-final``, commit e21f4ba's scripts on the RTL of c402e9e).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS / TNS at FF (ps)
     - other
   * - placement, ideal clock
     - -38.9 (lc_phase)
     -
     - 29,061 cells
   * - clock tree, repaired
     - -14.4, 1 endpoint (lc_phase)
     - +6.1
     - 4,059 hold buffers; 35,697 cells
   * - global route
     -
     -
     - overflow 0; M2 50%, M3 49%, M4 22%, M5 12%
   * - detailed route
     -
     -
     - 12,393, 1,779, 1,223, 98, 46 markers (capped at 5 iterations)
   * - final, extracted
     - +34.2, 0 failing
     - -5.8 / -55.7, 21 endpoints
     - 35,763 cells, 5,180 um2

Own checks on the final database with its extracted parasitics::

   make check-clocks LEVEL=npb_port STAGE=6_final
   clock      kind       sinks    min ps    max ps   skew ps  limit ps
   clk_lnk    register    3934     225.9     252.3      26.4     710.0
   clk_core   register    3188     208.9     256.6      47.7     590.0
   clk_core -> clk_lnk crossing pairs: worst 38.4 ps (limit 100)
   clk_lnk -> clk_core crossing pairs: worst -37.9 ps (limit 100)
   CLOCKS PASS

   make check-slvt LEVEL=npb_port STAGE=6_final
   SLVT PASS: 16.0% of 34626 cells in npb_port, limit 25.0%

   make check-handoff LEVEL=npb_port STAGE=6_final
   launch    capture   slack ps  CRPR ps  common pin
   clk_core  clk_core     255.9     15.6  clkbuf_0_clk_core_tree_regs/Y
   clk_core  clk_lnk      709.8      3.6  clk_core_root_buf/Y
   clk_lnk   clk_core     569.6      3.6  clk_core_root_buf/Y
   clk_lnk   clk_lnk      837.0     15.3  clkbuf_0_clk_lnk_root_regs/Y

Launch and capture clock paths of every crossing part at the root buffer
beside the clock pin, as the specification draws it, so only the 3.6 ps of
that buffer is credited back.

Still wrong in this database:

- 46 router markers. 32 are M5 spacing between the north and south edge pins
  and the M5 supply straps, which run to the die edge; 14 are M2 and M3
  spacing, short and end-of-line markers. The next run puts the edge pins on
  M3 only (set in the partition configuration, not yet run).
- Hold at the fast corner misses by 5.8 ps on 21 endpoints: the
  ``rel_cmd_done`` input and the completion receiver's row registers into the
  realigner. They need a hold ECO on the routed database.

The top was stitched (four chains of 2,330 flops and the eight partition
chains) and given a first clock tree on views from the partition's clock-tree
database. Its clk_core sinks spread from 381 to 920 ps (skew 539 ps, with the
ring registers behind the test clock mux), and setup after repair missed by
206.6 ps at the divider's phase counter. The trunk ran east at the pin's
height rather than to the die's centre, and the branches under the SRAM band
came out about 800 ps deep. The run was stopped before hold repair; the trunk
and the band branches are the next work.

.. image:: images/npb_port_final.png
