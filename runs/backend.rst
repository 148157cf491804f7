.. ===========================================================================
.. backend.rst  Clock tree to sign-off, runs B1 to B7
.. ===========================================================================

===========================
Back-end runs B1 to B7
===========================

1 B1, first route
=================

The first pass from the placed database (stock tree, macro clock pins hung
on the register tree after it) built 1,028 clock buffers with 217 to 240 ps
of latency at SS and reached detailed routing with +25 ps of setup and
+8.0 ps of hold. Detailed routing did not converge and was stopped with
6,479 markers: 2,564 minimum-area markers on each of M6 and M7, all on the
single-cut via stacks from the M5 straps to M8, 735 spacing markers, 313
shorts and 238 end-of-line keep-outs on M4 at the west pins of banks 0, 2, 4
and 6. The power grid script now puts a 72 nm bar on M6 and M7 at every
stack, and M5 is blocked over the macro pin strips so that pins are entered
along M4.

2 B2 to B5, clean route and the first sign-off faults
=====================================================

With both fixes the route ended with no marker, and the ECO on extracted
parasitics found nothing to repair (+34.3 ps setup, +4.9 ps hold). The own
rule check then found 618 clock-layer violations on 403 non-leaf nets,
because the router counts a clock gate's clock pin as a register pin. Every
non-leaf net is now held to M6 and M7 by name, which left none.

The first sign-off run of the timing and layout groups showed four faults,
each mended in the flow:

====================================================  ==================================================
Sign-off line                                         Fix
====================================================  ==================================================
power and ir stopped: instance and net of one name    new nets are named apart from their cells
max_slew 0.417 ns on scan_en pins (limit 0.32)        ECO repairs slew with the case analysis lifted
port_buffers: 11 ports meet logic                     each port gets a buffer of its own
hold/shift -153 ps on 9 trig_clk to core_clk inputs   trig_clk root delayed to arrive with core_clk
====================================================  ==================================================

The builder left the 157 clock gates at depths 2, 3 and 4. All are now at
depth 3, with one buffer ahead of each high gate and behind each low one:
skew 74 ps at SS against 87 ps with the gates moved alone.

3 B6, whole sign-off at SLOTS = 16
==================================

The whole run on the B5 layout read +41.8 ps of setup at SS, hold of +33.9,
+21.5 and +9.8 ps at SS, TT and FF, and shift hold of +33.4 ps at SS and
+9.8 ps at FF. Clock insertion was 295.6, 217.1 and 174.1 ps and skew 67.9,
51.7 and 47.4 ps at SS, TT and FF (own clock report on sign-off's
parasitics). Slack, lvs, equiv, rtl, parasitics, corners and routing passed.
It failed structure (the lockup latch and 122 unread lane bits not listed),
crossings (four groups without a scheme), coverage (87.2% of branches) and
electrical (13 scan_en pins at 0.328 ns against 0.32 ns). The run was stopped
before drc, power, ir, the bench, gate simulation and mutants had
finished. The configuration now lists the latch,
the unread bits and the crossing schemes, and the ECO repairs the scan_en
slew.

4 B7, SLOTS = 20
================

The same flow on the 20-slot RTL ended with no global overflow and no
detailed-route marker. The ECO read +35.1 ps of setup and +2.9 ps of hold
before repair and +35.2 and +9.1 ps after 911 hold buffers. The own rule
check found no violation of the three rules, and SLVT cells are 2.4% of
58,558. Its whole sign-off run is W1 in the table of runs.

5 W2, whole sign-off at SLOTS = 20
==================================

The whole run ``signoff run signoff/cte.toml --record`` on the B7 layout
passed 26 checks and failed two. Its figures are in runs/signoff.csv.

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      20 of 20 items passed
    FAIL  mutants      1 of 2 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.4996 % (at most 3), 24.5 mV at u_event_fifo.g_half[1].u_sram.u_macro
            fail drop/VSS: 3.2617 % (at most 3), 22.8 mV at u_event_fifo.g_half[0].u_sram.u_macro

Setup slack at SS is +46.0 ps and hold +9.2 ps at FF in both modes. The
first whole run on this layout, W1, had failed gate simulation, power and
drop because the bench judged ``scan_out``, which the routed netlist drives
from its chains; the bench no longer judges it.

The drop peaks at the two FIFO register files. Each register file is
counted at about 6.2 mW: 4.7 mW from the kit's typical Liberty at the
workload's activity, plus the 1.5 mW of the limits file, which the check
adds to each instance. The specification assumes 1.5 mW per macro. The
supply reaches each macro through one pair of 0.12 um M5 straps at a
5.376 um pitch and single-cut stacks to M8.

Nine drawn mutants survived the bench of W2. The bench now checks exact
hit counts, range bounds on every lane, records from banks 4 to 7, an
overflow probe over every index of every bank, slot registers over all 20
slots across a core reset and a start in flight across a reset. Run M1
(``--only design,bench,mutants``) then caught 29 of 30 and 20 of 20.

6 I1, denser M5 straps
===============================================

A copy of the flow with the M5 pitch cut from 21 to 11 groups of four M7
tracks (5.376 to 2.816 um), which puts about three strap pairs over each
macro and 5,040 stacks into the grid, routed with no marker and read
+36.2 ps of setup and +9.3 ps of hold after the ECO. Its power and drop
and drop checks read 2.27% (15.9 mV) with 79.3 mW of power. The grid
change went into the flow, and run W3 judged it whole.

7 C1, make signoff from a clean checkout
========================================

``make signoff`` in a fresh clone of the commit that holds the improved
bench and the 5.376 um grid rebuilt the block from RTL to GDS and ran the
whole sign-off and the own checks. Every figure equalled W2's (setup
+45.981 ps, hold +9.152 ps, drop 3.4996%), so the flow repeats exactly at
its fixed thread counts. The verdict was SIGNOFF OPEN with 27 checks
passed and ir open on its pending rows, and every own check passed:

    check-rules      PASS  RULES PASS
    clock-report     PASS  clock_report PASS (limits 350 ps insertion, 80 ps skew)
    slvt-share       PASS  slvt_share_pct 2.4 (1411 of 58558 cells, limit 35%) PASS
    scan-sim         PASS  SCAN PASS
    xprop            PASS  XPROP PASS
    check-floorplan  PASS  FLOORPLAN PASS

8 W3, whole sign-off with the denser grid
=========================================

The whole run on the I1 layout, with the bench of M1, ended

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS cte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack at SS is +47.3 ps, hold +8.2 ps at FF, drop 2.27%, and 29 of
30 and 20 of 20 mutants are caught. The own checks on this layout and its
parasitics all passed: RULES PASS, clock insertion 303.6 / 222.6 / 177.9 ps
and skew 65.4 / 50.0 / 41.6 ps at SS / TT / FF, SLVT 2.4%, SCAN PASS, XPROP
PASS and FLOORPLAN PASS. Its figures are in runs/signoff.csv.

The rule-check report of W3's layout (scripts/check_rules.tcl) reads:

    Rule                                           Checked          Violations
    Non-leaf clock nets on M6-M7 only              458 nets         0
    One free site beside padded cells              19277 cells      0
    Every 4th M7 track free                        726 tracks       0
