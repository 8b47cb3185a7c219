.. ============================================================================
.. testbench.rst : runs, models and known limits of the dmc testbench
.. ============================================================================

=============
dmc testbench
=============

The self-checking testbench drives dmc at its ports only. It was written from
'dmc specification' and 'dmc interface' by another author than the RTL's, and
it reaches neither inside the design nor out of SystemVerilog.

1 Files
=======

The bench is built from the files below, which design.json names in its
``bench`` section.

============================ ==================================================
File                         Contents
============================ ==================================================
``tb/dmc_tb.sv``             top ``dmc_tb``: clocks and resets, the mesh source
                             and mesh stop with credits and retries, the
                             scoreboard, the clock controller model of
                             section 3.2 and the tests
``tb/dmc_tb_ddr.sv``         PHY and DDR5 model: command decode, every timing
                             parameter against the history of section 3.1,
                             write latency and data, read returns with
                             injected errors, refresh interval
``tb/dmc_tb_pkg.sv``         packet codes, register reset values, the SEC-DED
                             code and the line patterns
``tests/cases/*.hex``        error-code vectors and the busy-level trace,
                             written by ``model/dmc_ref.py --write-cases``
============================ ==================================================

A run is selected by ``+test=NAME``. ``+part=NAME`` runs one case of a run
alone, ``+seed=N`` changes the traffic, ``+verbose=1`` prints the steps and
``+verbose=2`` every DFI command. ``+negative=timing`` is the negative run of
section 4. The sign-off command builds the bench once and runs it once for
each entry of design.json, and a run passes when its last line is
``BENCH PASS``.

2 Runs
======

2.1 Cases
---------

The bench holds twelve runs, the most that the sign-off command takes, so
the cases added after the first sign-off are parts of the runs whose subject
they share. The runs and their cases are listed below, with the parts that
``+part`` selects in brackets.

============== ================================================================
Run            Cases
============== ================================================================
reset_nclk     ``nrst_n`` alone in mid-traffic with the mesh model resetting
               its side, an access in the first cycle after the handshake, no
               completed write lost, ``nrst_n`` with both queues full; a
               second reset pulse swept across a restart handshake (model
               finding 5.1, ``stale``, section 2.3)
reset_mclk     ``mrst_n`` alone in mid-traffic, the same checks, precharge-all
               before the first activate, then both resets
chains         same-line read-modify-write chains across both queues, with
               watermarks and mode switches, write-data lines released out of
               order
order          exact CA of RD and WR (``encoding``, section 2.5); directed
               same-line and hit-bit cases, insertion in the cycle of a row
               command or of the tail's issue, late write data; a row opened
               for one queue holds nothing for the other (``hold``, section
               2.4)
caps           read responses among retries and write completions with one
               response credit (``starve``, section 2.6); a read-line cap of
               0 (``zero``, section 2.8); class caps and retries, read-data
               credits withheld with caps summing above 64 lines, a full
               48-entry write queue
ecc            single and double errors per beat, unequal valid bits
refresh        capture pulses in each domain and a shift on ``scan_clk``
               (``scan``, section 2.2); refresh under a row-hit stream,
               refresh falling due in every column slot of a read and of a
               write stream, ``test_mode`` stopping both domains
               (``refresh``)
busy           class counts while a write completion waits for a response
               credit (``count``, section 2.7); busy-level thresholds and
               hysteresis against the model's trace
config         configuration packets and register reset values, timing writes
               right behind a write whose data flits are late, two timing
               writes in a row (``pair``, section 3.1)
workload       sustained workload, ``FIGURE peak_mclk_per_line``, worst latency
               against the age limit
age            precharges forced around column commands (``close``), aged
               pairs (``pair``), an entry aged under hits of its own queue to
               its bank (``hits``, section 2.10)
restart        ``mrst_n`` after a write at write latency 14 (``write``), inside
               tWR and tRFC (``recovery``), registers kept (``registers``)
============== ================================================================

The runs took 16.6 s and 19.1 s of simulation in all on the RTL in runs
bench-t1 and bench-t2 (13.6 s in run full, before the cases of this
document), against the 40 s that the bench section of design.json allows.
With the parts of sections 2.5 to 2.8 the twelve runs simulate 393 us on
the RTL of commit 8d2b025, against 390 us for the bench before them. Built
as the sign-off command builds them, they took 12.3 s of CPU time against
11.9 s, each the least of three runs alternated on one machine (Verilator
5.046). With the ``hits`` part of section 2.10 the twelve runs simulate
409 us, 62 us of them in the age run, and took 20.1 s of simulation in all
in run bench-t3, which ran the bench beside the other checks of its
command.

2.2 Shift and capture
---------------------

The ``scan`` part of the refresh run drives the test ports as 'dmc
specification', section 7, describes, with ``scan_clk`` low whenever
``scan_en`` changes. Its two steps are given below.

========= =====================================================================
Step      What is driven and checked
========= =====================================================================
capture   Both clocks are stopped by ``test_mode`` just after a WR and a RD at
          latencies of 15 have left the DFI. ``scan_en`` rises and falls with
          no ``scan_clk`` pulse and ``test_capture_mclk`` high. The mclk
          domain must see two edges, at the places of section 3.2, where the
          DDR5 model ticks: the write data and ``dfi_rddata_en`` must then
          appear at the latencies counted in the edges the block saw, so a
          missing or extra pulse shows at the DFI. The DFI outputs may change
          on those two edges only, and the mesh outputs must hold. The read's
          response is then stopped between its two read-data flits and
          captured in the nclk domain: the second flit must come with the
          first pulse, and the DFI outputs must hold.
shift     Four reads have just been sent and the refresh interval is 48
          cycles when both clocks stop. With ``scan_en`` high, 1,600 pulses
          of ``scan_clk`` at 10 ns follow, with random ``scan_in``. The mesh
          outputs and the DFI outputs must each change at least once, and
          only in the nanosecond after a rising ``scan_clk`` edge. If
          ``scan_out`` moves, each chain must pass ``scan_in`` to
          ``scan_out`` at one fixed length and polarity. Both resets then
          follow while the clocks are still stopped.
========= =====================================================================

The shift judges outputs only, because a shift means two things. On the RTL
and on the synthesised netlist, which have no chains and tie ``scan_out``
low, the registers compute on ``scan_clk``: the mclk domain issues REF
commands and the nclk domain returns credits. On the final netlist the
registers shift. In both views a controller that keeps ``scan_clk`` from its
domain leaves that domain's outputs still, and that is what the step checks.
The bench's mesh and DDR5 models do not follow a shift, and the run resets
both domains after it. On the RTL the step printed::

    shift of 1600 scan_clk pulses: mesh outputs moved with 4 of them,
    DFI outputs with 152, scan_out held (no chains in this view)

On the final netlist of run full, simulated as the gate-level check does
(from all ones and from a random start), it printed::

    shift of 1600 scan_clk pulses: mesh outputs moved with 1600 of them,
    DFI outputs with 1600, scan_out moved
    shift: every chain passes scan_in to scan_out, lengths 561 to 574

Because the run toggles ``scan_clk``, design.json states its period,
10.0 ns, where it stated null while no run toggled it.

2.3 Second reset inside a restart handshake
-------------------------------------------

This is the test of 'dmc protocol models', section 5.1. An ``nrst_n`` of 8
cycles starts a restart handshake. A second pulse follows, ``nrst_n`` for one
``nclk`` cycle or ``mrst_n`` for one ``mclk`` cycle, and a read is sent in
the first cycle after the handshake ends; it must be answered, and the run
fails when a read waits 4,000 cycles. ``m_ack`` cannot be seen at the ports,
so the second pulse is swept across the whole handshake one ``nclk`` cycle
at a time, and some pulses land while ``m_ack`` is high. The handshake after
the first pulse takes 14 ``nclk`` cycles, and 14 pulses of each kind landed
inside it.

2.4 Only an issuable hit holds a row
------------------------------------

A write opens a row of a closed bank and issues, and then a read to another
row of that bank is sent. No read ever hit the open row, so the read must get
its precharge as soon as tWR and the pick allow and must not wait for the age
limit ('dmc specification', section 3.4; design review O4). The mirror case
opens the row with a read and sends a write. Sixteen banks are tried. The
bound is tWR + tRP + tRCD + ``rl`` + 64 ``mclk`` cycles plus 48 ``nclk``
cycles, 180 ns at the reset values, against 1,138 ns for the age limit. The
longest waits were 68 ns for a read and 61 ns for a write. The rule is
stated in the specification and the protocol models; the reference model
``model/dmc_ref.py`` has no function for it, so the bound is worked out in
the bench from the timing registers.

2.5 Column command encoding
---------------------------

The DDR5 model decodes RD and WR by the command truth table of JESD79-5,
section 4.1. A line is one BL16 burst, so its column is C10:C4 on CA8:CA2 of
the second cycle, and C3 and C2 are 0. The model fails a RD or WR with any
of the fields below wrong, and reports all of them in one line:

* BL* low (CA5 of the first cycle), the burst length of MR0 instead of BL16,
* C3 or C2 set (CA1, CA0 of the second cycle),
* AP low (CA10), auto-precharge,
* WR_Partial low (CA11) on a WR, a partial write that the DRAM serves by
  read-modify-write,
* a bit set that the command table of 'dmc interface', section 8.1, leaves
  at 0.

A bank closed by auto-precharge is closed for the model, so a later column
command to it without an ACT fails as well. These checks apply in every
run.

The ``encoding`` part sends one read and then one write of a line at each
of three addresses, each request alone in the block, and compares the CA of
its RD and WR with the values below. Together the three addresses set every
bank group, bank and column bit.

=============================== ==================== ====================
Bank group, bank, column        RD, phase 0, phase 1 WR, phase 0, phase 1
=============================== ==================== ====================
2, 0, 16                        0x023d, 0x0440       0x022d, 0x0c40
5, 3, 127                       0x05fd, 0x05fc       0x05ed, 0x0dfc
7, 1, 106                       0x077d, 0x05a8       0x076d, 0x0da8
=============================== ==================== ====================

2.6 Read responses among other responses
----------------------------------------

In the ``starve`` part the mesh stop keeps at most one response credit
outstanding and grants the next in the cycle after a response flit arrives.
Read-data credits are granted freely. In the first step class 0 has a queue
cap of 0, six reads and three writes of class 1 go to nine banks, and the
mesh stop then sends a read or write of class 0 in every cycle in which it
holds a request credit. Each of these is refused. In the second step the
cap is restored and writes of class 1 are sent in every cycle with a request
credit while fewer than 28 of them are unanswered, which keeps the class
below its cap of 32. Six reads of class 0 follow 200 ``nclk`` cycles after a
REF. A refresh stops the writes for tRFC and lets a held-back response out,
so the reads are placed where no REF falls within the bound. A refused write
of the stream fails the part.

Each read must be answered within the bound that 'dmc interface', section
4, gives for an entry that ages and is served: the age limit, tRP + tRFC,
the larger of tRTW and tWTR_L, two closings and openings of the bank (the
larger of tRAS and tWR, then tRP and tRCD) and ``rl``, plus 64 ``mclk``
cycles of pick and issue and 48 ``nclk`` cycles of crossings and response.
At the reset values this is 1,708 ns.

2.7 Class counts behind a waiting completion
--------------------------------------------

The ``count`` part sets register 0x04 to 0x00030201 (thresholds 1, 2 and 3,
no hysteresis), so each busy level equals its class's count. Read-data
credits are withheld and the mesh stop grants a single response credit. Two
writes of class 2 go to two banks, the first completion takes the credit and
the second waits. The level of class 2 must read 0 within 10 ``nclk`` cycles
after the end of the second data cycle (t + ``wl`` + 1) of the later write.
The waiting completion is then let out, one more credit is granted, two
writes of class 3 leave one completion waiting and a read of class 2
follows. The level of class 2 must read 0 within 10 ``nclk`` cycles after
the end of the ``mclk`` cycle of its RD.

'dmc interface' gives the crossing latency as at most 8 ``nclk`` cycles and
is silent about the register in front of ``busy_level``, so the bench allows
2 more cycles, one for that register and one for sampling at the falling
edge. The level must still be nonzero one ``mclk`` cycle before the end of
the data cycle or RD, so that the count existed.

2.8 Read-line cap of 0
----------------------

Every register can be written at any time, and a read-line cap of 0 acts as
1. In the first step of the ``zero`` part the age limit is 100 cycles
(register 0x05 = 0x00641028), class 2 has a read-line cap of 0, and class 3
a queue cap of 64 so that none of its requests is refused. One read of class
2 is followed by 20 reads and 20 writes of class 3 over 32 banks. In the
second step the cap of class 2 is 0 again, and its read is followed by a
write of register 0x14 with the value it holds, a write that raises the
read-line cap of class 2 to 16, and one write of class 3. Every request of
each step must be answered within 3 us of being sent, and no more than one
read line of class 2 may be in flight. The interface gives no figure for a
queue of 41 requests, so 3 us is used, somewhat less than twice the bound of
section 2.6.

The busy run parked its writes behind a class 3 read at a read-line cap of
0. That read now issues, so the run holds the one read line of class 3 with
an earlier read whose data waits for a read-data credit. On the mended RTL
the old arrangement let the parked writes issue, and the step at occupancy
50 still passed because the hysteresis of 4 kept level 3.

2.9 Results on the released RTL
-------------------------------

The four parts fail on the released RTL (commit 262046f) and pass on the RTL
of commit 8d2b025. On the released RTL every RD and WR already fails the
DDR5 model, and ``zero`` and ``count`` stop at 40 errors before their own
checks. Their own checks were therefore also run on a local copy of the
released RTL with only the CA encoding of 8d2b025 in ``dmc_sched.v`` (the
CA copy). The results of each part run alone are listed below.

========== =================================== ==============================
Part       Released RTL                        RTL of 8d2b025
========== =================================== ==============================
encoding   RD ``021d 0020`` and WR ``020d      the CA of section 2.5
           0020`` at bank group 2, bank 0,
           column 16
starve     0 of 6 reads within 1,708 ns under  6 of 6 within 82 ns under
           620 retries, and on the CA copy 2   retries, 6 of 6 within 235 ns
           of 6 under 1,212 completions        under 1,278 completions
count      stops at 40 errors, and on the CA   level 0 after 5.9 ns (write)
           copy level 1 for 1,000 ns after     and 6.6 ns (read), bound
           the write and after the RD, bound   9.1 ns
           9.1 ns
zero       stops at 40 errors, and on the CA   41 of 41 within 186 ns, 4 of
           copy 19 of 41 and 2 of 4 answered   4 within 169 ns
           within 3 us
========== =================================== ==============================

2.10 Aged entry under hits of its own queue
-------------------------------------------

The ``hits`` part of the age run checks the age count of 'dmc
specification', section 3.5, in the one case where nothing but that count
can close a row. A request opens a row of a bank, four hits to that row
follow, and then a request of the same kind to another row of the bank.
The mesh stop then sends more hits to the open row whenever fewer than 16
requests are open and fewer than four wait to be sent. A hit of the current
mode is always waiting, so the row pick may not close the bank for the
other request (section 3.4) until that request has been the oldest of its
queue for the age limit; its count must go on while the younger hits
issue. The request is sent after a REF, so that no refresh closes the bank
within the bound, and the hits go on until it is answered or until 600 ns
past the bound. The part fails a request answered

* after the served bound of section 2.6 for its age limit, or
* before its age limit has passed, which would mean that the row was closed
  under waiting hits (or that the hits did not hold it and the case did
  not test the count).

Four trials are made, a read and a write at age limits of 40 and 300
cycles. The watermarks are 1 (high) and 0 (low), so that write mode holds
while writes wait. Run bench-t3 printed the figures below; seeds 2 to 5 of
the part alone gave the same to within 4 ns.

============ ============ ============ ============ =======================
Entry, age   Answered     Least        Bound        Younger hits answered
limit        after                                  before it
============ ============ ============ ============ =======================
read, 40     136 ns       44 ns        615 ns       7
read, 300    421 ns       333 ns       904 ns       50
write, 40    154 ns       44 ns        615 ns       7
write, 300   440 ns       333 ns       904 ns       50
============ ============ ============ ============ =======================

Section 4 lists the two local copies of the RTL that fail the part. The
lower bound at an age limit of 40 is close to the time the bank needs to
close and open, so it would not see an entry that ages at once; the trials
at 300 do.

3 Models in the bench
=====================

3.1 Timing register history
---------------------------

The DDR5 model keeps the history of every timing write that it is told of:
the value of every field after the write, the cycle in which it was told,
and the index of the command from which it is in force. The rules are listed
below.

============================== ================================================
Situation                      Value a command is judged against
============================== ================================================
no write pending               the newest value
writes pending (told, no ACT,  the smallest value from the last entry in force
RD or WR since)                to the newest pending one, for the refresh
                               commands and precharges that alone can issue
first ACT, RD or WR after      every pending write is in force from this
pending writes                 command on, and it is judged against the newest
                               value
a pair of commands (tRCD,      the larger of the value the first command was
tRP, tRAS, tRTP, tWR, tRRD,    judged under and the second command's own
tFAW, tCCD_L, tWTR, tRTW,
tRFC)
a reset of both domains        the history restarts at the reset values
============================== ================================================

A write sent behind requests (``configure_after``) is told to the model when
the last of their column commands has issued. The model kept only the value
before the last write until this change, so after two writes in a row it
judged a refresh command against the last two values only and not against
the one still in force.

The config run sends two writes to register 0x10 back to back, raising tRP
from 15 to 40 and then to 30, a few cycles before refresh falls due with rows
open. The block applies a timing write only 18 cycles after the last command
other than REF, so the precharge-all and the REF behind it follow tRP 15. The
case retries with the writes sent up to 23 cycles earlier until a REF lands
between the writes and their first ACT, and fails if none does. Row misses
then check tRP 30. The same pair is also sent to tWR behind a write whose
data flits are late.

3.2 Clock controller in capture mode
------------------------------------

The mesh and DDR5 models count only the clock edges that the block has seen.
With ``test_mode`` high a domain sees no functional edge, except in capture.
The bench reads section 7 of the specification as ``scan_en`` through a
two-stage synchronizer and then the registered enable of a latch clock gate,
so the gate passes the third and fourth rising edges after the first edge
that samples ``scan_en`` low, when ``scan_en`` was high for three edges or
more before. The models tick on those two edges. A controller that passes
other edges, or another number, leaves the models a cycle off the block,
which the DDR5 model's latency checks and the mesh model's flit pairing see.

4 Checks seen to fail
=====================

Each check below was made to fail once on a bad input, and the committed
bench passes. The results are listed below.

=============================== =============================== ==============
Check                           Bad input                       Result
=============================== =============================== ==============
timing history, two writes in   ``+negative=timing``: the block 26 errors,
a row                           gets tRP 20 in the second write ``tRP bank 21:
                                and the model is told 30        20 cycles,
                                                                needs 30``
old model against the two       config run with the model of    4 errors,
writes in a row                 commit 7cfea0a (only the value  ``tRP before
                                before the last write kept)     REF bank 8: 16
                                                                cycles, needs
                                                                30``, a false
                                                                alarm
shift                           mutant 12 (``u_mclk_occ``       ``DFI outputs
                                ``test_mode`` stuck at 0 at the never moved in
                                select gate)                    1600 scan_clk
                                                                pulses``
row held only by an issuable    mutant 27 (read queue           read answered
hit                             ``fresh[31]`` inverted)         after 1,204 ns,
                                                                bound 180 ns
capture pulses                  the bench's controller model    ``mesh outputs
                                moved one edge later, in a      changed after 1
                                local copy                      nclk edges that
                                                                were not
                                                                capture
                                                                pulses``
entry aged under hits of its    local copy of the RTL whose age 4 of 4 trials
own queue, bound (``hits``,     count restarts at every column  fail: answered
section 2.10)                   command of its queue            after 1,352,
                                (``dmc_queue.v``, the restart   1,644, 1,373
                                condition with ``col_fire |``   and 1,666 ns,
                                in place of ``col_fire &``)     bounds 615 and
                                                                904 ns
entry aged under hits of its    local copy of the RTL whose     2 of 4 trials
own queue, least wait           oldest entry is aged at once    fail: answered
(``hits``)                      (``age_reached`` tied to 1)     after 97 and
                                                                113 ns at age
                                                                limit 300,
                                                                least 333 ns
=============================== =============================== ==============

5 Mutants
=========

5.1 Survivors of run full
-------------------------

The last full sign-off run of the frozen RTL (run full, with this bench as
it stood before the cases of this document) left the four survivors below. Two are caught by the cases of section 2, and two change no
behaviour that a test at the ports can see.

======================================= =========================================
Mutant                                  Answer
======================================= =========================================
12: ``dmc_occ.v:66``, ``u_mclk_occ``    caught by the shift step of the refresh
``test_mode`` stuck at 0 at pin A of    run (section 2.2)
``u_select``
27: ``dmc_queue.v:231``, read queue     caught by the ``hold`` part of the order
``fresh[31]`` inverted                  run (section 2.4)
94: ``dmc_sched.v:149``,                equivalent at the ports (section 5.2)
``m_state_next == M_HALT`` stuck at 0
in the logic of ``m_clear``
6: ``dmc_wdp.v:165``, bit 0 of the      not reachable (section 5.3)
constant 51 inverted in the line search
of ``push_line``
======================================= =========================================

The mutants and coverage checks of ``signoff run signoff/dmc.toml --only
lock,design,bench,mutants,coverage --out build/signoff/bench-t2`` on the bench
of this document before its ``hits`` part gave the figures below, against
those of run full. Run bench-t1, before the ``+part`` selections of the
reset_nclk and config runs were added, gave the same counts. Run bench-t3
is the same command (``--out build/signoff/bench-t3``, sign-off 1.6d) on the
bench with the ``hits`` part. It leaves the same two survivors, 6 and 94,
and its coverage counts 961 lines and 452 branches where bench-t2 counted
949 and 448. Its simulation time is the sum of the twelve runs' wall times
while the other checks of the command ran beside them.

=================================== ================= ================= =================
Figure                              full              bench-t2          bench-t3
=================================== ================= ================= =================
mutants caught, all modules         27 of 30 (90.0%)  29 of 30 (96.7%)  29 of 30 (96.7%)
mutants caught, control             19 of 20 (95.0%), 19 of 20 (95.0%)  19 of 20 (95.0%)
                                    106 set aside
lines covered                       942 of 949        947 of 949        959 of 961
                                    (99.26%)          (99.79%)          (99.79%)
branches covered                    444 of 448        446 of 448        450 of 452
                                    (99.11%)          (99.55%)          (99.56%)
RTL simulation, all runs            13.6 s            19.1 s            20.1 s
=================================== ================= ================= =================

Mutant 106 (``u_nclk_occ`` capture start inverted), which run full set aside
because it shows only when a clock gate's test pin rises, is now caught by
the capture step. The lines and branches still not reached are
``dmc_admit.v:157`` (the default of the handshake state case, with its
assignment on line 158, which run bench-t3 lists as a line of its own) and
``dmc_egress.v:189`` (the implicit else that holds ``line_pending`` while the
line FIFO is full, which a read that starts only with room in that FIFO
never meets).

5.2 The clear in HALT
---------------------

With the mutant, ``m_clear`` is low in HALT and high in ACK only. HALT is
left only for ACK, and ``m_clear`` is registered from ``m_state_next``, so it
is high in at least one cycle of ACK before ``m_run`` can rise in RUN. While
in HALT, ``m_run`` is low: no record is popped from the insert FIFO, no entry
is picked, no row or column command other than refresh issues, and so the
queues, the insert stage, the record pipeline, the skid and the write-data
path hold still, and ACK clears them as HALT would have. The pushes towards
nclk that the mutant allows in HALT land in FIFOs whose nclk ends are held
clear in REQ and REL, which overlap ACK, and ACK clears the mclk ends before
the nclk side leaves REL. The registers that ``m_clear`` does not clear
(bank state, refresh, mode) do not depend on what HALT holds, except that the
mode may follow the frozen queue flags in HALT; that choice only sets which
queue gets the first column pick after the handshake, an order that 'dmc
interface', section 4, leaves free. The outputs of the reset_nclk,
reset_mclk and restart runs, which hold 61 resets of either domain including
the sweep of section 2.3, were hashed every cycle on the mutant and without
it, and are the same cycle for cycle.

5.3 Write-data line 51
----------------------

The mutant frees line 50 instead of line 51 when 51 is the lowest line
waiting for the free FIFO. The nclk free list hands out the lowest free line
other than the one being taken, and a line is held only by an accepted write,
which also holds one of the 48 write-queue entries. The line goes back to the
free list through the line FIFO one cycle or more before the entry's free
record is pushed, so at most 48 lines are held while a new write is taken,
and the line taken is at most 49 (50 with a cycle of skew between the two
crossings). Line 51 is never used. A probe in a local copy of the bench saw
line 48 as the highest taken in every run.

6 Listed misses
===============

No case of this bench fails on the frozen RTL, so ``tb/pending`` has no row.
