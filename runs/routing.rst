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
