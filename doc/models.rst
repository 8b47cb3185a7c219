==================================
dmc Protocol Models
==================================

Two Murphi models check the ordering, ownership and restart rules of dmc
before the queue RTL is written. The message model holds one mesh source and
the block through resets of either clock domain. The pipeline model holds
the mclk queues, picks and issue stage cycle by cycle. Rumur checks both
exhaustively. The counterexamples in section 5 become testbench cases, and the
decisions in section 7 go into the specification.

1 Message model
===============

1.1 Contents
------------

``model/murphi/dmc_msg.m`` holds a requester with its mesh stop, the four mesh
channels with their credits, ingress, admission and egress, the payload,
write-data and read-data macros, the five crossings, the mclk queue with its
write bursts and read returns, and both restart FSMs with the reset and level
synchronizers between them. Every message and every step is a rule of its own,
so all interleavings of the two clocks are covered. Either reset may assert in
any state, and a synchronizer may lag its input for any finite time.

A request carries a tag. The requester sends a read or a write on any idle
tag. Admission may refuse any request, which stands for every setting of the
class caps. A write-data flit carries the tag of its write, and a read-data
line holds the tag of its read, so a flit paired with another request or a line
reused by another request shows at once. A line is undefined from its release
until it is written again, and reading it then is an error. The requester's
time-out fires only when its request is held nowhere in the block, which stands
for a time-out longer than the life of any live request.

A crossing is a FIFO that holds garbage from the moment one end is cleared
while the other has moved, until both ends are cleared together. Any state can
switch the model into a drain phase in which resets and new requests stop.
From each state of that phase the block must be able to return to idle, with
both FSMs in RUN, all credits returned, the free lists full and all tags
answered.

1.2 Size
--------

The sizes below were run by ``make model``.

====================================  =====
Item                                  Size
====================================  =====
Tags (requests outstanding)           2
Queue entries (one pool for both)     2
Write-data lines                      1
Read-data lines                       1
Request FIFO and credits              1
Write-data FIFO and credits           2
Response FIFO and credits             1
Read-data FIFO and credits            1
====================================  =====

1.3 Checks
----------

Every assertion, invariant and property is listed below by the name that the
verifier prints.

.. list-table::
   :header-rows: 1
   :widths: 44 12 44

   * - Name
     - Kind
     - Fails when
   * - request (write data, response, read data) credits conserved
     - invariant
     - sender credits, FIFO occupancy and credits owed do not add up to the
       FIFO depth
   * - response sent without credit, ... overflow
     - assertion
     - a flit or record finds no room
   * - response for a request not outstanding
     - assertion
     - a second response, or one for a lost request
   * - completion for a read, read header for a write
     - assertion
     - a response of the wrong kind
   * - completion before the write reached DRAM
     - assertion
     - a completion precedes the write's last data beat
   * - read data of another request
     - assertion
     - read data comes from a line written for another read
   * - write data paired with another request
     - assertion
     - data flits pair with the wrong write
   * - write data of another request
     - assertion
     - a write burst reads another write's data
   * - queue entry (write data line, read data line) reused while held
     - assertion
     - a resource is allocated while a request still holds it
   * - queue entry (write data line, read data line) freed twice
     - assertion
     - a free list receives a resource that is already free
   * - insert record for a valid entry
     - assertion
     - the queue receives a record for a valid entry
   * - crossing pushed while its far end is cleared, crossing pushed with one
       end cleared, ... crossing read with one end cleared
     - assertion
     - a crossing is used across an unfinished reset
   * - request lost without a reset
     - assertion
     - a request vanishes with no reset that could lose it
   * - returns to idle
     - liveness
     - a drained state cannot reach idle

A request may be lost only if the block had accepted it and not answered it
when mrst_n asserted, or if it was anywhere in the block or on a mesh channel
when nrst_n asserted. Requests still in the request FIFO survive an mclk reset
and are admitted after the handshake. Nine cover properties (retry,
completion and read data sent, a lost request timed out, both domains in
reset, a crossing holding garbage, a drain that finishes a read response, one
that finishes a write burst and one that absorbs read data) must each be
reached, or the run fails.

1.4 What it leaves out
----------------------

The model has no busy levels, class caps, configuration packets, scheduler or
DRAM timing. The mclk side issues any valid entry, and a write's data leaves
in two steps. The request and read-data FIFOs hold one flit, which was cut for
run time. A run with both at two flits (9,798,246 states, 372 s) also found no
error.

2 Pipeline model
================

2.1 Contents
------------

``model/murphi/dmc_pipe.m`` fires one rule per mclk cycle, with the arriving
request as its input. Column picks are made in even cycles and row picks
(activate, precharge, precharge-all, refresh) in odd cycles. A pick reads the
registered state, which holds the next-state values of the previous cycle, and
its command issues in the following cycle. The model holds the entries of both
queues (valid, op, bank, row, hit, blocked, pointer), the age matrix, the bank
table (open row and cycles since the last ACT, PRE, RD and WR), refresh, the
read/write mode, the age counter, the column and row grants, the previous
cycle's row command and the read-data lines. Egress frees a full line, and
refresh falls due, as separate inputs at any time.

A checker beside the design keeps the DRAM's own view of each bank, the memory
contents of every line and the expected data of every read. A write toggles
the line's value, and a read expects the value of the last write that arrived
before it. The timing checks read the bank table's cycle counts, which
count the commands actually issued.

2.2 Size
--------

The sizes and timing values below were run by ``make model``.

========================================  =============================
Item                                      Value
========================================  =============================
Read and write queue entries              2 and 2
Banks, rows, columns                      2, 2, 1 (four lines)
Read-data lines                           2
Classes                                   1
tRCD, tRP, tRTP, tWR, tRFC (mclk)         2, 2, 2, 3, 2
High and low write watermarks             2 and 1
Age limit (mclk)                          3
Read data return (mclk)                   1
========================================  =============================

With one column a row hit is always a same-line chain, so chains are reached
with two entries per queue.

2.3 Checks
----------

The checks of the pipeline model are listed below.

.. list-table::
   :header-rows: 1
   :widths: 44 12 44

   * - Name
     - Kind
     - Fails when
   * - column command for an entry already issued
     - assertion
     - an entry is picked again after its command
   * - column command to a closed bank, ... to another row
     - assertion
     - a column command misses the DRAM's open row
   * - tRCD, tRP, tRTP, tWR, tRFC violated (also by precharge-all and
       refresh)
     - assertion
     - a command issues inside its timer
   * - activate to an open bank, precharge to a closed bank, refresh with a
       bank open
     - assertion
     - a row command does not fit the bank state
   * - same-line column commands out of arrival order
     - assertion
     - a same-line entry issues before an older one
   * - read returned other data than the last write
     - assertion
     - the data read is not that of the last write
   * - read issued with no free read data line
     - assertion
     - a read issues while every line is held
   * - arriving entry placed in a valid slot
     - assertion
     - an entry is reused while valid
   * - aged entry not served
     - assertion
     - the aged oldest entry waits more than 16 counted cycles
   * - bank table matches DRAM
     - invariant
     - the design's open rows differ from the DRAM's
   * - hit bit matches the open row
     - invariant
     - a hit bit is stale
   * - chain pointer names an older entry of the line
     - invariant
     - a pointer dangles or points to a younger entry
   * - oldest entry never blocked
     - invariant
     - the oldest entry waits on a chain
   * - queue depth
     - invariant
     - a queue holds more than two entries

The service bound counts the cycles after the oldest entry reaches the age
limit, except cycles in which it is a read and no read-data line is free
(egress held by the mesh). The longest wait reached is 16 counted cycles, so
the bound is tight. Seven cover properties (a column grant dropped after a row
command, refresh falling due with a column grant in flight, a chain of three,
a read-write-read chain, write mode, an aged entry, a read waiting for a line)
must each be reached.

2.4 What it leaves out
----------------------

The model has one class, so the per-class caps on read lines are not checked,
only the rule that a read is ready only while a line is free. Turnaround
timers (tWTR, tRTW), tRAS, bank groups, the write data path and write latency,
configuration changes and the nclk side are not modelled. The model counts
one age for the oldest entry of both queues together, whereas the RTL counts
the oldest entry of each queue and serves the queue that aged first ('dmc
specification', section 3.5), so an aged read and an aged write waiting at
once are covered by the bench run ``age`` alone. A queue entry may
be reused from the cycle after its command, earlier than the real return path
allows. Refresh falls due at most once while an aged entry is served, which
stands for tREFI being far longer than that service.

With the timing values of section 2.2 the timers bind only through the
pipeline's own spacing of one row command and one column command every two
cycles. A run with tRCD 4, tRP 3, tRTP 4, tWR 4 and tRFC 3, where every timer
binds, found no error in 30,315,884 states and 522 s, and the longest wait after
the age limit was 30 counted cycles. It was cut from ``make model`` for its run
time.

3 Results
=========

The runs below were made with Rumur 2025.02.02 and four verifier threads.

========================================  ===========  ===========  ======  ==========
Run                                       States       Rules fired  Time    Result
========================================  ===========  ===========  ======  ==========
dmc_msg, ``make model``                   3,370,204    17,344,374   129 s   no error
dmc_pipe, ``make model``                  8,966,521    35,518,404   176 s   no error
dmc_msg, request and read-data depth 2    9,798,246    53,386,810   372 s   no error
dmc_pipe, binding timers                  30,315,884   115,684,804  522 s   no error
========================================  ===========  ===========  ======  ==========

A state takes 207 bits in the message model and 201 bits in the pipeline
model. The message model spends most of its time proving the liveness
property, which Rumur does on one thread after the search.

Each fix of section 5 and each rule of the design review was then removed from
a copy of the model in turn. Every copy failed, as listed below. The number of
states searched before the first failure varies from run to run with the
thread timing.

========================================================  ==============================================  ==========
Rule removed                                              First failure                                   States
========================================================  ==============================================  ==========
handshake as first drawn                                  crossing pushed while its far end is cleared    1,140
level synchronizers cleared by both resets                crossing pushed while its far end is cleared    2,728
n_req held low until m_ack is seen low                    returns to idle                                 3,432,304
completion with the last data beat                        completion before the write reached DRAM        45,935
write admitted only with both data flits queued           returns to idle                                 5,031,708
far FSM reacts before a reset synchronizer releases       crossing pushed while its far end is cleared    544
draining domain drops its crossing pushes                 crossing pushed while its far end is cleared    2,428
issue stage drops a grant after a row command (O1)        column command to a closed bank                 16,795
row pick skips the bank of an issuing column grant        tRTP violated by precharge-all                  1,859
new hit bit taken after the row command (O3)              hit bit matches the open row                    115
ready bits from next-state values (O5)                    chain pointer names an older entry of the line  996
mode follows chain heads and ready writes (O2, E5)        aged entry not served                           4,169,902
only issuable hits hold a row, age limit acts (O4)        aged entry not served                           11,991,032
read ready only while a line is free (E4)                 read issued with no free read data line         26,267
========================================================  ==============================================  ==========

4 Design review coverage
========================

Each finding of the design review is shown impossible by the checks below or
is outside the models.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Finding
     - Model
     - Check
   * - O1
     - pipeline
     - column command to a closed bank, tRTP and tWR violated (also by
       precharge-all), tRP violated. The model found the fix incomplete
       (section 5.5).
   * - O2
     - pipeline
     - aged entry not served, with read-write-read chains reached
   * - O3
     - pipeline
     - hit bit matches the open row
   * - O4
     - pipeline
     - aged entry not served
   * - O5
     - pipeline
     - column command for an entry already issued
   * - E1
     - message
     - queue entry, write data line and read data line reused while held or
       freed twice, read data of another request, write data of another
       request
   * - E2
     - message
     - completion before the write reached DRAM, request lost without a reset.
       The model found a second window (section 5.3).
   * - E3
     - message
     - credits conserved on all four channels, write data paired with another
       request, returns to idle
   * - E4
     - pipeline
     - read issued with no free read data line. The per-class caps are outside
       the model.
   * - E5
     - pipeline
     - aged entry not served

5 Counterexamples
=================

Each sequence below failed a check of the model before its fix. The fixes are
in the models and in section 7.

5.1 Stale m_ack after an nclk reset
-----------------------------------

With the restart FSMs as first drawn, the message model fails on this
sequence:

1. nclk is in REQ (n_req = 1). mclk, in HALT, sees n_req and enters ACK
   (m_ack = 1).
2. nrst_n pulses. The m_ack synchronizer in nclk is not reset and samples
   m_ack = 1.
3. mclk sees the synchronized nrst_n and returns from ACK to HALT (m_ack = 0).
4. nclk leaves reset in REQ, takes the stale m_ack = 1 and moves to REL, then
   to RUN once the synchronizer reads 0.
5. nclk grants credit and admits a read while mclk holds its crossing ends
   cleared in HALT. The insert record is lost although no reset followed its
   acceptance, and mclk waits in HALT for an n_req that never comes.

An mrst_n pulse shorter than the m_ack synchronizer's delay fails the same way
from the other side (nclk's REQ takes the m_ack left high by the round before
the reset). A stale n_req sampled into mclk before an mclk reset moves mclk
from HALT to ACK while nclk is in REL. The fix holds both level synchronizers
clear during either domain's reset, counts a cleared m_ack synchronizer as no
sample, and raises n_req only after m_ack has been sampled low in REQ. Holding
n_req high while waiting for that sample deadlocks instead (REQ waits for
m_ack = 0 while ACK waits for n_req = 0). Test: pulse nrst_n for one nclk
cycle while m_ack is high in a restart handshake, and pulse mrst_n likewise,
then send a read in the first cycle after the handshake ends. The read must be
answered.

5.2 Drain waiting on write data
-------------------------------

1. Admission takes write W from the request FIFO while W's data flits are
   still at the mesh stop for want of write-data credits.
2. mrst_n asserts. nclk enters DRAIN, which must finish W's data flits, but
   no ingress credit is granted until the handshake ends. The flits never
   arrive and DRAIN never ends.

The fix admits a write only when both its data flits are in the write-data
FIFO. Test: delay a write's data flits in the mesh model, assert mrst_n once
its request has reached admission, then deliver the flits. The handshake must
end, and the write must then be answered.

5.3 Completion ahead of the write data
--------------------------------------

1. Write W's column command issues in mclk cycle t and its completion is
   pushed with the freed entry.
2. The completion crosses to nclk and reaches the mesh within a few nclk
   cycles, while W's data is read from the write-data macro in cycles t+1 and
   t+2 and leaves the DFI later still (later again with a long write latency).
3. mrst_n asserts before W's last beat has left. The source holds a completion
   for a write that never reached the DRAM.

The fix pushes the completion and the freed entry when the write's last data
beat has been presented on ``dfi_wrdata``. Test: assert mrst_n in each cycle
between a write's column command and its last beat, then read the line. Either
no completion arrives and the source times out, or the read returns W's data.

5.4 Crossing used by a draining domain
--------------------------------------

A domain that pushes a completion, a read descriptor or a freed line into a
crossing while draining writes into a FIFO whose far end is held in reset. The
push can stall on a full-looking FIFO, and its content is cleared in any case.
The fix drops every push while draining, and gates every pop and push by the
far domain's synchronized reset, which asserts asynchronously. Test: mclk-only
reset while a read's data is returning, and nclk-only reset while a write
burst is in progress. No line may be freed twice or reused while held.

5.5 Precharge one cycle after a column command
----------------------------------------------

With the issue rules of the design review alone, the pipeline model fails on
this sequence:

1. Cycle 0: RD A to bank 1, row 1 (closed) arrives. Cycle 1: the row pick
   chooses ACT bank 1. Cycle 2: ACT issues.
2. Cycle 4: the column pick grants RD A. Refresh falls due at the end of the
   cycle.
3. Cycle 5: RD A issues. The row pick sees refresh due and bank 1's tRTP
   timer without RD A, and chooses PREA.
4. Cycle 6: PREA issues one cycle after RD A, inside tRTP.

A precharge of a single bank, and tWR after a write, take the same path. The
fix keeps the row pick from choosing PRE or PREA for the bank of the column
grant issuing in its own cycle. Test: refresh falling due in each cycle
phase of a row-hit read stream, and of a write stream, with the DDR5 model
checking tRTP and tWR at every precharge-all.

6 Running the models
====================

``make model`` runs ``model/murphi/run.sh``, which needs the Debian package
``rumur``. The script generates each verifier into ``build/model``, compiles
it with ``cc -O2 -mcx16``, runs it with four threads and writes its log
beside it. It prints one line per model and exits non-zero if a model reports
an error, misses a cover property, or does not finish within 600 s. Both
models take about five minutes together and under 1 GB of memory.

7 Decisions
===========

The models fixed the following rules, which the specification takes over.

Restart handshake and crossings:

- nclk raises n_req in REQ only after it has sampled m_ack low there.
- The n_req synchronizer into mclk and the m_ack synchronizer into nclk are
  held clear while either domain is in reset or sees the other's synchronized
  reset, and the first sample after the clear is the first that counts.
- REQ moves to REL, and REL to RUN, only while the synchronized mclk reset is
  inactive. ACK moves to RUN only while the synchronized nclk reset is
  inactive.
- The far domain's FSM samples an asserted reset synchronizer at least once
  before it releases, because the synchronizer holds its output for two edges
  of that domain's clock after release.
- A domain pops a crossing only in RUN with the far domain's synchronized reset
  inactive, and pushes nothing while draining. Completions, read descriptors
  and freed lines produced while draining are dropped.
- Every crossing is cleared while nclk is in REQ or reset and mclk is in HALT
  or reset at the same time, and the handshake guarantees such an overlap.
- The mesh stop grants its response and read-data credits only after the
  block's nclk logic has left reset.
- The PHY drops reads outstanding at an mrst_n, and their requests are lost
  like any other accepted request.

Admission and responses:

- A request is accepted from the cycle admission takes its entry. Requests
  still in the request FIFO survive an mclk-only reset.
- Admission takes or refuses a write only when both its data flits are in the
  write-data FIFO.
- A write's completion and its freed queue entry are pushed when its last data
  beat has been presented on ``dfi_wrdata``, not when its column command
  issues.
- Read data flits are matched with response headers in order, and a source
  takes read data only after its header.

Scheduler:

- A timer allows a pick in cycle t when it will have expired in the issue
  cycle t+1.
- The row pick does not choose PRE or PREA for the bank of the column grant
  issuing in its own cycle.
- The issue stage drops a column grant when the previous cycle's row command
  was an ACT or PRE to its bank, a PREA or a REF.
- The row pick takes the oldest valid, unblocked entry of either mode whose
  command its timers allow. An entry asks for ACT when its bank is closed and
  for PRE when its bank is open on another row with no issuable hit.
- While refresh is due the row pick issues only PREA, once every open bank's
  tRTP and tWR allow, and then REF, once tRP and tRFC allow.
- An entry is eligible for a column pick when it is valid, unblocked and a row
  hit, tRCD allows, refresh is not due, no aged entry stops its bank, and for a
  read a read-data line is free. It is ready when it is eligible and matches
  the mode.
- A chain head is raised when it is eligible and a blocked entry waits on its
  chain.
- Read mode changes to write mode when a write is eligible and the write
  queue is at the high watermark, or no read is eligible, or a write chain head
  is raised and no read chain head is.
- Write mode changes to read mode when no write is eligible, or the write
  queue is at the low watermark and no write chain head is raised, or a read
  chain head is raised and no write chain head is.
- The age limit applies to the oldest valid entry of both queues, counted from
  the cycle it became the oldest. Once it is reached, other entries' hits to
  its bank are not eligible, its bank is precharged if open on another row,
  and the mode follows its op.
- A new entry points to the valid same-line entry that no blocked entry points
  to, unless that entry's column command issues in the insertion cycle.
