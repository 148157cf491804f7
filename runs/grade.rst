==========================================================
Guingamp-CTE 900 MHz speed grade: timing plan and trials
==========================================================

The speed grade is release 1.1's function at core_clk 900 MHz (1.111 ns),
in release 1.1's outline and with its pins and pin order. Every other limit
of the specification is kept. This record holds the timing plan, written
before the grade's first layout run, and then each trial with its worst
paths and what it decided.

1 Timing plan
=============

1.1 Path groups that fail at 900 MHz
------------------------------------

The period shrinks by 65 ps and the uncertainty stays, so every path with
less than 65.4 ps of setup slack at 850 MHz fails at 900 MHz. The groups
below are read from the sign-off timing of release 1.1 at SS in run W8
(``make signoff`` of adeb6ca, configuration cte_eco: one slack for each
endpoint with its start point). 121 endpoints lie below 65.4 ps. Endpoints
are counted by the families of their start and end, every index taken as
one.

============================  =====  =========  ===================================================
Group                         Ends   Worst ps   Families (ends, worst ps)
============================  =====  =========  ===================================================
Tracker loop                  22     +30.5      ``forward`` to register file ``wdata_in`` (12, +30.5);
                                                ``rdata_out`` to ``wdata_in`` of the same register
                                                file (6, +30.7); ``read_msg`` to ``wdata_in``
                                                (4, +34.3)
Range compares                96     +35.9      ``u_ingress.port_addr`` to ``u_cond_match`` low
                                                bounds (41, +35.9) and high bounds (34, +46.5);
                                                slot registers ``u_ingress.g_slot`` to
                                                ``u_cond_match`` (12, +49.2 and 9, +50.2)
Sequencer                     3      +59.1      ``u_sequencer.state`` to ``trig_pending`` (1, +59.1)
                                                and to ``count_b`` (2, +60.6)
Lane-address fan-out          0      +140.4     ``port_addr`` to the 20 slot registers +238.0;
                                                ingress lane registers to the router's entries
                                                +168.0; router entries to the bank ports +140.4
Ports                         0      +127.7     input ``evt_ready`` to the event FIFO +127.7;
                                                output ``trig_line[3]`` +238.7
============================  =====  =========  ===================================================

Groups that pass at 900 MHz by less than 35 ps, and so are watched in
every trial: ``u_sequencer.state`` to ``state`` (+73.6) and to ``count_a``
(+75.1); register file ``rdata_out`` to the tracker's forwarding register
``forward_entry`` (+75.4); ``forward`` to ``forward_entry`` (+86.1);
``u_align`` to ``u_class_match.slot_count`` (+97.8).

Hold in W8 is +9.9 ps at FF. The shorter period does not move hold
directly, but the new netlist and tree do.

1.2 Causes
----------

Tracker loop. The worst path (bank 2, ``forward`` to ``wdata_in[63]``) has
15 cells and 17.7 ps of wire. Six of its cells are the ECO's, mapped from
release 1.1's synthesized netlist as small RVT AND4, AND5 and OA332 cells,
and some ECO cells sit between the banks (runs/eco.rst). The register file
path (``rdata_out`` to ``wdata_in``) spends 240 ps in the register file's
clock to output (its typical view with the 10% derate) and 50 ps in its
setup, leaving the update logic about 730 ps at 850 MHz. The register files
are clocked ahead of their bank flops: the lead is built from whole tree
stages and must be at least 40 ps at FF, and it came out at 48.6 to 71.6 ps
at FF and about 155 ps at SS on bank 2 (bank flop clock 278 ps, register
file write clock 123 ps). Every path from a bank flop into the register
file pays that lead at SS, and every path out of it gains it.

Range compares. 27 cells and 12 ps of wire on the worst path: the path is
logic depth, the compare of each lane address against the 20 slots' bounds.
The synthesized netlist was sized to meet 1.176 ns with 0 to 4 ps to spare by
the synthesis estimate, and the layout added about 35 ps to that.

Sequencer. 28 to 29 cells from the state register to the trigger and count
registers: logic depth, as for the compares.

Lane-address fan-out and ports. No endpoint fails. The port budgets are
absolute (470 and 530 ps), so the 65 ps comes off the inside of the block:
the ports keep about +62 ps at 900 MHz.

1.3 What moves each group
-------------------------

Resynthesis at the new period. The synthesis estimate at 1.111 ns, taken
before any layout run, has 48,360 cells (12,078 registers) and 10,330.5 um2,
against 48,373 and 10,320.6 um2 for release 1.1 at 1.176 ns, and meets
1.111 ns with 3 ps to spare by its own estimate; its latest path is a range
compare (``port_addr[41]`` to ``g_lane[1].high_register[13]``). The patched
bank logic is synthesized with the rest, so the ECO's cells and places are
gone. This is the first lever for all three failing groups.

SLVT on the critical cones. The share is 2.1% in release 1.1 against a cap
of 35%. Synthesis and repair may take SLVT cells on the critical cones;
the share is read at every trial. The clock buffers stay LVT, so the tree
does not move with it.

Placement of each bank's update logic beside its register file. The banks
stay four along the north and four along the south edge with their pins to
the west, and the update logic sits in the channel west of each. The trial
picture shows where each bank's cells land; a fence for each bank's logic
is the lever if they spread.

Buffering of the address fan-out. ``port_addr`` drives the 20 slot compares
and the four lanes' range compares. Repair buffers it at placement. No
endpoint fails there now, and the range compares' depth, not their wire,
is the cause.

Macro placement. Release 1.1's places are kept unless a trial shows the
update logic or the compares limited by wire; the reason would then be
recorded with the new places.

Clock arrival at the register files. The lead is specified at FF (at least
40 ps, design review finding R9). Built from whole tree stages it
overshoots, and at SS the overshoot costs the paths into the register
files up to about 100 ps. Trimming the lead to just over 40 ps at FF helps
``forward`` and ``read_msg`` to ``wdata_in``, costs ``rdata_out`` to
``forward_entry`` the same amount (+75.4 now), and does nothing for
``rdata_out`` to ``wdata_in``, which starts and ends at the same register
file. The register files' clock sits outside the flops' insertion and skew,
which stay within 350 and 80 ps.

The tracker loop's read-to-write path. Skew cannot help it, so its logic
and wire must come down: resynthesis of the whole cone at the new period,
SLVT on it and the logic placed beside the register file. Its forwarding
register paths (``rdata_out`` to ``forward_entry``, ``forward`` to
``wdata_in``) trade against each other through the lead.

1.4 Order of attempts
---------------------

Each attempt removes a different cause and is judged at placement or global
route before routing:

1. Resynthesis at 1.111 ns with release 1.1's floorplan, tree and flow (the
   netlist sized for 1.176 ns and the ECO's cells).
2. If the tracker loop's paths into the register files still fail: the
   register files' clock lead trimmed towards 40 ps at FF (the clock arrival
   at the register files).
3. If the update logic or the compares are limited by wire: the bank logic
   placed beside its register file, or new macro places.

Caps watched at every trial: SLVT share (35%), insertion (350 ps) and skew
(80 ps) at every corner, hold at FF, utilization on the fixed outline.

2 Trials
========

2.1 G1: resynthesis at 1.111 ns
-------------------------------

G1 is attempt 1 of the plan: release 1.1's patched RTL synthesized at
1.111 ns and laid out with release 1.1's floorplan, tree and stage scripts
(``make grade-final``; the options file sets nothing). Synthesis gave 48,350
cells, 12,078 of them registers, and the starting utilization on the frozen
outline is 52.2%. The flow took 3 min 10 s with four threads to placement
and eight after. The flow's own timer, which has no reconvergence
pessimism removal, read the following at each stage.

================  ============  ===========
Stage             Setup ps      Hold ps
================  ============  ===========
Placement         +36.6         (no tree)
Global route      +25.7         +7.8
Routed            +33.0         +6.3
ECO stage         +33.6         +6.3
================  ============  ===========

The ECO stage found no setup or hold miss. It delayed the 16 synchronizer
inputs and repaired slew and hold to its 5 ps margin, 1,203 cells in all,
and the router left no violation. The layout went on to GDS at once,
because the placed and routed figures already met the clock.

Sign-off of G1 (``signoff run signoff/cte_900.toml``, all checks) passed
every check but the record, which had no row for the grade yet. The worst
families at SS, from sign-off's endpoint table
(``scripts/slack_families.py`` with a bound of 100 ps), are below.

=====  =========  ================================================================
Ends   Worst ps   Start to end
=====  =========  ================================================================
3      +44.3      ``evt_ready`` (port) to ``u_event_fifo.stored_count``
40     +45.3      ``u_ingress.g_slot`` low bounds to ``u_cond_match`` low registers
40     +47.2      ``u_ingress.port_addr`` to ``u_cond_match`` low registers
35     +53.0      ``u_ingress.g_slot`` high bounds to ``u_cond_match`` high registers
23     +54.3      ``u_ingress.port_channel`` to ``u_ingress.lane_drop_total``
45     +54.7      ``u_ingress.port_addr`` to ``u_cond_match`` high registers
2      +81.1      ``u_sequencer.queue_count`` to ``record_dropped``
6      +90.8      ``u_align`` to ``u_class_match.slot_count``
=====  =========  ================================================================

The tracker loop left the list: its worst endpoint is +104.0 ps (bank 7,
``read_msg`` to ``wdata_in``), and ``forward`` to ``wdata_in`` is +136.8 ps
or more in every bank. The ECO's small cells and far places were its cause
at 850 MHz, and the loop synthesized as one cone at the new period gains
about 135 ps. The range compares gained about 10 ps on the resynthesized
netlist and pass by 45 ps. The worst path is now the ``evt_ready`` input:
470 ps of budget from the mean clock arrival, the port buffer, two hold
buffers of 64 ps and a chain of seven full adders of the FIFO's counter,
captured 79 ps after the mean. The sequencer passes by 81 ps.

Hold is +7.3 ps at FF (``scan_in[7]`` to the trigger reset synchronizer),
+16.4 ps at TT and +26.0 ps at SS. The register files' pins keep +25.3 ps
of hold at FF, with the lead of release 1.1's tree walk (45.4 to 87.4 ps at
FF). Port skew is 17.8 ps.

The own checks on G1's layout with G1's sign-off parasitics all passed.

====================  ==========================================================
Check                 Result
====================  ==========================================================
Rules                 RULES PASS, 0 violations of the three rules
Clock report          insertion 297.3 / 221.0 / 179.8 ps, skew 49.3 / 41.8 /
                      40.1 ps (SS / TT / FF, registers)
SLVT share            2.9% (1,722 of 59,958 cells)
Floorplan             FLOORPLAN PASS, utilization 52.2% at the start
Scan shift            SCAN PASS, 8 chains
Four-state            XPROP PASS, RTL and routed netlist
====================  ==========================================================

Decision: attempt 1 closes every group with 44 ps to spare, so attempts 2
and 3 were not run. The register files' lead was not trimmed, no fence was
used and the macros keep release 1.1's places. The grade is G1's layout,
and no RTL change was needed.

2.2 Power and static drop
-------------------------

Sign-off reads the power at the workload (test=workload, TT, func mode)
and the static drop at 900 MHz against release 1.1's figures of run W8.

=========================  ================  ================
Figure                     Release 1.1       900 MHz grade
=========================  ================  ================
Total power                84.22 mW          88.06 mW
Register files             62.14 mW          64.78 mW
Rest of the block          22.08 mW          23.28 mW
Clock network              5.67 mW           5.66 mW
Leakage                    1.32 mW           1.32 mW
Static drop, VSS           2.52% (17.7 mV)   2.63% (18.4 mV)
Static drop, VDD           2.37% (16.6 mV)   2.47% (17.3 mV)
=========================  ================  ================

The register files' figure holds the 1.5 mW that the limits add for each
of the ten macros. The worst drop lies at the second FIFO register file, as
in release 1.1.

2.3 Recorded runs
-----------------

W9 (``make signoff`` from a clean checkout of 761b02c) rebuilt the grade
from committed files with the same routed DEF as G1 (the same checksum) and
gave the same sign-off figures, SIGNOFF PASS with 29 checks, and recorded
them in runs/signoff.csv. Releases 1.0 and 1.1 came out of the same run
with W8's layouts and figures. R5 (``make release`` of dbeb6a4) repeated all
three with the release bars and the record comparison (runs/release.rst,
section 5). W10 (``make grade-signoff`` from a clean checkout of f8938e5)
built the grade alone, with release 1.0 and its ECO for the frozen start,
in 26 minutes, and gave SIGNOFF PASS with W9's figures, unchanged in
runs/signoff.csv, and every own check passed.
