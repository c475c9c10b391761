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

Either reset can be used alone. The block's behaviour in each case is given in the specification,
section Reset and clock domains. Every crossing between clk and pclk is inside the block, so the
chip's timing needs no exception between the two clocks beyond what the block's SDC states.

The block's clock tree starts at the clk pin. After the third pass's tree its registers are
reached between 675 and 791 ps after the pin at SS (mean 738 ps) and between 435 and 505 ps at FF
(mean 473 ps), with placement parasitics (runs/clock-tree). The block's port budgets count from that
mean, so a chip that balances its own tree to the block should take the latency from the block's
final views, not from these figures.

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

Memories
--------

The ten SRAMs are the kit's fakeram_256x64 (eight) and fakeram7_128x64 (two). Their Liberty views
are typical only, so the block's timing takes them with a 10% derate, and every figure that depends
on them is an estimate.
