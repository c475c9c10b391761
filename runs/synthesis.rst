Synthesis and sizing
====================

All counts are from the flow's hierarchical synthesis (flow/config.mk, ORFS synth with read_slang,
LVT and SLVT, empty adder map, ABC speed script at 1,111 ps), by unit with flow/unit_cells.py.

First synthesis
---------------

The first synthesis of the complete RTL at LANES = 8 (a Yosys run of the integrated top with plain
ABC, before the flow's own run) counted about 162,000 cells, three times the plan's estimate. LANES
was therefore set to 6, the smallest value the plan accepts, and the flow's run at LANES = 6 gave::

    193500 3.1E+04 lacquer_pmi
    Outline: core 511.920 x 126.360 um, die 514.080 x 128.520 um (4.000:1), utilization 51.1%

That is 181,089 cells without buffers and ties, over the 150,000 that sign-off allows at synthesis
(1.5 times the 100,000 of the limits). Each unit was then reworked for area without changing its
arithmetic: Booth products in carry-save trees in the accumulator and the layer update, one-hot
selects in the banks and the scorer, pair words in turning chains in the lanes, widths cut to the
bounds of the specification, and twiddle constants built from 3x and 5x alone.

============================  ========  ===========  ==========  ==========
unit                          plan      LANES = 6,   after area  area um2
                                        first        work        after
============================  ========  ===========  ==========  ==========
beam_scorer (6 lanes)         25,800    115,981      96,591      12,563
layer_update                  9,000     34,221       28,707      4,267
gram_accumulator              11,000    35,372       24,067      4,030
gram_banks                    3,000     5,095        2,538       5,841
sequencer and apb_regs        2,000     2,015        2,015       266
rank_report                   1,500     703          703         108
whole block                   about     193,500      154,734     27,100
                              50,000
============================  ========  ===========  ==========  ==========

The plan's budgets were estimates. ASAP7's cells are small (a full adder maps to three cells, a 26-bit
two-input adder to about 140), and every arithmetic unit came out at about three times its budget. After the area work the block holds 144,931 cells without
buffers and ties (154,734 with them), 23,834 flops and 16.7% SLVT cells, within the sign-off bound
of 150,000 but still about three times the requirement's 50,000. The main cost is the scorer's
rotation of every Gram entry at four entries a clock. The remaining options all change the
specification: rotating sums of entries of equal element lag, once per beam, in place of every
entry, or fewer entries a clock with a longer search.

The corrected unit budgets are the "after area work" column. The outline follows the cell area::

    Outline: cells 20894.5 um2, scan growth 1735.6 um2 (23808 flops), macros 6340.2 um2
    Outline: core 477.360 x 117.720 um, die 479.520 x 119.880 um (4.000:1), utilization 51.6%

The search at LANES = 6 takes 5,412 cycles at full load after the scorer's area work, against 4,708
before, and the bench's subband interval rose from 4,982 to 5,686 cycles (limit 8,000).

Register names for the rtl check
--------------------------------

The rtl check of `signoff`, run on the placed database of the first pass, could not pair 4,209 of
23,975 registers' next states with the RTL and found apb_rdata[22] and [30] different. Two causes were
read from its reports and the netlist. Synthesis treats every unpacked array as a memory, and the
memory passes join an array's words, drop constant bits and renumber the rest, so netlist
p3_carry[0][38] is RTL p3_carry[1][3]. And opt_merge keeps one of each set of always-equal registers:
apb_rdata[22], [27] and [30] are all "ID read in this cycle", and one flop drives all three. An own
Icarus run of the APB registers, RTL against the netlist's module, read every register after reset
and ran 20,000 cycles of random traffic with no mismatch.

A trial synthesis with read_slang's --no-implicit-memories (155,137 cells against 154,734) took the
unmatched next states to 1,964 but left 2,301 RTL registers without a partner, since the check names
the arrays' bits differently again. The trial was not kept. The arrays need packed declarations and
the duplicate registers need removing in the RTL; until then the check stays on signoff/pending.

The same trial ran the rest of what CI runs on a new global placement, with the chains stitched by
clock branch (520 branch changes, 75.3 mm of chain wire): `signoff --early` passed its 5 checks and
scripts/check_floorplan.tcl reported 364,243 passed and 0 failed.

Packed arrays and no duplicate registers
----------------------------------------

The RTL now declares 45 register arrays in seven modules packed (signed ones through an element
type), and no register holds a copy of another: the APB ID read is one flop, the scorer's valid
flags are taps of its slot pipeline, T00, T11 and T01 are stored at their real widths, the twiddle
products keep only the bits that are not copies of x or its sign, the bank select is one one-hot
register, and prog_id is kept binary (fsm_encoding none), since synthesis had recoded it as a state
machine. A synthesis with the flow's settings gave 155,446 cells (145,451 without buffers and
ties) and 23,776 flops; the same count on the synthesis of the second pass gives 157,112 cells and
23,856 flops (the 154,734 above counts the cells differently; the netlist is unchanged). On the new
netlist (1_synth.odb) the rtl check proved all 23,960 next states and all 102 outputs, in 198
seconds, and equiv passed. Timing of the new OR gate after the APB read flops and of the negation
moved into the twiddle slot stage has not been run.

Fifth pass
----------

The RTL with the wait for a COMMIT after a clk reset (one flop and one AND gate more in the
sequencer) synthesized in 6 minutes with the flow's settings. signoff's size check on it::

    PASS  size         2 of 2 items passed, 51 s
    figures: synth_cells=1.5462e+05
    1.4477e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned

The 154,621 cells hold 23,777 registers. scripts/reset_xsim.py on this netlist found no control
output unknown in the five reset orders, scripts/gating_share.py reads 99.7% of flops behind a
clock gate and scripts/vt_share.py 16.2% SLVT cells.
