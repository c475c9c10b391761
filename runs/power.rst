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

Drop by layer on the third pass's tree
--------------------------------------

We took a copy of the third pass's repaired tree database (4_cts.odb) with placement parasitics.
Instance power came from a run-time copy of ``scripts/power_ratios.py``, set to 2 threads and the
workload alone, on that copy with an empty POWER_SPEF. No idle or partial ratio was measured, and
the copy stopped at the ratio step for want of them. It gave 39.74 mW of
cells, and with 38 mW of banks the grid carries 77.75 mW. ``scripts/ir_two_rows.tcl``
(a copy at 2 threads, IR_POSITIONS = 0, so the sign-off row alone) then read::

    one_row   VDD        13      18.06     2.58  u_gram_banks/u_bank_a2/u_macro_clk_buf (245.3490, 118.5300)
    one_row   VSS        15      16.86     2.41  u_gram_banks/u_bank_a1/u_macro_clk_buf (192.9150, 118.2600)
    two_rows  VDD        29      11.77     1.68  clkload387 (192.9150, 117.9900)
    two_rows  VSS        29      11.71     1.67  u_gram_banks/u_bank_a2/u_macro_clk_buf (245.3490, 118.8000)

The third pass's tree gives 2.58% where the second pass's gave 2.96%, and the worst instance is
again a clock buffer in the top row at the west end of a bank channel (a2/b2 for VDD, a1/b1 for
VSS). To see where the drop builds up, the same analysis was rerun with the grid removed and rebuilt
from an unchanged copy of flow/pdn.tcl (it read 18.06 and 16.86 mV again), and each layer's node
voltages were written at 1 um resolution. Along the path to the worst VDD instance:

===============================================  ========
node                                             VDD drop
===============================================  ========
M9 midway between two VDD bumps, on the row      12.2 mV
M9, M8 and M7 above the instance                 14.9 mV
M5 strap that feeds the top row (x = 249.8 um)   15.4 mV
M1 and M2 rail at the instance (x = 245.3 um)    18.1 mV
===============================================  ========

M8 and M9 therefore carry 14.9 of the 18.06 mV. Most of it builds up along the row between two
VDD bumps, 100 um apart, and about 3 mV more on the way to the north edge. The M7 to M5 stack adds
0.5 mV. The channel's rails add the last 2.7 mV, and only at its west end. The rows of the a2/b2
channel start at x = 245.0 um, while the nearest M5 straps of each rail sit at 244.4 um (over
the halo, where no rail runs) and at 249.8 um. The top rail is therefore fed from one side only,
through 4.5 um of 18 nm M1 and M2, and the banks' clock buffers sit at that end, beside the
macros' pins. Rows below the top two stay at 15.3 to 15.5 mV. The M5 pitch of 5.4 um
does not divide the bank pitch of 52.44 um, so each channel ends at a different distance from its
last strap (1.6, 3.2, 4.8 and 0.9 um at the west ends of the four gram-bank channels).

Grid variants
-------------

Each variant removed the grid's special wires and pins from the copy, rebuilt the grid from a
changed copy of flow/pdn.tcl, ran global_connect and analysed both rails with the sign-off row
(first VDD bump at x = 0, every M9 strap of the bump's rail under its 16 um pad). Track use counts
the routing tracks in the five bank channels that a strap blocks at the layer's spacing.

=========================================  ========  ========  ======  ======  ======
grid                                       VDD       VSS       M5      M6      M7
=========================================  ========  ========  ======  ======  ======
present grid, rebuilt                      2.58%     2.41%     8.3%    16.1%   13.4%
M5 pitch halved to 2.7 um                  2.33%     2.18%     17.2%   16.1%   13.4%
M8 and M9 at 0.496 um, 0.04 um spacing     2.14%     2.09%     8.3%    16.1%   13.4%
M9 alone at 0.496 um, 0.04 um spacing      2.12%     2.06%     8.3%    16.1%   13.4%
=========================================  ========  ========  ======  ======  ======

Halving the M5 pitch puts a strap within 2.7 um of every channel end and cuts the rail's part at
the worst instance from 2.7 to 1.3 mV, but it doubles M5's track use in the channels, where the
read buses leave the banks. M8's spacing table asks 0.04 um beside a strap under 0.5 um wide, and
0.5 or 1.0 um beside a wider one (M9 has the same table), so narrow straps cover 46% of each layer
for each rail, against 31% with the present 1.6 um straps at 1.0 um spacing. On both layers that
cuts the M9 node above the worst instance from 14.9 to 11.8 mV. Each pad then sits over 15 M9
straps of its rail instead of 3, so the feed points grow from 13 and 15 to 66 and 75. M9 alone
does as well (11.6 mV at that node), so the gain comes from M9 and its feed points, and narrow M8
straps add nothing. With narrow M9 straps, two rows read 1.34% (VDD) and 1.35% (VSS) against 1.68%
and 1.67%. The trials place the two rows by the script's rule, and on the present grid they gave
the script's figures. The M5 to M8 straps are left as they are.

We take the narrow M9 straps for the next pass and keep M8 as it is. Halving the M5 pitch and
narrowing the M9 straps both bring the one-row drop within 2.4%, but only the change on M9, which
carries power alone, costs no signal track. It leaves 2.0 mV (0.28%) of margin on VDD (14.84 mV),
and the rail's 2.7 mV at the channel's west end is still there. The layout now being routed keeps
the present grid. The change moves every M9 strap, so signoff/power_sources.toml must be generated
again from the new floorplan. The new straps have not been through the sign-off DRC deck, and
neither has the spacing of 0.04 um between VDD and VSS on M9. The figures rest on
placement parasitics and typical-only SRAM models, so they are estimates.

The narrow M9 straps against the sign-off deck
----------------------------------------------

Before the fourth pass the platform's DRC deck was read for M9's spacing rules. It measures
spacing by the length of the facing edges, not by the straps' width: two M9 edges of 1 um or longer
must stand 1.0 um apart (its rule M9.S.8), and edges of 0.5 to 1 um 0.5 um apart (M9.S.7). The
straps of the variant above are as long as the core is high, so their 0.04 um spacing breaks M9.S.8
on every pair; the 0.04 um figure came from the technology LEF's width-based table, which the deck
does not follow. The variant is therefore not taken, and the fourth pass keeps the present grid
(1.6 um straps at 1.0 um spacing, which the third pass's DRC run passed on M8 and M9). Of the
variants measured, only the halved M5 pitch meets 2.4% on the tree database (2.33% VDD); it doubles
M5's track use in the bank channels and adds a via stack through M3 and M4 at every second strap,
and it has not been routed. The one-row drop stays open for the fourth pass.

Fourth pass, routed layout
--------------------------

Both own scripts ran on the fourth pass's routed layout without the ECO (flow variant base), with
the instance power and the TT extraction of the run of the drc, ir and lvs checks recorded in
runs/signoff.rst.

Power ratios. ``make power-ratios`` on the flow's 6_final.odb stopped with "the parasitics of
workload do not fit the database": the flow's database escapes the slash in the gated clock nets'
names (``clknet_3_3__leaf_u_gram_accumulator\/gclk_old``), the SPEF does not, and the timer reported
the SPEF's lines for those nets as naming no net (STA-1650). On sign-off's export of the same layout
(layout/final.odb of that run), whose names the SPEF was written from, it passed::

    run        window_ns  internal_mw  switching_mw  leakage_mw  total_mw  of_full  limit
    workload       42892       24.685        16.689      0.3933    41.767   100.0%
    partial        25268        5.639         3.771      0.4448     9.855    23.6%    45%
    idle           13332        1.102         0.345      0.5555     2.002     4.8%    15%
    POWER RATIOS PASS: idle 4.8%, partial 23.6% of full load

The SRAM macros (24.5 mW at full load) are not counted. The Makefile now points POWER_DB at a sign-off
run's export.

Static drop. The ir check of that run read 3.53% on VDD and 3.33% on VSS with one bump row, against
2.4%. ``make ir-two-rows`` with that run's instance power (cells 40.68 mW, banks 38.00 mW) read
2.54% on VDD for the sign-off row, 2.55% at the worst position (62.5 um), and 1.67% (VDD) and 1.63%
(VSS) with two rows; it passed. Its solver reads about one point below the ir check, whose figure
is the one that counts. The worst nodes lie at the Gram banks' clock buffers and macros in the
middle of the strip (u_gram_banks/u_bank_a1 and a2). The one-row drop stays open.

Fourth pass, the ECO's layout
-----------------------------

``make power-ratios POWER_WORK=build/power_eco`` on the export of the sign-off run of the fifth ECO
run's layout (flow variant eco; layout/final.odb and its TT extraction, runs/signoff.rst), which
fails drc and lvs, so these figures describe a layout that is not the sign-off candidate::

    run        window_ns  internal_mw  switching_mw  leakage_mw  total_mw  of_full  limit
    workload       42892       24.793        16.745      0.3971    41.936   100.0%
    partial        25268        5.685         3.796      0.4493     9.930    23.7%    45%
    idle           13332        1.102         0.346      0.5611     2.008     4.8%    15%
    POWER RATIOS PASS: idle 4.8%, partial 23.7% of full load

The 2,924 hold and slew buffers add 0.17 mW (0.4%) at full load to the layout without the ECO.

``make ir-two-rows POWER_WORK=build/power_eco`` on the same export passed: the project's solver read
2.57% on VDD for the sign-off row, 2.57% at the worst position (62.5 um), and 1.69% (VDD) and 1.65%
(VSS) with two rows. The ir check of the same sign-off run read 3.54% on VDD (24.8 mV at
u_gram_banks/u_bank_a2/u_macro) and 3.33% on VSS, as without the ECO.

Fourth pass, the sign-off layout (sixth ECO run)
------------------------------------------------

``make power-ratios POWER_WORK=build/power_eco8`` on the export of the sign-off run of the sixth
ECO run's layout (flow variant eco, the sign-off layout; runs/signoff.rst)::

    run        window_ns  internal_mw  switching_mw  leakage_mw  total_mw  of_full  limit
    workload       42892       24.796        16.742      0.3989    41.937   100.0%
    partial        25268        5.685         3.794      0.4512     9.931    23.7%    45%
    idle           13332        1.102         0.345      0.5633     2.010     4.8%    15%
    POWER RATIOS PASS: idle 4.8%, partial 23.7% of full load

``make ir-two-rows POWER_WORK=build/power_eco8`` on the same export passed: two rows drop 1.69% on
VDD and 1.65% on VSS, and among the row positions the pitch allows the worst is 2.57% on VDD
(62.5 um), 18.02 mV against 17.99 mV for the sign-off row, so the sign-off row stands within
0.03 mV of the worst. The ir check of the same sign-off run read 3.54% on VDD (24.8 mV at
u_gram_banks/u_bank_a2/u_macro) and 3.33% on VSS with one row; the two solvers differ as on the
earlier layouts.

Threshold-swap round with RVT (sign-off layout)
-----------------------------------------------

``make power-ratios`` with POWER_DB and POWER_SPEF naming a copy of the export and TT extraction of
the full sign-off run of the eco_vt layout with its 58 swaps (runs/signoff.rst, RVT at the slow end
of the hold step), POWER_WORK=build/power_rvt::

    run        window_ns  internal_mw  switching_mw  leakage_mw  total_mw  of_full  limit
    workload       42892       24.806        16.743      0.3998    41.948   100.0%
    partial        25268        5.687         3.795      0.4525     9.934    23.7%    45%
    idle           13332        1.102         0.345      0.5647     2.011     4.8%    15%
    POWER RATIOS PASS: idle 4.8%, partial 23.7% of full load

``make ir-two-rows`` on the same export passed with the figures of the sixth ECO run: two rows drop
1.69% on VDD and 1.65% on VSS, the sign-off row 2.57% on VDD by the project's solver, within 0.03
mV of the worst row position (62.5 um). The ir check of that sign-off run read 3.54% on VDD and
3.33% on VSS with one row. The 28 RVT cells leave leakage and total power as they were (103.31 mW
in the power check against 103.33 mW).

Fourth ECO round (sign-off layout)
----------------------------------

``make power-ratios`` with POWER_DB and POWER_SPEF naming a copy of the export and TT extraction of
the full sign-off run of the eco_fix layout (runs/signoff.rst, the fourth ECO round),
POWER_WORK=build/power_fix::

    run        window_ns  internal_mw  switching_mw  leakage_mw  total_mw  of_full  limit
    workload       42892       24.817        16.739      0.4001    41.956   100.0%
    partial        25268        5.692         3.794      0.4527     9.938    23.7%    45%
    idle           13332        1.105         0.345      0.5650     2.014     4.8%    15%
    POWER RATIOS PASS: idle 4.8%, partial 23.7% of full load

``make ir-two-rows`` on the same export passed: two rows drop 1.69% on VDD and 1.65% on VSS, and the
sign-off row (2.57% on VDD by the project's solver, 18.00 mV) is within 0.02 mV of the worst row
position (62.5 um, 18.02 mV). The ir check of that sign-off run read 3.54% on VDD and 3.33% on VSS
with one row, as on the earlier layouts.

Bank power in the ir check, and the pads' feed points
-----------------------------------------------------

The project's solver had read about one point below the ir check on every layout. A run-time copy
of ``scripts/ir_two_rows.tcl`` on the export of the fourth ECO round's full sign-off run, with each
bank's power taken as its Liberty power plus the figure of power.macro_mw, reproduced the check to
the hundredth (3.54% on VDD, 3.33% on VSS, the same worst instances). The check therefore adds
power.macro_mw to the banks' Liberty power, as its settings describe, and loads each 256x64 bank
with about 6.5 mW (2.5 mW of Liberty power and 4 mW) and each 128x64 bank with about 5.2 mW. Its
grid carries 103.31 mW, of which 62.46 mW are banks, where the specification asks for 4 mW per
256x64 bank and 3 mW per 128x64 bank, 38 mW in all, and 78.85 mW in total. The limit's
power.macro_mw misstates the specification's bank power under this reading, so the ir row in
signoff/pending says so. The locked limit is left as it is.

The feed points were also one M9 node per strap on the centerline. A bump's 16 um pad covers 16 um
of each strap under it, and the pad's vias to M9 fill its footprint, so the pad now feeds a node
every strap width along each strap (ten per strap, 130 VDD and 150 VSS points in
signoff/power_sources.toml, written by ``make power-sources``). ``scripts/ir_two_rows.tcl`` places
its row positions and two rows the same way.

The four combinations, on that export, with the row of signoff/power_sources.toml (first VDD bump
at x = 0):

==============================  ==================  ==================
bank power                      centerline nodes    pad footprint
==============================  ==================  ==================
specification (38 mW)           2.54% / 2.43%       1.98% / 1.99%
Liberty plus 4 and 3 mW         3.54% / 3.33%       2.78% / 2.72%
==============================  ==================  ==================

(VDD / VSS.) At the specification's bank power the one-row drop is within 2.4% on both rails with
the pad's footprint. At the check's bank power it is not, and the worst node moves from the Gram
banks' clock buffers at the north edge to the macros themselves (u_gram_banks/u_bank_a2/u_macro
for VDD).

We also measured M8 and M9 at their widest. The deck's maximum width for both is 2.0 um (its rules
M8.W.5 and M9.W.5), and edges of 1 um or longer stand 1.0 um apart, so 2.0 um straps at a 6.0 um
pitch give each rail 33.3% of the layer against 30.8% now. A copy of the export with the grid
removed and rebuilt from a changed copy of flow/pdn.tcl (the unchanged copy, rebuilt the same way,
read the figures above exactly) read 2.64% on VDD and 2.62% on VSS at the check's bank power with
the pad's footprint, 5% below the present grid. That does not bring the check within 2.4%, and the
grid is built at the floorplan, so the present 1.6 um straps stay for this layout and the change
is left to the next pass from the floorplan.

The sign-off layout with the clock rule on the split branches
-------------------------------------------------------------

``make power-ratios POWER_WORK=build/power_ndr`` on the export and TT extraction of the full
sign-off run of that layout (runs/signoff.rst, the clock rule on the split branches)::

    run        window_ns  internal_mw  switching_mw  leakage_mw  total_mw  of_full  limit
    workload       42892       24.817        16.737      0.4001    41.954   100.0%
    partial        25268        5.692         3.794      0.4527     9.938    23.7%    45%
    idle           13332        1.105         0.345      0.5650     2.014     4.8%    15%
    POWER RATIOS PASS: idle 4.8%, partial 23.7% of full load

The ir check of that run, with the pads' footprint as feed points, read 2.776% on VDD (19.4 mV at
u_gram_banks/u_bank_a2/u_macro) and 2.720% on VSS (19.0 mV at u_gram_banks/u_bank_b1/u_macro),
against 2.4%, and stays open.

``make ir-two-rows POWER_WORK=build/power_ndr``, with the specification's bank power (cells
41.96 mW, banks 38.00 mW), first ran with row positions from 50 um on that began at their first VDD
bump and so left out the VSS bump 50 um west of it, which still sits over the die. Its worst case
was such a row (87.5 um, VSS 2.04%). The script now runs each row on westward while a pad still
reaches the die, and the second run passed::

    one_row   VDD       130      14.02     2.00  u_gram_banks/u_bank_a2/u_macro_clk_buf (245.3490, 118.5300)
    one_row   VSS       150      14.02     2.00  u_gram_banks/u_bank_a1/u_macro_clk_buf (192.9150, 118.2600)
    two_rows  VDD       290       8.62     1.23  u_gram_banks/u_bank_a1/u_macro_clk_buf (192.9150, 117.9900)
    two_rows  VSS       290       8.51     1.22  u_gram_banks/u_bank_a2/u_macro_clk_buf (245.3490, 118.8000)
    worst row position: at_62.5 VDD, 14.14 mV (2.02%); sign-off row (first bump VDD at 0 um): 14.02 mV
    IR TWO ROWS PASS: the two-row drop is within 2.4% on both rails and the sign-off row is at the worst position (the one-row figure is judged by sign-off)

The sign-off row stands 0.12 mV below the worst position, within the script's 0.5 mV. Every
position lies between 1.84% and 2.02% at the specification's bank power, so the one-row drop is
within 2.4% wherever the row falls, by this solver. The ir check, with the banks' Liberty power
added, is the figure that counts, and it is over.

M8 and M9 at the deck's widest on the sign-off layout
-----------------------------------------------------

The sign-off layout's M8 and M9 straps were 1.6 um wide, where the deck allows 2.0 um (its rules
M8.W.5 and M9.W.5) at the same 1.0 um spacing. Since both layers carry power alone and no signal is
routed above M7, the grid can be rebuilt on the routed database without touching a signal wire.
``make eco-fix-grid`` (flow/grid_upper.tcl) runs on the database after the clock rule step and before
the threshold swaps: it removes the supply wires, builds the grid again from flow/pdn.tcl with 2.0 um
straps at a 6.0 um pitch for the pair, and stops unless every supply shape up to M7 and V6 comes back
as it was. Its first two runs stopped on that comparison::

    grid upper: the rebuilt grid changed 89 and added 89 supply shapes up to M7 and V6
    grid upper: the rebuilt grid changed 45 supply shapes up to M7 and V6 beyond the M7 straps' ends

The M7 straps run from the first to the last M8 strap of their net, so their ends follow the new M8
straps. The first run compared them exactly. The stage now allows an M7 strap's ends to move only
outside the core rows, and flow/grid_check.py then holds each grown end against the routed M7 signal
wires and vias (0.5 um clear) and each shortened end against the supply vias. With the floorplan's
offset (0.5 um), the VSS M7 straps lost 0.2 um inside the core rows, which the second run stopped
on. An offset of 0.7 um puts the first and last VSS M8 straps where the floorplan's were, so the
VSS M7 straps keep their ends, and the 44 VDD M7 straps grow by 0.4 um above the core rows::

    grid upper: 44 M7 straps with moved ends, all outside the core rows; other supply shapes up to M7 and V6 unchanged
    grid upper: M8, 40 straps 2.0 um wide
    grid upper: M9, 159 straps 2.0 um wide
    grid check: 44 straps, 44 grown ends, 0 shortened ends, 2673 signal shapes on M7
    GRID CHECK PASS

flow/grid_check.py was seen to fail on tests/cases/grid_m7_ends_clash.txt, a made-up strap grown over
a routed M7 signal wire (``GRID CHECK FAIL``, six signal shapes near the grown end), and on a missing
database. ``make power-sources`` now reads the M9 straps of the sign-off layout's 6_final.odb, and
each pad covers two or three straps of its rail at the new pitch (96 VDD and 112 VSS points against
130 and 150). Before the threshold swaps ran again, a copy of the scratch solver used for the
earlier grid variants, at the check's bank power (the banks' Liberty power plus 4 and 3 mW), read
2.79% (VDD) and 2.74% (VSS) on the database before the stage and 2.64% and 2.62% after it.

The full sign-off run on the result (runs/signoff.rst, M8 and M9 at the deck's widest) read in its
ir check::

    fail drop/VDD: 2.6166 % (at most 2.4), 18.3 mV at u_gram_banks/u_bank_a2/u_macro (235.668, 97.968)
    fail drop/VSS: 2.6117 % (at most 2.4), 18.3 mV at u_gram_banks/u_bank_b1/u_macro (217.948, 97.584)

against 2.776% and 2.720% before, and its drc check passed on the new straps and V7 and V8 vias.
``make power-ratios POWER_WORK=build/power_grid`` on that run's export read idle 4.8% and partial
23.7%, as before. ``make ir-two-rows POWER_WORK=build/power_grid``, with the specification's bank
power (cells 41.96 mW, banks 38.00 mW)::

    one_row   VDD        96      13.03     1.86  u_gram_banks/u_bank_a2/u_macro_clk_buf (245.3490, 118.5300)
    one_row   VSS       112      13.43     1.92  u_gram_banks/u_bank_a1/u_macro_clk_buf (192.9150, 118.2600)
    two_rows  VDD       200       8.19     1.17  u_gram_banks/u_bank_a1/u_macro_clk_buf (192.9150, 117.9900)
    two_rows  VSS       208       8.07     1.15  u_gram_banks/u_bank_a2/u_macro_clk_buf (245.3490, 118.8000)
    worst row position: at_0 VSS, 13.43 mV (1.92%); sign-off row (first bump VDD at 0 um): 13.43 mV
    IR TWO ROWS PASS: the two-row drop is within 2.4% on both rails and the sign-off row is at the worst position (the one-row figure is judged by sign-off)

Every row position now lies between 1.76% and 1.92%. At the check's bank power the one-row drop stays
over 2.4%, so the ir item stays open. M8 and M9 now take all the metal their rules allow, the last of
the grid changes that the routed layout admits; the halved M5 pitch (2.33% on the third pass's tree
at the specification's bank power, against 2.58%) needs the flow run again from the floorplan and
has not been run.

The sign-off layout after the port step
---------------------------------------

The port step (runs/signoff.rst, section Port registers at both corners) added 87 buffers and left
the grid as it was. Its full sign-off run read in the ir check 2.6167% (VDD, 18.3 mV at the Gram
bank a2's macro) and 2.6119% (VSS), against 2.6166% and 2.6117% before, and 103.33 mW at full load.
``make power-ratios POWER_WORK=build/power_port`` on that run's export read idle 4.8% and partial
23.7% of full-load standard-cell power (POWER RATIOS PASS). ``make ir-two-rows
POWER_WORK=build/power_port``, with the specification's bank power (cells 41.98 mW, banks
38.00 mW), read the same drops as before::

    one_row   VDD        96      13.03     1.86  u_gram_banks/u_bank_a2/u_macro_clk_buf (245.3490, 118.5300)
    one_row   VSS       112      13.43     1.92  u_gram_banks/u_bank_a1/u_macro_clk_buf (192.9150, 118.2600)
    two_rows  VDD       200       8.19     1.17  u_gram_banks/u_bank_a1/u_macro_clk_buf (192.9150, 117.9900)
    two_rows  VSS       208       8.07     1.15  u_gram_banks/u_bank_a2/u_macro_clk_buf (245.3490, 118.8000)
    IR TWO ROWS PASS: the two-row drop is within 2.4% on both rails and the sign-off row is at the worst position (the one-row figure is judged by sign-off)

The fifth pass's sign-off layout
--------------------------------

On the export and TT extraction of the fifth pass's full sign-off run (runs/signoff.rst, section
Fifth pass), ``make power-ratios POWER_WORK=build/power_p5`` read::

    run        window_ns  internal_mw  switching_mw  leakage_mw  total_mw  of_full  limit
    workload       42892       24.952        16.679      0.3925    42.023   100.0%
    partial        25268        5.720         3.807      0.4423     9.970    23.7%    45%
    idle           13332        1.131         0.350      0.5519     2.033     4.8%    15%
    POWER RATIOS PASS: idle 4.8%, partial 23.7% of full load

The idle run now commits the defaults and sets ENABLE before it waits, as the block takes no
subband before a COMMIT after reset, and the ratio is unchanged. ``make ir-two-rows
POWER_WORK=build/power_p5``, with the specification's bank power (cells 42.03 mW, banks 38.00 mW)::

    one_row   VDD        96      16.11     2.30  u_gram_banks/u_bank_a2/u_macro_clk_buf (245.3490, 118.5300)
    one_row   VSS       112      15.47     2.21  u_gram_banks/u_bank_a2/u_macro_clk_buf (245.3490, 118.2600)
    two_rows  VDD       200      10.38     1.48  delaybuf_124_clk (193.3200, 118.5300)
    two_rows  VSS       208      10.83     1.55  u_gram_banks/u_bank_a2/u_macro_clk_buf (245.3490, 118.2600)
    worst row position: at_0 VDD, 16.11 mV (2.30%); sign-off row (first bump VDD at 0 um): 16.11 mV
    IR TWO ROWS PASS: the two-row drop is within 2.4% on both rails and the sign-off row is at the worst position (the one-row figure is judged by sign-off)

=============================  ===================  ===================
figure                         fifth pass           fourth pass
=============================  ===================  ===================
one row, own solver            2.30% / 2.21%        1.86% / 1.92%
two rows, own solver           1.48% / 1.55%        1.17% / 1.15%
one row, sign-off's ir check   2.905% / 2.820%      2.617% / 2.612%
idle, partial                  4.8%, 23.7%          4.8%, 23.7%
=============================  ===================  ===================

(VDD / VSS.) Every drop rose by about a quarter at the same cell power, the same feed points and
the same straps (flow/grid_check.py read the same 44 grown M7 ends), and the worst node is again in
the top row at the bank a2's clock buffer. The cause has not been traced. The two-row
figure meets 2.4%, and the one-row figure of sign-off's check stays open (signoff/pending).

The fifth round's layout
------------------------

On the export and TT extraction of the full sign-off run of the fifth round's layout (flow variant
eco_late, runs/signoff.rst, section Fifth pass: the fifth ECO round), ``make power-ratios
POWER_WORK=build/power_p5c`` read::

    run        window_ns  internal_mw  switching_mw  leakage_mw  total_mw  of_full  limit
    workload       42892       24.952        16.678      0.3926    42.023   100.0%
    partial        25268        5.721         3.808      0.4424     9.971    23.7%    45%
    idle           13332        1.131         0.350      0.5520     2.033     4.8%    15%
    POWER RATIOS PASS: idle 4.8%, partial 23.7% of full load

``make ir-two-rows POWER_WORK=build/power_p5c``, with the specification's bank power (cells 42.03 mW,
banks 38.00 mW)::

    one_row   VDD        96      16.11     2.30  u_gram_banks/u_bank_a2/u_macro_clk_buf (245.3490, 118.5300)
    one_row   VSS       112      15.47     2.21  u_gram_banks/u_bank_a2/u_macro_clk_buf (245.3490, 118.2600)
    two_rows  VDD       200      10.38     1.48  delaybuf_124_clk (193.3200, 118.5300)
    two_rows  VSS       208      10.83     1.55  u_gram_banks/u_bank_a2/u_macro_clk_buf (245.3490, 118.2600)
    worst row position: at_0 VDD, 16.11 mV (2.30%); sign-off row (first bump VDD at 0 um): 16.11 mV
    IR TWO ROWS PASS: the two-row drop is within 2.4% on both rails and the sign-off row is at the worst position (the one-row figure is judged by sign-off)

Both figures are as on the fourth round's layout; the fifth round changed no supply shape.

The sixth round's layout
------------------------

What raised the drop
~~~~~~~~~~~~~~~~~~~~

The fourth pass's databases are no longer on the machine, so the two layouts could not be set side
by side; the fifth pass's was read instead. The voltage file that ``make ir-two-rows`` wrote for the
sign-off row on the fifth round's layout (build/power_p5c/ir/one_row.VDD.voltage.csv, specification
bank power) gives every instance's drop. In the channel between banks a2 and b2 (x 244 to 262 um),
the worst instance of each row:

==============  ==================  =========================================================
row (y, um)     worst VDD drop      at
==============  ==================  =========================================================
102.87 to       10.8 to 11.6 mV     anywhere in the channel
117.45
117.99          14.26 mV            delaybuf_127_clk and delaybuf_128_clk, x = 245.75 um
118.53          16.11 mV            u_gram_banks/u_bank_a2/u_macro_clk_buf, x = 245.35 um
==============  ==================  =========================================================

The rows below the top two all lie within 1 mV of each other; only the top two rows' west ends rise,
by 3 to 5 mV, over the first 2 um of the channel. There stand the bank's own clock buffer
(12.7 uW) and four BUFx16f delay buffers, delaybuf_127 to 130 (7.7 to 8.1 uW each), whose rail the
nearest M5 strap feeds from 4.5 um east (section Drop by layer on the third pass's tree). The same
four-buffer chain, delaybuf_123 to 126, stands at the west end of the a1/b1 channel (x = 192.7 um),
where the next worst instances lie (14.68 mV). The eight buffers are the tree builder's latency
balancing on the Gram banks' gated clock (clk_banks), one chain on each of its two branches, and
the same chains put the eight banks' clock pins 50 to 72 ps after the clk mean at SS
(runs/clock-tree.rst, section Sixth round). The fourth pass's RAM clock pins stood within 47.6 ps of
the mean, which chains of 61 to 72 ps at SS would not have allowed, so its tree cannot have had
chains of that length on those branches. The rise of the drop and the late RAM clock pins therefore have one cause, the
delay buffers that the fifth pass's tree put at the one-side-fed ends of the top rows; the grid,
the feed points and the cell power are the same on both passes.

The sixth round (flow/ram_clock.tcl, runs/signoff.rst, section Fifth pass: the sixth ECO round)
takes three of the four buffers out of each chain, the number that brings the eight RAM clock pins
nearest the clk mean, and leaves delaybuf_123 and delaybuf_127.

Trials before the round was settled
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A first version of the round took the six buffers out and moved nothing, and was routed (0
violations). A run-time copy of ``scripts/ir_two_rows.tcl`` that skips the instance power of the
cells the round removed and gives its 32 new cells (30 pair-skew buffers, the gate buffer and one
hold buffer) no power, with the fifth round's instance power (build/power_p5c, specification bank
power) and the sign-off row alone, read that database and two edited copies of it in memory:

==============================================  ===============  ===============
database                                        one row          two rows
==============================================  ===============  ===============
fifth round (make ir-two-rows, as above)        2.30% / 2.21%    1.48% / 1.55%
six delay buffers out                           1.92% / 1.96%    1.29% / 1.35%
and the two kept ones moved 6 um east           1.91% / 1.83%    1.14% / 1.35%
and 10 to 12 rows down
and bank a2's own clock buffer 12 rows down     1.92% / 1.86%    1.14% / 1.35%
at the same x
fourth pass's sign-off layout (as above)        1.86% / 1.92%    1.17% / 1.15%
==============================================  ===============  ===============

(VDD / VSS.) Taking the buffers out removed most of the rise; the kept delay buffer at the west end of
the a1/b1 channel was then the worst VSS node (13.72 mV), and moving it and its twin east beyond the
first M5 straps mended that. Bank a2's own clock buffer, moved down at the same x, read 13.45 mV at
its new row: the channel's west end is fed from one side on every row, not only the top two. The
round therefore moves each buffer on the banks' clock paths that stands between a bank's edge and
the first strap of either rail along its row to the first free site 1 um beyond both straps.

On the sign-off layout
~~~~~~~~~~~~~~~~~~~~~~

On the export and TT extraction of the full sign-off run of the sixth round's layout (flow variant
eco_clk, runs/signoff.rst, section Fifth pass: the sixth ECO round), ``make power-ratios
POWER_WORK=build/power_p5d`` read::

    run        window_ns  internal_mw  switching_mw  leakage_mw  total_mw  of_full  limit
    workload       42892       24.921        16.666      0.3932    41.981   100.0%
    partial        25268        5.709         3.803      0.4431     9.955    23.7%    45%
    idle           13332        1.132         0.350      0.5527     2.035     4.8%    15%
    POWER RATIOS PASS: idle 4.8%, partial 23.7% of full load

``make ir-two-rows POWER_WORK=build/power_p5d``, with the specification's bank power (cells 41.98 mW,
banks 38.00 mW)::

    one_row   VDD        96      12.72     1.82  delaybuf_123_clk (198.9360, 118.5300)
    one_row   VSS       112      13.29     1.90  delaybuf_123_clk (198.9360, 118.8000)
    two_rows  VDD       200       8.41     1.20  delaybuf_123_clk (198.9360, 118.5300)
    two_rows  VSS       208       7.55     1.08  u_gram_banks/u_bank_a2/u_macro (235.6680, 97.5840)
    worst row position: at_0 VSS, 13.29 mV (1.90%); sign-off row (first bump VDD at 0 um): 13.29 mV
    IR TWO ROWS PASS: the two-row drop is within 2.4% on both rails and the sign-off row is at the worst position (the one-row figure is judged by sign-off)

=============================  ===================  ===================  ===================
figure                         sixth round          fifth round          fourth pass
=============================  ===================  ===================  ===================
one row, own solver            1.82% / 1.90%        2.30% / 2.21%        1.86% / 1.92%
two rows, own solver           1.20% / 1.08%        1.48% / 1.55%        1.17% / 1.15%
one row, sign-off's ir check   2.610% / 2.602%      2.905% / 2.820%      2.617% / 2.612%
idle, partial                  4.8%, 23.7%          4.8%, 23.7%          4.8%, 23.7%
=============================  ===================  ===================  ===================

(VDD / VSS.) Every one-row figure is at or below the fourth pass's; the two-row VDD figure is
0.03 points above it and within 2.4%. The kept delay buffer of the a1/b1 branch (delaybuf_123, now
at x = 198.9 um, beyond the first straps) is still the solver's worst node, in the top row. The ir
check's one row stays over 2.4% and open (signoff/pending).
