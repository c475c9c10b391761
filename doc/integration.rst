Integration notes
=================

Lacquer-PMI is delivered as one hard block with its GDS, LEF abstract, Liberty timing model, netlist,
SPEF and SDC. This page lists what the chip around it must provide and what it can rely on.

Placement in the modem
----------------------

The block is a 4:1 strip between the channel estimator to the north and the CSI encoder to the
south. The estimate pins (est_*) are on the north edge above the accumulator, the report pins
(rpt_*) on the south edge near the east end, and the APB, clock, reset and scan pins on the west
edge. M1 to M7 carry the block's signals and M8 and M9 its power straps, so no chip wiring can pass
over it.

Clocks and resets
-----------------

========  ==========================================================================================
signal    requirement
========  ==========================================================================================
clk       900 MHz in functional mode, 100 MHz from the tester in shift mode
pclk      100 MHz, asynchronous to clk
rst_n     asynchronous assert, at least 8 clk cycles low; released through a synchronizer inside
presetn   asynchronous assert, at least 8 pclk cycles low; released through a synchronizer inside
========  ==========================================================================================

Either reset can be used alone. The block's behaviour in each case, and what software writes
afterwards, is given in the specification, section Reset and clock domains. After power-on and after
every clk reset, est_ready stays low until software has written COMMIT. Every crossing between clk
and pclk is inside the block, so the chip's timing needs no exception between the two clocks beyond
what the block's SDC states.

The block's clock tree starts at the clk pin. On the sign-off layout its registers are reached
between 751 and 882 ps after the pin at SS (mean 818 ps) and between 504 and 628 ps at FF (mean
559 ps), with the flow's extraction (runs/clock-tree.rst, section Sixth round). The block's port budgets count from that mean, so a chip that balances its own tree to
the block should take the latency from the timing models, which carry it as the clock pin's
clock-tree path, and not from these figures.

Sign-off level
--------------

The block has no hardened sub-blocks, so its sign-off timing is already the flat timing of the
whole block, at every mode and corner.

Port timing
-----------

The block's SDC assumes these budgets, counted from the mean clock arrival at the port registers.
The neighbours must meet their side of them.

=========  ======================  =====================================================
interface  budget                  neighbour
=========  ======================  =====================================================
est_*      450 ps in, 450 ps out   channel estimator, launching from its own flops
rpt_*      400 ps in, 400 ps out   CSI encoder
apb_*      5 ns in, 5 ns out       APB interconnect on pclk
test       40% of 10 ns            scan tester in shift mode
=========  ======================  =====================================================

Every port is modelled as driven by BUFx2_ASAP7_75t_L and loaded with 4 fF.

Test
----

test_mode must be 0 in functional mode. In scan test it is 1, scan_en selects shift, and both clocks
come from the tester at 100 MHz. There are 17 chains: scan_in[15:0] and scan_out[15:0] in the clk
domain and scan_in[16] and scan_out[16] in the pclk domain. scan_out is held low while test_mode is
0. The reset synchronizers are bypassed while test_mode is 1.

Power
-----

The block has one supply pair, VDD and VSS, fed from package bumps through M9. Its M9 straps are
2.0 um wide and run the core's height, one of each rail every 6.0 um: VSS from x = 0.78 um and VDD
from x = 3.78 um (left edges, from the die's west edge), 80 VSS and 79 VDD straps in the sign-off
layout. The grid is designed for a single bump row along the strip's centerline with VDD and VSS
alternating at 50 um pitch, the worst case the modem floorplan allows, and a second row lowers the
static drop further. The static
drop limit of the block's requirements (3% at 1.25 times full-load power) is the whole budget from
bump to cell, so a chip that adds drop above the bumps must take it from a budget of its own. The
block's figures assume that each bump's 16 um pad lands on the M9 straps under it over its whole
footprint.

Views
-----

``make views`` writes the hand-off views of the sign-off layout into build/views, once ``make
signoff`` has run, and scripts/check_views.py then holds them against one another.

========================================  ===============================================================
file                                      contents
========================================  ===============================================================
lacquer_pmi.gds                           the layout, with fill, from the flow's merge through the
                                          platform's layer map
lacquer_pmi.lef                           abstract: outline 479.52 x 119.88 um, signal pins on M4 and M5,
                                          VDD and VSS on the M9 straps, every used layer obstructed
lacquer_pmi.v                             netlist, without supply ports
lacquer_pmi_SS.spef, _TT, _FF             parasitics of the sign-off extraction
lacquer_pmi_func_SS.lib, _TT, _FF         timing models of functional mode
lacquer_pmi_shift_SS.lib, _TT, _FF        timing models of shift mode
lacquer_pmi_func_SS.sdc and the others    the block's constraints for that mode and corner, as OpenSTA
                                          writes them out
========================================  ===============================================================

The timing models come from OpenSTA's write_timing_model, one OpenROAD session for each mode and
corner, since with several corners loaded every model would get the slow corner's clock-to-output
delays. clk and pclk carry no driving cell in those sessions, because the model would otherwise
count that cell's delay into every arc while the chip drives them from its own tree. The models'
VDD and VSS pins are turned into power and ground pins after they are written. Arcs are measured
from the clock pin, so the setup times of the estimate inputs are negative. At SS in functional
mode est_data[0] needs -594 ps of setup and 650 ps of hold, and rpt_valid follows the clk edge by
about 1,240 ps at a light load, in the views of the sign-off layout (runs/views.rst, section Fifth pass, sixth round). Shift mode holds scan_en and test_mode at 1, so its models have arcs only on the ports
that shift mode times.

The written SDC files replace the block's port budgets, which the block's own SDC sets against the
register nearest the mean clock arrival, by that register's clock pin as the reference pin of
each input and output delay, and the chosen register can differ between corners. They also lack
the driving cell on clk and pclk.

The views check reads every file (the GDS for its top cell and extent), compares the LEF's size
with the die of the sign-off layout and the pins of the LEF, the netlist and each model by name and
direction, and wants clk and pclk as clock pins and VDD and VSS as supply pins. It does not
compare a model's arcs with the timing of the layout, and nothing reads the LEF's obstructions.

Memories
--------

The ten SRAMs are the kit's fakeram_256x64 (eight) and fakeram7_128x64 (two). Their Liberty views
are typical only, so the block's timing takes them with a 10% derate, and every figure that depends
on them is an estimate.
