Function checks
===============

Run of ``signoff run signoff/lacquer_pmi.toml --only lock,design,bench,goals,coverage,mutants -j 4``
at LANES = 6, first on the RTL and bench as integrated, then again after the case corners was added.

First run
---------

Every group passed its bar, with seven survivors::

    PASS  coverage     3 of 3 items passed, 110 s
    PASS  mutants      2 of 2 items passed, 662 s
    mutants all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    mutants control 80 % (at least 70), 16 of 20 caught (2 others proved equivalent)

The survivors were a lost carry in a layer lane, a co-phase tie between Q.re and Q.im, a candidate
mask bit above 9, a pair word of lane 1 that no case used, and three reset or enable mutants.

Second run
----------

The case corners adds exact co-phase ties, a layer 2 on candidate 10 at N1 = 8, an Ng = 4 winner in
lane 1 with a weak polarization, and low-SNR rank-2 subbands whose layer-2 sum crosses a carry::

    coverage lines 97.864 % (at least 90), 2474 of 2528 covered
    coverage branches 96.1 % (at least 90), 961 of 1000 covered
    mutants all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    mutants control 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)

The three survivors left are explained in the verification page: none can change an output in
functional mode.

Third run
---------

After the area work and the layer update's timing fix the mutants are drawn from changed text, and
three of the new draw survive in the layer update (two on the m12 clock gate, one on the m02 sign)::

    coverage lines 98.448 % (at least 90), 2664 of 2706 covered
    coverage branches 95.984 % (at least 90), 956 of 996 covered
    mutants all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    mutants control 75 % (at least 70), 15 of 20 caught (3 others proved equivalent)

None of the six survivors can change an output in functional mode. The verification page gives the
reason for each and the trace and reset-sweep runs that back the three new ones.

=========================  ==========  ==========  ==========
figure                     first       second      third
=========================  ==========  ==========  ==========
lines                      97.9%       97.9%       98.4%
branches                   96.0%       96.1%       96.0%
mutants, all               27 of 30    30 of 30    29 of 30
mutants, control           16 of 20    17 of 20    15 of 20
bench_subband_cycles       4,982       4,982       5,686
bench_layer_update_cycles  21          21          21
=========================  ==========  ==========  ==========

Fourth run
----------

After the register arrays were declared packed and the always-equal registers removed (for the rtl
check, runs/synthesis.rst), the same groups ran on the new RTL::

    coverage lines 98.442 % (at least 90)
    coverage branches 95.968 % (at least 90)
    mutants all 96.667 % (at least 85), 29 of 30 caught
    mutants control 65 % (at least 70), 13 of 20 caught

The bench passed its 15 runs with the same figures (subband 5,686 cycles, layer update 21). The
control bar is missed by one mutant. Two of the seven survivors are new: with the arrays packed,
the draw lands on the sequencer's unit_tail, whose only effect is to hold a unit's clock enable on
for a few cycles longer, and the equivalence proof runs out of time on them. A bench change that
moves the mid-search clk reset from 100 to 500 cycles caught a scorer that ignores its reset on a
build of our own, but not the drawn mutant 91 (the reset of tbl_done removed), so it was not kept.
The other five survivors were there before and are argued unobservable in the verification page,
so a test that catches one more mutant is still to be found. The miss is listed in
signoff/pending.

Fifth run
---------

The same groups ran again at three threads on the unchanged RTL and bench, while we looked for a
test that catches one more control mutant::

    coverage lines 98.442 % (at least 90), 2653 of 2695 covered
    coverage branches 95.968 % (at least 90), 952 of 992 covered
    mutants all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    mutants control 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

The bench passed with the same figures (subband 5,686 cycles, layer update 21), and the survivors
are those of the fourth run. The mutated netlist of this run shows that mutant 90 stops the count
of the Gram banks' root clock tail only, and that mutant 108 holds bit 0 of the beam scorer's
count, not the report unit's. On that netlist a copy of the bench that logs every port in every
cycle gave the same log with and without each of the seven control survivors, in all eleven runs at
four seeds. This agrees with the verification page, which argues that no test at the ports can
catch them, so the miss stays in signoff/pending.

Sixth run
---------

On the RTL with the wait for a COMMIT after a clk reset and the bench with the reset_recommit run
(12 runs), ``make mutants`` (lock, design, bench, coverage and mutants; goals are left out of these
groups now that the locked goals include the die outline) gave::

    PASS  bench        16 of 16 items passed, 34 s
    PASS  coverage     3 of 3 items passed, 40 s
    OPEN  mutants      1 of 2 items passed, 281 s
    coverage lines 98.443 % (at least 90), 2655 of 2697 covered
    coverage branches 95.968 % (at least 90), 952 of 992 covered
    mutants all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    mutants control 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

The bench figures are unchanged (subband 5,686 cycles, layer update 21). The survivors are the fifth
run's, at the same places in the RTL, with the last four control mutants numbered one higher
(90, 91, 97, 107, 108, 109 and 110, and mutant 1 over all modules). The port-trace comparison of
the fifth run was not repeated on this RTL. The control miss stays in signoff/pending.

Seventh run
-----------

With the reset_pclk run extended by a clk reset overlapping presetn in both orders (doc/verification.rst),
``signoff run signoff/lacquer_pmi.toml --only lock,design,bench,coverage,mutants -j 4`` gave::

    PASS  bench        16 of 16 items passed, 61 s
    PASS  coverage     3 of 3 items passed, 68 s
    OPEN  mutants      1 of 2 items passed, 574 s
    coverage lines 98.443 %, branches 95.968 %
    mutants all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    mutants control 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

The figures and survivors are the sixth run's. The overlap part caught no further mutant. It ran
beside the flow's ECO round. A first try as a thirteenth run
of its own failed sign-off's design check (twelve runs at most), so it became part of reset_pclk.
