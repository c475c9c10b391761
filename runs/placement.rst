Placement
=========

First run of the whole block through detailed placement, on the RTL after the area work (LANES = 6),
with 8 threads: synthesis 13 minutes, floorplan 4, global placement 18 (timing-driven, with the scan
chains stitched at its end), resizing and detailed placement 5.

An earlier attempt stopped in timing-driven global placement. The placer's repair rebuilt the
Steiner tree of scan_en, one net to all 25,704 scan flops and 331 clock gates, at every step. The
floorplan's scan script now splits scan_en into a two-level tree of 32 loads a buffer, grouped by
module, and keeps the tree's nets untouched until the chains are stitched.

Timing
------

Setup at SS and hold at FF, ideal clocks, placement parasitics, 30 ps and 8 ps of uncertainty and
5% derate, from flow/report_timing.tcl::

    func   worst slack max -150.4   tns max -40590.9   worst slack min -16.9
    shift  worst slack max  971.4   tns max      0.0   worst slack min  15.2

Every failing setup endpoint but seven is a result register of the layer update's multiply lanes
(u, v, the inverse terms m00, m01 and m11, and s), between -150 and -130 ps. The worst path starts at
the lane's sum_target register, whose decode and fan-out take about 200 ps before the sum, and ends in
the destination select after saturation::

    61.32   61.32 ^ u_layer_update/g_lane[0].u_lane/sum_target[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    ...    253.02 v u_layer_update/place13254/Y (BUFx5_ASAP7_75t_L)
    ...    902.29 ^ u_layer_update/g_lane[0].u_lane/_08605_/Y (XOR2x2_ASAP7_75t_L)
    ...   1202.68 ^ u_layer_update/u0_im[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
         -150.18   slack (VIOLATED)

The other seven are inside a layer lane (-43 ps) and in the co-phasing selector (-28 ps). The
accumulator, the Gram banks, the beam lanes and the APB side meet the clock. Hold is not repaired
before the clock tree, so the func hold figure is not a result yet.

This missed the placed target of -56 ps. The fix went into the layer update: the operand and
destination selects are decoded at issue into registered one-hot selects, and the lane saturates each
carry-select half itself, so that the stage keeps only the add and the saturation (unplaced, the
stage's worst arrival fell from 1,165 to 889 ps).

Second run
----------

The same flow on the fixed layer update, from synthesis::

    func   worst slack max  -13.7   tns max  -81.2   worst slack min -15.6
    shift  worst slack max  972.0   tns max    0.0   worst slack min  15.3

The worst path is now the layer lane's product stage (op_lane to p2_sum, -13.7 ps), followed by
op_lane's own next-step input. At global placement a path from scan_in[15] to the first flop of chain
15, 450 um east of its pin, missed by 36 ps; resizing buffered it. The placed target of -56 ps is met
with 42 ps to spare. Hold has not been repaired yet, since the clock tree is not built.

The first run's database also showed that ORFS joins cells to the supplies only when the grid is
built and at the final report: 14,332 supply pins of port buffers, repair buffers and the chains' AND
gates were on no net. The floorplan check now fails on that, and the flow runs global_connect after
stitching, resizing, detailed placement and the clock tree. The check traces each supply grid in one
piece with check_power_grid on the floorplan database: on the database of global placement, whose
cells are not yet on their rows, it reports every cell's supply pin off the rails
(PSM-0039, PSM-0069), while on the legalized database it passes.



Floorplan and placement
-----------------------

The outline is 479.5 x 119.9 um in both runs. On the second run's database the floorplan check
(scripts/check_floorplan.tcl) passes, including the supply and macro checks, and the chains are 16 of
1,476 or 1,477 clk flops and one of 161 pclk flops. The scan shift simulation (scripts/scan_shift.py)
shifts random bits through every chain and finds each at scan_out after exactly its chain's length.
Placement density by region, from scripts/density_regions.tcl on the second run:

=========================  ==============  ==========  ========  =======
region                     x (um)          cells um2   free um2  density
=========================  ==============  ==========  ========  =======
west band                  1.1 to 16.1     130         1,766     7.4%
accumulator                16.1 to 122.4   5,387       12,519    43.0%
Gram banks                 122.4 to 331.2  10,025      18,957    52.9%
layer update and report    331.2 to 478.4  7,136       16,612    43.0%
=========================  ==============  ==========  ========  =======

The units fall where the floorplan puts them: the accumulator between 41 and 113 um, the scorer
between 118 and 381 um under and beside the banks, the layer update between 397 and 472 um.
Standard cells take 22,677 um2 and macros 6,340 um2 of the 56,195 um2 core (51.6%).

The early sign-off run on the first database failed its sdc check: the functional SDC gives the scan
ports 40% of their clock, which no port budget of the limits covered in that mode. The project's
configuration now states that budget for the scan ports in functional mode, and the early run passes
lock, placement (taps), sdc, constrained and exceptions.

.. image:: 3_place.png

Third pass
----------

The third pass synthesized the RTL with packed register arrays afresh (13 minutes) and sized the
outline from it::

    Outline: cells 20926.9 um2, scan growth 1731.4 um2 (23750 flops), macros 6340.2 um2
    Outline: core 477.360 x 117.720 um, die 479.520 x 119.880 um (4.000:1), utilization 51.6%

This is the outline of the second pass to the hundredth of a micron, so the banks, pins and grid
stand where they stood. Global placement took 14.5 minutes at 8 threads and the stitching put the
23,707 scan flops in 17 chains with 517 clock-branch changes. The placement stage as a whole took 20
minutes. scripts/scan_shift.py on the tree database (with the model change recorded in runs/clock-tree)
shifts every chain: 16 clk chains of 1,471 or 1,472 flops and one pclk chain of 161.

Fifth pass
----------

The fifth pass builds the RTL with the wait for a COMMIT after a clk reset, in the frozen outline,
which the flow now takes as fixed numbers. Synthesis took 6 minutes, and the floorplan hook reports
what the netlist fills of the core::

    Outline: cells 20862.6 um2, scan growth 1731.4 um2 (23751 flops), macros 6340.2 um2
    Outline: die 0 0 479.52 119.88, core 1.08 1.08 478.44 118.80, utilization 51.5%

make check-floorplan counts the taps too and reads 51.9% at the floorplan. It holds the floorplan
and placed databases to the frozen die and core and passed (363,459 items). Global placement took
9.3 minutes at 8 threads, and the stitching put 23,708 scan flops in 17 chains (16 of 1,471 or
1,472 clk flops and one of 161 pclk flops) with 510 clock-branch changes. make timing-place on the
placed database::

    func   worst slack max  -13.1   tns max  -48.2   worst slack min -14.2
    shift  worst slack max  972.6   tns max    0.0   worst slack min  15.8

signoff --early on the globally placed database passed (lock, placement, exceptions, constrained,
sdc; 96,990 timed endpoints).
