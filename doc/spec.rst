.. ============================================================================
.. spec.rst : specification, floorplan and clocking of dmc
.. ============================================================================

=================
dmc specification
=================

1 Design
========

The dmc block controls one 40-bit subchannel of a DDR5-7200 channel. A mesh
stop faces its west edge and a DDR5 PHY its east edge, and 24 copies serve
the processor's 12 channels. Requests arrive as 80-bit flits on ``nclk``
(1.1 GHz), wait in a 48-entry read queue or a 48-entry write queue, and are
scheduled row hits first on ``mclk`` (900 MHz). They leave as DDR5 commands
on a DFI at a 1:4 clock ratio. Write data is held in two-clock buffers near
the PHY and is SEC-DED encoded per beat on its way out. Read data is checked,
corrected and buffered, then returned to the mesh as 256-bit flits.

At peak the block moves one 64-byte line every two ``mclk`` cycles on row
hits. That is 64 bytes in 2222 ps, or 28.8 GB/s, which is the full data rate
of a 32-bit DDR5-7200 subchannel.

The block is hardened flat as one level whose top module is ``dmc``. For
about 50,000 cells and ten small macros a partition would add boundary
budgets and a second clock balance without shortening the run enough to pay
for them. The kit is ASAP7 and the flow is OpenROAD-flow-scripts with the
project's own Tcl hooks. What is seen at the ports is specified in
'dmc interface', and this document does not repeat it.

2 Units
=======

Each unit is one Verilog module in its own file. The units, their clock
domains and their main state are listed below.

===================== ====== ==================================================
Unit                  Domain Function and main state
===================== ====== ==================================================
``dmc_ingress``       nclk   request and write-data flit buffers (8 each),
                             credit return, flit decode
``dmc_admit``         nclk   caps check, entry and line free lists, payload
                             and write-data macro writes, retries, n side of
                             the restart handshake
``dmc_config``        nclk   configuration registers of the nclk side
``dmc_busy``          nclk   2-bit busy level per class with hysteresis
``dmc_egress``        nclk   response arbitration, read-data macro read,
                             256-bit read-data flits, response credits
``dmc_queue`` (x2)    mclk   entry fields in flops, age matrix, same-line
                             chain pointers, row-hit bits
``dmc_bank``          mclk   open row and timers of 32 banks, bank-group and
                             rank timers, tFAW window, refresh
``dmc_sched``         mclk   row and column picks, mode, read-line free list
                             and caps, DFI command, m side of the restart
                             handshake
``dmc_wdp``           mclk   write-data macro read, per-beat encode,
                             ``dfi_wrdata``
``dmc_rdp``           mclk   ``dfi_rddata`` capture, check and correct,
                             read-data macro write, read descriptors
``dmc_secded_enc``    mclk   SEC-DED encode of one 32-bit beat
``dmc_secded_dec``    mclk   SEC-DED check and correct of one 40-bit beat
``dmc_xfifo``         both   Gray-pointer crossing FIFO wrapper
``dmc_sync``          both   two-stage synchronizer wrapper
``dmc_rst``           both   reset synchronizer wrapper
``dmc_icg``           both   clock gate wrapper
``dmc_occ``           both   on-chip clock controller, one per domain
===================== ====== ==================================================

There are four traffic classes and one rank of 32 banks. The line address
holds an 18-bit row, a 3-bit bank group, a 2-bit bank and a 7-bit column
(dmc interface, section 2.2).

3 Queues and scheduler
======================

3.1 Admission and insertion
---------------------------

Admission examines one request per ``nclk`` cycle. It refuses a request when
its class is at its queue cap, when its queue has no free entry, or when a
write finds no free write-data line. It stalls, and does not refuse, while
the response channel has no credit for the retry. An accepted request has
its payload written into its queue's macro. Its insert record is pushed into
the crossing FIFO one cycle or more after that write and, for a write, after
both data halves are in the write-data macros.

The ``mclk`` side pops the record and compares the new entry with all
valid entries of both queues. A match stores a pointer to the one matching
entry that is still the tail of its chain, and the new entry becomes the
tail. An entry is blocked until the entry it points to has issued its column
command. A chain whose tail issues in the cycle of the insertion does not
block the new entry. The new entry's hit bit is computed against the open
row as the row command issuing in the same cycle leaves it.

Configuration records pass through the same insert stage, in order with the
insert records. The watermarks, age limit and read-line caps are written as
their record arrives. A timing record (index 0x10 to 0x17) stays in the
stage, and holds every record behind it, until both queues are empty, every
read has returned and 18 cycles have passed since the last command other
than REF or insertion. That covers the data beats and ``dfi_rddata_en`` at
a latency of 15. A record for 0x13 also waits until the last REF's tRFC has
passed. Queued entries keep issuing and refresh keeps running meanwhile, so
the wait always ends.

The bank, group and rank timers are loaded at their command with the value
then, so a lower value cannot shorten the interval of an earlier command.
tRFC is the exception, because it counts up from the REF and is compared with
the register, which is why a tRFC write waits for the last REF. A higher
value must also hold against earlier commands. After a timing record is
applied, the next insert record therefore waits until no command other than
REF has issued for 63 cycles, the longest 6-bit interval.

3.2 Pick pipeline
-----------------

A column command can leave at most every second ``mclk`` cycle, because a
BL16 burst holds the DFI data for two cycles and tCCD_S is two cycles.
Column picks are therefore made in even cycles and row picks (activate,
precharge, refresh) in odd cycles, and each pick has two cycles from
registered state to updated state. The stages of one pick are given below.

======= ====== ===============================================================
Stage   Cycle  Work
======= ====== ===============================================================
ready   t-1    per-entry ready bit registered from the next-state values of
               valid, row hit, blocked, bank timers, class cap, free
               read-data line and mode
pick    t      oldest ready entry found through the age matrix, one-hot grant
               registered
issue   t+1    command register loaded, bank timers and open row updated, hit
               bits of that bank rewritten
======= ====== ===============================================================

Because the ready bits come from next-state values, a column pick at t+2
sees everything written at t+1, including the entry just issued. A column
pick at t+1 does not see a row command issued at t+1. The issue stage
therefore drops a column grant whose bank was closed or changed by the
previous cycle's row command, and the entry stays queued. A read is ready
only while a read-data line remains free after the reads already picked.

3.3 Pick loop
-------------

The pick and the bank-state update it drives form a loop through the ready
register, the age-matrix search over the active queue's 48 entries, the
grant register, the issue update and the next-state logic back into the
ready register. The loop holds two registers and has 2 x 1111 = 2222 ps at
the slow corner, one cycle on each side of the grant register. Capture mode
times the loop at the same rate.

3.4 Row commands and mode
-------------------------

The row pick takes the oldest entry whose bank is closed (activate) or is
open on another row with no issuable hit (precharge). An issuable hit is an
unblocked entry of the current mode that hits the open row. Each command,
precharge-all and refresh included, is gated by its timers, with tRTP and tWR
for a precharge. A precharge or precharge-all is not issued in the cycle
after a column command to a bank it would close, even when tRTP or tWR is
programmed below 2.

The scheduler is in read mode or write mode. The mode changes under the
conditions below, where the write count is the number of valid write
entries.

============ ============ =====================================================
From         To           Condition
============ ============ =====================================================
read         write        the write count reaches the high watermark and a
                          write is ready, or no read is ready and a write is
write        read         the write count falls to the low watermark, or no
                          write is ready
either       other        the served aged entry is of the other mode
                          (section 3.5)
============ ============ =====================================================

A blocked entry raises the priority of the mode of its chain's head, which is
the one entry of the chain that is not blocked. A chain can then never wait
on a watermark or on itself. After the mode changes, up to two column
commands of the old mode that were already picked still issue.

3.5 Age limit
-------------

Each queue counts the ``mclk`` cycles for which its current oldest valid
entry has been the oldest, and the count restarts when the oldest entry
changes. When the count reaches the age limit (register 0x05, bits [27:16],
1024 after reset), that entry is aged.

One aged entry is served at a time. The queue whose entry aged first is
served until that entry's column command issues, and the read queue is
served first when both entries age in the same cycle. While an entry is
served, other entries get no column pick to its bank, the row pick serves it
first (precharge if its bank is open on another row, activate if the bank is
closed), and a switch to its mode is forced if the scheduler is in the other
mode. An aged entry that is not served waits like any other entry and is
served next. Two entries served at once would force the mode both ways and,
on one bank, close each other's rows. With the read always first instead, a
read queue whose entries age one after another under a short age limit could
hold an aged write off for good.

The wait of any entry is bounded, because each entry in turn becomes the
oldest of its queue and an aged entry waits for at most one aged entry of
the other queue.

3.6 Refresh
-----------

Refresh is all-bank. It falls due 8 cycles before tREFI (3510 cycles after
reset, which is 3.9 us) has passed since the last REF, to cover the pick
pipeline, so an idle block refreshes about every tREFI - 6 cycles. When it
falls due, column picks stop, and a precharge-all follows, if any bank is
open, once the timers of all banks allow it. The refresh command follows
after tRP, and no activate or refresh follows within tRFC. At the reset
values the refresh holds the banks for 266 of each 3510 cycles, which is
7.6% of the time. Refresh continues in all states of the restart handshake
while ``dfi_init_complete`` is high.

4 Data path
===========

4.1 Write data
--------------

Four 128x64 write-data macros hold 64 lines as two 256-bit halves, with one
64-bit slice of each half in each macro. The ``nclk`` side writes one half
per data flit. For a write command the ``mclk`` side reads both halves on
consecutive cycles, encodes each 32-bit beat into 40 bits and registers the
320 bits at the pins. The line is returned to the ``nclk`` free list after
its second read.

A write's free record, which carries its completion, is pushed only after the
write's second data cycle has left the pins (cycle t + ``wl`` + 1), so a reset
of the ``mclk`` domain can never lose a write that the source has seen
completed. This holds for every write latency from 3 to 15, and a programmed
latency below 3 acts as 3 for the data and the record alike. The records
wait in an 8-entry skid, and a column command issues only while its record
is sure to fit. On the ``nclk`` side egress pops every free record as it
arrives, which ends the request's class count and frees its entry, and puts
a write's completion into a 16-entry completion queue. The completion waits
there for a response slot, so it holds neither its entry nor the records
behind it. Only when 16 completions wait do the records stay in the crossing
FIFO.

Egress gives the response slot to an admission response, a completion or a
read response. A completion that lost the slot to an admission response, and
a read that lost it to either, take the next slot (``completion_turn`` and
``read_turn``, both registered). A steady stream of retries or completions
therefore cannot hold a response back.

The write latency is derived below for the shortest programmed write latency
(``wl`` = 3), with the write command at the pins in cycle t.

====== ========================================================================
Cycle  Event
====== ========================================================================
t      write command at the pins, issue and line registered at the same edge
t+1    read address of half 0 set up
t+2    half 0 read (218 ps after the edge, plus 10% derate) and encoded
t+3    half 0 at the pins, half 1 read and encoded
t+4    half 1 at the pins, last beat
====== ========================================================================

The path from the command register to the last beat at the pins is four
cycles, one cycle inside the five-cycle bound set by the PHY's shortest
write latency. A longer programmed latency moves the macro read later and
leaves the read, encode and register path unchanged.

4.2 Read data
-------------

Read data returns 320 bits per ``mclk`` cycle with ``dfi_rddata_valid``. It
is registered at the pins, checked and corrected per beat, registered again
and written as two halves into a line of the four read-data macros. The line
is allocated at the read command, so the read descriptor (line, tag, source,
class, error status) waits in issue order for its data. The descriptor
crosses to ``nclk`` in a crossing FIFO. Egress reads the line as two 256-bit
flits and returns it to the ``mclk`` free list.

Egress sends a line in two ``nclk`` cycles (1818 ps), against one line in
2222 ps at the DFI peak, so the read path drains faster than it fills while
the mesh grants read-data credits.

5 Memories
==========

All ten macros are the kit's two-clock register files, with separate read
and write ports on ``rclk`` and ``wclk``. Each sits behind a wrapper module,
and the project keeps its own simulation model because the shipped one has
the wrong ports. The instances are listed below.

======================== =================== ===== ===== ======================
Instance                 Macro               Write Read  Contents
======================== =================== ===== ===== ======================
``u_rq_payload``         fakeregfile_64x64   nclk  mclk  read payload (tag,
                                                         source, class, address)
``u_wq_payload``         fakeregfile_64x64   nclk  mclk  write payload (tag,
                                                         source, class, address,
                                                         write-data line)
``u_wdb0`` to ``u_wdb3`` fakeregfile_128x64  nclk  mclk  write data, 64 lines
                                                         of two halves
``u_rdb0`` to ``u_rdb3`` fakeregfile_128x64  mclk  nclk  read data, 64 lines of
                                                         two halves
======================== =================== ===== ===== ======================

The macros have a typical Liberty view only, so their timing carries a 10%
derate. The figures in this document that depend on macro timing are
estimates, and the text marks them so.

The queue size ``ENTRIES`` is 48, the lowest of the allowed values 48 to 80.
It was set to 48 after synthesis gave 99,652 cells at 64 entries (run ci-3),
because 48 is the allowed value nearest the planned 50,000 cells. The payload
macros stay 64x64, and their rows 48 to 63 are never written. The write-data
buffer and the read-data buffer stay at 64 lines each, with their own free
lists.

6 Crossings
===========

A signal between the two domains passes one of the crossings below, each
behind a wrapper.

====================== ===== ===== ===== ======================================
FIFO or signal         From  To    Depth Contents
====================== ===== ===== ===== ======================================
``u_ins_fifo``         nclk  mclk  8     insert records and configuration
                                         records, 48 bits
``u_free_fifo``        mclk  nclk  8     freed queue entries with write
                                         completions, 35 bits
``u_wline_fifo``       mclk  nclk  8     freed write-data lines
``u_rdesc_fifo``       mclk  nclk  8     read descriptors, 36 bits
``u_rline_fifo``       nclk  mclk  8     freed read-data lines
``n_req``, ``m_ack``   each  other       restart handshake levels, two-stage
                                         synchronizers
reset seen             each  other       each domain's reset, through a reset
                                         synchronizer on the other clock
``scan_en``            pin   each        into each clock controller, two-stage
                                         synchronizer
macro contents         each  other       written before the record that
                                         announces them is pushed
====================== ===== ===== ===== ======================================

Every crossing path carries ``set_max_delay -ignore_clock_latency`` of
0.9 ns with ``set_false_path -hold``, in all three modes. The bound is below one
period of either clock, so a Gray pointer settles before the next sampling
edge. No clock groups and no full false paths are used between the domains.

6.1 Restart handshake
---------------------

After a reset of either domain, two state machines clear both ends of all
crossings and rebuild all free lists at once. The ``nclk`` side machine is in
``dmc_admit`` and its states are given below. Its own reset puts it in REQ.
In DRAIN, REQ or REL a low ``mrst_seen_n`` sends it to REQ, after DRAIN has
finished when it came from RUN.

====== ====== ======= ====== ==================================================
State  n_req  n_clear n_run  Leaves for
====== ====== ======= ====== ==================================================
RUN    0      0       1      DRAIN when ``m_ack_sync`` is 1 or ``mrst_seen_n``
                             is 0
DRAIN  0      0       0      REQ when the write whose data flits are being
                             consumed is finished and egress is idle
REQ    1      1       0      REL when ``m_ack_sync`` is 1
REL    0      1       0      RUN when ``m_ack_sync`` is 0
====== ====== ======= ====== ==================================================

The ``mclk`` side machine is in ``dmc_sched`` and its states are given below.
Its own reset puts it in HALT.

====== ====== ======= ====== ==================================================
State  m_ack  m_clear m_run  Leaves for
====== ====== ======= ====== ==================================================
RUN    0      0       1      DRAIN when ``n_req_sync`` is 1 or
                             ``nrst_seen_n`` is 0
DRAIN  0      0       0      HALT when each issued write has sent its data
                             (``wdp_idle``) and each issued read has
                             received it (``rdp_idle``)
HALT   0      1       0      ACK when ``n_req_sync`` is 1
ACK    1      1       0      RUN when ``n_req_sync`` is 0, HALT when
                             ``nrst_seen_n`` is 0
====== ====== ======= ====== ==================================================

``n_clear`` clears the ``nclk`` ends of the five FIFOs, the ``nclk`` free
lists, the occupancy counters and the pending completions. ``m_clear`` clears
the ``mclk`` ends of the five FIFOs, both queues, the read-line free list,
the lines-in-flight counters and the data path pointers. Bank state, open
rows and refresh are not cleared. While ``n_run`` is low the ingress returns
no credit, admission admits nothing and every busy level reads 3. While
``m_run`` is low no queue entry is picked.

7 Clocks and modes
==================

The block has three clock inputs and two on-chip clock controllers, and each
controller is the root of its domain's tree in all three modes. The clocks are
listed below with the setup and hold uncertainty of the specification.

============ ===== =================== ======= ===== ==========================
Clock        Edge  Period              Setup   Hold  Relation
============ ===== =================== ======= ===== ==========================
``nclk``     west  909 ps (1.1 GHz)    27 ps   8 ps  asynchronous to ``mclk``
``mclk``     east  1111 ps (900 MHz)   33 ps   8 ps  DDR5-7200 CK/4 from the
                                                     PHY, asynchronous to
                                                     ``nclk``
``scan_clk`` north 10 ns (100 MHz)     300 ps  8 ps  shift only
``nclk_occ`` none  as its master       same    same  generated at the nclk
                                                     controller output
``mclk_occ`` none  as its master       same    same  generated at the mclk
                                                     controller output
============ ===== =================== ======= ===== ==========================

The master of each generated clock is its functional clock in ``func`` and
``capture`` and ``scan_clk`` in ``shift``. The three modes are set by case
analysis as below.

=========== =========================== ===================== =================
Mode        Case analysis               Clocks timed          Cross-domain
=========== =========================== ===================== =================
``func``    ``test_mode`` = 0,          ``nclk_occ``,         bounded by
            ``scan_en`` = 0             ``mclk_occ``          ``set_max_delay``
``shift``   ``test_mode`` = 1,          both controller       no chain crosses
            ``scan_en`` = 1             outputs from
                                        ``scan_clk``
``capture`` ``test_mode`` = 1,          ``nclk_occ``,         bounded as in
            ``scan_en`` = 0             ``mclk_occ`` at the   ``func``, not
                                        functional period     captured
=========== =========================== ===================== =================

Each controller (``dmc_occ``) is a clock gate on the functional clock
followed by a clock multiplexer that selects ``scan_clk``. Both domains are
reset after test mode, before functional operation. Both are
instantiated kit cells behind a wrapper, so synthesis cannot restructure
them. The controller's own registers are not on scan chains. Its behaviour
in each mode is given below.

=========== ============================== ================ ===================
Mode        Clock gate                     Multiplexer      Output
=========== ============================== ================ ===================
``func``    held open                      functional clock functional clock
``shift``   not used                       ``scan_clk``     ``scan_clk``
``capture`` opens for two functional       functional clock two pulses at the
            cycles after the fall of                        functional period,
            ``scan_en`` is synchronized,                    else held low
            in the selected domain only
=========== ============================== ================ ===================

The domain is selected by ``test_capture_nclk`` or ``test_capture_mclk``,
and exactly one of them is 1 in a capture pattern. The other domain stays
held. ``scan_clk`` must be low while ``scan_en`` changes, to avoid a
truncated pulse at the multiplexer. The gate passes its pulses on the fourth
and fifth rising edges of the functional clock after ``scan_en`` falls, so
``scan_en`` must stay low for at least eight functional periods of the
selected domain (8.9 ns for ``mclk``).

8 Resets
========

Each domain has its own active-low reset, ``nrst_n`` on the west edge and
``mrst_n`` on the east edge. It is asserted asynchronously at the pin and
released through a two-stage synchronizer in its domain. Every other
register uses the synchronized reset synchronously, because the kit's scan
flops have no asynchronous reset. Port-level behaviour during and after a
reset, including credits and busy levels, is given in 'dmc interface',
section 7.

A reset of one domain alone is a recovery action. The domain that was not
reset stops admitting and scheduling, finishes the DRAM bursts it has issued
and absorbs the read data it has requested. The restart handshake of section
6.1 then clears both ends of all crossings. No resource is reused before its
owner has released it. The effect of each reset alone is given below.

============================== ======================= =======================
State                          ``nrst_n`` alone        ``mrst_n`` alone
============================== ======================= =======================
accepted, unanswered requests  lost, no response       lost, no response
completed writes               kept                    kept
unexamined buffered flits      lost                    kept
response in progress           cut, the mesh stop is   finished before the
                               reset with it           handshake
mesh credits                   restart from zero on    kept
                               both sides
nclk-side registers            reset values            kept
mclk-side registers            kept                    kept
bank state, open rows, refresh kept                    reset, then a
                                                       precharge-all after
                                                       ``dfi_init_complete``
                                                       and 511 cycles
crossings, queues, free lists  cleared by the          cleared by the
                               handshake               handshake
============================== ======================= =======================

A write is completed only when its column command has issued, so a completed
write is never lost. A source recovers a lost request by its own
time-out. No port accepts a transfer while the logic behind it is in reset
or in the handshake, because no ingress credit is returned and no command is
issued then.

The DRAM is not reset with ``mclk``. The ``mclk``-side configuration
registers therefore keep their values through a reset of either domain alone
and take their reset values only while ``nrst_n`` and ``mrst_n`` are
asserted together. They are reset while both synchronized resets are low on
``mclk``, so any overlap of the two resets at the pins resets them while
``mclk`` runs. Keeping them matters most for the write and read latencies,
which must match the DRAM's mode registers, and no port tells the source
that a reset of ``mclk`` alone has happened. A configuration request is
answered when it is admitted, before its record is applied on ``mclk``. A
reset of either domain in that interval loses the write, and the register
keeps its previous value. The interval is at most about 25 ns for the
watermarks and read-line caps, or, behind an earlier timing-register write,
lasts until that write has taken effect. A timing record also waits for the
requests ahead of it (section 3.1).

The bank timers restart at a reset of ``mclk`` while the DRAM can still be
inside the tRFC, tWR, tRTP or tRAS of a command issued before it. The
precharge-all that follows the reset therefore waits until 511 cycles have
passed since the reset ended, which is the longest interval any timing
register can hold (tRFC, 9 bits), and until ``dfi_init_complete`` is high.
No other command can issue before that precharge-all.

9 Floorplan and clocking
========================

9.1 Outline and bands
---------------------

The outline is about 1.5:1 with its long side west to east, and is sized so
that cells, taps and macros fill 52% of the core after routing. The first
estimate is a core of about 200 by 133 um (section 10.3), and the trial
synthesis replaces it before the outline is frozen. The die is divided into
three bands that follow the data, each as tall as its contents need. Their
contents, west to east, are given below.

======== ======================================================================
Band     Contents, west to east
======== ======================================================================
north    egress, ``mesh_rdat`` and ``mesh_rsp``, the 256-bit nclk read bus,
         read-data macros ``u_rdb*`` in two facing pairs, check and correct,
         ``dfi_rddata``
middle   ``mesh_req``, ingress and admission, the ``nclk`` clock controller,
         payload macros, queues and age matrices, bank state and scheduler,
         the ``mclk`` clock controller, DFI command
south    ``mesh_wdat``, the 256-bit nclk write bus, write-data macros
         ``u_wdb*`` in two facing pairs within about 90 um of the east edge,
         encode, ``dfi_wrdata``
======== ======================================================================

9.2 Macros
----------

Macro pins are all on one edge, on M4. Macros stand in facing pairs that
share one channel of at least 10 um at their pins for hold buffers. Each
pair faces the side whose path is timing-critical, and soft blockages keep
logic out of the channel mouths. A facing pair of 128x64 macros is
8.36 + 10 + 8.36 = 26.7 um wide and 33.6 um tall. The two write-data pairs
then fit within about 90 um of the east edge with room for the encoder and
the DFI registers, which holds the write-data path of section 4.1 short.

9.3 Pins
--------

Mesh pins are on the west edge and DFI pins on the east edge, each in the
north-to-south order of the bands. Scan and test pins are on the north edge,
with ``scan_clk`` at its middle. The pin counts of each edge are given below.

====== ===== ===================== ============================================
Edge   Pins  Average pitch         Groups
====== ===== ===================== ============================================
west   642   0.21 um over 133 um   mesh read data and responses, requests and
                                   busy level, write data, ``nclk``,
                                   ``nrst_n``
east   715   0.19 um over 133 um   DFI read data, DFI command, DFI write data,
                                   ``mclk``, ``mrst_n``
north  69    2.9 um over 200 um    ``scan_clk``, test controls, 32 scan inputs
                                   and 32 scan outputs
====== ===== ===================== ============================================

The published order is the pin-order file that the flow's pin placement
reads, as described in 'dmc integration notes', section 4.

9.4 Clock trees
---------------

Each controller sits between its clock pin and the sinks of its domain. The
``nclk`` controller is placed at about (45, 75) um, west of the centre,
between the west pin and the clock-gate tree of the ingress write-data
slots, which holds most ``nclk`` registers. The ``mclk`` controller is
placed at about (140, 80) um, east of the centre, towards its pin and the
``mclk`` clock-gate tree. Each of ``nclk``, ``mclk`` and ``scan_clk`` enters
through a BUFx16f at its pin and reaches the controllers on a trunk with a
BUFx16f repeater every 70 um at most, so no trunk wire slows the edge.
Where the repeater chains of one pin part more than 20 um apart at their
first repeaters (``scan_clk``, towards the two controllers), each chain has
a BUFx16f of its own at the pin. Each controller's clock gate and
multiplexer are SLVT cells, and each multiplexer drives a BUFx24, which
drives the roots of its domain's tree.

The tree builder builds each domain's tree below that buffer. Where it
stacks two buffers on one load within 5 um, ahead of each controller's
clock gate and where it splits the ``mclk`` registers from the clock gates,
the first is removed, unless a balancing delay buffer lies above it or it
receives more than 40 um of wire. Such a buffer ahead of a controller's
clock gate is removed even so when the edge at its input is under 40 ps at
the slow corner (``mclk``'s, behind its trunk repeater). Each
tree reaches all register and macro clock pins of its domain. Each macro
carries both trees, ``wclk`` on the writing domain and ``rclk`` on the
reading one. The macro clock pins are taken off before the builder runs.
Each then gets a branch of BUFx12f stages, one beside a tree buffer above
every clock gate, one at the pin and one every 50 um between, from the tree
buffer whose arrival plus the branch's delay comes closest to the median
register arrival of the domain. The macro clock pins are thereby balanced
with the registers. On the routed layout, the last stage (the routed ECO)
gives any clock net with a register clock pin over 54 ps at TT, 10% under
the 60 ps clock slew limit, a buffer of its driver's cell at the centre of
its register sinks; on full-6 that was the gated clock of write-queue entry
25, whose driver the builder had placed 25 to 35 um from its nine registers
(runs/eco-2.rst). The tree limits below hold at the slow corner in each of
the three modes.

============================================ ==================================
Figure                                       Limit
============================================ ==================================
skew per domain, macro clock pins included   80 ps
insertion from port through controller       350 ps
============================================ ==================================

9.5 Power grid
--------------

The grid is built on the layers below.

============ ==================================================================
Layers       Use
============ ==================================================================
M1, M2       rails along the cell rows
M5, M6       straps
M8, M9       straps that are the block's supply pins
M2 to M7     signal routing
============ ==================================================================

Static IR drop is at most 3% on each rail. Each macro draws 1.5 mW per active
port, so a macro with both ports active draws 3.0 mW and the ten macros draw
30 mW in the workload.

10 Timing and area budgets
==========================

10.1 Corners and cells
----------------------

Setup is closed at the slow corner (SS, 0.63 V, 100 C) and hold at SS and FF,
with 5% OCV on cells and nets and 10% on the macros. Flops and the clock
controllers' cells use the LVT flavour, clock tree buffers are SLVT, logic
uses RVT and SLVT, and SLVT is at most 25% of cells. The first synthesis
reports the deepest paths, and long paths are cut in the RTL until placed
timing is within 5% of each period.

10.2 Path budgets
-----------------

The budgets below are derived from the periods, the port delays and the
uncertainties of the specification. The mesh and busy-level ports count from
the mean ``nclk`` arrival. The DFI ports count from the ``mclk`` edge at the
block's pin, so the DFI budgets depend on the ``mclk`` insertion delay
(I in the table). The macro figures include the 10% derate on the macro's
218 ps clock-to-output delay.

====================================== ========================= ==================
Path                                   Derivation                Budget
====================================== ========================= ==================
mesh input to first register           909 - 380 - 27            502 ps
last register to mesh output           909 - 380 - 27            502 ps
DFI output, register to pin            1111 - 500 - 33 - I       578 ps - I, so
                                                                 228 ps at 350 ps
DFI input setup, pin to register       1111 - 500 - 33 + I       578 ps + I
DFI input hold, delay on each input    I at FF - 40 + 8          about 170 ps at
                                                                 200 ps (estimate)
pick loop                              2 x 1111                  2222 ps over two
                                                                 registers
write-data macro read to DFI register  1111 - 33 - 1.1 x 218     838 ps (estimate)
payload macro read to register         1111 - 33 - 1.1 x 218     838 ps (estimate)
read-data macro read to flit register  909 - 27 - 1.1 x 218      642 ps (estimate)
crossing paths                         ``set_max_delay``         900 ps, hold not
                                                                 timed
write command to last data beat        4 cycles against 5        one cycle margin
====================================== ========================= ==================

The DFI input hold repair is the largest repair of the design. An ``mclk``
insertion of up to 350 ps at SS is about 200 ps at FF, so each of the 325
DFI inputs needs about 150 to 190 ps of delay at FF, about 3,000 delay cells.
Sign-off holds port registers within 5% of the period of the mean arrival,
so the capture registers cannot be clocked much earlier than the rest. These
FF figures are estimates until the tree is built.

10.3 Area estimate
------------------

The area is estimated below from the macro outlines and the planned cell
counts. All rows except the macros are estimates, and the trial synthesis
replaces the cell rows.

==================================== ======= ============ ==========
Item                                 Count   Unit area    Area
==================================== ======= ============ ==========
fakeregfile_64x64 (8.36 x 28.0 um)   2       234.1 um2    468 um2
fakeregfile_128x64 (8.36 x 33.6 um)  8       280.9 um2    2,247 um2
scan flops                           18,000  0.3645 um2   6,561 um2
other cells                          32,000  0.085 um2    2,720 um2
taps, trees, hold repair, growth                          1,600 um2
total                                                     13,600 um2
==================================== ======= ============ ==========

The hold repair in that allowance covers about 3,000 DFI input delay cells,
five buffers on each macro input and the shift hold repair. At 52% the core
needs 13,600 / 0.52 = 26,150 um2. At 1.5:1 that is 198 by 132 um, taken as
about 200 by 133 um.

10.4 Measured at synthesis
--------------------------

The trial synthesis (run trial-1) and the placement run ci-3 gave the figures
below. The outline was enlarged from the trial figures, and ``ENTRIES`` was
set from the ci-3 count (section 5).

==================================== ==========================================
Figure                               Value
==================================== ==========================================
cells at first synthesis             134,856 (21,775 flops), trial-1
cells at 64 entries, latest          99,652 (21,514 flops), ci-3
``ENTRIES`` chosen                   48
cells after the choice               83,638 at synthesis, full-1
cell area at synthesis               20,579 um2, trial-1
outline after the trial              274.32 x 184.41 um die
outline at RTL freeze                233.28 x 156.87 um die, full-1
==================================== ==========================================

At 48 entries the placed cells, taps and macros took 16,213 um2, 33% of the
trial outline's core. The outline at RTL freeze allows 12% more for the
tree, hold repair and routing repair, which gives a core of 228.96 by
152.55 um for 52% after routing.

10.5 Corrected estimate
-----------------------

At 48 entries synthesis gives 84,001 standard cells and the ten macros
(runs full-4b and full-5), against the first estimate of 50,000. The flops
match that estimate, 18,157 against 18,000, and the other cells are about
twice it, 65,844 against 32,000. The netlist is flat, so only the flops
keep the name of their unit, and the logic is not counted by unit. By
flops, the scheduler holds 9,363 (both queues with their age matrices and
the bank state), the ingress 3,069 and the read path 2,967. The corrected
estimate is about 84,000 cells at 48 entries, 1.7 times the first.

11 Test
=======

Every functional register except the clock controllers and the reset
synchronizers is a scan flop. There are 32 chains, split between the two
domains in proportion to their flops and balanced within each domain. Chains
never mix domains, so no lockup latch is needed, and no chain ends on the
first stage of a synchronizer. At about 18,000 flops a chain holds about 560
flops, so one load takes about 5.6 us at 100 MHz (estimate).

Shift runs every chain on ``scan_clk`` through both controllers. Capture is
launch-off-capture, with two pulses at the functional period in one domain
per pattern, so cross-domain paths are not captured. The scan ports stand in
the RTL from the start, with the outputs tied low until the chains are
stitched.

12 Verification
===============

12.1 Models
-----------

The ordering and replay rules are model-checked in two small Murphi models
before the queue RTL is written. Both run at the smallest size at which
requests collide, and ``make model`` runs them outside CI. Each
counterexample becomes a bench case. A model cut down to finish within five
minutes is listed here with what it leaves out. The models are listed below.

================= ============================================= ===============
Model             Holds                                         Checks
================= ============================================= ===============
message model     requests, retries, completions and credits    credits,
                  between a source and the block, a reset of    resources, lost
                  each domain and the restart handshake         requests
pipeline model    admission, insertion, pick, issue and free    ownership,
                  cycle by cycle with their tables, mode        order, timing,
                  switching, row commands and refresh           deadlock
================= ============================================= ===============

12.2 Testbench
--------------

The self-checking testbench is written from this specification and 'dmc
interface' by another author than the RTL's. Its mesh sources honour retries
and busy levels. Its PHY and DDR5 model checks each timing parameter, the
write latency and the data. The scoreboard of each run checks the data and
the ordering of 'dmc interface', section 4, and rejects a duplicate command
or response. The twelve runs, selected by the plusarg ``test``, and their
cases are listed in 'dmc testbench', section 2.1.

12.3 Project scripts
--------------------

The targets that the sign-off command does not measure are checked by the
project's own scripts below.

===================================== =========================================
Script                                Checks
===================================== =========================================
scan shift simulation                 a pattern shifted through every chain
four-state reset simulation (Icarus)  no control output unknown after either
                                      reset
clock controller simulation           exactly two glitch-free pulses at the
                                      functional period per capture, the
                                      other domain held
floorplan check                       utilization, keep-outs, pin sides, macro
                                      orientation, chains and routing layers
                                      of the placed design
clock check                           skew and insertion of each domain in
                                      each mode, after the tree
utilization after routing             52% of the core, SLVT share of cells
===================================== =========================================
