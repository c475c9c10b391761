Sign-off, third pass
====================

The first full run of ``signoff run signoff/lacquer_pmi.toml --record -j 10`` judged the third
pass's layout (6_final.odb and 6_final.gds, from the route stage without the ECO stage). It took
1 hour 41 minutes and ended::

    SIGNOFF FAIL lacquer_pmi (not signed off): 19 passed; failed: rtl, grid, routing, ir, drc, slack, clocks, electrical; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rtl check failed only because signoff/pending still held its row from the second pass: its
proof passed, and the row has been removed. The other misses stood in no pending row at the time of
the run and are now listed in signoff/pending with their figures and causes. The run was not
repeated after that, so the verdict with the rows in place has not been seen. runs/signoff.csv
holds the run's main figures.

Checks that passed
------------------

lock, size, structure, bench (15 runs), design, placement, coverage, equiv, lvs (metal and vias
traced to the cells' pins, since the kit has no LVS deck), gatesim (22 items), crossings, power,
parasitics, corners, exceptions, constrained, sdc and goals.

Misses
------

The tool's own lines, shortened:

=============  ==============================================================================
check          line
=============  ==============================================================================
grid           8 supply pins are on no net of their kind: clk_trunk_buf_0/VDD, clk_trunk_buf_0/VSS, ...
ir             the current of clk_trunk_buf_0, ... cannot be counted, since their supply pins are on no supply net
routing        Rect_Only M4 51, M5 351, M6 12; Metal_Spacing M3 3, M4 17, M5 1, M6 1; EolKeepOut M4 4; SpacingEndOfLine M4 1
drc            M4.AUX.3 6, M4.W.3 43, M5.AUX.3 40, M5.W.3 12, M6.W.3 2, M7.W.3 6 (116 of 576 windows)
slack          setup/func/SS -85.3 ps, 142 endpoints; hold -57.1 ps at SS, -76.8 ps at TT, -90.5 ps at FF
clocks         port_skew/func/SS/clk 76.1 ps (at most 55.6), u_rst_clk/q2; clock slew at TT 112 ps (at most 60), 65 pins
electrical     slew/func/SS 262 pins, worst 0.563 ns (at most 0.32); 18 scan ports with no buffer
mutants        control 13 of 20 caught (open, pending)
=============  ==============================================================================

Worst paths, from the run's timing reports:

======  ======  ==========================================================================================
mode    corner  worst
======  ======  ==========================================================================================
func    SS      setup -85.3 ps, u_beam_scorer/flush_kind[0] to g_lane[4].u_lane/g_chain[3].head_re[17]/D
func    SS      hold -57.1 ps, u_rank_report/best_capacity[8] to u_layer_update/hyp_capacity[10]/SI
func    TT      hold -76.8 ps, u_sequencer/unit_tail[7] to g_twiddle[2].u_twiddle/b5_middle[3]/SI
func    FF      hold -90.5 ps, the same path; 392 of 48,402 endpoints, 14.0 ns in all
shift   SS/FF   setup met (+910 ps at SS); hold as in func, on the same SI paths
======  ======  ==========================================================================================

Most hold misses end on SI pins, whose scan paths cross clock branches that routing pulled apart:
scripts/check_clock_tree.tcl on 6_final with the flow's SPEF reads 146.9 ps of skew within clk at SS
(116.1 ps on the tree database) and port registers up to 76.1 ps from the mean. The wide clock
rule's joints on M4 to M7 are behind the rect-only router misses and the deck's bend and width
misses alike. Power at full load is 103.1 mW with the banks.

The ECO stage on the routed database
------------------------------------

flow/eco.tcl ran on a copy of the routed database beside the sign-off run (5 threads). With the
flow's own extraction it read setup +80.2 ps and hold -189.9 ps (-102.9 ns) with the flow SDC, but
its repair, timed on placement estimates, found only 364 hold endpoints and added 2 buffers. It then
marked 2,542 nets to route again, and its detailed route grew to 5,275,664 violations in its first
round, so it was stopped. The incremental route as scripted does not keep the routed wires; the
stage has to be rewritten (repair on the extracted parasitics, and the routing of only the changed
nets) before the next pass.

Fourth pass: a partial run on the routed layout
-----------------------------------------------

The fourth pass's layout (scan port buffers, clock rule at double spacing only, trunk supplies
joined; detailed routing clean, runs/routing.rst) went to fill and GDS without the ECO stage, and
was judged by a run of the layout and timing checks alone::

    signoff run signoff/lacquer_pmi.toml --only routing,grid,antenna,placement,parasitics,slack,clocks,electrical -j 14 --out build/signoff/p4_layout

It took 34 minutes and ended in SIGNOFF FAIL only on the two stale pending rows. It is not a sign-off run: function, logic, power, ir, drc, lvs and the project checks were left
out, since a whole run takes over an hour and a half. What it gave:

==============  =============================================================================
check           fourth pass, partial run
==============  =============================================================================
placement       pass
grid            every supply pin on its net; it failed only on the stale pending row for the
                trunk's supplies, which is removed
antenna         not applicable (the kit has no antenna rules)
parasitics      pass
slack           setup/func/SS -113.3 ps, 155 endpoints (flush_kind to the beam scorer's lane
                heads); hold -58.8 ps at SS, -69.3 ps at TT, -82.9 ps at FF (602 endpoints,
                mostly SI pins of the twiddle registers); shift alike
clocks          port skew 77.7 ps at SS against 55.6 ps, u_rst_clk/q2 early, the only one of 230
                port registers over; 65 clock pins over 60 ps at TT, worst 95.5 ps (beam scorer)
electrical      slew at SS 300 pins, worst 0.544 ns (scan enables in the beam scorer); the scan
                ports' buffer item now passes
routing         every rule of the technology LEF holds and every net is routed (6 of 7 items);
                it failed only on the stale pending row, which is removed (note: nets with the
                non-default rule were held to the LEF's spacing, not to the rule's)
==============  =============================================================================

Against the third pass, the grid's and routing's misses are gone and the scan ports are buffered. Timing is a little worse at setup (-113.3 against -85.3 ps) and the hold misses are
of the same kind. These are the layout before any ECO: the rewritten ECO stage (flow/eco.tcl), which
times on sign-off's own extraction and carries the clock-slew, early-register, slew, setup and hold
repairs, has not yet run on a routed database.

Fourth pass rebuilt, and the ECO stage on its routed database
-------------------------------------------------------------

The fourth pass was built again from the committed files on a new machine (``make synth`` through
``make route``, then ``make resume-final``). It repeated exactly: global routing 1,450,940 um with no
overflow, and detailed routing 50,099, 6,585, 4,428, 191, 8 and 0 violations in its six rounds.

DRC, IR and LVS of the fourth pass (no ECO). A run of those three checks alone on the base
variant's 6_final::

    signoff run signoff/lacquer_pmi.toml --only drc,ir,lvs -j 3 --out build/signoff/p4_base_drc_ir

=====  ============================================================================================
check  result
=====  ============================================================================================
drc    every judged rule holds on the 116 windows drawn (1,834 s); the check failed only on its
       stale pending row, which is removed. The third pass's 109 misses (the doubled clock rule's
       widths and bends on M4 to M7) are gone with the rule at minimum width.
lvs    pass, 7 of 7 items (metal and vias traced to the cells' pins; the kit has no LVS deck)
ir     open: one bump row 3.5334% on VDD (24.7 mV at u_gram_banks/u_bank_a2/u_macro) and 3.3284%
       on VSS (23.3 mV at u_gram_banks/u_bank_b1/u_macro), against 2.4%; 908 s
=====  ============================================================================================

scripts/ir_two_rows.tcl on the same database with that run's instance power (cells 40.68 mW, banks
38.00 mW) read 2.54% on VDD for the sign-off row, 2.55% at the worst row position (62.5 um), and
1.67% and 1.63% with two rows. Its own solver reads about one point less than the ir check on the
same database and power; the ir check's figure is the one that counts.

The first ECO on the routed database. ``make eco`` times a copy of 5_route.odb on sign-off's
extraction of it (``--only parasitics -D stage=5_route``, 484 s). Before repair it read what sign-off
reads: setup -113.3 ps (TNS -3,456.6 ps) and hold -82.9 ps (TNS -14,053.3 ps). Its first run took
all the steps of the stage. The clock-slew step sized up 22 clock cells and then split 25 clock nets
by copying their drivers, clock gates among them; the port-tap step moved three clock gates and ten
registers against the mean clock arrival of all of clk at SS, which is not the mean of the port
registers that sign-off's port skew is judged against (it found 213 of 214 port registers later than
30 ps, where sign-off finds one register over, and that one early). Setup repair then started from::

    Found 969 endpoints with setup violations.
    WNS -321.485 ps, TNS -39,669.7 ps, worst endpoint clock_split_19/ENA

so the run was stopped before its repairs. The ECO now takes its steps from LACQUER_ECO_STEPS, and
``make eco`` runs clock-cell sizing without splitting (LACQUER_CLOCK_SPLIT = 0), slew, setup, hold
and the SI step, leaving out the port taps and early-register delays.

The second ECO run took clock sizing, slew, setup, hold and the SI step. Its edits, timed on
sign-off's extraction (new nets without wires):

=====================  ==================================================================
step                   result
=====================  ==================================================================
clock sizing           22 clock cells sized up; 27 clock nets stay over 54 ps at TT by the
                       step's own measure, their drivers already the largest
slew                   49 nets, 43 buffers and 6 cells resized
setup                  147 endpoints; 113 cells resized and 19 pin swaps, WNS +0.5 ps
hold                   1,571 endpoints; 2,881 buffers (0.7% area), worst +10.0 ps (margin 10)
SI step                no SI pin under the margin
after the edits        setup +0.5 ps, hold +10.0 ps, no TNS
=====================  ==================================================================

3,044 cells were added, moved or resized, and 5,535 nets lost their wires (159,816 cells held).
Detailed routing of those nets on top of the kept wires, at 10 threads, went 6,428 violations after
its first round (20 minutes) and 308 after its second (23 minutes), and in its third stopped with::

    [ERROR DRT-1231] Pin u_beam_scorer/g_lane\[2\].u_lane/col_l\[1\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_layer_update/v0_im\[7\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 204 DRT-1231

The stage's retry, which takes the pin from the error and routes that cell's nets again, did not
start: the error's message is only its code, and the pin's name is in the router's output alone. The
router's output is now read back (utl::teeStringBegin and teeStringEnd) for every pin without an
access point, and the stage was started again. Each round of the ECO's detailed route walks the
whole die: its first two rounds took as long as those of the full route.

Fourth pass: the full run
-------------------------

While the ECO ran again, the whole of ``signoff run signoff/lacquer_pmi.toml --record -j 8`` judged
the fourth pass's layout without the ECO (flow variant base, 6_final.odb and 6_final.gds). It took
44 minutes on this machine (the longest check, routing, 2,625 s) and ended::

    SIGNOFF OPEN lacquer_pmi (not signed off): 23 passed; open: mutants, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every miss stands in signoff/pending with its figure and cause, so nothing failed outside it. Passed:
lock, size, structure, placement, bench (15 runs), design, grid, coverage, equiv, lvs, crossings,
rtl, macros, gatesim (22 items), parasitics, corners, power, drc, exceptions, constrained, sdc,
routing and goals. runs/signoff.csv holds the run's figures (power 103.14 mW, wire 1,151,900 um,
cell area 23,858 um2, die 57,485 um2).

=============  =============================================================================
check          open items, the tool's own lines shortened
=============  =============================================================================
slack          setup/func/SS -113.28 ps, flush_kind[1] to g_lane[4].u_lane/g_chain[3].head_re[17]/D,
               155 of 48,406 endpoints, 3.455 ns in all; hold/func/SS -58.8 ps (scan_in[5] to
               g_twiddle[0].u_twiddle/ka0_bits[3]/SI, 145 endpoints), TT -69.3 ps (292), FF -82.9 ps
               (unit_tail[7] to g_twiddle[2].u_twiddle/b5_middle[3]/SI, 602 endpoints, 14.11 ns);
               shift the same
clocks         port_skew/func clk 77.7 ps at SS, 68.7 at TT, 64.6 at FF (at most 55.6), u_rst_clk/q2
               early, 1 of 230; slew at TT 95.5 ps (at most 60), u_beam_scorer/n2_two/CLK, 65 pins
electrical     slew at SS 300 pins, worst 0.544 ns at g_lane[2].u_lane/hold_high_im[20]/SE (at most
               0.32); TT 100 pins, FF 101
ir             drop/VDD 3.5334% (at most 2.4), 24.7 mV at u_gram_banks/u_bank_a2/u_macro; VSS 3.3284%
mutants        control 65% (at least 70), 13 of 20 caught
=============  =============================================================================

The project's own scripts on the same layout: scan shift passes through all 17 chains (runs/clock-
tree.rst), power ratios pass (idle 4.8%, partial 23.6%; runs/power.rst), the two-row drop passes
(1.67%), and the clock-tree check fails on skew within clk (133.1 ps at SS against the plan's 50 ps)
and on the reset synchronizer's port register (runs/clock-tree.rst).

The third ECO run
-----------------

The same steps ran again at 7 threads, beside the full run, with the route retry that reads the
router's output. The edits came out as in the second run (3,044 cells, 5,535 nets). Its detailed
route went 6,428 and 308 violations in its first two rounds and in the third stopped on the same two
pins; this time the retry took them::

    eco: attempt 1: no access point on 2 cells (u_beam_scorer/g_lane\[2\].u_lane/col_l\[1\]$_DFF_P_, u_layer_update/v0_im\[7\]$_DFF_P_), their nets routed again

and the second attempt started from the kept wires with 252 violations. It was stopped 2.5 minutes
into that attempt's first round, since the route's rounds walk the whole die (about 20 minutes each)
and it could not end, be taken to GDS and be judged in the time left for this pass. No layout after the ECO has
been through sign-off. The next run of the stage starts where this one did; its three-round cost
before the retry (about an hour at 7 to 10 threads) is the cost to cut: the retry could follow the
first round that reports the error, or the stage could route the changed nets with the pins' access
recomputed before the route (not tried).

The fourth ECO run
------------------

The same steps at 14 threads (``make -o eco-parasitics eco ECO_CORES=14``, with the extraction of
the run above). The edits came out as before (3,044 cells added, moved or resized, 5,535 nets to
route again, 159,816 held; setup +0.5 ps and hold +10.0 ps on sign-off's extraction). Rounds took
about 10 minutes each at this thread count. The route of the changed nets went 6,428 and 308
violations and stopped in its third round on the same two pins (DRT-1231); the retry took their
nets' wires off, and the second attempt went 6,719, 567 and 475 violations in its first three
rounds and then held at 252 for its remaining 28 rounds, each of which took under a minute::

    [INFO DRT-0199]   Number of violations = 252.
    Short 126 (117 on M2), end-of-line keep-out 62, cut spacing 31 (28 on V5), metal spacing 21,
    end-of-line spacing 12

The stage ended there (antennas clean, fill, the flow's extraction reading setup +0.5 ps and hold
+10.0 ps) and wrote its database, with the violations in it. Most shorts join a net of the new hold
buffers (net17xxx to net19xxx) to a kept one. A stage that took the wires off the 300 nets named
by those violations, in a session of its own on that database, counted 2,099,746 violations a
third of the way into its first round (5.3 million at its end in a first try with the fillers still
placed, after which the session crashed); it was stopped, and the database was not used. The
ECO's route after a stop on DRT-1231 is therefore not trusted: the stage now takes the wires off
every signal net after the edits (``ECO_ROUTE = all``, LACQUER_ECO_ROUTE in flow/eco.tcl) and
routes the whole block again from the global route, as the flow's own route did without a
violation; routing only the changed nets stays as ``ECO_ROUTE = changed``.

The fifth ECO run
-----------------

``make -o eco-parasitics eco ECO_CORES=14`` with ECO_ROUTE = all, on the same extraction. The edits
were those of the runs before (clock sizing 22 cells, slew 49 nets with 43 buffers, setup 113 cells
resized and 19 pin swaps, hold 2,881 buffers; setup +0.5 ps and hold +10.0 ps on sign-off's
extraction with the new nets unrouted). Every signal net then lost its wires and the whole block was
routed again: 18 rounds in 1 hour 13 minutes at 14 threads and no violation at the end, with no pin
left without an access point (runs/routing.rst). Antennas were clean. The stage's closing report
repeated the figures from after the edits, since the flow's extraction had not been read into the
timer; the stage now writes that extraction and reads it back, which has not been run since.

``make eco-final`` took the result to fill and GDS in the eco variant (9 minutes), and the whole of
``signoff run signoff/lacquer_pmi.toml -D variant=eco --record -j 12`` judged it. The GDS does not
hold the routed database: KLayout's DEF reader warned 99 times while merging (25 on M2, 74 on M4)::

    Warning: Joining path (or parts of it) because of short-edged begin or end segments (layer M2 (20/0), ...)

at wires whose route has jogs of a few nanometres (one on M2 runs ``( 74673 * ) ... ( 74670 * )``,
3 nm), where the flow's own route of the same block gave no such warning. lvs failed on that alone,
and drc on it and on the deck's rules in the GDS:

=============  =============================================================================
check          items, the tool's own lines shortened
=============  =============================================================================
lvs            gds/wires: 97 wires, vias or pins of the database are missing from the GDS (M2 at
               218.316 3.123 um, 290.136 7.137 um and 95 more); the other 6 items passed
drc            gds/wires as above; V1.M2.EN.2 39,346, M3.S.6 2,599, M2.S.6 425, V1.S.3 17, M4.S.2 4,
               M5.S.2 2; the first markers lie in the beam scorer's lanes near x = 318 to 338 um,
               y = 37 to 60 um
=============  =============================================================================

The flow's route of the fourth pass passed both checks (the full run above), so the ECO's route of
the whole block is not yet a layout that can be signed off: the cause of the short jogs and of the
cluster of V1 enclosure markers has not been found, and the ECO's layout stays beside the flow's.

Timing and the other checks of the same run, on the ECO's layout, against the layout without it
(the full run above):

=============  ==========================================  ======================================
check          ECO's layout (fifth ECO run)                without the ECO (fourth pass, full run)
=============  ==========================================  ======================================
slack          setup/func/SS -23.1 ps, flush_field[4] to   setup/func/SS -113.3 ps, 155 endpoints,
               g_lane[4].u_lane/g_chain[3].head_re[17],    3.455 ns; hold SS -58.8, TT -69.3,
               22 endpoints, 0.130 ns; hold SS met, TT     FF -82.9 ps (602 endpoints)
               -1.8 ps (2), FF -10.4 ps (37),
               result_base[4] to u_selector/capture_base
               [4]; shift alike; 34 of 39 items passed
electrical     slew SS 15 pins (worst 0.358 ns, lane 0),   slew SS 300 pins (worst 0.544 ns), TT
               TT 4, FF 16                                 100, FF 101
clocks         port skew u_rst_clk/q2 76.0 ps early at SS  port skew 77.7 ps at SS; slew at TT
               (68.1 TT, 64.4 FF); slew at TT 111.4 ps,    95.5 ps, 65 pins
               u_beam_scorer/n2_two, 67 pins
=============  ==========================================  ======================================

The hold buffers took the SI misses, and the setup repair all but 22 endpoints on the same lane
heads. The clock-cell sizing did not lower the clock slew at TT: its worst pin rose from 95.5 to
111.4 ps, and the 27 clock nets that the step reported over 54 ps with their drivers already the
largest stay open. The same run passed lock, size, bench, structure, design, coverage, equiv,
grid, crossings, placement, gatesim, rtl, parasitics, corners, power, macros, constrained,
exceptions and sdc.

ir read 3.5361% on VDD and 3.3316% on VSS, as without the ECO. The run was stopped in its routing
check, whose tiles it was still judging (tile 13, after tile 17 had been judged again in five
parts) an hour and 25 minutes after the start; routing and goals were not judged, and its verdict,
report.json and runs/signoff.csv were not written; runs/signoff.csv still holds the full run of the
layout without the ECO. Own scripts on the same layout: scan shift passes through all 17 chains,
the power ratios pass (4.8% and 23.7%), two rows drop 1.69%, and the clock-tree check fails as
before (runs/clock-tree.rst, runs/power.rst).

runs/6_final_eco.png and runs/6_final_eco_congestion.png are the flow's pictures of the ECO's layout
(``make picture-final FINAL_VARIANT=eco FINAL_PICTURE=runs/6_final_eco``).

Cause of the ECO layout's drc and routing misses
------------------------------------------------

The DEF that OpenROAD writes from a database lists the router's min-area patches as ``RECT``
statements in the nets' routing. Written from each database in a scratch session:

==================================================================  ==================
database                                                            patch rectangles
==================================================================  ==================
flow's route (variant base, 5_route.odb)                            290,158
fourth ECO run (changed nets routed on the kept wires), 5_route.odb  0
fifth ECO run (every net routed again), 5_route.odb                  0
==================================================================  ==================

Scratch sessions on the flow's routed database then ran the ECO stage's commands one at a time and
wrote a DEF after each: remove_fillers, the incremental global route (start and end),
detailed_placement, check_antennas and repair_antennas kept all 290,158; extract_parasitics alone
left none. The extraction rewrites every net's wire, and the rewritten wires have no patches. The
ECO stage ran that extraction for its closing report and wrote its database after it, so both ECO
layouts lost every patch, whatever their route; the routing check's first tile on the fifth run's
layout listed 10,000 minimum-area markers on M2 and 2,033 corner-spacing markers, and the deck's
39,346 V1.M2.EN.2 markers are V1 cuts whose M2 patch is gone. The router itself had ended with no
violation. The flow's own stages extract only after writing 6_final.odb, so the base layout kept its
patches. flow/eco.tcl now writes 5_route.odb before the extraction. Whether the same rewrite also
made the nanometre jogs that KLayout joined (lvs gds/wires) is not shown by these sessions; the next
ECO run's GDS answers it.


The sixth ECO run
-----------------

``make -o eco-parasitics eco ECO_CORES=14`` with ECO_ROUTE = all, the database now written before the
closing extraction, and a setup margin of 20 ps (hold kept at 10 ps). A first start with a hold
margin of 20 ps was stopped in its hold repair: it had found 18,575 endpoints under that margin
(1,571 under 10 ps), and after 1,910 of them and 3,412 buffers its worst endpoint had not moved, so
its buffers were heading for the repair's cap of 3% of the cells. The run kept:

- clock sizing 22 cells, slew 49 nets with 43 buffers, setup 299 cells resized (84 up, 215 to a
  faster Vt), 34 pin swaps and 1 clone, hold 2,881 buffers, no SI pin under 10 ps;
- on sign-off's extraction with the new nets unrouted: setup +20.4 ps, hold +10.0 ps;
- 3,190 cells added, moved or resized, and every one of 161,942 signal nets routed again in six
  rounds, 57 minutes, no violation (runs/routing.rst); antennas clean;
- the flow's own extraction of the result (one SPEF read for all three corners, so not a corner
  figure): setup -4.1 ps, hold -12.0 ps.

``make eco-final`` took it to fill and GDS. KLayout's DEF reader gave none of the fifth run's 99
"Joining path" warnings, so the nanometre jogs came from the same rewrite as the lost patches.

The whole of ``signoff run signoff/lacquer_pmi.toml -D variant=eco --record -j 14`` judged it. It
took 42 minutes (routing, the longest check, 2,517 s) and ended::

    SIGNOFF OPEN lacquer_pmi (not signed off): 23 passed; open: mutants, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, size, structure, placement, bench (15 runs), design, grid, coverage, equiv, rtl,
crossings, gatesim (22 items), lvs (7 items), macros, power, drc (3 items), parasitics, corners,
exceptions, constrained, sdc, routing (6 items) and goals. Every miss is on the pending list, so
nothing failed outside it. runs/signoff.csv now holds this run's figures (power 103.29 mW, wire
1,156,940 um, cell area 24,078 um2). The ECO's layout passes drc, lvs and routing, and its timing is
far nearer closure than the flow's, so it is now the sign-off layout: signoff/lacquer_pmi.toml
names the eco variant, ``make signoff`` builds and judges it, and ``make signoff-base`` judges the
flow's layout without the ECO.

=============  ==========================================  ======================================
check          ECO's layout (sixth ECO run)                without the ECO (fourth pass, full run)
=============  ==========================================  ======================================
slack          setup/func/SS -4.1 ps, route1_im to v0_re   setup/func/SS -113.3 ps, 155 endpoints,
               [13] in the layer update's lane 0, 2 of     3.455 ns; hold SS -58.8, TT -69.3,
               48,406 endpoints, 7.7 ps; hold SS met, TT   FF -82.9 ps (602 endpoints)
               -3.6 ps (2), FF -12.0 ps (34, 0.145 ns),
               result_base[4] to capture_base[4]; shift
               alike; 34 of 39 items passed
electrical     slew SS 13 pins (worst 0.366 ns, lane 0),   slew SS 300 pins (worst 0.544 ns), TT
               TT 4, FF 4                                  100, FF 101
clocks         port skew u_rst_clk/q2 75.4 ps early at SS  port skew 77.7 ps at SS; slew at TT
               (67.5 TT, 63.7 FF); slew at TT 113.9 ps,    95.5 ps, 65 pins
               u_beam_scorer/n2_two, 66 pins
ir             VDD 3.5363%, VSS 3.3316%                    VDD 3.5334%, VSS 3.3284%
mutants        control 13 of 20 (bar 14)                   the same
=============  ==========================================  ======================================

The setup repair's 20 ps margin held all but two endpoints through the reroute, while the hold
endpoints that the reroute moved (result_base to capture_base again) are those the 10 ps margin did
not cover. Closing them needs a second ECO round on this routed database with only the changed nets
routed again; that mode ended the fourth run with 252 violations after a DRT-1231 retry, so it needs
a trial of its own first, and it was not run here for lack of time before landing.
Own scripts on this layout: scan shift passes through all 17 chains (runs/clock-tree.rst), and the
power ratios pass (runs/power.rst).


The second ECO round
--------------------

The second round (``make eco2``, flow variant eco2) starts from the sixth ECO run's routed database
and times on sign-off's own extraction of it (``make eco2-parasitics``, 8 minutes at four threads).
Before any edit it read setup -4.1 ps and hold -12.0 ps, the sign-off run's figures. Its steps are
those of the first round with two more: clock nets whose register clock pins are over 54 ps at TT
and that a buffer drives are split, the copy taking the eastern half of the loads and the buffer
moving to the middle of the half it keeps, and early port registers get buffers at their clock pin
until they are within 40 ps of the mean at SS.

Only the changed nets routed again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first start routed only the changed nets on top of the first round's wires (ECO2_ROUTE =
changed, margins of 10 ps, 11 threads). Its edits were small: one clock cell sized up, the beam
scorer's configuration net split twice, eight clock-pin buffers (u_rst_clk/q2 from -75.9 to -34.3
ps at SS with three, and five of the accumulator's port registers from about -41 to -24 ps with one
each), 2 slew buffers, 2 cells to a faster Vt, 4 pin swaps and 238 hold buffers. On the extraction
with the new nets unrouted that gave setup +10.9 ps and hold +10.0 ps, with 253 cells added, moved
or resized and 497 nets to route again.

The detailed route stopped twice on a pin without an access point (DRT-1231, at the D pins of
u_gram_accumulator/g_slot[9].beat[2] and g_slot[21].beat[42], neither of them edited). The script
took the wires off those cells' nets, among them a scan-enable branch, and started again. The third
start's first round ended with 1,627 violations and its second with 755, and from the fourth round
to the thirtieth the count stayed at 722::

    316 Short   215 Lef58EolKeepOut   105 Metal Spacing   38 Lef58SpacingEndOfLine
     36 Lef58CutSpacingTable   12 Cut Short          (M2 258, M3 154, M4 120, M6 111, M5 28)

They lie across the whole strip, mostly between a rerouted net and the rails or a kept clock or
scan-enable wire. Each round swept the whole die (13 minutes) and the run took 83 minutes. Its
database was not taken further. The make target now routes every net again, as the first round
does, with margins of 20 ps for setup and 15 ps for hold to cover the drift through that route.

The clock-slew step's pin lookup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

That first start sized one clock cell where the sign-off run had listed 66 register clock pins over
60 ps at TT. The step found its load pins by escaping the brackets in the database's names, which
are already escaped, so every pin inside a generate block (the beam scorer's lanes, g_lane[4] among
them) was skipped without a word, in the first round too. In the second round the step takes the
names as they stand. The first round keeps the old lookup, so that ``make eco`` rebuilds the
recorded layout. The same escaping stands in flow/port_tap.tcl's lookup of a clock net's driver,
which the tree step uses (flow/post_cts.tcl); it is left as it is, for the same reason, and is a
known weakness of that step. With the lookup fixed, the second round found 46 clock nets over 54 ps
at TT (against 23 before), sized 29 cells up and split 11 nets.

Every net routed again
~~~~~~~~~~~~~~~~~~~~~~

The second start (``make -o eco -o eco2-parasitics eco2 ECO_CORES=14``, ECO2_ROUTE = all, margins
of 20 ps for setup and 15 ps for hold) read setup -4.1 ps and hold -12.0 ps before its edits, as the
first start. It kept:

- clock sizing 29 cells and 11 splits, eight clock-pin buffers on early port registers (u_rst_clk/q2
  from -75.9 to -34.3 ps at SS), 2 slew buffers, setup 57 endpoints repaired (18 cells resized, 9
  pin swaps);
- hold: 4,695 endpoints under the 15 ps margin, repaired with 4,935 buffers in 19 minutes;
- on sign-off's extraction with the new nets unrouted: setup +20.5 ps, hold +15.0 ps;
- 4,997 cells added, moved or resized, and every one of 166,898 signal nets routed again, from
  51,505 violations after the first round to none, in 95 minutes for the whole stage;
- the flow's own extraction of the result (one SPEF for all three corners, so not a corner
  figure): setup -32.6 ps, hold -45.0 ps, total -157.1 ps and -835.5 ps, and slew still over the
  limit at the beam scorer's lane 0 (_13741_/B, 360 ps).

Against the first round's -4.1 and -12.0 ps on the same kind of extraction, the full reroute of a
database with about 5,000 more cells moved far more endpoints than the margins covered. Its fill and
GDS (``make eco2-final``) were started but the machine was replaced before they ended, so no sign-off
run judged this layout. It is not taken: the sixth ECO run stays the sign-off layout, and the make
targets of the second round stay for the record.


The threshold-swap round
------------------------

Both ECO rounds that edit and route lose at least as much through the new route as their repair
gains. The platform's LEF gives each ASAP7 cell's LVT and SLVT flavours the same outline, pins and
metal; only the threshold implant layers differ (compared here macro by macro over all 212 cells of
the two LEFs). A swap between them changes no wire, so timing on sign-off's extraction of the
routed database stays exact after the swap. ``make eco-vt`` (flow/vt_swap.tcl, flow variant eco_vt)
reads the sixth ECO run's 5_route.odb with sign-off's SPEF of it (``make eco2-parasitics``) and
swaps cells one at a time, keeping a swap only if it raises its target and no other figure falls
(worst and total setup and hold slack in each corner, clock pins over 60 ps at TT, port registers
off the clock mean, slew on the swapped cell's outputs). Its figures before any swap were the
sign-off run's: setup -4.1 ps, hold -12.0 ps at FF and -3.6 ps at TT, 13 slew pins at SS, 66 clock
pins over 60 ps at TT (worst 113.8 ps), u_rst_clk/q2 75.4 ps off the mean.

A first start with a hold margin of 2 ps was stopped in its hold step: with the endpoints between 0
and 2 ps included, each took minutes of trials on clock buffers, whose swap retimes every register
below them. A second start that capped each endpoint at six trials took the worst hold endpoint only
from -12.0 to -6.5 ps, since the buffers that moved it lie further up its capture branch, and was
stopped too. The run kept (VT_HOLD_MARGIN = 0, every trial, 8 threads, 21 minutes):

- setup: 2 endpoints, 4 cells to SLVT (two launch registers and two AO21 cells); v0_re[13] from
  -4.1 to +2.2 ps and sum_low_im[27] from -3.6 to +14.1 ps;
- hold: 34 endpoints under 0 ps; 18 clock cells to SLVT on their capture branches (the beam
  scorer's selector capture gate, its root buffers and delay buffers, leaf buffers of clk_scorer
  and clk_scorer_regs, and the layer update's RAM clock) and 5 data cells in the Gram banks to LVT;
  6 endpoints brought to 0 ps alone, 19 by the swaps of earlier ones, 9 left;
- slew: 6 drivers to SLVT, pins over the limit at SS from 13 to 5;
- clock: 6 clock drivers to SLVT, pins over 60 ps at TT from 66 to 64 (worst 113.8 to 112.9 ps):
  their slew is the wire's, not the driver's.

On sign-off's extraction after the swaps: setup +2.2 ps at SS, hold -2.2 ps at FF (9 endpoints, the
Gram banks' SRAM address and enable inputs, total -11.2 ps against -151.7), +0.6 ps at TT, +2.7 ps
at SS; u_rst_clk/q2 74.1 ps off the mean. 39 cells were swapped, none moved, and
``make eco-vt-final`` took the database to fill and GDS.

The whole of ``signoff run signoff/lacquer_pmi.toml --record -j 13`` judged the eco_vt layout. It
took 48 minutes (routing, the longest check, 2,924 s) and ended::

    SIGNOFF OPEN lacquer_pmi (not signed off): 23 passed; open: mutants, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============  ==========================================  ======================================
check          threshold-swap round (eco_vt)               sixth ECO run (eco)
=============  ==========================================  ======================================
slack          setup met in every mode and corner; hold    setup/func/SS -4.1 ps (2 endpoints);
               FF -2.2 ps (11 of 48,402 endpoints, 11.2    hold FF -12.0 ps (34), TT -3.6 ps (2)
               ps in all), acc_rd_row[1] to the SRAM
               u_bank_a1 addr_in[4]; TT and SS met;
               shift alike; 37 of 39 items passed
electrical     slew SS 5 pins (worst 0.362 ns, lane 0),    slew SS 13 pins (worst 0.366 ns), TT
               TT 4, FF 4                                  4, FF 4
clocks         port skew u_rst_clk/q2 74.1 ps early at SS  port skew 75.4 ps at SS; slew at TT
               (66.7 TT, 63.4 FF); slew at TT 112.9 ps,    113.9 ps, 66 pins
               u_beam_scorer/n2_two, 64 pins
ir             VDD 3.5364%, VSS 3.3317%                    VDD 3.5363%, VSS 3.3316%
mutants        control 13 of 20 (bar 14)                   the same
=============  ==========================================  ======================================

The flow's rebuild of every stage before this round on a new machine repeated the recorded layouts
exactly: the flow's route ended with 1,151,854 um of wire and no violation, and the ECO stage
changed the same 3,190 cells and read the same -4.1 and -12.0 ps. The power ratios and the two-row
IR figure were not run again on this layout; theirs are the sixth ECO run's (runs/power.rst).

Passed: lock, size, structure, placement, bench, design, grid, coverage, equiv, rtl, crossings,
gatesim, lvs, macros, power, drc, parasitics, corners, exceptions, constrained, sdc, routing and
goals, as on the sixth ECO run. runs/signoff.csv now holds this run's figures (power 103.33 mW against 103.29 mW before the swaps, wire unchanged). The eco_vt layout
is the sign-off layout.

RVT at the slow end of the hold step
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The nine endpoints that the round left were the Gram banks' SRAM address and enable inputs, behind
data cells that were already LVT (an AO21x1 and an OA21x2 of each bank's address mux, after a
BUFx2 and an INVx1). Their only further step with no wire change is RVT, which the platform draws
with the same outline, pins and metal as the other two flavours (flow/vt_swap.tcl checks each swap).
Sign-off already reads the RVT Liberty of the kit, so the round now also loads the RVT LEF and
Liberty (VT_FLAVOURS in the Makefile) and its hold step tries each data cell of a failing path one
flavour slower twice (SLVT to LVT, then LVT to RVT) before the capture clock buffers. The same round
was run again from the sixth ECO run's database (``make -o eco -o eco2-parasitics eco-vt``, 8
threads).

The first start left one endpoint, u_beam_scorer/slot_cophase_index_q[13], at -2.8 ps: the leaf
buffer that had mended it in the LVT and SLVT round no longer stood once an earlier endpoint's data
cells had gone to RVT. The hold step now runs again while endpoints are left and its last round
gained, three rounds at most, and the second start (19 minutes) closed it in its second round::

    vt swap: hold round 1: 1 endpoints left, worst FF from -12.0 to -2.8 ps
    vt swap: hold round 2: 0 endpoints left, worst FF from -2.8 to 0.3 ps
    vt swap: after: setup SS 2.2 ps (total 0.0), hold FF 0.3, TT 4.5, SS 8.0 ps (total 0.0), 5 slew checks over

58 cells were swapped (vt_swaps.txt of the stage): setup 4 to SLVT as before; hold 28 data cells to
RVT (12 scan flops, 5 INVx1, 4 OA21x2, 4 OR3x1 and 3 BUFx2), 5 data cells from SLVT to LVT and 9
clock cells to SLVT; slew 6 and clock 6 drivers to SLVT. The first round had swapped 18 clock cells
for hold, so this one moves fewer registers' clock edges.

The whole of ``signoff run signoff/lacquer_pmi.toml --record -j 13`` judged the new eco_vt layout (47
minutes). Slack passed every one of its 40 items; the run ended in SIGNOFF FAIL only because the
pending row for slack was still listed, and the row has been taken out::

    FAIL  slack        39 of 40 items passed, 1092 s
            fail pending/*: nothing fails under the pending row lacquer_pmi:slack: remove the row
    SIGNOFF FAIL lacquer_pmi (not signed off): 23 passed; failed: slack; open: mutants, ir, clocks, electrical

===================  =========================================  ==================================
figure               eco_vt with RVT (58 swaps)                 eco_vt, LVT and SLVT (39 swaps)
===================  =========================================  ==================================
setup, func SS       +2.2 ps                                    +2.2 ps
hold, func FF        +0.3 ps (result_base[4] to capture_base    -2.2 ps (11 endpoints, 11.2 ps in
                     [4] in the beam scorer)                    all)
hold, func TT, SS    +4.5 ps, +8.0 ps                           +0.6 ps, +2.7 ps
shift mode           setup +908 ps at SS, hold as func          hold as func
slew SS, TT, FF      5, 4, 4 pins (worst 0.362 ns)              the same
clock slew TT        64 pins over 60 ps (worst 112.9 ps)        the same
u_rst_clk/q2         75.2 ps before the mean at SS              74.1 ps
power                103.31 mW                                  103.33 mW
===================  =========================================  ==================================

Lvs, drc and routing pass with the RVT cells, whose layout the GDS merge now reads. Clocks,
electrical, ir and mutants stay open as before. On the same layout scripts/scan_shift.py passed
(``SCAN SHIFT PASS: 17 chains, 23707 flops, every bit at scan_out after exactly its chain's
length``), scripts/vt_share.py read 11.7% SLVT, 88.3% LVT and 28 RVT cells, and the power ratios
and two-row drop are unchanged (runs/power.rst).


The fourth ECO round
--------------------

After the RVT swaps only the clock tree and slew were open, and both need new wires: the reset
synchronizer's last stage u_rst_clk/q2 hangs on a root-level clock buffer
(clkbuf_1_0__f_clk_root, after a chain of 21 delay buffers) and is 75 ps early, the 64 slow clock
pins are on seven leaf nets of the beam scorer and the Gram banks whose buffers sit far from their
registers, and the five slew pins are on two nets of 100 and 120 um (lane 0's net8955 from a BUFx10
at x = 304 um to four AOI21 inputs near x = 200 um, and net11892 between two BUFx3 of the
sequencer's rho fields). ``make eco-fix`` (flow variant eco_fix, flow/eco.tcl with 14 threads)
reads the eco_vt routed database with sign-off's extraction of it (``make eco-fix-parasitics``) and
runs four edits:

- clock_leaf_split (flow/clock_leaf_split.tcl): the registers over 54 ps at TT on each leaf net
  move to a BUFx8 of their own at their centre; 78 pins on 7 nets, 7 buffers;
- port_early (flow/port_early.tcl): u_rst_clk/q2 from -75.3 to -33.7 ps at SS with 3 BUFx2 at its
  clock pin;
- slew_repeat (flow/slew_repeat.tcl): a BUFx4 halfway along each net with a pin over 320 ps; 2
  buffers;
- setup and hold repair at margins of 2 and 1 ps: no setup endpoint, 7 hold buffers.

That is 19 cells added and 36 nets to route again, on top of the kept wires, with 162,861 cells
locked. The route stopped twice on a pin without access point at cells the edits did not touch
(DRT-1231 at u_gram_accumulator g_slot[9].beat[2] and g_slot[21].beat[42], as in the second
round), and the script's retry took their nets' wires off. The third start's first round ended with
715 violations and its second with 308, which then stood to the twelfth round::

    Viol/Layer          M2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0     15      0      9      0     13      0      4      0
    EOL                  0      8      0      6      0      0      0      1      0      0
    Metal Spacing        1      9      0     11      0      0      0      1      0      0
    Short               17     23      0     44      0     18      2     55      1      1
    eolKeepOut           3     34      0     29      0      0      0      3      0      0

Every violation lay between a rerouted net and a kept one (the scan-enable branch of the cell
whose pin had no access point, a clock leaf, a power rail), and the later rounds took no time: the
router does not rip up the kept wires. flow/eco_reroute.tcl, the second step of ``make eco-fix``,
takes the wires off every signal net in the router's report (127 nets), kept or new, and routes
them again together. Its first round went from 1,069 violations after the router's first pass to
15 after the second and none after the sixth (42 minutes for the step)::

    eco reroute: 308 violations on 127 signal nets before
    eco reroute: round 1: 0 violations on 0 signal nets

Sign-off's extraction of that database (``signoff run ... --only parasitics,slack,clocks,electrical
-D variant=eco_fix -D stage=5_route``) passed electrical with no slew pin over, and found setup
-14.9 ps at SS on four endpoints (the lanes' col_table[4], launched from the configuration
registers that the split moved one buffer later) and hold -10.0 ps at FF from u_rst_clk/q1 to q2,
whose clock the port step had delayed; its clocks check was stopped before it ended. The same
threshold-swap script then ran on the rerouted database with that extraction (``make eco-fix-vt``,
8 threads, 17 swaps: 11 to SLVT on the col_table paths, q1, its inverter and three hold buffers to
RVT, one of q2's clock-pin buffers to SLVT)::

    vt swap: before: setup SS -14.9 ps (total -36.4), hold FF -10.0, TT -6.4, SS -2.5 ps (total -24.4), 0 slew checks over
    vt swap: after: setup SS 2.2 ps (total 0.0), hold FF 0.6, TT 4.5, SS 8.0 ps (total 0.0), 0 slew checks over
    vt swap: after: 0 register clock pins over 60 ps at TT, worst 0.0 ps
    vt swap: after: 0 port registers over 55.6 ps from the clock mean at SS, worst 39.8 ps

``make eco-fix-final`` took it to fill and GDS, and signoff/lacquer_pmi.toml now names eco_fix.

The whole of ``signoff run signoff/lacquer_pmi.toml --record -j 13`` judged the eco_fix layout (47
minutes, routing 2,813 s) and ended::

    SIGNOFF OPEN lacquer_pmi (not signed off): 26 passed; open: mutants, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============  =======================================  ==========================================
check          fourth ECO round (eco_fix)               eco_vt with RVT
=============  =======================================  ==========================================
slack          39 of 39 items; setup +2.2 ps at SS,     40 of 40 items (and the stale pending
               hold +0.6 ps at FF                       row); setup +2.2 ps, hold +0.3 ps
electrical     13 of 13 items, no slew pin over         slew SS 5 pins (worst 0.362 ns), TT 4, FF 4
clocks         16 of 16 items                           q2 75.2 ps early at SS; 64 clock pins over
                                                        60 ps at TT (worst 112.9 ps)
ir             VDD 3.5366%, VSS 3.3319%                 VDD 3.5363%, VSS 3.3317%
mutants        control 13 of 20 (bar 14)                the same
routing, drc,  pass                                     pass
lvs
power          103.31 mW                                103.31 mW
=============  =======================================  ==========================================

runs/signoff.csv holds this run's figures (cell area 24,080 um2 against 24,078, wire 1.157 m).
On the same layout scripts/scan_shift.py passed through all 17 chains once scripts/reset_xsim.py,
whose Vt wrappers it shares, gave the RVT fill and decap cells that the round's filler step placed
an empty module (the first try stopped in iverilog on 46 such instances), scripts/vt_share.py read
11.7% SLVT and 40 RVT cells, the power ratios read 4.8% and 23.7% and the two-row drop 1.69% and
1.65% (runs/power.rst). The own clock-tree check fails one item more than before: the seven split
nets lack the double-width rule (runs/clock-tree.rst). The eco_fix layout is the sign-off layout;
what stays open is the one-row IR drop and the control mutants.
