.. ============================================================================
.. interface.rst : ports, packets and registers of dmc
.. ============================================================================

=====================
dmc interface
=====================

The dmc block connects one mesh stop on its west edge to one DDR5 subchannel
PHY on its east edge. Requests, write data, responses and read data cross the
west edge on ``nclk`` as flits with credit flow control. Commands and data
cross the east edge on ``mclk`` through a DFI at a 1:4 clock ratio. This
document gives everything that can be observed at the ports, fully enough to
build a checking testbench from it.

1 Ports
=======

The ports are listed below in the order of the module header. Widths are in
bits. All mesh and busy-level ports are synchronous to ``nclk`` and all DFI
ports to ``mclk``.

================== ===== ===== ===============================================
Port               Dir   Width Function
================== ===== ===== ===============================================
nclk               in    1     mesh clock, 1.1 GHz
nrst_n             in    1     nclk domain reset, active low, asynchronous
mesh_req_flit      in    80    request flit
mesh_req_valid     in    1     request flit valid
mesh_req_credit    out   1     one request credit returned to the mesh stop
mesh_wdat_flit     in    256   write-data flit
mesh_wdat_valid    in    1     write-data flit valid
mesh_wdat_credit   out   1     one write-data credit returned
mesh_rsp_flit      out   32    response flit
mesh_rsp_valid     out   1     response flit valid
mesh_rsp_credit    in    1     one response credit granted by the mesh stop
mesh_rdat_flit     out   256   read-data flit
mesh_rdat_valid    out   1     read-data flit valid
mesh_rdat_credit   in    1     one read-data credit granted by the mesh stop
busy_level         out   8     busy level, two bits per class
mclk               in    1     memory clock, 900 MHz, DDR5 CK/4
mrst_n             in    1     mclk domain reset, active low, asynchronous
dfi_address        out   56    command address, four phases of 14 bits
dfi_cs_n           out   4     chip select per phase, active low
dfi_wrdata_en      out   4     write data enable per phase
dfi_rddata_en      out   4     read data enable per phase
dfi_wrdata         out   320   write data, eight beats of 40 bits
dfi_rddata         in    320   read data, eight beats of 40 bits
dfi_rddata_valid   in    4     read data valid per phase
dfi_init_complete  in    1     PHY and DRAM initialized
scan_clk           in    1     tester clock, shift mode only
test_mode          in    1     test mode select
scan_en            in    1     scan shift enable
test_capture_nclk  in    1     capture pulses on the nclk domain
test_capture_mclk  in    1     capture pulses on the mclk domain
scan_in            in    32    scan chain inputs
scan_out           out   32    scan chain outputs
================== ===== ===== ===============================================

Bit 0 of every vector is its least significant bit. In functional operation
``test_mode``, ``scan_en``, ``test_capture_nclk`` and ``test_capture_mclk``
are held at 0.

2 Mesh channels
===============

2.1 Credit flow control
-----------------------

Each of the four mesh channels carries at most one flit per ``nclk`` cycle,
and a flit is transferred in every cycle in which its valid is high. A sender
may send one flit for each credit it holds. A credit is returned by a
one-cycle pulse on the channel's credit signal, one credit per cycle.

The block is the receiver of the request and write-data channels. Each has
an 8-flit input buffer. When the restart handshake of section 7 that follows
``nrst_n`` ends, the block returns 8 credits on each of ``mesh_req_credit``
and ``mesh_wdat_credit``, one per cycle, and afterwards one credit for every
flit it removes from the buffer. A reset of the ``mclk`` domain alone keeps
the buffers and the credits held by the mesh stop, so no credits are added
after its handshake. A flit sent without a credit is lost and the
behaviour of the block is undefined.

The mesh stop is the receiver of the response and read-data channels. The
block holds no credit after ``nrst_n`` and counts the pulses on
``mesh_rsp_credit`` and ``mesh_rdat_credit`` from the third rising ``nclk``
edge after ``nrst_n`` rises. The mesh stop must not grant earlier. The block
holds at most 15 credits on each channel, and the mesh stop must not grant
more.

2.2 Request flit
----------------

The request flit has the fields below. Fields not named for an opcode are
ignored.

========== ======= ===========================================================
Bits       Field   Meaning
========== ======= ===========================================================
[1:0]      opcode  0 read, 1 write, 2 configuration, 3 reserved
[3:2]      class   traffic class 0 to 3
[19:4]     tag     returned unchanged in the response; the block does
                   not use the tag, so tags may repeat
[29:20]    source  returned unchanged in the response
[59:30]    address line address (read, write)
[37:30]    index   register index (configuration)
[79:48]    data    register value (configuration)
========== ======= ===========================================================

The 30-bit line address names one 64-byte line. Its fields map to the DRAM
as follows.

================ ============ ===============================================
Address bits     DRAM field   Range
================ ============ ===============================================
[6:0]            column       128 bursts of 16 beats per row
[8:7]            bank         4 banks per bank group
[11:9]           bank group   8 bank groups
[29:12]          row          2^18 rows
================ ============ ===============================================

The bank number used in this document is ``{bank group, bank}``, 0 to 31.
An opcode of 3 is removed from the buffer, its credit is returned and it has
no other effect.

2.3 Write-data flit
-------------------

Every write request is followed on ``mesh_wdat_flit`` by exactly two flits,
in request order. The first carries bytes 0 to 31 of the line
(``flit[8k+7:8k]`` is byte k) and the second bytes 32 to 63. The data flits
may arrive before, with or after their request. They follow the rule for a
refused write too, and the block then drops them.

2.4 Response flit
-----------------

Each response is one flit on ``mesh_rsp_flit``. A read response is followed
by two read-data flits.

========== ======= ===========================================================
Bits       Field   Meaning
========== ======= ===========================================================
[1:0]      type    0 read data, 1 write completion, 2 retry, 3 configuration
                   completion
[3:2]      class   class of the request
[19:4]     tag     tag of the request
[29:20]    source  source of the request
[31:30]    status  read data only: 0 clean, 1 corrected, 2 uncorrectable;
                   0 for other types
========== ======= ===========================================================

2.5 Read-data flits
-------------------

A read response occupies one response credit and two read-data credits. The
block sends the response flit and the first read-data flit in one cycle and
the second read-data flit in the next cycle. The first flit carries bytes 0
to 31 of the line, the second bytes 32 to 63, as in section 2.3. A response
of another type may be sent in the cycle of the second read-data flit.

3 Admission
===========

The block examines at most one request per ``nclk`` cycle, in arrival order.
Each read or write request is either accepted or refused.

A request of class c is refused when any of these holds:

* the number of accepted requests of class c still in the queues is at least
  the class's queue cap (register ``CLASS_CAP``),
* its queue (read or write) has no free entry (48 entries each),
* it is a write and no write-data line is free (64 lines).

A refused request is answered with a retry response and has no other effect.
A write's two data flits are consumed in either case. A request that would be
refused waits, undecided, while the block holds no response credit for its
retry. An accepted read or write needs no response credit, and a
configuration request waits for one. A write also waits, undecided, until its
data flits have arrived.

An accepted read is answered by exactly one read response. An accepted write
is answered by exactly one write completion, sent after the write's column
command has issued at the DFI. A configuration request is never refused; it
takes effect as section 5 describes and is answered by one configuration
completion.

A request counts against its class's cap from its acceptance. A read counts
until the crossing latency (at most 8 ``nclk`` cycles) after the later of its
RD and the second data cycle of every earlier WR has left the DFI, and a write
until the crossing latency after its second data cycle (t + ``wl`` + 1) has
left the pins. A request refused in that window was
correctly refused. A queue entry is free again when its request stops
counting against its class. Up to 16 write completions can wait for response
credits without extending any window. While 16 wait, the window of every
later request lasts until one of them is sent. The source paces its reissue of a refused request from the
busy level of section 6.

4 Ordering
==========

Requests that reach the same resource in the block are ordered as follows.
Where the table says the order is free, a testbench must accept any order.

==================================== =========================================
Requests meet on                     Outcome
==================================== =========================================
one line address, any mix of reads   column commands issue in acceptance
and writes, across both queues       order; a read returns the data of the
                                     last write accepted before it
different lines of one bank          order free; row hits first
different banks                      order free
one class at its cap                 the later request is refused
the last free entry or line          the first request in arrival order takes
                                     it; the next is refused
the response channel                 order of responses free; at most one
                                     response flit per cycle; a read's two
                                     data flits follow its response in
                                     order with no other read's data between
credits                              a response is sent only with a credit;
                                     refusals and configuration requests
                                     wait while no credit is held
a retry and a later accepted         independent; the retried request is a
request of the same source           new request when reissued
configuration and requests           a timing register takes effect on mclk
                                     after every request accepted before it
                                     has finished at the DFI, and before
                                     every one after it (section 5)
==================================== =========================================

Every accepted read or write that is not lost to a reset (section 7) gets its
response within a bounded time while response credits are granted, because
an entry that stays the oldest of its queue for the age limit forces its own
row command or mode switch. The aged entries of the two queues are served one
at a time in the order they aged, the read first when both age in the same
cycle. Once an entry is served, its column command issues within one refresh
(tRP + tRFC), one mode switch (tRTW or tWTR_L) and two closings and openings
of its bank (tRAS or tWR, then tRP and tRCD), while a read-data line is free
for a read. On the response channel, a read response or a write completion
that loses a response credit to another response type takes the next one.

5 Configuration registers
=========================

A configuration request writes the 32-bit ``data`` field to the register
named by ``index``. Unused bits are ignored and an unlisted index writes
nothing. Every field takes any value of its width unless the table gives a
range. The caps and thresholds act on the ``nclk`` side at once. The DDR5 timing registers and the mclk-side registers travel to the
mclk side in order with requests and take effect there. All times are in
``mclk`` cycles. The nclk-side registers take the reset values below after
``nrst_n``. The mclk-side registers take them only when ``nrst_n`` and
``mrst_n`` are asserted together, and keep their values through a reset of
either domain alone. A write to an mclk-side register is answered when it is
admitted, before it takes effect. A reset of either domain before it takes
effect can lose the write, and the register then keeps its previous value.
Two resets count as alone when one rises at least three ``mclk`` cycles
before the other falls. Closer pulses may reset the mclk-side registers.

============ ======= =========== ================================= ==========
Index        Side    Bits        Field                             Reset
============ ======= =========== ================================= ==========
0x00 + c     nclk    [6:0]       queue cap of class c              32
0x00 + c     mclk    [14:8]      read-line cap of class c, 0 acts  16
                                 as 1
0x04         nclk    [6:0]       busy threshold 1                  16
0x04         nclk    [14:8]      busy threshold 2                  32
0x04         nclk    [22:16]     busy threshold 3                  48
0x04         nclk    [27:24]     busy hysteresis                   4
0x05         mclk    [6:0]       write high watermark              40
0x05         mclk    [14:8]      write low watermark               16
0x05         mclk    [27:16]     age limit                         1024
0x10         mclk    [5:0]       tRCD                              15
0x10         mclk    [13:8]      tRP                               15
0x10         mclk    [21:16]     tRAS                              29
0x10         mclk    [29:24]     tRTP                              7
0x11         mclk    [5:0]       tRRD_S                            2
0x11         mclk    [13:8]      tRRD_L                            5
0x11         mclk    [21:16]     tFAW                              10
0x11         mclk    [29:24]     tCCD_L                            5
0x12         mclk    [5:0]       tWTR_S                            3
0x12         mclk    [13:8]      tWTR_L                            9
0x12         mclk    [21:16]     tRTW                              6
0x12         mclk    [29:24]     tWR                               27
0x13         mclk    [11:0]      tREFI                             3510
0x13         mclk    [24:16]     tRFC                              266
0x14         mclk    [3:0]       write latency ``wl``, 3 to 15     3
0x14         mclk    [11:8]      read latency ``rl``, 1 to 15      2
============ ======= =========== ================================= ==========

A timing parameter counts from the cycle in which the first command appears at
the DFI to the earliest cycle in which the second may appear. tCCD_S is two
cycles and is not programmable. tRTW is the read-to-write column command
spacing. tWR and tWTR count from the write's column command, so they include
the write latency and the burst. A write latency below 3 acts as 3.

Every register can be written at any time. The watermarks, the age limit
and the read-line caps take effect about 25 ns after admission, or, behind an
earlier timing-register write, once that write has taken effect. They can
apply to requests already queued. A write to a timing register (0x10 to 0x14)
takes effect only when every request accepted before it has issued its
column command, every read has returned its data and 18 cycles have passed
since the last command other than REF. A write to 0x13 also waits until
tRFC has passed since the last REF. Refresh continues while the write waits
and follows the previous values. Requests accepted after the write reach the
queues only when no command other than REF has issued for 63 cycles. A new
value therefore applies to neither the commands, nor the recovery times, nor
the data beats of an earlier request, and a raised value holds against
earlier commands too.

6 Busy level
============

``busy_level[2c+1:2c]`` is the busy level of class c. The occupancy of a
class is the count of section 3. Let ``up`` be the number of busy thresholds
that the occupancy reaches or exceeds, and ``down`` the number of thresholds
that the occupancy plus the hysteresis reaches or exceeds. Each ``nclk``
cycle the level becomes ``up`` if ``up`` is higher, ``down`` if ``down`` is
lower, and otherwise keeps its value. Every level reads 3 while ``nrst_n`` is
low and until the restart handshake ends.

7 Resets
========

Each domain has its own reset, asserted asynchronously at the pin and
released through a two-stage synchronizer, so a domain starts work two of its
clock cycles after its reset pin rises. ``nrst_n`` must also reset the mesh
stop's side of the four mesh channels (an integration rule), so credits and
the pairing of write data with write requests restart from zero on both
sides.

After a reset of either domain the two domains run a restart handshake
through two-stage synchronizers. The domain that was not reset first stops
admitting and scheduling, finishes the DRAM bursts it has issued and absorbs
the read data it has requested. Then both domains clear both ends of every
crossing and rebuild every free list. Until the handshake ends no ingress
credit is returned, no request is admitted and every busy level reads 3. The
same handshake runs after a reset of both domains. The handshake does not
wait for ``dfi_init_complete``, so requests are admitted and queued while it
is low.

A reset loses every request that the block has accepted and not yet
answered, without a response; its source recovers by its own time-out. A
write is completed only when its column command has issued and its data has
left the DFI, so a completed write is never lost. The line of a lost write
holds undefined data until it is written again, because its command may have
reached the DRAM without its data. Flits in the request and write-data
buffers that were not yet examined survive a reset of the ``mclk`` domain
alone. A response whose flits have started is finished before the
handshake.

The ``mclk`` side keeps its bank state and refresh across a reset of the
``nclk`` domain alone. After its own reset it waits for ``dfi_init_complete``
and for 511 cycles after ``mrst_n`` rises, issues a precharge-all and then
schedules normally. The wait covers tRFC, tWR, tRTP and tRAS of commands
issued before the reset at their largest programmable values, because the
DRAM is not reset with the block. Refresh runs whenever ``dfi_init_complete``
is high, and the interval between the last REF before a reset of ``mclk``
and the first after it also includes the reset and that wait.

8 DFI
=====

8.1 Commands
------------

At most one command leaves per ``mclk`` cycle, in phases 0 and 1. Phase p
drives ``dfi_address[14p+13:14p]`` and ``dfi_cs_n[p]``. A command sets
``dfi_cs_n[0]`` low and keeps phases 1 to 3 high; a two-cycle command uses the
address bits of phases 0 and 1, a one-cycle command those of phase 0 only.
Bits not listed below are 0, and phases 2 and 3 always carry 0 with chip
select high.

============ ================ ===============================================
Command      Phase 0 CA       Phase 1 CA
============ ================ ===============================================
ACT          [1:0]=00,        [13:0]=row[17:4]
             [5:2]=row[3:0],
             [7:6]=bank,
             [10:8]=group
RD           [4:0]=11101,     [8:2]=column,
             [5]=1 (BL16),    [10]=1 (no auto-precharge)
             [7:6]=bank,
             [10:8]=group
WR           [4:0]=01101,     [8:2]=column,
             [5]=1 (BL16),    [10]=1 (no auto-precharge),
             [7:6]=bank,      [11]=1 (full write)
             [10:8]=group
PRE          [4:0]=11011,     none
             [7:6]=bank,
             [10:8]=group
PREA         [4:0]=01011      none
REF          [4:0]=10011      none
============ ================ ===============================================

The column of a line is C10:C4 of the DDR5 command truth table, with C3 and
C2 at 0. Commands issue only while ``dfi_init_complete`` is high. A command
can still leave in the first cycle after ``dfi_init_complete`` falls, because
the pin is registered. Column commands are spaced by at least two cycles, and
every command obeys the timing registers of section 5: tRCD from ACT to a
column command of the bank, tRP from PRE or PREA to ACT or REF, tRAS from ACT
to PRE of the bank, tRTP from RD and tWR from WR to PRE of the bank, tRRD_S
between any two ACTs and tRRD_L within a bank group, at most four ACTs in any
tFAW cycles, tCCD_L between column commands within a bank group, tWTR_S from
WR to RD (tWTR_L within a bank group), tRTW from RD to WR, and tRFC from REF
to the next ACT or REF. Within a bank group both the _S and the _L value
apply. A REF is issued only with every bank precharged, and the interval
between REF commands is at most tREFI plus the time to close the banks
(tRAS, tRTP or tWR, then tRP).

8.2 Write data
--------------

A line leaves as 16 beats over two cycles. For a WR command in cycle t,
``dfi_wrdata_en`` is ``1111`` and ``dfi_wrdata`` carries bytes 0 to 31 of the
line in cycle t + ``wl`` and bytes 32 to 63 in cycle t + ``wl`` + 1. Beat k
of a cycle (k = 0 to 7) is ``dfi_wrdata[40k+39:40k]`` = {check[7:0],
data[31:0]}, where ``data[8j+7:8j]`` is byte 4k + j of that half line and
check is the code of section 8.4. ``dfi_wrdata_en`` is ``0000`` in every other cycle.
At the shortest write latency (``wl`` = 3) the last beat reaches the pins four
cycles after the command, within the PHY's bound of five.

8.3 Read data
-------------

For a RD command in cycle t, ``dfi_rddata_en`` is ``1111`` in cycles t +
``rl`` and t + ``rl`` + 1, and ``0000`` in every other cycle. The PHY returns
each read's data in two cycles with ``dfi_rddata_valid`` set, bytes 0 to 31
first, in the order of the RD commands, at any later time. The two data
cycles of a read may be separated by idle cycles. The beats use the layout of section 8.2. The
block takes a data cycle when any bit of ``dfi_rddata_valid`` is set, and
flags the read uncorrectable when the four bits differ. Data that arrives
while no read is outstanding is ignored. Data of a read issued before a reset
of the ``mclk`` domain must arrive within 500 cycles of that read's first
``dfi_rddata_en`` cycle, and is then ignored.

8.4 Error code
--------------

Each beat carries a single-error-correcting, double-error-detecting code over
its 32 data bits. The column of data bit i in the check matrix is the i-th
8-bit value, in increasing order, among those with exactly three bits set
(7, 11, 13, 14, 19 and so on). Check bit j is the exclusive OR of the data
bits whose column has bit j set. On reading, the syndrome is the received
check bits XOR the check bits computed from the received data.

================================= =========================================
Syndrome                          Action and status
================================= =========================================
zero                              data as received, clean
equal to the column of bit i      bit i inverted, corrected
exactly one bit set               data as received, corrected
any other value                   data as received, uncorrectable
================================= =========================================

The status of a read response is the worst over its 16 beats.

9 Throughput
============

On a steady stream of read row hits spread over bank groups, between
refreshes, one line leaves the DFI every two ``mclk`` cycles. The testbench
reports this as ``FIGURE peak_mclk_per_line``.
