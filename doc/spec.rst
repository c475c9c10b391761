Lacquer-PMI specification
=========================

Lacquer-PMI finds the precoder and rank that a 5G handset reports for a base station with two or four
antenna panels. It searches the Type I multi-panel codebook, codebook mode 1, of 3GPP TS 38.214
(Physical layer procedures for data, section 5.2.2.2.2), for up to 32 CSI-RS ports and four receive
antennas. For each subband it forms the Gram matrix of the channel estimates, scores every oversampled
2D DFT beam with every polarization and inter-panel co-phase, picks layers greedily for each rank
hypothesis and reports the rank with the largest capacity, together with its i1 and i2 indices.

The block is one flat ASAP7 block of about 50,000 cells and ten SRAMs. It runs at 900 MHz (clk) with a
100 MHz APB slave (pclk) and sits in a 4:1 strip between the channel estimator (north) and the CSI
encoder (south). Ports, registers and the report format are given in the interface specification
(Lacquer-PMI interface). This document gives the arithmetic, the algorithm, the microarchitecture and
the physical plan. Every value below is exact: the reference model (model/) computes the same bits,
and the testbench compares the block's reports with it.

Operation
---------

Software writes the configuration registers, writes COMMIT and sets CTRL.ENABLE. From then on the
channel estimator streams subbands on the estimate port. A subband is S resource elements, and each
element brings P beats, one for each CSI-RS port in port order. A beat carries the four receive-antenna
samples of one port.

The Gram accumulator keeps the ports of the current element in its RE buffer and adds the product
conj(h_a)·h_b for every port pair a ≤ b into the write set of the Gram banks, one four-antenna dot
product per clock. When the last element is in, the write set becomes the read set of the search, and
the accumulator carries on with the next subband in the other set.

The search runs in three steps on the read set.

1. Layer 1. The beam scorer reads the upper triangle of G, four entries per clock, and broadcasts
   them to LANES beam lanes. Each lane forms, for its beam, the block quadratic forms between the 2Ng
   polarization blocks of the ports. The lane's co-phasing slice then evaluates every inter-panel
   co-phase and polarization co-phase, and a compare tree keeps the best column of the whole codebook.
2. Candidate table. Layer 1 fixes the beam group and the co-phases of every later layer. The lanes
   form the Gram matrix of the at most 16 candidate columns (at most 136 entries) in passes over G,
   and write it to the layer banks.
3. Layers 2 to 4. For every rank hypothesis, the layer update scores the candidates from the table and
   the current inverse, takes the best, and folds it in. Each hypothesis keeps its own inverse and
   capacity at its own power split ρ/ν.

Rank and report then picks the rank with the largest capacity, rebuilds i1 and i2 from the columns
that were chosen, and sends two 64-bit report words.

Configurations
--------------

The block supports the multi-panel antenna layouts of TS 38.214 section 5.2.2.2.2 (the table of
supported (Ng, N1, N2) configurations). P = 2·Ng·N1·N2.

=====  ====  ====  ====  =============  ================  ==================
Ng     N1    N2    P     beams (NB)     candidates (NC)   co-phase sets
=====  ====  ====  ====  =============  ================  ==================
2      2     1     8     8              4                 16
2      4     1     16    16             8                 16
2      8     1     32    32             16                16
2      2     2     16    64             8                 16
2      4     2     32    128            16                16
4      2     1     16    8              4                 256
4      4     1     32    16             8                 256
4      2     2     32    64             8                 256
=====  ====  ====  ====  =============  ================  ==================

The oversampling factors are O1 = 4 and O2 = 4. With N2 = 1 the second dimension has one beam
(m = 0), as in TS 38.214. S runs from 1 to 14, and the rank limit from 1 to 4. Any other
combination is rejected by COMMIT.

Port numbering
~~~~~~~~~~~~~~

With N = N1·N2 ports in each polarization of a panel, port a belongs to polarization block
k(a) = a div N, and holds element e(a) = a mod N. Block k = 2g + r is panel g and polarization r.
Element e lies at n1 = e div N2, n2 = e mod N2 of the panel. The block's polarization is
r(a) = k(a) mod 2.

Estimate samples and the Gram matrix
------------------------------------

A beat holds four antennas. Antenna i takes est_data[32i+15:32i] as its in-phase part and
est_data[32i+31:32i+16] as its quadrature part, both 16-bit two's complement.

For a port pair (a, b) of one element the dot product is

  re = Σ_i (I_a,i·I_b,i + Q_a,i·Q_b,i),   im = Σ_i (I_a,i·Q_b,i − Q_a,i·I_b,i)

computed exactly (35 bits), then shifted right arithmetically by 7 (floor). The first element of a
subband writes the shifted product into G without reading it. Every later element adds it, and each
32-bit component saturates at −2^31 and 2^31 − 1. A saturation sets the subband's overflow flag,
which the report carries, and the sticky OVERFLOW event.

The shift of 7 lets 16 elements of full-scale samples (each product at most 2^33 before the shift,
reached only with samples at −32768) accumulate without saturation. Fourteen is the most the block
takes, so every component stays within 14·2^26 and G never saturates in operation, even with every
sample at −32768. The saturation and the overflow flag are a guard, and the flag reads 0 for every
legal subband. D is then below 2^30, so gsh is at most 15.

Only entries with a ≤ b are formed. G is Hermitian, and the search takes G[b][a] as conj(G[a][b]).

Gram storage
~~~~~~~~~~~~

Each set has four 256x64 banks. Entry (a, b), a ≤ b, is held in bank (a + b) mod 4 at address
8·a + (b div 4), with the real part in bits [31:0] and the imaginary part in bits [63:32]. A row a
and column group q (columns 4q to 4q+3) sit at one address in all four banks, so the scorer reads a
column group in one clock. Consecutive entries of a column lie in different banks, so the
accumulator's read and write of one clock can always be put in different banks. At P = 32 the
upper triangle uses 528 of the 1,024 words of a set.

Normalization
~~~~~~~~~~~~~

The accumulator keeps D, the largest diagonal value it wrote in the subband. The scorer takes every
entry as

  g' = clamp(G >>> gsh, −32767, 32767)   (each component)

with gsh = max(0, bitlength(D) − 15), where bitlength(0) = 0. The symmetric clamp keeps conj(g')
within 16 bits. gsh travels with the set and is reported.

Rotations
---------

Beams and co-phases are all multiples of 2π/32, so the lanes need one kind of rotation. With the
twiddle table

  C[k] = round(512·cos(2πk/32)),  S[k] = round(512·sin(2πk/32)),  k = 0..31

(rounded half away from zero, so C[0..8] = 512, 502, 473, 426, 362, 284, 196, 100, 0 and
S[k] = C[(8 − k) mod 32] for the quarter wave, with the usual signs), the rotation of a 16-bit complex
value x by k is

  rot(x, k).re = (x.re·C[k] − x.im·S[k]) >>> 9
  rot(x, k).im = (x.re·S[k] + x.im·C[k]) >>> 9

with floor shifts. Each component fits 17 bits signed.

Beams
~~~~~

Beam (l, m) has l in [0, 4·N1) and m in [0, 4·N2) when N2 = 2, m = 0 when N2 = 1. Its index is
β = l·M + m with M = 8 (that is, 4·N2) when N2 = 2 and M = 1 otherwise. Its phase at element e, in
steps of 2π/32, is

  φ(l, m, e) = (l·n1·(8 / N1) + m·n2·4) mod 32

(the second term only with N2 = 2), which is the 2D DFT vector v(l,m) of TS 38.214 section
5.2.2.2.1 with O1 = O2 = 4.

Co-phases
~~~~~~~~~

A rank-1 column is (beam, n, p) with n in 0..3 and p = (p1, ..., p(Ng−1)) in 0..3 each. Block k of
the column is multiplied by j^ε(k), with ε(2g) = p_g and ε(2g+1) = (n + p_g) mod 4, where p0 = 0.
This is W(1) of TS 38.214 section 5.2.2.2.2 for codebook mode 1 without its 1/√P. The co-phase
index is h = n + 4·(p1 + 4·p2 + 16·p3), with p2 = p3 = 0 when Ng = 2.

Layer 1: beam lanes
-------------------

In pass π, lane L takes beam β = π·LANES + L, while β < NB. The scorer reads, for every row a and
every column group q with 4q + 3 ≥ a, the four entries of the group, and drops those with b < a. A
lane rotates entry (a, b) by κ = (φ(β, e(b)) − φ(β, e(a))) mod 32 to y = rot(g'_ab, κ) and adds it
into its block forms:

- a = b: Bd[k(a)] += g'_aa.re
- a < b, k(a) = k(b): Bd[k(a)] += 2·y.re
- k(a) < k(b): Bo[k(a)][k(b)] += y

Bd (2Ng real values) and Bo (Ng·(2Ng − 1) complex values) are 24-bit signed. Over a block of at most
eight ports no value can exceed 2^23 in magnitude, so they never wrap. They are the lane's only copy
of the block forms: the next pass can start only once the co-phasing slice is done with them.

Layer 1: co-phasing
~~~~~~~~~~~~~~~~~~~

Write F(k, k') for the block form: Bd[k] when k = k', Bo[k][k'] when k < k', conj(Bo[k'][k])
when k > k'. For every inter-panel co-phase p the slice forms three sums, with d = (p_h − p_g) mod 4:

- Pe(p) = Σ_g Bd[2g] + 2·Σ_{g<h} Re(j^d·Bo[2g][2h])
- Po(p) = Σ_g Bd[2g+1] + 2·Σ_{g<h} Re(j^d·Bo[2g+1][2h+1])
- Q(p) = Σ_{g,h} j^d·F(2g, 2h+1)

and the score of the column (β, n, p) is

  score = Pe + Po + 2·Re(j^n·Q)

Re(j^n·Q) is Q.re, −Q.im, −Q.re, Q.im for n = 0, 1, 2, 3. Each of the four n values takes one p
evaluation. All sums are exact and fit 32 bits signed.

The layer-1 winner is the column with the largest score over all beams and co-phases. Among equal
scores the smallest key β·256 + h wins. The compare tree keeps, with the best column so far,

- T00 = score(β, n, p)
- T11 = Pe + Po − 2·Re(j^n·Q), the score of (β, n + 2, p)
- T01 = (Pe − Po) − 2j·Im(j^n·Q), where Im(j^n·Q) is Q.im, Q.re, −Q.im, −Q.re

which are the first three entries of the candidate table. T01 is the cross term of the winner with
the same beam at the opposite polarization co-phase, so layer 2 can score its first candidate before
the rest of the table exists.

Candidate table
---------------

Layer 1 (l1, m1, n1, p) fixes the beam group and co-phases of every later layer. The candidates are
the columns j = 2·(u) + s, u = a·N2 + c, for a in 0..N1−1, c in 0..N2−1 and s in 0..1: beam
((l1 + 4a) mod 4N1, (m1 + 4c) mod 4N2) with co-phase (n1 + 2s) mod 4 and the same p. There are
NC = 2·N1·N2 of them, and column 0 is layer 1. u is the group beam of the column.

The table holds T[i][j] for i ≤ j < NC, the Gram of the candidate columns. T[0][0], T[0][1] and
T[1][1] come from the compare tree. For every other pair of group beams u ≤ v the lanes run two
passes over the stored upper triangle, one lane for each beam pair, in the order (u, v) =
(0, 1), (0, 2), ..., (0, NBG−1), (1, 1), (1, 2), ... where NBG = N1·N2. Over all ordered port pairs
(a, b), with x = g'_ab for a ≤ b and x = conj(g'_ba) for a > b, the lane adds a rotation of x into
one of four accumulators.

For the pair (u, v) the rotation index is

  κ = (φ(beam_v, e(b)) − φ(beam_u, e(a)) + 8·(ε(k(b)) − ε(k(a)))) mod 32

with ε from layer 1's co-phase (n1, p), and the lane adds rot(x, κ) into A[r(a)][r(b)], four complex
accumulators of 28 bits (at most 1,024 terms of 17 bits). The first pass takes the stored entries
(a ≤ b), the second the mirrored ones (a > b). The entries are then

  T[2u+s][2v+t] = A00 + (−1)^t·A01 + (−1)^s·A10 + (−1)^(s+t)·A11

for every s and t with 2u+s ≤ 2v+t. The table is kept in the layer banks as 32-bit real and imaginary
parts. Table entries fit 30 bits signed.

Scaled table values
~~~~~~~~~~~~~~~~~~~

The configuration's ρ is ρm·2^(−ρe), with ρm a 16-bit unsigned integer and ρe in 0..63. For rank
hypothesis ν, ρν = ρm div ν (integer division), and every table value used by that hypothesis is
scaled to a 20-bit signed fixed-point number with 6 fraction bits (1.0 = 64):

  x(i, j) = sat20( T[i][j]·ρν >>> sh ),   sh = ρe + log2(P) − gsh − 6

for each component, shifting left by −sh when sh is negative. sat20 saturates at −2^19 and
2^19 − 1. Below the diagonal, x(j, i) = conj(x(i, j)), with the negated imaginary part saturated to
2^19 − 1. x is the codebook Gram (ρ/ν)·W^H·G·W/P of the real channel in its G units, since the
normalization shift and the 1/√P of every column are folded into sh.

Layers 2 to 4
-------------

Each rank hypothesis ν from 2 to the rank limit picks its own layers 2 to ν. Hypotheses run one after
another, ν = 2 first. A hypothesis holds its chosen columns c0 = 0, c1, ..., its inverse Minv (k x k,
Hermitian, 22-bit signed components with 20 fraction bits), its capacity Cν and its codeword mask.

Start
~~~~~

  d0 = clamp(64 + x(0,0).re, 64, 2^19 − 1),  Minv[0][0] = floor(2^26 / d0),  Cν = L(d0)

Scoring
~~~~~~~

With k columns chosen, a candidate j that is valid (see Codeword masks) and not chosen gets

- b_i = x(c_i, j) for i < k
- u_i = sat20( (Σ_l Minv[i][l]·b_l) >>> 14 ), complex, sum exact, shift per component
- q = (Σ_i Re(conj(b_i)·u_i)) >>> 12, sum exact
- s = clamp(64 + x(j,j).re − q, 64, 2^19 − 1)

u has 12 fraction bits. The norm of (I + x)^−1·x^½ is at most 1/2, so the magnitude of u stays below 46 and fits
20 bits. The fraction bits matter because q can nearly cancel x(j,j): with 6 of them, a candidate
that leaks into a strong layer loses up to half a bit of capacity per layer at high ρ.

s is the Schur complement of the bordered matrix I + x, so det grows by s when j is folded in. Valid
candidates are scored in increasing j. The winner is the largest s, the smallest j among equal
values.

Fold
~~~~

With the winner's s and u:

- y = floor(2^26 / s)
- v_i = sat22( (y·u_i) >>> 12 )
- Minv[i][l] = sat22( Minv[i][l] + ((v_i·conj(u_l)) >>> 12) ) for i ≤ l < k, mirrored as the conjugate,
  with the imaginary part of the diagonal set to 0
- Minv[i][k] = sat22(−v_i), Minv[k][i] its conjugate, Minv[k][k] = y
- Cν = Cν + L(s)

sat22 saturates at −2^21 and 2^21 − 1. A mirrored entry's negated imaginary part is saturated to
2^21 − 1, as for x. The hypothesis ends when it has ν columns.

Capacity
~~~~~~~~

L(s) is log2(s / 64) in 8 fraction bits by the leading-one method: with e the position of the
leading one of s (6 ≤ e ≤ 18), L(s) = 256·(e − 6) + floor(256·(s − 2^e) / 2^e). C1 = L(d0) at
ν = 1. The reported rank is the ν with the largest Cν, the smallest ν among equal values, over
ν = 1 to the rank limit.

Codeword masks
~~~~~~~~~~~~~~

Layers 2 to ν must form, with layer 1, a codeword of rank ν of TS 38.214 section 5.2.2.2.2. The
rank 2 to 4 codewords pair beam l with beam l + k, where k comes from the mapping of i1,3 in Tables
5.2.2.2.1-3 (rank 2) and 5.2.2.2.1-4 (ranks 3 and 4) of section 5.2.2.2.1, as the multi-panel
codebook uses them. In units of (O1, O2):

========  ====  ==================================  ======================================
N1        N2    rank 2, i1,3 = 0..3                 ranks 3 and 4, i1,3 = 0..3
========  ====  ==================================  ======================================
2         1     (0,0) (1,0)                         (1,0)
4         1     (0,0) (1,0) (2,0) (3,0)             (1,0) (2,0) (3,0)
8         1     (0,0) (1,0) (2,0) (3,0)             (1,0) (2,0) (3,0) (4,0)
2         2     (0,0) (1,0) (0,1) (1,1)             (1,0) (0,1) (1,1)
4         2     (0,0) (1,0) (0,1) (2,0)             (1,0) (0,1) (1,1) (2,0)
========  ====  ==================================  ======================================

The rows N1 = 8 and (4, 2) follow the pattern of the table's larger rows, since the per-panel layouts
of the multi-panel codebook go beyond the table's range.

A codeword of rank 2 is {(l, +), (l+k, −)}, of rank 3 {(l, +), (l+k, +), (l, −)} and of rank 4
{(l, +), (l+k, +), (l, −), (l+k, −)}, where + is co-phase n in 0..1 and − is n + 2. Layer 1 is the
+ column of its codeword when n1 is 0 or 1 (σ = 0) and a − column when n1 is 2 or 3 (σ = 1). In
candidate terms col(o, s) is the candidate whose group beam is offset by o from layer 1's (modulo
(N1, N2)) and whose co-phase is n1 + 2s. The codewords that contain layer 1 are, for each k of the
rank's row in table order (index t):

=====  =====  ==========================================  ==========================================
rank   σ      role 0                                      role 1
=====  =====  ==========================================  ==========================================
2      0      col(0,0) col(k,1)                           none
2      1      col(0,0) col(−k,1)                          none
3      0      col(0,0) col(k,0) col(0,1)                  col(0,0) col(−k,0) col(−k,1)
3      1      col(0,0) col(0,1) col(k,1)                  none
4      any    col(0,0) col(k,0) col(0,1) col(k,1)         col(0,0) col(−k,0) col(−k,1) col(0,1)
=====  =====  ==========================================  ==========================================

Mask bit 4·role + t stands for a codeword. A hypothesis starts with every codeword of its rank and
σ. A candidate is valid when some codeword still in the mask contains it. Folding a column removes
the codewords that don't contain it. Column 1 = col(0,1) is in the first codeword of every rank, so
it is always valid at layer 2, and every hypothesis always finds a candidate until it has ν columns.

Report rebuild
~~~~~~~~~~~~~~

For rank 1, i1,1 = l1, i1,2 = m1, i1,3 = 0, i1,4 = p and i2 = n1. For rank ν ≥ 2 the lowest set bit
of the hypothesis' final mask gives role and t. i1,3 = t, i2 = n1 − 2σ, i1,4 = p, and (i1,1, i1,2)
is beam l of the codeword: layer 1's beam for role 0 when σ = 0 or rank ≥ 3, and layer 1's beam
moved by −k (that is, (l1 − 4·k1) mod 4N1 and (m1 − 4·k2) mod 4N2) for role 1, and for rank 2 with
σ = 1.

Timing of a subband
-------------------

A subband is framed by est_last, which marks its last beat, beat P·S − 1. A subband whose est_last
comes early, or is missing at beat P·S − 1, is discarded up to and including its est_last, no report
is sent and the sticky FRAME_ERROR event is set. The next subband starts at the beat after. After a
clk reset the accumulator starts a new subband at the first beat it takes, so an estimator that was
not reset is realigned by this rule at its next est_last.

The configuration is copied from the clk-side configuration register (written only by COMMIT) at the
first beat of every subband, and travels with its Gram set. A COMMIT therefore takes effect at the
next subband.

The sets swap when the accumulator's last write of a subband has retired and the search has released
its read set. The search releases the set when the candidate table is complete. Until the swap the
accumulator takes no beat of the next subband beyond its RE buffer, and est_ready is low.

At full load (Ng = 4, (2, 2), P = 32, S = 8, rank 4) with LANES = 6 the phases take:

========================================================  ===========
phase                                                     cycles
========================================================  ===========
accumulation, 537 cycles for each of 8 elements           about 4,300
layer 1, 11 passes of 144 reads and 64 co-phase sets      4,676
candidate table, 9 beam pairs in 2 batches of 2 passes    736
layers 2 to 4, 6 steps of at most 15 candidates           about 250
report                                                    about 10
========================================================  ===========

The search of one subband runs beside the accumulation of the next, and a search starts only once the
previous report has been sent. A full-load subband therefore takes about 5,700 cycles, bound by the
search, against the 8,000 of the requirement. The testbench's FIGURE subband_cycles measures it at the
report port (5,686 in the third function-checks run). The largest search, at (2, 4, 2) with 128 beams, takes
5,803 cycles for layer 1 and the table. At S = 14 the accumulation takes about 7,520 cycles and bounds
the subband.

Layer update latency
~~~~~~~~~~~~~~~~~~~~

The layer update latency is counted from the clock edge that loads a winner register (the compare
tree's final layer-1 winner, or a hypothesis' step winner) to the edge that loads the first score of
the next scoring step. It is at most 24 cycles, including the layer-bank read. After layer 1 the
first score is that of candidate 1, from T00, T01 and T11. After a hypothesis' last layer, the next
step is the next hypothesis' layer 2, whose start (d0 and Minv[0][0]) is inside the same budget.
The largest latency is readable as LAYER_CYCLES, and an assertion in the layer update holds the bound.

Reset and clock domains
-----------------------

rst_n resets the clk domain and presetn the pclk domain. Each is asserted asynchronously and
released through a two-stage synchronizer in its own domain. Every other flop has a synchronous reset
from the synchronizer output, or none (datapath). A reset pulse must last at least 8 cycles of its
clock. Each reset is also synchronized into the other domain, and both halves of every crossing are
reset while either domain is.

While a domain is in reset its ports take no transfer: est_ready and rpt_valid are low while the clk
domain is in reset, apb_ready while the pclk domain is. Clock gates are open during reset, so every
flop behind them sees it.

After a reset of the clk domain, power-on included, the clk side takes no first beat of a subband
until a COMMIT written after that reset has reached it, and est_ready stays low until then. The
first subband after that COMMIT uses the committed configuration, so no subband is searched with a
configuration that software has not committed. Software therefore writes COMMIT once after power-on
even to use the default configuration.

A reset of clk alone aborts the subband in progress and any report not yet sent, discards a COMMIT in
flight, and returns the clk-side configuration to its defaults. CTRL.ENABLE, CONFIG and RHO belong
to the pclk domain and keep their values, and the pclk side sets the sticky CLK_RESET event.
Software waits until STATUS.CLK_IN_RESET is low and writes COMMIT. With ENABLE still set, the block
resumes when the COMMIT reaches the clk side, which software sees as STATUS.COMMIT_BUSY falling.
The estimator is not reset, so the rest of a subband that the reset cut short is dropped through its
est_last with FRAME_ERROR (section Timing of a subband). While CLK_IN_RESET is high, COMMIT and a
write of 1 to CTRL.ENABLE complete with apb_slverr and have no effect.

A reset of pclk alone returns the registers and events to their defaults, so CTRL.ENABLE falls. The
clk side then finishes the subband in progress, sends its report and takes no new subband. Software
writes CONFIG and RHO, writes COMMIT and then sets ENABLE, as after power-on. The clk side keeps its
last committed configuration through a pclk reset, but software does not rely on it. The same
sequence serves when the two resets overlap. A clk reset that begins while the pclk domain is in
reset raises no CLK_RESET, so software always commits again after presetn before it sets ENABLE.

Clock gating
~~~~~~~~~~~~

Every gate is a clock_gate wrapper around an ASAP7 ICG cell, with its test enable on scan_en and its
enable forced on while its domain is in reset. There are two levels. Each unit has one gate near the
root, whose enable comes straight from a flop in the sequencer placed beside the gate, set one cycle
before the unit's first input arrives. Inside the units, every register group that holds data (RE
buffer, lane accumulators, table and inverse registers, report registers, APB registers) has its own
gate. At least 90% of the flops sit behind a gate.

Microarchitecture
-----------------

=====================  =========================================================================
module                 contents
=====================  =========================================================================
lacquer_pmi            top, unit root gates, reset synchronizers, scan port gating
gram_accumulator       framing, RE buffer, dot-product pipeline, read-modify-write of G, D tracking
gram_banks             eight ram_256x64, set select, address and write registers, read registers
beam_scorer            read sequencing, normalization, read-bus registers, LANES beam_lane,
                       compare tree, table pass control
beam_lane              phase generation, four rotators, block-form and table accumulators
cophase_selector       one slice per lane (Pe, Po, Q and four scores) and the compare tree
layer_update           two ram_128x64 (table), scaling, scoring, reciprocal, fold, masks
rank_report            capacity compare, i1 and i2 rebuild, report output and skid registers
sequencer              set swap, search start, unit wake-up, counters, clk side of the crossings
apb_regs               APB slave, registers, events, interrupt, pclk side of the crossings
clock_gate             ICG wrapper
reset_sync             asynchronous-assert, synchronous-release reset synchronizer
sync_2ff               two-stage level synchronizer
ram_256x64             fakeram_256x64 wrapper
ram_128x64             fakeram7_128x64 wrapper
=====================  =========================================================================

LANES is a parameter of the top, from 6 to 12. It is 6, the smallest value, because the block is
far above its planned size at any value (runs/synthesis). Each lane costs about 9,600 cells and its
co-phasing slice about 1,300, and with 6 lanes layer 1 takes 11 passes at full load.

Unit boundaries
~~~~~~~~~~~~~~~

The units meet at registered signals. Bank reads return data two cycles after the request (RAM cycle,
then the read register in the bank channel).

==========================  =======================================================================
interface                   signals
==========================  =======================================================================
accumulator to banks        acc_rd_valid, acc_rd_row[4:0], acc_rd_col[4:0], acc_rd_data[63:0]
                            (two cycles later), acc_wr_valid, acc_wr_row, acc_wr_col,
                            acc_wr_data[63:0]. A read and a write of one cycle never share a bank.
scorer to banks             sc_rd_valid, sc_rd_row[4:0], sc_rd_group[2:0], sc_rd_data[255:0] two
                            cycles later, entry 4q+i in bits [64i+63:64i]
sequencer to banks          write_set (0: set A is written, set B is read)
accumulator to sequencer    sub_done with the subband's snapshot (configuration, gsh, overflow),
                            sub_discard, swap_grant back
sequencer to scorer         search_start with the snapshot, search_release back when the table is
                            complete
scorer to layer update      win_valid with l1, m1, n1, p, T00, T01, T11; tbl_valid, tbl_index[7:0]
                            (j·(j+1)/2 + i), tbl_data[63:0]; tbl_done
layer update to report      hyp_valid with ν, Cν, chosen columns, final mask; layers_done
report to sequencer         report_sent
==========================  =======================================================================

Timing budget of a stage
~~~~~~~~~~~~~~~~~~~~~~~~

At SS, 60 ps of clock-to-output, 30 ps of setup, 30 ps of uncertainty, 50 ps of skew and 5% derate on
data and on the unshared clock path leave about 850 ps of logic and wire in the 1,111 ps period. A
stage holds at most one 16x16 partial-product array or one 40-bit carry chain. The RAM read takes its
own stage (address register, 240 ps derated access, read register in the bank channel), and the read
bus to the lanes the next one.

Physical plan
-------------

Outline. The block is a 4:1 strip sized for 52% starting utilization of the synthesized netlist.
For the RTL of the second placement (runs/placement), synthesis gives 21,142 um2 of standard cells,
and replacing the 23,830 flops by scan flops adds 1,737 um2. With the macros'
6,340 um2 that is 29,219 um2, which at 52% utilization needs a core of 56,190 um2: 477.4 x 117.7 um
at 4:1, and a die of 479.5 x 119.9 um with the 1.08 um core margin. The first estimate, about
380 x 95 um from 12,500 um2 of cells, was too small because every arithmetic unit came out at about
three times its cell budget (runs/synthesis). The outline is fixed at RTL freeze.

RTL freeze. The RTL is frozen at the change that packed the register arrays and removed the
registers that always equal another. Its synthesis in the third pass of the back end fills the
same outline, a die of 479.52 x 119.88 um (57,484.9 um2) and a core of 477.36 x 117.72 um, at
51.6% starting utilization (runs/placement, third pass). These numbers are set in the flow's
configuration, the floorplan step only reports the utilization that the netlist gives in them, and
the floorplan check holds die and core to them exactly. A later change to the RTL needs a reason
from a report, a review or a failing test, and names it. One has been made since: the clk side's
wait for a COMMIT after a clk reset (section Reset and clock domains), for the bench run
reset_recommit, which fails without it.

Data flows from west to east.

=====================================  =======  ==============================================
region, west to east                   width    contents
=====================================  =======  ==============================================
west band                              15 um    APB slave, sequencer, crossings, resets, west pins
accumulator                            65 um    RE buffer and dot products, under the estimate pins
Gram banks                             210 um   four bank pairs flush with the north edge, lanes below
layer update and report                90 um    layer banks at the north edge, layer update below,
                                                report at the south edge with the report pins
=====================================  =======  ==============================================

Each bank pair places A_i (MY, pins to the east) and B_i (R0, pins to the west) around an 18 um
channel that holds the pair's address, write and read registers. After 1 um halos the channel keeps
16 um of rows, above the 14 um at which rows get taps. Neighbouring pairs abut on their pinless sides
with a 1 um keep-out. The layer banks form a fifth pair. Macros are R0 or MY, and nothing above M4 is
blocked over them. The lane row runs along the south half under the banks and beyond them at both
ends.

Power grid. M1 and M2 rails, M5, M6 and M7 straps (M7 at most a fifth of its tracks), and wide M8
(horizontal) and M9 (vertical) straps that carry only power. Signals use M2 to M7. The static drop is
held to 2.4% at the full-load workload's power, which is 3% at 1.25 times that power. The supply
comes from bumps at 50 um pitch, alternating VDD and VSS along one row on the strip's centerline, the
worst case that the modem floorplan allows. The row's position along the strip is not known before
the modem's bump map is, and it decides how far the strip's ends are from a bump of each rail. With
each rail's bumps 100 um apart, shifting the row by 25 um can leave a rail with one bump fewer and
both ends 90 um from its nearest bump. Sign-off therefore feeds the grid at the row position, and
rail order, that gives the largest drop over the positions that the pitch allows. Each bump's
16 um pad joins the M9 straps of its rail under its whole footprint through the pad's vias, so the
analysis feeds those straps along the pad's length, not at one point.

Clock tree. clk enters on the west edge, and a trunk of four clock buffers takes it to the middle of
the strip, where the tree starts. Clock nets above the leaves use double spacing on M4 to M7,
where their long runs go, and the default rule on M2 and M3 at the cells' pins. The plan's double
width is not used: the sign-off deck allows no M4 to M7 wire whose width is an even multiple of the
minimum and no bend on M4 or M5 (rules M4.W.3 to M7.W.3, M4.AUX.3 and M5.AUX.3), and the third
pass's doubled width broke them at 109 places and left 414 rect-only router violations. A width of
three times the minimum, which the deck allows, has not been tried. They route on M2 to
M7: held to M5 and M6 they overflowed M6 over the accumulator's slot gates. Clock gates are
sized up before the tree is built. Each RAM clock pin has its own buffer on its gated clock, placed
beside the pin before the tree is built, so the tree reaches every bank and clocks it with the flops
of its channel; joining the pins to the finished tree left the east banks 170 um from a leaf of
their own gated clock. Skew within clk is held to 50 ps and port registers to 30 ps of the mean.

Two parts of the tree are set by hand after the tree builder. The clk-side reset synchronizers take
their clock from the free-running net whose arrival is nearest the registers' mean, because their
last stage reaches est_ready and rpt_valid and so counts as a port register. The synchronized reset
then reaches the gates' forced-open enables late, since the root gates are clocked up to 450 ps
before the registers. The inverters that feed those enables therefore get their own buffer at the
reset root, apart from the fanout tree to the flops. Where most registers behind a gate are late
port registers (the accumulator's capture gate and the report's skid gate), the gate takes its
clock from a net higher in its branch, provided its enable keeps 40 ps of slack, so that its
registers land at the mean.

Scan. Every flop is scanned except the reset synchronizers and the data synchronizers. There are 17
chains: chains 0 to 15 in the clk domain and chain 16 in the pclk domain, so no chain crosses domains
and none needs a lockup latch. The clk chains are balanced to within 10% of each other. The pclk
domain has about 160 flops, so chain 16 is shorter and its shift simply ends early. Within a chain
the flops are grouped by gated clock branch and ordered by placement inside each group, so that
few shift paths cross between branches, and no chain ends on a synchronizer's first stage. ASAP7 scan flops have only QN, so chains invert between stages.
scan_out is ANDed with test_mode, so it is constant in functional mode.
