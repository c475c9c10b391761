Runs
====

Setup at SS (func) and hold with placement parasitics and ideal clocks unless a record says
otherwise. Hold before the clock tree is not repaired. The clock-tree rows are timed with the flow's
SDC (test_mode and scan_en free), propagated clocks and placement parasitics at both corners.

==========================  ====================  ========  =========  ========  ========  =======  ===========
run                         stage reached         WNS (ps)  TNS (ns)   hold WNS  overflow  DRC      std cells
                                                                       (ps)                         um2
==========================  ====================  ========  =========  ========  ========  =======  ===========
synthesis (LANES = 6)       synthesis             n/a       n/a        n/a       n/a       n/a      24,840
placement (area work)       global placement      -150.2    -40.9      -17.2     n/a       n/a      23,865
placement (area work)       detailed placement    -150.4    -40.6      -16.9     n/a       n/a      22,585
placement (layer fix)       global placement      -36.2     -0.09      -15.8     n/a       n/a      n/a
placement (layer fix)       detailed placement    -13.7     -0.08      -15.6     n/a       n/a      22,677
clock tree (first pass)     tree, before repair   -66.1     -2.51      -714.0    n/a       n/a      n/a
clock tree (first pass)     tree, repaired        +0.2      0.0        -129.2    n/a       n/a      24,084
global route (first pass)   global routing        n/a       n/a        n/a       0         n/a      n/a
clock tree (second pass)    tree, repaired        +0.06     0.0        -107.7    n/a       n/a      24,098
global route (second pass)  global routing        n/a       n/a        n/a       0         n/a      n/a
detail route (second pass)  first round, stopped  n/a       n/a        n/a       n/a       109,058  n/a
clock tree (third pass)     tree, repaired        +0.5      0.0        -47.5     n/a       n/a      23,857
global route (third pass)   global routing        n/a       n/a        n/a       0         n/a      n/a
detail route (third pass)   six rounds            n/a       n/a        n/a       n/a       441      n/a
sign-off (third pass)       routed, fill, GDS     -85.3     n/a        -90.5     n/a       441      23,857
detail route (fourth pass)  six rounds            n/a       n/a        n/a       n/a       0        n/a
partial sign-off (fourth)   routed, fill, GDS     -113.3    3.455      -82.9     n/a       0        n/a
fourth pass rebuilt         six rounds            n/a       n/a        n/a       0         0        n/a
ECO (fourth), first run     edits, stopped        -321.5    39.67      n/a       n/a       n/a      n/a
ECO (fourth), second run    edits, route stopped  +0.5      0.0        +10.0     n/a       308      n/a
ECO (fourth), third run     route retried, stop   +0.5      0.0        +10.0     n/a       252      n/a
sign-off (fourth pass)      routed, fill, GDS     -113.3    3.455      -82.9     n/a       0        23,858
ECO (fourth), fourth run    changed nets, stuck   +0.5      0.0        +10.0     n/a       252      n/a
ECO (fourth), fifth run     all nets, fill, GDS   -23.1     0.130      -10.4     n/a       0        24,076
ECO (fourth), sixth run     all nets, fill, GDS   -4.1      0.008      -12.0     n/a       0        24,078
ECO second round, first     changed nets, stuck   +10.9     n/a        +10.0     n/a       722      n/a
ECO second round, second    all nets, routed      -32.6     0.157      -45.0     n/a       0        n/a
threshold swaps (eco_vt)    swaps, fill, GDS      +2.2      0.0        -2.2      n/a       0        24,078
swaps with RVT (eco_vt)     swaps, fill, GDS      +2.2      0.0        +0.3      n/a       0        24,078
ECO fourth round, route     changed nets, stuck   n/a       n/a        n/a       n/a       308      n/a
ECO fourth round, reroute   127 nets again        -14.9     0.036      -10.0     n/a       0        n/a
ECO fourth round, swaps     swaps, fill, GDS      +2.2      0.0        +0.6      n/a       0        24,080
ECO fourth round, rule      7 clock nets again    n/a       n/a        n/a       n/a       0        n/a
ECO fourth round, swaps 2   swaps, fill, GDS      +2.2      0.0        +0.4      n/a       0        24,080
ECO fourth round, grid      M8, M9 at 2.0 um      n/a       n/a        n/a       n/a       n/a      24,080
ECO fourth round, swaps 3   swaps, fill, GDS      +2.0      0.0        +0.07     n/a       0        24,080
ECO port step, first start  port buffers, stop    -16.5     0.043      -20.4     n/a       n/a      n/a
ECO port step               75 port, 12 hold buf  -16.5     0.043      +1.1      n/a       0        n/a
ECO fourth round, swaps 4   swaps, fill, GDS      +2.0      0.0        +1.09     n/a       0        24,086
tree trial ctsbal           tree, repaired        +0.9      0.0        -40.0     n/a       n/a      n/a
tree trial ctsrc            routed, extracted     +0.3      0.0        -89.7     0         3        n/a
synthesis (fifth pass)      synthesis             n/a       n/a        n/a       n/a       n/a      20,863
placement (fifth pass)      detailed placement    -13.1     -0.05      -14.2     n/a       n/a      22,457
clock tree (fifth pass)     tree, repaired        +0.2      0.0        -62.8     n/a       n/a      23,867
global route (fifth)        global routing        n/a       n/a        n/a       0         n/a      n/a
detail route (fifth)        six rounds            n/a       n/a        n/a       n/a       0        23,867
ECO (fifth pass)            all nets, routed      -5.7      0.006      -5.0      n/a       0        n/a
swaps (fifth), stopped      4 hold endpoints      +2.8      n/a        -40.5     n/a       0        n/a
swaps (fifth), first        setup, slew, clock    +2.8      0.0        -28.0     n/a       0        n/a
ECO fourth round (fifth)    115 cells, 229 nets   n/a       n/a        n/a       n/a       0        n/a
ECO port step (fifth)       29 port, 32 hold buf  +1.3      0.0        -32.5     n/a       0        n/a
swaps (fifth), LVT only     swaps, redone         -42.6     -0.043     +0.6      n/a       0        n/a
swaps (fifth), two steps    swaps, fill, GDS      +2.6      0.0        +0.03     n/a       0        24,132
ECO fifth round (fifth)     2 port, 12 hold buf   +2.1      0.0        +1.5      n/a       0        n/a
swaps (fifth round)         none, fill, GDS       +2.1      0.0        +0.72     n/a       0        24,134
clock rule (fifth round)    9 clock nets again    n/a       n/a        n/a       n/a       0        n/a
swaps after the rule        none, fill, GDS       +2.1      0.0        +0.72     n/a       0        24,134
ECO sixth round, first      6 out, routed         +2.1      0.0        +1.0      n/a       0        n/a
ECO sixth round             47 cells, 61 nets     +2.1      0.0        -26.4     n/a       0        n/a
swaps (sixth round)         85 swaps              +2.1      0.0        -2.4      n/a       0        n/a
hold (sixth round)          20 hold buffers       +2.1      0.0        +1.0      n/a       0        n/a
swaps after hold            none, fill, GDS       +2.1      0.0        +1.0      n/a       0        24,136
global route (rebuild)      global routing        n/a       n/a        n/a       0         n/a      n/a
detail route (rebuild)      six rounds            n/a       n/a        n/a       n/a       0        n/a
ECO (rebuild)               all nets, routed      -12.1     n/a        -7.1      n/a       0        n/a
swaps (rebuild), first      setup, slew, clock    +7.5      0.0        -7.1      n/a       0        n/a
ECO fourth round (rebuild)  13 cells, 25 nets     +4.4      0.0        -10.5     n/a       0        n/a
ECO port step (rebuild)     27 port, 3 hold buf   +5.4      0.0        +1.7      n/a       0        n/a
swaps (rebuild), fourth     none                  +5.4      0.0        +1.7      n/a       0        n/a
ECO fifth round (rebuild)   2 port, 6 hold buf    +5.3      0.0        +1.7      n/a       0        n/a
==========================  ====================  ========  =========  ========  ========  =======  ===========

Records: synthesis, placement, function-checks, clock-tree, routing, power, signoff, views.
