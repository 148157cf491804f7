# Guingamp-CTE

Guingamp-CTE is the coherence trigger engine of a CXL protocol analyzer. One
instance watches one x16 link at 64 GT/s: it takes four decoded messages per
core cycle, tracks the host-side and device-side state of 1,024 lines in eight
SRAM banks, flags illegal transitions and back-invalidate snoop conflicts,
matches 20 programmable conditions and runs an eight-state trigger program
that drives eight trigger lines and a 128-bit event stream. It is a flat
ASAP7 block at 850 MHz (SS, 0.63 V, 100 C) with ten register-file macros.
Release 1.2 is its 900 MHz speed grade in the same outline and pins,
release 1.3 is that layout with spare cells for later metal-only fixes, and
release 1.4 flags two illegal completions by a fix in the metal layers of
release 1.3 on its spares.

![Layout of run W7: the ten register files, the ingress and match region to the west, the tracker banks between the macro rows, the FIFO and trigger domain to the east, and the clock wiring on M6 (horizontal) and M7 (vertical)](doc/layout.png)

**Status: release 1.4, the metal-only ECO of release 1.3, SIGNOFF PASS in
run W13 (`make metal-signoff`, the layout of commit f7760ab) and with the
release bars in R7b, on the layout that release run R7 built from a clean
clone. R7 (`make release` of 684274e) gave SIGNOFF PASS for releases 1.0 to
1.3 but not for release 1.4, whose synthesized netlist it did not build;
commit 8303edb fixes that, and a whole `make release` of it has not been
run, so release 1.4 is not tagged.** W13 gave SIGNOFF PASS for signoff/cte_metal.toml with 29 checks,
every own check passed on its layout, and sign-off found no change of the
base layers, the clock tree, the edge or the layers V5 to M9 against
release 1.3's routed layout. Releases 1.0 to 1.3 repeat R6 and W12
(runs/runs.rst). CI (`.ci/run`, which calls `make test`), which now also
runs release 1.4's bench and mutants, passed from a clean clone with an
empty HOME on 308ffa2 in 5 min 56 s, on 5df00b3 in 14 min
2 s, and on 684274e in 16 min 25 s beside release run R7 (11 min 45 s on
869d897, before release 1.4). What is open is listed under "Open".

## Targets and results

Each target of the specification is listed with the figure of each release
and the check that gave it. Releases 1.0 to 1.2 come from run W9, `make
signoff` of commit 761b02c, which runs `signoff run` with `--record` for
each configuration and then the own checks on each layout with that run's
parasitics. Release 1.0's and 1.1's figures equal those of W8 (commit
adeb6ca) and W7. Release 1.3's come from run W11, `make spare-signoff`,
which does the same for signoff/cte_spare.toml, and release 1.4's from run
W13, `make metal-signoff`, for signoff/cte_metal.toml. The recorded figures
stand in runs/signoff.csv, runs/runs.rst lists every run, runs/closure.rst
holds W7's record, runs/eco.rst the ECO's, runs/grade.rst the grade's,
runs/spare.rst release 1.3's and runs/metal.rst release 1.4's.

| Target | Limit | Release 1.0 (W9) | Release 1.1, ECO (W9) | Release 1.2, 900 MHz (W9) | Release 1.3, spares (W11) | Release 1.4, metal-only (W13) | Check |
|---|---|---|---|---|---|---|---|
| core_clk at SS (0.63 V, 100 C) | 850 MHz (1.0, 1.1), 900 MHz (1.2, 1.3), setup slack >= 0 | +35.8 ps | +30.5 ps | +44.3 ps at 1.111 ns | +43.6 ps at 1.111 ns | +43.1 ps at 1.111 ns | sign-off |
| Hold, functional and shift | >= 0 at SS, TT, FF | +9.2 ps (FF) | +9.9 ps (FF) | +7.3 ps (FF) | +5.7 ps (FF) | +5.6 ps (FF) | sign-off |
| Setup and hold uncertainty | 35 ps, 8 ps | in the SDC | in the SDC | in the SDC | in the SDC | in the SDC | constraints/ |
| core_clk insertion | <= 350 ps | 284.6 / 209.4 / 168.2 ps (SS / TT / FF) | 286.8 / 210.8 / 169.2 ps | 297.3 / 221.0 / 179.8 ps | 297.3 / 221.0 / 179.9 ps | 297.3 / 221.0 / 179.9 ps | own clock report |
| core_clk skew | <= 80 ps | 47.1 / 39.7 / 35.4 ps | 46.5 / 39.3 / 35.0 ps | 49.3 / 41.8 / 40.1 ps | 48.3 / 41.9 / 40.2 ps | 48.3 / 41.9 / 40.2 ps | same |
| Input / output delay | 470 ps / 530 ps, 3.2 ns on trig_clk pins | met | met | met, `evt_ready` +44.3 ps | met, `evt_ready` +43.6 ps | met, `evt_ready` +43.1 ps | sign-off slack and clocks |
| SLVT share | <= 35% of cells | 2.0% (1,212 of 59,259) | 2.1% (1,220 of 59,426) | 2.9% (1,722 of 59,958) | 2.7% (1,722 of 63,607) | 2.7% (1,722 of 63,607) | own script |
| Starting utilization | 52% | 52.2% on the frozen outline | same outline (frozen) | 52.2% on the same outline | 52.2% without spares, 53.7% with them | as release 1.3 (no cell added) | own floorplan check |
| Die area (frozen outline) | 22,230 to 22,240 um2 | 22,236.19 um2 | 22,236.19 um2 | 22,236.19 um2 | 22,236.19 um2 | 22,236.19 um2 | sign-off goals |
| Power at the workload | none (recorded) | 84.14 mW | 84.22 mW (register files 62.14) | 88.06 mW (register files 64.78) | 88.13 mW (register files 64.78) | 88.15 mW (register files 64.78) | sign-off |
| Static IR drop | <= 3% per rail | 2.52% VSS (17.7 mV) | 2.52% VSS (17.7 mV) | 2.63% VSS (18.4 mV) | 2.63% VSS (18.4 mV) | 2.63% VSS (18.4 mV) | sign-off |
| Manufacturability rules | 0 violations | 0 / 0 / 0 (627 nets, 18,235 cells, 734 tracks) | 0 / 0 / 0 (627 nets, 18,269 cells, 734 tracks) | 0 / 0 / 0 (634 nets, 17,993 cells, 734 tracks) | 0 / 0 / 0 (634 nets, 18,636 cells, 734 tracks) | 0 / 0 / 0 (634 nets, 18,636 cells, 734 tracks) | own rule check |
| DRC, LVS | no marker beyond a stock block's | 0, LVS 7 of 7 | 0, LVS 7 of 7 | 0, LVS 7 of 7 | 0, LVS 7 of 7 | 0, LVS 7 of 7 | sign-off |
| Throughput | >= 3.98 messages per cycle | 4.00 | 4.00 | 4.00 | 4.00 | 4.00 | bench workload |
| Queue drop, uniform addresses | about 0.13% (estimate) | 0.163% | 0.163% | 0.163% | 0.163% | 0.163% | bench drops |
| Message to trigger line | <= 11 cycles | 10 for every message | 10 | 10 (release 1.1's RTL) | 10 | 10 | specification, bench |
| Cells | about 50,000 (ceiling 100,000) | 48,467 synthesized, 59,259 placed | 48,363 synthesized, 59,426 placed | 48,350 synthesized, 59,958 placed | 48,350 synthesized, 63,607 placed (3,649 spares and ties) | 48,906 synthesized, 63,607 placed (63 spares taken) | sign-off |
| ECO size | goals of signoff/cte_eco.toml | -- | 601 added, 434 removed, 35 resized, 3 moved, 1,816 nets rerouted | -- (new layout) | 3,649 added, 0 removed, resized or moved, 970 nets rerouted | 0 added, removed, resized or moved, 194 nets rerouted | sign-off frozen and goals |
| Frozen edge | no change | -- | ports, pins, pin order, outline, clock tree: 0 changes against 1.0 | ports, pins, pin order, outline: 0 changes against 1.1 | ports, pins, pin order, outline, placement: 0 changes against 1.2 | ports, pins, pin order, outline, base layers, clock tree, V5 to M9: 0 changes against 1.3 | sign-off frozen |
| Coverage | 90% of lines and branches | 99.7% / 98.7% | 99.7% / 98.7% | 99.7% / 98.7% | 99.7% / 98.7% | 99.7% / 98.7% | sign-off |
| Mutants | 85% of all, 70% of control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off |
| Protocol model check | every property | release 1.0 rows flag a legal link (INV_CONFLICT) | pass, six runs, longest 208 s | release 1.1's rows | release 1.1's rows | release 1.4's rows pass, six runs, longest 234 s | `make model` on ad45bd3 (1.1) and 8a430de (1.4), doc/model_check.rst |

Figures that rest on the register files' timing are estimates, because the
kit gives them a typical view only, derated by 10% at every corner.

## Release 1.4 (metal-only ECO)

Release 1.4 flags two completions that release 1.1 accepted and that no
legal link sends: Cmp-S with nothing outstanding on a line whose host side
is E, and Cmp while a MemRdS or MemRdA is outstanding (*Guingamp-CTE
interface*, section 3.6, with the classes before and after). The protocol
model check passes every property of its six runs with these rows
(doc/model_check.rst), and its variant with a MemWr that keeps E passes as
cut down to stay within its time limit. The RTL, reference model, bench and
cases change by patches 0005 to 0008 in eco/, which make applies to a copy
of release 1.0's sources after release 1.1's 0001 to 0004. The bench judges
each flagged sequence and its legal neighbours on every lane and in every
bank, forwarded and read back (bench 16 of 16, coverage 99.7% / 98.7%,
mutants 30 of 30). A fresh review of the plan gave findings R54 to R64
(doc/design_review.rst).

The change is made in the metal layers of release 1.3's routed layout
(specification, section 18, `make metal-final`). The patched RTL keeps
release 1.1's sum of rows as a net, and the functional patch proves the
routed net that carries it in each bank equal, moves its loads to the new
result and maps the new gates onto the spares' masters: 63 cells, seven to
nine in each bank, each on the nearest free spare of its master. No cell is
added, removed, resized or moved, and none is freed. The change takes M1 to
M5 and V1 to V4, and the layers V5 to M9, with the clock wiring on M6 and
M7, stay as they are, which sign-off checks. Every other net within 10 um
of the change is held for the route, so the router moves none of them.

W13 (`make metal-signoff`) gave SIGNOFF PASS with 29 checks and every own
check passed: setup +43.1 ps at SS (release 1.3: +43.6 ps) on the
`evt_ready` input, hold +5.6 ps at FF (+5.7 ps), power 88.15 mW (88.13 mW)
with the same leakage, the same static drop, 194 nets rerouted and 0
changes on the frozen layers, base layers, clock tree and edge. The worst
path through the change is bank 7's, where the new gate sits between the
sum of rows and its loads (runs/metal.rst, section 3). The estimate of the
spare plan was 3.5 to 57.5 ps kinder than that outcome, since it prices
only the longest wire's detour.

![Release 1.4 (run M7, the layout of W13): the 63 spares taken in red, beside the register files of the eight banks](doc/layout_metal.png)

## Release 1.3 (spare cells)

Release 1.3 is release 1.2's routed layout with 179 groups of spare cells in
its free sites, so that a later logic fix can be made in the metal layers
alone, with the base layers kept. Its function, clock, outline, pins, pin
order and every cell of release 1.2 are kept, and so is every limit of the
specification (signoff/cte_spare.toml includes the grade's locked limits and
compares ports, pins, pin order, outline and placement with release 1.2's
routed layout). The plan is section 17 of the specification, written before
the first run and revised after a fresh review (findings R44 to R53 in
doc/design_review.rst).

The spare stage (flow/spare.tcl, `make spare-final`) places two groups beside
each register file, sized so that either holds the largest share of a
sample fix (one changed row of the transition table) that any bank takes,
one group for each unit of the data flow, and then groups for reach until
every cell lies within 12 um of a spare of each type of the small mix. All
spares are LVT, their inputs are tied low (16 inputs at most for each tie
cell) and their outputs are open. The 32 spare flops are stitched into the
scan chains, four for each, on the ungated clock leaf of the member they
precede. In all, 2,955 spares and 694 tie cells take 328.4 um2, and the
starting utilization is 52.2% without them and 53.7% with them. No repair
was needed, and the router moved 970 nets.

W11 (`make spare-signoff`) gave SIGNOFF PASS with 29 checks, and every own
check passed, and release run R6 repeated it with the release bars (30
checks): setup +43.6 ps at SS (release 1.2: +44.3 ps), hold +5.7 ps at
FF (+7.3 ps), power 88.13 mW (88.06 mW) with 3 uW more leakage, and the
same static drop. `make spare-estimate` maps the sample fix's 392 new cells
onto the spares: every cell finds a spare of its type, the longest added
wire is 11 to 26 um per bank, and every bank keeps at least +43.2 ps at SS
by the flow's timer (runs/spare.rst, section 4). scripts/spare_near.tcl
also lists the nearest groups and their free spares for any cell or net.
Release 1.4 is the first metal-only change made on them.

Release 1.3 is commit 3f51a8c, tagged `v1.3`. Its release run, R6, is `make
release` from a clean clone of that commit with an empty build folder and an
empty HOME (99 minutes). It built all four releases, ran `signoff run
--release` on the four configurations, wrote the hand-off views from release
1.3's layout, and ran every own check on the four layouts and every view
check on release 1.3's. All four gave SIGNOFF PASS (29, 30, 30 and 30
checks), every record comparison passed 17 of 17 against runs/signoff.csv,
every own and view check passed (largest view-timing difference 1.01 ps),
and the routed DEF files equal W9's and W11's (runs/release.rst, section 6).
Later commits change only documents and the run records.

![Release 1.3 (run U3, the layout of W11): every spare cell in red, two bank groups beside each register file and the groups for reach over the core](doc/layout_spare.png)

## Release 1.2 (900 MHz grade)

Release 1.2 runs core_clk at 900 MHz (1.111 ns) in both neighbours' grade,
with release 1.1's function and cycle behaviour, in release 1.1's outline
and with its pins and pin order, so that the chip floorplan and both
neighbours stay as they are. Every other limit is kept
(signoff/cte_900.limits.toml). The grade is built from release 1.1's
patched copy with constraints of its own (constraints/func_900.sdc, the
same structure with the new period), synthesized at 1.111 ns and laid out
by the flow's stage scripts into build/cte_900 (`make grade-final`; the
options file flow/options/cte_900.tcl sets nothing). `make grade-signoff`
builds and signs off the grade alone, and sign-off compares its ports,
pins, pin order and outline with release 1.1's routed layout.

Before the first layout run, the timing plan in runs/grade.rst listed every
path group of release 1.1 under 65.4 ps of slack at 850 MHz (the tracker
loop, 22 endpoints at +30.5 ps; the range compares, 96 at +35.9 ps; the
sequencer, 3 at +59.1 ps), their causes and the levers for each. A fresh
review of the plan (findings R36 to R43 in doc/design_review.rst) found that
the register files' clock lead could not have closed banks 6 and 7 alone.
The first attempt, resynthesis at the new period on release 1.1's floorplan
and flow (trial G1), closed every group: the tracker loop, whose ECO cells
were its cause at 850 MHz, gained about 135 ps, and the worst setup path is
now the `evt_ready` input at +44.3 ps. No RTL change, lead trim, fence or
macro move was needed. Hold is +7.3 ps at FF.

The power at the workload is 88.06 mW against release 1.1's 84.22 mW, of
which the register files take 64.78 mW against 62.14 mW, and the static
drop is 2.63% against 2.52% (runs/grade.rst, section 2.2).
doc/integration.rst, section 3.4, says what changes for the neighbours: the
port slacks, the clock insertion and the power.

Release 1.2 is commit dbeb6a4, tagged `v1.2`. Its release run, R5, is
`make release` from a clean clone of that commit with an empty build folder
and an empty HOME. It rebuilt releases 1.0 and 1.1 and built the grade, ran
`signoff run --release` on all three configurations, wrote the hand-off
views from the grade's layout, and ran every own check on the three layouts
and every view check on the grade's. All three gave SIGNOFF PASS (29, 30
and 30 checks), every record comparison passed 17 of 17 against
runs/signoff.csv, every own and view check passed, and the three layouts'
checksums equal W8's and W9's (runs/release.rst, section 5). The largest
view-timing difference was 1.01 ps. Later commits change only documents
and the run records.

![Release 1.2, the 900 MHz grade (run G1, the same layout as W9): release 1.1's outline, pins and macro places, with the grade's own cells and clock wiring on M6 and M7](doc/layout_900.png)

## Release 1.1

Release 1.1 changes the transition table so that an outstanding MemInv is
recorded: a MemInv sets flags A and O together and keeps H, and its Cmp,
Cmp-S or Cmp-E clears both (*Guingamp-CTE interface*, section 3.5, lists
every row that differs from release 1.0). Release 1.0's RTL, testbench,
cases, macro models, constraints and design description are frozen, and the
change is an ordered patch series in eco/ (RTL, reference model, testbench,
cases) that make applies to a copy. It was reviewed by a fresh reviewer on
the requirements and the changed interface (findings R27 to R35 in
doc/design_review.rst).

The layout is a functional ECO on release 1.0's routed database
(*Guingamp-CTE specification*, section 15). scripts/eco_patch.py compares the
routed netlist of release 1.0 with the netlist of the patched RTL, proves
the banks' cone outputs with an SMT solver, and rebuilds the 128 changed
cones from nets of the same function; flow/eco_patch.tcl places the new
cells beside them, routes incrementally, repairs and refills. Ports, pins,
pin order, outline, macros and the clock tree are unchanged, which sign-off
checks against release 1.0's layout. The estimate, trial runs and worst
paths through the changed logic are in runs/eco.rst.

Release 1.1 is commit b05d66c, tagged `v1.1`. Its release run, R4, is `make
release` from a clean clone of that commit with an empty build folder, and R3,
of commit a34bf69, gave the same. Each rebuilt release 1.0, applied the ECO,
ran `signoff run --release` on both configurations, wrote the hand-off views
from the ECO's layout, and ran every own check on both layouts and every view
check on the ECO's. Both gave SIGNOFF PASS (release 1.0 29 checks, release 1.1
30), every own and view check passed, and every figure recorded in
runs/signoff.csv was met again (runs/release.rst). The ECO against release
1.0, from W8 (commit adeb6ca): setup +30.5 ps against +35.8 ps at SS, hold
+9.9 ps against +9.2 ps at FF, 601 cells added, 434 removed, 35 resized and 3
moved, 1,816 nets rerouted, cell area 9,550.5 against 9,534.0 um2, power 84.22
against 84.14 mW. Later commits change only this README and the run records.

![Release 1.1 (run W8): the 601 cells added by the ECO in red, beside the eight tracker banks' register files, and the three release 1.0 cells it moved in blue](doc/layout_eco.png)

What stays open is listed under "Open".

## Release 1.0

Release 1.0 is commit f6cdc24, tagged `v1.0`. Its release run, R2, is
`make release` from a clean clone of that commit with an empty build folder.
It rebuilt the block from RTL to GDS, ran `signoff run signoff/cte.toml
--release`, wrote the hand-off views, and ran every own check and every view
check on the same layout. The verdict was SIGNOFF PASS (29 checks, the record
comparison among them), every own and view check passed, and every figure
that W7 recorded in runs/signoff.csv was met again (runs/release.rst). An
earlier release run, R1, of commit 1b4ef6a, which differs only in the
protocol models and documents, gave the same result.

The hand-off views are built by `make handoff` (after `make signoff` or
`make release`) into build/handoff/, now from release 1.4's layout (an
earlier release's with `HANDOFF_BUILD`, `HANDOFF_RTL`, `HANDOFF_SDC`,
`HANDOFF_PERIOD_PS` and `HANDOFF_SPEF_DIR` set to its build folder,
sources, constraints, period and parasitics): the GDS with fill, the LEF abstract,
Liberty views at SS, TT and FF, the routed netlist, SPEF for each corner,
the SDC of each mode (func and shift), and the report of the three
manufacturability rules. `make check-views` compares the abstract with the
layout, each Liberty view with the timer on the routed netlist, the netlist
with the RTL, and the pin tables of doc/integration.rst with the abstract.
doc/integration.rst tells chip integration and both neighbours how each view
was made and checked, and what was not checked.

Nothing of release 1.0's release bars was open. Its false flag on the early
MemInv conflict, found afterwards, is what release 1.1 removes.


## Open

* No single `make release` has given SIGNOFF PASS on all five
  configurations. R7 (684274e, 193 minutes from a clean clone) passed
  releases 1.0 to 1.3 and every own and view check, but release 1.4's
  sign-off failed its netlist checks because make did not build its
  synthesized netlist. With that fixed (8303edb), R7b signed release 1.4
  off with the release bars on R7's layout (30 checks, record 17 of 17).
  A clean `make release` of 8303edb or later (about three hours, or less
  with configurations side by side) is needed before release 1.4 is
  tagged `v1.4`.
* Release 1.4 flags a Cmp while a read is outstanding on the assumption
  that no read that CXL answers with Cmp is decoded as MemRdS or MemRdA and
  that the host has one request of a line outstanding, a MemWr included.
  The protocol model's host keeps both, so it cannot show a link that
  breaks them, and the flit decoder's mapping is outside this block
  (interface, section 3.6; finding R55).
* The protocol model's variant with a MemWr that keeps E ran past its
  300 s limit on this machine, so it was cut down: it leaves out the
  completion check, the host's BIConflict for a MemInv, and CXL.cache and
  the row covers from its run with forgetting, and then passes its four
  runs (longest 260 s). The runs of `make model` were recorded before the
  switch that turns the completion check off was added (on by default).
* The spare plan's estimate was 3.5 to 57.5 ps kinder than the outcome of
  release 1.4 in each bank, because it prices only the longest wire's
  detour, not the gate put in series or the new loads (finding R56).
* The reach measurement of release 1.3 was not repeated without the 63
  spares that release 1.4 took. Bank groups 1b and 2b hold no OR4x1 and
  group area108 no inverter any more (finding R59).
* Release 1.4 changes nine masks (M1 to M5, V1 to V4). A trial that froze
  M5 as well still routed new branches there (run M8).
* Release 1.4's repair on spares is not written: the stage stops if a
  change misses 10 ps of setup or 5 ps of hold by the flow's timer, which
  this one met (+25.0 and +6.5 ps).
* Release 1.3's spares reach every cell within 12 um, which keeps 14.6 ps
  on the thinnest families (+43.6 ps) only for a fix that replaces a cell.
  A fix that adds a cell there does not fit, and the sample fix's longest
  wires (11 to 26 um) are longer than the reach, because some of its cells
  sit on nets that run between banks. The estimate takes one detour off the
  slack of the path before the fix and does not time the new logic.
* The 32 spare flops cover about half the core within reach. A fix that
  adds a register far from them pays the detour on D and on Q (finding
  R48).
* Release 1.3's hold at FF is +5.7 ps on `lane3_msg[84]`, 2.6 ps under
  release 1.2's lane inputs, because a spare flop shares that register's
  leaf. It is now the thinnest hold margin.
* Cell area in 10 um bins is over 60% in 41 bins against 31 in release 1.2
  (fullest 74.9%). Routing is clean, and the specification's 60% was a
  placement target.
* The whole runs are long on this machine: `make signoff` took 2 h 26 min
  in W12 for four releases, `make release` took 99 minutes in R6 for four
  and 193 minutes in R7 for five (each sign-off 25 to 35 minutes, one
  after the other, beside CI and model runs for its first hour). The five
  configurations are not yet run side by side.
* The 900 MHz grade closes with +44.3 ps of setup at SS on the `evt_ready`
  input and +7.3 ps of hold at FF (`scan_in[7]` to the trigger reset
  synchronizer); the lane inputs keep +8.3 ps of hold at FF. These are the
  grade's thinnest margins (runs/grade.rst, section 2.1).
* The grade keeps release 1.0's tree walk for the register files' clock
  lead, which overshoots the 40 ps at FF in whole tree stages (45.4 to 87.4
  ps). The plan's trim and its other levers (fences, macro moves) were not
  needed and are untried (review findings R36 and R37).
* The grade's constraints (constraints/func_900.sdc) are release 1.1's with
  the period and the bound of the crossings and resets changed. Nothing
  compares the two files, so a later change to one must be carried to the
  other by hand.
* Release 1.0 stays buildable and keeps its false flag: a host may answer a
  BISnp that meets its own outstanding MemInv with BIConflict, and in link
  order MemRdS, MemData, MemInv, BISnpInv, BIConflict, BIConflictAck,
  BIRspI, Cmp-E gives the Cmp-E class 15 there. Release 1.1 removes it.
* Block snoops (BISnpInvBlk and the like) are unlisted opcodes: only the
  addressed line's host side becomes unknown, so a BIRsp that the host
  returns for another line of the block would be flagged if CXL allows
  per-line answers and the flit decoder does not split block snoops. This is
  outside release 1.1's change and is not resolved (review finding R35).
* The entry records one outstanding BISnp and one outstanding request, so a
  second BIConflict after a BIConflictAck, a BIRspS that answers BISnpInv, a
  MemData or Cmp beyond a read's pair, a wrong second message of a pair
  where its row with nothing outstanding holds (release 1.4 flags Cmp-S on
  H = E), a request sent before a read's second message, and a completion
  between BIConflictAck and the BIRsp of an early conflict are accepted
  (interface, section 3.1; findings R21, R22 and R28 to R31).
* The message format carries no meta value. H stays as it was from a
  MemInv to its completion and is S after any MemWr (also one that keeps
  E). Releases 1.1 to 1.3 accept the two completion rows that the model
  check noted as looser than they need be (Cmp-S with nothing outstanding
  from H = E, and Cmp with only A or only O set); release 1.4 flags them.
* A CXL message outside the listed codes (BISnpCur, BIRspE, MemWrPtl and
  others) is not followed: it has class 12 and makes its side unknown.
* The testbench judges every result of a directed case at the ports on
  every lane (trigger records and the illegal, conflict and drop counters).
  In samples of several messages, lanes 1 to 3 are judged at the ports only
  through the counters (classes 13 to 15), and otherwise against the
  reference model. The reference model's release 1.1 rows and the
  hand-worked cases come from one author, apart from the RTL's.
* The ECO sized three release 1.0 cells on the tracker loop that then no
  longer fitted their sites and were shifted, so the goal on moved cells is
  five and placement is not in the frozen list (runs/eco.rst, T3 held them
  and missed setup by 57 ps). The ECO's netlist patch proves only the
  banks' cone outputs and compares the rest by simulation; sign-off's
  equivalence and RTL checks prove the whole ECO netlist.
* The sign-off drop check adds the limits file's 1.5 mW to the register
  files' own Liberty power (4.7 mW each at the workload's activity), where
  the specification assumes 1.5 mW per macro, so the drop it reads is
  pessimistic. The grid meets 3% even so.
* The clock tree comes from the tree builder, with every non-leaf net held
  to M6 and M7. The clock gates sit at the depths at which the builder
  balances their branches (2 to 4), not at one level as the plan had it;
  the specification (section 10) gives the reason.
* The register files have no layout in the kit and stand in the GDS as
  empty cells, and their timing and power views are typical only.

## Use

The test command, which CI runs through `.ci/run`, is

    make test

It runs the testbench of release 1.0 and, on the patched copies, of
release 1.1 and of release 1.4 (each with its mutants), the 900 MHz grade's
lock and design checks, a reading of release 1.3's configuration
(`signoff validate`; its design description and bench are the grade's, and
its layout needs the grade's routed database, so CI runs no check of it),
the flow through placement, the equivalence check of the placed netlist
against the RTL, the floorplan and scan check, the scan shift and
four-state simulations, and the early sign-off of the placed design.
Release 1.4's layout needs release 1.3's, so CI runs no layout check of it.
The four sign-off bench runs go side by side with the layout checks, which
run one after the other (`CI_JOBS` make jobs, five by default). The grade
has release 1.1's function and bench, so the bench of release 1.1 is the
grade's and release 1.3's. `make signoff` rebuilds release 1.0 from RTL to
GDS, applies the ECO to its routed database, builds the 900 MHz grade,
release 1.3's spares on it and release 1.4's metal-only change on those,
and runs the whole sign-off and the project's own checks on all five
layouts. `make grade-signoff`, `make spare-signoff` and `make
metal-signoff` do this for one release alone. `make release` does the same
with the release bars and adds the hand-off views of release 1.4 and their
checks. `make handoff` writes the views alone (release 1.4's by default,
release 1.3's with `HANDOFF_BUILD=build/cte_spare`, as flow/handoff.mk
says). `make eco-source`
and `make metal-source` write the patched copies, `make grade-final`,
`make spare-final` and `make metal-final` the layouts, `make metal-patch`
the functional patch of release 1.4 and `make metal-estimate` its estimate
on the spares, `make spare-trial` the sample fix's trial synthesis and
`make spare-estimate` its estimate. `make model` runs the protocol model
check (Debian package rumur) outside CI.

The project needs the installed sign-off command `signoff`, whose verdict
alone counts as sign-off, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), with the
OpenROAD flow scripts' ASAP7 platform in `$FLOW_HOME`, and the SMT solver
`z3` and `patch` for the ECO. `build/` holds every
result and is never committed.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: units, pipeline, memories, clocks, floorplan, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, formats, registers, transition table, ordering |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the runs that cover them |
| [doc/model_check.rst](doc/model_check.rst) | protocol model check results |
| [doc/integration.rst](doc/integration.rst) | pin order, hand-off views and integration notes |
| [runs/runs.rst](runs/runs.rst) | table of layout runs and their records |
| [runs/closure.rst](runs/closure.rst) | closing runs of the tracker rule change, W7's worst paths |
| [runs/release.rst](runs/release.rst) | release runs R1 to R7 of releases 1.0 to 1.4 |
| [runs/eco.rst](runs/eco.rst) | functional ECO of release 1.1: estimate, trials, W8 |
| [runs/grade.rst](runs/grade.rst) | 900 MHz grade, release 1.2: timing plan, trial G1, power and drop |
| [runs/spare.rst](runs/spare.rst) | spare cells, release 1.3: trials, sign-off against release 1.2, spares by type and region, sample fix estimate |
| [runs/metal.rst](runs/metal.rst) | metal-only ECO, release 1.4: trials, spares taken, estimate against outcome, sign-off against release 1.3 |
| [eco/](eco) | patch series of releases 1.1 (0001 to 0004) and 1.4 (0005 to 0008) |
