.. ===========================================================================
.. model_check.rst  Model check results for the tracker rules
.. ===========================================================================

==========================================
Guingamp-CTE protocol model check
==========================================

The line state rules were model-checked in Murphi before the tracker RTL was
written. Two models run under ``make model`` (rumur, verifiers compiled with
``-O2 -mcx16``, four threads, five-minute limit per model). The message model
has a host and a device exchange CXL.cache and CXL.mem messages over their
channels, while a monitor applies the transition table of the interface
specification (section 3.1) to every message as it crosses the link. The
pipeline model steps one tracker bank edge by edge, with its queue, read and
update stages, the SRAM old-data rule, forwarding, the overflow map and
allocation on a tag miss.

1 Models
========

1.1 Message model
-----------------

Two lines, one host and one device are modelled. The device cache requests
lines with RdCurr, RdShared and RdOwn, evicts with CleanEvict and DirtyEvict,
answers snoops, drops clean lines silently and writes an E line silently to
M. The host home agent grants with GO-S, GO-I, GO-E or GO-M, pulls evictions,
snoops with SnpInv, SnpData and SnpCur, and writes its own copy when the
device holds none. On CXL.mem the host cache reads with MemRdS and MemRdA,
releases with MemInv and MemWr (which may keep a shared copy), drops clean
lines silently and answers BISnp. The device memory serves reads with MemData
alone or with MemData and Cmp-S or Cmp-E, and sends BISnpInv and BISnpData.

Every channel is a queue shared by both lines. A message crosses the monitor
point at any time after it is sent, and the receiver takes it at any time
after that, so messages of different channels overtake each other on both
sides of the monitor. The table has no row that couples H with D, so each run
checks either the CXL.cache pair or the CXL.mem pair, and the state counts
add.

1.2 Pipeline model
------------------

One bank is modelled at the edges of section 5.1, from the queue write to the
update. Three lines are used: two tags on index 0 and one line on index 1.
Each edge carries up to two messages into the bank queue, in lane order. The
stimulus is RdOwn, which determines an unknown entry, and GO-E, which is legal
only after it. A per-line reference applies the same tables (sections 3.1 and
3.2) to every message of its line in link order, dropped messages included.

2 Results
=========

The table below gives the outcome of each run on this machine.

==================  ==========  ========  =========================================  =========
Model               States      Time (s)  Properties                                 Outcome
==================  ==========  ========  =========================================  =========
cxl_messages        2,179,729   114       no unexpected message, single writer on    pass
                                          each protocol, last written value in
                                          every copy and memory, monitor state
                                          covers the caches, every transaction
                                          completes, no deadlock, every row used
bank_pipeline       183,456     1         known entry equals the per-line            fail
                                          reference (recovery, section 4.2)
bank_pipeline,      3,220,473   219       update sees the entry as last written      pass
recovery set aside                        (forwarding and old data), a dropped
                                          message leaves its line unknown, no
                                          deadlock
==================  ==========  ========  =========================================  =========

Each property was seen to fail on a broken model: the message model deadlocks
when the device holds M2S requests behind its own BISnp, loses track of the
host cache when the host answers a BISnp before its read completes, and fails
the completion property when CleanEvict is never served. The pipeline model fails
at once without forwarding.

3 Findings for the transition table
===================================

Every finding below is a legal run in which the table as written flags a
message as illegal. The models run with the changed rows, and each run is kept
as a directed testbench case in ``tests/cases``. The changes are listed below.

==================  =========================================  ==================================  ==================================
Row                 Counterexample (link order)                Change                              Case
==================  =========================================  ==================================  ==================================
RdShared            RdShared, GO-S, data, silent drop,         D any, not R, not V                 model_silent_drop_rdshared
                    RdShared
RdShared, RdOwn     RdShared, GO-S, data, SnpInv, RdShared     D any, not R, not V                 model_request_passes_response
                    (the device's RspIHitSE follows it)
DirtyEvict          RdOwn, GO-E, data, silent write,           D in {I,E,M}, not R, not V          model_silent_upgrade_dirtyevict
                    DirtyEvict
CleanEvict          RdShared, GO-S, data, SnpInv, RspIHitSE,   D in {I,S,E}, not R, not V          model_response_passes_cleanevict
                    CleanEvict (sent before the snoop)
RspIFwdM            RdOwn, GO-E, data, silent write, SnpInv,   P, D in {E,M}                       model_silent_upgrade_rspifwdm
                    RspIFwdM
MemRdS, MemRdA      MemRdS, MemData, silent drop, MemRdS       H in {I,S,E} for both               model_silent_drop_memrds
MemWr               MemRdA, MemData, MemWr keeping S, Cmp,     H = S after MemWr                   model_memwr_keeps_shared
                    MemInv
MemData, Cmp-S,     MemRdS, Cmp-S, MemData                     new rows, class 0: MemData with     model_paired_completion
Cmp-E                                                          neither A nor O and H in {S,E},
                                                               Cmp-S with neither A nor O and
                                                               H = S, Cmp-E likewise with H = E
==================  =========================================  ==================================  ==================================

The device's silent write from E to M is allowed by CXL.cache, and the host's
own snoop and GO ordering rule expects RspIFwdM after a GO-E, so D = M can
never be required on the link. D2H Req, Resp and Data have no ordering
between them, so the device's own snoop response can reach the link before or
after its request or eviction. MemWr carries no meta value in the message
format, so the host's state after it is taken as S, the weaker of I and S.

The legal set that the table must accept is the table with these changes.
Every row is used by some legal run, including the class 14 race (case
model_bisnp_conflict) and GO-I after a read, once the host answers RdShared
with GO-I.

4 Findings for the bank pipeline
================================

4.1 Overflow map
----------------

With the rule of section 5.3 as written, the overflow bit is cleared by the
first update of its index after the drop, which can be a message that joined
the queue before the drop. The messages behind the drop then find the entry
known again, without the dropped message. The shortest trace, with a queue of
two: RdOwn to one line on lanes 0 and 1 in two consecutive samples, so that
the last one is dropped. The first RdOwn clears the bit at its update, and a
RdOwn sampled after the drop finds the entry known.

The model uses the following rule, which holds. Each queue entry carries the
overflow bit of its index as it joins the queue. A drop clears that copy in
every queued message of its index and in the read register. An update treats
the entry as unknown when the map bit is set, and clears the map bit only
when its own message carries the bit. Cases model_overflow_consumed_early and
model_overflow_second_drop expect class 12 where the rule as written gives
an illegal flag.

4.2 Recovery of an unknown entry
--------------------------------

A message that determines an unknown entry (section 3.2) sets both halves of
the pair, but it carries knowledge of one half only, and within that half it
guesses. The property that a known entry equals the line's own history fails:
RdShared and GO-S on line A, RdOwn on line B of the same index (A is
replaced), then RdOwn on A (an upgrade from S) recovers A as D = I with R set.
A following SnpInv and RspIHitSE is legal for the line but illegal for the
entry. A CXL.cache message that recovers an entry also sets H = I, so a later
MemWr of a host that holds the line E is flagged. Case
model_recovery_after_replacement holds the first trace, and its RspIHitSE
carries no expected class until the rule is decided. The finding is open, and
``make -C model pipeline-rules`` checks the pipeline rules without it.

5 Decisions
===========

The models rest on the following protocol choices:

* A snoop never passes a GO of its line on H2D, and the host sends no GO and
  no WritePull while a snoop of that line is outstanding.
* The device answers a snoop that follows a GO only once the GO's data has
  arrived.
* An M2S request never passes an earlier BIRsp of its line.
* The host holds a BISnp that meets its own outstanding read until the read
  completes, and the device serves reads while its BISnp is outstanding. The
  opposite choice deadlocks. CXL resolves this race with BIConflict and
  BIConflictAck, which the channel codes of section 2 do not list, so a link
  that uses them sees those messages flagged.
* A write-back for a BISnp is answered only after its Cmp.

6 Limits
========

The message model has two lines and one outstanding request per agent and
line, two data values, and no Cmp-S or Cmp-E without MemData. The link's
flit packing, credits and the RdCurr data's coherence are not modelled.

The pipeline model has one bank, a queue of two entries instead of four, two
messages per edge instead of four, and a stimulus of two opcodes, with line 2
getting RdOwn only. It therefore leaves out waits of three and four cycles,
drops of three messages in one sample and the transitions of the other
opcodes, which the message model covers. The match and class stages and the
clearing sweep are not modelled, and the start state is the state after the
sweep.
