Verification
============

The block is checked against a bit-exact reference model (model/pmi_model.py), which follows the
specification step by step in Python integers. The model generates the testbench's cases into
tests/cases/ with model/gen_cases.py, and its own tests (model/test_model.py) hold it to the review
cases and to a floating-point reference.

Testbench
---------

tb/lacquer_pmi_tb.sv is written from the interface and the specification, not from the RTL. It
drives both clocks, the estimate stream with random gaps and the APB, compares every report word with
the case's expected words, and stops with BENCH FAIL on a mismatch, a protocol fault, an unknown
output after reset or its watchdog.

=============  ===================================================================================
run            what it checks
=============  ===================================================================================
workload       six full-load subbands back to back; prints FIGURE subband_cycles (at the report
               port) and FIGURE layer_update_cycles (from LAYER_CYCLES)
partial        two 8-port panels, rank limit 2, one subband every full-load subband period
idle           engine enabled, no estimates: no report, no event, est_ready high
reset_clk      rst_n alone with a report half taken and again in mid-search, a beat offered across
               the release, recommit, FRAME_ERROR for the interrupted subband, then correct reports
reset_pclk     presetn alone during traffic, an APB access in the first cycle after release,
               registers to defaults, the subband in progress still reported, no more beats
backpressure   rpt_ready held high, toggling every cycle, random and held low: each word once, in
               order, rpt_last on W1
sizes          S = 1, 4, 8 and 14, the last with full-scale samples
configs        all eight (Ng, N1, N2) configurations, COMMIT during the previous segment's last
               subband
codebook       cases rank1, codebook and corners: rank 1 where the review expects it, rebuilt
               indices, co-phase ties, late candidates and the stranded rank-3 case
apb            reset values, access rules, slverr cases, W1C with raise beating clear, interrupt,
               COMMIT while busy and with an unsupported configuration
framing        early and missing est_last, with FRAME_ERROR and the interrupt
=============  ===================================================================================

All eleven runs together take about 9 s of simulation in Verilator.

Coverage and mutants
--------------------

Coverage and mutants are judged by ``signoff``. In the function checks run after the layer update
was reworked (lock, design, bench, goals, coverage and mutants), the bench reaches 98.4% of the
RTL's lines and 96.0% of its branches. Of the mutants drawn by the default seed, it catches 29 of 30
over all modules and 15 of 20 in control logic. The six survivors cannot change an output in
functional mode:

=================================  ================================================================
survivor                           reason
=================================  ================================================================
beam_scorer tbl_done not reset     the reset synchronizer holds srst_n low for at least two edges,
                                   and both users of tbl_done are still in reset at the second
layer_mac_lane gate not forced     the accumulator registers have no reset and every program
open in reset                      writes them with its first operation before any read
sequencer enable_delayed stuck     the accumulator's root gate closes only after the unit has
at 1                               settled idle, so clocking it further changes nothing
layer_update m12 gate forced       m12 only ever loads −v1. It is read only in the rank-4
open outside reset and not in      hypothesis after the fold of layer 3, whose first operation
reset                              writes v1, which m12 copies before any read. Nothing else
                                   writes v1, so extra loads repeat the value and a missed load in
                                   reset is overwritten before it is used
layer_update negate_m02 without    m02 then loads −v0 in every cycle with three columns chosen.
negate_pending                     Its reads all follow the fold of layer 3, which writes v0 and
                                   then m02, and v0 is not written again in that hypothesis, so
                                   every read sees the same value
layer_update m12 gate not forced   m12 has no reset, and the fold of layer 3 writes it before its
open in reset                      first read after any reset
=================================  ================================================================

Since the register arrays were declared packed, the same seed draws two control mutants on the
sequencer's unit_tail (its decrement's constant bit inverted, and its bit for unit 4 stuck at 1),
and the bench catches 13 of 20 control mutants against the bar of 14. By our reading of the
sequencer, unit_tail only counts down the cycles for which a unit's clock enable stays on after the
unit goes idle, so both mutants keep a settled unit clocked longer, or for good, and change no
output. This
rests on reading alone; no trace was run for them.

The first two were also run against a sweep of 10-cycle rst_n pulses at every cycle of a subband's
end and report, which found no difference. That sweep is not part of the bench. The Gram
accumulator's saturation and its OVERFLOW event cannot be reached by a legal subband (the
specification, section Estimate samples and the Gram matrix), so the bench checks that the flag
stays clear at S = 14 with full-scale samples, and only the model's own test drives G into
saturation.

The last three were checked in simulation beside the reasoning. With the RTL from a start of zeros,
a trace of every operand read of m02 and m12 and of every score, winner and report word was the
same with and without each mutant in all eleven runs and in two sweeps of 10-cycle rst_n pulses:
one at each cycle of a rank-4 search (case framing at rank limit 4, 368 offsets) and one over the
end of the table and the layer update of the first workload subband (425 offsets). All those reads
of m02 and m12 are nonzero. The same sweeps on the mutated netlist from three random starts gave
the same report words with and without each mutant. These sweeps are not part of the bench either.

Known weaknesses
----------------

The layer update's scoring program for a fourth layer (P_SCORE3 in rtl/layer_update.sv) is never
run. Once a rank-4 hypothesis holds three columns, its codeword mask leaves exactly one candidate,
which the fold program scores itself, so that program cannot be reached and its lines are the
largest part of the uncovered code. It stays until the RTL is next changed for a reason of its
own. The Gram accumulator's saturation logic, above, is the other part of the RTL that no legal
input reaches.
