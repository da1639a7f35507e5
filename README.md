# Pleione-NPB

Pleione-NPB is the non-posted read balancer of a four-link PCIe Gen5 root
complex. It takes read commands of up to 4 KB, sends each one to the root port
with the most headroom in NP header credits, tags and completion buffer slots,
issues it there as memory read requests, and returns the data on one 512-bit
stream in command order per stream. It is built in ASAP7 as four copies of a
hardened port partition (`npb_port`) under a top (`npb_top`) with 12 SRAMs,
clocked at 900 MHz with 2:1 and 4:1 divided clocks and an asynchronous ring
clock.

![npb_top routed, cells coloured by unit](runs/images/npb_top_r44_final.png)

`npb_top` after routing (run R44, commit 2163768, the last routed top): the
four partitions along the south edge, the twelve SRAMs above them (grey), each
port's slot store in the SRAM channels, and the return engine (orange) with
steering (gold) just north of the band.

**Status: not signed off.** Release 1.0 (below) ends SIGNOFF PASS at the
partition and SIGNOFF OPEN at the top. Since then the RTL has changed for
failing cases of the reset rules (see "RTL freeze"), and both levels are being
rebuilt on it. The partition of run R47 (b9b3fb6, with the ECO stage of
ed3d7ba) ends SIGNOFF PASS with all 28 checks in so_p47d (commit d7905df),
after so_p47c renewed its record figures. The top is being rebuilt on that
partition's views as run R48, which was stopped after its placement at the end
of this session, so the top is neither routed nor signed off on the mended RTL. The
last top run through sign-off is R44 (so_r44, SIGNOFF OPEN, commit 2163768, on
the RTL before the mends). It passes routing, DRC, LVS, crossings, power,
equivalence, mutants and the gate-level bench, and misses setup, hold, slew,
IR drop on VDD and clock-pin slew, each listed item by item in
`signoff/pending` with its figure.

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
R47 is the current rebuild of the partition (b9b3fb6 with the ECO stage of
ed3d7ba; sign-off so_p47b, so_p47c and so_p47d read the same figures). R44
(commit 2163768, sign-off so_r44) is the last top run through sign-off, on
the RTL before the mends of e32375a and b9b3fb6.

| target | specification | partition | top | state |
|---|---|---|---|---|
| return rate, four links at full rate | at least 95 beats per 100 clk_core cycles | 97.5 (sign-off bench, so_p47b) | as the partition (one bench) | met on RTL |
| single-stream rate | stated as 50 beats per 100 cycles | 50.4 (so_p47b) | as the partition | met on RTL |
| returned credit counts in a decision | within 8 clk_core cycles | 6 measured (so_p47b), 7 worst case in the model (make model, 7c15a15) | as the partition | met on RTL |
| steering choice and reservation | two clk_core cycles | asserted in the RTL on every bench run | | met on RTL |
| setup at SS, 5% OCV | no negative slack | +6.8 ps (TT +43.7, FF +63.5) (so_p47b) | -42.1 ps on 28 endpoints, port 0's odd bank into the output register (so_r44) | met in the partition; missed at the top |
| hold at SS and FF | no negative slack | +3.8 ps at FF, +27.3 ps at SS, shift +3.8 ps at FF (so_p47b) | -24.0 ps at FF on 482 endpoints, 425 of them partitions 0 and 1's link inputs; -13.8 ps at SS and -11.7 ps at TT on 2; shift the same (so_r44) | met in the partition; missed at the top |
| clk_core insertion delay | every clk_core sink at both levels within 590 ps, in one 100 ps window | registers 201.9 to 270.1 ps behind the partition's pin, skew 68.1 ps (own check on R47's database with so_p47b's SS extraction) | not yet measured on a routed top with the flat check. On R47's tree stage (placement estimate) with the routed partition of e32375a: top registers 500.3 to 619.4 ps, partitions 1 and 2's registers up to 593.8 and 593.2 ps, window 119.1 ps (own flat check) | missed at the top |
| divided clocks | at most 710 ps | clk_lnk 224.1 to 255.3 ps from the partition's pin (own check, R47) | clk_req 560.7 to 658.7 ps (own clock check, top only, on so_r44's extraction) | met |
| skew per domain and at crossings | at most 100 ps | clk_core 68.1 ps, crossings 37.8 and -37.9 ps (own check, R47); port registers within tolerance (so_p47b) | port registers within tolerance (so_r44); clk_core 108.8 ps and clk_req crossings 113.8 and 133.2 ps among the top's registers (own clock check on so_r44's extraction) | met in the partition; missed at the top |
| SLVT share | at most 25% of cells | 16.7% (own check, R47) | 7.2% at its tree stage (own check, R22) | met |
| utilization | 58% partition, 52% top | 55.1% (own plan check on R47's placement) | 50.1% (own plan check on R47's top placement, on the partition views of e32375a) | met at placement |
| channels | at most 12 um | | widest 11.97 um (the same check and placement) | met at placement |
| power | (reported) | 10.59 mW (sign-off power, typical corner, so_p47b) | 151.20 mW (so_r44) | reported |
| static IR drop | 2% per rail (0.5% partition, 1.5% top) | 0.18% (1.23 mV) (so_p47b) | VDD 1.775% at one H-tree point, VSS within the limit (so_r44) | met in the partition; missed at the top |
| routing and layout | no markers, DRC and LVS clean | 0 router markers after the ECO's route; routing, drc, lvs pass (so_p47b) | 0 router markers; routing, drc, lvs pass (so_r44) | met |
| cells | about 22,000 a partition, 15,000 at the top | 30,414 at synthesis, 35,539 routed (R47) | 32,240 at synthesis (R47) | over the estimates, explained in R01 |
| mutants | 85% of 30, 70% of 20 in control logic | 28 of 30, 20 of 20; survivors 8 and 13, proved equivalent (R19) (so_p47b) | pass in CI at 29b33a1 (lock, design, bench, mutants, coverage) | met |
| coverage | 90% of lines and branches | pass (so_p47b) | pass in CI (29b33a1) | met |
| gate-level simulation | every bench run on both netlists, random starts | 24 of 24 (so_p47b) | 24 of 24 (so_r44, RTL before the mends) | met |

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

- The top on the mended RTL. R47's top was built on the partition views of
  e32375a, whose outline (98.55 x 88.83 um) the partition of b9b3fb6 does
  not keep (99.144 x 89.37 um), because the partition's outline follows its
  synthesized area at 58% utilization. It was stopped in its global route
  stage, where setup read -219.8 ps (R47's record). R48 builds the top from
  its floorplan on the views of b9b3fb6 and was stopped after its placement; its routing, final stage, sign-off,
  the own flat clock check and flat timing are still to run. The top-level
  items below are R44's.
- Top setup (so_r44, -42.1 ps at SS on 28 endpoints). The worst paths run
  from port 0's odd bank into the output register. That SRAM is clocked 82 ps
  after the register, and its read data cross the band twice.
- Top hold (so_r44). At FF 482 endpoints miss by up to 24.0 ps, most of them
  partitions 0 and 1's link inputs at about 8.6 ps, which the last reroutes
  at global route left after the hold repair. That repair now runs after the
  last slew repair (ffd62b4); no routed run has it yet.
- Top slew (so_r44, 38 pins at SS, worst 0.406 ns against 0.32 ns).
- Top IR drop on VDD (so_r44, 1.775% against the top's 1.5%) at the H-tree
  point over partition 1, whose end and hub buffers stood 4.4 um from their
  channel's VDD strap. Since 9da9bef every trunk buffer stands across the
  nearest strap; no routed run has it yet.
- Clock-pin slew on clk_req's tree (so_r44, 104.0 ps at TT on 14 pins) and
  the clk_req crossings (113.8 and 133.2 ps), behind a divider gate that the
  tree builder had moved 80 um from its registers. The gate is fixed among
  them since 1c76ac5; no routed run has it yet.
- The top's clock window. The own clock check now takes every partition
  register from the top's clk_core pin (flat, with the partitions' netlists
  and parasitics). It has not run on a routed top yet. On R47's tree stage,
  with the routed partition of e32375a, it reads partitions 1 and 2 over
  590 ps and a window of 119.1 ps.
- The top's record check fails until its figures are recorded again
  (`signoff run --record`), since `runs/signoff.csv` holds release 1.0's for
  the top. The partition's were renewed in so_p47c after the RTL change moved
  them.
- The ECO stage is on for the partition only. On the top its reroute costs a
  full detailed route and ended with a short on R42 (R44's record).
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
