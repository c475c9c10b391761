# Lacquer-PMI

Lacquer-PMI is the Type I multi-panel PMI and rank search engine of a 5G handset modem. For each
subband it forms the Gram matrix of the channel estimates for up to 32 CSI-RS ports and four receive
antennas, searches the multi-panel codebook (codebook mode 1) of 3GPP TS 38.214 for the best
precoder of every rank from 1 to 4, and reports the rank and its i1 and i2 indices. It is one flat
ASAP7 block with ten SRAMs at 900 MHz, placed in a 4:1 strip between the channel estimator and the
CSI encoder.

![Routed sign-off layout (fifth pass, flow variant eco_clk)](runs/6_final_clk.png)

The design is **not signed off**. After a reset of clk alone the block takes no subband until a
COMMIT written after that reset has reached the clk side, so no subband is searched with the reset
defaults of a configuration that software never committed (bench run reset_recommit, which fails
on the RTL without the change). The flow takes the outline frozen with the RTL as fixed numbers,
and make check-floorplan holds die and core to them exactly.

The sign-off layout of this RTL (the fifth pass of the back end) is built by `make signoff`'s
chain: the flow to a clean detailed route (flow variant base), the ECO stage with every net routed
again (eco), a threshold-swap round (eco_vt), the fourth round (eco_fix: clock leaf split, early
port registers delayed, slew repeater, hold buffers, the clock rule on new branch nets, M8 and M9
rebuilt at the deck's widest, swaps), the fifth round (eco_late: late port registers moved up their
branch, the clock rule on the new chain, swaps) and the sixth round (eco_clk: the tree builder's
delay buffers above the Gram banks' clock pins taken out as far as the round's estimate brought
those pins to the clk mean, the banks' clock buffers moved off the channels' one-side-fed rail ends, registers on a
gate's output buffered where they stay near the mean, n1_log[1] moved up its chain, the early
register of each pair over 78 ps of skew delayed, hold buffers, swaps). Every timing round reads
the constraints after `signoff`'s own extraction, so that the port budgets count from the register
that sign-off picks (runs/signoff.rst, sections Fifth pass to Fifth pass: the sixth ECO round).
The whole of `signoff` judged the eco_clk layout:

    SIGNOFF OPEN lacquer_pmi (not signed off): 26 passed; open: mutants, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack passes in both modes at every corner (setup +2.1 ps at SS, hold +0.012 ps at FF), as do
clocks (every one of the 230 clk port registers within 23.4 ps of the mean at SS, 24.4 ps at TT and
27.5 ps at FF, against 55.6 ps), electrical, routing, drc, lvs, gatesim (the reset_recommit run
included), equiv, crossings and the rest (runs/signoff.rst, section Fifth pass: the sixth ECO
round). Two checks stay open, and each stands in signoff/pending with its figure and cause:

- Static IR drop with one bump row: 2.61% on VDD and 2.60% on VSS against 2.4% (ir check, each pad
  feeding the M9 straps under its footprint), worst at the Gram banks' macros. The check loads the
  banks with their Liberty power plus the specification's 4 and 3 mW (62.47 mW of banks), where
  the specification takes 4 and 3 mW alone (38 mW), so the limit's bank power misstates the
  specification as the check reads it. The project's solver at the specification's bank power is
  in the targets table below. M8 and M9 are at the widest the deck allows.
- Control mutants: 13 of 20 are caught against a bar of 14. The survivors are the Gram banks' and
  the beam scorer's clock tails and five others, which the verification notes argue cannot change a
  port.

These figures are the fifth pass's layout's, which was built round by round while the ECO scripts
changed. `make signoff` on an empty build folder with this commit's files (2026-12-26) rebuilt
synthesis, placement, the clock tree and the detailed route exactly as the fifth pass had them,
and its ECO stage then found 1,632 hold endpoints where the fifth pass's had found 1,510, since
its timing now reads the constraints after sign-off's extraction; every later round therefore
builds a layout of its own. That chain holds stamps through eco-late-ndr; its sixth round, whose RAM
clock step now leaves buffers on long clock nets in place and runs again on the routed round's
extraction (runs/clock-tree.rst, section RAM clock pins after the route), its layout, `signoff` on
it and the own checks after it have not run yet (runs/signoff.rst, section The chain from an
empty build folder).

The own clock-tree check passes the port registers (within 23.4 ps at SS and 27.6 ps at FF on the
flow's extraction, against the plan's 30 ps) and the clock rule, and fails on skew (130.8 ps at SS
against the plan's 50 ps), on register-path skew (-77.9 ps), on the trunk, on five layer-update
registers clocked from a gate's output, and on six Gram-bank RAM clock pins up to 67.3 ps before
the mean at SS (runs/clock-tree.rst, section Sixth round). The same check's timing on the flow's
extraction reads setup -40.6 ps where sign-off's reads +2.1 ps, which has not been traced.

The size is 154,621 cells at synthesis, about three times the requirement's 50,000.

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
| SLVT share | at most 35% of cells | 10.9% on the fifth pass's sign-off layout (17,878 SLVT, 145,351 LVT and 244 RVT cells); 16.2% at synthesis | scripts/vt_share.py |
| flops behind clock gates | at least 90% | 99.7% at synthesis (fifth pass) | scripts/gating_share.py |
| scan | 17 chains, one domain each, balanced | 16 x 1,471 or 1,472 clk and 1 x 161 pclk; every chain shifts on the fifth pass's sign-off layout (23,708 flops) | scripts/scan_shift.py |
| coverage | 90% of lines and branches | 98.4% and 96.0% | runs/function-checks.rst, sixth run |
| mutants | sign-off bars (26 of 30, 14 of 20) | 29 of 30 and 13 of 20 | runs/function-checks.rst, sixth run |
| static IR drop | at most 2.4% at full load | fifth pass's sign-off layout, one bump row fed over each pad's footprint: 2.61% VDD and 2.60% VSS by the ir check, whose bank power is Liberty's plus the specification's (62.47 mW of banks against 38 mW); at the specification's bank power the own solver reads 1.82% (VDD) and 1.90% (VSS) with one row and 1.20% and 1.08% with two | runs/signoff.rst, fifth pass: the sixth ECO round; runs/power.rst, section The sixth round's layout |
| idle and partial-load power | at most 15% and 45% of full load | 4.8% and 23.7% (fifth pass's sign-off layout, sign-off's TT extraction, the idle run with the defaults committed) | runs/power.rst, section The sixth round's layout; scripts/power_ratios.py |
| setup and hold after the clock tree, flow SDC, both corners | met | fifth pass: setup +0.2 ps; hold repair stopped at its cap at -62.8 ps, and no SI pin is under the 10 ps margin after the SI step | runs/clock-tree.rst, fifth pass |
| global routing | no overflow | no overflow, 1,452 mm (fifth pass) | runs/routing.rst, fifth pass |
| detailed routing | no violation | none on the fifth pass's sign-off layout (routing, drc and lvs pass) | runs/routing.rst and runs/signoff.rst, fifth pass |
| clock skew within clk | at most 50 ps, port registers within 30 ps of the mean | 130.8 ps routed (SS) on the fifth pass's sign-off layout; the 230 port registers, scan ports' included, up to 23.4 ps (SS) and 27.6 ps (FF) off the mean on the flow's extraction, within the specification's 55.6 ps on sign-off's | scripts/check_clock_tree.tcl, runs/clock-tree.rst, section Sixth round |
| setup and hold, every mode and corner, routed | met | setup +2.1 ps (SS), hold +0.012 ps (FF) on the fifth pass's sign-off layout | runs/signoff.rst, fifth pass: the sixth ECO round |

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

This runs the reference model's tests, the tests of the chain's stage runner and of the own checks'
runner, checks that the committed cases are up to date, runs the
testbench, coverage and mutants through `signoff`, takes the flow through global placement, runs
`signoff --early` on that database, and checks the floorplan and scan targets. The mutants run beside
the flow. A clean clone with an empty HOME took 17 minutes 55 seconds on 15 cores with nothing beside it at commit b4b47ce, and 28 minutes 43 seconds at commit fa88e6b at the lowest priority beside a sign-off run. `make place` takes the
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
and `make eco-fix-vt` swaps thresholds on the result. `make eco-late` (flow variant eco_late,
flow/port_late.tcl) measures every register on a clk port path at SS, TT and FF on `signoff`'s
extraction of that database, moves each one later than 40 ps to a clock net above it whose driver
is within 20 um, with buffers at its clock pin, repairs setup and hold and routes the changed
nets, `make eco-late-ndr` puts the clock rule on the buffer chains' inner nets, and `make
eco-late-vt` swaps thresholds. `make eco-clk` (flow variant eco_clk) takes out the tree builder's
delay buffers above the Gram banks' clock pins as far as its estimate brings those pins nearest
the clk mean (the fifth pass's round moved the banks' root clock buffer, so the banks' gated clock
net, with 86 ps of wire delay at SS on the rebuilt chain's eco_vt layout, was routed again, and
its routed layout read the banks 46 to 67 ps early at SS; runs/clock-tree.rst, section RAM clock
pins after the route), and moves the buffers on those clock
paths that stand at a channel's one-side-fed end beyond the first M5 straps, except a buffer on a
net with more than 5 ps of wire delay at SS (flow/ram_clock.tcl), puts registers clocked straight from a gate's output behind a buffer where
they stay within 25 ps of the mean (flow/gate_buffer.tcl), moves port registers later than 28 ps to
a net above them that already carries a wire (flow/port_late.tcl) and takes out the buffers that
leaves without a load (flow/unloaded.tcl), delays the early register of each pair over 78 ps of
register-path skew at SS (flow/pair_skew.tcl), repairs setup and hold and routes the changed nets;
`make eco-clk-vt` swaps thresholds, `make eco-clk-hold` runs the RAM clock step again on
`signoff`'s extraction of the routed round, without moves, trimming each chain above the Gram banks
by up to three added buffers or by taking more out, repairs the hold that the swaps leave with
buffers and routes the changed nets, `make eco-clk-hold-vt` swaps thresholds once more, and `make
eco-clk-final` takes it to fill and GDS: this is the sign-off layout.
`make signoff` does all of that, from synthesis on when the build folder is empty, runs every
check of `signoff` on the result, and then the project's own checks below on the same layout
(`make own-checks`, scripts/own_checks.py), whatever `signoff`'s verdict. It prints each own
check's result and fails when `signoff` fails or when an own check fails with a miss that no row
of signoff/pending lists; a row for an own check names the check, or the check and the failed
item as the check prints it (clock_tree:ram-clock-pins-on-own-buffers-near-the-clk-mean), and a
row under which nothing failed fails the run too. `make own-NAME` runs one of them alone. From the clock tree to the sign-off layout each step runs as a
stage of scripts/stage.py: a stage runs only when the content of the project files it reads, its
commands, the tools' versions or a stage before it have changed, and leaves a stamp in
build/stages once it has passed, so a chain stopped part way goes on from the stage it stopped in
(a stage that edits a database in place starts again from its own copy of what it found). `make
stage-test` tests that runner. `make signoff-base` runs the checks on the flow's layout without the ECO (`-D
variant=base`). `make cts-trial` and `make
clock-pin-slew` build and measure trial clock trees in flow variants of their own.

Some targets stay in the Makefile for the record, outside `make signoff` and CI, since the fifth
pass's layout does not need them. `make eco-fix-final` (the fourth round's layout taken to GDS) last
ran for the fifth pass's eco_fix layout, which commit 3a724de records as judged, and `make
eco-late-final` (the fifth round's layout taken to GDS) for the eco_late layout, which commit
c7cb719 records as judged. Each was last run at the commit named here, on the fourth pass's
RTL: `make eco2` and `make eco2-final` (a second ECO round that split clock nets and routed every
net again, commit 1e1c9a4), `make eco-final` and `make signoff-base` (the ECO stage's and the flow's
layouts taken to GDS and judged alone, commit edfc582), `make eco-vt-final` (the threshold-swap
round taken to GDS, commit aade800), and `make cts-trial`, `make cts-trial-route`, `make
cts-trial-extract` and `make clock-pin-slew` (trial trees, commit b5ad251). `make views` writes the hand-off views of the sign-off layout (GDS, LEF abstract, netlist, SPEF,
and a Liberty timing model and SDC for each mode at SS, TT and FF) into build/views once `make
signoff` has run (doc/integration.rst, section Views). `make picture` draws a stage's layout, and `make picture-route` its routing as the flow's final
report draws it.
The `resume-cts`, `resume-route` and `resume-final` targets run a later stage on the databases
already built. Misses that are known stand in signoff/pending with their figures and causes.

The project's own checks cover what `signoff` does not measure. `make signoff` runs the first
eight on the sign-off layout, in this order, as `make own-checks` (own check names in brackets;
their records go to build/own_checks):

| target | check |
|---|---|
| make check-floorplan (floorplan) | outline, macro channels, supplies, scan chains traced in the database; in make signoff on the final database |
| scripts/scan_shift.py (scan_shift) | every chain shifts on a database's netlist; in make signoff on the final database |
| scripts/reset_xsim.py (reset_xsim) | no control output is unknown after reset, in each reset order; in make signoff on the final netlist |
| scripts/gating_share.py (gating_share) | clock-gating share; in make signoff on the final netlist |
| scripts/vt_share.py (vt_share) | SLVT share; in make signoff on the final database |
| make check-clock-tree (clock_tree) | insertion delay, skew, port registers, trunk, RAM clocks, wide rule, utilization; in make signoff on the final database and the flow's extraction of it |
| make power-ratios (power_ratios) | idle and partial-load power against full load, gate-level activity at TT, on `signoff`'s export of the layout |
| make ir-two-rows (ir_two_rows) | static drop with the sign-off row, two rows and the row at every position the pitch allows; the sign-off row must be the worst |
| scripts/check_views.py (in make views) | the hand-off views against one another: files, outline, pins, clocks and supplies |

`make own-test` tests the runner on stand-in commands.

