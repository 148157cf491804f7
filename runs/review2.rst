.. ===========================================================================
.. review2.rst  Runs after the second plan review, A1 to W6
.. ===========================================================================

==========================================
Runs after the second plan review
==========================================

The second review of the plan (*Guingamp-CTE design review*, section 2)
brought the align stage, the untracked class, reads that carry their values
and the gap bit. The runs below took that RTL to sign-off. Slack is at SS
for setup and at FF for hold. Where a figure comes from the flow's own
extraction of the routed layout rather than from sign-off, the text says so.

1 A1, first layout of the aligned RTL
=====================================

The RTL with the align stage synthesized to 47,904 cells (+493) and
10,291 um2. Its scan netlist held 241 um2 more than at the first freeze,
which would have put the first outline at 53.1%, so the floorplan script
sized the outline again at 52%: core 185.87 x 116.10 um. The flow ran
through in 5.5 minutes with no global-route overflow and no routing
marker, and the ECO ended at +42.4 ps of setup and +9.5 ps of hold on the
flow's own timer.

2 W4, make signoff of the aligned RTL
=====================================

``make signoff`` in a clean copy of commit 9588229 rebuilt the same DEF as
A1 and ended

    SIGNOFF PASS cte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +57.4 ps, hold +3.2 ps, a drop of 2.53% and 29 of 30 and 20 of 20
mutants caught. Two own checks failed on the same layout.

The four-state simulation of the placed netlist left two scan outputs
unknown after reset::

    scan_out   424 unknown cycles  FAIL from cycle 24, bits 1 0

Chains 0 and 1 ended on registers of the lane delay line. Synthesis names
them ``$_SDFF`` because their data is zero in reset, but their clock gate
stays shut in reset, so they keep their unknown start value. A chain now
ends only on such a register that takes its clock straight from the tree
(commit c335fd0), and the rebuilt netlist gave XPROP PASS.

The clock report on sign-off's parasitics read::

    SS     registers         237.1        319.2       82.1 FAIL

The latest registers were those of the event output register (317 ps), the
align stages (290 to 299 ps) and the trigger record (292 ps). Each of those
gates drove 128 to 378 registers through two levels of buffers. The flow
had also moved every gate to the most common depth, 4, by putting a buffer
ahead of the 42 gates that the builder had left at depth 3, and those were
the gates with the longest branches.

3 K1 to K3, clock gate trials
=============================

Three trials judged the fix on the flow's own extraction of the routed
layout, which read W4's earliest and latest register arrivals within 2 ps of
sign-off's (238.3 and 317.2 ps against 237.1 and 319.2 ps). The figures
below are register arrivals at SS on that extraction.

=====  ==================================================  ===============  ========
Trial  Change                                              Registers, ps    Skew, ps
=====  ==================================================  ===============  ========
W4     as built                                            238.3 to 317.2   78.9
K1     every gate moved up to the shallowest depth         242.8 to 355.1   112.3
K2     gates split to at most 64 registers, levelled       239.2 to 311.6   72.4
K2'    as K2, lane results split too, levelled at 4        239.3 to 324.8   85.5
K3     gates split, the builder's depths kept              246.9 to 300.0   53.1
=====  ==================================================  ===============  ========

K1 moved each lower gate onto the input net of its driver, which loaded the
upper tree and made every branch later, so it was dropped at once. K2 and
K2' show that the levelling rule flips between depths 3 and 4 with small
changes of the netlist, and that at depth 4 the longest branches come late
again. K3 keeps the depths at which the builder balanced each gate's branch
(2 to 4) and was taken: the gates were split in the RTL (commit a6db4d4) and
the levelling was removed from the flow (commit a1202d1). The same commit
holds the outline at its frozen size, so that a later netlist changes the
utilization (52.16%) instead of the outline.

4 W5, make signoff with the split gates
=======================================

``make signoff`` of commit a1202d1 passed every own check (clock insertion
298.0 ps and skew 53.1 ps at SS) and every sign-off check but one::

    FAIL  slack        35 of 36 items passed
        fail hold/shift/FF: -0.007149 ns (at least 0), u_trig_domain.trig_live$_DFF_P_/QN
        to u_trig_domain.u_trig_reset_core_sync.meta$_DFF_P_/D; 6 of 25270 endpoints miss

In shift mode both clocks come from one source, so the paths from trig_clk
registers into the core_clk synchronizers are timed. The flow delayed
trig_clk to the mean arrival of all core_clk registers (154.7 ps at FF), but
the synchronizers of the trigger domain sit by the south edge on leaves that
arrive at up to 166 ps.

5 T1 and T2, trig_clk delay trials
==================================

Sign-off's slack check alone (``--only slack``, nine minutes) judged two
targets for the trig_clk delay chain on the rebuilt layout.

=====  ==========================================  ===========  ==============
Trial  trig_clk delayed to                          Setup, ps    Shift hold, ps
=====  ==========================================  ===========  ==============
W5     mean of all core_clk registers               +43.0        -7.1
T1     mean of the trigger domain's registers       +49.6        +2.2
T2     latest of the trigger domain's registers     +67.3        +2.0
=====  ==========================================  ===========  ==============

Both pass. T1 leaves the synchronizer inputs from trig_clk as the tightest
paths and T2 the handshake requests into trig_clk, each by about 2 ps at FF.
T2 was taken (commit 3629360), because its target is the capture register
itself rather than an average over registers that do not capture from
trig_clk.

6 W6, make signoff of the final flow
====================================

``make signoff`` in a clean copy of commit 3629360 rebuilt the block from RTL
to GDS (the same DEF as T2) and ended

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS cte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every own check passed on the same layout and its parasitics::

    check-rules      PASS  RULES PASS
    clock-report     PASS  clock_report PASS (limits 350 ps insertion, 80 ps skew)
    slvt-share       PASS  slvt_share_pct 2.3 (1378 of 59667 cells, limit 35%) PASS
    scan-sim         PASS  SCAN PASS
    xprop            PASS  XPROP PASS
    check-floorplan  PASS  FLOORPLAN PASS

The figures against W3, the last pass before the second review, are below.

==========================  ======================  ======================
Figure                      W3                      W6
==========================  ======================  ======================
Synthesized cells           47,401                  48,133
Standard-cell area, um2     9,225                   9,549
Die, um                     186.03 x 117.18         188.03 x 118.26
Starting utilization        52.0%                   52.2%
Setup slack at SS           +47.3 ps                +67.3 ps
Hold slack (worst mode)     +8.2 ps                 +2.0 ps (shift, FF)
Static drop, worst rail     2.27%                   2.53%
Power, workload at TT       79.3 mW                 84.1 mW
Insertion, SS / TT / FF     303.6 / 222.6 / 177.9   297.7 / 215.3 / 172.1
Skew, SS / TT / FF          65.4 / 50.0 / 41.6      53.0 / 41.8 / 38.2
Mutants caught              29 of 30, 20 of 20      29 of 30, 20 of 20
Coverage, lines / branches  99.7% / 98.6%           99.7% / 98.7%
==========================  ======================  ======================

The worst hold is now the handshake request into trig_clk in shift mode,
+2.0 ps at FF, and +2.2 ps would have been the synchronizer inputs the other
way (T1). The trig_clk delay chain leaves a window of about 4 ps between the
two directions at FF, so a change of the tree at the south edge should be
checked in shift mode first. The rule-check report of W6's layout reads::

    Rule                                           Checked          Violations
    Non-leaf clock nets on M6-M7 only              629 nets         0
    One free site beside padded cells              18284 cells      0
    Every 4th M7 track free                        734 tracks       0
