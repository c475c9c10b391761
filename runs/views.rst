Hand-off views
==============

``make views`` took the sign-off layout (flow variant eco_fix, the export and extraction of the full
sign-off run in runs/signoff.rst, section Port registers at both corners) to the views listed in
the integration notes, section Views. The six timing-model sessions ran side by side on one thread
each, under four minutes for functional mode and two for shift mode, and the whole target in four
minutes with the copies and the check.

Each session first timed its mode and corner on the sign-off extraction with clk and pclk left
without a driving cell. The functional figures match the full sign-off run's (setup +2.0 ps at
SS):

======  =====  ================  ===============
mode    corner worst setup (ps)  worst hold (ps)
======  =====  ================  ===============
func    SS     +2.0              +8.0
func    TT     +233.1            +4.5
func    FF     +315.0            +1.1
shift   SS     +955.8            +21.8
shift   TT     +1003.9           +9.6
shift   FF     +1031.8           +1.3
======  =====  ================  ===============

The first start stopped in its second step::

    [ERROR STA-0562] write_timing_model -corner is not a known keyword or flag.

This OpenSTA names a scene instead, and with one corner loaded none is needed, so the flag was
dropped. OpenSTA's models list VDD and VSS as signal inputs and leave the cell's area line
without its semicolon; flow/views.tcl now makes both edits and stops unless exactly those four
edits apply.

scripts/check_views.py on the result::

    PASS  LEF size: (479.52, 119.88) against the die (479.52, 119.88)
    PASS  LEF pins against the netlist: 320 pins
    PASS  Liberty func SS pins: 320 pins
    PASS  Liberty func SS supplies: pg_pin {'VSS': 'primary_ground', 'VDD': 'primary_power'}
    PASS  Liberty func SS arcs: 461 timing groups
    PASS  Liberty shift SS arcs: 33 timing groups
    PASS  GDS top cell: ['lacquer_pmi']
    PASS  GDS extent: (0,0;479.52,119.88) inside the die (479.52, 119.88)
    Views check: 51 passed, 0 failed

The check failed on a copy of the views with rpt_last cut from the LEF and VDD put back as a
signal pin in the TT model of functional mode::

    FAIL  LEF pins against the netlist: 319 pins, only in the netlist ['rpt_last']
    FAIL  Liberty func TT pins: 321 pins, only in Liberty ['VDD']
    FAIL  Liberty func TT supplies: pg_pin {'VSS': 'primary_ground'}
    Views check: 48 passed, 3 failed

and, with one SDC file removed as well, stopped at its first item::

    FAIL  files: 16 of 17 present, missing or empty: lacquer_pmi_shift_FF.sdc

The models' arcs were not compared with the layout's timing, and no chip-level run has read the
views.

Fifth pass
----------

``make views`` on the fifth pass's sign-off layout (its full sign-off run's export and extraction,
runs/signoff.rst, section Fifth pass) wrote every view again, and the check read::

    PASS  LEF pins against the netlist: 320 pins
    PASS  Liberty func SS arcs: 461 timing groups
    PASS  GDS extent: (0,0;479.52,119.88) inside the die (479.52, 119.88)
    Views check: 53 passed, 0 failed

Fifth pass, fifth round
-----------------------

``make views`` on the fifth round's layout (flow variant eco_late, the export and extraction of its
full sign-off run, runs/signoff.rst, section Fifth pass: the fifth ECO round) wrote every view
again, and the check read::

    PASS  GDS extent: (0,0;479.52,119.88) inside the die (479.52, 119.88)
    Views check: 53 passed, 0 failed

In the functional SS model est_data[0] has 654 ps of hold and -598 ps of setup, and rpt_valid
follows the clk edge by 1,234 ps at the first entry of its rising delay table, as in the views of
the fourth round's layout.

Fifth pass, sixth round
-----------------------

``make views`` on the sixth round's layout (flow variant eco_clk, the export and extraction of its
full sign-off run, runs/signoff.rst, section Fifth pass: the sixth ECO round) wrote every view
again, and the check read::

    PASS  GDS extent: (0,0;479.52,119.88) inside the die (479.52, 119.88)
    Views check: 53 passed, 0 failed

In the functional SS model est_data[0] has 650 ps of hold and -594 ps of setup, and rpt_valid
follows the clk edge by 1,234 ps at the first entry of its rising delay table.
