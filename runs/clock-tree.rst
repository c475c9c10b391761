Clock tree
==========

The tree is built from the placed database of the second placement run by the flow's CTS step with
our own hooks: flow/clock_tree.tcl before the tree builder and flow/clock_join.tcl and
flow/post_cts.tcl after it, 8 threads.

Trials
------

Each trial ran the tree builder alone on the placed database and read the arrival of every register
clock pin at SS with placement parasitics (build-only script, not part of the flow).

=====================================  ======  =========  =========  =========  ======
trial                                  min     5th pct    median     95th pct   max
                                       (ps)    (ps)       (ps)       (ps)       (ps)
=====================================  ======  =========  =========  =========  ======
stock builder, no trunk                329     n/a        n/a        n/a        786
trunk, builder held to its nets        163     508        632        675        762
trunk, builder free below the trunk    154     804        838        887        903
=====================================  ======  =========  =========  =========  ======

The first trial used the RTL's ICGx1 gates, which gave 190 ps of slew on a unit gate's output; the
other two sized every gate to ICGx4 first, which the flow now does. Holding the builder to the
trunk's end and the gates' outputs (-clk_nets) lost the balance between gated branches, so the
builder runs free below the trunk. Its four-buffer trunk (BUFx16f every 60 um from the west pin to
x = 240 um) is left as built, since each of its nets has a single load.

RAM clocks
----------

The first full run took the ten RAM clock pins off the tree and hung each on the leaf of its own
gated clock nearest the pin once the tree was built. The Gram banks share the unit gate's clock
(clk_banks), whose own register tree sits at the west end of the bank row: the east banks landed
150 to 170 um from the nearest leaf::

    clock join: u_gram_banks/u_bank_b3/u_macro clk on clknet_1_1__leaf_clk_banks_regs (below clk_banks), driver 173.9 um away

Each RAM now gets a BUFx4 beside its clock pin on its gated clock before the tree is built, so the
builder takes a branch of clk_banks or clk_layer to every RAM.

Constraints after the tree
--------------------------

The first repair after the tree found 21,530 failing endpoints, WNS -992 ps. The worst were paths
from scan_en, whose input delay counts from the registers' mean arrival (794 ps) and whose buffer
tree to 24,000 scan flops takes about 820 ps, and paths from rst_n through the reset synchronizer's
test bypass into every clk flop. Both exist only in the flow's SDC, where test_mode and scan_en are
free: sign-off's modes hold scan_en and close the bypass. The flow now bounds both by half a test
cycle (5 ns), and the repair was stopped and started again.

The tree
--------

scripts/check_clock_tree.tcl on the tree database before repair (4_0_tree.odb, placement
parasitics, arrivals midway between early and late), before the reset synchronizers moved to the
trunk:

=============================================  ================  ================  ========
item                                           SS                FF                plan
=============================================  ================  ================  ========
clk insertion, min / mean / max (ps)           654 / 731 / 807   414 / 452 / 499
clk insertion, 5th / 50th / 95th pct (ps)      687 / 720 / 791   427 / 447 / 484
clk skew over all registers (ps)               153               85                50
clk skew on register paths (ps)                138               70                50
clk port registers against the mean (ps)       +70               +42               30
pclk port registers against the mean (ps)      -10               -7                30
=============================================  ================  ================  ========

The tree misses the plan's 50 ps of skew. The builder balances the gated branches through two levels
of clock gates by its own delay model and lands them up to 230 ps apart at SS (the Gram accumulator's
dot registers at 842 ps against the selector's at 612 ps). The worst port register is the reset
synchronizer's last stage, which reaches rpt_valid through the reset AND at the port.

Repair after the tree
---------------------

Setup: 127 endpoints failed after the tree, worst -66 ps in the layer lane's product stage; the repair
met them with 58 resized cells and one buffer.

Hold: 8,919 endpoints failed, worst -714 ps, from the reset synchronizers, now clocked from the
trunk, into the flops nearest them. The repair brought the hold TNS from -221.5 ns to -17.7 ns with
about 2,700 buffers and then stalled at -129 ps on scan shift paths (u_gram_accumulator dot_re[13]
SI, fed from the selector's norm_im), adding buffers that changed nothing. The chains are stitched by
placement alone, so neighbouring flops of different gated branches follow each other in a chain
and carry the branches' skew into their shift paths. A buffer at each failing SI pin, tried as the
next step, stopped OpenROAD with a crash in its first round (7,033 SI pins under the margin). The
hold repair is now held to 1.7% of the cells in buffers and the shift paths are left open; stitching
each chain by gated branch first, then by placement, removes the cause.

Stitching by clock branch
-------------------------

flow/scan_stitch.tcl now keeps the flops of each clock gate output together within a chain. Each
chain still takes the same west-to-east slice of the clk flops, and chain 16 takes the pclk flops.
Inside a chain the flops of one branch follow a serpentine whose band height follows the branch's
spread, and the next branch is the one whose nearer end lies closest.

The flow was not run again for this. A build-only run took the chains out of the second
placement run's globally placed database (3_3_place_gp.odb) and stitched the copy again with the old
and the new script. The old script gave back exactly the chains of the database. A branch change is
a shift path between two flops on different clock nets at stitching time, and the wire is the
Manhattan sum from scan_in through every flop to scan_out.

================================  ==============  ===============  ==================
stitching                         branch changes  chain wire (mm)  chains 0 to 3 (mm)
================================  ==============  ===============  ==================
by placement                      9,078           42.3             8.0
by clock branch, then placement   528             71.9             30.0
================================  ==============  ===============  ==================

The 528 changes are the least that the slices allow, one fewer than the branches in each chain. The
wire grows by 30 mm, about 3.5% of the 860 mm of HPWL at the end of global placement. Most of it
lies in chains 0 to 3 at the west end, where each chain holds 39 to 50 branches whose flops were
placed in among one another (chain 0 changed branch 1,140 times in 1,476 flops before). Chains 4 to
15 grow from 33.9 to 41.5 mm. Chain lengths are unchanged (1,476 or 1,477 clk flops and 161 pclk
flops). On the restitched copy scripts/check_floorplan.tcl reports ``366937 passed, 0 failed`` and
scripts/scan_shift.py reports ``SCAN SHIFT PASS: 17 chains, 23787 flops``. The floorplan check fails
on a copy with chain 5 cut after 700 flops::

    FAIL: chain 5 breaks after 700 flops
    FAIL: 776 scan flops are in no chain
    FAIL: clk chains run from 700 to 1477 flops, not within 10%
    365381 passed, 3 failed

The tree, the hold repair and detailed placement have not been run on the new chains. Each of the
528 remaining changes can still carry up to 230 ps of skew between branches, so the hold figures of
the shift paths wait for the next run of the flow.

Functional mode after the tree
------------------------------

Timed with the sign-off SDC of functional mode (constraints/func.sdc) on the repaired tree database,
placement parasitics::

    worst slack max -48.17
    tns max -299.96
    worst slack min -129.01

The setup misses start at the presetn synchronizer's clk-side last stage (u_rst_pclk_in_clk/q2),
now clocked from the trunk at 62 ps, and end in the clk-side two-flop synchronizers
(u_sync_layer_clear, u_sync_status_ack, u_sync_commit_req), which are reset by the OR of both
resets. The hold repair put 45 BUFx2 in series behind the early stage to hold the flops nearest it,
and they now take 900 ps of the cycle. The same move hangs the four synchronizer stages on the clk
pin's own net, whose slew at those clock pins is 138 ps at SS.

Both come from one conflict: the gates' forced-open enables want the synchronized reset early and
the flops want it on time. The second pass settles it in the flow, below.

Second pass
-----------

The second pass started again from the same synthesis (the flow's SDC copied into it, floorplan and
placement run again), with the chains stitched by clock branch (530 branch changes, 72.1 mm of chain
wire) and two new steps after the tree builder, before repair:

- flow/reset_tap.tcl clocks the four clk-side synchronizer stages from the free-running net near
  them whose arrival lies nearest the registers' mean, since the last stage reaches est_ready and
  rpt_valid through the ports' reset AND and so counts as a port register::

    reset tap: 4 stages from clknet_2_0_0_clk_root_regs to delaynet_220_clk (arrival 696.9 ps at SS, target 692.2, 47.2 um from the stages, 19 nets near)

- flow/force_tree.tcl takes the cells that feed the gates' force-open terms (the module inverters of
  srst_n, 21 of them for 237 gates) off the placement fanout tree and drives them from a buffer of
  their own at the reset root, which repair_design then buffers for that small fanout::

    force tree: 21 force-open pins from srst_n on their own buffer force_tree_srst_n

Both were first tried on the first pass's tree database with the sign-off SDC of functional mode and
placement parasitics, before repair:

=====================================  ==================  ============  =======================
synchronizers clocked from             worst gate enable   setup WNS     hold WNS, fast corner
                                       (ps)                (ps)          (ps)
=====================================  ==================  ============  =======================
trunk (first pass)                     -17.1               -66.1         -714.0
net at the mean                        -104.7              -104.7        -86.2
net at the mean, own force-open tree   -32.6               -66.1         -86.2
=====================================  ==================  ============  =======================

The first try of the flow stopped with ``[ERROR EST-0104] inconsistent parasitics state`` when the
force-open buffer was inserted right after the synchronizers moved. The parasitics are now
estimated again between the two steps.

Repair on the second pass (flow SDC, both corners, placement parasitics):

=========================  ==========================  ==========================
step                       before                      after
=========================  ==========================  ==========================
setup                      115 endpoints               +0.06 ps, 108 cells resized, 2 buffers
hold, capped at 1.7%       -157.7 ps, 1,648 endpoints  -107.7 ps, -8.3 ns, 2,802 buffers
SI pins alone              141 pins, -97.8 ps          none under 10 ps, 249 buffers
=========================  ==========================  ==========================

The hold that is left is on the estimate inputs (est_data into the accumulator's in_data
registers), whose registers are clocked 50 to 70 ps after the mean. It goes to the ECO stage on the
routed database. scripts/check_clock_tree.tcl on the repaired tree (4_cts.odb, placement parasitics):

=============================================  ================  ================  ========
item                                           SS                FF                plan
=============================================  ================  ================  ========
clk insertion, min / mean / max (ps)           626 / 692 / 777   392 / 429 / 479
clk skew over all registers (ps)               150.8             87.7              50
clk skew on register paths (ps)                +119.8            -67.7             50
clk port registers against the mean (ps)       +69.0             +40.5             30
pclk port registers against the mean (ps)      -10.5             -6.7              30
RAM clock pins against the clk mean (ps)       -10.7 to +53.5    -9.2 to +18.3     50
=============================================  ================  ================  ========

The worst port registers are the accumulator's est_valid and est_last registers and its in_data
registers, whose whole gated branch (gclk_port) lands 58 to 69 ps late at SS; 164 of the 214 clk
port registers are more than 30 ps late. The check also fails on four layer-update flops clocked
straight from a gate's output and on the last trunk buffer, which legalization moved off the
trunk's row (1.6 um from the core's middle).

A trial on the repaired tree database (not part of the flow) moved each late leaf net's buffer, or
a lone late register, up its own gated branch to the net whose arrival should bring it to the mean.
It moved 20 leaf buffers onto the gate outputs gclk_port and gclk_skid and five registers alone,
and predicted every register within 7 ps of the mean, but the timer then read the worst port
register at +84.4 ps and hold at -129.8 ps (from -101.9 ps). The likely cause, not looked into
further, is the load that the moved buffers add to the gate outputs, which the prediction left out.
The trial was not kept.

The ECO stage's port step (flow/port_tap.tcl) moves the clock gate instead, where most of its
registers are late port registers, so the branch below the gate keeps the load that the tree builder
gave it. On the same database with the functional SDC (build-only script) it moved two gates and
five registers::

    port tap: gate u_gram_accumulator/u_gate_port/u_icg (129 late of 129 registers, mean +60.5 ps) on clknet_1_1__leaf_clk_acc, about -65.6 ps, enable slack 153.7 ps before
    port tap: gate u_rank_report/u_gate_skid/u_icg (30 late of 30 registers, mean +31.6 ps) on clknet_1_0__leaf_clk_report, about -20.6 ps, enable slack 185.2 ps before
    port tap: 214 port registers, 164 later than 30.0 ps; 2 gates and 5 registers moved; worst +69.0 ps (u_gram_accumulator/writer_pending$_SDFFE_PN0P_) before, -28.9 ps (u_rst_clk/q2$_DFF_PN0_) after; mean 692.0 ps at SS

======================  ==========  ==========
functional SDC          before      after
======================  ==========  ==========
setup WNS (ps)          +0.06       +0.06
hold WNS (ps)           -99.3       -30.8
worst clk port reg.     +69.0       -28.9
======================  ==========  ==========

The ECO script, run on a copy of the tree database up to its detailed routing (flow SDC), then met
setup, added 827 hold buffers to reach the 10 ps margin, found no SI pin under it, and left 2,799
nets to route again. The port step runs in the ECO for this pass; the next pass runs it before the
repair after the tree.

Third pass
----------

The third pass starts from a fresh synthesis of the RTL with packed register arrays (155,177
instances at the floorplan, the same outline, 52% utilization). Its first tree run stopped in the
port step::

    Error: cts.tcl, 90 can't read "pt_registers": no such variable

The flow sources the hook inside a procedure, so the port step's file-level variables were local to
that procedure while its own procedures read them as globals. The trial on the second pass had run
it at the top level. The step now declares its shared state global, and the second run went
through in 24.5 minutes. Its own lines::

    clock join: CLK_2W2S on 1218 non-leaf clock nets, 2505 leaf nets on the default rule
    reset tap: 4 stages from clknet_2_0_0_clk_root_regs to clknet_1_0__leaf_clk_root (arrival 737.6 ps at SS, target 738.1, 45.8 um from the stages, 15 nets near)
    force tree: 21 pins moved for 237 clock gates
    port tap: 214 port registers, 5 later than 30.0 ps; 0 gates and 5 registers moved; worst +44.3 ps (u_gram_accumulator/acc_busy$_SDFF_PN0_) before, -32.5 ps (u_rst_clk/q2$_DFF_PN0_) after; mean 738.2 ps at SS

Only five port registers were late on this tree, against 164 on the second pass's, so the step
moved them alone. Repair after the tree (flow SDC, both corners, placement parasitics):

=========================  ==========================  =================================
step                       before                      after
=========================  ==========================  =================================
setup                      209 endpoints, -3.7 ps      +0.5 ps, 122 cells resized, 4 buffers
hold, capped at 1.7%       1,707 endpoints             -47.5 ps on SI pins, -3.1 ns, 2,774 buffers
SI pins alone              153 pins, -47.5 ps          2 pins left, worst +7.1 ps (margin 10)
=========================  ==========================  =================================

scripts/check_clock_tree.tcl on the repaired tree (4_cts.odb, placement parasitics), 5 of 13 items
passed:

=============================================  ================  ================  ========
item                                           SS                FF                plan
=============================================  ================  ================  ========
clk insertion, min / mean / max (ps)           675 / 738 / 791   435 / 473 / 505
clk skew over all registers (ps)               116.1             69.8              50
clk skew on register paths (ps)                -79.5             +51.7             50
clk port registers against the mean (ps)       -32.6             +32.0             30
pclk port registers against the mean (ps)      -9.9              -6.4              30
RAM clock pins against the clk mean (ps)       +7.2 to +46.4     +3.9 to +21.6     50
=============================================  ================  ================  ========

The worst port registers are now the clk-side reset synchronizer's last stage, 32.6 ps early at SS,
and the report unit's skid register on rpt_ready, 32.0 ps late at FF. The check fails as on the
second pass on four layer-update flops clocked straight from a gate's output and on the last trunk
buffer, which legalization moved off the trunk's row. The wide rule is on all 1,216 upper clock
nets, and utilization after the tree is 53.7% (cells 23,857 um2, macros 6,340 um2).

Scan shift through the tree. scripts/scan_shift.py had only run on placed databases, with ideal
clocks. On the third pass's tree database it first stopped on a dummy load that the tree builder
had left with no output net, and once those were skipped, chain 4 took one bit an edge early::

    scan_shift: chain 4 of 1472 flops: first known bit after edge 1471, 20 of 41 bits wrong

The kit's cell models have no delay, so a flop behind more clock buffers than the flop before it
took the new bit in the same edge, a race of the simulation and not of the layout, whose hold the
timer checks. The Vt wrappers now delay flop outputs by 1 ps, and all 17 chains then shift
(23,707 flops). scripts/reset_xsim.py, which shares the wrappers, passes again on the synthesized
netlist in all five reset orders.

Fourth pass, routed layout
--------------------------

``make check-clock-tree CHECK_CLOCK_STAGE=6_final`` with the flow's own extraction
(CHECK_CLOCK_SPEF=6_final.spef), on the fourth pass's routed layout without the ECO (flow variant
base): 4 items passed, 9 failed.

=============================================  =====================  ===================  ========
item                                           slow                   fast                 target
=============================================  =====================  ===================  ========
clk insertion, mean (min to max)               822.0 (744 to 878)     560.2 (496 to 630)   none
pclk insertion, mean                           149.2                  88.6                 none
clk skew over all registers                    133.1                  134.2                50
clk skew on register paths                     -130.7                 -121.0               50
clk port registers off the mean                -77.7 (u_rst_clk/q2)   -64.6                30
pclk port registers off the mean               -9.2                   -6.0                 30
RAM clock pins off the clk mean                +19.7 to +46.3         +4.0 to +50.3        50
=============================================  =====================  ===================  ========

Five registers are not on a tree buffer (four layer-update flops clocked from a gate's output, as in
the second and third passes), the last trunk buffer is off the trunk's row, the clock rule is on all
1,221 non-leaf clock nets, and utilization is 53.7% (cells 23,858 um2, macros 6,340 um2, core
56,195 um2). The skew within clk stays far over the plan's 50 ps; sign-off's own bars on clock
skew and port skew are reported in runs/signoff.rst.

scripts/scan_shift.py on the same 6_final.odb: ``SCAN SHIFT PASS: 17 chains, 23707 flops, every bit
at scan_out after exactly its chain's length``; clk chains differ by 0.1% in length and the pclk
chain stands alone.

Fourth pass, the ECO's layout
-----------------------------

``make check-clock-tree CHECK_CLOCK_STAGE=6_final`` with CHECK_CLOCK_DB and CHECK_CLOCK_SPEF naming
the eco variant's 6_final.odb and 6_final.spef (the fifth ECO run, runs/signoff.rst), in
build/clock_check_eco: 4 items passed, 9 failed, as on the layout without the ECO.

=============================================  =====================  ===================  ========
item                                           slow                   fast                 target
=============================================  =====================  ===================  ========
clk skew over all registers                    132.2                  133.7                50
clk skew on register paths                     -130.6                 -122.9               50
clk port registers off the mean                -76.0                  -64.4                30
pclk port registers off the mean               -9.3                   -6.1                 30
=============================================  =====================  ===================  ========

8 of the 10 RAM clock pins are within 50 ps of the clk mean (worst +52.1 ps). Five registers are still
off a tree buffer, the last trunk buffer is still off the trunk's row, the
clock rule is on all 1,221 non-leaf clock nets, and utilization is 54.1% (cells 24,076 um2). The
ECO's clock-cell sizing moved none of these items.

scripts/scan_shift.py on the eco variant's 6_final.odb: ``SCAN SHIFT PASS: 17 chains, 23707 flops,
every bit at scan_out after exactly its chain's length``, with the ECO's hold buffers in place.

Clock tree trials for the clock-pin slew
----------------------------------------

The routed layouts have 65 to 67 register clock pins over the 60 ps slew at TT (runs/signoff.rst),
and the ECO's clock-cell sizing cannot lower them: the drivers of the slow nets are already the
largest buffers and gates. Three trials built the tree again from the fourth pass's placement, each
in a flow variant of its own (``make cts-trial CTS_TRIAL=... CTS_TRIAL_ARGS=...``, the whole clock
tree stage with its hooks, 3 threads, about 18 minutes each), and ``make clock-pin-slew`` measured
register clock-pin slew at TT on placement estimates, as on the flow's own tree database:

==========  =====================================================  ============  ===========
variant     builder options added                                  pins over 60  worst (ps)
==========  =====================================================  ============  ===========
base        none (the flow's tree)                                 32            127.5
ctsd40      -distance_between_buffers 40                           11            127.5
ctsd25      -distance_between_buffers 25                           32            101.3
ctsc25      as ctsd25, -sink_clustering_max_diameter 25, size 10   32            101.3
==========  =====================================================  ============  ===========

The worst pin in every trial is u_beam_scorer/gsh[2], behind the beam scorer's configuration gate
(u_gate_config). In the ctsd25 tree its leaf buffer stands at x = 214 um and its five registers at
x = 142 to 145 um, about 90 um of wire away, and the gate itself sits at x = 261 um while its
registers spread from x = 142 to 377 um; in the flow's tree the same gate's leaf nets span 81 um.
Neither a shorter buffer distance nor smaller clusters brings those leaves near their registers, so
the fix is a matter of where the builder may place its buffers near this gate's registers, not of
these options. None of the trials went on to routing, and the flow's tree is unchanged.

scripts/scan_shift.py on the sixth ECO run's 6_final.odb (flow variant eco, the sign-off layout):
``SCAN SHIFT PASS: 17 chains, 23707 flops, every bit at scan_out after exactly its chain's length``;
clk chains differ by 0.1% in length.

``make check-clock-tree CHECK_CLOCK_STAGE=6_final`` with CHECK_CLOCK_DB and CHECK_CLOCK_SPEF naming
the sixth ECO run's 6_final.odb and the flow's 6_final.spef, in build/clock_check_eco8: 5 items
passed, 8 failed. Skew within clk over all registers is 127.5 ps at SS and 132.4 ps at FF (on
register paths -125.4 and -117.8 ps), clk port registers are up to -75.4 ps (SS) and -63.8 ps (FF)
off the mean, all 10 RAM clock pins are within 50 ps of the clk mean (worst +47.5 ps, now a pass),
pclk port registers pass, five registers are still off a tree buffer, the last trunk buffer is still
off the trunk's row, and utilization is 54.1% (cells 24,078 um2).

scripts/scan_shift.py on the threshold-swap round's 6_final.odb (flow variant eco_vt, the sign-off
layout): ``SCAN SHIFT PASS: 17 chains, 23707 flops, every bit at scan_out after exactly its chain's
length``; clk chains differ by 0.1% in length.

``make check-clock-tree CHECK_CLOCK_STAGE=6_final`` with CHECK_CLOCK_DB and CHECK_CLOCK_SPEF naming
the eco_vt variant's 6_final.odb and the flow's 6_final.spef, in build/clock_check_vt: 5 items
passed, 8 failed, the same items as on the sixth ECO run. Its 18 clock buffers and the clock gate
turned to SLVT for hold left the skew within clk at 127.5 ps (SS) and 132.4 ps (FF); clk port
registers are up to -74.1 ps (SS) and -63.4 ps (FF) off the mean against -75.4 and -63.8 before,
the RAM clock pins within 50 ps (worst +47.9 ps), and utilization 54.1% (cells 24,078 um2: a swap
keeps the outline). scripts/vt_share.py on its netlist: 11.7% SLVT cells, as before the swaps.

The same check on the eco_vt layout with its 58 RVT, LVT and SLVT swaps (runs/signoff.rst, RVT at
the slow end of the hold step), in build/clock_check_rvt, with the flow's 6_final.spef: 5 items
passed and 8 failed, the same items. Skew within clk is 127.5 ps (SS) and 132.4 ps (FF), clk port
registers are up to -75.3 ps (SS) and -63.7 ps (FF) off the mean, the RAM clock pins within 50 ps
(worst +47.6 ps). The round turns 9 clock cells to SLVT for hold against 18 in the first one, and
the skew did not move.

The same check on the fourth ECO round's layout (flow variant eco_fix, runs/signoff.rst), in
build/clock_check_fix, with the flow's 6_final.spef: 4 items passed and 9 failed. The clk port
registers moved from -75.3 to -39.9 ps (SS) and -44.8 ps (FF) off the mean, still over this
check's 30 ps though within the specification's 55.6 ps that sign-off holds. Skew over all
registers rose to 140.8 ps at SS (134.3 ps at FF), since the leaf split moves 78 registers one
buffer later, and the worst register-path skew changed sign (+78.2 ps at SS, -95.2 ps at FF). One
item that passed before now fails: the seven leaf nets that the split turned into branches
(they now drive the new buffers) have no CLK_2S rule, so 1,221 of 1,228 non-leaf clock nets carry
it. flow/clock_leaf_split.tcl does not assign the rule; that needs the round run again.

The same check on the sign-off layout after flow/clock_ndr.tcl and the second swap round
(runs/signoff.rst, the clock rule on the split branches), in build/clock_check_ndr, with the flow's
6_final.spef: 5 items passed and 8 failed. The rule item passes again with 1,228 of 1,228 branch
nets. The other items read as before the step: skew over all registers 140.8 ps (SS) and 134.3 ps
(FF), register-path skew +78.2 ps (SS) and -95.2 ps (FF), clk port registers -39.9 ps (SS) and
-44.9 ps (FF) off the mean against this check's 30 ps, 23,738 of 23,743 register clock pins on a
tree buffer, the trunk item, and the RAM clock pins within 50 ps (worst +47.6 ps). Utilization is
54.1% (cells 24,080 um2).

The same check on the sign-off layout with M8 and M9 at the deck's widest (runs/signoff.rst), in
build/clock_check_grid, with the flow's 6_final.spef: 5 items passed and 8 failed, the same items.
Skew over all registers is 140.6 ps (SS) and 134.3 ps (FF), register-path skew +78.0 ps (SS) and
-95.2 ps (FF), clk port registers -39.9 ps (SS) and -44.9 ps (FF) off the mean, 23,738 of 23,743
register clock pins on a tree buffer, 1,228 of 1,228 branch nets on CLK_2S, and the RAM clock pins
within 50 ps (worst +47.6 ps), utilization 54.1% (cells 24,080 um2). The grid stage moved no cell,
so the 0.2 ps change in skew comes from the swaps that ran again or from the extraction; the two
were not separated.

Port registers at both corners
------------------------------

The check above read the clk port registers up to -39.9 ps (SS) and -44.9 ps (FF) off the mean.
A build-only listing of every port register's arrival on that layout (its 6_final.odb and the
flow's 6_final.spef) found the five estimate-port registers of the accumulator (in_valid,
port_first, acc_busy, writer_pending, est_ready_q), the only loads of their clock net clk_acc_regs,
at -39.6 to -39.9 ps (SS) and -44.6 to -44.8 ps (FF), just inside the fourth ECO round's 40 ps at
SS; u_rst_clk/q2 at -18.2 ps (SS) and -31.2 ps (FF); and 64 registers of the report unit
(rpt_data and skid_data) at -28 to -29.6 ps at SS, inside 30 ps by less than 2 ps. The round's
port step measured SS alone.

flow/port_early.tcl now takes the corners to hold (LACQUER_PORT_EARLY_CORNERS, each against its
own corner's mean; the fourth round's default of slow alone is unchanged) and, with
LACQUER_PORT_EARLY_NDR, puts CLK_2S on a clock net that its buffers turn into a branch. ``make
eco-fix-port`` runs it with 28 ps at SS and FF on sign-off's extraction of the grid stage's
database, between the grid stage and the threshold swaps. Its own lines (5_8_port.log)::

    port early: u_gram_accumulator/port_first$_SDFFE_PN1P_ on est_valid from -44.9 ps (fast) to -26.3 ps (fast) with 2 buffers at its clock pin
    port early: u_rst_clk/q2$_DFF_PN0_ on rpt_valid from -30.3 ps (fast) to -20.9 ps (fast) with 1 buffers at its clock pin
    port early: u_rank_report/rpt_data\[10\]$_DFFE_PP_ on rpt_data[10] from -28.0 ps (slow) to -10.3 ps (slow) with 1 buffers at its clock pin
    port early: 75 buffers, 0 registers still early (held at slow, fast)

Ten nets became branches and took CLK_2S (clk_acc_regs' five buffer chains and four of the report
unit's leaf nets among them). The first start ran the port step alone: the later capture edges took
hold at FF from -11.8 to -20.4 ps on the extraction with the new nets unrouted, and the start was
stopped before its route ended. The second start adds hold repair at the round's 1 ps margin (8
endpoints, 12 buffers, hold +1.1 ps): 87 cells added and 109 nets routed on top of the kept wires,
76 violations after the router's first round and none after its fourth, none for the second route
step, no antenna violation. The threshold swaps that follow then needed 12 swaps (setup -16.5 to
+2.0 ps at SS, hold +1.1 ps at FF), against 30 on the grid stage's database before.

``make check-clock-tree CHECK_CLOCK_STAGE=6_final`` with CHECK_CLOCK_DB and CHECK_CLOCK_SPEF naming
the new eco_fix 6_final.odb and the flow's 6_final.spef, in build/clock_check_port: 7 passed and
6 failed.

=============================================  =====================  ===================  ========
item                                           slow                   fast                 target
=============================================  =====================  ===================  ========
clk insertion, mean (min to max)               820.8 (743 to 884)     560.0 (494 to 629)   none
clk skew over all registers                    140.5                  134.3                50
clk skew on register paths                     -80.3 (u_rst_clk q1    -95.2                50
                                               to q2)
clk port registers off the mean                -27.7                  -27.2                30
pclk port registers off the mean               -9.2                   -5.8                 30
RAM clock pins off the clk mean                worst +47.6            n/a                  50
=============================================  =====================  ===================  ========

The clk port registers now pass at both corners, and 1,239 of 1,239 branch clock nets carry
CLK_2S. Skew over all registers and on register paths, the five register clock pins on a gate's
output and the trunk item fail as before. The skew comes from the tree itself (the listing before
the step; the check reads the same 5th and 95th percentiles after it): 90% of the clk
register clock pins lie within 60 ps (792 to 852 ps at SS), the three earliest are the reset
synchronizers that the reset tap clocks from the root's leaf on purpose (743 ps), and the latest
are the five Gram-bank read registers that the leaf split of the fourth round moved to a buffer of
their own (884 ps). Meeting 50 ps needs the tree built again, not an ECO on the routed database.

On the same layout scripts/scan_shift.py reported ``SCAN SHIFT PASS: 17 chains, 23707 flops, every
bit at scan_out after exactly its chain's length`` (clk chains within 0.1% in length), and
scripts/vt_share.py 11.7% SLVT cells (19,044 SLVT, 47 RVT).

Skew after routing: the estimate against the extraction
-------------------------------------------------------

The tree builder balances the tree on the placement estimate, so we timed the sign-off layout's
own database (eco_fix 6_final.odb) again with that estimate in place of the extraction
(``make check-clock-tree`` with no CHECK_CLOCK_SPEF, build/clock_check_port_est) and set it beside
the check above, which read the flow's extraction of the same database:

=================================  ===============  ===============  ===============  ===============
clk register clock pins            estimate, slow   extracted, slow  estimate, fast   extracted, fast
=================================  ===============  ===============  ===============  ===============
mean (ps)                          735.1            820.8            471.7            560.0
5th to 95th percentile (ps)        700.4 to 775.3   792.1 to 851.9   453.1 to 489.1   534.8 to 603.3
skew over all registers (ps)       113.4            140.5            61.9             134.3
=================================  ===============  ===============  ===============  ===============

The same cells and wires read 86 ps later at SS and 88 ps later at FF once extracted, and at FF
the skew doubles. A build-only script (not kept) read the arrival at every clock net's driver and
loads on the sign-off run's export, once on the estimate and once on its SS extraction. Over the
3,811 clock nets the drivers' own delay moved by 0.3 ps on average, so the estimate's capacitance
holds, while the wire delay from driver to farthest load grew by a median factor of 1.41 to 1.47
in every band of length, with a 10th to 90th percentile of 0.8 to 2.0 on nets over 5 ps. The
worst were the long nets below the root gates (clk_banks from 30.1 to 77.0 ps, clk_layer from
26.4 to 62.7 ps, clk_report from 24.7 to 51.7 ps). The difference builds up down the tree: 22 ps
after the trunk, about 40 ps at 300 to 400 ps of arrival and 92 to 99 ps at the leaves.
flow/parasitics.tcl estimates clock wires at M5's 19 ohm/um, while the routed clock nets also run
on M2 to M4 and through the via stacks to their pins, so the wire resistance is underestimated,
and by a different factor on each net. At FF, where wires are a larger share of the delay, that
scatter becomes most of the skew.

Two builder trials followed, each in a flow variant of its own from the fourth pass's placement
(``make cts-trial``).

- ctsbal, with -balance_levels, 3 threads: the builder reports ``[WARNING CTS-0132] -balance_levels
  is obsolete``, and the tree came out the same as the flow's (skew 97.0 ps at SS and 61.3 ps at
  FF on the estimate, as for the flow's 4_1_cts.odb). Its latency balancing through the clock
  gates already runs in every build (``[INFO CTS-0033] Balancing latency for clock clk``, 231
  delay buffers).
- ctsrc, with clock wires at 28 ohm/um (1.45 times M5's, the median ratio above) and M5's
  capacitance (``CTS_TRIAL_CLOCK_RC="0.028 0.1716"``, 8 threads): the tree was then routed
  (``make cts-trial-route``, global routing without overflow at 1,441,940 um, detailed routing
  to 3 violations in 1 h 16 min at 12 threads and 25.9 GB) and extracted by ``signoff``'s
  parasitics check (``make cts-trial-extract``). The flow's routed layout without the ECO
  (variant base, 5_route.odb) was extracted the same way to compare like with like.

=================================  ===================  ===================
clk, extracted 5_route             flow's tree (base)   ctsrc
=================================  ===================  ===================
mean, slow (ps)                    798.5                828.3
5th to 95th percentile, slow (ps)  764.6 to 837.0       796.4 to 858.7
skew over all registers, slow      171.9                206.4
mean, fast (ps)                    541.9                562.9
5th to 95th percentile, fast (ps)  506.6 to 592.0       527.5 to 604.5
skew over all registers, fast      131.2                138.5
register-path skew, slow / fast    -148.3 / -120.2      -149.0 / -110.9
=================================  ===================  ===================

With the correlated resistance the trial's tree database, on its own estimate, came within 17 ps
(SS) and 27 ps (FF) of the routed layout's extracted mean, against 61 and 70 ps for the flow's
tree, and the middle 90% of the registers
narrowed by 10 ps at SS and 8 ps at FF. Its repair after the tree met setup (+0.3 ps) and
stopped at the hold cap at -89.7 ps (on the accumulator's in_data registers) where the flow's tree
stopped at -40.0 ps, both on the flow SDC with placement estimates (rows in the runs table give
these figures before the SI step). The extremes grew, though, and the skew over all registers
rose to 206.4 ps at SS, so the per-net scatter, which no single resistance captures, still
decides the skew. Neither trial is taken, and the flow keeps its tree. Meeting the plan's 50 ps
needs a tree whose wires the router cannot stretch per net, for example the upper levels as a
fixed structure on M6 and M7 built before routing, which was not tried. Both trial databases stay
in build/ only.

Fifth pass
----------

The tree of the fifth pass (RTL with the wait for a COMMIT after a clk reset, the frozen outline)
ran through the same hooks in 13.7 minutes at 8 threads. Its own lines::

    clock join: CLK_2S on 1245 non-leaf clock nets, 2531 leaf nets on the default rule
    reset tap: 4 stages from clknet_2_0_0_clk_root_regs to clknet_1_0__leaf_clk_root (arrival 758.3 ps at SS, target 753.4, 48.4 um from the stages, 16 nets near)
    force tree: 13 pins moved for 237 clock gates
    port tap: 214 port registers, 213 later than 30.0 ps; 3 gates and 10 registers moved; worst +50.7 ps (u_gram_accumulator/port_first$_SDFFE_PN1P_) before, -29.2 ps (u_rst_clk/q2$_DFF_PN0_) after; mean 753.2 ps at SS

This tree put nearly all port registers late against its mean, so the port step moved the gates of
the accumulator's estimate port and of the report unit's output and skid registers, which the
third pass had not needed. Repair after the tree (flow SDC, both corners, placement parasitics):

=========================  ==========================  =================================
step                       before                      after
=========================  ==========================  =================================
setup                      98 endpoints, -48.8 ps      +0.2 ps, 61 cells resized, 2 buffers
hold, capped at 1.7%       1,762 endpoints             -62.8 ps, -7.1 ns, 2,771 buffers
SI pins alone              141 pins, -58.5 ps          none under the 10 ps margin, 262 buffers
=========================  ==========================  =================================

scripts/scan_shift.py on this tree database shifts every chain (17 chains, 23,708 flops). The own
clock-tree check was not run on this database.

On the fifth pass's sign-off layout (flow variant eco_fix, after the fourth round's port step and
swaps), ``make check-clock-tree CHECK_CLOCK_STAGE=6_final`` with CHECK_CLOCK_DB and
CHECK_CLOCK_SPEF naming its 6_final.odb and the flow's 6_final.spef (build/clock_check_p5) gave
6 passed and 7 failed::

    clk  slow insertion over 23569 clock pins: min 759.0, mean 825.4, max 897.7, p5 786.5, p50 824.1, p95 862.4 ps (no limit)
    FAIL  register clock pins on a tree buffer         23734 of 23744                     limit all
    FAIL  clk skew over all registers, slow            138.7 ps                           limit 50.0 ps
    FAIL  clk skew on register paths, slow             +103.4 ps over 46767 pairs         limit 50.0 ps
    PASS  clk port registers off the mean, slow        -17.4 ps over 214 registers        limit 30.0 ps
    PASS  clk port registers off the mean, fast        -27.8 ps over 214 registers        limit 30.0 ps
    FAIL  clk trunk in order and untouched             BUFx16f_ASAP7_75t_L, x = 59.8 to 239.8 um limit west pin to middle, held
    FAIL  RAM clock pins on own buffers, near the clk mean 2 of 10 RAMs, worst +72.3 ps       limit 10 of 10 within 50.0 ps
    PASS  CLK_2S on non-leaf clock nets                1252 of 1252 nets                  limit all, at least one

=============================================  =====================  ===================  ========
item                                           fifth pass             fourth pass          target
=============================================  =====================  ===================  ========
clk skew over all registers, SS / FF           138.7 / 119.2          140.5 / 134.3        50
clk skew on register paths, SS / FF            +103.4 / +92.7         -80.3 / -95.2        50
clk port registers off the mean, SS / FF       -17.4 / -27.8          -27.7 / -27.2        30
pclk port registers off the mean, SS / FF      -10.8 / -7.5           -9.2 / -5.8          30
RAM clock pins off the clk mean, SS            worst +72.3 (8 over)   worst +47.6          50
register clock pins not on a tree buffer       10                     5                    0
=============================================  =====================  ===================  ========

The port registers pass at both corners and every branch net carries CLK_2S. The eight Gram banks'
RAM clock pins stand 50 to 72 ps after the mean at SS (29 to 45 ps at FF), behind the banks' gates
and the own buffer of each RAM, where the fourth pass's tree had them within 47.6 ps. The skew
items, the trunk and the register clock pins on a gate's output (now ten, in the layer update) fail
as before. Sign-off's clocks check on the same layout (runs/signoff.rst, section Fifth pass) passed
14 of 16 items. It counts 230 clk port registers, the scan inputs' first flops among them, and
u_beam_scorer/n1_log[1] on scan_in[14] stands 60.7 ps after the mean at TT and 66.3 ps at FF against
the specification's 55.6 ps. The own set of 214 does not hold that register. The fourth round's
leaf split had moved it onto a buffer of its own.

Fifth pass, fifth round
~~~~~~~~~~~~~~~~~~~~~~~

scripts/check_clock_tree.tcl now takes the registers of the scan ports too, each traced with the
functional constraints (test_mode and scan_en held low). A first version also took the reset ports;
on the eco_fix layout above (build/clock_check_p5w) it then failed at SS on the clk-side presetn
synchronizer (u_rst_pclk_in_clk/q2, 59.9 ps early), a path bounded without clock latency, so the
reset ports were taken out again. The same run failed at FF on n1_log[1] (+66.3 ps over 233
registers), the register that sign-off had found, where the old set of 214 had passed.

The fifth round (flow variant eco_late, runs/signoff.rst, section Fifth pass: the fifth ECO round)
moved n1_log[1] to its gate's output behind ten buffers. ``make check-clock-tree
CHECK_CLOCK_STAGE=6_final`` on that layout with the flow's 6_final.spef (build/clock_check_p5b), before the
clock rule went on the buffers' inner nets, gave 4 passed and 9 failed::

    FAIL  clk skew on register paths, slow             -83.1 ps over 46767 pairs          limit 50.0 ps
    FAIL  clk port registers off the mean, slow        +33.3 ps over 230 registers        limit 30.0 ps
          u_beam_scorer/n1_log\[1\]$_DFF_P_ on scan_in[14]
    PASS  clk port registers off the mean, fast        -27.9 ps over 230 registers        limit 30.0 ps
    FAIL  CLK_2S on non-leaf clock nets                1252 of 1261 nets                  limit all, at least one
          without it: port_late_net_2 port_late_net_3 port_late_net_4 port_late_net_5 port_late_net_6

n1_log[1] is within the specification's 55.6 ps but over the plan's 30 ps at SS on the flow's
extraction (sign-off's read 33.3 ps too). The nine inner nets of the buffer chain are branches
without CLK_2S, which ``make eco-late-ndr`` then gave them.

On the sign-off layout (eco_late after ``make eco-late-ndr`` and its swaps, fill and GDS), the same
check with its 6_final.spef (build/clock_check_p5c) gave 5 passed and 8 failed::

    clk  slow insertion over 23569 clock pins: min 759.0, mean 825.3, max 897.7, p5 786.5, p50 823.9, p95 862.4 ps (no limit)
    clk  fast insertion over 23569 clock pins: min 510.4, mean 562.0, max 629.6, p5 538.7, p50 558.3, p95 607.6 ps (no limit)
    FAIL  register clock pins on a tree buffer         23734 of 23744                     limit all
    FAIL  clk skew over all registers, slow            138.7 ps                           limit 50.0 ps
    FAIL  clk skew on register paths, slow             -83.1 ps over 46767 pairs          limit 50.0 ps
    FAIL  clk port registers off the mean, slow        +33.0 ps over 230 registers        limit 30.0 ps
    PASS  clk port registers off the mean, fast        -27.9 ps over 230 registers        limit 30.0 ps
    FAIL  clk trunk in order and untouched             BUFx16f_ASAP7_75t_L, x = 59.8 to 239.8 um limit west pin to middle, held
    FAIL  RAM clock pins on own buffers, near the clk mean 2 of 10 RAMs, worst +72.4 ps       limit 10 of 10 within 50.0 ps
    PASS  CLK_2S on non-leaf clock nets                1261 of 1261 nets                  limit all, at least one

=============================================  =====================  =====================  ========
item                                           fifth round (eco_late) fourth round (eco_fix) target
=============================================  =====================  =====================  ========
clk skew over all registers, SS / FF           138.7 / 119.2          138.7 / 119.2          50
clk skew on register paths, SS / FF            -83.1 / -80.8          +103.4 / +92.7         50
clk port registers off the mean, SS / FF       +33.0 / -27.9 (230)    -17.4 / -27.8 (214)    30
RAM clock pins off the clk mean, SS            worst +72.4 (8 over)   worst +72.3 (8 over)   50
register clock pins not on a tree buffer       10                     10                     0
CLK_2S on branch nets                          1261 of 1261           1252 of 1252           all
=============================================  =====================  =====================  ========

The port registers meet the specification's 55.6 ps at every corner (sign-off's clocks check,
runs/signoff.rst), and n1_log[1] stays 3.0 ps over the plan's 30 ps at SS on the flow's extraction.
The largest register-path skew changed sign because the pairs launched from n1_log[1] no longer
lead; the skew over all registers, the RAM clock pins, the trunk and the registers on a gate's
output are as on the fourth round.
