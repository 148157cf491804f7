.. ===========================================================================
.. spec.rst  Guingamp-CTE specification
.. ===========================================================================

==========================================
Guingamp-CTE specification
==========================================

1 Design
========

Guingamp-CTE is the coherence trigger engine of a CXL protocol analyzer. One
instance watches one x16 link at 64 GT/s, and the chip carries two. In every
core cycle the block takes up to four decoded messages from the flit decoder on
its west edge and keeps the host-side and device-side state of 1,024 lines. It
checks each transition against the legality rules of CXL.cache and of CXL.mem
with back-invalidate, and matches the results against programmable condition
slots. An eight-state sequencer turns slot hits into pulses on eight trigger
lines and into event records, which leave through a 128-bit valid/ready stream
to the capture memory controller on the east edge. Four backplane trigger
inputs and four outputs run on their own asynchronous clock.

The block is implemented flat in ASAP7 at 850 MHz (period 1.176 ns). Setup is
closed at the SS corner (0.63 V, 100 C) and hold at SS and FF. The block holds
about 50,000 standard cells and ten SRAM macros. What is seen at the ports
(timing, message and record formats, registers, and the outcome wherever two
requests meet on one line or one resource) is given in *Guingamp-CTE
interface* and is not repeated here.

The names in the table below are fixed, because the locked limits and the
testbench use them.

======================  ==============================================================
Item                    Name
======================  ==============================================================
Level, top module       ``cte``
Sign-off configuration  signoff/cte.toml, which includes signoff/cte.limits.toml
Clocks                  ``core_clk`` (1.176 ns), ``trig_clk`` (6.4 ns, asynchronous)
Modes                   ``func``, ``shift`` (both clocks at 10 ns, ``scan_en`` = 1)
Corners                 the kit's SS, TT and FF in the Vt flavours used
Sizing parameter        ``SLOTS``, condition slots, 16 planned, 12 to 20 allowed
Throughput figure       bench line ``FIGURE msgs_per_cycle N``, goal ``bench_msgs_per_cycle`` at least 3.98
======================  ==============================================================

1.1 Operation
-------------

A message is registered at its lane port and compared in the next cycle
against the opcode mask and address range of every condition slot. Line
address bits [2:0] then send it to one of eight bank queues. Each bank reads
the entry of the line, applies the transition table, checks legality and
writes the entry back within one cycle. Each bank outcome then waits for the
queue time that its message did not spend, so the results of one sample reach
the class match together and in link order. The class of each result is
matched against the class mask of every slot, and the per-slot hits drive the
sequencer, which pulses the trigger lines and writes trigger records into a
64-entry event FIFO. A message dropped at a full queue is not tracked, but it
still reaches the class match as an untracked result, so opcode and address
conditions see every message on the link.

The link is never stalled. The block takes four messages per cycle
(3.4 G messages/s) while they spread across the banks, and one per bank per
cycle otherwise. Messages to one line keep their link order, because one line
always maps to one bank and its queue is first in, first out.

Configuration packets arrive in-band on lane 0 under channel 7. They program
the condition slots and the sequencer, and a read returns its register as a
record on the event stream.

2 Units
=======

The RTL has one module per file. The units are listed below in the order of
the data flow, with the planned share of standard cells at ``SLOTS`` = 16.

=====================  ====================================================================  ===========
Module                 Function                                                              Cells
=====================  ====================================================================  ===========
``cte_ingress``        lane registers, configuration decode, register file, core reset       4 k
                       synchronizer and clearing sweep counter
``cte_cond_match``     per slot and lane, channel select, 32-bit opcode mask and two         16 k
                       40-bit range compares, reduced to a ``SLOTS``-bit match vector
``cte_router``         bank select by line address [2:0], eight four-entry queues with       9 k
                       four write ports each, drop on a full queue
``cte_bank`` (x8)      read, forward, tag compare, update and write-back of one bank,        1.5 k each
                       128-bit overflow map
``cte_transition``     transition table lookup, combinational                                in bank
``cte_legality``       illegal transitions and snoop conflicts, combinational                in bank
``cte_align``          lane delay line from the queue stage and a history of each bank's     --
                       outcomes, giving each lane its result at edge T+7
``cte_class_match``    4-bit class of each lane result against each slot's class mask,       2 k
                       per-slot hit and hit count
``cte_sequencer``      eight states, two 32-bit counters, trigger lines, read-back queue     3 k
                       of four, the only writer of the event FIFO
``cte_event_fifo``     64 x 128-bit FIFO over two macros, prefetch output register,          1.5 k
                       valid/ready output
``cte_trig_domain``    trig_clk registers for ``bp_trig_in`` and ``bp_trig_out``, four       0.3 k
                       four-phase handshakes
wrappers               ``cte_sram_128x64``, ``cte_sram_64x64``, ``cte_clock_gate``,
                       ``cte_sync``, ``cte_reset_sync``
=====================  ====================================================================  ===========

The shares add up to 47.8 k cells. The condition match grows by about 1,000
cells per slot and the class match by about 125, so the estimate is 43.3 k
cells at 12 slots, 50.05 k at 18 and 52.3 k at 20. ``SLOTS`` is chosen by
trial synthesis as the value whose scan netlist comes nearest 50,000 cells.
A value other than 16 changes the slot count stated in *Guingamp-CTE
interface*, section 4.1.

Trial synthesis at SS, with every register kept under its source name, gave
the figures below. The synthesized count grows by about 990 cells per slot,
so 20 slots, the largest value allowed, comes nearest 50,000 cells. Function
was neither added nor removed to reach the figure, and 50,000 cells is out of
reach within 12 to 20 slots.

================================  ===================  ==================  ==================
Figure                            Planned              ``SLOTS`` = 16      ``SLOTS`` = 20
================================  ===================  ==================  ==================
Synthesized standard cells        47.8 k (goal 50 k)   42,631              46,579
Standard-cell area (synthesis)    7,500 um2            9,370 um2           10,006 um2
================================  ===================  ==================  ==================

``SLOTS`` is set to 20. The trial figures above predate the align stage and
the split clock gates of the second review, with which the synthesized count
at 20 slots is 48,133 cells (run W6).

3 Pipeline
==========

The pipeline is counted in core_clk edges. Edge 0 samples a message at the
lane ports. A wait of k cycles in a bank queue (k at most 3) moves the read
and update stages by k.

=====  ========  ======================================================================
Edge   Stage     Work
=====  ========  ======================================================================
0      ingress   lane registers
1      match     opcode and range compares, bank select, configuration decode
2      queue     match vector reduced with the slot enables, crossbar, queue write,
                 lane delay line loaded with address, match vector, wait and drop
3+k    read      queue head to the bank, SRAM read address sampled
4+k    update    SRAM data, forward compare, select, tag compare, transition lookup,
                 legality, write data, SRAM write at this edge
7      align     lane delay line ends, bank outcomes held for up to three edges
8      class     each lane's outcome taken from its bank's history, 3 - k deep,
                 class masks, per-slot hits and counts
9      sequence  sequencer state and counters
10     trigger   trigger lines registered at the port, record written into the FIFO
=====  ========  ======================================================================

Without the align stage, messages to different banks would reach the
sequencer out of link order. Four messages of one sample to bank 0 are read
at edges 3 to 6, so the last of them would pass a message of the next sample
to an idle bank, and a program waiting for A and then B would miss the
trigger or fire on B before A. The align stage holds every result until the
longest possible queue wait is over, so the sequencer sees each sample whole,
at edge 9, in lane order. A trigger line is registered ten edges after the
sample, against the 11 cycles that the requirements allow, whatever the
queue wait. The one spare edge is kept for timing repair and is spent only
by a change of this specification.

The align stage costs a lane delay line of six stages (address, match vector,
wait and drop of four lanes) and three outcomes of history per bank (class,
previous message and age). The match vectors and result addresses no longer
travel through the queues and banks, and the class match works on four lane
results instead of eight bank results, which pays for part of it.

Each queue releases its head at every edge, so a message stays in it for one
to four cycles. With all four lanes valid and uniform random line addresses,
each bank receives a binomial number of messages per cycle (four trials at
1/8). A Markov chain of one four-entry queue under those arrivals gives a drop
rate of 0.133%, so the block takes 4 x (1 - 0.00133) = 3.995 messages per
cycle, above the goal of 3.98. This is a queueing estimate, and the sustained
workload run of the testbench (``workload``) measures it.

4 Memories
==========

The block uses ten macros of the kit, listed below.

======================  =====  ===================  ===============  ======================================
Macro                   Count  Size (um)            Area (um2)       Use
======================  =====  ===================  ===============  ======================================
``fakeregfile_128x64``  8      8.36 x 33.60         280.9 each       one tracker bank each, 1R1W
``fakeregfile_64x64``   2      8.36 x 28.00         234.1 each       event FIFO, record bits [63:0] and
                                                                     [127:64]
total                   10                          2,715.3
======================  =====  ===================  ===============  ======================================

Both clock pins of every macro (``rclk`` and ``wclk``) are on core_clk. The
signal pins lie on the west edge of the macro on M4, and M1 to M4 are blocked
over it. The wrappers define a read and a write of one address at one edge to
return the old data.

The kit's views of these macros carry typical timing only and no usable
simulation model. The project writes the behavioural model of each macro and
derates its timing by 10% in every corner, so the clock to output time of
218 ps becomes 240 ps and the setup and hold times of 50 ps become 55 ps.
Every figure in this document that rests on these views is an estimate and is
marked (est.).

4.1 Tracker banks
-----------------

Each bank holds 128 direct-mapped entries. Line address bits [9:3] give the
index and bits [39:10] the tag. The entry layout is given in *Guingamp-CTE
interface*, section 3.4, and the transition table in section 3.1 of that
document. The table follows the paired host-side and device-side states and
the transition table indexed by message and current state pair of *C3: CXL
Coherence Controllers for Heterogeneous Architectures* (section "Design:
Semantic Request Translation"), restricted to CXL.cache and to CXL.mem with
back-invalidate.

In every cycle each bank reads one entry, checks and updates it, and writes it
back at the next edge. A message at the update stage whose index equals the
one written at the previous edge takes the written value by forwarding instead
of the SRAM data. The write data is the combinational result of the update
stage, so one level of forwarding covers every back-to-back case.

Each entry has an unknown bit for its device side (CXL.cache) and one for its
host side (CXL.mem), since no transition couples the two. Both are set by the
clearing sweep, by allocation on a tag miss and by an overflow map bit found
set for the index, and an illegal transition sets the bit of its own side. No
legality flag is raised on an unknown side. A side is recovered only by a
message that fixes its whole state, flags included (a GO on the device side, a
completion or release on the host side), as listed in *Guingamp-CTE
interface*, section 3.2. A replaced line therefore allocates as unknown, and a
legal link is never flagged while the tracker cannot know the line.

A message that finds its queue full is dropped and sets the bit of its index
in the bank's 128-bit overflow map. The next update of that index treats both
sides of the entry as unknown, so a long storm on one bank leaves its lines
unknown only until each side's next recovering message.

After a core reset every bank writes all 128 entries with both sides unknown,
one per cycle, before the first message is accepted.

4.2 Event FIFO
--------------

The FIFO holds 64 records of 128 bits in its two macros and shows the oldest
record in a prefetch output register. The sequencer is its only writer. In
each cycle a trigger record is written first, and read-back records wait in a
queue of four for a cycle without one.

``evt_ready`` is the one data input without a port register. It drives the
load enable of the output register and the FIFO read directly, because a
registered ready repeats a record when it rises and loses one when it falls.
The output flops and the FIFO read pointer are therefore placed at the east
edge.

5 Configuration against traffic
===============================

Configuration follows link order as far as the pipeline allows. The exact
effect of each write and read is given in *Guingamp-CTE interface*,
section 5.5. The design rests on the points below.

* Each slot has an enable, which gates its match bit at the queue stage and
  takes effect for lanes 1 to 3 of the sample that writes it.
* The other fields of a slot accept a write only after the slot has been
  disabled for 16 cycles. A message stays exactly 7 cycles between the match
  edge (T+1) and the class edge (T+8), so no message can meet an old range
  and a new class mask.
* The sequencer program and the counter limits accept writes only while the
  sequencer is stopped.
* A start or stop applies at the sequence edge of its own sample (T+9), so
  every result of that sample and later ones is judged under the new setting.
* A read returns its register as it stood between the earlier samples and
  its own. Configuration registers are sampled at the decode edge (program
  words and limits one edge later, when the writes of earlier samples have
  landed) and the value travels with the read. Sequencer state and the
  result counters are sampled at the sequence edge of the read's sample,
  before that sample is counted.
* Every refused write is counted in ``REFUSED``.

6 Clocks
========

The block has two clocks, listed below.

============  ==========  ======  ===========================================================
Clock         Frequency   Pin     Logic
============  ==========  ======  ===========================================================
``core_clk``  850 MHz     south   everything but the trigger domain, shared with both neighbors
``trig_clk``  156.25 MHz  south   ``bp_trig_in`` and ``bp_trig_out`` registers, handshake
                                  acknowledge side, head of chain 7
============  ==========  ======  ===========================================================

The two clocks are asynchronous in func mode. The crossings are few, and each
has the scheme given below.

================================  =================================================================
Crossing                          Scheme
================================  =================================================================
``bp_trig_in`` to core_clk        trig_clk register, two-flop synchronizer, rising-edge detect held
                                  off for four core_clk cycles after either reset ends
``trig_line[3:0]`` out            four-phase request and acknowledge per line, output pulse of two
                                  trig_clk cycles on ``bp_trig_out``, triggers during a handshake
                                  merge into its pulse
``trig_rst_n`` to core_clk        two-flop synchronizer behind the trig_clk reset synchronizer
chain 7, trig to core step        lockup latch in shift, timed in func (section 8.2)
================================  =================================================================

Each crossing gets set_max_delay of one core_clk period (1.176 ns) without
clock latency, and its hold check is removed. A handshake passes four
synchronizers in turn, two into trig_clk and two into core_clk, and each takes
at most three cycles of its receiving clock. A handshake is thus idle again
after about 2 x 3 x 6.4 + 2 x 3 x 1.176 = 45.5 ns, within the 60 ns that
*Guingamp-CTE interface*, section 8.4, allows. A second trigger within that
time merges into the first pulse, because two triggers three core cycles apart
(3.5 ns) fall inside one trig_clk period and a toggling scheme would lose both.

7 Resets
========

Each clock domain has its own reset pin, synchronized by a two-flop
``cte_reset_sync`` in its domain. Every other flop has a synchronous reset or
none. The reset pins are asynchronous and are bounded by set_max_delay of
1.176 ns into their synchronizers. The synchronizer's output reaches the
other flops' D inputs, so a domain takes its reset at the third rising edge
of its clock at which its pin is low, and runs on until then. The request
synchronizers of the output handshakes have no reset, so the trigger side
must stay in reset until a request that the core has cleared has crossed
back, or it would start a pulse from the old request. Each pin therefore has
the minimum width, with its clock running, that *Guingamp-CTE interface*,
section 8, gives.

A reset of one domain alone has the effects listed below, from the edge at
which it takes effect. The exact edges are given in *Guingamp-CTE
interface*, section 8.

===========================  ===========================================  ===========================================
Item                         ``core_rst_n`` alone                         ``trig_rst_n`` alone
===========================  ===========================================  ===========================================
Lanes                        ignored during reset and the sweep, first    accepted as usual
                             sample accepted at edge 132
Configuration registers      reset values, packets ignored                unchanged
Bank entries                 swept to unknown after reset                 unchanged
Queues, FIFO, read queue     emptied                                      unchanged
``evt_valid``, triggers      low until edge 132                           carry on
``bp_trig_in``               edge detect held off for four cycles         ignored during reset, edge detect held off
                             after the reset ends                         for four core_clk cycles after it ends
``bp_trig_out``              requests cleared, output low within three    low, requests and acknowledges cleared,
                             trig_clk cycles and until the reset ends     trigger pulses meanwhile not carried
===========================  ===========================================  ===========================================

No port accepts a transfer while the logic behind it is in reset. The lanes
are ignored until the sweep has finished. ``evt_valid`` stays low, so
``evt_ready`` has no effect. ``bp_trig_in`` is ignored while the trigger
domain is in reset, and its edge detect is held off after either reset so that
a reset of one domain alone makes no event. ``bp_trig_out`` is low while the
trigger domain is in reset, and from three trig_clk cycles after a core reset
takes effect until the core reset ends.

The testbench runs ``core_reset`` and ``trig_reset`` apply each reset alone in
mid-traffic and make an access in the first cycle after each reset ends.

8 Modes and test
================

The block has two modes, listed below.

=========  ====================================================================
Mode       Setting
=========  ====================================================================
``func``   ``scan_en`` = 0, core_clk at 1.176 ns, trig_clk at 6.4 ns
``shift``  ``scan_en`` = 1, both clocks at 10 ns from one source, timed together
=========  ====================================================================

``scan_en`` is set by case analysis in both modes.

8.1 Scan
--------

Full scan uses ``SDFHx*`` flops, which have QN only, so the chains invert.
The flops are swapped in after the floorplan and stitched by location after
the first global placement. There are eight chains, equal in length within
one flop. No chain ends on the first stage of a synchronizer. In func mode the
scan data pins stay timed, because the kit's scan arcs ignore SE.

8.2 Chain 7
-----------

Chain 7 carries the trig_clk flops, in the order below.

========  ======================  ============
Position  Element                 Clock
========  ======================  ============
1         ``scan_in[7]``          trig_clk
2         trig_clk flops          trig_clk
3         ``DLLx1`` lockup latch  trig_clk
4         core_clk flops          core_clk
5         ``scan_out[7]``         core_clk
========  ======================  ============

The trig_clk flops come first so that every scan output is launched by
core_clk, against which its output budget counts. Were they last, in func
mode the nearest edges of the two clocks would be 8 ps apart (the greatest
common divisor of 1,176 ps and 6,400 ps) and setup would fail by about 500 ps.
The lockup latch is open while trig_clk is low, so it holds the last trig_clk
bit for half a shift cycle and the core_clk flop behind it has no hold race,
whatever the skew between the two trees. In func mode the trig to core step
is still timed, so it gets set_max_delay of 1.176 ns with its reason written
beside it.

8.3 Clock gates
---------------

Clock gates are ``ICGx*`` cells behind ``cte_clock_gate``, with SE on
``scan_en``. They gate the slot and program registers, the queue entries and
the pipeline stages that hold a valid. No gate has its enable tied high.

8.4 Own test scripts
--------------------

A scan shift simulation passes a pattern through every chain. A short
four-state simulation checks that no control output is unknown after reset.

9 Floorplan
===========

9.1 Outline
-----------

The outline is a rectangle of 1.6:1 with its long edges north and south. The
starting utilization of 52% counts the cell area of the scan netlist and the
macro area over the core area, which gives the core below.

=====================================  ========================
Quantity                               Value
=====================================  ========================
Standard cells, estimate               7,500 um2
Macros                                 2,715.3 um2
Sum                                    10,215.3 um2
Core at 52%                            19,644.9 um2
Width x height at 1.6:1                177.3 x 110.8 um
On the grid (3,278 sites, 411 rows)    177.012 x 110.970 um
Utilization on the grid                52.0%
=====================================  ========================

The cell area assumes 0.15 um2 per cell on average. The trial synthesis set
the figure, and the outline was frozen at RTL freeze. Sites are 0.054 um wide
and rows 0.27 um high.

The RTL was first frozen at the commit that brought the tracker rules of the
protocol model check and ``SLOTS`` = 20 ("Tracker rules from the model check;
SLOTS = 20"), with a scan netlist of 8,274 um2 (47,401 cells) and a core of
183.87 x 115.02 um. The second review of the plan (*Guingamp-CTE design
review*, section 2) changed the architecture: results are aligned to their
samples, and reads carry their values. The RTL was frozen again at the commit
that brought that change ("Results aligned to their samples, untracked class,
link-ordered reads, gap bit"). Its scan netlist holds 241 um2 more, which
would raise the starting utilization of the first outline to 53.1%, so the
floorplan script sized the outline again at 52%. It grew by 2.0 um in width
and 1.08 um in height, and is frozen as below. From then on an RTL change
needs a reason from a report, a review or a failing test, and the floorplan
script holds the outline at the frozen figures. The clock gates split after
the clock report of run W4 add 25 um2, which gives 52.16% on this outline.

=====================================  ========================
Frozen outline                         Value
=====================================  ========================
Scan-netlist cells                     8,515 um2 (47,904 cells)
Macros                                 2,715.3 um2
Core                                   185.87 x 116.10 um, 21,579 um2
Die                                    188.03 x 118.26 um, 22,236 um2
Core aspect ratio                      1.601:1
Starting utilization                   52.0%
=====================================  ========================

9.2 Regions
-----------

The data flow runs west to east, and the core is divided into three regions
of full height. Each is sized by cell area so that no local density exceeds
60% after placement. The table below gives each region as planned, with its
estimate at 0.15 um2 per cell.

=======  ============  ==============================================  =======  ==========  =========  =======
Region   x (um)        Contents                                        Cells    Cells um2   Free um2   Density
=======  ============  ==============================================  =======  ==========  =========  =======
west     0 to 52       lane registers, ingress, condition match        20 k     3,000       5,770      52%
bank     52 to 140     router queues, eight banks and their macros     21 k     3,150       6,898      46%
east     140 to 177    class match, sequencer, FIFO and its macros,    6.8 k    1,020       3,505      29%
                       output flops
=======  ============  ==============================================  =======  ==========  =========  =======

Free area is the region less its macros with their halos. The bank region is
four columns of 22 um. Each column holds, from the west, 11.64 um of bank
logic, a halo of 1 um, the 8.36 um macro and a halo of 1 um. One bank's logic
(1.5 k cells, 225 um2) beside its macro and halo (11.64 x 34.6 um) is at 56%,
which is the tightest spot of the plan. The band between the two macro rows is
110.97 - 2 x 33.6 = 43.8 um high and holds the router's queues at about 37%.
The trigger domain sits at the south edge by its pins.

On the frozen outline the floorplan script keeps the bank region at 88.0 um
and shares the rest of the core width between the west and east regions in
the planned ratio of 52 to 37. The regions are then 57.2, 88.0 and 40.7 um
wide, and the bank region runs from x = 58.26 to 146.26 um, counted from
the west edge of the die.

9.3 Macro placement
-------------------

The macros are placed as below, each with a halo of 1 um. Each x is the
macro's west edge in um from the lower left corner of the die.

=====================  =========================================================  ===========  ============
Macros                 Position                                                   Orientation  Pins
=====================  =========================================================  ===========  ============
4 tracker banks        north row, flush with the north edge, at x = 70.902,       R0           west, M4
                       92.880, 114.912 and 136.890
4 tracker banks        south row, flush with the south edge, at the same x        R0           west, M4
2 FIFO macros          east region at x = 157.032, one flush with the north       R0           west, M4
                       edge and one with the south edge
=====================  =========================================================  ===========  ============

Each bank's logic sits in the channel west of its macro. The queue heads run
from the band to the banks, and the bank results run east to the class match.

9.4 Pins
--------

Pins are placed by script in bus order, as below.

======  ==========================================================  =====  =======
Edge    Ports                                                       Count  Layers
======  ==========================================================  =====  =======
west    ``lane0`` to ``lane3`` valid and message, lane 0 northmost  388    M4, M6
east    ``evt_valid``, ``evt_data``, ``evt_ready``, ``trig_line``   138    M4, M6
south   ``bp_trig_in``, ``bp_trig_out``, ``core_clk``,              29     M5, M7
        ``trig_clk``, resets, ``scan_en``, ``scan_in``,
        ``scan_out``
======  ==========================================================  =====  =======

The west edge pins run from y = 116.172 to 2.064 um, a mean pitch of
114.108 / 387 = 0.295 um per pin, which is more than six M4 tracks.
``core_clk`` enters at the middle of the south edge. Pins on M7 keep off the
reserved M7 tracks.

9.5 Power grid
--------------

The power grid uses the layers below.

=========  ==============================================================
Layers     Use
=========  ==============================================================
M1, M2     rails along the rows
M5         straps, also across the macros' M4 supply pins
M6, M7     vias only, none on a reserved M7 track
M8, M9     mesh, the supply of the block
=========  ==============================================================

The static IR drop is at most 3% of 0.63 V, which is 18.9 mV on each rail.
The block has no hardened partitions, so the figure is not shared out within
it. The ten macros are taken at
1.5 mW each, which is 15 mW or 23.8 mA on each rail at 0.63 V. The cell power
comes from the activity of the sustained workload run.

9.6 Routing layers
------------------

Signals route on M1 to M7, and M8 and M9 carry only the power grid. The
macros block M1 to M4, so signals cross them on M5 to M7. Every fourth M7
track is reserved, which over the 177 um width is about 691 of the 2,766
tracks at 64 nm pitch. Clock nets above the leaf buffers route on M6 and M7.

10 Clock tree
=============

core_clk enters at the middle of the south edge. A root buffer drives a trunk
north up the middle of the block on M7, which climbs past the macros because
they block only M1 to M4. Branches on M6 lead to the leaf buffers of each
region. Every clock gate drives a light load, followed by a leaf buffer, so
no gate drives more than about 64 registers. trig_clk has a small tree by the
south edge.

In shift mode both clocks come from one source (section 8), so the crossings
are timed there as synchronous paths, through the D pins of the
synchronizers' first stages, which scan does not select. trig_clk passes a
chain of BUFx2 cells ahead of its tree, matched to the insertion of the
trigger domain's own core_clk registers, and every first stage that a
register drives has two BUFx2 in series at its D pin. The chain sets the
offset of the two clocks, and the buffers give each direction a hold margin
of its own (about 23 ps or more at FF), so that a change of the tree cannot
close the window between them (*Guingamp-CTE closure runs*, section 3).

The plan put every clock gate at one level of the tree, with a matched delay
on the ungated leaves. In the layout the tree builder balances the branch
behind each gate against the rest of the tree instead, and it puts a gate
with a larger branch one or two levels higher. The gates therefore sit at
depths 2 to 4. Bringing them all to the most common depth put a buffer ahead
of every higher gate, which delayed exactly the registers with the longest
branches and gave 82 ps of skew at SS (run W4), so the builder's depths are
kept.

The insertion delay of core_clk is budgeted by stage at SS as below.

=====================  ======
Stage                  ps
=====================  ======
trunk and branches     200
clock gate             45
leaf buffer            60
margin                 45
total                  350
=====================  ======

Insertion is at most 350 ps and skew at most 80 ps at every corner, to match
the flit decoder and the capture controller. SLVT clock buffers are the
fallback, and they count in the SLVT share.

The macro clock pins hang on the register tree and are clocked at least 40 ps
ahead of the bank flops at FF. That lead covers most of the macros' hold time
of 55 ps (est.) on the write address, data and enable. Hold buffers on the
write address and enable cover the rest, and 25 ps of the tracker loop is set
aside for them.

11 Manufacturability rules
==========================

The three rules below are generated at build time from the installed kit and
only tighten it. The project's own check reports all three on the routed
database, and the block passes with zero violations.

====  ==========================================================================
Rule  Requirement
====  ==========================================================================
1     Clock nets above the leaf buffers route on M6 and M7 only, apart from
      the vias to their pins.
2     Every cell with six or more signal pins, and every clock gate, has one
      site (0.054 um) of padding on each side.
3     Every fourth M7 track (pitch 64 nm) stays free over the whole block.
====  ==========================================================================

12 Budgets
==========

12.1 Tracker loop
-----------------

The tracker update is the one loop that cannot be pipelined. It runs from the
macro clock through the read data, the update logic and back to the write
pins of the same macro, and its budget at SS is given below.

=================================================  ======
Step                                               ps
=================================================  ======
SRAM clock to output, 218 ps plus 10% (est.)       240
tag and forward compare, select                    150
transition lookup and legality                     250
write-data mux and wire to the macro               150
hold buffers on the macro inputs                   25
SRAM setup, 50 ps plus 10% (est.)                  55
setup uncertainty                                  35
margin for OCV and wire                            271
period                                             1,176
=================================================  ======

The logic has 550 ps and the margin is 23% of the period. The two SRAM steps
rest on typical-only views, so the loop is closed on an estimate until a
characterized model exists.

12.2 Ports
----------

Port budgets count from the mean clock arrival at the registers. Every input
is driven by ``BUFx4_ASAP7_75t_L`` and every output drives 5 fF. The time left
inside the block is the period less the external delay and the setup
uncertainty of 35 ps, as below.

============================================  ========  =========  ==================  =========
Ports                                         Clock     Period ps  External delay ps   Inside ps
============================================  ========  =========  ==================  =========
lanes, ``evt_ready``                          core_clk  1,176      470 in              671
``evt_valid``, ``evt_data``, ``trig_line``    core_clk  1,176      530 out             611
``scan_in``, ``scan_out`` (func)              core_clk  1,176      470 in, 530 out     671, 611
``bp_trig_in``, ``bp_trig_out``               trig_clk  6,400      3,200 each way      3,165
all scan ports (shift)                        both      10,000     3,000 each way      6,965
============================================  ========  =========  ==================  =========

``scan_in[7]`` is on trig_clk in func mode, where 470 ps leaves 5,895 ps.
``evt_ready`` reaches the output register's load enable and the FIFO
macros' read pins within its 671 ps. The macros' setup of 55 ps (est.)
leaves 616 ps for the port wire and the read select. Every other data input
has one flop behind it (clocks, resets and ``scan_en`` aside), and every
output is driven straight from a flop.

12.3 Other budgets
------------------

The remaining targets and the figures derived from them are given below.

=========================  =====================  ===================================================
Target                     Limit                  Derived figure
=========================  =====================  ===================================================
Latency to trigger line    11 cycles              10 edges for every message
Throughput                 3.98 msgs per cycle    3.995 at 0.133% drops (queueing estimate)
Utilization                52% at start           core 177.0 x 111.0 um
Local density              60%                    56% beside a bank macro, the tightest planned spot
core_clk insertion         350 ps                 200 + 45 + 60 + 45 ps by stage
core_clk skew              80 ps                  branches behind gates balanced by the tree builder
Static IR drop             3% per rail            18.9 mV per rail
SLVT share                 35% of cells           17,500 cells at 50,000
Crossings, reset pins      1.176 ns               one core_clk period
Hold uncertainty           8 ps                   at SS and FF
=========================  =====================  ===================================================

13 Protocol model check
=======================

The coherence tracking is model-checked in Murphi, outside CI, under
``make model``. A message model has a host and a device exchange CXL.cache
and CXL.mem messages with back-invalidate, BIConflict and BIConflictAck
included, while a monitor applies the tables of release 1.4 in
*Guingamp-CTE interface*, sections 3.1 and 3.2. It runs once for CXL.cache,
twice for CXL.mem (a device that answers reads with MemData alone and one
that adds Cmp-S or Cmp-E) and twice with an entry that can lose its state at
any time, as replacement, the overflow map and the clearing sweep make it. A
pipeline model steps one tracker bank edge by edge. The results of
``make model`` on this machine on 2026-12-21 are below and are given in full
in *Guingamp-CTE protocol model check*. No run reaches either completion row
that release 1.4 made illegal.

==========================  ==============================================  ==========================
Run                         Properties                                      Result
==========================  ==============================================  ==========================
cxl_messages_cache          no legal message flagged, monitor equals the    pass, 1,491,839 states,
                            caches, every transaction completes             5,993,407 rules, 79 s
cxl_messages_mem_single     the same for CXL.mem, host side bounded, every  pass, 1,608,829 states,
                            open MemInv checked                             7,367,694 rules, 117 s
cxl_messages_mem_paired     as cxl_messages_mem_single                      pass, 3,193,256 states,
                                                                            14,754,377 rules, 223 s
cxl_messages_forget         no legal message flagged and every known side   pass, 14,246,704 states,
                            right while entries lose their state, every     76,735,630 rules, 234 s
                            row used
cxl_messages_forget_single  as cxl_messages_forget, for the device that     pass, 5,927,520 states,
                            answers reads with MemData alone                31,479,895 rules, 107 s
bank_pipeline               known entry equals the per-line reference,      pass, 1,569,117 states,
                            forwarding, overflow, recovery                  25,105,872 rules, 60 s
==========================  ==============================================  ==========================

The message model first found eight rows of the transition table that
flagged legal runs (silent drops, the silent write from E to M, the missing
order between the D2H channels, a MemWr that keeps a shared copy, and reads
answered by MemData together with Cmp-S or Cmp-E). The pipeline model showed
that the first overflow rule let a message queued before a drop clear the
overflow bit. It also showed that a message that recovered an unknown entry
could guess its own side wrong, so a legal link was flagged. The unknown bit
of each side and recovery only by messages that fix a whole side resolve
that, and a BIRsp recovers nothing because of the early conflict.

After release 1.0 the model found that a host which resolves a BISnp meeting
its own MemInv with BIConflict gives a legal link that release 1.0 flags.
MemRdS, MemData, MemInv for E, BISnpInv, BIConflict, BIConflictAck, BIRspI
and Cmp-E gave the Cmp-E class 15, because the MemInv was not recorded as
outstanding and the BIRspI had set H = I. Release 1.1 marks an outstanding
MemInv with A and O, which its completion clears, and keeps H until the
completion (*Guingamp-CTE interface*, section 3.5). Every run passes with
that host and these rows, and a variant run outside ``make model`` still
finds the trace with the rows of release 1.0. A MemWr that keeps E is left
out of ``make model``, because it brings the CXL.mem runs past the
five-minute limit. A second variant run covers it, cut down to leave out the
completion check, the host's BIConflict for a MemInv, and CXL.cache and the
row covers from its run with forgetting. Each counterexample
is a directed testbench case in tests/cases, those of release 1.1 through
the patch series in eco/.

14 Verification and sign-off
============================

The self-checking testbench is written from this specification and
*Guingamp-CTE interface* by an author other than the RTL's. A SystemVerilog
reference model predicts every record and trigger line. The testbench has at
most 12 runs, together under 40 s, and its sustained workload run measures the
throughput and gives the activity for power. The faults found in the review of
this plan, and the run that covers each, are kept in *Guingamp-CTE design
review*.

Sign-off checks the rest, and the project's own scripts cover what it does not
measure: the three manufacturability rules, utilization, insertion and skew,
the SLVT share, the floorplan and scan settings, the scan shift simulation and
the four-state simulation after reset.

15 Release 1.1
==============

Release 1.0's RTL, testbench, test cases, macro models, constraints and
design description are frozen. Release 1.1 changes the transition table so
that an outstanding MemInv is recorded (*Guingamp-CTE interface*, section
3.5), and is built as a functional ECO on release 1.0's routed database.
Every change to the frozen sources is a patch in eco/, applied in order to a
copy in build/eco/src, and the design description of the copy names its
sources. The patches are listed below.

=====  =========================================================  ===================
Patch  Change                                                     Files
=====  =========================================================  ===================
0001   MemInv sets A and O and keeps H, completions clear both    transition, legality
                                                                  and bank RTL
0002   the same rows in the reference model                       reference model
0003   directed cases on every lane, judged at the ports          testbench
0004   new and updated cases, generated case file                 tests/cases
=====  =========================================================  ===================

The patched RTL is synthesized by the same script as release 1.0. The
functional patch compares the routed netlist of release 1.0 with that
netlist. Both are simulated from the same random values at the registers,
macro outputs and input ports, and every cone output of the eight banks
whose values agree is also proved equal by an SMT solver. A cone output that
differs is rebuilt from the patched netlist, reusing every routed net that
is proved to carry the same function or its complement, and the cells that
then drive nothing are removed. The ECO stage applies these edits to the
filled database, places each new cell at the mean place of the cells on its
nets and legalizes it with every release 1.0 cell locked, routes the
touched nets incrementally, repairs setup to 10 ps and slew, and fills. Hold
is repaired only below 5 ps, because a hold round above that pads thousands
of endpoints. Ports, pins, pin order, outline, macros and the clock tree are
unchanged, and sign-off checks this against release 1.0's routed layout
(signoff/cte_eco.toml, [frozen]).

`make signoff` and `make release` build release 1.0 and then the ECO, and
sign off both, together with the 900 MHz grade of section 16.

16 Release 1.2, the 900 MHz grade
=================================

Release 1.2 runs core_clk at 900 MHz (1,111 ps) with release 1.1's function
and cycle behaviour, in release 1.1's outline and with its pins and pin
order. Every other limit of this specification is kept: the corner, the
uncertainty, insertion and skew, the absolute port budgets, the SLVT share,
the static drop, the three rules, four messages per cycle and the 10 cycles
from message to trigger line.

The grade is built from release 1.1's patched copy (section 15) and has its
own functional constraints (constraints/func_900.sdc), which differ from
release 1.1's only in the period and the bound of the crossings and resets.
Shift mode keeps its constraints. Synthesis runs at the new period, and the
layout runs the stage scripts of release 1.0 into its own build folder, with
an options file where it differs; at 900 MHz it sets none. The floorplan,
pins, grid, macro places and tree method are release 1.0's. Sign-off
(signoff/cte_900.toml) compares ports, pins, pin order and outline with
release 1.1's routed layout.

The paths below 65.4 ps at 850 MHz, their causes and the planned levers
are in the record of the grade, with the trials. Resynthesis at the new
period closed every group: the tracker loop, whose ECO cells had been its
cause, gained about 135 ps, and the grade's worst setup path is the
``evt_ready`` input (+44.3 ps at SS). The RTL is unchanged. The hand-off
views are the grade's.

17 Release 1.3, spare cells
===========================

Release 1.3 is the 900 MHz layout of release 1.2 with groups of spare cells
added, so that a later logic fix can be made in the metal layers alone. Its
function, clock, outline, pins and pin order are release 1.2's, and every
limit of this specification is kept. The spares are unused logic: their
inputs are tied and their outputs are open, apart from the spare flops,
which are clocked and stitched into the scan chains.

17.1 Insertion
--------------

The spares are inserted into release 1.2's routed database, ahead of its
fill, with every release 1.2 cell locked in place. The routed layout is the
one that was signed off, so each of its paths keeps its cells, places and
most of its wires, and only the nets that the router moves for the new
connections change. A fresh build with the spares placed first would move
every cell and repeat the closure of the grade. Sign-off compares ports,
pins, pin order, outline and placement with release 1.2's routed layout
(signoff/cte_spare.toml, [frozen]).

The spare stage places each group at its centre and legalizes the spares
into the free sites beside it, with the padding rule applied and every
release 1.2 cell locked, connects the ties, the clocks and the chains, and
routes the new and changed nets incrementally. Setup below 10 ps and hold
below 5 ps would be repaired, as in the ECO stages, with every cell held
untouchable so that the repair can only add buffers. Release 1.3's layout
needed no repair. The fill and the views follow the release 1.0 scripts.

17.2 Reach
----------

A fix that changes the logic of a path puts a spare on it. Where it
replaces one cell of the path, the cell before the spare drives the wire
out to it, the spare drives the wire back, and the next cell sees the
spare's slower edge. The delay that this detour adds was computed at SS
with the kit's Liberty on a chain of LVT AO21x1 cells, the commonest cell
of the release 1.1 ECO, with 0.173 fF/um and 32 ohm/um (the platform's
signal wire values), one input pin on each leg, and 5% added for OCV. The
table below gives it for a spare of the path's own flavour and for an RVT
spare in place of an LVT cell, whose own delay is 8.8 ps longer.

============  ==================  ==================
Distance um   LVT spare, ps       RVT spare, ps
============  ==================  ==================
5             12.9                14.6 + 8.8
8             20.0                22.8 + 8.8
10            24.8                28.4 + 8.8
12            29.7                34.0 + 8.8
15            36.8                42.0 + 8.8
============  ==================  ==================

The thinnest families of the grade (*Guingamp-CTE 900 MHz speed grade*,
section 2.1) are the ``evt_ready`` input to the FIFO counter at +44.3 ps and
the range compares at +45.3 ps at SS, by sign-off's timing. Their cells are
LVT and RVT. Spares are therefore LVT, which the specification does not cap,
and the greatest distance from any cell to the nearest spare of each type of
the small mix (section 17.4) is 12 um, Manhattan. A replacement there then
keeps 14.6 ps. A fix that adds an LVT AO21x1 at 12 um pays 56.1 ps in all
(26.3 ps for the cell alone), which fits the sequencer (+81.1 ps), the
tracker loop (+104.0 ps) and every family above about 66 ps, but not the two
thinnest families, where a fix must replace a cell. The flow's timer, which
has no reconvergence pessimism removal, reads these families about 11 ps
lower than sign-off, so a metal-only stage is judged by sign-off.

17.3 Groups
-----------

Groups are placed by the data flow first, and then wherever a cell is still
out of reach.

======================  ======  ================================================================
Groups                  Count   Centre
======================  ======  ================================================================
Bank                    16      two for each bank, at the centres of the lower and upper half
                                of its update-stage registers (message, kind, forwarding entry
                                and result), beside its register file
Ingress                 1       lane registers and port fields of the ingress
Range compares          1       condition match registers
Router                  1       queue entries
Alignment               1       alignment stages between the banks and the class match
Class match             1       class match registers
Sequencer               1       sequencer registers
FIFO                    1       event FIFO and output registers at the east edge
Trigger domain          1       trig_clk registers at the south edge
Reach                   about   each at the point of a 2 um grid, off the macros and their
                        155     halos, that brings the most cells out of reach within 10.5 um
                                of its centre
======================  ======  ================================================================

Reach is measured after the spares are legalized, from each cell to the
nearest placed spare of each type of the small mix, by a Manhattan distance
transform over bins of 0.5 um. Groups for reach are planned at 10.5 um from
their centres, which leaves room for their own spread, and a round with a
plan 1 um shorter follows for any cell still beyond 12 um. The release 1.2
picture shows free sites over the whole core. Density in 10 um bins is 55 to
68% in the west region and in the band between the macro rows, 25 to 65%
beside the register files and 30 to 40% in the east region, and the corners
hold almost no cells. A bank group beside its register file spreads over
up to about 14 um, which the reach measurement takes into account.

17.4 Mix and size
-----------------

The mix follows what fixes in this block are made of. The release 1.1 ECO
added 600 cells, mostly inverters, AO21, AO32, AND3 to AND5, OR2, OA21,
OA211, AO331, AO332, OA332 and a few AOI and OAI cells. The sample fix is
one changed row of the transition table in every bank: RspSHitSE is also
accepted while the device holds the line in M, and takes the device to S.
Its trial synthesis (``make spare-trial``: release 1.1's patched RTL with
that row changed, synthesized at 1.111 ns and compared with release 1.2's
routed netlist by the functional patch of section 15) changes 12 cone
outputs in each bank, seven bank registers and five write data inputs of
the register file. It adds 392 cells and removes 209, between 46 and 53
added in each bank. The trial stays in the build folder and is not part of
the RTL.

Each bank has two bank groups. A bank group holds, for every type, the
largest count that the sample fix takes in any one bank (89 cells in 26
types), plus an XOR2 and a buffer, so that either group alone holds any
bank's fix and the two give it a margin of two. Every other group holds the
small mix. All spares are LVT.

============  ====================================================================  =======
Group         Cells                                                                 Count
============  ====================================================================  =======
Bank          11 INVx1, 8 AO21x1, 8 AO32x1, 6 OR2x2, 5 AND2x2, 5 OR3x1, 4 OA21x2,   91
              3 each of AND3x1, AND5x1, AO332x1, NAND2x1, NOR2x1, OA211x2,
              OA331x1, OA332x1 and OAI21x1, 2 each of AND4x1, AO221x1, AO331x1,
              AO33x2 and OA33x2, 1 each of AOI21x1, OA222x2, OA22x2, OR4x1,
              OR5x1, XOR2x1 and BUFx2
Small         2 INVx1, 1 each of BUFx2, NAND2x1, NOR2x1, AO21x1, OAI21x1, AO32x1    9
              and XOR2x1
Spare flops   SDFHx1, four for each scan chain, in data flow groups with at least   32
              20 of the chain's members within 10 um first, then in the groups
              nearest most of its members
============  ====================================================================  =======

In the trial of the stage the 179 groups hold 3,649 cells, tie cells
included, and 328 um2, 1.5% of the frozen core of 21,579 um2 and 3.4% of
the cell area. The starting utilization is 52.2% on the scan netlist without
the spares, as the floorplan check judges it, and 53.7% with them. The
outline is frozen, so the spares take free sites and leave the outline and
the starting figure of the specification as they were.

17.5 Connections
----------------

Every spare input is tied low by a TIELOx1 of its group, each driving at
most 16 inputs, and every spare output is open. A spare flop is stitched
into its chain ahead of the nearest member of that chain that an ungated
leaf of core_clk clocks, and is clocked by that leaf, so it is on the clock
tree and the clock report judges its insertion and skew with the other
registers against 350 and 80 ps. The member's scan input net feeds the
spare, the spare's QN feeds the member, and its SE is the member's, so both
new links see the skew of one leaf. Its D is tied low. It has no reset,
because every register of the block resets synchronously through its D
logic, which a fix builds from spare gates. Each chain grows by four flops,
so the chains stay equal within one flop. Chain 7 takes its spares only
among its core_clk flops behind the lockup latch, so its order of trig_clk
flops, latch and core_clk flops stays. The shift simulation and the
floorplan check judge the spares with the rest of the chain.

Every spare instance is named ``spare_GROUP_TYPE_N`` (ties
``spare_GROUP_tie_N``, their nets ``spare_GROUP_tie_N_net``), so that scripts
find them by query and a later frozen comparison can name them with one
pattern. The three rules apply to the spares as to every other cell: cells
with six or more signal pins get one site of padding on each side at
legalization, the new nets are leaf nets or signal nets, and the router
keeps off the reserved M7 tracks.

18 Release 1.4, metal-only ECO
==============================

Release 1.4 flags the two completions that release 1.1 accepted from no
legal link (*Guingamp-CTE interface*, section 3.6). It is made as a change
of the metal layers of release 1.3's routed layout: the new logic takes
free spare cells, every cell, tie and filler of release 1.3 keeps its
master and place, and the base layers, the clock tree, the outline, the
pins and their order are release 1.3's. Every limit of the 900 MHz grade is
kept. The function of the change was checked first by the protocol model
(section 13), which finds no legal link of its message model that reaches
either row. That model's host sends no read answered by Cmp and never has
two requests of a line outstanding, so the change rests on the link
assumptions of *Guingamp-CTE interface*, section 3.6. Its variant with a
MemWr that keeps E passes only as cut down (section 13).

18.1 Patches
------------

The patch series of section 15 goes on from 0005. Release 1.4's sources
are release 1.0's with 0001 to 0008 applied, in build/cte_metal/src, while
releases 1.1 to 1.3 keep applying 0001 to 0004.

=====  =========================================================  ===================
Patch  Change                                                     Files
=====  =========================================================  ===================
0005   Cmp-S with nothing outstanding legal only from H = S, Cmp  transition RTL
       with one of A and O illegal
0006   the same rows in the reference model                       reference model
0007   random legal traffic sends neither completion              testbench
0008   directed cases on every lane, updated cases, generated     tests/cases
       case file
=====  =========================================================  ===================

Patch 0005 leaves release 1.1's sum of rows as it was and takes the two
rows out of it with a term of its own. The sum, the term and the result
are kept as nets by synthesis, so that the functional patch can find the
sum in the routed layout.

18.2 Difference
---------------

The patched RTL is synthesized at 1,111 ps by the grade's script and
compared with release 1.3's routed netlist by the functional patch of
section 15. Eight cone outputs change in each bank, the same in all eight:
four bits of the forwarding entry and the two register file write data bits
that carry them, and two result bits of the class. Rebuilt cone by cone,
the change adds 251 cells and removes 171, 31 or 32 in each bank, against
392 and 209 for the sample fix of section 17.4. The rebuilt cones reach
back to the table's inputs, because every cone that the sum of rows feeds
is rebuilt.

18.3 Mapping
------------

The patch that the stage applies is taken from a second synthesis of the
same RTL onto the masters of the spares alone (every other combinational
cell barred), so that each new cell has a spare of its master and flavour.
Before the cones are compared, the routed net that carries release 1.1's
sum in each bank, and its complement, are proved equal to the kept sum by
the SMT solver, and their loads move to the new result, which is built
from routed nets wherever one carries the function needed. The inverter
between the two nets stays as it is. Every cone output then equals the
patched netlist's, by simulation and by proof in the banks. An inverter of
the patch behind an AND or OR of the patch becomes a NAND or NOR of the
gate's inputs, one gate level less on the tracker loop (11 in all), and
the patch is checked to read no net that nothing drives. It adds the cells
below, 39 moved pins included, and removes none.

==========  ===  ===  ===  ===  ===  ===  ===  ===  =====
Master      B0   B1   B2   B3   B4   B5   B6   B7   All
==========  ===  ===  ===  ===  ===  ===  ===  ===  =====
INVx1       1    3    2    0    2    2    2    3    15
NOR2x1      2    1    0    2    2    2    2    1    12
AND2x2      1    0    2    1    2    1    1    2    10
NAND2x1     1    1    2    1    2    1    1    1    10
OR2x2       1    0    1    1    0    1    1    1    6
AO33x2      1    0    0    0    0    1    1    1    4
OR4x1       0    1    1    0    0    0    0    0    2
AO32x1      0    0    0    1    1    0    0    0    2
AO331x1     0    1    0    0    0    0    0    0    1
AO221x1     0    0    1    0    0    0    0    0    1
All         7    7    9    6    9    8    8    9    63
==========  ===  ===  ===  ===  ===  ===  ===  ===  =====

Each new cell is placed, for the choice of its spare, at the mean of the
cone outputs it feeds and of the pin of each of its routed nets nearest
them, and takes the nearest free spare of its master (scripts/spare_near.tcl),
banks in order of their worst slack. A spare whose tie net has wires on a
frozen layer (section 18.4) is not taken. No cell is freed by this patch.
A cell that a later change frees keeps its place with its inputs on their
nets and its output open, like a spare, and a later fix may take it once
its inputs are moved.

The estimate below gives, for each bank, the spares taken, the longest
wire from a new cell's place to its spare, the worst setup slack at SS of
the pins whose loads move, before the change, and that slack less the
detour of the longest wire, measured on a spare by the flow's delay
calculator as for the sample fix. It prices neither the new gates in
series nor the new loads on the nets that gain a pin, which sign-off
times.

====  ======  ===================  =========  =========  =========
Bank  Spares  Groups               Wire, um   Slack, ps  Estimate
====  ======  ===================  =========  =========  =========
0     7       bank0b               5.27       189.6      180.4
1     7       bank1b, bank2b       6.37       249.5      238.4
2     9       bank2b               5.16       137.5      128.5
3     6       bank3b               3.52       122.3      116.0
4     9       bank4a               5.14       155.0      146.1
5     8       bank5a               4.71       212.4      204.2
6     8       bank6a               4.10       170.9      163.6
7     9       bank7a, bank7b,      9.44       112.8      96.7
              area108
====  ======  ===================  =========  =========  =========

18.4 Masks
----------

The estimate's wires are 3.5 to 9.5 um long, which M2 to M4 carry. The nets
that lose a pin (the ties of the spares taken and the nets whose loads
move) are routed again on M2 to M5, as some of them were, and a net that
only gains a pin keeps its wires and gets a new branch. The change
therefore takes M1 (the vias' pads at the pins) to M5 and the vias V1 to
V4. The layers above, V5 to M9, with the clock layers M6 and M7, are left
as they are and frozen in sign-off. A net with wires on M6 or above may
gain a pin, and keeps its wires, but may not lose one. The router shifts
neighbouring wires to make way, so every other net within 10 um of the
change is held for the route as special wiring, a copy of its own shapes,
and is given its own wires back afterwards. A trial that froze M5 as well
(only M2 to M4 for the change) still put the new branches of nets with
wires on M5 there, so M5 is part of the change.

18.5 Repair
-----------

No cell can be added, removed, resized or moved. Setup below 10 ps and
hold below 5 ps at the flow's timer, the thresholds of the other ECO
stages, would call for repair with spare buffers and inverters, by moving a
cell of the patch onto a nearer spare and by routing again. The flow's
timer reads release 1.3 about 10 ps below sign-off (33.1 against 43.6 ps).
The change meets both thresholds, so no repair round is written and the
stage stops if a later change does not.

18.6 Ties and fill
------------------

A spare input that goes into use leaves its tie net, and a tie left
without a load loses its net, so its output is open. Release 1.3's filler
cells stay where they are, and the stage does not fill again.

18.7 Stage and sign-off
-----------------------

The stage (flow/metal.tcl, `make metal-final`) reads release 1.3's filled
database as make rebuilds it, rewires the changed cones onto the spares,
routes the changed nets incrementally, and writes the database, DEF and
netlist into build/cte_metal, and the GDS. Sign-off (signoff/cte_metal.toml)
includes the grade's locked limits, takes release 1.3's modes and
constraints and the patched RTL's netlist, and compares ports, pins, pin
order, outline, base layers, the clock tree and the layers V5 to M9 with
release 1.3's routed layout. Its goals hold cells added, removed, resized
and moved at zero, and the nets rerouted at 250 at most: the estimate's
patch makes 63 new nets, takes pins off 61 and puts pins on 70 more.
