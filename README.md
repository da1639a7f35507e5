# Pleione-NPB

Pleione-NPB is the non-posted read balancer of a four-link PCIe Gen5 root
complex. It takes read commands of up to 4 KB, sends each one to the root port
with the most headroom in NP header credits, tags and completion buffer slots,
issues it there as memory read requests, and returns the data on one 512-bit
stream in command order per stream. It is built in ASAP7 as four copies of a
hardened port partition (`npb_port`) under a top (`npb_top`) with 12 SRAMs,
clocked at 900 MHz with 2:1 and 4:1 divided clocks and an asynchronous ring
clock.

![npb_top routed, cells coloured by unit](runs/images/npb_top_r48_final.png)

`npb_top` after routing (run R48, commit 58f402e): the four partitions along
the south edge, the twelve SRAMs above them (grey), each port's slot store in
the SRAM channels, and the return engine (orange) with steering (gold) just
north of the band.

**Status: not signed off.** Release 1.0 (below) ends SIGNOFF PASS at the
partition and SIGNOFF OPEN at the top. Since then the RTL has changed for
failing cases of the reset rules (see "RTL freeze"), and both levels have been
rebuilt on it in one layout. The partition of run R47 (b9b3fb6, with the ECO
stage of ed3d7ba) ends SIGNOFF PASS with all 28 checks in so_p47d (commit
d7905df). The top of run R48 (commit 58f402e), built on that partition's
views, is routed and finished, and its sign-off so_r48 passes 25 checks,
among them routing, DRC, LVS, IR drop, crossings, power, equivalence, mutants
and the gate-level bench. It misses setup, hold at SS and TT and in shift,
slew, clock-pin slew and the record, each listed item by item in
`signoff/pending` with its figure, as are the project's flat clock check and
flat timing, which fail on it.

## RTL freeze

The RTL is frozen at commit 90931dc, and coverage is checked in CI from that
commit on. A later RTL change names its reason (a report, a review finding or
a failing test) in its commit message. Two have been made since, both for
failing cases of the interface's reset rules (Pleione-NPB interface, section
"Resets"): e32375a (a slot waiting for posted writes at a link reset returned
as good data; lcK_req_valid stayed high one clk_lnk cycle after lcK_active
fell; cmd_ready and ring_in_ready were high at the edge at which their logic
entered reset) and b9b3fb6 (a slot whose request end arrived while its link
was down lost its error mark on its later beats). The bench checks that fail
on the RTL before each mend came in b63a110 and 57f3674.

## Targets and measured results

Each figure names the run and sign-off run that made it, at the commit given.
R47 is the current partition (b9b3fb6 with the ECO stage of ed3d7ba; sign-off
so_p47b, so_p47c and so_p47d read the same figures) and R48 the current top
(commit 58f402e, on R47's partition views; sign-off so_r48).

| target | specification | partition | top | state |
|---|---|---|---|---|
| return rate, four links at full rate | at least 95 beats per 100 clk_core cycles | 97.5 (sign-off bench, so_p47b) | as the partition (one bench) | met on RTL |
| single-stream rate | stated as 50 beats per 100 cycles | 50.4 (so_p47b) | as the partition | met on RTL |
| returned credit counts in a decision | within 8 clk_core cycles | 6 measured (so_p47b), 7 worst case in the model (make model, 7c15a15) | as the partition | met on RTL |
| steering choice and reservation | two clk_core cycles | asserted in the RTL on every bench run | | met on RTL |
| setup at SS, 5% OCV | no negative slack | +6.8 ps (TT +43.7, FF +63.5) (so_p47b) | -49.6 ps on 15 endpoints, port 0's odd bank into the output register (so_r48) | met in the partition; missed at the top |
| hold at SS and FF | no negative slack | +3.8 ps at FF, +27.3 ps at SS, shift +3.8 ps at FF (so_p47b) | met at FF in func; -31.4 ps at SS on 3 endpoints and -6.5 ps at TT on 1, a scan input into a clk_req flop; shift -25.8 ps at SS on 60, -11.4 ps at TT on 24, -6.1 ps at FF on 10 (so_r48) | met in the partition; missed at the top |
| clk_core insertion delay | every clk_core sink at both levels within 590 ps, in one 100 ps window | registers 201.9 to 270.1 ps behind the partition's pin, skew 68.1 ps (own check on R47's database with so_p47b's SS extraction) | every clk_core sink of both levels 445.7 to 573.0 ps, window 127.3 ps; partition registers 474.8 to 547.2 ps (own flat check on so_r48 with so_p47d) | cap met; window missed at the top |
| divided clocks | at most 710 ps | clk_lnk 224.1 to 255.3 ps from the partition's pin (own check, R47) | clk_req registers 566.9 to 587.9 ps, lockup latches to 626.9 ps; clk_lnk 497.0 to 532.4 ps from the block's pin (own flat check, so_r48) | met |
| skew per domain and at crossings | at most 100 ps | clk_core 68.1 ps, crossings 37.8 and -37.9 ps (own check, R47); port registers within tolerance (so_p47b) | port registers within tolerance (so_r48); clk_core 127.3 ps, clk_core to clk_req 98.1 ps, clk_req to clk_core -137.4 ps at a scan lockup latch (own flat check, so_r48) | met in the partition; missed at the top |
| SLVT share | at most 25% of cells | 16.7% (own check, R47) | 6.7% of 60,289 cells (own check, R48) | met |
| utilization | 58% partition, 52% top | 55.1% (own plan check on R47's placement) | 50.0% (own plan check on R48's placement) | met at placement |
| channels | at most 12 um | | widest 11.97 um (the same check and placement) | met at placement |
| power | (reported) | 10.59 mW (sign-off power, typical corner, so_p47b) | 149.6 mW (so_r48) | reported |
| static IR drop | 2% per rail (0.5% partition, 1.5% top) | 0.18% (1.23 mV) (so_p47b) | VDD 0.92%, VSS 0.91% (so_r48) | met |
| routing and layout | no markers, DRC and LVS clean | 0 router markers after the ECO's route; routing, drc, lvs pass (so_p47b) | 0 router markers; routing, drc, lvs pass (so_r48) | met |
| cells | about 22,000 a partition, 15,000 at the top | 30,414 at synthesis, 35,539 routed (R47) | 32,224 at synthesis, 75,506 in the flow's final report (R48) | over the estimates, explained in R01 |
| mutants | 85% of 30, 70% of 20 in control logic | 28 of 30, 20 of 20; survivors 8 and 13, proved equivalent (R19) (so_p47b) | pass (so_r48; CI at 1d4220c) | met |
| coverage | 90% of lines and branches | pass (so_p47b) | pass (so_r48; CI at 1d4220c) | met |
| gate-level simulation | every bench run on both netlists, random starts | 24 of 24 (so_p47b) | 24 of 24 (so_r48) | met |

## Release 1.0

Release 1.0 was made on 2026-12-24 from commit c42a93c by one `make signoff`
in a clean checkout with an empty `build/` (run R32, sign-off runs so_r32 for
both levels). It holds the RTL, testbench, constraints, flow, sign-off
configuration and documents of that commit, and the results that they
rebuild: both levels to GDS, the sign-off runs, the hand-off report and the
project's own checks, and the hand-off views, which `make views` then wrote
from the same build. No result is committed.

| level | verdict | open items |
|---|---|---|
| npb_port | SIGNOFF PASS, 27 checks passed | none |
| npb_top | SIGNOFF OPEN, 26 checks passed | slack, electrical and clocks, each listed in `signoff/pending` |

The release is not signed off, because the top misses setup (-0.957 ns),
hold (-0.092 ns at FF, -0.220 ns in shift), slew, capacitance, port skew and
clock-pin slew. The release run's figures equal those of the kept runs R25
and R31 to the last digit, so the run records of R25 and R31 describe its
layout.

## What is open

- Top setup (so_r48, -49.6 ps at SS on 15 endpoints). The worst paths run
  from port 0's odd bank into the output register. That SRAM is clocked at
  492.6 ps and the register at 429.0 ps, and the read data take 830 ps from
  the SRAM's output through two band crossings and the merge.
- Top hold (so_r48). In func, -31.4 ps at SS and -6.5 ps at TT on
  `scan_in[1]` into the first flop of its chain, a clk_req register clocked
  at 583.5 ps against a port budget counted from a clk_core register at
  429.8 ps; the tree stage's hold repair ended on it (RSZ-0064). In shift, up
  to -25.8 ps at SS on 60 endpoints, the same path and `cmd_data` into
  `u_cmd_ingress.in_data`. Hold at FF in func is met.
- Top slew (so_r48, 53 pins at SS, 10 at TT and 27 at FF in both modes,
  worst 0.531 ns against 0.32 ns at a read merge gate fed by one BUFx2 over
  a long wire).
- Clock-pin slew on clk_req's tree (so_r48, 126.7 ps at TT on 11 pins): one
  leaf buffer drives nine command ingress registers and `scan_lockup_3_6`,
  about 120 um of wire away.
- The block's clock window (own flat clock check on so_r48 with so_p47d).
  Every clk_core sink of both levels is within 590 ps now, but the window is
  127.3 ps (445.7 to 573.0 ps): the top's registers sit early against the
  partitions' registers, and port 3's tag SRAM (573.0 ps) is the latest
  sink. clk_req to clk_core reads -137.4 ps at a scan lockup latch.
  Flat timing fails in func at SS (setup -69.1 ps, a partition's headroom
  return into steering; hold -1.7 ps) and in shift (hold -19.8 ps at SS and
  -3.0 ps at FF).
- The top's record check fails until its figures are recorded again
  (`signoff run --record`), since `runs/signoff.csv` holds release 1.0's for
  the top. The partition's were renewed in so_p47c after the RTL change moved
  them.
- The ECO stage is on for the partition only. On the top its reroute costs a
  full detailed route and ended with a short on R42 (R44's record), so no
  ECO has run on R48.
- The bench. A command taken at the clk_req edge at which the core reset
  sequencer first holds the command link is lost, as the interface allows,
  so nothing at the ports tells the mended cmd_ready from the old one there,
  and no test covers that case. The ring reset sweep runs 24 pulses, and the
  checks of cmd_ready and ring_in_ready against the reset pins assume the
  three-stage synchronizer that the integration notes give.
  `ring_out_valid` can still transfer a message at the clk_ring edge at which
  the ring transport enters reset; the message leaves once and whole.
- Mutant survivors: the partition's 8 and 13 and the top's 15 (a buffer write
  on port 3) and 107 (a tag lookup on port 2 during core reset) are proved
  equivalent (R19), the top's and one of the partition's with div_sync held
  low after start. Whether a div_sync pulse during traffic can reach the
  states where those inductions failed is not checked, and sign-off still
  lists the four, since it takes no proof from outside. The survivors of the
  RTL of e32375a and b9b3fb6 have not been compared with these.
- The RTL's own assertions would fire before reset has acted when the
  simulator starts from random values; the bench turns them off until the
  resets have held for 25 cycles, so they judge nothing in the first 25
  cycles of a run.

## Building and testing

| command | what it does |
|---|---|
| `make sim` | the twelve bench runs on the RTL with Verilator (`make sim TEST=random SEED=5` for one) |
| `make model` | the two Murphi protocol models with rumur, outside CI |
| `make port-place`, `make port-abstract` | the partition through placement, and its LEF and timing views |
| `make top-place` | the top through placement on the partition's views |
| `make port-final`, `make port-views` | the partition's clock tree, routing and GDS, and its views from the routed database |
| `make port-views-cts` | views of the partition's clock-tree stage, so that the top's tree can start while the partition routes (`make top-cts TOP_PARTITION_DEPS= FLOW_ARGS=PARTITION_DIR=...` on a copy of them) |
| `make top-final`, `make top-views` | the top's clock tree, routing and GDS on the routed partition's views, and its hand-off views |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then `make checks`; fails unless both runs end SIGNOFF PASS |
| `make port-eco`, `make top-eco` | the ECO stage on the routed database, for levels named in `ECO_LEVELS` (the partition by default, with its settings in `mk/flow.mk`; the top's are in `flow/npb_top/eco.mk`); it runs again when the route, the ECO scripts or those settings change, and a level taken out of `ECO_LEVELS` gets its plain routed database back |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty by corner, netlists, SPEF, SDC by mode) in `build/LEVEL/views` |
| `make handoff-report` | where launch and capture clock paths part and the pessimism credited, both levels, func and shift, slow and fast corners |
| `formal/run.sh` | the equivalence proofs of the mutants that no bench run can catch (sby), outside CI |
| `make checks` | the project's own checks: scan shift, unknown outputs, clock trees, SLVT share, flat timing, hand-off report |
| `make port-plan-check`, `make top-plan-check` | the placed design against the floorplan plan |
| `make ci` | the test command: everything CI runs (below) |

`make ci` runs `signoff run` with lock, design, bench, mutants and coverage on the top,
the four-state check of the RTL's outputs in Icarus,
lock and design on the partition, the partition through placement with its
views, its plan check, `signoff run --early` on the partition's globally
placed database and on the top's synthesized netlist, and ends on
`N passed, M failed`.

The project needs the `signoff` command, OpenROAD-flow-scripts (with OpenROAD
and Yosys), the ASAP7 platform with its fakeram macros, Verilator, Icarus
Verilog, KLayout, SymbiYosys and rumur (Debian package). `build/` holds every
result and is not committed. A flow stage runs again only when the content of
what it reads changes. Its stamp in `build/LEVEL/stamps` holds the digests, so
a fresh checkout over a kept `build/` reruns nothing. Remove the stamps after an
update of ORFS or the platform. `STAGE_ADOPT=1` stamps a kept build that was
made from the checkout's content, without running it.

## Where things are

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the integration notes (`integration.rst`), the review table and the protocol models |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | the testbench, the reference model and the Murphi models |
| `formal/` | equivalence proofs of the surviving mutants |
| `constraints/` | SDC by level and mode |
| `flow/`, `mk/`, `scripts/` | ORFS configurations, Tcl hooks, make fragments and checks |
| `signoff/`, `design.json`, `designs/` | sign-off configuration by level |
| `runs/` | the run table, run records and layout pictures |
