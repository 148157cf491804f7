.. ===========================================================================
.. interface.rst  Guingamp-CTE ports, registers and formats
.. ===========================================================================

==========================================
Guingamp-CTE interface
==========================================

Guingamp-CTE watches one CXL link. It takes up to four decoded messages per
core cycle on its west edge, tracks the host-side and device-side state of
1,024 lines, and reports programmed conditions as trigger pulses and event
records on its east edge. This document gives everything that can be seen at
the ports: timing of each port, message and record formats, the
configuration registers, the transition table and the outcome wherever two
requests meet on one line or one resource. A testbench can be written from it
alone. It describes release 1.4. Section 3.5 lists the rows in which
release 1.1 differs from release 1.0, and section 3.6 the rows in which
release 1.4 differs from release 1.1, whose function releases 1.2 and 1.3
keep.

1 Ports
=======

All ports are listed in the table below. Times are in core_clk cycles unless
stated. The block has exactly these ports.

=================  =====  ===  ========  =====  ==========================================
Port               Width  Dir  Clock     Edge   Function
=================  =====  ===  ========  =====  ==========================================
``core_clk``       1      in   --        south  core clock, 850 MHz
``trig_clk``       1      in   --        south  backplane trigger clock, 156.25 MHz
``core_rst_n``     1      in   async     south  core domain reset, active low
``trig_rst_n``     1      in   async     south  trigger domain reset, active low
``lane0_valid``    1      in   core_clk  west   message valid, lane 0 (lanes 1 to 3 alike)
``lane0_msg``      96     in   core_clk  west   decoded message, lane 0 (lanes 1 to 3 alike)
``evt_valid``      1      out  core_clk  east   event record valid
``evt_data``       128    out  core_clk  east   event record
``evt_ready``      1      in   core_clk  east   capture controller ready
``trig_line``      8      out  core_clk  east   trigger lines, one-cycle pulses
``bp_trig_in``     4      in   trig_clk  south  backplane trigger inputs
``bp_trig_out``    4      out  trig_clk  south  backplane trigger outputs
``scan_en``        1      in   --        south  scan shift enable, 0 in functional mode
``scan_in``        8      in   core_clk  south  scan chain inputs (``scan_in[7]`` on trig_clk)
``scan_out``       8      out  core_clk  south  scan chain outputs
=================  =====  ===  ========  =====  ==========================================

Every input except ``evt_ready``, the clocks, the resets and ``scan_en`` is
registered by one flop at the port. Every output is driven by a flop.
``evt_ready`` drives the load enable of the output register and the FIFO read
combinationally. ``scan_out`` is held low in the RTL, because the chains are
stitched in the layout.

The lanes are never stalled. A message is taken at every rising edge of
core_clk at which its ``laneN_valid`` is high. Lane order within one sample is
lane 0 first, then lanes 1, 2 and 3.

2 Message format
================

A message is 96 bits, laid out as in the table below.

========  =====  ====================================================
Bits      Width  Field
========  =====  ====================================================
[95:64]   32     timestamp
[63:50]   14     tag (register address in a configuration packet)
[49:10]   40     line address (write data in a configuration packet)
[9:5]     5      opcode
[4:2]     3      channel
[1]       1      direction: 0 host to device, 1 device to host
[0]       1      reserved, ignored
========  =====  ====================================================

The line address selects the bank (bits [2:0]), the index within the bank
(bits [9:3]) and the tag stored in the entry (bits [39:10]).

The channel and opcode codes are those of the flit decoder. The table below
lists them by direction and channel. The decoder presents BIConflict, which
CXL carries on M2S RwD, in the M2S Req group. An opcode that is not listed for its
channel (BISnpCur, BIRspE or MemWrPtl, for example) is a message that the
tracker cannot follow. It is not flagged: it has class 12 and sets the unknown
bit of its side (section 3.2).

===  =====  =============  ===============================================================
Dir  Chan   Channel        Opcodes
===  =====  =============  ===============================================================
1    0      D2H Req        0 RdCurr, 1 RdShared, 2 RdOwn, 3 CleanEvict, 4 DirtyEvict
1    1      D2H Resp       0 RspIHitI, 1 RspIHitSE, 2 RspSHitSE, 3 RspIFwdM
1    2      D2H Data       every opcode
1    3      S2M NDR        0 Cmp, 1 Cmp-S, 2 Cmp-E, 3 BIConflictAck
1    4      S2M DRS        0 MemData
1    5      S2M BISnp      0 BISnpInv, 1 BISnpData
0    0      H2D Req        0 SnpInv, 1 SnpData, 2 SnpCur
0    1      H2D Resp       0 GO-I, 1 GO-S, 2 GO-E, 3 GO-M, 4 GO-WritePull
0    2      H2D Data       every opcode
0    3      M2S Req        0 MemRdS, 1 MemRdA, 2 MemInv, 3 BIConflict
0    4      M2S RwD        0 MemWr
0    5      M2S BIRsp      0 BIRspI, 1 BIRspS
x    6      reserved       dropped and counted in ``LANE_DROPPED``
x    7      configuration  lane 0: configuration packet; lanes 1 to 3: dropped and counted
===  =====  =============  ===============================================================

A configuration packet on lane 0 has channel 7. Opcode 0 writes the register
whose address is in the tag field with the 40-bit line address field. Opcode 1
reads that register and returns a read-back record. Any other opcode is
refused and counted in ``REFUSED``. The direction bit of a configuration
packet is ignored.

3 Line state
============

Each tracked line has a host-side state H, a device-side state D and seven
outstanding-transaction flags. H is the state of the line in the host's caches
as seen on CXL.mem with back-invalidate. D is the state of the line in the
device's cache as seen on CXL.cache. Both use the encoding I = 0, S = 1,
E = 2, M = 3.

The entry is kept as two sides that no rule couples. The device side holds D
and the flags R, V and P, and is named by the CXL.cache channels (0 to 2 in
either direction). The host side holds H and the flags A, O, B and C, and is
named by the CXL.mem channels (3 to 5 in either direction). Each side has its
own unknown bit (section 3.2).

=====  ===========  ==============================================================
Flag   Name         Set by, cleared by
=====  ===========  ==============================================================
R      dev_req      device read request; cleared by its GO
V      dev_evict    device eviction; cleared by GO-WritePull or GO-I
P      host_snp     H2D snoop; cleared by the device's snoop response
A      host_rd      MemRdS or MemInv; cleared by MemData, Cmp-S or Cmp-E, and
                    by the Cmp of a MemInv
O      host_own     MemRdA (host ownership request) or MemInv; cleared by MemData
                    or Cmp-E, and by the Cmp or Cmp-S of a MemInv
B      bi_snp       BISnp; cleared by BIRsp
C      bi_conflict  BIConflict; cleared by BIConflictAck
=====  ===========  ==============================================================

A and O set together mark an outstanding MemInv, and its completion (Cmp,
Cmp-S or Cmp-E) clears both. MemData does not answer a MemInv. The table of
section 3.1 gives every change of B and C. A BISnp or BIRsp also clears C, and
BIConflict and BIConflictAck leave B set.

3.1 Transition table
--------------------

The table below gives the next state of a known entry for each message. It
follows the paired host-side and device-side states and the transition table
indexed by message and current state pair of *C3: CXL Coherence Controllers
for Heterogeneous Architectures* (section "Design: Semantic Request
Translation"), restricted to CXL.cache and to CXL.mem with back-invalidate.
Fields not named in the result keep their value. When none of a message's
rows holds, the transition is illegal.

==============  ==========================  ====================  =====
Message         Condition                   Result                Class
==============  ==========================  ====================  =====
RdCurr          always                      no change             0
RdShared        not R, not V                R set                 1
RdOwn           not R, not V                R set                 1
CleanEvict      D in {I,S,E}, not R, not V  V set                 3
DirtyEvict      D in {I,E,M}, not R, not V  V set                 3
GO-S            R                           R clear, D = S        2
GO-E            R                           R clear, D = E        2
GO-M            R                           R clear, D = M        2
GO-I            R                           R clear, D = I        2
GO-I            V and not R                 V clear, D = I        4
GO-WritePull    V                           V clear, D = I        4
SnpInv          not P                       P set                 5
SnpData         not P                       P set                 5
SnpCur          not P                       P set                 5
RspIHitI        P, D in {I,S,E}             P clear, D = I        6
RspIHitSE       P, D in {S,E}               P clear, D = I        6
RspSHitSE       P, D in {S,E}               P clear, D = S        6
RspIFwdM        P, D in {E,M}               P clear, D = I        6
D2H, H2D Data   always                      no change             0
MemRdS          H in {I,S,E}, not A, not O  A set                 7
MemRdA          H in {I,S,E}, not A, not O  O set                 7
MemInv          not A, not O                A, O set              9
MemWr           not A, not O                H = S                 9
MemData         O and not A                 O clear, H = E        8
MemData         A and not O                 A clear, H = S        8
MemData         not A, not O, H in {S,E}    no change             0
Cmp-S           A and not O                 A clear, H = S        8
Cmp-S           A and O                     A, O clear, H = S     8
Cmp-S           not A, not O, H = S         no change             0
Cmp-E           O and not A                 O clear, H = E        8
Cmp-E           A and not O                 A clear, H = E        8
Cmp-E           A and O                     A, O clear, H = E     8
Cmp-E           not A, not O, H in {S,E}    H = E                 0
Cmp             A and O                     A, O clear            8
Cmp             not A, not O                no change             0
BISnpInv        not B, not A, not O         B set, C clear        10
BISnpData       not B, not A, not O         B set, C clear        10
BISnpInv        not B, A or O               B set, C clear        14
BISnpData       not B, A or O               B set, C clear        14
BIConflict      B differs from C            B set, C set          14
BIConflictAck   C                           B set, C clear        14
BIRspI          B differs from C            B, C clear, H = I     11
BIRspS          B differs from C,           B, C clear, H = S     11
                H in {S,E,M}
==============  ==========================  ====================  =====

The device may drop a clean line and may write an E line to M without a
message, and D2H requests, responses and data have no order between them on
the link. The host may likewise drop a clean line silently. A MemRdS may be
answered by MemData together with Cmp-S or Cmp-E, and a MemRdA by MemData
together with Cmp-E, in either order, and the second of the pair has class 0.
These rows were settled by the protocol model check (*Guingamp-CTE protocol
model check*, section 3).

MemInv and MemWr carry a meta value in CXL that the message format does not
carry. A MemInv may release the line or gain it in S or E without data, and is
answered by Cmp, Cmp-S or Cmp-E. A MemWr may come from a host that keeps E,
keeps S or holds no copy, and is answered by Cmp. The tracker therefore
accepts both from any H, and H is not always the host's state. A MemInv
leaves H as it was until its completion, and Cmp-S then gives S, Cmp-E gives
E and Cmp keeps H, also where the host released the line. After a MemWr H is
S, also for a host that keeps E. H is I only after BIRspI, which the host
sends with no copy left, and nothing but a completion or MemData gives the
host a copy again. No host row gives M, so the rows of MemRdS and MemRdA,
which exclude H = M, hold on every H that a known side reaches. Every other
row that tests H asks only whether H is I, apart from the row of Cmp-S with
nothing outstanding, which asks whether H is S. That Cmp-S is the second message of a MemRdS that
MemData has answered, and the MemData set H = S, so none of the rows flags a
legal link. A Cmp answers only a MemInv or a MemWr.

A MemInv is an outstanding request until its completion, like a read. While
it is outstanding, a BISnp of the line is a snoop conflict (class 14), and
the host may resolve it with BIConflict. In an early conflict the host then
answers the BISnp from its state before the MemInv, which H still holds, and
the completion follows the BIRsp.

Some cases are not checked, because the entry records only one outstanding
BISnp and one outstanding request. A second BIConflict after a
BIConflictAck and a BIRspS that answers BISnpInv are accepted. A read counts
as answered at the first message of its pair, so a wrong second message, or
a message beyond the pair, is accepted wherever its row with nothing
outstanding holds. MemData after MemData, Cmp after the first message,
Cmp-E after Cmp-S or Cmp-E, and Cmp-S after MemRdS and Cmp-S are therefore
accepted. Cmp-S after MemRdA and MemData, after MemRdA and Cmp-E or after
MemRdS and Cmp-E is flagged, because each of these pairs leaves H = E. A
request sent before the second message is also accepted, and a completion
that then arrives for that request may be flagged in place of the request.
The entry does not record that a BIConflictAck came before the completion,
so a completion between BIConflictAck and the BIRsp of an early conflict is
accepted.

Class 14 is a snoop conflict: a back-invalidate snoop that meets an
outstanding host read, ownership request or MemInv (a read until the first
message of its answer), and the BIConflict and
BIConflictAck that resolve it. The host answers such a snoop either after its
request completes or with BIConflict. The device returns BIConflictAck either
after the request's completion (a late conflict) or before it, when it holds
the request behind its own BISnp (an early conflict). In an early conflict the
host answers the BISnp from its state before the request, and the request
completes after the BIRsp. The host sends its BIRsp only after the
BIConflictAck, so a BIRsp while C is set is illegal, as is a BIConflict with
no BISnp outstanding and a BIConflictAck with no BIConflict.
The tracker does not check that a request was outstanding when the BISnp
reached the host, because that request can cross the link after the BISnp.

A known transition never gives B clear with C set. That pair marks B and C
as unknown on a known host side (section 3.2), and the rows written
"B differs from C" accept both it and B set with C clear.

An illegal transition has class 15, leaves H, D and the flags unchanged and
sets the unknown bit of its message's side.

3.2 Unknown sides
-----------------

Both unknown bits of an entry are set by the clearing sweep, by allocation on
a tag miss and when the overflow bit of its index is set (section 5.3). An
illegal transition and a message with an unlisted opcode (section 2) set the
bit of their own side only. A message whose side is
known is checked by section 3.1. No check is made on an unknown side. The
messages below fix the whole state of their side, flags included, whatever
the line's history (H as section 3.1 gives it). Applied to an unknown side they give the result below and
clear that side's unknown bit. Every other message leaves an unknown side
unchanged and has class 12, and no message changes the other side.

======  ==============  =========================================  =====
Side    Message         Result                                     Class
======  ==============  =========================================  =====
device  GO-S            D = S, R, V and P clear                    2
device  GO-E            D = E, R, V and P clear                    2
device  GO-M            D = M, R, V and P clear                    2
device  GO-I            D = I, R, V and P clear                    4
device  GO-WritePull    D = I, R, V and P clear                    4
host    Cmp-S           H = S, A and O clear, B and C unknown      8
host    Cmp-E           H = E, A and O clear, B and C unknown      8
host    MemInv          H = E, A and O set, B and C unknown        9
host    MemWr           H = S, A and O clear, B and C unknown      9
======  ==============  =========================================  =====

The host sends no GO and no GO-WritePull while a snoop of the line is
outstanding, and the device never has a request and an eviction of one line
outstanding together, so R, V and P are clear once a GO has crossed. The host
has at most one request of a line outstanding, so A and O are clear after a
completion or a MemWr, and both set after a MemInv. A BISnp can cross the link before any of
these and reach the host after it, so B and C stay unknown until the next
back-invalidate message. A BIRsp recovers nothing, because in an early
conflict the host's request is still outstanding after it.

A request (RdShared, RdOwn, MemRdS, MemRdA) leaves its side unknown, because
the state that the requester still holds is not on the link. A replaced line
therefore allocates as unknown, is checked again on each side from that
side's next GO, completion or release, and is never flagged while a
side is unknown. These rules were checked by the protocol model with an entry
that can lose its state at any time (*Guingamp-CTE protocol model check*,
section 4.2).

3.3 Classes
-----------

Every tracked message produces one result with a 4-bit class, listed below.
Condition slots filter on it by their class mask. A message dropped at a full
bank queue (section 5.2) is not tracked, and its result has class 13.

=====  ======================================
Class  Meaning
=====  ======================================
0      legal, with no class of its own: RdCurr, D2H and H2D data, MemData,
       Cmp-S or Cmp-E with nothing outstanding (the second message
       of a read's pair), and Cmp with nothing outstanding (the completion of
       a MemWr)
1      device request
2      device grant
3      device eviction
4      device eviction done
5      host snoop
6      snoop response
7      host request
8      host grant
9      host release
10     back-invalidate snoop
11     back-invalidate response
12     unknown side or unlisted opcode, not checked
13     untracked, dropped at a full bank queue
14     snoop conflict, BIConflict, BIConflictAck
15     illegal transition
=====  ======================================

3.4 Entry layout
----------------

Each bank holds 128 direct-mapped entries of 64 bits, laid out as below.

========  =====  =============================================
Bits      Width  Field
========  =====  =============================================
[63]      1      device side unknown
[62]      1      host side unknown
[61:32]   30     tag, line address [39:10]
[31:30]   2      host state H
[29:28]   2      device state D
[27:21]   7      flags R, V, P, A, O, B, C (R in bit 27)
[20:12]   9      last message {direction, channel, opcode}
[11:0]    12     age, timestamp [28:17] of the last update
========  =====  =============================================

An update reads the entry of its index. When its tag differs, the line is
allocated: both unknown bits set, the new tag, H = D = I, no flags, the last
message {0, 7, 0} and age zero. Channel 7 is never tracked, so that code
tells a line allocated by the current message from one last updated by a
SnpInv. The transition then applies, and the entry is written back with the
message as last message and its timestamp bits [28:17] as age. The previous
last message and age, as read or as allocated, travel with the bank result
into the trigger record. The clearing sweep writes each entry as allocation
would for tag 0, so an entry needs no valid bit.

3.5 Changes from release 1.0
----------------------------

Release 1.0 set H = E at a MemInv but did not record the MemInv as
outstanding, and accepted its completion only from H in {S,E}. A BIRspI of an
early conflict between the two set H = I, so the completion was flagged on a
legal link (MemRdS, MemData, MemInv, BISnpInv, BIConflict, BIConflictAck,
BIRspI, Cmp-E gave the Cmp-E class 15). Release 1.1 marks an outstanding
MemInv with A and O, a pair that no other row sets, and keeps H until the
completion. The table below gives the class of each message that differs, on a
known host side from a MemInv to its completion and after a Cmp that keeps H =
I, and the one change of recovery.

==========================  ====================================  ==========  ==========
Message                     Entry                                 Release     Release
                                                                  1.0         1.1
==========================  ====================================  ==========  ==========
MemInv                      not A, not O                          9, H = E    9, A and O
                                                                              set, H kept
MemRdS, MemRdA, MemInv,     after a MemInv, before its            7 or 9      15
MemWr                       completion
BISnpInv, BISnpData         after a MemInv, before its            10          14
                            completion, not B
MemData                     after a MemInv, before its            0 (H in     15
                            completion                            {S,E})
Cmp-S, Cmp-E                after a MemInv, before its            0 (H in     8
                            completion                            {S,E}), 15
                                                                  (H = I)
Cmp                         after a MemInv, before its            0           8, A and O
                            completion                                        clear
BIRspS                      after a MemInv from H = I, before     11          15
                            its completion
MemData, Cmp-S, Cmp-E       after a MemInv from H = I and its     0           15
                            Cmp, not A, not O
BIRspS                      after a MemInv from H = I and its     11          15
                            Cmp, B set
MemInv on an unknown side   any                                   9, A, O     9, A and O
                                                                  clear       set
==========================  ====================================  ==========  ==========

3.6 Changes from release 1.1
----------------------------

Release 1.1 accepted two completions that no legal link sends: Cmp-S with
nothing outstanding on H = E, and Cmp with a read outstanding. With nothing
outstanding, Cmp-S is the second message of a MemRdS that MemData answered
in S, and no Cmp answers a MemRdS or a MemRdA. Release 1.4 flags both. The
table below gives the class of each message that differs, on a known host
side. The entry, the other rows and classes, the latency and the ports are
those of release 1.1.

=========  ======================  ==========  ==========
Message    Entry                   Release     Release
                                   1.1         1.4
=========  ======================  ==========  ==========
Cmp-S      not A, not O, H = E     0, H = S    15
Cmp        A and not O             0           15
Cmp        O and not A             0           15
=========  ======================  ==========  ==========

Each of these results makes the host side unknown, so the host messages
after it have class 12 until a message of section 3.2 recovers the side.
The knock-on changes are given below for the cases of the directed tests.

=============================  ============  ============
Link order                     Release 1.1   Release 1.4
=============================  ============  ============
MemRdS, Cmp, MemData           7, 0, 8       7, 15, 12
MemRdA, Cmp, MemData, Cmp-E    7, 0, 8, 0    7, 15, 12, 8
MemRdA, MemData, Cmp-S         7, 8, 0       7, 8, 15
MemRdS, Cmp-E, MemData, Cmp-S  7, 8, 0, 0    7, 8, 0, 15
=============================  ============  ============

A read counts as answered at the first message of its pair (section 3.1),
so a Cmp that answers a read is flagged only where it crosses the link
before the MemData. In MemRdS, MemData and Cmp the Cmp has class 0, as a
Cmp with nothing outstanding.

Release 1.4 rests on two properties of the link, which the protocol model's
host keeps and which the flit decoder must keep too (*Guingamp-CTE protocol
model check*). A read that CXL answers with Cmp is not decoded as MemRdS or
MemRdA, since those stand for reads answered by Cmp-S or Cmp-E. The host has
at most one request of a line outstanding, a MemWr included, so that the
Cmp of a MemWr never meets a read of the same line. A link that breaks
either one gives a Cmp with A or O set, which release 1.4 flags.

4 Condition slots and sequencer
===============================

4.1 Condition slots
-------------------

There are ``SLOTS`` condition slots (20 in this build). Slot s matches a
tracked message when all of the following hold:

* the slot is enabled,
* bit {direction, channel} of its channel select is set,
* bit opcode of its opcode mask is set,
* RANGE_LO <= line address <= RANGE_HI, unsigned,
* bit class of its class mask is set for the message's result.

Every message of one sample reaches the class stage at the same edge
(section 5.1). A slot hits in a cycle when at least one result of that sample
matches it, and its hit count is the number of such results (0 to 4).
Configuration packets and messages dropped at the ingress (channel 6, and
channel 7 on lanes 1 to 3) produce no result.

4.2 Sequencer
-------------

The sequencer runs an eight-state program with two 32-bit counters A and B.
In each cycle while it runs, the program word of the current state selects an
event source. The event count n of the cycle is the watched slot's hit count,
1 for a detected rising edge of the selected ``bp_trig_in`` bit, or 1 for the
source "every cycle". An event occurs when n >= 1.

* Immediate mode: an event advances the state.
* Count mode: an event adds n to the selected counter (saturating at
  2^32 - 1). When the counter then reaches its limit or more, the state
  advances and that counter is cleared.

An advance moves to the next state of the program word, pulses the trigger
lines of its mask, writes a trigger record if its record bit is set, and stops
the sequencer if its stop bit is set. At most one advance happens per cycle.

4.3 Trigger lines
-----------------

``trig_line[i]`` is high for exactly one cycle for each advance whose mask
has bit i. For a message sampled at edge T that causes the advance, the line
is high after edge T+10, whatever its wait in the bank queue. All trigger
lines are low from the edge at which a core reset takes effect until the end
of the clearing sweep (section 8.1).

5 Ordering and contention
=========================

5.1 Pipeline
------------

A message sampled at edge T passes the stages below. A wait of k cycles (0 to
3) in the bank queue adds k to the read and update stages. The result then
waits 3 - k cycles, so that every message of one sample reaches the class
stage at edge T+8 and the sequence stage at edge T+9, in link order whatever
its bank.

=========  ========  ====================================================
Edge       Stage     Work
=========  ========  ====================================================
T          ingress   lane registers
T+1        match     opcode and range compares, configuration decode
T+2        queue     match vector reduced with the enables, queue write
T+3+k      read      queue head to the bank, SRAM read
T+4+k      update    transition, legality, SRAM write
T+8        class     each lane's outcome taken from its bank, class masks,
                     per-slot hits and counts
T+9        sequence  sequencer state and counters
T+10       trigger   trigger lines, trigger record into the FIFO
=========  ========  ====================================================

The sequencer therefore sees the messages in link order: every result of
sample T before any result of sample T+1, and within a sample in lane order.

5.2 Bank queues
---------------

Each of the eight banks has a queue of four messages. At every edge the head
of a non-empty queue leaves for the read stage, and then the messages of the
sample written at that edge join the queue in lane order for as long as it
holds fewer than four. A message that finds its queue full is dropped,
counted in ``QUEUE_DROPPED``, and sets the overflow bit of its index in its
bank. Its result has class 13 and still reaches the class stage at edge T+8,
so a slot can hit on it by channel, opcode and address. Link order is kept per
line inside the banks, since one line always maps to one bank and its queue
is first in, first out, and the alignment of section 5.1 restores link order
across banks before the class stage.

With every lane valid in every cycle and no bank receiving more than one
message per cycle on average over any four cycles, no message is dropped and
the block takes four messages per cycle.

5.3 Overflow map
----------------

Each bank keeps one overflow bit per index. A drop at edge E sets the bit at
edge E. An update at edge U whose index has its bit set treats both sides of the
entry as unknown before the transition (section 3.2). A bit set at edge U is seen by
the next update of that index, not by the update at U. The update clears the
bit only when no message of its index was dropped after it joined its queue
(including a drop of a higher lane in its own sample) and no drop at edge U
sets the bit again. A message that was already queued when a later message
of its line was dropped therefore never clears the bit, and both sides of the
line stay unknown until a message that joined after the last drop reaches the
update stage.

5.4 Two messages to one line
----------------------------

Two messages to one line in one sample are applied in lane order, the lower
lane first, in consecutive cycles of their bank. Back-to-back updates of one
line see each other's result: a message at the update stage always sees the
entry as written by the previous message of its bank. A read and a write of
one SRAM address at one edge return the old data inside the bank, and the
bank forwards the written value, so the order is never visible at the ports.

5.5 Configuration against traffic
---------------------------------

A configuration packet is decoded at edge T+1 of its sample T.

* Writes to ``SLOT_ENABLE`` take effect at edge T+1, so the enable gates the
  messages on lanes 1 to 3 of sample T and every later sample.
* A write to any other slot register is refused and counted unless the slot
  has been disabled for at least 16 cycles at the decode edge: the enable
  was written 0 at decode edge W and the write decodes at W + 16 or later.
  Slots are disabled since reset and may be written at once.
* ``PROGRAM`` and the counter limits are written only while the sequencer is
  stopped in the cycle before the decode edge. Other writes to them are
  refused and counted. An accepted write takes effect at edge T+2, one edge
  after its decode, because these registers lie in the sequencer, so the
  sequencer update at edge T+3 is the first to use it.
* A write to ``SEQ_CTRL`` takes effect in the sequencer update at edge T+9,
  the sequence stage of its own sample: a start clears both counters and
  enters state 0, and that update already runs the program; a stop holds the
  state and counters, and that update no longer runs it. Every write of 1
  starts the program, also while it runs. The results of sample T and of
  every later sample are judged under the new setting, and those of earlier
  samples under the old one.
* A write to a read-only or unmapped address, and a configuration opcode
  other than 0 and 1, is refused and counted.

A read returns each register as it stood after every packet and message of
earlier samples and before any of its own sample or later ones. Each
register is therefore sampled at the edge given below, from its value before
that edge.

=====================================================  =====  =============================================
Registers                                              Edge   Value includes
=====================================================  =====  =============================================
``ID``, ``SEQ_CTRL``, ``REFUSED``, ``LANE_DROPPED``,   T+1    writes and ingress drops of earlier samples
slot registers
``PROGRAM0`` .. ``7``, ``LIMIT_A``, ``LIMIT_B``        T+2    accepted writes of earlier samples
``STATUS``, ``COUNT_A``, ``COUNT_B``,                  T+9    sequencer updates of earlier samples
``QUEUE_DROPPED``, ``ILLEGAL_COUNT``,
``CONFLICT_COUNT``
``RECORD_DROPPED``                                     T+10   trigger records and reads of earlier samples
=====================================================  =====  =============================================

``REFUSED`` and ``LANE_DROPPED`` count at the decode edge of their sample,
and ``QUEUE_DROPPED``, ``ILLEGAL_COUNT`` and ``CONFLICT_COUNT`` count a result
at the sequence stage of its sample. The read's record joins the read-back queue
at edge T+10 (section 5.6).

5.6 Event FIFO
--------------

The sequencer is the only writer of the event FIFO. In each cycle a trigger
record is written first. Read-back records wait in a queue of four and are
written, oldest first, in cycles without a trigger record. A read-back
queue entry freed at an edge makes no room for a read arriving at that edge.
The FIFO holds at most 64 records, counting the record shown on
``evt_data``. Fullness is judged on the count before the edge, so a record
taken at an edge makes no room for a record written at that same edge.

The link is never stalled, so records are lost when the capture controller
holds ``evt_ready`` low for long. A trigger record that finds the FIFO full
is dropped and counted in ``RECORD_DROPPED``. A read-back record waits in its
queue while the FIFO is full, and a read that finds the queue full at edge
T+10 is dropped and counted in ``RECORD_DROPPED``. A read is outstanding from
its packet until its record is written into the FIFO, and with at most four
reads outstanding no read is dropped. Every record carries a gap bit (bit 83).
It is set in a record written at edge E when a trigger record or a read was
dropped at an edge after the previous record was written and before E. A
drop at edge E itself is flagged in the next record, so the capture memory
can always tell a complete stream from one with losses.

``evt_valid`` and ``evt_data`` follow the valid/ready rule: a record is
transferred at an edge where both ``evt_valid`` and ``evt_ready`` are high.
While ``evt_valid`` is high and the record is not taken, ``evt_valid`` stays
high and ``evt_data`` holds. Records leave in the order they were written.
A record written into an empty FIFO at edge E is shown from edge E+2 at the
latest.

6 Record formats
================

Every record is 128 bits. The trigger record is laid out as below.

==========  =====  ===========================================================
Bits        Width  Field
==========  =====  ===========================================================
[127:124]   4      type, 1
[123:121]   3      state before the advance
[120:118]   3      state after the advance
[117:110]   8      trigger mask of the advance
[109:106]   4      class of the first matching result
[105:97]    9      previous message {direction, channel, opcode} of that result
[96:85]     12     previous age of that result, timestamp [28:17]
[84]        1      zero
[83]        1      gap: records were dropped before this one (section 5.6)
[82:72]     11     zero
[71:32]     40     line address of that result
[31:0]      32     cycle of the advance
==========  =====  ===========================================================

The first matching result is the one of the lowest lane among the results of
the sample that matched the watched slot in the cycle of the advance. For a
message dropped at a full bank queue the class is 13 and the previous message
and age are zero. For other sources the fields from class to line address are
zero, apart from the gap bit. The cycle is E - E0, where E is
the edge of the advance (the sequence stage) and E0 the edge of the first
accepted sample after reset.

The read-back record is laid out as below.

==========  =====  =============================================
Bits        Width  Field
==========  =====  =============================================
[127:124]   4      type, 2
[123:110]   14     register address
[109:84]    26     zero
[83]        1      gap: records were dropped before this one (section 5.6)
[82:40]     43     zero
[39:0]      40     register value
==========  =====  =============================================

7 Configuration registers
=========================

Registers are 40 bits wide. Unused bits read as zero and are ignored on write.
Reads of unmapped addresses return zero. Counters saturate at their largest
value. The register map follows.

========================  ============  ======  ======  ===============================================
Name                      Address       Access  Reset   Fields
========================  ============  ======  ======  ===============================================
``ID``                    0x000         RO      note    [39:32] SLOTS, [31:0] 0xC7E00100
``STATUS``                0x001         RO      0       [3:1] sequencer state, [0] running
``SEQ_CTRL``              0x002         RW      0       [0] run: write 1 starts, write 0 stops
``LIMIT_A``               0x003         RW      0       [31:0] counter A limit
``LIMIT_B``               0x004         RW      0       [31:0] counter B limit
``COUNT_A``               0x005         RO      0       [31:0] counter A
``COUNT_B``               0x006         RO      0       [31:0] counter B
``REFUSED``               0x008         RO      0       [31:0] refused configuration writes
``LANE_DROPPED``          0x009         RO      0       [31:0] channel 6 and lanes 1 to 3 channel 7
``QUEUE_DROPPED``         0x00A         RO      0       [31:0] messages dropped at a full queue
``RECORD_DROPPED``        0x00B         RO      0       [31:0] trigger records and reads dropped
``ILLEGAL_COUNT``         0x00C         RO      0       [31:0] results of class 15
``CONFLICT_COUNT``        0x00D         RO      0       [31:0] results of class 14
``PROGRAM0`` .. ``7``     0x010 + s     RW      0       program word of state s
``SLOT_ENABLE``           0x100 + 8n    RW      0       [0] enable of slot n
``SLOT_SELECT``           0x101 + 8n    RW      0       [31:16] class mask, [15:0] channel select
``SLOT_OPMASK``           0x102 + 8n    RW      0       [31:0] opcode mask
``SLOT_RANGE_LO``         0x103 + 8n    RW      0       [39:0] lowest line address
``SLOT_RANGE_HI``         0x104 + 8n    RW      0       [39:0] highest line address
========================  ============  ======  ======  ===============================================

Bit {direction, channel} of the channel select is bit 8 x direction +
channel. ``SEQ_CTRL`` reads back the last value written, also after a
program word has stopped the sequencer; ``STATUS`` shows whether it runs. A
write of 0 to the enable of a slot that is already disabled does not restart
its 16-cycle count. The ``ID`` register reads ``SLOTS`` in its top byte. The program
word is laid out as below.

=======  =====  ===================================================================
Bits     Width  Field
=======  =====  ===================================================================
[4:0]    5      source: 0 to SLOTS-1 slot hit, 24 to 27 ``bp_trig_in`` 0 to 3, 31 every cycle, others never
[7:5]    3      next state
[8]      1      counter: 0 A, 1 B
[9]      1      mode: 0 immediate, 1 count
[17:10]  8      trigger mask
[18]     1      write a trigger record
[19]     1      stop after the advance
=======  =====  ===================================================================

8 Clocks and resets
===================

Each reset pin is asynchronous to its clock and passes two flops of its own
domain, whose output resets the domain's other flops at their next edge. A
reset takes effect at the third rising edge of its domain's clock at which
its pin is low. Until then the domain runs on: records are still
transferred, trigger lines and ``bp_trig_out`` still pulse, and inputs are
still taken. After power-up the outputs of a domain are undefined until its
reset takes effect.

Each reset pin must be held low for at least four cycles of its own clock,
and that clock must run meanwhile. Four cycles give at least three sampled
edges even when the first edge misses the falling pin. A trigger reset low at
fewer than three edges can make ``bp_trig_out`` pulse twice for one trigger
line pulse, or carry a trigger line pulse from before the reset more than five
trig_clk cycles after it, and a domain whose clock does not run while its pin
is low is not reset.

8.1 Core reset
--------------

``core_rst_n`` is synchronized by two flops. Let edge 0 be the first rising
edge of core_clk at which ``core_rst_n`` is high. After it, every bank writes
all 128 entries with both sides unknown, one per cycle. Samples at edges 0 to 131
are ignored. The sample at edge 132 is the first one accepted (E0 in
section 6). From the third core_clk edge at which ``core_rst_n`` is low until
edge 132, ``evt_valid`` and all trigger lines are low, configuration packets
are ignored and every register holds its reset value. A core reset empties
the event FIFO, the bank queues, the results in flight and the read-back
queue, and clears a pending gap bit.

After a core reset the sequencer is stopped and every program word is 0. A
trigger line pulse or a trigger record therefore needs a program word and a
start, which are two configuration packets and so two samples. The earliest
advance is the sequencer update at edge 142, from a start in sample 133: its
trigger lines pulse after edge 143 and its trigger record is written at edge
143. A read in sample 132 joins the read-back queue at edge 142 and is
written at edge 143. The first record is thus written at edge
143 at the earliest and shown by edge 145 (section 5.6), and no message of
sample 132 can make a trigger line pulse or a trigger record.

A core reset alone leaves the trigger domain running. It returns the request
of every output handshake to 0, and ``bp_trig_out`` goes low within three
trig_clk cycles of the core reset taking effect and stays low until the core
reset ends.

8.2 Trigger reset
-----------------

``trig_rst_n`` is synchronized by two flops into trig_clk, and by two more
into core_clk. From the third trig_clk edge at which ``trig_rst_n`` is low
until the trigger reset ends, ``bp_trig_out`` is low, the handshakes return to
0 on both sides, and ``bp_trig_in`` is ignored. A level of ``bp_trig_in``
loaded at the first or second of the edges at which the pin is low is still
carried, and a rising one makes its event (section 8.3). A trigger reset alone
leaves the core domain running: tracking, matching, records and
``trig_line`` carry on.

8.3 Backplane inputs
--------------------

``bp_trig_in`` is registered in trig_clk and synchronized into core_clk by two
flops, and a rising edge there is an event for program sources 24 to 27. A
level must hold for at least one trig_clk cycle. The edge detect is held off
for four core_clk cycles after either reset ends, so that a reset of one
domain alone makes no event. The core sees the end of a trigger reset
through two core_clk flops from the first trig_clk edge that loads
``bp_trig_in`` after it, the same edge from which the loaded level travels
through its own two flops. The first level taken after a trigger reset thus
reaches the edge detect inside the hold-off, and an input that stays high
through the reset makes no event. The previous-value flop of the edge detect
follows the input during the hold-off. The event reaches the sequence stage between 3
and 5 core_clk cycles after the first trig_clk edge that samples the new
level.

8.4 Backplane outputs
---------------------

``trig_line[i]`` for i = 0 to 3 is carried to ``bp_trig_out[i]`` by a
four-phase handshake. A trigger line pulse raises the core request if the
handshake is idle. The trigger side synchronizes it, drives ``bp_trig_out[i]``
high for exactly two trig_clk cycles on its rising edge and raises its
acknowledge. The core lowers the request once it sees the acknowledge, and
the trigger side lowers the acknowledge once it sees the request low. Trigger
pulses that arrive while the handshake is not idle merge into the pulse under
way. ``bp_trig_out[i]`` rises within five trig_clk cycles of the trigger line
pulse, and the handshake is idle again within 60 ns.
