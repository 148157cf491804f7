# Guingamp-CTE

Guingamp-CTE is the coherence trigger engine of a CXL protocol analyzer. One
instance watches one x16 link at 64 GT/s: it takes four decoded messages per
core cycle, tracks the host-side and device-side state of 1,024 lines in eight
SRAM banks, flags illegal transitions and back-invalidate snoop conflicts,
matches 20 programmable conditions and runs an eight-state trigger program
that drives eight trigger lines and a 128-bit event stream. It is a flat
ASAP7 block at 850 MHz (SS, 0.63 V, 100 C) with ten register-file macros.

![Layout of the routed block](doc/layout.png)

**Status: SIGNOFF PASS in run W6.** Run W6 is `make signoff` from a clean
checkout of commit 3629360: it rebuilt the block from RTL to GDS at full
size (20 condition slots, 48,133 synthesized cells, ten macros), the whole
sign-off passed all 28 checks that apply, and every own check passed on the
same layout. Later commits change only documents, run records and the CI
tool check. The RTL was frozen again after the second review of the plan,
which brought the align stage, the untracked class, link-ordered reads and
the gap bit, and the outline was sized again then (core 185.87 x 116.10 um).
What else is open is listed under "Open" below.

## Targets and results

Each target of the specification is listed with the measured figure and
the run that gave it. W6 is `make signoff` of commit 3629360, which runs
`signoff run signoff/cte.toml --record` on the rebuilt layout and then the
own checks on that layout and W6's parasitics. Its recorded figures stand in
runs/signoff.csv, and runs/runs.rst lists every run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk at SS (0.63 V, 100 C) | 850 MHz, setup slack >= 0 | +67.3 ps | sign-off W6 |
| Hold, functional and shift | >= 0 at SS, TT, FF | +7.2 ps functional, +2.0 ps shift (FF) | sign-off W6 |
| Setup and hold uncertainty | 35 ps, 8 ps | in the SDC | constraints/ |
| core_clk insertion | <= 350 ps | 297.7 / 215.3 / 172.1 ps (SS / TT / FF) | own clock report on W6's parasitics |
| core_clk skew | <= 80 ps | 53.0 / 41.8 / 38.2 ps | same |
| Input / output delay | 470 ps / 530 ps, 3.2 ns on trig_clk pins | met | sign-off W6 slack and clocks |
| SLVT share | <= 35% of cells | 2.3% (1,378 of 59,667) | own script, W6 layout |
| Starting utilization | 52% | 52.2% on the frozen outline | own floorplan check, W6 |
| Static IR drop | <= 3% per rail | 2.37% VDD, 2.53% VSS (17.7 mV) | sign-off W6 |
| Manufacturability rules | 0 violations | 0 / 0 / 0 | own rule check, W6 layout |
| DRC, LVS | no marker beyond a stock block's | 0 DRC markers beyond the stock rules, LVS 7 of 7 | sign-off W6 |
| Throughput | >= 3.98 messages per cycle | 4.00 | bench workload |
| Queue drop, uniform addresses | about 0.13% (estimate) | 0.100% | bench drops |
| Message to trigger line | <= 11 cycles | 10 for every message | specification, bench |
| Cells | about 50,000 (ceiling 100,000) | 48,133 synthesized, 59,667 placed | sign-off W6 |
| Coverage | 90% of lines and branches | 99.7% / 98.7% | sign-off W6 |
| Mutants | 85% of all, 70% of control | 29 of 30 and 20 of 20 | sign-off W6 |

Figures that rest on the register files' timing are estimates, because the
kit gives them a typical view only, derated by 10% at every corner.

## Open

* The worst hold is +2.0 ps, on the shift-mode crossings between trig_clk
  and core_clk, where the trig_clk delay chain leaves a window of about 4 ps
  between the two directions at FF (runs/review2.rst, section 6).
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
  to M6 and M7. The clock gates sit at the depths at which the builder
  balances their branches (2 to 4), not at one level as the plan had it;
  the specification (section 10) gives the reason.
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
