.. ===========================================================================
.. integration.rst  Guingamp-CTE hand-off views and chip integration rules
.. ===========================================================================

==============================
Guingamp-CTE integration notes
==============================

Guingamp-CTE is a hard block of ASAP7 (module ``cte``), 188.028 x 118.260 um,
and the chip carries two copies. Each copy sits between the flit decoder on
its west edge and the capture memory controller on its east edge, and takes
the chip's clocks, resets, scan and backplane trigger pins on its south edge.
The north edge has no pins. Inside the block signals route on M1 to M7, and
M8 and M9 carry its power grid. Every fourth M7 track stays free for the
chip.

Ports, formats and registers are given in *Guingamp-CTE interface*. The
sizes, budgets and floorplan are derived in *Guingamp-CTE specification*.
The views describe release 1.4: release 1.3's layout with a fix of the
transition table made in its metal layers on spare cells (section 3.6).
Release 1.3 is release 1.2, the 900 MHz speed grade, with groups of spare
cells added in its free sites for later metal-only fixes (section 7). Release 1.2 is release 1.1's function with core_clk at 1,111
ps, synthesized and laid out anew in release 1.1's outline. For the
neighbours nothing at the edge changes. Ports, pins, their layers, shapes
and order and the outline are release 1.1's, which are release 1.0's:
sign-off compares them with release 1.1's layout for release 1.2 and with
release 1.2's for release 1.3 (0 changes each), and the pin tables of
section 2, generated from release 1.0's abstract, pass their check against
the abstract of the release. Release 1.3 keeps every cell of release 1.2 in
place as well, and release 1.4 every cell and the base layers of release
1.3 (0 changes against release 1.3's layout). Section 3.4 gives what
changes at 900 MHz, section 3.5 what the spare cells change and section
3.6 what release 1.4 changes. Figures marked W9 come from run W9, a ``make
signoff`` of commit 761b02c from a clean checkout, which built and signed
off releases 1.0, 1.1 and 1.2, and figures marked W11 from release 1.3's
sign-off run. Figures marked W8 are release 1.1's and W7 release 1.0's. Each
holds for its layout only. Figures marked W13 are release 1.4's.

1 Hand-off views
================

``make handoff`` writes the views below into build/handoff/, from release
1.3's build folder (build/cte_spare). The GDS is the layout of the final
stage, after fill. Every other view is written from the database of the ECO
stage, the last one before fill, because filler cells have no function. The
two databases hold the same cells, pins and wiring apart from the fill.
Release 1.2's views are written by the same target with ``HANDOFF_BUILD``
set to build/cte_900, and release 1.1's with ``HANDOFF_BUILD``,
``HANDOFF_SDC``, ``HANDOFF_PERIOD_PS`` and ``HANDOFF_SPEF_DIR`` set to its
build folder, constraints, period and parasitics.

================  ==========================================================  ===========================
File              Contents                                                    Made from
================  ==========================================================  ===========================
cte.gds           routed layout with fill, merged with the kit's cell         final DEF
                  layouts; the register files are empty cells, because the
                  kit has no layout for them
cte.lef           abstract: outline, 557 pins (555 signal, VDD, VSS) and      ECO database
                  obstructions on M1 to M9, with the reserved M7 tracks open
cte.v             routed netlist, without filler cells                        ECO database
cte.sdc           functional mode constraints as applied to the routed        ECO database, func_900.sdc
                  block
cte_shift.sdc     shift mode constraints as applied to the routed block,      ECO database, shift.sdc
                  written in a session of their own
cte_SS.lib        timing model at SS (0.63 V, 100 C)                          ECO database, SS parasitics
cte_TT.lib        timing model at TT (0.70 V, 25 C)                           ECO database, TT parasitics
cte_FF.lib        timing model at FF (0.77 V, 0 C)                            ECO database, FF parasitics
cte_SS.spef       parasitics, one file for each corner                        sign-off run of the layout
cte_TT.spef
cte_FF.spef
cte_rules.rpt     the project's own check of the three manufacturability      final DEF
                  rules
================  ==========================================================  ===========================

1.1 Timing views
----------------

Each timing model is written by a run of its own that loads its corner
alone, so that no corner takes another's clock to output. The models are
written from the functional constraints without the input drivers, and the
chip's timing puts its own drivers on the inputs. The block's clock
insertion is inside every arc, so setup, hold and clock to output count from
the clock edge at the block's ``core_clk`` or ``trig_clk`` pin. The paths
between the two clocks are internal, and their exceptions do not appear in
the models.

The setup and hold arcs already hold the block's on-chip variation derate
(5% on cells and wires, 10% on the register files), because a timer derates
delays but not checks. The clock to output arcs hold none, and the chip's
timer applies its own derate to them as to any cell. No arc holds clock
uncertainty. An output arc is looked up at the load that the chip puts on
the pin.

The parasitics are copied from the sign-off run of the same layout when it
has them. Otherwise they come from the flow's own extraction with the kit's
rules, of which there is one set, so the three files are then equal. The
make output says which source was taken.

1.2 Checks of the views
-----------------------

Each view is checked against the database or the source that it stands for,
by the make targets below. Each check fails when it cannot run, and it fails
on a damaged copy of its input: an abstract or a pin table source with one
pin moved by a track, a timing view with one arc 10 ps off, or a netlist
with one gate changed.

=====================  ===============  ================================================  ==================
Target                 View             Compared with                                     Passes when
=====================  ===============  ================================================  ==================
``check-abstract``     cte.lef          the routed DEF: outline, and every pin's name,    all equal to the
                                        direction, use, layers and rectangles             database unit
``check-view-timing``  cte_SS.lib,      the timer on cte.v with the same corner's         within 2.5 ps or
                       cte_TT.lib,      parasitics, for the arcs listed below             1%
                       cte_FF.lib
``check-netlist``      cte.v            the RTL, by the equivalence checker, with         proven equal
                                        ``scan_en`` at 0 and the register files as
                                        boxes
``check-pin-tables``   section 2        pin tables generated again from cte.lef           text equal
``check-rules``        cte_rules.rpt    the routed DEF against the three rules            no violation
=====================  ===============  ================================================  ==================

The GDS and the parasitics are checked by sign-off itself, which runs the
kit's DRC deck and its LVS on the GDS and extracts the parasitics that the
views copy.

The timing comparison takes the inputs ``lane0_valid``, ``lane1_msg[30]``,
``lane3_msg[49]`` and ``evt_ready`` against core_clk and ``bp_trig_in[2]``
against trig_clk, each for setup and hold, and the outputs ``evt_valid``,
``evt_data[64]`` and ``trig_line[7]`` against core_clk and
``bp_trig_out[1]`` against trig_clk, each for the early and the late clock to
output, all at both edges. Both sides are timed with a ``BUFx4_ASAP7_75t_L``
driver on every input, clocks included, 5 fF on every output, port delays of
zero, the functional derates and no uncertainty. The view is timed as the
one instance of a top of its own, as the chip will time it.

At hand-off in release run R5 (commit dbeb6a4), on the grade's layout and
R5's parasitics, the checks gave the results below.

=====================  =======  ================================================================
Target                 Result   Figures (R5)
=====================  =======  ================================================================
``check-abstract``     pass     outline 188.028 x 118.260 um, 557 pins, 590 pin shapes
``check-view-timing``  pass     36 figures at each corner, largest difference 1.01 ps (SS),
                                0.90 ps (TT), 0.68 ps (FF)
``check-netlist``      pass     equal to release 1.1's RTL, 10 register files compared at their
                                pins
``check-pin-tables``   pass     555 signal pins, tables unchanged from release 1.0
``check-rules``        pass     634 non-leaf clock nets, 17,993 padded cells, 734 tracks,
                                no violation
=====================  =======  ================================================================

1.3 What the checks leave out
-----------------------------

The following is not checked by the project or by sign-off.

* The hand-off SDC files are written by the router from the constraints it
  applied and are compared with nothing. Sign-off reads the grade's
  constraints/func_900.sdc and constraints/shift.sdc itself.
* The abstract's obstructions, and the gaps cut into them over the reserved
  M7 tracks, are not compared with the layout. Only the outline and the pins
  are.
* The timing views are compared at the nine ports above only, at one driver
  and one load. Their other ports, their pin capacitances, their
  minimum period, pulse width and clock tree arcs, and the interpolation of
  their tables away from that point are not compared. The views hold no
  power data.
* The equivalence check holds ``scan_en`` at 0 and takes ``scan_out`` off
  both designs. The scan path is covered by the scan shift simulation.
* LVS traces the GDS's metal and vias to the cells' pins and extracts no
  devices, because the kit has no LVS deck, and the register files are
  taken as their LEF pins.

2 Pins
======

Pins are placed by script in bus order, lane 0 northmost, and every pin on
M7 lies on a free track, never on a reserved one. Pins are reached from
outside the edge on the pin's own layer.

.. pin tables begin

The rest of this section is generated by scripts/pin_tables.py from the
abstract cte.lef. ``make pin-tables`` writes it again and
``make check-pin-tables`` compares it. Coordinates are pin centres in um from
the lower left corner of the block.

The 555 signal pins have the shapes below. Each pin touches the edge of the
outline and reaches into the block by its depth.

=====  ==========  ====  ==========  ==========
Layer  Edges       Pins  Width (um)  Depth (um)
=====  ==========  ====  ==========  ==========
M4     west, east  263   0.024       0.240
M5     south       27    0.024       0.240
M6     west, east  263   0.032       0.240
M7     south       2     0.032       0.240
=====  ==========  ====  ==========  ==========

The west edge faces the flit decoder and carries the four lanes. Its 388 pins
are listed from north to south.

=================  ====  =====  =======
Pin                Side  Layer  y (um)
=================  ====  =====  =======
``lane0_valid``    west  M4     116.172
``lane0_msg[0]``   west  M6     115.856
``lane0_msg[1]``   west  M4     115.596
``lane0_msg[2]``   west  M6     115.280
``lane0_msg[3]``   west  M4     115.020
``lane0_msg[4]``   west  M6     114.704
``lane0_msg[5]``   west  M4     114.396
``lane0_msg[6]``   west  M6     114.128
``lane0_msg[7]``   west  M4     113.820
``lane0_msg[8]``   west  M6     113.552
``lane0_msg[9]``   west  M4     113.244
``lane0_msg[10]``  west  M6     112.912
``lane0_msg[11]``  west  M4     112.620
``lane0_msg[12]``  west  M6     112.336
``lane0_msg[13]``  west  M4     112.044
``lane0_msg[14]``  west  M6     111.760
``lane0_msg[15]``  west  M4     111.468
``lane0_msg[16]``  west  M6     111.184
``lane0_msg[17]``  west  M4     110.892
``lane0_msg[18]``  west  M6     110.608
``lane0_msg[19]``  west  M4     110.268
``lane0_msg[20]``  west  M6     109.968
``lane0_msg[21]``  west  M4     109.692
``lane0_msg[22]``  west  M6     109.392
``lane0_msg[23]``  west  M4     109.116
``lane0_msg[24]``  west  M6     108.816
``lane0_msg[25]``  west  M4     108.492
``lane0_msg[26]``  west  M6     108.240
``lane0_msg[27]``  west  M4     107.916
``lane0_msg[28]``  west  M6     107.600
``lane0_msg[29]``  west  M4     107.340
``lane0_msg[30]``  west  M6     107.024
``lane0_msg[31]``  west  M4     106.764
``lane0_msg[32]``  west  M6     106.448
``lane0_msg[33]``  west  M4     106.140
``lane0_msg[34]``  west  M6     105.872
``lane0_msg[35]``  west  M4     105.564
``lane0_msg[36]``  west  M6     105.296
``lane0_msg[37]``  west  M4     104.988
``lane0_msg[38]``  west  M6     104.656
``lane0_msg[39]``  west  M4     104.364
``lane0_msg[40]``  west  M6     104.080
``lane0_msg[41]``  west  M4     103.788
``lane0_msg[42]``  west  M6     103.504
``lane0_msg[43]``  west  M4     103.212
``lane0_msg[44]``  west  M6     102.928
``lane0_msg[45]``  west  M4     102.636
``lane0_msg[46]``  west  M6     102.352
``lane0_msg[47]``  west  M4     102.012
``lane0_msg[48]``  west  M6     101.712
``lane0_msg[49]``  west  M4     101.436
``lane0_msg[50]``  west  M6     101.136
``lane0_msg[51]``  west  M4     100.860
``lane0_msg[52]``  west  M6     100.560
``lane0_msg[53]``  west  M4     100.236
``lane0_msg[54]``  west  M6     99.984
``lane0_msg[55]``  west  M4     99.660
``lane0_msg[56]``  west  M6     99.344
``lane0_msg[57]``  west  M4     99.084
``lane0_msg[58]``  west  M6     98.768
``lane0_msg[59]``  west  M4     98.508
``lane0_msg[60]``  west  M6     98.192
``lane0_msg[61]``  west  M4     97.884
``lane0_msg[62]``  west  M6     97.616
``lane0_msg[63]``  west  M4     97.308
``lane0_msg[64]``  west  M6     97.040
``lane0_msg[65]``  west  M4     96.732
``lane0_msg[66]``  west  M6     96.400
``lane0_msg[67]``  west  M4     96.108
``lane0_msg[68]``  west  M6     95.824
``lane0_msg[69]``  west  M4     95.532
``lane0_msg[70]``  west  M6     95.248
``lane0_msg[71]``  west  M4     94.956
``lane0_msg[72]``  west  M6     94.672
``lane0_msg[73]``  west  M4     94.380
``lane0_msg[74]``  west  M6     94.096
``lane0_msg[75]``  west  M4     93.756
``lane0_msg[76]``  west  M6     93.456
``lane0_msg[77]``  west  M4     93.180
``lane0_msg[78]``  west  M6     92.880
``lane0_msg[79]``  west  M4     92.604
``lane0_msg[80]``  west  M6     92.304
``lane0_msg[81]``  west  M4     91.980
``lane0_msg[82]``  west  M6     91.728
``lane0_msg[83]``  west  M4     91.404
``lane0_msg[84]``  west  M6     91.088
``lane0_msg[85]``  west  M4     90.828
``lane0_msg[86]``  west  M6     90.512
``lane0_msg[87]``  west  M4     90.252
``lane0_msg[88]``  west  M6     89.936
``lane0_msg[89]``  west  M4     89.628
``lane0_msg[90]``  west  M6     89.360
``lane0_msg[91]``  west  M4     89.052
``lane0_msg[92]``  west  M6     88.784
``lane0_msg[93]``  west  M4     88.476
``lane0_msg[94]``  west  M6     88.144
``lane0_msg[95]``  west  M4     87.900
``lane1_valid``    west  M6     87.568
``lane1_msg[0]``   west  M4     87.276
``lane1_msg[1]``   west  M6     86.992
``lane1_msg[2]``   west  M4     86.700
``lane1_msg[3]``   west  M6     86.416
``lane1_msg[4]``   west  M4     86.124
``lane1_msg[5]``   west  M6     85.840
``lane1_msg[6]``   west  M4     85.500
``lane1_msg[7]``   west  M6     85.200
``lane1_msg[8]``   west  M4     84.924
``lane1_msg[9]``   west  M6     84.624
``lane1_msg[10]``  west  M4     84.348
``lane1_msg[11]``  west  M6     84.048
``lane1_msg[12]``  west  M4     83.772
``lane1_msg[13]``  west  M6     83.472
``lane1_msg[14]``  west  M4     83.148
``lane1_msg[15]``  west  M6     82.832
``lane1_msg[16]``  west  M4     82.572
``lane1_msg[17]``  west  M6     82.256
``lane1_msg[18]``  west  M4     81.996
``lane1_msg[19]``  west  M6     81.680
``lane1_msg[20]``  west  M4     81.372
``lane1_msg[21]``  west  M6     81.104
``lane1_msg[22]``  west  M4     80.796
``lane1_msg[23]``  west  M6     80.528
``lane1_msg[24]``  west  M4     80.220
``lane1_msg[25]``  west  M6     79.888
``lane1_msg[26]``  west  M4     79.644
``lane1_msg[27]``  west  M6     79.312
``lane1_msg[28]``  west  M4     79.020
``lane1_msg[29]``  west  M6     78.736
``lane1_msg[30]``  west  M4     78.444
``lane1_msg[31]``  west  M6     78.160
``lane1_msg[32]``  west  M4     77.868
``lane1_msg[33]``  west  M6     77.584
``lane1_msg[34]``  west  M4     77.244
``lane1_msg[35]``  west  M6     76.944
``lane1_msg[36]``  west  M4     76.668
``lane1_msg[37]``  west  M6     76.368
``lane1_msg[38]``  west  M4     76.092
``lane1_msg[39]``  west  M6     75.792
``lane1_msg[40]``  west  M4     75.516
``lane1_msg[41]``  west  M6     75.216
``lane1_msg[42]``  west  M4     74.892
``lane1_msg[43]``  west  M6     74.640
``lane1_msg[44]``  west  M4     74.316
``lane1_msg[45]``  west  M6     74.000
``lane1_msg[46]``  west  M4     73.740
``lane1_msg[47]``  west  M6     73.424
``lane1_msg[48]``  west  M4     73.116
``lane1_msg[49]``  west  M6     72.848
``lane1_msg[50]``  west  M4     72.540
``lane1_msg[51]``  west  M6     72.272
``lane1_msg[52]``  west  M4     71.964
``lane1_msg[53]``  west  M6     71.632
``lane1_msg[54]``  west  M4     71.388
``lane1_msg[55]``  west  M6     71.056
``lane1_msg[56]``  west  M4     70.764
``lane1_msg[57]``  west  M6     70.480
``lane1_msg[58]``  west  M4     70.188
``lane1_msg[59]``  west  M6     69.904
``lane1_msg[60]``  west  M4     69.612
``lane1_msg[61]``  west  M6     69.328
``lane1_msg[62]``  west  M4     68.988
``lane1_msg[63]``  west  M6     68.688
``lane1_msg[64]``  west  M4     68.412
``lane1_msg[65]``  west  M6     68.112
``lane1_msg[66]``  west  M4     67.836
``lane1_msg[67]``  west  M6     67.536
``lane1_msg[68]``  west  M4     67.260
``lane1_msg[69]``  west  M6     66.960
``lane1_msg[70]``  west  M4     66.636
``lane1_msg[71]``  west  M6     66.384
``lane1_msg[72]``  west  M4     66.060
``lane1_msg[73]``  west  M6     65.744
``lane1_msg[74]``  west  M4     65.484
``lane1_msg[75]``  west  M6     65.168
``lane1_msg[76]``  west  M4     64.860
``lane1_msg[77]``  west  M6     64.592
``lane1_msg[78]``  west  M4     64.284
``lane1_msg[79]``  west  M6     64.016
``lane1_msg[80]``  west  M4     63.708
``lane1_msg[81]``  west  M6     63.376
``lane1_msg[82]``  west  M4     63.132
``lane1_msg[83]``  west  M6     62.800
``lane1_msg[84]``  west  M4     62.508
``lane1_msg[85]``  west  M6     62.224
``lane1_msg[86]``  west  M4     61.932
``lane1_msg[87]``  west  M6     61.648
``lane1_msg[88]``  west  M4     61.356
``lane1_msg[89]``  west  M6     61.072
``lane1_msg[90]``  west  M4     60.732
``lane1_msg[91]``  west  M6     60.432
``lane1_msg[92]``  west  M4     60.156
``lane1_msg[93]``  west  M6     59.856
``lane1_msg[94]``  west  M4     59.580
``lane1_msg[95]``  west  M6     59.280
``lane2_valid``    west  M4     59.004
``lane2_msg[0]``   west  M6     58.704
``lane2_msg[1]``   west  M4     58.380
``lane2_msg[2]``   west  M6     58.128
``lane2_msg[3]``   west  M4     57.804
``lane2_msg[4]``   west  M6     57.488
``lane2_msg[5]``   west  M4     57.228
``lane2_msg[6]``   west  M6     56.912
``lane2_msg[7]``   west  M4     56.604
``lane2_msg[8]``   west  M6     56.336
``lane2_msg[9]``   west  M4     56.028
``lane2_msg[10]``  west  M6     55.760
``lane2_msg[11]``  west  M4     55.452
``lane2_msg[12]``  west  M6     55.120
``lane2_msg[13]``  west  M4     54.876
``lane2_msg[14]``  west  M6     54.544
``lane2_msg[15]``  west  M4     54.252
``lane2_msg[16]``  west  M6     53.968
``lane2_msg[17]``  west  M4     53.676
``lane2_msg[18]``  west  M6     53.392
``lane2_msg[19]``  west  M4     53.100
``lane2_msg[20]``  west  M6     52.816
``lane2_msg[21]``  west  M4     52.476
``lane2_msg[22]``  west  M6     52.176
``lane2_msg[23]``  west  M4     51.900
``lane2_msg[24]``  west  M6     51.600
``lane2_msg[25]``  west  M4     51.324
``lane2_msg[26]``  west  M6     51.024
``lane2_msg[27]``  west  M4     50.748
``lane2_msg[28]``  west  M6     50.448
``lane2_msg[29]``  west  M4     50.124
``lane2_msg[30]``  west  M6     49.872
``lane2_msg[31]``  west  M4     49.548
``lane2_msg[32]``  west  M6     49.232
``lane2_msg[33]``  west  M4     48.972
``lane2_msg[34]``  west  M6     48.656
``lane2_msg[35]``  west  M4     48.348
``lane2_msg[36]``  west  M6     48.080
``lane2_msg[37]``  west  M4     47.772
``lane2_msg[38]``  west  M6     47.504
``lane2_msg[39]``  west  M4     47.196
``lane2_msg[40]``  west  M6     46.864
``lane2_msg[41]``  west  M4     46.620
``lane2_msg[42]``  west  M6     46.288
``lane2_msg[43]``  west  M4     45.996
``lane2_msg[44]``  west  M6     45.712
``lane2_msg[45]``  west  M4     45.420
``lane2_msg[46]``  west  M6     45.136
``lane2_msg[47]``  west  M4     44.844
``lane2_msg[48]``  west  M6     44.560
``lane2_msg[49]``  west  M4     44.220
``lane2_msg[50]``  west  M6     43.920
``lane2_msg[51]``  west  M4     43.644
``lane2_msg[52]``  west  M6     43.344
``lane2_msg[53]``  west  M4     43.068
``lane2_msg[54]``  west  M6     42.768
``lane2_msg[55]``  west  M4     42.492
``lane2_msg[56]``  west  M6     42.192
``lane2_msg[57]``  west  M4     41.868
``lane2_msg[58]``  west  M6     41.616
``lane2_msg[59]``  west  M4     41.292
``lane2_msg[60]``  west  M6     40.976
``lane2_msg[61]``  west  M4     40.716
``lane2_msg[62]``  west  M6     40.400
``lane2_msg[63]``  west  M4     40.092
``lane2_msg[64]``  west  M6     39.824
``lane2_msg[65]``  west  M4     39.516
``lane2_msg[66]``  west  M6     39.248
``lane2_msg[67]``  west  M4     38.940
``lane2_msg[68]``  west  M6     38.608
``lane2_msg[69]``  west  M4     38.364
``lane2_msg[70]``  west  M6     38.032
``lane2_msg[71]``  west  M4     37.740
``lane2_msg[72]``  west  M6     37.456
``lane2_msg[73]``  west  M4     37.164
``lane2_msg[74]``  west  M6     36.880
``lane2_msg[75]``  west  M4     36.588
``lane2_msg[76]``  west  M6     36.304
``lane2_msg[77]``  west  M4     35.964
``lane2_msg[78]``  west  M6     35.664
``lane2_msg[79]``  west  M4     35.388
``lane2_msg[80]``  west  M6     35.088
``lane2_msg[81]``  west  M4     34.812
``lane2_msg[82]``  west  M6     34.512
``lane2_msg[83]``  west  M4     34.236
``lane2_msg[84]``  west  M6     33.936
``lane2_msg[85]``  west  M4     33.612
``lane2_msg[86]``  west  M6     33.360
``lane2_msg[87]``  west  M4     33.036
``lane2_msg[88]``  west  M6     32.720
``lane2_msg[89]``  west  M4     32.460
``lane2_msg[90]``  west  M6     32.144
``lane2_msg[91]``  west  M4     31.836
``lane2_msg[92]``  west  M6     31.568
``lane2_msg[93]``  west  M4     31.260
``lane2_msg[94]``  west  M6     30.992
``lane2_msg[95]``  west  M4     30.684
``lane3_valid``    west  M6     30.352
``lane3_msg[0]``   west  M4     30.108
``lane3_msg[1]``   west  M6     29.776
``lane3_msg[2]``   west  M4     29.484
``lane3_msg[3]``   west  M6     29.200
``lane3_msg[4]``   west  M4     28.908
``lane3_msg[5]``   west  M6     28.624
``lane3_msg[6]``   west  M4     28.332
``lane3_msg[7]``   west  M6     28.048
``lane3_msg[8]``   west  M4     27.708
``lane3_msg[9]``   west  M6     27.408
``lane3_msg[10]``  west  M4     27.132
``lane3_msg[11]``  west  M6     26.832
``lane3_msg[12]``  west  M4     26.556
``lane3_msg[13]``  west  M6     26.256
``lane3_msg[14]``  west  M4     25.980
``lane3_msg[15]``  west  M6     25.680
``lane3_msg[16]``  west  M4     25.356
``lane3_msg[17]``  west  M6     25.104
``lane3_msg[18]``  west  M4     24.780
``lane3_msg[19]``  west  M6     24.464
``lane3_msg[20]``  west  M4     24.204
``lane3_msg[21]``  west  M6     23.888
``lane3_msg[22]``  west  M4     23.580
``lane3_msg[23]``  west  M6     23.312
``lane3_msg[24]``  west  M4     23.004
``lane3_msg[25]``  west  M6     22.736
``lane3_msg[26]``  west  M4     22.428
``lane3_msg[27]``  west  M6     22.160
``lane3_msg[28]``  west  M4     21.852
``lane3_msg[29]``  west  M6     21.520
``lane3_msg[30]``  west  M4     21.228
``lane3_msg[31]``  west  M6     20.944
``lane3_msg[32]``  west  M4     20.652
``lane3_msg[33]``  west  M6     20.368
``lane3_msg[34]``  west  M4     20.076
``lane3_msg[35]``  west  M6     19.792
``lane3_msg[36]``  west  M4     19.452
``lane3_msg[37]``  west  M6     19.152
``lane3_msg[38]``  west  M4     18.876
``lane3_msg[39]``  west  M6     18.576
``lane3_msg[40]``  west  M4     18.300
``lane3_msg[41]``  west  M6     18.000
``lane3_msg[42]``  west  M4     17.724
``lane3_msg[43]``  west  M6     17.424
``lane3_msg[44]``  west  M4     17.100
``lane3_msg[45]``  west  M6     16.848
``lane3_msg[46]``  west  M4     16.524
``lane3_msg[47]``  west  M6     16.208
``lane3_msg[48]``  west  M4     15.948
``lane3_msg[49]``  west  M6     15.632
``lane3_msg[50]``  west  M4     15.324
``lane3_msg[51]``  west  M6     15.056
``lane3_msg[52]``  west  M4     14.748
``lane3_msg[53]``  west  M6     14.480
``lane3_msg[54]``  west  M4     14.172
``lane3_msg[55]``  west  M6     13.904
``lane3_msg[56]``  west  M4     13.596
``lane3_msg[57]``  west  M6     13.264
``lane3_msg[58]``  west  M4     12.972
``lane3_msg[59]``  west  M6     12.688
``lane3_msg[60]``  west  M4     12.396
``lane3_msg[61]``  west  M6     12.112
``lane3_msg[62]``  west  M4     11.820
``lane3_msg[63]``  west  M6     11.536
``lane3_msg[64]``  west  M4     11.196
``lane3_msg[65]``  west  M6     10.896
``lane3_msg[66]``  west  M4     10.620
``lane3_msg[67]``  west  M6     10.320
``lane3_msg[68]``  west  M4     10.044
``lane3_msg[69]``  west  M6     9.744
``lane3_msg[70]``  west  M4     9.468
``lane3_msg[71]``  west  M6     9.168
``lane3_msg[72]``  west  M4     8.844
``lane3_msg[73]``  west  M6     8.592
``lane3_msg[74]``  west  M4     8.268
``lane3_msg[75]``  west  M6     7.952
``lane3_msg[76]``  west  M4     7.692
``lane3_msg[77]``  west  M6     7.376
``lane3_msg[78]``  west  M4     7.116
``lane3_msg[79]``  west  M6     6.800
``lane3_msg[80]``  west  M4     6.492
``lane3_msg[81]``  west  M6     6.224
``lane3_msg[82]``  west  M4     5.916
``lane3_msg[83]``  west  M6     5.648
``lane3_msg[84]``  west  M4     5.340
``lane3_msg[85]``  west  M6     5.008
``lane3_msg[86]``  west  M4     4.716
``lane3_msg[87]``  west  M6     4.432
``lane3_msg[88]``  west  M4     4.140
``lane3_msg[89]``  west  M6     3.856
``lane3_msg[90]``  west  M4     3.564
``lane3_msg[91]``  west  M6     3.280
``lane3_msg[92]``  west  M4     2.988
``lane3_msg[93]``  west  M6     2.640
``lane3_msg[94]``  west  M4     2.364
``lane3_msg[95]``  west  M6     2.064
=================  ====  =====  =======

The east edge faces the capture memory controller and carries the event stream
and the trigger lines. Its 138 pins are listed from north to south.

=================  ====  =====  =======
Pin                Side  Layer  y (um)
=================  ====  =====  =======
``evt_valid``      east  M4     116.172
``evt_data[0]``    east  M6     115.344
``evt_data[1]``    east  M4     114.492
``evt_data[2]``    east  M6     113.680
``evt_data[3]``    east  M4     112.860
``evt_data[4]``    east  M6     112.016
``evt_data[5]``    east  M4     111.180
``evt_data[6]``    east  M6     110.352
``evt_data[7]``    east  M4     109.500
``evt_data[8]``    east  M6     108.688
``evt_data[9]``    east  M4     107.868
``evt_data[10]``   east  M6     107.024
``evt_data[11]``   east  M4     106.188
``evt_data[12]``   east  M6     105.360
``evt_data[13]``   east  M4     104.508
``evt_data[14]``   east  M6     103.696
``evt_data[15]``   east  M4     102.876
``evt_data[16]``   east  M6     102.032
``evt_data[17]``   east  M4     101.196
``evt_data[18]``   east  M6     100.368
``evt_data[19]``   east  M4     99.516
``evt_data[20]``   east  M6     98.704
``evt_data[21]``   east  M4     97.836
``evt_data[22]``   east  M6     97.040
``evt_data[23]``   east  M4     96.204
``evt_data[24]``   east  M6     95.376
``evt_data[25]``   east  M4     94.524
``evt_data[26]``   east  M6     93.712
``evt_data[27]``   east  M4     92.844
``evt_data[28]``   east  M6     92.048
``evt_data[29]``   east  M4     91.212
``evt_data[30]``   east  M6     90.384
``evt_data[31]``   east  M4     89.532
``evt_data[32]``   east  M6     88.720
``evt_data[33]``   east  M4     87.852
``evt_data[34]``   east  M6     87.056
``evt_data[35]``   east  M4     86.220
``evt_data[36]``   east  M6     85.392
``evt_data[37]``   east  M4     84.540
``evt_data[38]``   east  M6     83.728
``evt_data[39]``   east  M4     82.860
``evt_data[40]``   east  M6     82.064
``evt_data[41]``   east  M4     81.180
``evt_data[42]``   east  M6     80.336
``evt_data[43]``   east  M4     79.548
``evt_data[44]``   east  M6     78.672
``evt_data[45]``   east  M4     77.868
``evt_data[46]``   east  M6     77.008
``evt_data[47]``   east  M4     76.188
``evt_data[48]``   east  M6     75.344
``evt_data[49]``   east  M4     74.556
``evt_data[50]``   east  M6     73.680
``evt_data[51]``   east  M4     72.876
``evt_data[52]``   east  M6     72.016
``evt_data[53]``   east  M4     71.196
``evt_data[54]``   east  M6     70.352
``evt_data[55]``   east  M4     69.564
``evt_data[56]``   east  M6     68.688
``evt_data[57]``   east  M4     67.884
``evt_data[58]``   east  M6     67.024
``evt_data[59]``   east  M4     66.204
``evt_data[60]``   east  M6     65.360
``evt_data[61]``   east  M4     64.524
``evt_data[62]``   east  M6     63.696
``evt_data[63]``   east  M4     62.892
``evt_data[64]``   east  M6     62.032
``evt_data[65]``   east  M4     61.212
``evt_data[66]``   east  M6     60.368
``evt_data[67]``   east  M4     59.532
``evt_data[68]``   east  M6     58.704
``evt_data[69]``   east  M4     57.900
``evt_data[70]``   east  M6     57.040
``evt_data[71]``   east  M4     56.220
``evt_data[72]``   east  M6     55.376
``evt_data[73]``   east  M4     54.540
``evt_data[74]``   east  M6     53.712
``evt_data[75]``   east  M4     52.860
``evt_data[76]``   east  M6     52.048
``evt_data[77]``   east  M4     51.228
``evt_data[78]``   east  M6     50.384
``evt_data[79]``   east  M4     49.548
``evt_data[80]``   east  M6     48.720
``evt_data[81]``   east  M4     47.868
``evt_data[82]``   east  M6     47.056
``evt_data[83]``   east  M4     46.236
``evt_data[84]``   east  M6     45.392
``evt_data[85]``   east  M4     44.556
``evt_data[86]``   east  M6     43.728
``evt_data[87]``   east  M4     42.876
``evt_data[88]``   east  M6     42.064
``evt_data[89]``   east  M4     41.244
``evt_data[90]``   east  M6     40.400
``evt_data[91]``   east  M4     39.564
``evt_data[92]``   east  M6     38.736
``evt_data[93]``   east  M4     37.884
``evt_data[94]``   east  M6     37.072
``evt_data[95]``   east  M4     36.204
``evt_data[96]``   east  M6     35.408
``evt_data[97]``   east  M4     34.572
``evt_data[98]``   east  M6     33.744
``evt_data[99]``   east  M4     32.892
``evt_data[100]``  east  M6     32.080
``evt_data[101]``  east  M4     31.212
``evt_data[102]``  east  M6     30.416
``evt_data[103]``  east  M4     29.580
``evt_data[104]``  east  M6     28.752
``evt_data[105]``  east  M4     27.900
``evt_data[106]``  east  M6     27.088
``evt_data[107]``  east  M4     26.220
``evt_data[108]``  east  M6     25.424
``evt_data[109]``  east  M4     24.588
``evt_data[110]``  east  M6     23.760
``evt_data[111]``  east  M4     22.908
``evt_data[112]``  east  M6     22.096
``evt_data[113]``  east  M4     21.228
``evt_data[114]``  east  M6     20.432
``evt_data[115]``  east  M4     19.548
``evt_data[116]``  east  M6     18.768
``evt_data[117]``  east  M4     17.916
``evt_data[118]``  east  M6     17.040
``evt_data[119]``  east  M4     16.236
``evt_data[120]``  east  M6     15.376
``evt_data[121]``  east  M4     14.556
``evt_data[122]``  east  M6     13.712
``evt_data[123]``  east  M4     12.924
``evt_data[124]``  east  M6     12.048
``evt_data[125]``  east  M4     11.244
``evt_data[126]``  east  M6     10.384
``evt_data[127]``  east  M4     9.564
``evt_ready``      east  M6     8.720
``trig_line[0]``   east  M4     7.932
``trig_line[1]``   east  M6     7.056
``trig_line[2]``   east  M4     6.252
``trig_line[3]``   east  M6     5.392
``trig_line[4]``   east  M4     4.572
``trig_line[5]``   east  M6     3.728
``trig_line[6]``   east  M4     2.892
``trig_line[7]``   east  M6     2.064
=================  ====  =====  =======

The south edge carries the clocks, the resets, scan and the backplane trigger
pins. Its 29 pins are listed from west to east.

==================================  =====  =====  ==============================
Pin                                 Side   Layer  x (um)
==================================  =====  =====  ==============================
``scan_in[0]`` to ``scan_in[7]``    south  M5     12.108 + 23.232 k (k = 0 to 7)
``scan_out[0]`` to ``scan_out[7]``  south  M5     13.308 + 23.232 k (k = 0 to 7)
``core_rst_n``                      south  M5     92.796
``core_clk``                        south  M7     94.032
``scan_en``                         south  M5     95.196
``trig_clk``                        south  M7     148.304
``trig_rst_n``                      south  M5     149.052
``bp_trig_in[0]``                   south  M5     149.868
``bp_trig_in[1]``                   south  M5     150.684
``bp_trig_in[2]``                   south  M5     151.452
``bp_trig_in[3]``                   south  M5     152.268
``bp_trig_out[0]``                  south  M5     153.084
``bp_trig_out[1]``                  south  M5     153.852
``bp_trig_out[2]``                  south  M5     154.668
``bp_trig_out[3]``                  south  M5     155.484
==================================  =====  =====  ==============================

The north edge has no pins.

.. pin tables end

3 Clocks and budgets
====================

3.1 Clocks
----------

Both clocks enter on the south edge on M7. The chip's timing must use the
clocks below. Releases 1.0 and 1.1 run core_clk at 1,176 ps (850 MHz).

============  ==========  =========================================  ===================
Clock         Period ps   Source                                     Uncertainty ps
============  ==========  =========================================  ===================
core_clk      1,111       chip clock shared with both neighbours     35 setup, 8 hold
trig_clk      6,400       instrument backplane, asynchronous         35 setup, 8 hold
both (shift)  10,000      one tester source for both, in phase       35 setup, 8 hold
============  ==========  =========================================  ===================

3.2 Port budgets
----------------

An external delay counts from the mean arrival of the clock at the block's
registers, which the hand-off SDC gives as the clock pin of the register
nearest that mean. Every input is timed with a ``BUFx4_ASAP7_75t_L`` driver
and every output with 5 fF of load. The time left inside is the period less
the external delay and the setup uncertainty. The budgets are absolute, so
at 900 MHz the 65 ps comes off the inside. The minimum external delay is
0 ps on every port, so hold is met for any neighbour whose data changes no
earlier than the mean clock arrival, with the slack shown at FF. The budgets
and the slack of the grade in run W9 are listed below, in functional mode
unless stated, with release 1.1's setup slack beside them (release 1.0's
run W7, from which the ECO moved no port path by more than 1.2 ps).

==========================================  ========  ===========  =========  ==============  ===============  ==============
Ports                                       Clock     External ps  Inside ps  Setup slack ps  Setup slack ps   Hold slack ps
                                                                              at SS (W7)      at SS (W9)       at FF (W9)
==========================================  ========  ===========  =========  ==============  ===============  ==============
lanes                                       core_clk  470 in       606        +444.9          +391.1           +8.3
``evt_ready``                               core_clk  470 in       606        +129.1          +44.3            +21.4
``evt_valid``, ``evt_data``                 core_clk  530 out      546        +315.8          +237.5           +54.9
``trig_line``                               core_clk  530 out      546        +237.6          +221.9           +84.8
``scan_in[0]`` to ``scan_in[6]``            core_clk  470 in       606        +440.3          +366.6           +12.7
``scan_out``                                core_clk  530 out      546        +303.3          +271.0           +55.6
``scan_in[7]``                              trig_clk  470 in       5,895      +5,716.7        +5,728.3         +7.3
``bp_trig_in``                              trig_clk  3,200 in     3,165      +3,000.5        +2,986.2         +13.6
``bp_trig_out``                             trig_clk  3,200 out    3,165      +3,012.9        +2,980.3         +51.3
``scan_in``, ``scan_out`` (shift)           both      3,000 each   6,965      +6,657.3        +6,690.0         +7.3
``core_rst_n``, ``trig_rst_n``              none      1,111 max    none       +344.8, +314.6  +270.7, +237.9   not checked
==========================================  ========  ===========  =========  ==============  ===============  ==============

``evt_ready`` is the one input without a flop at the port. It drives the
load enable of the event output register and the read of the event FIFO
within its 606 ps, so its setup slack is the least of the ports, and at 900
MHz it is the block's worst setup path. The resets are asynchronous and
reach only a two-flop synchronizer in each domain, so they are bounded to
one core_clk period from the pin and have no hold check. ``scan_en`` is
static, held at 0 in functional mode and at 1 in shift mode.

3.3 core_clk at the chip's clock tree
-------------------------------------

The flit decoder, the capture memory controller and the block share
core_clk, and the chip's clock tree synthesis must treat the block's
``core_clk`` pin as one sink whose insertion delay is the block's own. The
neighbours' registers are balanced against the block's registers, whose
insertion from the pin is at most 350 ps with at most 80 ps of skew at every
corner. The register files are clocked ahead of the registers on purpose,
which covers most of their hold time on the write pins at FF. The clock
report of run W9 on the grade's layout, on sign-off's parasitics of that
layout, gave the figures below in ps from the ``core_clk`` pin. The grade's
tree is built anew, so these figures replace release 1.1's.

======  ===================  ===================  ==========  ===================
Corner  Registers (W9)       Register files (W9)  Skew (W9)   Registers, release
                                                              1.1 (W8)
======  ===================  ===================  ==========  ===================
SS      248.0 to 297.3       121.1 to 188.9       49.3        240.2 to 286.8
TT      179.2 to 221.0       92.1 to 142.8        41.8        171.5 to 210.8
FF      139.7 to 179.8       75.9 to 117.2        40.1        134.2 to 169.2
======  ===================  ===================  ==========  ===================

The chip should clock the decoder's and the controller's registers at the
block's mean register arrival, which lies inside the range above and from
which the port budgets of section 3.2 count. trig_clk has a tree of its own
by the south edge, and its insertion lies inside the arcs of the backplane
pins.

3.4 What changes at 900 MHz
---------------------------

The edge of the block is release 1.1's, so the chip floorplan, the pin
order and the routing to both neighbours stay. Three things change for the
neighbours and the chip.

* Port slack. Every core_clk port keeps setup and hold slack at 900 MHz
  (section 3.2). ``evt_ready`` falls from +129.1 to +44.3 ps, so the
  capture memory controller must keep to its 470 ps budget without margin
  taken from the block. The lane inputs keep +391.1 ps and the outputs
  +221.9 ps or more.
* Clock insertion. The grade's registers sit at 297.3 ps at most at SS,
  10.5 ps later than release 1.1's, with 49.3 ps of skew. The neighbours'
  balance point is the block's mean register arrival, which the hand-off SDC
  gives. Insertion and skew stay within 350 and 80 ps at every corner.
* Power. At the workload (TT, func mode) the grade takes 88.06 mW against
  release 1.1's 84.22 mW, of which the register files take 64.78 mW
  against 62.14 mW. The static drop is 2.63% on VSS and 2.47% on VDD,
  against 2.52% and 2.37%, within the 3% of each rail.

3.5 What the spare cells change
-------------------------------

Release 1.3 keeps release 1.2's edge, cells and places, so the chip sees
the same block apart from small changes of timing on the nets that the
spares' wiring moved (W11 against W9).

* Port slack. ``evt_ready`` keeps +43.6 ps of setup at SS (+44.3 ps in
  release 1.2). Hold at FF on the lane inputs falls to +5.7 ps
  (``lane3_msg[84]``, +8.3 ps before). The leaf that clocks its register
  also clocks a spare flop now, and its net was routed again.
* Clock insertion. The registers sit at 297.3 / 221.0 / 179.9 ps at SS, TT
  and FF with 48.3 / 41.9 / 40.2 ps of skew, within 0.1 ps and 1.0 ps of
  release 1.2's.
* Power. 88.13 mW at the workload against 88.06 mW, with 3 uW more leakage.
  The static drop stays at 2.63% on VSS and 2.47% on VDD.

3.6 What release 1.4 changes
----------------------------

Release 1.4 flags two completions that release 1.1 accepted and that no
legal link sends (*Guingamp-CTE interface*, section 3.6): Cmp-S with
nothing outstanding on a line whose host side is E, and Cmp while a
MemRdS or MemRdA is outstanding. Such a completion now has class 15 and
makes the host side of its line unknown. The flit decoder sees the change
only where its link breaks one of the two properties that section 3.6 of
the interface states: a read that CXL answers with Cmp must not be coded as
MemRdS or MemRdA, and the host has one request of a line outstanding.

* Edge. Ports, pins, their layers, shapes and order and the outline are
  release 1.3's, so the pin tables of section 2 hold.
* Masks. The change takes M1 to M5 and V1 to V4. The base layers, V5 to M9
  and with them the clock wiring on M6 and M7, and every fourth M7 track
  left free for the chip are release 1.3's (W13).
* Timing views. New views are written from release 1.4's layout.
  ``evt_ready`` keeps +43.1 ps of setup at SS (+43.6 ps in release 1.3),
  and hold at FF on the lane inputs is +5.6 ps (``lane3_msg[84]``, +5.7
  ps). Clock insertion and skew are release 1.3's to 0.1 ps.
* Power. 88.15 mW at the workload against 88.13 mW, with the same leakage
  and the same static drop (2.63% on VSS).

4 Resets
========

Each domain has its own reset pin, synchronized by two flops in its domain,
and a reset of one domain alone leaves the other running. A reset takes
effect at the third rising edge of its domain's clock at which its pin is
low, and the domain runs on until then. Each pin must be held low for at
least four cycles of its own clock, and that clock must run meanwhile. No
port takes or gives a transfer while the logic behind it is in reset. The
exact behaviour is given in *Guingamp-CTE interface*, section 8, and is
summarized here for the neighbours.

For the core reset, edge 0 is the first rising edge of core_clk at which
``core_rst_n`` is high. Every bank then writes its 128 entries, one per
cycle, before the first message is taken. The ports behave as below.

=============================  ==============================================  ==============================================
Port                           From the third core_clk edge with               First transfer after the reset
                               ``core_rst_n`` low until edge 132
=============================  ==============================================  ==============================================
``lane0`` to ``lane3``         ignored, configuration packets too              sample at edge 132 is the first one taken
``trig_line``                  low                                             first pulse after edge 143 at the earliest
``evt_valid``, ``evt_data``    ``evt_valid`` low, FIFO and read-back queue     first record written at edge 143 at the
                               emptied                                         earliest, shown by edge 145
``evt_ready``                  no effect, because ``evt_valid`` is low         first edge with ``evt_valid`` high
``bp_trig_out``                low within three trig_clk cycles of the core    pulse within five trig_clk cycles of a
                               reset taking effect                             ``trig_line[0]`` to ``[3]`` pulse
``bp_trig_in``                 still registered by the trigger domain; the     a rising edge after the hold-off reaches the
                               edge detect is held off for four core_clk       sequence stage 3 to 5 core_clk cycles after
                               cycles after the reset ends                     the trig_clk edge that samples it
=============================  ==============================================  ==============================================

The trigger reset is synchronized by two flops into trig_clk and by two
more into core_clk. The ports behave as below.

=============================  ==============================================  ==============================================
Port                           From the third trig_clk edge with               First transfer after the reset
                               ``trig_rst_n`` low until the reset ends
=============================  ==============================================  ==============================================
``bp_trig_out``                low, handshakes returned to 0 on both sides,    pulse for a trigger line pulse after the end
                               trigger pulses meanwhile not carried            of the reset has reached the core domain
``bp_trig_in``                 ignored                                         the first level taken reaches the edge detect
                                                                               inside its hold-off, so an input high through
                                                                               the reset makes no event; the first event is
                                                                               a rising edge after that
lanes, events, ``trig_line``   carry on                                        not interrupted
=============================  ==============================================  ==============================================

5 Supply
========

5.1 Grid
--------

The block has one supply, VDD, and one ground, VSS, with its pins on the M9
straps. The grid uses the layers below. Positions are strap centres in um
from the lower left corner of the block, and k counts from 0.

=======  =====  ====================  ========  ========  ===================================================
Layer    Net    Direction             Width um  Pitch um  Position
=======  =====  ====================  ========  ========  ===================================================
M1, M2   both   rails along the rows  0.018     0.27      on every row boundary
M5       VDD    vertical              0.12      2.816     x = 1.812 + 2.816 k (k to 65)
M5       VSS    vertical              0.12      2.816     x = 2.068 + 2.816 k (k to 65)
M6, M7   both   via stacks only       none      none      on the M5 straps, off the reserved M7 tracks
M8       VDD    horizontal            1.6       10.8      y = 2.58 + 10.8 k (k to 10), x = 1.78 to 186.98
M8       VSS    horizontal            1.6       10.8      y = 7.98 + 10.8 k (k to 10), x = 7.18 to 181.58
M9       VDD    vertical, pins        1.6       10.8      x = 2.58 + 10.8 k (k to 17), y = 1.071 to 117.189
M9       VSS    vertical, pins        1.6       10.8      x = 7.98 + 10.8 k (k to 16), y = 1.071 to 117.189
=======  =====  ====================  ========  ========  ===================================================

The M5 straps also cross the register files' M4 supply bars, which they
join by vias. The chip's grid must join the block's M9 straps, either by
straps that continue them at the same pitch of 10.8 um or by dropping onto
them.

5.2 Static drop
---------------

The static IR drop of the block is limited to 3% of 0.63 V (18.9 mV) on each
rail, counted from its M9 pins. Sign-off computes it with the power of the
final netlist under the testbench's sustained workload at the signed-off
period, feeds the grid at every M9 strap, and adds 1.5 mW for each register
file to the power that the register file's own Liberty gives. Run W7 gave
the figures below. The percentages are of the 0.70 V supply at which
sign-off runs the analysis, so the limit is read in mV.

=====  ================  ==========
Rail   Drop (W7)         Limit
=====  ================  ==========
VDD    16.6 mV (2.37%)   18.9 mV
VSS    17.7 mV (2.52%)   18.9 mV
=====  ================  ==========

The register files' power rests on their typical view, so the drop is an
estimate. The chip's drop down to the block's M9 pins adds to the block's
own, so the chip's limit for its own grid over the block is its total limit
less the block's 3%.

5.3 Routing over the block
--------------------------

The chip's router must keep to the rules below over the block's outline.

* Signal wires of the chip cross the block only on M7, north to south, on
  the reserved tracks at x = 0.208 + 0.256 k um (k = 0 to 733, every fourth
  track of the 64 nm grid). The abstract leaves a gap of 0.096 um open around
  each of them, which is one wire of 0.032 um with its spacing on both sides.
* No via is made inside the outline, because the block's own wiring and
  grid fill M6 and M8 there.
* The chip routes nothing on M1 to M6 over the block, apart from the way
  into the pins at the edges.
* M8 and M9 carry the power grid only.

The abstract does not hold the chip to these rules by itself. Its
obstructions cover M7 apart from the gaps over the reserved tracks, but in
run W7 they covered only 78% (M5) to 95% (M2) of the outline's area on each
of M1 to M6, and on M8 and M9 only the straps. The chip must therefore put a
routing blockage of its own over the outline on every layer, with M7's
reserved tracks left open.

6 Scan
======

The block has eight scan chains of ``SDFHx*`` flops, which have QN only, so
each flop inverts the data it shifts. The chains are stitched by location
after the first global placement, so their order changes with each layout,
and they are equal in length within one flop. Each chain's input and output
lie side by side on the south edge (section 2). Run W7 gave the chains
below, with whether ``scan_out`` shows each bit as it was shifted in at
``scan_in`` or inverted.

=====  ==================  ==================  ==================
Chain  Flops (W7)          Clock               ``scan_out`` (W7)
=====  ==================  ==================  ==================
0      1,510               core_clk            as shifted in
1      1,510               core_clk            as shifted in
2      1,510               core_clk            as shifted in
3      1,510               core_clk            as shifted in
4      1,510               core_clk            as shifted in
5      1,510               core_clk            as shifted in
6      1,509               core_clk            inverted
7      1,509 and a latch   trig_clk, core_clk  inverted
=====  ==================  ==================  ==================

Release 1.3 adds four spare flops to each chain (section 7). Its chains 0 to
5 hold 1,514 flops and chains 6 and 7 hold 1,513, with the same polarity at
``scan_out`` as in the table, and chain 7 holds 1,484 core_clk flops behind
its latch.

Chain 7 starts with the trigger domain: ``scan_in[7]``, 29 trig_clk
flops, the ``DLLx1`` lockup latch ``scan_lockup_trig_core``, then
1,480 core_clk flops to ``scan_out[7]``. Every scan output is
therefore launched by core_clk. The latch is open while trig_clk is low, so
it holds the last trig_clk bit for half a shift cycle and the core_clk flop
behind it has no hold race with the other tree.

In shift mode ``scan_en`` is held at 1, which also opens every clock gate,
both resets are held high, and both clock pins are driven at 100 MHz from
one source, in phase. Every scan port has 3,000 ps of external delay each
way against the mean clock arrival, which leaves 6,965 ps inside. In run W7
the shift mode's worst setup slack was +4,759.7 ps at SS, from the lockup
latch, and its worst hold slack +9.2 ps at FF, on a scan path between two
core_clk flops. The crossings between the two clock trees kept at least
+27.9 ps of hold slack at FF. The scan ports themselves had the slack of
section 3.2.

7 Spare cells
=============

Release 1.3 holds 2,955 spare cells and 694 tie cells in 179 groups, 328.4
um2 in all, so that a logic fix inside the block can be made in the metal
layers alone, with the base layers of release 1.3 kept. Every spare is LVT,
every input of a spare logic cell is tied low by a ``TIELOx1`` of its group
(16 inputs at most for each tie cell), and every output is open. Each cell of
the block lies within 12 um (Manhattan) of a spare of each type of the small
mix. The groups, by region, are given below (*Guingamp-CTE specification*,
section 17).

=========  =======  ======  ======  ======  ===================================================
Region     Groups   Spares  Flops   Ties    Groups
=========  =======  ======  ======  ======  ===================================================
west       56       504     12      124     ingress, range compares and 54 groups for reach
bank       80       2,032   13      477     16 bank groups (two beside each register file, 91
                                            cells each), router, alignment, class match,
                                            sequencer and 60 groups for reach
east       43       387     7       93      FIFO, trigger domain and 41 groups for reach
=========  =======  ======  ======  ======  ===================================================

A group for reach holds 2 INVx1 and one each of BUFx2, NAND2x1, NOR2x1,
AO21x1, OAI21x1, AO32x1 and XOR2x1. A bank group holds the largest count of
each cell type that a changed row of the transition table takes in any one
bank, in 28 types, so either group of a bank holds that bank's fix. The 32
spare flops (``SDFHx1``) are on the ungated core_clk leaf of the chain
member that each precedes, with D tied low and no reset, and they are part
of the scan chains (section 6). A fix that uses one takes its D from spare
logic and leaves it in its chain.

Release 1.4 takes 63 of the spares, in nine bank groups and one group
for reach beside bank 7, which leaves 2,892. Bank groups 1b and 2b
hold no OR4x1 any more and group area108 no inverter.

Every spare is named ``spare_GROUP_TYPE_N`` and every tie cell
``spare_GROUP_tie_N``. A fix is made on the block's own database and handed
off as a new GDS, netlist and set of views, with the ports, the pins and the
base layers unchanged, so the chip's base masks stay as they are.

8 What is not signed off
========================

The register files (``fakeregfile_128x64`` and ``fakeregfile_64x64``) have no
layout in the kit. They stand in the GDS as empty cells and are taken as
black boxes with their LEF pins by DRC and LVS. Their timing and power views
are typical only, and every corner derates them by 10%. Every figure that
rests on them is therefore an estimate: the paths into and out of the
register files, their clock insertion in section 3.3, their share of the
power and the static drop of section 5.2. Their hold time on the write
pins at FF is the one the typical view gives, plus 10%.
