# Guingamp-CTE

Guingamp-CTE is the coherence trigger engine of a CXL protocol analyzer. One
instance watches one x16 link at 64 GT/s: it takes four decoded messages per
core cycle, tracks the host-side and device-side state of 1,024 lines in eight
SRAM banks, flags illegal transitions and back-invalidate snoop conflicts,
matches 20 programmable conditions and runs an eight-state trigger program
that drives eight trigger lines and a 128-bit event stream. It is a flat
ASAP7 block at 850 MHz (SS, 0.63 V, 100 C) with ten register-file macros.

![Layout of the routed block](doc/layout.png)

**Status: not signed off.** The RTL is frozen and the block is routed to GDS
at full size (20 condition slots, 47,401 synthesized cells, ten macros) with
no detailed-route marker and no violation of the three manufacturability
rules. The last whole sign-off run (W2 below) ended SIGNOFF FAIL on two items: static IR drop, and the mutant check of a bench that has since been improved (a later run of the bench and mutant checks passes). What
is still open is listed in signoff/pending and under "Open" below. Figures
come from commit 2c22b16 (layout and sign-off run W2) and 2fd0f3f (bench, mutant run M1) and the runs named in the table.

## Targets and results

Each target of the specification is listed with the measured figure and
the run that gave it. W2 is the whole sign-off run `signoff run
signoff/cte.toml --record` on the routed SLOTS = 20 layout, whose figures
stand in runs/signoff.csv. M1 is `signoff run signoff/cte.toml --only
design,bench,mutants` on the improved bench.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk at SS (0.63 V, 100 C) | 850 MHz, setup slack >= 0 | +46.0 ps | sign-off W2 |
| Placed WNS at SS, before the tree | within 5% of 1.176 ns (>= -60 ps) | +50.4 ps | flow run P2 |
| Hold, functional and shift | >= 0 at SS, TT, FF | +9.2 ps (FF, both modes) | sign-off W2 |
| Setup and hold uncertainty | 35 ps, 8 ps | in the SDC | constraints/ |
| core_clk insertion | <= 350 ps | 304.2 / 223.6 / 179.2 ps (SS / TT / FF) | own clock report on W2's parasitics |
| core_clk skew | <= 80 ps | 65.8 / 50.3 / 41.5 ps | same |
| Input / output delay | 470 ps / 530 ps, 3.2 ns on trig_clk pins | met | sign-off W2 slack and port skew |
| SLVT share | <= 35% of cells | 2.4% (1,411 of 58,558) | own script, routed layout |
| Starting utilization | 52% | 52.0% | own floorplan check |
| Static IR drop | <= 3% per rail | 3.50% VDD, 3.26% VSS (open, see below) | sign-off W2 |
| Manufacturability rules | 0 violations | 0 / 0 / 0 | own rule check on the routed layout |
| DRC, LVS | no marker beyond a stock block's | 0 DRC markers beyond the stock rules, LVS 7 of 7 | sign-off W2 |
| Throughput | >= 3.98 messages per cycle | 4.00 | bench workload |
| Queue drop, uniform addresses | about 0.13% (estimate) | 0.158% | bench drops |
| Message to trigger line | <= 11 cycles | 7 + queue wait (at most 3) | specification, bench |
| Cells | about 50,000 (ceiling 100,000) | 47,401 synthesized, 58,558 placed | sign-off W2 |
| Coverage | 90% of lines and branches | 99.7% / 98.6% | sign-off W2 |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30 and 20 of 20; 21 of 30 and 16 of 20 in W2 | sign-off M1 |

Figures that rest on the register files' timing are estimates, because the
kit gives them a typical view only, derated by 10% at every corner.

## Open

* Static IR drop reads 3.50% on VDD and 3.26% on VSS against 3%, at the FIFO
  register files. The check counts each register file at about 6.2 mW: the
  kit's typical Liberty gives 4.7 mW at the workload's activity, and the
  limits file's 1.5 mW is added to it, where the specification assumes
  1.5 mW per macro. The narrowest part of the supply path is the 0.12 um M5
  strap pair over each macro. Both rows stand in signoff/pending.
* The whole sign-off has not yet run on the bench that catches 29 of 30
  mutants. Run M1 shows it passing design, bench and mutants.
* The protocol model check fails on one property: a determining message
  can recover a replaced line with a wrong state on its own side, so a
  snoop answered before the GO can be flagged falsely. The interface
  specification (section 3.2) states this limit.
* One drawn mutant survives (bank 1's flag select under allocation); it
  changes only the flags of an entry that stays unknown.
* The block is therefore not signed off. The register files have no layout
  in the kit and stand in the GDS as empty cells.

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
