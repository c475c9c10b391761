Power and IR drop
=================

Both runs took the second pass's repaired tree database (4_cts.odb) with placement parasitics, since
no routed database exists yet. They are estimates for the routed block.

Power ratios
------------

``make power-ratios POWER_DB=.../4_cts.odb POWER_SPEF= POWER_WORK=build/power_cts`` ran the bench's
three workloads on the database's netlist (Verilator, zero delay) and read power at TT in OpenSTA
within each run's traffic window. The first attempt stopped in the RTL build::

    %Error-MODMISSING: rtl/clock_gate.sv:11:3: Cannot find file containing module: 'ICGx1_ASAP7_75t_L'

The script wrote cell models only for the cells of the netlist, and the tree sizes every ICGx1 gate
up to ICGx4, so the RTL's own gate had no model. It now adds the cells that the RTL names::

    run        window_ns  internal_mw  switching_mw  leakage_mw  total_mw  of_full  limit
    workload       42892       24.767        15.000      0.3937    40.161   100.0%
    partial        25268        5.685         3.377      0.4428     9.505    23.7%    45%
    idle           13332        1.131         0.247      0.5547     1.933     4.8%    15%
    POWER RATIOS PASS: idle 4.8%, partial 23.7% of full load

==============  ======================  ======================
ratio           placed, no tree         after the tree
==============  ======================  ======================
idle            2.3%                    4.8%
partial load    21.8%                   23.7%
==============  ======================  ======================

The clock tree raises idle power most, since its buffers toggle with the clocks running.

Static IR drop and the bump row
-------------------------------

``make ir-two-rows`` with the workload's instance power from that run (40.17 mW of cells and 38 mW
of banks at the specification's per-bank figures, 0.7 V) now also feeds the grid with the single
row at every position that the 50 um pitch allows. Each rail's bumps repeat every 100 um, so eight
first-VDD positions from 0 to 87.5 um cover every placement with either rail first. With the row as
it was configured for sign-off (first bump VDD at 25 um) the script failed::

    worst row position: at_0 VDD, 20.71 mV (2.96%); sign-off row (first bump VDD at 25.0 um): 19.41 mV
    ir_two_rows: the sign-off row is not at the worst position (at_0 VDD)
    IR TWO ROWS FAIL

===========  ==========  ==========
row          VDD drop    VSS drop
===========  ==========  ==========
x = 0        2.96%       2.68%
x = 12.5     2.91%       2.70%
x = 25       2.76%       2.77%
x = 37.5     2.83%       2.78%
x = 50       2.81%       2.83%
x = 62.5     2.90%       2.82%
x = 75       2.86%       2.78%
x = 87.5     2.85%       2.79%
two rows     1.94%       1.90%
===========  ==========  ==========

signoff/power_sources.toml was generated again with the first VDD bump at x = 0, the worst
position, and the script then passed::

    worst row position: at_0 VDD, 20.71 mV (2.96%); sign-off row (first bump VDD at 0 um): 20.71 mV
    IR TWO ROWS PASS: the two-row drop is within 2.4% on both rails and the sign-off row is at the worst position (the one-row figure is judged by sign-off)

Every position misses the 2.4% that the specification allows at full load, while two
rows meet it. The worst instance is the same for every position and both rows: a clock buffer at
(245.8, 118.5 um), in the channel between banks a2 and b2 at the north edge, 1.4 um from the die's
edge. The drop is therefore set by the grid in the bank channels rather than by the bumps'
distance. The placed database without the tree had given 2.15% and 2.28% with the row at 25 um.
The tree's buffers are the likely cause of the rise, since the worst instance is one of them, but we
have not separated it from the rest. Strengthening the grid in the
channels is the next step for the one-row case (the review's B3).
