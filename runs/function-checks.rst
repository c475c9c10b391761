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

=========================  ==========  ==========
figure                     first       second
=========================  ==========  ==========
lines                      97.9%       97.9%
branches                   96.0%       96.1%
mutants, all               27 of 30    30 of 30
mutants, control           16 of 20    17 of 20
bench_subband_cycles       4,982       4,982
bench_layer_update_cycles  21          21
=========================  ==========  ==========
