# Lacquer-PMI

Lacquer-PMI is the Type I multi-panel PMI and rank search engine of a 5G handset modem. For each
subband it forms the Gram matrix of the channel estimates for up to 32 CSI-RS ports and four receive
antennas, searches the multi-panel codebook (codebook mode 1) of 3GPP TS 38.214 for the best precoder
of every rank from 1 to 4, and reports the rank and its i1 and i2 indices. It is one flat ASAP7 block
with ten SRAMs at 900 MHz, placed in a 4:1 strip of the modem floorplan.

The design is not signed off yet. The flow runs through placement.

## Tools

The project needs the tools installed on the `chip` machine: `signoff` (the sign-off command, which
judges every result), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog and Python 3 with pytest.

## Test

    make ci

This runs the reference model's tests, checks that the committed cases are up to date, runs the
testbench, coverage and mutants through `signoff`, takes the flow through placement, runs
`signoff --early` on the placed database, and checks the floorplan and scan targets.
