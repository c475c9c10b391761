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

==============  ==================================================================================
run             what it checks
==============  ==================================================================================
workload        six full-load subbands back to back; prints FIGURE subband_cycles (at the report
                port) and FIGURE layer_update_cycles (from LAYER_CYCLES)
partial         two 8-port panels, rank limit 2, one subband every full-load subband period
idle            defaults committed and engine enabled, no estimates: no report, no event, est_ready
                high
reset_clk       rst_n alone with a report half taken and again in mid-search, a beat offered across
                the release and not taken for 2,000 cycles with ENABLE set until a COMMIT,
                FRAME_ERROR for the interrupted subband, then correct reports
reset_pclk      presetn alone during traffic, an APB access in the first cycle after release,
                registers to defaults, the subband in progress still reported, no more beats;
                then rst_n overlapping presetn in both orders (below)
reset_recommit  rst_n for 9 cycles late in a subband, with ENABLE set and beats offered back to back,
                then COMMIT written until it is accepted
backpressure    rpt_ready held high, toggling every cycle, random and held low: each word once, in
                order, rpt_last on W1
sizes           S = 1, 4, 8 and 14, the last with full-scale samples
configs         all eight (Ng, N1, N2) configurations, COMMIT during the previous segment's last
                subband
codebook        cases rank1, codebook and corners: rank 1 where the review expects it, rebuilt
                indices, co-phase ties, late candidates and the stranded rank-3 case
apb             reset values, access rules, slverr cases, W1C with raise beating clear, interrupt,
                COMMIT while busy and with an unsupported configuration
framing         early and missing est_last, with FRAME_ERROR and the interrupt
==============  ==================================================================================

The reset_recommit run streams case recommit, five 256-beat subbands at (4, 4, 1) with S = 8, rank
limit 2 and a RHO that is not the default. It lowers rst_n once while beat 232 of a subband is
offered and once four beats before a subband's end. It checks that no beat is taken before the
accepted COMMIT and that every later report matches the model's word for word, with no extra
report, so that no subband is searched with the reset defaults.

The second part of the reset_pclk run takes the same case through a clk reset that overlaps a
pclk reset, the estimator not reset. In the first order rst_n falls at beat 128 of a subband,
presetn falls inside it and is released last. In the second presetn falls late in a subband and
rst_n falls and rises inside it, four beats before the subband's end. After each, software writes
CONFIG, RHO and COMMIT as soon as the block accepts them and then ENABLE. The run checks that no
beat is taken before the accepted COMMIT, that the reports after the resets match the model's,
and that EVENTS holds FRAME_ERROR and REPORT only. It also passes on the RTL before the wait for
a COMMIT, because presetn clears ENABLE and software sets it only after the COMMIT. It guards the
overlap case, but it is no evidence for the wait itself, which rests on reset_recommit. The part
sits in reset_pclk because sign-off takes twelve runs at most.

All twelve runs together take about 7 s of simulation in Verilator.

Coverage and mutants
--------------------

Coverage and mutants are judged by ``signoff``. In the sixth function checks run (lock, design,
bench, coverage and mutants, in the function checks record), on the RTL with the wait for a COMMIT
after a clk reset, the bench reaches 98.4% of the RTL's lines and 96.0% of its branches. Of the
mutants drawn by the default seed, it catches 29 of 30 over all modules and 13 of 20 in control
logic, against bars of 26 and 14. Eight mutants survive. They are the survivors of the fifth run,
drawn at the same places, and the last four control mutants are numbered one higher (106 to 109
there are 107 to 110 here). The six in the table
survived the third run as well (mutant 1 is drawn over all modules, the others in control logic)
and cannot change an output in functional mode:

======  ===============================  ==========================================================
mutant  survivor                         reason
======  ===============================  ==========================================================
91      beam_scorer tbl_done not reset   the reset synchronizer holds srst_n low for at least two
                                         edges, and both users of tbl_done are still in reset at
                                         the second
97      layer_mac_lane gate not forced   the accumulator registers have no reset and every program
        open in reset                    writes them with its first operation before any read
107     sequencer enable_delayed stuck   the accumulator's root gate closes only after the unit has
        at 1                             settled idle, so clocking it further changes nothing
1       layer_update m12 gate forced     m12 only ever loads −v1. It is read only in the rank-4
        open outside reset and not in    hypothesis after the fold of layer 3, whose first
        reset                            operation writes v1, which m12 copies before any read.
                                         Nothing else writes v1, so extra loads repeat the value
                                         and a missed load in reset is overwritten before it is
                                         used
108     layer_update negate_m02 without  m02 then loads −v0 in every cycle with three columns
        negate_pending                   chosen. Its reads all follow the fold of layer 3, which
                                         writes v0 and then m02, and v0 is not written again in
                                         that hypothesis, so every read sees the same value
110     layer_update m12 gate not        m12 has no reset, and the fold of layer 3 writes it
        forced open in reset             before its first read after any reset
======  ===============================  ==========================================================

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

The other two survivors, mutants 90 and 109, sit on the sequencer's unit_tail, the count that keeps
a unit's root clock gate open for a few cycles after the unit goes idle. The draw has landed there
since the register arrays were declared packed. Mutant 90 inverts bit 0 of the constant in the Gram
banks' decrement, so their count never falls and their root clock stays on for good once they have
been woken. signoff names mutant 109 unit_tail[4], which is bit 4 of the packed vector and so bit 0
of the beam scorer's count, not the report unit's. The fifth run's mutated netlist confirms this.
Held at 1, that bit keeps the scorer's root clock running from reset on. Mutant 107 in the table
does the same to the accumulator.

No test at the ports can catch these three. unit_tail drives only the root gate enables, so no
start, swap, counter or port timing moves. A unit's gate closes only after the unit has been idle
for a few cycles, or stays shut from reset until the unit is first woken, and from then on nothing
that it acts on arrives until the sequencer wakes it again (the accumulator has lowered est_ready by
then, so a beat offered on the port is not taken). Every register behind a group gate then has its
enable low, and the few that run on the root clock alone (state machines, pipeline valids, read
flags) already hold the value of their next state, so extra edges load nothing new. The Gram banks'
RAMs see ce low on those edges, so their contents stay, and their read data, which a read register
takes only in the cycle after a read, goes unused. The specification states when a gate opens but
not when it closes, and it defines no power figure at the ports, so the extra clocking shows only in
power.

A further run on the mutated netlist that signoff simulated in the fifth run backs this. A copy of
the bench that logs every port in every clk and pclk cycle gave the same log with and without each
of the seven control survivors (numbered there 90, 91, 97, 106, 107, 108 and 109) in all eleven
runs of that bench, at the default seed and at seeds 2, 3 and 4, rpt_data outside rpt_valid
included. It was not repeated on the RTL with the wait for a COMMIT, nor with the reset_recommit
run. Neither the copy nor the
comparison is part of the bench. The control bar therefore stays one mutant short with this draw,
and a better bench cannot close it.

A later search for a catching case worked on a copy of the RTL with each survivor built in by hand,
from an all-ones start, and compared every port in every clk and pclk cycle against the unmutated
copy. It ran the eleven bench runs, random legal stimulus at 12 seeds of 200 us each (clk resets of
8 to 30 cycles at random phase, pclk resets, ENABLE toggling, COMMITs of all eight configurations
and random rpt_ready), rst_n falling in and one cycle after the scorer's S_DONE cycle for mutant 91,
and a clk reset at every offset from 0 to 300 cycles after the layer update leaves idle for
mutants 1, 97, 108 and 110 (their numbers in this run). No port differed in any of them. For mutant
109 both readings of the bit were built, and mutant 90 also with every unit's count held. That
search, too, ran on the RTL before the wait for a COMMIT. The copy and its scripts are not
kept in the repository.

signoff replaces a mutant that its proof shows changes no output, and keeps one as a survivor when
the proof is undecided. A mutants run with the configuration's patience raised from 4 to 16
(``signoff run ... --only mutants`` on a build-only copy of signoff/lacquer_pmi.toml, 284 s) gave
the same 20 control mutants, the same seven survivors and the same one proved equivalent: the
proofs ran under the same 20 s CPU limit, so patience does not give them longer, and the
configuration keeps 4.

Known weaknesses
----------------

The layer update's scoring program for a fourth layer (P_SCORE3 in rtl/layer_update.sv) is never
run. Once a rank-4 hypothesis holds three columns, its codeword mask leaves exactly one candidate,
which the fold program scores itself, so that program cannot be reached and its lines are the
largest part of the uncovered code. It stays until the RTL is next changed for a reason of its
own. The Gram accumulator's saturation logic, above, is the other part of the RTL that no legal
input reaches.
