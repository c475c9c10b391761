Routing
=======

First global routing
--------------------

The flow's global routing of the repaired tree database (4_cts.odb of the first pass, 12 threads)
with the upper clock nets held to M5 and M6 under double width and spacing did not converge. After
pin access (10 minutes) it ran 30 rounds to remove overflow, then took the wide rule off 50 clock nets
to relieve congestion and started again::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_gram_accumulator\/g_slot\[31\].gclk_slot
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk_2
    [INFO GRT-0102] Start extra iteration 11/30

It was stopped there, 55 minutes in, and the layer settings were tried side by side on the same
database, each with three rounds of overflow removal and no pin access (build-only script):

==============================================  ==========  =========  ==========  ===========
clock layers and rule                           overflow    M5 usage   M6 usage    wire (mm)
==============================================  ==========  =========  ==========  ===========
M5 to M6, CLK_2W2S on upper clock nets          not ended   n/a        n/a         n/a
M5 to M6, no wide rule                          862         9.3%       25.8%       1,427
M2 to M7, CLK_2W2S on upper clock nets          3           9.2%       24.3%       1,437
==============================================  ==========  =========  ==========  ===========

Held to M5 and M6 the clock nets crowd M6 (810 of the 862 overflows) where the Gram accumulator's
32 slot gates and the scorer's lane gates sit close together, while the design as a whole uses a
quarter of the routing resources and M7 less than 1%. The flow now lets clock nets use M2 to M7
with the wide rule kept, which gave 3 overflows after three rounds. The trunk therefore runs on
whatever layers the router picks between M2 and M7, not on M5 and M6 alone as the plan has it.

Global routing with clock nets on M2 to M7
------------------------------------------

The flow's global routing of the same database with the new layer setting (4 threads; pin access 25
minutes, routing 7) ended with no overflow after 7 rounds::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1260741        569218           45.15%             0 /  0 /  0
    M3             1758289        657017           37.37%             0 /  0 /  0
    M4             1354426        421606           31.13%             0 /  0 /  0
    M5             1366523        132053            9.66%             0 /  0 /  0
    M6              936500        228473           24.40%             0 /  0 /  0
    M7              941545         10259            1.09%             0 /  0 /  0
    Total          7618024       2018626           26.50%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1442303 um

Repair after global routing was left out of this run. Detailed routing, the GDS and the sign-off
run on the routed database have not been done in this pass: the database carries the hold and reset
misses of the clock tree, and the next pass starts again from synthesis with the chains stitched by
clock branch.

Second pass: global routing
---------------------------

The second pass's repaired tree database (12 threads) routed globally with no overflow after six
rounds, in 22 minutes of which pin access took 14::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1260819        577836           45.83%             0 /  0 /  0
    M3             1758289        675456           38.42%             0 /  0 /  0
    M4             1354426        428962           31.67%             0 /  0 /  0
    M5             1366523        140596           10.29%             0 /  0 /  0
    M6              936500        228378           24.39%             0 /  0 /  0
    M7              941545         10533            1.12%             0 /  0 /  0
    Total          7618102       2061761           27.06%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1472775 um
    [INFO ANT-0002] Found 0 net violations.

Second pass: detailed routing
-----------------------------

Detailed routing needs more memory than the machine's 48 GB leave free. The first attempt (12
threads, with the machine's jemalloc preloaded, pin access 7 minutes) grew from 4.4 GB to 32.5 GB
by about a fifth of the first round::

    Completing 10% with 0 violations.
    elapsed time = 00:04:11, memory = 18672.39 (MB).

It was stopped before the machine ran out. A test on the same database with the stock allocator and
without the router's maze log (12 threads, nothing written) grew alike, 19.0 GB at 10% and 33.8 GB
at 20%, and then held near 41.7 GB for two minutes. A 24 GB swap file was added to the machine and
the run was started again as the first attempt.

The first round was slow and left many violations. Its progress lines (12 threads)::

    Completing 10% with 0 violations.
    elapsed time = 00:04:04, memory = 18682.32 (MB).
    Completing 50% with 27256 violations.
    elapsed time = 00:31:24, memory = 41344.70 (MB).
    Completing 80% with 73212 violations.
    elapsed time = 01:20:36, memory = 13850.45 (MB).
    Completing 90% with 73212 violations.
    elapsed time = 01:40:16, memory = 32765.09 (MB).

Memory swings between about 13 and 41 GB within the round, and the tenths in which it peaked above
the free memory took 14 to 18 minutes against 4 to 9 before. Some swap was in use then (2.3 GB), so
part of the slowdown is likely paging; the rest is the crowded middle of the strip, where the
violations start. We did not separate the two.

Global routing with less of M2
------------------------------

Detailed routing spends its time where M2 is crowded, and global routing uses 46% of M2 against 27%
overall. A trial on the second pass's tree database (build-only script, no pin access, 2 threads)
set the layer adjustments to 0.5 on M2, 0.4 on M3 and 0.2 on M4 to M7 in place of 0.25 on all:

=====  =====================  =====================
layer  demand, 0.25 on all    demand, 0.5/0.4/0.2
=====  =====================  =====================
M2     577,836 (45.8%)        429,958 (51.4%)
M3     675,456 (38.4%)        587,164 (43.6%)
M4     428,962 (31.7%)        518,511 (37.9%)
M5     140,596 (10.3%)        218,016 (15.8%)
M6     228,378 (24.4%)        280,758 (26.4%)
M7     10,533 (1.1%)          19,319 (1.8%)
=====  =====================  =====================

The percentages are of each layer's resources after the adjustment, so M2's rises while its demand
falls. It ended with no overflow and 1,468 mm of wire (1,473 mm before), with a quarter less demand
on M2.
Whether detailed routing then runs faster has not been measured.

Second pass: end of the first detailed-routing round
----------------------------------------------------

The first round ended after 1 hour 58 minutes with 109,058 violations and a peak of 46.1 GB::

    [INFO DRT-0199]   Number of violations = 109058.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing      324      0   6737      0   7126      0   4773      0    782      0    170      0      3
    Rect Only            0      0   8498      0   2484      0   1442      0   2517      0     97      0      0
    Short                0      3   8832    418   4053    101   1898     33    156     16    247      0      1
    eolKeepOut           0      0  24183      0   4060      0   3756      0    577      0     99      0      6
    [INFO DRT-0267] cpu time = 22:49:55, elapsed time = 01:58:23, memory = 3364.96 (MB), peak = 46107.51 (MB)

Two thirds of them are on M2 (eolKeepOut, shorts, spacing and rect-only), which is where global
routing put 46% of its demand. The second round then took 28 minutes for its first tenth::

    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 10% with 109058 violations.
        elapsed time = 00:28:16, memory = 22819.38 (MB).

At that rate the round alone would take over four hours, so the run was stopped there, 2 hours
35 minutes in, and no routed database exists from this pass. The lighter M2 of the trial above is the first thing to try before
the next detailed route; running with fewer threads, so that the peak stays within memory, is the
second.

Next steps for routing
----------------------

The layout picture after the tree (runs/4_cts.png) shows the cells packed into blocks at the
placement density of 0.62, against 54% utilization, with empty rows at the west end and along the
edges. A target density nearer the utilization spreads the cells over the whole core, and the
lighter M2 setting above moves global demand to M4 and M5. Both are to be judged at placement and
global routing, and the detailed route then run at a thread count whose peak fits in memory.

A placement trial at a target density of 0.55 (from the second pass's floorplan, global placement
only, 6 threads, 18 minutes) spread the cells over the core, but the same global route on it gave
1,495 mm of wire against 1,393 mm at 0.62, 453,131 of demand on M2 against 406,737, and needed six
rounds to remove overflow against four. Judged at global routing it is worse, so the density stays
at 0.62. The lighter M2 setting is now the flow's (flow/fastroute.tcl), for the next pass.

The wide clock rule in detailed routing
---------------------------------------

The second pass's first round spent its time and its violations in the middle of the strip. The same
globally routed database was routed again with the wide rule taken off the 1,219 upper clock nets
(12 threads, jemalloc, first round only, stopped at 60%). The progress lines side by side:

========  ================================  ================================
progress  CLK_2W2S on M2 to M7              no wide rule
========  ================================  ================================
30%       15 min 31 s, 27,256 violations    7 min 21 s, 12,586 violations
50%       31 min 24 s, 27,256 violations    13 min 19 s, 12,586 violations
60%       48 min 57 s, 53,142 violations    18 min 8 s, 23,901 violations
========  ================================  ================================

The rule more than doubled both the time and the violations. Peak memory was the same (41.6 GB at
50% against 41.3 GB), so it is not what fills the memory. The rule now doubles width and spacing on
M4 to M7 only, and M2 and M3, where the nets reach the buffers' and gates' pins, keep the default
(flow/clock_join.tcl). This applies from the third pass.

Third pass: global routing
--------------------------

The third pass's tree database, with the wide rule on M4 to M7 and the layer adjustments of 0.5 on
M2, 0.4 on M3 and 0.2 above, routed globally with no overflow in 9.5 minutes (12 threads, jemalloc)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              836673        414914           49.59%             0 /  0 /  0
    M3             1347314        574515           42.64%             0 /  0 /  0
    M4             1368099        498991           36.47%             0 /  0 /  0
    M5             1378228        210599           15.28%             0 /  0 /  0
    M6             1063535        269230           25.31%             0 /  0 /  0
    M7             1072791         15824            1.48%             0 /  0 /  0
    Total          7066640       1984073           28.08%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1446113 um
    [INFO ANT-0002] Found 0 net violations.

M2 carries 414,914 of demand against 577,836 on the second pass, and the wire is 2% shorter. The
platform has no antenna diode (GRT-0246), so antenna repair can only move wires to other layers.

Third pass: detailed routing
----------------------------

The third pass's detailed routing (12 threads, jemalloc, five rounds) took 6 minutes for pin access
and 39 minutes for its first round, against 1 hour 58 minutes on the second pass, and peaked at
25.1 GB against 46.1 GB::

    [INFO DRT-0199]   Number of violations = 52548.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    626      0    278      0     48      0     13      0
    EOL                  0      0   2417      0    350      0    308      0     18      0      1      0      2
    Metal Spacing      307      0   1024      0   2294      0   1759      0     98      0     23      0      3
    Recheck             34      0   9011      0   5402      0   1440      0    275      0     50      0      3
    Rect Only            0      0      0      0      0      0    508      0    463      0     12      0      2
    Short                0      1   4380    137    973     51   1085     18     84     16    154      2      2
    eolKeepOut           0      0  15900      0   1246      0   1630      0     85      0      7      0      6
    [INFO DRT-0267] cpu time = 07:36:13, elapsed time = 00:39:15, memory = 4875.07 (MB), peak = 25143.64 (MB)

The first round left 52,548 violations against 109,058, of which 16,213 are rechecks. M2's
eolKeepOut (15,900) is now the largest group, with the wide rule's rect-only misses gone from M2
and M3. The rounds that followed:

=====  ==========  ==========
round  minutes     violations
=====  ==========  ==========
1      39          52,548
2      55          7,809
3      36          5,727
4      20          870
5      6           521
6      6           441
=====  ==========  ==========

The stage took 2 hours 51 minutes in all (peak 25.9 GB) and stopped, as set, after six rounds with
441 violations::

    Viol/Layer          M3     M4     M5     M6
    EOL                  0      1      0      0
    Metal Spacing        3     17      1      1
    Rect Only            0     51    351     12
    eolKeepOut           0      4      0      0
    [INFO ANT-0001] Found 0 pin violations.

Total wire is 1,150 mm, with no antenna violation. 414 of the 441 are rect-only misses on M4 to M6,
where the wide clock rule now applies, so they are likely the wide wires' joints. The ECO stage's
route, which goes on for up to 30 rounds, is where they are to be cleared.

Fourth pass: global and detailed routing
----------------------------------------

The fourth pass took the frozen RTL through synthesis again with three changes to the flow: the
scan ports get buffers after stitching (flow/scan_stitch.tcl), the trunk's supplies are joined
before it is held, and the clock rule CLK_2S keeps double spacing on M4 to M7 at the minimum width
(flow/clock_join.tcl), since the deck bars M4 to M7 widths at even multiples of the minimum and bends
on M4 and M5. Global routing (12 threads, jemalloc) took 7 minutes 51 seconds with no overflow::

    M2              836688        415911           49.71%             0 /  0 /  0
    Total          7066655       1989547           28.15%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1450940 um

Detailed routing (12 threads, jemalloc, six rounds as set) took 1 hour 10 minutes against 2 hours
51 minutes on the third pass, peaked at 25.3 GB, and ended clean::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1151854 um.
    Total number of vias = 1744148.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

=====  ==========  ==========  ==========================
round  minutes     violations  third pass (violations)
=====  ==========  ==========  ==========================
1      18          50,099      52,548
2      23          6,585       7,809
3      16          4,428       5,727
4      7           191         870
5      1.5         8           521
6      0.1         0           441
=====  ==========  ==========  ==========================

The first round's violations are nearly the third pass's, but the rounds that repair them converge:
with the wide rule gone, the rect-only misses at the wide wires' joints (414 of the third pass's
last 441) no longer arise, and the last rounds have nothing left on M4 to M6.

Fourth pass: detailed route after the ECO
-----------------------------------------

The fifth run of the ECO stage (runs/signoff.rst) took the wires off every signal net after its
edits (ECO_ROUTE = all) and routed all 161,941 nets again from the incremental global route, at 14
threads: 18 rounds in 1 hour 13 minutes, peak 33.6 GB, and no violation at the end::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1156926 um.
    [INFO ANT-0002] Found 0 net violations.

=====  ==========  ==========  ==========================
round  minutes     violations  flow's route (violations)
=====  ==========  ==========  ==========================
1      19.0        49,931      50,099
2      25.8        6,550       6,585
3      15.7        4,612       4,428
4      7.7         182         191
5      2.0         9           8
6      0.1         3           0
7-17   under 1     2           n/a
18     0.2         0           n/a
=====  ==========  ==========  ==========================

The wire is 5,072 um (0.4%) longer than the flow's route, for 2,924 more cells.

Fourth pass: detailed route of the sixth ECO run
------------------------------------------------

The sixth run of the ECO stage (runs/signoff.rst) routed all 161,942 signal nets again after its
edits, at 14 threads: six rounds in 57 minutes, peak 33.6 GB, and no violation at the end::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1156935 um.
    [INFO ANT-0002] Found 0 net violations.

=====  ==========  ==========  ==========================
round  minutes     violations  flow's route (violations)
=====  ==========  ==========  ==========================
1      16.6        50,351      50,099
2      18.1        6,630       6,585
3      13.1        4,827       4,428
4      7.3         184         191
5      1.7         9           8
6      under 0.1   0           0
=====  ==========  ==========  ==========================

The stage now writes its database before its closing extraction, and the DEF written from that
5_route.odb holds 293,706 min-area patch rectangles (290,158 on the flow's route; none on the fifth
run's database, runs/signoff.rst).

Fifth pass
----------

The fifth pass routes the RTL with the wait for a COMMIT after a clk reset, in the frozen outline,
with the fourth pass's flow. Global routing (12 threads, jemalloc) took 6 minutes 31 seconds with
no overflow::

    M2              836886        419523           50.13%             0 /  0 /  0
    Total          7066853       1986870           28.12%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1451925 um

Detailed routing (12 threads, jemalloc, six rounds as set) took 1 hour 24 minutes, part of it beside
a CI run on a clean clone, peaked at 25.3 GB and ended clean::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1150491 um.
    Total number of vias = 1753086.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

=====  ==========  ==========  ==========================
round  minutes     violations  fourth pass (violations)
=====  ==========  ==========  ==========================
1      23          49,777      50,099
2      29          6,206       6,585
3      20          4,695       4,428
4      9           169         191
5      1.7         20          8
6      0.5         0           0
=====  ==========  ==========  ==========================

The routed database, drawn by ``make picture-route`` (signal nets, supplies hidden):

.. image:: 5_route_fifth.png
