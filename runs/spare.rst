===================================================
Guingamp-CTE release 1.3: spare cells
===================================================

Release 1.3 is the 900 MHz layout of release 1.2 with groups of spare cells
in its free sites, so that a later logic fix can be made in the metal layers
alone. The plan is in *Guingamp-CTE specification*, section 17, and its
review in *Guingamp-CTE design review*, section 6. This record holds the
trials of the spare stage, the sign-off of the result against release 1.2,
the spares by type and region, and the estimate of the sample fix.

1 Trials
========

Each trial ran the spare stage (flow/spare.tcl) on release 1.2's routed
database, build/cte_900/eco.odb, with eight threads. A trial takes about
30 s, because only the new and changed nets are routed.

1.1 U1: first plan
------------------

U1 followed the first plan: RVT spares, 15 um from any cell to a group
centre, bank groups of 52 cells sized by the sample fix's mean per bank, and
two spare flops for each chain, each on the ungated leaf of core_clk nearest
to it and stitched ahead of the nearest member of its chain. It placed 102
groups with 1,986 cells and 178 um2. Routing left no violation and setup
stayed at +33.8 ps by the flow's timer, but hold fell to -9.7 ps at FF on
two of the new scan links.

.. code-block:: text

   Startpoint: spare_area46_SDFHx1_0
   Endpoint: u_align.g_stage[0].g_lane[3].held[51]$_DFF_P_
    125.7  125.7   clock network delay (propagated)
     35.0  160.7 v spare_area46_SDFHx1_0/QN (SDFHx1_ASAP7_75t_R)
    159.0  159.0   clock network delay (propagated)
     -9.7   slack (VIOLATED)

The member sat behind a clock gate and was clocked 33 ps after the free
leaf that clocked its spare. The stage's hold repair then added 1,049
buffers on 2,092 nets for eight endpoints, so the repair was not kept. A
group centre also moved by 4.3 um in legalization (the trigger domain's),
which left a cell 16.2 um from the nearest centre.

1.2 U2: flops on their member's leaf
------------------------------------

In U2 each spare flop is stitched ahead of the nearest member of its chain
that an ungated leaf clocks, and hangs on that member's leaf, so both new
links see the skew of one leaf. Reach is measured on the placed groups, and
a second round places groups for any cell still out of reach. Hold stayed
at +6.5 ps and setup at +33.8 ps by the flow's timer, with no repair, and
the rule check, the scan shift simulation (chains of 1,511 and 1,512 flops),
the four-state simulation and the floorplan check passed.

Sign-off V1 of U2 stopped in every check that reads the netlist, because a
tie cell and its net had one name, which the netlist reader refuses:

.. code-block:: text

   ERROR: Cannot add cell `\spare_align_tie_0' because a signal with the
   same name was already created

Tie nets are now named ``spare_GROUP_tie_N_net``.

1.3 U3: the plan after review
-----------------------------

The review (findings R44 to R53) showed that the reach table of the first
plan left out the wire that the cell before the spare drives and the slower
edge that the next cell sees, that reach to a group centre ignores the
group's spread, and that a bank group sized by the mean did not hold every
bank's fix. U3 follows the revised plan: LVT spares, 12 um from every cell
to the nearest placed spare of each type of the small mix, bank groups
holding the sample fix's largest count of every type in any bank, and four
spare flops for each chain, data flow groups first.

The stage log of U3 (the layout of release 1.3):

.. code-block:: text

   spare: data flow groups leave 47309 cells out of reach, farthest 91.5 um
   spare: reach round 1, 153 groups for reach, 13 cells out of reach, farthest 13.5 um
   spare: reach round 2, 155 groups for reach, 0 cells out of reach, farthest 12.0 um
   spare: 3649 cells created, tie cells included
   spare: wires of 86 nets removed
   spare: routed, setup 33.1 ps, hold 6.5 ps, 0 routing violations

The legalizer spread each bank group over up to 14.2 um, because the
channels beside the register files are 55 to 70% full, and the reach
measurement counts each spare where it landed. No repair was needed. Cell
area in 10 um bins rose above 60% in 41 bins against 31 in release 1.2, and
the fullest bin went from 71.5 to 74.9%, with no routing violation.

1.4 V2: sign-off of U3
----------------------

V2 (``signoff run signoff/cte_spare.toml``, all checks) passed every check
but the record, which had no row for release 1.3 yet. The frozen check
found 0 changes of ports, pins, pin order, outline and placement against
release 1.2's routed layout, with 3,649 cells added, none removed, resized
or moved, and 970 nets rerouted. Equivalence, the RTL check, structure,
crossings, gate simulation, DRC and LVS passed with the spares in the
netlist and the layout, and no setting was added for them. The project's
own equivalence job (``make check-netlist`` on the routed netlist) also
found it equal to the RTL.

2 Release 1.3 against release 1.2
=================================

The figures below are sign-off's at the workload (test=workload, TT, func
mode) and at the corners given. Release 1.2's come from run W9, release
1.3's from run W11 (``make spare-signoff`` in the working build folder,
with ``--record``), which gave V2's figures.

=========================  ======================  ======================
Figure                     Release 1.2             Release 1.3
=========================  ======================  ======================
Setup at SS                +44.3 ps                +43.6 ps
Hold at FF                 +7.3 ps                 +5.7 ps
Hold at TT                 +16.4 ps                +16.4 ps
Total power                88.06 mW                88.13 mW
Leakage                    1.325 mW                1.328 mW
Clock network              5.66 mW                 5.69 mW
Static drop, VSS           2.63% (18.4 mV)         2.63% (18.4 mV)
Static drop, VDD           2.47% (17.3 mV)         2.47% (17.3 mV)
Cell area                  9,618.7 um2             9,947.1 um2
Placed cells               59,958                  63,607
=========================  ======================  ======================

The worst setup path is still ``evt_ready`` to the FIFO counter. The worst
hold at FF moved from ``scan_in[7]`` to the trigger reset synchronizer
(+7.3 ps) to ``lane3_msg[84]`` to ``u_ingress.port_age[39]`` (+5.7 ps).
That register's leaf (``clknet_leaf_121_core_clk``) also clocks the spare
flop ``spare_area099_SDFHx1_0``, and its net was routed again for the new
sink. The input's hold counts from the mean clock arrival, so a later
leaf costs it directly. The delay of that leaf was not read apart. The spares add 3 uW of leakage, because their inputs are tied
and the LVT cells of this size leak little.

3 Spares by type and region
===========================

The spares by group kind are given below (tie cells apart).

=================  ======  ======  ======  ======  ==========
Groups             Count   Logic   Flops   Ties    Area um2
=================  ======  ======  ======  ======  ==========
Bank               16      1,456   11      347     170.1
Data flow units    8       72      6       22      9.8
Reach              155     1,395   15      325     148.6
All                179     2,923   32      694     328.4
=================  ======  ======  ======  ======  ==========

By region the bank region (x from 58.26 to 146.26 um) holds 80 groups and
2,045 spares, the west region 56 groups and 516 spares, and the east region
43 groups and 394 spares. By type the spares are 502 INVx1, 291 each of
AO21x1 and AO32x1, 211 each of NAND2x1, NOR2x1 and OAI21x1, 179 each of
BUFx2 and XOR2x1, 96 OR2x2, 80 each of AND2x2 and OR3x1, 64 OA21x2, 48 each
of AND3x1, AND5x1, AO332x1, OA211x2, OA331x1 and OA332x1, 32 each of AND4x1,
AO221x1, AO331x1, AO33x2, OA33x2 and SDFHx1, and 16 each of AOI21x1,
OA222x2, OA22x2, OR4x1 and OR5x1, all LVT. build/cte_spare/reports/spare.rpt
gives every group with its placed centre.

.. image:: ../doc/layout_spare.png
   :alt: Release 1.3: every spare cell in red, the bank groups beside the register files and the groups for reach spread over the core

4 Sample fix on the spares
==========================

The sample fix's patch takes the cells below in each bank, counted by the
cone outputs that each cell feeds (``make spare-trial``). The last column
is what one bank group holds of each type.

.. code-block:: text

   Type           0     1     2     3     4     5     6     7   Bank group
   INVx1         11    11     4     4     5     9     9     8           11
   AO21x1         3     6     6     8     3     6     4     7            8
   AO32x1         4     5     8     4     4     3     4     4            8
   OR2x2          1     4     3     5     4     5     5     6            6
   OA332x1        2     3     2     3     3     3     3     3            3
   OR3x1          5     2     4     3     3     1     1     0            5
   AND5x1         1     2     2     2     3     3     3     2            3
   AND2x2         1     2     4     1     2     2     5     0            5
   OA211x2        2     1     3     3     3     1     2     2            3
   AND3x1         1     3     2     3     2     0     3     1            3
   OA331x1        1     3     1     3     1     2     1     3            3
   OAI21x1        2     2     2     2     1     1     1     3            3
   OA21x2         3     0     1     1     4     2     2     0            4
   AND4x1         1     2     2     0     2     1     2     1            2
   NAND2x1        3     1     2     0     2     0     1     1            3
   AO332x1        3     1     1     1     2     0     0     1            3
   NOR2x1         3     1     1     0     2     1     1     0            3
   AO331x1        1     2     1     0     1     1     1     1            2
   AO221x1        1     1     0     1     0     2     0     1            2
   OA33x2         0     1     1     1     0     2     0     1            2
   AO33x2         0     0     0     1     2     0     1     1            2
   AOI21x1        0     0     1     0     0     0     0     0            1
   OA222x2        0     0     0     0     0     1     0     0            1
   OA22x2         1     0     0     0     0     0     0     0            1
   OR4x1          1     0     0     0     0     0     0     0            1
   OR5x1          1     0     0     0     0     0     0     0            1
   All           52    53    51    46    49    46    49    46           89

``make spare-estimate`` runs scripts/spare_near.tcl on the stage's
database. It places each cell of the sample fix's patch at the mean of the
cells on its existing nets, assigns it by its cone outputs to a bank, and
takes for it the nearest free spare of its type, banks in order of their
worst slack. The slack is the worst setup slack at SS of the bank's changed
cone outputs by the flow's timer on the stage's parasitics, which reads
about 11 ps under sign-off, and the added delay is the detour of the
longest wire timed on a spare AO21x1.

.. code-block:: text

   Bank Needed/found  Groups used                                              Wire um  Slack ps  Added ps  Estimate
   0           52/52  area057 area102 area134 bank0a bank0b bank1a bank1b ...    11.35     164.2      20.0     144.2
   1           53/53  area077 bank1a bank1b bank2a bank2b bank3b                 19.11     249.5      36.6     212.9
   2           51/51  area060 bank2a bank2b bank3b                               20.58     135.2      39.9      95.3
   3           46/46  bank3a bank3b                                              14.37     122.3      26.3      95.9
   4           49/49  bank2a bank4a bank4b class                                 19.94     142.3      38.5     103.8
   5           46/46  area093 bank2a bank5a bank5b                               26.26     212.4      53.1     159.3
   6           49/49  area076 area108 area118 bank3a bank6a                      15.13     109.1      28.0      81.1
   7           46/46  area108 area109 bank3a bank7a bank7b                       19.63      81.0      37.8      43.2

Every cell of the fix finds a spare of its type, and every bank keeps at
least +43.2 ps by this estimate. Each bank takes 37 to 45 of its spares from
one of its own groups, and its longest wire goes to an OR2x2 or NAND2x1 of a
neighbouring bank's group, the nearest free one of its type when its turn
came. The longest wires, 11 to 26 um, are longer
than the 12 um reach, because the patch wires some new cells to nets that
run between banks (one of them to all eight), and OR2x2 and OR3x1, which
the fix takes often, are only in bank groups. The estimate takes one detour
off the slack of the path before the fix. It does not time the new logic,
several spares in series, or detours beyond 30 um, where the timer's tables
end. Those are for the metal-only stage to route and sign-off to judge.

The script stops with exit status 2 and no table on a target that is not in
the database (``spare_near: cannot run: unknown target no_such_cell: no
instance or net of that name``), on a fix given without parasitics, and on
an edit line of the fix that it does not read.

5 Not checked
=============

* The fix itself was not built. A metal-only stage, with sign-off's frozen
  base layers, is the next job.
* The reach table rests on a chain of AO21x1 cells at SS with the platform's
  wire values, not on routed detours.
* The spare flops are tested by the scan shift simulation as chain members.
  Their function as registers is not simulated, because their D is tied.
