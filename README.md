# Lacquer-PMI

Lacquer-PMI is the Type I multi-panel PMI and rank search engine of a 5G handset modem. For each
subband it forms the Gram matrix of the channel estimates for up to 32 CSI-RS ports and four receive
antennas, searches the multi-panel codebook (codebook mode 1) of 3GPP TS 38.214 for the best
precoder of every rank from 1 to 4, and reports the rank and its i1 and i2 indices. It is one flat
ASAP7 block with ten SRAMs at 900 MHz, placed in a 4:1 strip between the channel estimator and the
CSI encoder.

![Routed layout of the sign-off layout (fourth ECO round)](runs/6_final_fix.png)

The design is **not signed off**. The fourth pass of the back end took the frozen RTL to GDS. Its
ECO stage repaired the routed database and routed every net again (flow variant eco), a
threshold-swap round turned cells between RVT, LVT and SLVT, which share outline and pins, so that
no wire changed (eco_vt), and a fourth round split the slow clock leaves, delayed the early reset
synchronizer's clock, added two slew repeaters, routed its changed nets and the nets they touched,
put the clock rule on the seven branch nets that its split had made, rebuilt the power-only M8 and
M9 straps at the widest the deck allows, delayed the clock pins of the port registers that stood
more than 28 ps before the clk mean at SS or FF, and swapped thresholds once more (eco_fix, the
sign-off layout shown above). The whole of `signoff run signoff/lacquer_pmi.toml --record` judged
that layout (runs/signoff.rst, section Port registers at both corners):
SIGNOFF OPEN, 26 checks passed, among them bench, coverage, gatesim, equiv, rtl, structure, crossings,
placement, grid, routing, drc, lvs, power, sdc, exceptions, slack, clocks and electrical, and the two
misses stand in signoff/pending with their figures and causes: ir and mutants. The own clock-tree
check's miss stands there too, under clock_tree. The RTL is frozen (doc/spec.rst, section Physical plan). What is open:

- Timing, slew and clocks: met in every mode and corner on the sign-off layout (setup +2.0 ps at SS,
  hold +1.09 ps at FF, no pin over the slew limit, no register clock pin over 60 ps at TT, clk port
  registers within 27.7 ps of their mean at SS and 39.9 ps at FF against the specification's 55.6 ps). The first ECO stage alone read -4.1 ps setup and
  -12.0 ps hold, and the layout without it -113.3 ps and -82.9 ps. A second ECO round that routed
  every net again lost more than it repaired and was not taken.
- Own clock-tree check (7 passed, 6 failed): skew within clk is 140.5 ps at SS and 134.3 ps at FF
  against the plan's 50 ps (register paths -80.3 and -95.2 ps), and the trunk and five register
  clock pins off a tree buffer fail as before. The same layout on the placement estimate reads
  113.4 and 61.9 ps: the routed clock nets' wire delays are a median 1.45 times the estimate's,
  scattered from 0.8 to 2.0 times per net, and the builder balances on the estimate. A trial tree
  built with the correlated resistance, routed and extracted, narrowed the middle 90% of the
  registers by 10 ps but read 206.4 ps over all of them, and was not taken (runs/clock-tree.rst,
  section Skew after routing). The clk port registers that the check holds are now within the plan's
  30 ps at both corners (-27.7 ps at SS, -27.2 ps at FF), though sign-off's wider set of port
  registers has the layer update's capacity[12] 39.9 ps late at FF. Every branch clock net carries
  the double-spacing rule.
- Static IR drop with one bump row: 2.62% on VDD and 2.61% on VSS against 2.4% (ir check, each
  pad feeding the M9 straps under its footprint; 2.78% and 2.72% with the floorplan's 1.6 um M8 and
  M9 straps). The check loads the banks with their Liberty power
  plus the specification's 4 and 3 mW (62.46 mW of banks), where the specification takes 4 and 3 mW
  alone (38 mW), so the limit's bank power misstates the specification as the check reads it. At the
  specification's bank power the project's solver reads 1.86% (VDD) and 1.92% (VSS) with one row
  and 1.17% and 1.15% with two. M8 and M9 are at the widest the deck allows; a halved M5 pitch, the
  one further grid change measured, needs the flow run again from the floorplan (runs/power.rst).
- Control mutants: 13 of 20 are caught against a bar of 14. The survivors are the Gram banks' and
  the beam scorer's clock tails and five others; port traces of all seven matched the unmutated
  design in every bench run at four seeds (doc/verification.rst), so no further test catches one.
- Size: 155,440 cells at synthesis, about three times the requirement's 50,000.

This block is one flat level: it has no hardened sub-blocks, so its sign-off timing is already flat
timing of the whole block.

## Targets and results

| target | requirement | result | from |
|---|---|---|---|
| subband interval at full load | at most 8,000 cycles | 5,686 cycles | bench test=workload, FIGURE subband_cycles |
| layer update latency | at most 24 cycles | 21 cycles | bench test=workload, LAYER_CYCLES |
| size | about 50,000 cells | 155,440 cells | signoff size, third pass |
| outline | 4:1 strip, 52% starting utilization | die 479.52 x 119.88 um (57,484.9 um2), 51.6% | runs/placement.rst, third pass |
| control outputs after reset | never unknown, every reset order | known in 5 orders | scripts/reset_xsim.py on the synthesized netlist |
| setup at SS, func, placed | WNS at or above -56 ps before RTL freeze | -13.7 ps | runs/placement.rst, second run |
| setup at SS, shift, placed | met | +972 ps | runs/placement.rst, second run |
| SLVT share | at most 35% of cells | 17.1% at synthesis, 11.8% after the tree (third pass), 11.7% on the sign-off layout (19,044 SLVT and 47 RVT cells) | scripts/vt_share.py |
| flops behind clock gates | at least 90% | 99.7% at synthesis (third pass) | scripts/gating_share.py |
| scan | 17 chains, one domain each, balanced | 16 x 1,471 or 1,472 clk and 1 x 161 pclk, every chain shifts | scripts/scan_shift.py on the sign-off layout's final database (fourth ECO round) |
| coverage | 90% of lines and branches | 98.4% and 96.0% | runs/function-checks.rst, third run |
| mutants | sign-off bars (26 of 30, 14 of 20) | 29 of 30 and 13 of 20 (15 of 20 before the arrays were packed) | runs/function-checks.rst |
| static IR drop | at most 2.4% at full load | one bump row fed over each pad's footprint: 2.62% VDD and 2.61% VSS by the ir check on the sign-off layout, whose bank power is Liberty's plus the specification's (62.46 mW of banks against 38 mW); at the specification's bank power the own solver reads 1.86% (VDD) and 1.92% (VSS) with one row and 1.17% and 1.15% with two | runs/signoff.rst and runs/power.rst |
| idle and partial-load power | at most 15% and 45% of full load | 4.8% and 23.7% (sign-off layout, sign-off's TT extraction) | runs/power.rst, scripts/power_ratios.py |
| setup and hold after the clock tree, flow SDC, both corners | met | setup +0.5 ps; hold repair stopped at its cap at -47.5 ps on SI pins, which the SI step then brought above 7 ps | runs/clock-tree.rst, third pass |
| global routing | no overflow | no overflow, 1,451 mm | runs/routing.rst, fourth pass |
| detailed routing | no violation | none after six rounds | runs/routing.rst, fourth pass |
| clock skew within clk | at most 50 ps, port registers within 30 ps of the mean | 140.5 ps routed (SS) on the sign-off layout; port registers up to 27.7 ps (SS) and 27.2 ps (FF) off the mean | scripts/check_clock_tree.tcl, runs/clock-tree.rst, port registers at both corners |
| setup and hold, every mode and corner, routed | met | met: setup +2.0 ps (SS), hold +1.09 ps (FF) on the sign-off layout; -4.1 ps and -12.0 ps after the first ECO alone; -113.3 ps and -82.9 ps before it | runs/signoff.rst, port registers at both corners, sixth ECO run and fourth pass full run |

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
the flow, and a clean clone with an empty HOME took 18 minutes 40 seconds on 15 cores. `make place` takes the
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
signoff` has run (doc/integration.rst, section Views). `make picture` draws a stage's layout.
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

