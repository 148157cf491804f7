.. ===========================================================================
.. integration.rst  Guingamp-CTE hand-off views and chip integration rules
.. ===========================================================================

==========================================
Guingamp-CTE integration notes
==========================================

Guingamp-CTE is a hard block of ASAP7 (module ``cte``), 188.03 x 118.26 um,
and the chip carries two copies. Each copy sits between the flit decoder on
its west edge and the capture memory controller on its east edge, and takes
the chip's clocks, resets, scan and backplane triggers on its south edge. The
north edge has no pins. Inside the block signals route on M1 to M7, and M8
and M9 carry its power grid. Every fourth M7 track stays free for the chip.

Ports, formats and registers are given in *Guingamp-CTE interface*. The
sizes, budgets and floorplan are derived in *Guingamp-CTE specification*.

1 Hand-off views
================

``make handoff`` writes the views below into build/handoff/. They are taken
from the last routed database, after the ECO. The GDS is that database after
fill, and the other views are written before the fill, because filler cells
have no function.

================  ==========================================================
File              Contents
================  ==========================================================
cte.gds           routed layout with fill; the register files are empty
                  cells, because the kit has no layout for them
cte.lef           abstract: outline, 557 pins (555 signal, VDD, VSS) and
                  obstructions on M1 to M9, with the reserved M7 tracks open
cte.v             routed netlist, without filler cells
cte.sdc           functional mode constraints as applied to the routed block
cte_SS.lib        timing model at SS (0.63 V, 100 C)
cte_TT.lib        timing model at TT (0.70 V, 25 C)
cte_FF.lib        timing model at FF (0.77 V, 0 C)
cte_SS.spef       parasitics, one file for each corner
cte_TT.spef
cte_FF.spef
cte_rules.rpt     the project's own check of the three manufacturability rules
================  ==========================================================

Each timing model is written in a session that holds its corner alone, so
that no corner takes another's clock to output. The models are written from
the functional constraints without the input drivers, and the chip's timing
puts its own drivers on the inputs. The clock insertion of the block is
inside every arc. The paths between the two clocks are internal, so their
exceptions do not appear in the models.

The parasitics are copied from the sign-off run of the same layout when it
has them. Otherwise they come from the flow's own extraction with the kit's
rules, of which there is one set, so the three files are then equal. The
make output says which source was taken. The register files have typical
views only, derated by 10% at every corner, so every figure that rests on
them is an estimate.

At hand-off the rule-check report reads as below.

===============================================  ============  ==========
Rule                                             Checked       Violations
===============================================  ============  ==========
Non-leaf clock nets on M6 and M7 only            629 nets      0
One free site beside padded cells                18,284 cells  0
Every fourth M7 track free                       734 tracks    0
===============================================  ============  ==========

2 Pins
======

Pins lie at the block's edge and reach 0.24 um into it. Pins on M4 and M5
are 0.024 um wide and pins on M6 and M7 0.032 um. Coordinates below are pin
centres in um from the lower left corner of the block, so a west pin is at
x = 0.12, an east pin at x = 187.908 and a south pin at y = 0.12.

2.1 Bus order
-------------

On the west and east edges the pins follow the order of the list below from
north to south, and are spread evenly from y = 116.172 to y = 2.064 on the
tracks of their layers. The n-th pin from the north (counting from 1) is on
M4 when n is odd and on M6 when n is even, across the group boundaries. Bus
bits run from bit 0 in the north to the highest bit in the south.

* West: ``lane0_valid``, ``lane0_msg[0]`` to ``lane0_msg[95]``, then lanes 1,
  2 and 3 alike (388 pins, mean pitch 0.295 um).
* East: ``evt_valid``, ``evt_data[0]`` to ``evt_data[127]``, ``evt_ready``,
  ``trig_line[0]`` to ``trig_line[7]`` (138 pins, mean pitch 0.833 um).

The first and last pin of each group on the west edge are given below.

=========  =====  ===================  =======  =====  ===================  ======  =====
Group      Pins   First pin            y        Layer  Last pin             y       Layer
=========  =====  ===================  =======  =====  ===================  ======  =====
lane 0     97     ``lane0_valid``      116.172  M4     ``lane0_msg[95]``    87.900  M4
lane 1     97     ``lane1_valid``      87.568   M6     ``lane1_msg[95]``    59.280  M6
lane 2     97     ``lane2_valid``      59.004   M4     ``lane2_msg[95]``    30.684  M4
lane 3     97     ``lane3_valid``      30.352   M6     ``lane3_msg[95]``    2.064   M6
=========  =====  ===================  =======  =====  ===================  ======  =====

Within each lane, ``laneN_msg[0]`` follows ``laneN_valid`` at the next place
south (115.856, 87.276, 58.704 and 30.108 um for lanes 0 to 3).

The groups of the east edge are given below.

=============  ====  ================  =======  =====  =================  =======  =====
Group          Pins  First pin         y        Layer  Last pin           y        Layer
=============  ====  ================  =======  =====  =================  =======  =====
event valid    1     ``evt_valid``     116.172  M4     ``evt_valid``      116.172  M4
event data     128   ``evt_data[0]``   115.344  M6     ``evt_data[127]``  9.564    M4
event ready    1     ``evt_ready``     8.720    M6     ``evt_ready``      8.720    M6
trigger lines  8     ``trig_line[0]``  7.932    M4     ``trig_line[7]``   2.064    M6
=============  ====  ================  =======  =====  =================  =======  =====

2.2 South edge
--------------

The south edge carries 29 pins. Each scan chain has its input and output
side by side, the core clock, reset and scan enable sit at the middle, and
the trigger domain's pins sit together near the east end. The pins are
listed below from west to east.

==================  =======  =====
Pin                 x        Layer
==================  =======  =====
``scan_in[0]``      12.108   M5
``scan_out[0]``     13.308   M5
``scan_in[1]``      35.340   M5
``scan_out[1]``     36.540   M5
``scan_in[2]``      58.572   M5
``scan_out[2]``     59.772   M5
``scan_in[3]``      81.804   M5
``scan_out[3]``     83.004   M5
``core_rst_n``      92.796   M5
``core_clk``        94.032   M7
``scan_en``         95.196   M5
``scan_in[4]``      105.036  M5
``scan_out[4]``     106.236  M5
``scan_in[5]``      128.268  M5
``scan_out[5]``     129.468  M5
``trig_clk``        148.304  M7
``trig_rst_n``      149.052  M5
``bp_trig_in[0]``   149.868  M5
``bp_trig_in[1]``   150.684  M5
``bp_trig_in[2]``   151.452  M5
``scan_in[6]``      151.500  M5
``bp_trig_in[3]``   152.268  M5
``scan_out[6]``     152.700  M5
``bp_trig_out[0]``  153.084  M5
``bp_trig_out[1]``  153.852  M5
``bp_trig_out[2]``  154.668  M5
``bp_trig_out[3]``  155.484  M5
``scan_in[7]``      174.732  M5
``scan_out[7]``     175.932  M5
==================  =======  =====

3 Clocks and budgets
====================

Both clocks enter on the south edge on M7. The chip's timing must use the
clocks below.

============  ==========  =========================================  ===================
Clock         Period ps   Source                                     Uncertainty ps
============  ==========  =========================================  ===================
core_clk      1,176       chip clock shared with both neighbours     35 setup, 8 hold
trig_clk      6,400       instrument backplane, asynchronous         35 setup, 8 hold
both (shift)  10,000      one tester source for both, in phase       35 setup, 8 hold
============  ==========  =========================================  ===================

The port budgets are listed below, in functional mode unless stated. An external delay
counts from the mean arrival of the clock at the block's registers, which
the hand-off SDC gives as the clock pin of the register nearest that mean.
Every input is timed with a ``BUFx4_ASAP7_75t_L`` driver and every output
with 5 fF of load.

==========================================  ========  ==============  =========
Ports                                       Clock     External ps     Inside ps
==========================================  ========  ==============  =========
lanes, ``evt_ready``                        core_clk  470 in          671
``evt_valid``, ``evt_data``, ``trig_line``  core_clk  530 out         611
``scan_in[0]`` to ``scan_in[6]``            core_clk  470 in          671
``scan_out``                                core_clk  530 out         611
``scan_in[7]``                              trig_clk  470 in          5,895
``bp_trig_in``, ``bp_trig_out``             trig_clk  3,200 each way  3,165
all scan ports in shift mode                both      3,000 each way  6,965
==========================================  ========  ==============  =========

``evt_ready`` is the one input without a flop at the port. It drives the
load enable of the event output register and the read of the event FIFO
within its 671 ps. The resets are asynchronous and reach only a two-flop
synchronizer in each domain, so they are bounded to 1,176 ps from the pin and
have no hold check. ``scan_en`` is static, held at 0 in functional mode and
at 1 in shift mode.

The flit decoder and the capture memory controller are balanced against the
block's core_clk insertion, which must stay within 350 ps with at most 80 ps
of skew at every corner. At hand-off the clock report gave the figures
below, on sign-off's parasitics of the routed layout (run W6).

======  ===================  ===================  ==========
Corner  Registers, ps        Register files, ps   Skew, ps
======  ===================  ===================  ==========
SS      244.7 to 297.7       151.9 to 204.9       53.0
TT      173.5 to 215.3       110.6 to 149.6       41.8
FF      133.8 to 172.1       87.8 to 119.6        38.2
======  ===================  ===================  ==========

4 Supply
========

The block has one supply, VDD, and one ground, VSS, with its pins on M9. The
grid uses the layers below.

=======  =================================================================
Layer    Use
=======  =================================================================
M1, M2   rails along the rows, 0.018 um
M5       straps of 0.12 um in VDD and VSS pairs every 2.816 um
M6, M7   vias only, off the reserved M7 tracks
M8       horizontal straps of 1.6 um, VDD at y = 2.58 + 10.8 k (k = 0 to
         10), VSS 5.4 um above each
M9       vertical straps of 1.6 um, full height, VDD at x = 2.58 + 10.8 k
         (k = 0 to 17), VSS 5.4 um east of each but the last; these
         are the pins
=======  =================================================================

The chip's grid must join the block's M9 straps. The static IR drop of the
block is limited to 3% of 0.63 V (18.9 mV) on each rail, counted from its M9
pins with 1.5 mW for each register file. The chip's own drop down to those
pins adds to it, and must be budgeted at the chip level.

5 Rules for the chip's router
=============================

The chip's router must keep to the rules below over the block's outline.

* Signal wires of the chip cross the block only on M7, north to south, on
  the reserved tracks at x = 0.208 + 0.256 k um (k = 0 to 733, every fourth
  track of the 64 nm grid). The abstract leaves a gap of 0.096 um open around
  each of them, which is one wire of 0.032 um with its spacing on both sides.
* No via is made inside the outline, because M6 is covered there and M8
  carries the grid.
* The chip routes nothing on M1 to M6 over the block, apart from the way
  into the pins at the edges.
* M8 and M9 carry the power grid only. The chip's straps continue the
  block's, at the same pitch of 10.8 um, or drop onto its M9 straps.
* Pins are reached from outside the edge on the pin's own layer. The M7 pins
  ``core_clk`` and ``trig_clk`` lie on free tracks, never on reserved ones.
