Design review
=============

The plan of Lacquer-PMI was reviewed before design work, from the requirements and the plan alone,
by working concrete cases through it. A second reading of the plan against the requirements found
five more cases (R1 to R5 below). Every case held for the plan as written, so each led to a change.
The table gives the failing case, its severity, the fix and the test or run that covers it. Bench
runs are named as in design.json, model tests as in model/test_model.py, and flow runs by their
record in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - One path on beam (1,2), scatter at −23 dB, ρ = 0.5. One determinant at one scale gives
       6.03, 6.05, 6.07 and 6.07 bit for ranks 1 to 4, so rank 4 is always reported.
     - serious
     - A determinant, inverse and capacity for each rank hypothesis at its own scale ρ/ν.
     - model test_o1_single_path_reports_rank_1; bench test=codebook (case rank1)
   * - O2
     - Scoring layer 2 from a fresh pass over G needs 256 reads before any score, against 24
       cycles.
     - serious
     - Candidate table of at most 16 columns after layer 1, in the layer banks; layers 2 to 4
       score from it.
     - bench FIGURE layer_update_cycles; assertion in layer_update
   * - O3
     - With rpt_ready only registered, word W0 taken in cycle t is offered again in t+1, and the
       report ends twice.
     - serious
     - rpt_ready drives the load enable of the output and skid registers.
     - bench test=backpressure
   * - O4
     - At S = 8, P = 32 the last element's column 31 retires about 37 cycles after the last
       beat, and at S = 4 the accumulation ends before the search, so a swap on the last beat
       loses data or hands a set over mid-search.
     - serious
     - Swap only when the last write has retired and the search has released its set. Element 0
       writes without reading.
     - bench test=sizes, test=workload
   * - O5
     - Layer 1 at beam (1,2) and layer 2 at (5,2) form a valid rank-2 codeword, yet no rank-3
       codeword with i1,1 = 1 holds both.
     - serious
     - Candidates from the beam group by the i1,3 tables, and i1, i2 rebuilt from the chosen
       columns.
     - model test_o5_rank2_layer2_at_beam_5_2, test_o5_rank3_holding_both_moves_i11_to_5, test_every_report_rebuilds_its_chosen_columns; bench test=codebook
   * - L1
     - Full-scale samples give 2^36 on the diagonal after 8 elements, which wraps a 32-bit field
       and makes G indefinite.
     - serious
     - Each product is shifted right by 7 before accumulation, so 14 elements cannot reach
       saturation. The sums still saturate, and a flag is reported.
     - model test_full_scale_s14_does_not_wrap, test_accumulator_saturates_instead_of_wrapping; bench test=sizes
   * - L2
     - est_ready high at edge k−1 with rst_n falling before edge k counts a beat the block drops,
       and a zero-wait APB write after presetn completes while the registers are still in reset.
     - serious
     - est_ready, rpt_valid and apb_ready are ANDed with the synchronized reset after the port
       flop.
     - bench test=reset_clk, test=reset_pclk
   * - L3
     - With rpt_valid high and rpt_ready low the report gate is shut, so a reset never reaches
       rpt_valid and the stale word is sent after release.
     - serious
     - Clock gates are forced open in reset, and a reset lasts at least 8 cycles.
     - bench test=reset_clk; scripts/reset_xsim.py on the synthesized and the placed netlist (5
       reset orders); the gates' forced-open enables are timed from the reset synchronizers, which
       the tree clocks at the registers' mean, through a branch of their own (runs/clock-tree,
       second pass); scripts/reset_xsim.py on the third pass's synthesized netlist, 5 orders
   * - L4
     - After one start, rst_n alone clears the seen flop while the synchronizer still shows the
       toggle, so the engine restarts unasked.
     - serious
     - Both halves of every crossing are reset while either domain is. A clk reset aborts the
       subband and sets CLK_RESET.
     - bench test=reset_clk, test=reset_pclk
   * - L5
     - Changing P from 32 to 16 while one subband is searched and the next accumulates frames one
       of them wrongly.
     - moderate
     - A configuration snapshot at the first beat of each subband travels with its set.
     - bench test=configs
   * - B1
     - Double-buffered block forms give 2,304 flops a lane, 111% of the lane band with logic.
     - serious
     - One copy of the block forms, the outline from flop-weighted area, and lanes allowed beyond
       the bank row.
     - runs/placement: density 43 to 53% by region, lanes under and beside the banks;
       runs/clock-tree: 53.8% utilization after the first pass's tree, 54.2% after the second's, 53.7%
       after the third's, which routed with no overflow and placement passing in sign-off (runs/signoff)
   * - B2
     - A full Sherman-Morrison step on a 4x4 inverse takes 34 cycles with two multipliers.
     - serious
     - Inverse in flops, bordered update of at most 3 x 3 when another layer follows, budget of
       9,000 cells.
     - bench FIGURE layer_update_cycles (21); runs/placement, where the layer update's lane stage
       was the last to close; runs/clock-tree, where it was the worst setup path after the tree
       (-66 ps, repaired)
   * - B3
     - One bump row gives 15 to 26 mV of static drop against 16.8 mV.
     - serious
     - Grid designed for one row, M7 straps added, M8 and M9 at their densest. The two-row figure
       is reported beside it.
     - scripts/ir_two_rows.tcl at full-load power: on the placed database one row 2.15% and
       2.28%, two rows 1.51%; on the tree database (runs/power) one row 2.77% to 2.96% over the
       eight row positions, worst at x = 0, which signoff/power_sources.toml now holds, and two
       rows 1.94%; on the third pass's tree 2.58% and 1.68%, and 2.12% with narrow dense M9
       straps (runs/power), not taken since they break the deck's M9 spacing. signoff ir on the
       third pass's routed layout stopped on four trunk buffers' unconnected supplies; on the
       fourth pass's it read 3.53% (VDD) against 2.4%, open, and the own script 2.54% for the
       sign-off row and 1.67% with two rows (runs/signoff, runs/power, fourth pass). With each
       pad feeding the straps under its footprint, signoff ir on the sign-off layout reads 2.78%
       (VDD) and 2.72% (VSS), open; it counts the banks' Liberty power on top of the
       specification's bank figures (62.46 mW against 38 mW), and at the specification's figures
       the own script reads 2.00% with one row and 1.23% with two. M8 and M9 were then
       rebuilt on the routed database at the densest the deck allows (2.0 um straps,
       make eco-fix-grid): signoff ir reads 2.62% (VDD) and 2.61% (VSS), open, and the own
       script 1.92% with one row and 1.17% with two at the specification's bank power
       (runs/signoff and runs/power, M8 and M9 at the deck's widest). Three grid attempts
       were made for one row (narrow M9 straps, which the deck's spacing rule forbids; the
       pads' footprint as feed points; the widest M8 and M9 straps), so the one-row figure
       stayed listed at its best, 2.62%; a halved M5 pitch has not been run. On the fifth
       pass's sign-off layout signoff ir reads 2.90% (VDD) and 2.82% (VSS), open, and the own
       script 2.30% with one row and 1.48% with two at the specification's bank power (runs/signoff
       and runs/power, fifth pass); the fifth ECO round's layout reads the same, with all 41
       VDD nodes over 2.4% in the top two rows of the channels between the Gram banks. The sixth
       ECO round traced the rise to the tree builder's delay
       buffers on the Gram banks' clock, which stood with the banks' clock buffers at the
       channels' west ends, where the rails are fed from one side; it took three of each four
       out and moved the banks' clock buffers beyond the first M5 straps, and signoff ir on its
       layout reads 2.61% (VDD) and 2.60% (VSS), open, at or below the fourth pass's 2.62% and
       2.61% (runs/signoff and runs/power, the sixth round)
   * - B4
     - The accumulator and lanes come to 57,000 to 61,000 cells at LANES = 8.
     - moderate
     - Unit budgets raised, and LANES set from the first synthesis count.
     - runs/synthesis
   * - B5
     - A 15 um channel leaves 13 um of rows after halos, below the 14 um at which taps are placed.
     - moderate
     - Channels are 18 um between macro edges.
     - tap rule of signoff --early on the placed database; scripts/check_floorplan.tcl
   * - B6
     - The stage budget left out 50 ps of skew and about 30 ps of clock derate.
     - moderate
     - Stage budget of 850 ps, one array or carry chain per stage.
     - runs/placement: -13.7 ps at SS after the layer update's fix; runs/clock-tree: setup met
       after the tree in both passes (+0.06 ps in the second), where the skew is 151 ps at SS,
       three times the 50 ps the budget allows; on the third pass's routed layout setup misses by
       85.3 ps at SS with 146.9 ps of skew (runs/signoff); on the fourth pass's, before the ECO, by
       113.3 ps with 133.1 ps (runs/signoff and runs/clock-tree, fourth pass full run), and the ECO
       stage's repair on sign-off's extraction met it before its route; after that route the sixth
       ECO run missed by 4.1 ps, and the threshold-swap round's layout meets setup in every mode and
       corner with the skew unchanged at 127.5 ps (runs/signoff, full run of that layout); the
       fourth ECO round's layout meets setup and hold in every mode and corner with 140.8 ps of
       skew at SS (runs/signoff and runs/clock-tree, fourth ECO round), and so does the sign-off
       layout after the port step, setup +2.0 ps and hold +1.09 ps with 140.5 ps of skew
       (runs/signoff and runs/clock-tree, port registers at both corners)
   * - R1
     - The candidate table takes about 520 cycles after layer 1, so layer 2's first score is over
       500 cycles after the winner if only the table is scored.
     - serious
     - The compare tree keeps T00, T01 and T11 of the winner, so candidate 1 is scored within the
       budget while the table is built, and the latency is counted after layer 1 too.
     - bench FIGURE layer_update_cycles; assertion in layer_update
   * - R2
     - At (Ng, N1, N2) = (2, 8, 1), layer 1 at +0 and layer 2 at −4 is a legal rank-2 pair, but
       no rank-3 codeword holds both, so a single greedy chain strands ranks 3 and 4.
     - serious
     - Each rank hypothesis picks its own layers, from candidates that a codeword mask of its
       rank still allows.
     - model test_rank2_choice_does_not_strand_rank3; bench test=codebook
   * - R3
     - rst_n alone after 100 beats of a P = 32, S = 8 subband, with the estimator not reset, makes
       the block take port 4 of element 3 as port 0 of element 0, and every later set is rotated.
     - serious
     - est_last marks the last beat. A subband whose est_last is early or missing is dropped
       through est_last and FRAME_ERROR is set.
     - bench test=framing, test=reset_clk; model test_framing_drops_through_est_last
   * - R4
     - Moving the bump row 25 um along the strip leaves VSS with three bumps and both ends 90 um
       from the nearest one, so a grid that passes at one position can fail at another.
     - serious
     - Sign-off feeds the grid at the worst row position that the bump pitch allows.
     - make ir-two-rows, which runs the one-row drop at every position that the pitch allows
       and fails unless the sign-off row is the worst of them; signoff/power_sources.toml holds
       that row (first VDD bump at x = 0), and signoff ir reads it (runs/power, runs/signoff)
   * - R5
     - A subband that starts between two register writes runs with a mixture of old and new
       configuration, and S changing from 7 to 8 can be captured as 0 or 15.
     - serious
     - COMMIT hands CONFIG and RHO to the clk side by a handshake, and the first beat copies only
       that register.
     - bench test=configs, test=apb
