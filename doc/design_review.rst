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

5 Clock tree review
===================

The fourth clock tree arrangement (section 9.4 of 'dmc specification') was
reviewed before it was routed, from the requirements and the clocking plan
with the change, against the figures of run full-5. The reviewer had no part
in the change and worked insertion and skew in each mode and corner, the
controllers' switching and hold at the DFI through it. The cases that held
are listed below. Covers name the runs of runs/tree-1.rst (placement
parasitics after the tree) and the routed run full-6, whose sign-off is
planned.

==== ================================ ======== ============================== =====================
ID   Failing case                     Severity Fix                            Cover
==== ================================ ======== ============================== =====================
C1   The draft gave no figures after  serious  The nclk controller moves      own clock check in
     the change, and nclk insertion            west, between its pin and its  every mode and corner
     in shift (382 ps) and func                clock-gate tree, and each      (run full-6, routed:
     (421 ps) was not shown to                 mode's figures are measured    two misses listed),
     reach 350 ps.                             before routing.                trials of run tree-1
C2   A buffer at the pin leaves the   serious  A BUFx16f repeater every 70 um tree-1 trial t5c
     trunk's own RC. The trunk                 on each trunk, one chain to    (trunk slew at most
     slew reached 97 ps at the mclk            each group of loads.           46 ps), sign-off
     controller and 145 to 178 ps                                             clock slew (full-6,
     at the multiplexers' scan_clk                                            planned)
     inputs (60 ps allowed).
C3   A BUFx24 beside the nclk         minor    The nclk controller sits 51 um tree-1 trial t5c
     multiplexer still drives two              from its clock-gate tree's     (multiplexer to root
     roots 130 um apart, so it                 root, and the root buffer      inputs 35 ps)
     gains little.                             drives 73 um.
C4   Removing the mclk split buffer   serious  None. The ungated registers    own clock check skew,
     moves the ungated registers               were the later half before     sign-off hold at FF
     15 to 24 ps earlier than the              (median 404 against 392 ps)    and port skew
     gated ones, which can widen               and are balanced after it      (full-6, planned)
     the skew and cost hold at FF.             (350 against 356 ps).
C5   A register-file branch could     serious  None needed. Sources are found tree-1 trial t5c,
     take a buffer ahead of the                by walking from the            clock check counts
     controller, which clocks it               multiplexer's output and stop  10 register-file
     freely in capture and shift.              at every clock gate.           pins on each domain's
                                                                              tree from its
                                                                              multiplexer
C7   The branch delay model was not   serious  Refitted on the first trial    own clock check skew
     fitted, and an error of 20 ps             (22 ps a BUFx12f, 0.002        with the register-file
     or more puts a register-file              ps/um2 between buffers, a      pins (full-6, routed:
     pin outside the register range.           buffer at the pin).            37.9 and 55.8 ps)
C8   Long, wire-heavy branches keep   minor    None. Register-file pins sit   own clock check at FF
     their wire delay at FF while              inside the register range at   (full-6, routed)
     the cells speed up, so a pin              FF as well (207 to 213 ps
     can land late at FF.                      against 197 to 235 ps, nclk,
                                               trial t5c).
C9   The DFI hold chains were grown   minor    None needed. The chains are    sign-off hold at FF
     against the old tree. Once the            grown before global routing    (full-6, planned),
     tree is shorter, each is about            from FF timing on the tree as  chain cell count in
     30 ps too long.                           built, with a 10 ps margin.    the run record
C10  Clock buffers are SLVT, while    minor    Section 10.1 of 'dmc           specification text,
     the specification names LVT.              specification' names the       SLVT share check
                                               SLVT clock buffers.
C11  The minimum time that scan_en    minor    Section 7 of 'dmc              clock-controller
     stays low in a capture is not             specification' gives eight     simulation (two scan
     stated. A rise before the                 functional periods of the      periods low, more
     second pulse ends truncates it.           selected domain.               than the minimum; not
                                                                              run at the minimum)
==== ================================ ======== ============================== =====================

Finding C6 did not hold. A register more than 45 um from its leaf buffer
moves only to a leaf below the same clock gate, controller or port, because
leaves are grouped by the first driver above them that is not a buffer.
Capture insertion and skew equal those of ``func``, because the same cells
carry the functional clock. The controller's clock gate now takes its clock
15 to 20 ps before the flops that drive its enable, which moves the enable
later within the clock's high phase while the gate's latch is closed, so
exactly two full pulses still pass. The buffer at each multiplexer output
adds no hazard, because the select changes only while both data inputs are
low.
