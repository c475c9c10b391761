# Lacquer-PMI

Lacquer-PMI is the Type I multi-panel PMI and rank search engine of a 5G handset modem. For each
subband it forms the Gram matrix of the channel estimates for up to 32 CSI-RS ports and four receive
antennas, searches the multi-panel codebook (codebook mode 1) of 3GPP TS 38.214 for the best
precoder of every rank from 1 to 4, and reports the rank and its i1 and i2 indices. It is one flat
ASAP7 block with ten SRAMs at 900 MHz, placed in a 4:1 strip between the channel estimator and the
CSI encoder.

![Routed layout of the fifth pass before its ECO rounds](runs/5_route_fifth.png)

The design is **not signed off**. After a reset of clk alone the block now takes no subband until
a COMMIT written after that reset has reached the clk side, so no subband is searched with the
reset defaults of a configuration that software never committed (bench run reset_recommit, which
fails on the RTL without the change). The flow takes the outline frozen with the RTL as fixed
numbers, and make check-floorplan holds die and core to them exactly.

The layout is being built again for this RTL (the fifth pass of the back end). It is routed
without violation (flow variant base), and the ECO stage has repaired it and routed every net again
without violation (eco). The threshold-swap round on that database (eco_vt) found 144 hold
endpoints under 0 ps on sign-off's extraction, worst -40.5 ps, and took four of them in 30 minutes,
none to 0 ps, so it was stopped. 129 of them are the estimate port's registers, whose clock arrives
about 110 ps later at SS than the register nearest the clk mean. Only a change to their clock can
mend that, and the ECO rounds as they stand move no late port register (runs/signoff.rst, section
Fifth pass). The later rounds,
fill and GDS have not been run on this RTL, and no layout of it has been judged by the whole of
`signoff` yet. On the routed database signoff's gatesim (the reset_recommit run included), equiv,
rtl, structure and crossings pass. On the RTL bench and coverage pass, and mutants misses the
control bar by one mutant as before (runs/function-checks.rst, sixth run).

The last whole sign-off run judged the fourth pass's sign-off layout, built from the RTL before the
change, which has one flop and one gate fewer: SIGNOFF OPEN, 26 checks passed, with ir and mutants
open (runs/signoff.rst, section Port registers at both corners). Its ECO rounds are the ones that
`make signoff` runs on the fifth pass: a repair of the routed database with every net routed again
(flow variant eco), a threshold-swap round (eco_vt), and a fourth round (eco_fix) that splits slow
clock leaves, delays early port registers, adds slew repeaters, puts the clock rule on the branch
nets that its split made, rebuilds the power-only M8 and M9 straps at the widest the deck allows and
swaps thresholds once more. The figures below that name the fourth pass are that layout's, and they
stand until the fifth pass has its own. What was open on it:

- Own clock-tree check (7 passed, 6 failed, fourth pass): skew within clk is 140.5 ps at SS and
  134.3 ps at FF against the plan's 50 ps (register paths -80.3 and -95.2 ps), and the trunk and
  five register clock pins off a tree buffer fail. The same layout on the placement estimate reads
  113.4 and 61.9 ps: the routed clock nets' wire delays are a median 1.45 times the estimate's,
  scattered from 0.8 to 2.0 times per net, and the builder balances on the estimate. A trial tree
  built with the correlated resistance, routed and extracted, read 206.4 ps over all registers and
  was not taken (runs/clock-tree.rst, section Skew after routing). The clk port registers were
  within the plan's 30 ps at both corners (-27.7 ps at SS, -27.2 ps at FF).
- Static IR drop with one bump row (fourth pass): 2.62% on VDD and 2.61% on VSS against 2.4% (ir
  check, each pad feeding the M9 straps under its footprint). The check loads the banks with their
  Liberty power plus the specification's 4 and 3 mW (62.46 mW of banks), where the specification
  takes 4 and 3 mW alone (38 mW), so the limit's bank power misstates the specification as the check
  reads it. At the specification's bank power the project's solver reads 1.86% (VDD) and 1.92% (VSS)
  with one row and 1.17% and 1.15% with two (runs/power.rst). M8 and M9 are at the widest the deck
  allows.
- Control mutants: 13 of 20 are caught against a bar of 14, on this RTL as on the one before. The
  survivors are the Gram banks' and the beam scorer's clock tails and five others, which the
  verification notes argue cannot change a port.
- Size: 154,621 cells at synthesis, about three times the requirement's 50,000.

This block is one flat level: it has no hardened sub-blocks, so its sign-off timing is already flat
timing of the whole block.

## Targets and results

| target | requirement | result | from |
|---|---|---|---|
| subband interval at full load | at most 8,000 cycles | 5,686 cycles | bench test=workload, FIGURE subband_cycles |
| layer update latency | at most 24 cycles | 21 cycles | bench test=workload, LAYER_CYCLES |
| size | about 50,000 cells | 154,621 cells | signoff size, fifth pass (runs/synthesis.rst) |
| outline | 4:1 strip, 52% starting utilization, fixed at RTL freeze | die 479.52 x 119.88 um (57,484.9 um2), core 477.36 x 117.72 um, set in the flow; 51.9% at the floorplan | runs/placement.rst, fifth pass; make check-floorplan |
| control outputs after reset | never unknown, every reset order | known in 5 orders | scripts/reset_xsim.py on the fifth pass's synthesized netlist |
| setup at SS, func, placed | WNS at or above -56 ps before RTL freeze | -13.1 ps | runs/placement.rst, fifth pass |
| setup at SS, shift, placed | met | +972.6 ps | runs/placement.rst, fifth pass |
| SLVT share | at most 35% of cells | 16.2% at synthesis (fifth pass); 11.7% on the fourth pass's sign-off layout (19,044 SLVT and 47 RVT cells) | scripts/vt_share.py |
| flops behind clock gates | at least 90% | 99.7% at synthesis (fifth pass) | scripts/gating_share.py |
| scan | 17 chains, one domain each, balanced | 16 x 1,471 or 1,472 clk and 1 x 161 pclk, every chain shifts on the fifth pass's tree database and on the fourth pass's sign-off layout | scripts/scan_shift.py |
| coverage | 90% of lines and branches | 98.4% and 96.0% | runs/function-checks.rst, sixth run |
| mutants | sign-off bars (26 of 30, 14 of 20) | 29 of 30 and 13 of 20 | runs/function-checks.rst, sixth run |
| static IR drop | at most 2.4% at full load | fourth pass: one bump row fed over each pad's footprint, 2.62% VDD and 2.61% VSS by the ir check on the sign-off layout, whose bank power is Liberty's plus the specification's (62.46 mW of banks against 38 mW); at the specification's bank power the own solver reads 1.86% (VDD) and 1.92% (VSS) with one row and 1.17% and 1.15% with two | runs/signoff.rst and runs/power.rst |
| idle and partial-load power | at most 15% and 45% of full load | fourth pass: 4.8% and 23.7% (sign-off layout, sign-off's TT extraction) | runs/power.rst, scripts/power_ratios.py |
| setup and hold after the clock tree, flow SDC, both corners | met | fifth pass: setup +0.2 ps; hold repair stopped at its cap at -62.8 ps, and no SI pin is under the 10 ps margin after the SI step | runs/clock-tree.rst, fifth pass |
| global routing | no overflow | no overflow, 1,452 mm (fifth pass) | runs/routing.rst, fifth pass |
| detailed routing | no violation | none after six rounds (fifth pass) | runs/routing.rst, fifth pass |
| clock skew within clk | at most 50 ps, port registers within 30 ps of the mean | fourth pass: 140.5 ps routed (SS) on the sign-off layout; port registers up to 27.7 ps (SS) and 27.2 ps (FF) off the mean | scripts/check_clock_tree.tcl, runs/clock-tree.rst, port registers at both corners |
| setup and hold, every mode and corner, routed | met | fourth pass: setup +2.0 ps (SS), hold +1.09 ps (FF) on the sign-off layout; fifth pass before its ECO: -160.5 ps and -80.8 ps on sign-off's extraction | runs/signoff.rst |

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, design review, verification and integration notes |
| model/ | bit-exact reference model, case generator and the model's tests |
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | self-checking testbench and the SRAM simulation models |
| tests/cases/ | cases generated by model/gen_cases.py |
| constraints/ | SDC for functional and shift mode, and the flow's own |
| flow/ | OpenROAD-flow-scripts settings and the floorplan, power grid, scan and timing hooks |
| scripts/ | the project's own checks and small tools |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | records of the runs that decided something |

## Tools

The project needs the tools of the `chip` machine: `signoff`, the sign-off command that judges every
result, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with pytest. Only SIGNOFF PASS from
`signoff` counts as signed off. Detailed routing peaked at 25.9 GB at 12 threads in the third pass (46 GB before the wide clock
rule was limited to M4 to M7); `make route` preloads the machine's jemalloc where it has one.

## Test

    make ci

This runs the reference model's tests, checks that the committed cases are up to date, runs the
testbench, coverage and mutants through `signoff`, takes the flow through global placement, runs
`signoff --early` on that database, and checks the floorplan and scan targets. The mutants run beside
the flow. A clean clone with an empty HOME took 33 minutes 30 seconds on 15 cores while a 12-thread
detailed route ran beside it, and 18 minutes 40 seconds alone on the RTL before the wait for a
COMMIT. `make place` takes the
flow through detailed placement, `make cts` and `make route` go on through the clock tree and
routing, and `make final` takes the routed database to fill and GDS (flow variant base). `make eco`
copies the routed database into a flow variant of its own (eco), times it on `signoff`'s extraction
of it, repairs it there and routes every net again (`ECO_ROUTE=changed` routes only the nets that
the edits changed), and `make eco-final` takes that to fill and GDS. `make eco-vt` swaps cells of
that routed database between RVT, LVT and SLVT only (flow variant eco_vt, timed on `signoff`'s
extraction of it, no wire changed; RVT serves only in these rounds, as the slow end of hold
repair). `make eco-fix` (flow variant eco_fix) edits that database for the clock tree and slew,
routes the changed nets on the kept wires and then every net of the router's violation report
again, `make eco-fix-ndr` puts the clock rule on the branch nets that its leaf split made and routes
them again, `make eco-fix-grid` rebuilds the power-only M8 and M9 straps at the deck's widest
(flow/grid_upper.tcl, with flow/grid_check.py holding the moved M7 strap ends against the signal
wires), `make eco-fix-port` delays the clock pins of early port registers at SS and FF and routes
the changed nets (flow/port_early.tcl, on `signoff`'s extraction of the grid stage's database),
`make eco-fix-vt` swaps thresholds on the result, and `make eco-fix-final` takes it to fill
and GDS: this is the sign-off layout. `make signoff` does all of that and runs every check of
`signoff` on it; `make signoff-base` runs them on the flow's layout without the ECO (`-D
variant=base`). `make cts-trial` and `make
clock-pin-slew` build and measure trial clock trees in flow variants of their own. `make views` writes the hand-off views of the sign-off layout (GDS, LEF abstract, netlist, SPEF,
and a Liberty timing model and SDC for each mode at SS, TT and FF) into build/views once `make
signoff` has run (doc/integration.rst, section Views). `make picture` draws a stage's layout, and `make picture-route` its routing as the flow's final
report draws it.
The `resume-cts`, `resume-route` and `resume-final` targets run a later stage on the databases
already built. Misses that are known stand in signoff/pending with their figures and causes.

The project's own checks cover what `signoff` does not measure:

| target | check |
|---|---|
| make check-floorplan | outline, macro channels, supplies, scan chains traced in the database |
| make check-clock-tree | insertion delay, skew, port registers, trunk, RAM clocks, wide rule, utilization |
| make power-ratios | idle and partial-load power against full load, gate-level activity at TT |
| make ir-two-rows | static drop with the sign-off row, two rows and the row at every position the pitch allows; the sign-off row must be the worst |
| scripts/scan_shift.py | every chain shifts on a database's netlist |
| scripts/reset_xsim.py | no control output is unknown after reset, in each reset order |
| scripts/gating_share.py, scripts/vt_share.py | clock-gating share and SLVT share |
| scripts/check_views.py (in make views) | the hand-off views against one another: files, outline, pins, clocks and supplies |

