.. ============================================================================
.. design_review.rst : findings of the design review of dmc
.. ============================================================================

=================
dmc design review
=================

The plan was reviewed before design work by reviewers who had no part in it,
who worked concrete cases through it. Each finding below gives the failing
case, its severity, the fix now in the design or the reason for none, and the
test, model property or run that covers it. A cover marked planned needs the
layout and runs once the layout exists.

1 Ordinary operation
====================

The findings on ordinary operation concern the scheduler and are listed
below.

==== ================================ ======== ============================== =====================
ID   Failing case                     Severity Fix                            Cover
==== ================================ ======== ============================== =====================
O1   A column pick made in the cycle  serious  Each command, precharge-all    pipeline model, bench
     of a row command does not see             included, is gated by its      run refresh with the
     it. During refresh a read                 timers. The issue stage drops  DDR5 model checking
     issues in cycle 11, the                   a column grant whose bank the  tRTP, tWR and tRP
     precharge-all follows at 12 and           previous row command closed
     a second read issues at 13 to a           or changed. Column picks stop
     closed bank.                              when refresh falls due.
O2   Read R1 waits on a closed bank,  serious  A blocked entry raises the     pipeline model
     write W is chained to R1 and              mode of its chain's head.      (deadlock), bench run
     read R2 to W. Write mode held             Write mode ends when no write  chains
     for R2 waits on W, and W waits            is ready.
     on R1, which cannot issue in
     write mode.
O3   A read inserted in the cycle     serious  The new entry's hit bit is     pipeline model, bench
     its bank is precharged keeps a            computed against the open row  run order
     hit on a closed bank and issues           as the row command of that
     inside tRP. One inserted with             cycle leaves it.
     the activate of its row misses
     and waits for an unrelated
     access.
O4   Bank 9 is open on row 40 with    serious  Only an issuable hit           pipeline model
     only a write hit below the                (unblocked, current mode)      (liveness), bench run
     watermark. The oldest read, to            holds a row open. An entry     workload (worst
     row 41, waits as long as other            that stays oldest for the age  latency against the
     banks stream read hits.                   limit forces its own row       age limit)
                                               command or mode switch.
O5   Ready bits taken from the        minor    Ready bits are loaded from     pipeline model,
     current valid and timer state             next-state values.             scoreboard of every
     still show a read issued in                                              bench run (duplicate
     cycle 11 as valid at 12, so it                                           command or response),
     is picked twice.                                                         bench run order
==== ================================ ======== ============================== =====================

2 Limits, errors and mode changes
=================================

The findings on resets, resources and mode changes are listed below.

==== ================================ ======== ============================== =====================
ID   Failing case                     Severity Fix                            Cover
==== ================================ ======== ============================== =====================
E1   Write W on write-data line 0     serious  A restart handshake clears     message model
     issues and ``nrst_n`` pulses.             both ends of all crossings     (resources, reset of
     Admission gives line 0 to a new           and rebuilds all free lists    each domain), bench
     write, whose data then goes to            at once, after the running     runs reset_nclk and
     W's address, and line 0 is                domain has finished its        reset_mclk
     freed twice. The mirror case              issued bursts and absorbed
     frees a read-data line that               its requested read data.
     egress is still sending.
E2   ``mrst_n`` flushes a write that  serious  A write completes only when    message model (lost
     was completed on data arrival,            its column command issues. A   requests), bench runs
     so a later read returns old               reset of either domain loses   reset_nclk and
     data. A write whose second flit           every accepted and unanswered  reset_mclk (no
     lands during the reset is                 request without a response,    completed write lost)
     completed with its insert                 as 'dmc specification',
     record lost.                              section 8, states.
E3   With the request buffer full     serious  ``nrst_n`` also resets the     message model
     and no credit left, a flush on            mesh stop's side of the four   (credits), bench run
     ``nrst_n`` returns no credit              channels. Credits and pairing  reset_nclk with the
     and the channel stops.                    restart from zero, and each    mesh model resetting
     Advertising the full depth to a           receiver grants its credits    on ``nrst_n``
     mesh stop that kept its credits           after the reset.
     overflows the buffer, and data
     flits pair with the wrong
     write.
E4   Four class caps of 32 allow 128  serious  A read is ready only while a   bench run caps
     reads against 64 read-data                line remains free after the    (read-data credits
     lines. With read-data credits             reads already picked.          withheld, caps summing
     withheld, two classes fill the                                           above 64), pipeline
     pool and a read of a third                                               model
     class issues with no line for
     its data.
E5   Read-modify-write on 48 lines    serious  The high watermark forces      pipeline model
     with the high watermark at 40.            write mode only while a write  (deadlock), bench run
     The writes wait on their reads,           is ready, and a chain follows  chains
     write mode is entered and never           its head's mode as in O2.
     left.
==== ================================ ======== ============================== =====================

3 Budgets
=========

The findings on size, floorplan, clocking and timing budgets are listed
below.

==== ================================ ======== ============================== =====================
ID   Failing case                     Severity Fix                            Cover
==== ================================ ======== ============================== =====================
B1   The locked ceiling of 100,000    minor    None. The ceiling guards       trial synthesis run
     cells, twice the planned                  against synthesis settings     record, cell count
     50,000, lets a netlist of                 alone moving the count by      against 50,000 in
     150,000 cells pass the size               half. ``ENTRIES`` holds the    each run record
     check.                                    size near 50,000.
B2   A 180 by 120 um core holds the   serious  A first core of about 200 by   own layout check
     macros (2,715 um2), 18,000 scan           133 um with every component    (utilization after
     flops (6,561 um2) and 32,000              counted, bands as tall as      routing), floorplan
     other cells at 52% only at                their contents, and the        check in CI, run
     0.061 um2 a cell, with nothing            outline set from the trial     records trial-1 and
     left for taps, trees or hold              synthesis at RTL freeze.       full-1
     repair. A realistic 13,600 um2
     is 63% of that core.
B3   With the controllers at the      serious  Both controllers at the        own clock check
     west and east edges,                      centre of the die below the    (tests/clocks), skew
     ``scan_clk`` from the north               middle of the north edge,      and insertion in all
     edge runs about 300 um to the             where ``scan_clk`` enters,     three modes after the
     far sinks, 55 to 90 ps more               ``nclk`` and ``mclk`` on       tree, run full-1
     than the functional clock on a            buffered trunks, and a 350 ps
     tree of about 300 ps, so shift            budget from port to sink in
     insertion exceeds 350 ps.                 each mode.
B4   Four write-data macros in one    minor    Two facing pairs that share    floorplan check in
     row with 10 um channels take 53           their channels, within about   CI, write
     to 73 um before the encoder and           90 um of the east edge.        latency check of the
     DFI registers, which does not                                            bench's PHY model
     fit within 40 um of the east
     edge.
B5   An SS insertion of 300 to 350    minor    Counted in the area estimate,  sign-off hold at FF
     ps is about 200 ps at FF, so              and built as delay-cell        in ``func`` and
     each of about 325 DFI inputs              chains before global routing   ``capture``, hold
     needs 150 to 190 ps of delay,             (flow/hold_dfi.tcl).           repair cell count in
     about 3,000 delay cells. The                                             run full-1 (2,821
     port-register rule keeps the                                             chain cells)
     capture registers near the
     mean arrival.
==== ================================ ======== ============================== =====================

4 Second review
===============

A second reading of the plan gave five cases. Two did not hold for the
design: a read cannot overtake an older write to its line, because admission
decides requests strictly in order and decides a write only once both its data
flits are buffered (bench run ``order``, with either data flit or the request
held back 1 to 30 cycles), and every precharge, whatever forced it, passes
the same issue-stage gate that drops a bank's precharge in the cycle after
its column command (bench run ``age``, closes forced by aged entries and by
both watermarks with the age limit stepped a cycle at a time). The cases
that held are listed below.

==== ================================ ======== ============================== =====================
ID   Failing case                     Severity Fix                            Cover
==== ================================ ======== ============================== =====================
R1   A timing write sent behind a     serious  A timing record waits in the   bench run ``config``
     write whose data flits are late           mclk insert stage until every  (tWR lowered and
     keeps its order at admission,             earlier request has finished   ``wl`` raised behind a
     but takes effect on ``mclk``              at the DFI, and later records  late-data write)
     while that write is still                 wait behind it.
     queued. The write then issues
     with the new tWR or write
     latency.
R2   With a short age limit, reads    serious  One aged entry is served at a  bench run ``age``
     that age one after another hold           time. The queue that aged      (aged pairs with a
     an aged write off without                 first keeps the turn until its livelock check),
     bound (33 us behind 600 reads),           column command issues, the     reference model
     because the aged read always              read first on a tie.
     wins.
R3   After ``mrst_n`` alone the       serious  The precharge-all after a      bench run ``restart``
     precharge-all issues as soon as           reset waits 511 cycles, the    (reset inside tWR and
     ``dfi_init_complete`` is high,            largest value any timing       tRFC with the PHY
     inside tWR of a write or tRFC             register holds. The            keeping
     of a refresh issued before the            completion of a write at a     ``dfi_init_complete``
     reset. A write latency below 3            latency below 3 waits for its  high, ``wl`` 14 write
     also sent the completion one or           data as at 3.                  with the reset at
     two cycles before the data.                                              every offset)
R4   ``mrst_n`` alone returns the     serious  The mclk-side registers take   bench run ``restart``
     timing registers to their reset           reset values only when both    (every register
     values, and no source knows to            resets are asserted together   programmed once, then
     send them again.                          and are kept through either    traffic after
                                               reset alone. A write answered  ``mrst_n`` alone)
                                               within about 25 ns before the
                                               reset can still be lost.
==== ================================ ======== ============================== =====================
