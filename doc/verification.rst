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

Coverage and mutants are judged by ``signoff`` (run function-checks in runs/). Over all runs the
bench reaches 97.9% of the RTL's lines and 96.1% of its branches. Of the mutants drawn by the default
seed, the bench catches 30 of 30 over all modules and 17 of 20 in control logic. Four survivors of
the first draw got new subbands in the case corners. The three that remain cannot change an output
in functional mode:

=================================  ================================================================
survivor                           reason
=================================  ================================================================
beam_scorer tbl_done not reset     the reset synchronizer holds srst_n low for at least two edges,
                                   and both users of tbl_done are still in reset at the second
layer_mac_lane gate not forced     the accumulator registers have no reset and every program
open in reset                      writes them with its first operation before any read
sequencer enable_delayed stuck     the accumulator's root gate closes only after the unit has
at 1                               settled idle, so clocking it further changes nothing
=================================  ================================================================

The first two were also run against a sweep of 10-cycle rst_n pulses at every cycle of a subband's
end and report, which found no difference. That sweep is not part of the bench. The Gram
accumulator's saturation and its OVERFLOW event cannot be reached by a legal subband (the
specification, section Estimate samples and the Gram matrix), so the bench checks that the flag
stays clear at S = 14 with full-scale samples, and only the model's own test drives G into
saturation.
