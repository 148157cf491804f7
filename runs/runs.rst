.. ===========================================================================
.. runs.rst  Layout runs of cte and what each decided
.. ===========================================================================

==================
Guingamp-CTE runs
==================

Every layout run that decided something is listed below, failed ones too.
Slack is in ps at SS (setup) and over SS and FF (hold), from the flow's own
timer unless the row says sign-off. Overflow is the global router's count of
edges over the real capacity. DRC is the detailed router's marker count.

=====  ========  ==============  ======  =====  ======  ========  =====  ===========  ==========================================
Run    SLOTS     Stage reached   WNS     TNS    Hold    Overflow  DRC    Area (um2)   Decision
=====  ========  ==============  ======  =====  ======  ========  =====  ===========  ==========================================
P1     16        placement       +33.3   0      -7.5    0 (est.)  --     10,627       floorplan and RTL kept, see placement.rst
B1     16        detailed route  +25     0      +8.0    0         6,479  11,031       grid vias and macro pin access, backend.rst
B2     16        ECO             +34.3   0      +4.9    0         0      --           clean route; go to sign-off
B3     16        sign-off T, L   +41     0      -153    0         0      --           tree levels, trig_clk delay, port buffers
B5     16        ECO             +33.2   0      +10.3   0         0      --           port nets kept, names apart
B6     16        whole sign-off  +41.8   0      +9.8    0         0      8,332 cells  structure and crossing entries, slew ECO
P2     20        placement       +50.4   0      -7.0    0 (est.)  --     --           SLOTS = 20 taken, see placement.rst
B7     20        ECO             +35.2   0      +9.1    0         0      57.1%        whole sign-off runs W1, W2
W2     20        whole sign-off  +46.0   0      +9.2    0         0      9,227 cells  IR drop open, bench improved (M1)
I1     20        ECO (trial)     +36.2   0      +9.3    0         0      --           denser M5 straps, see backend.rst
C1     20        make signoff    +46.0   0      +9.2    0         0      9,227 cells  clean rebuild equals W2; OPEN on ir
W3     20        whole sign-off  +47.3   0      +8.2    0         0      9,225 cells  SIGNOFF PASS with the denser grid
=====  ========  ==============  ======  =====  ======  ========  =====  ===========  ==========================================

Placement slack is with ideal clocks. Hold before the clock tree (P1, P2) is
shown only as read and is repaired after the tree. "Sign-off T, L" is a run
with the timing and layout groups only. B6 was stopped before drc, power, ir,
the bench, gate simulation and mutants had finished, so its figures are
partial. The records are:

* placement.rst: the trial placements P1 and P2.
* backend.rst: the runs from the clock tree to the whole sign-off, B1 to B7,
  W2, the grid trial I1, the clean rebuild C1 and the passing run W3.

For W2, C1 and W3, "Area" is the sign-off figure of standard-cell area in
um2. I1 ran in a copy of the flow; its grid is the committed one.
