# Guingamp-CTE

Guingamp-CTE is the coherence trigger engine of a CXL protocol analyzer. One
instance watches one x16 link at 64 GT/s: it takes four decoded messages per
core cycle, tracks the host-side and device-side state of 1,024 lines in eight
SRAM banks, flags illegal transitions and back-invalidate snoop conflicts,
matches 20 programmable conditions and runs an eight-state trigger program
that drives eight trigger lines and a 128-bit event stream. It is a flat
ASAP7 block at 850 MHz (SS, 0.63 V, 100 C) with ten register-file macros.

![Layout of the routed block](doc/layout.png)

**Status: SIGNOFF PASS in run W3.** The RTL is frozen (commit ccf4d7c) and
the block is routed to GDS at full size (20 condition slots, 47,401
synthesized cells, ten macros). The whole sign-off run W3 passed all 28
checks that apply, and every own check passed on the same layout. W3 judged
the layout that the flow of commit 46bc2b8 builds (the grid with M5 straps
at 2.816 um), built in a copy of the sources that differs from that commit
only in two comment lines, with the bench of commit 2fd0f3f. `make signoff`
from a clean checkout was last run on commit 12c39c9, before the grid
change (run C1): it reproduced W2 exactly and ended SIGNOFF OPEN on static
drop alone. A clean-checkout `make signoff` of the current commit is the
next run. What else is open is listed under "Open" below.

## Targets and results

Each target of the specification is listed with the measured figure and
the run that gave it. W3 is the whole sign-off run `signoff run
signoff/cte.toml --record` on the routed SLOTS = 20 layout with the final
grid, whose figures stand in runs/signoff.csv. The own checks ran on the
same layout and W3's parasitics. runs/runs.rst lists every run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk at SS (0.63 V, 100 C) | 850 MHz, setup slack >= 0 | +47.3 ps | sign-off W3 |
| Placed WNS at SS, before the tree | within 5% of 1.176 ns (>= -60 ps) | +50.4 ps | flow run P2 |
| Hold, functional and shift | >= 0 at SS, TT, FF | +8.2 ps (FF) | sign-off W3 |
| Setup and hold uncertainty | 35 ps, 8 ps | in the SDC | constraints/ |
| core_clk insertion | <= 350 ps | 303.6 / 222.6 / 177.9 ps (SS / TT / FF) | own clock report on W3's parasitics |
| core_clk skew | <= 80 ps | 65.4 / 50.0 / 41.6 ps | same |
| Input / output delay | 470 ps / 530 ps, 3.2 ns on trig_clk pins | met | sign-off W3 slack and clocks |
| SLVT share | <= 35% of cells | 2.4% (1,417 of 58,527) | own script, W3 layout |
| Starting utilization | 52% | 52.0% | own floorplan check, W3 layout |
| Static IR drop | <= 3% per rail | 2.27% (15.9 mV), both rails under 3% | sign-off W3 |
| Manufacturability rules | 0 violations | 0 / 0 / 0 | own rule check, W3 layout |
| DRC, LVS | no marker beyond a stock block's | 0 DRC markers beyond the stock rules, LVS 7 of 7 | sign-off W3 |
| Throughput | >= 3.98 messages per cycle | 4.00 | bench workload |
| Queue drop, uniform addresses | about 0.13% (estimate) | 0.158% | bench drops |
| Message to trigger line | <= 11 cycles | 7 + queue wait (at most 3) | specification, bench |
| Cells | about 50,000 (ceiling 100,000) | 47,401 synthesized, 58,527 placed | sign-off W3 |
| Coverage | 90% of lines and branches | 99.7% / 98.6% | sign-off W3 |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30 and 20 of 20 | sign-off W3 |

Figures that rest on the register files' timing are estimates, because the
kit gives them a typical view only, derated by 10% at every corner.

## Open

* A clean-checkout `make signoff` of the current commit has not run yet; W3
  and C1 together cover it, as the status above says.
* The sign-off drop check adds the limits file's 1.5 mW to the register
  files' own Liberty power (4.7 mW each at the workload's activity), where
  the specification assumes 1.5 mW per macro, so the drop it reads is
  pessimistic. The grid meets 3% even so.
* The protocol model check fails on one property: a determining message
  can recover a replaced line with a wrong state on its own side, so a
  snoop answered before the GO can be flagged falsely. The interface
  specification (section 3.2) states this limit, and `make model` exits
  non-zero on it.
* One drawn mutant survives (bank 1's flag select under allocation); it
  changes only the flags of an entry that stays unknown.
* The clock tree comes from the tree builder, with every non-leaf net held
  to M6 and M7 and every clock gate levelled to one depth, rather than from
  hand-placed trunk and branch buffers.
* The register files have no layout in the kit and stand in the GDS as
  empty cells, and their timing and power views are typical only.

## Use

The test command, which CI runs through `.ci/run`, is

    make test

It runs the testbench, the flow through placement, the equivalence check of
the placed netlist against the RTL, the floorplan and scan check, the scan
shift and four-state simulations, and the early sign-off of the placed
design. `make signoff` rebuilds the block from RTL to GDS and runs the whole
sign-off and the project's own checks. `make model` runs the protocol model
check (Debian package rumur) outside CI.

The project needs the installed sign-off command `signoff`, whose verdict
alone counts as sign-off, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), with the
OpenROAD flow scripts' ASAP7 platform in `$FLOW_HOME`. `build/` holds every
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
