.. ============================================================================
.. bench-1.rst : bench stalls, their fixes and the first mutant run
.. ============================================================================

==================================
bench-1: bench stalls and mutants
==================================

1 Symptom
=========

With the RTL of commit 20ee9cc, nine of the ten bench runs stopped on the
bench's stall detector, and the four-state simulation saw unknown DFI control
outputs. The bench's own lines::

    BENCH ERROR 21164.2 ns nclk 23283: no request answered for 20000 cycles,
    111 open, 345 RD and 287 WR so far
    line 0006462c: 1 WR commands, 0 write completions
    XCHECK MISS 150.357 ns: dfi_cs_n 1111 dfi_wrdata_en xxxx dfi_rddata_en xxxx

2 Causes and fixes
==================

Each cause below was found by tracing the scheduler in a debug copy of the
bench, and each fix is in commit ee4b6bf.

=================================== =========================================
Cause                               Fix
=================================== =========================================
Retries took every response slot,   a completion that waited behind an
so a write completion at the head   admission response takes the next slot
of the free FIFO blocked it, the
skid filled and column picks
stopped
tRFC was loaded with its old value  tRFC counts up from the REF against the
when a REF issued before a tRFC     current register
write
the insert decode shifted by an     the decode is masked by the insert
unreset index, so the queues went   itself
unknown in four-state simulation
a completion could leave before the the free record of a write is pushed
write data reached the DFI, so an   after its second data cycle, through an
mclk reset lost a completed write   8-entry skid
two aged entries of opposite modes  the read goes first in both the row pick
in one bank swapped ACT and PRE     and the mode choice
forever
=================================== =========================================

3 Result
========

``signoff run signoff/dmc.toml --only lock,design,bench,mutants`` on the
working tree of commit ee4b6bf gave the figures below.

============================== ===========
Figure                         Value
============================== ===========
bench runs passed              10 of 10
bench_peak_mclk_per_line       2.0
RTL simulation, all runs       13.5 s
mutants caught, all modules    26 of 30 (86.7%)
mutants caught, control        18 of 20 (90.0%)
============================== ===========

The bench was also run by hand with seeds 2 to 6 on all ten tests, and all
passed.

4 Survivors
===========

These mutants survived, and each still needs a better test. None was
answered in this run.

=========================================== ================================
Mutant                                      What a test must show
=========================================== ================================
dmc_wdp.v:164, line search constant bit 0   two lines waiting for a full
                                            FIFO leave in the right order
dmc_occ.v:66, mclk test_mode stuck at 0     shift mode through the mclk
                                            controller (a bench of the top
                                            never enters test mode)
dmc_busy.v:29, hysteresis bit 3 inverted    a hysteresis of 8 or more
dmc_config.v:28, index bit 1 stuck at 1     caps of classes 0 and 2 set to
                                            different values
dmc_sched.v:148, m_clear from HALT stuck 0  a queue cleared by an nclk reset
                                            while entries are held
dmc_bank.v:245, tCCD_L bit 3 stuck at 0     tCCD_L of 8 or more, checked
=========================================== ================================
