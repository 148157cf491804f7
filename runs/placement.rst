.. ===========================================================================
.. placement.rst  Trial placements P1 and P2
.. ===========================================================================

==========================
Trial placements P1 and P2
==========================

1 P1, SLOTS = 16
================

The first full-size flow synthesized 42,631 cells (10,385 flops, 157 clock
gates) at SS and placed them on a core of 176.9 x 110.7 um, sized for 52%
starting utilization (7,466 um2 of scan-netlist cells and 2,715 um2 of
macros). Placement with scan flops, clock gates, OCV derates and uncertainty
in reached the figures below (build/cte/reports/place_timing.rpt).

    worst slack max 33.29
    wns max 0.00
    tns max 0.00
    worst slack min -7.47

The worst setup paths were the 40-bit range compares of the condition match
(+33 to +77 ps), the sequencer's counter B (+74 ps) and the tracker loop
(+140 to +187 ps). Global routing estimated 37 to 55 edges over capacity on
M6 only, at the boundary between the west and bank regions, with M7 at 18%
including the reserved tracks. No RTL path needed work, so the floorplan
and the RTL were kept.

2 P2, SLOTS = 20
================

Trial synthesis gave 46,579 cells at 20 slots against 42,631 at 16, about 990
cells a slot, so 20 slots is the value nearest 50,000 cells. With the
tracker rules of the protocol model check in, synthesis gave 47,411 cells
(11,293 registers), and placement met timing with more margin, because the
larger core spread the condition match.

=============================  =========  =========
Figure                         P1         P2
=============================  =========  =========
Synthesized cells              42,631     47,411
Placed worst setup slack (ps)  +33.3      +50.4
Placed TNS (ps)                0          0
Hold before the tree (ps)      -7.5       -7.0
=============================  =========  =========
