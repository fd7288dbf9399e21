Mutants: from 25 to 30 of 30
============================

Sign-off's mutant check (``make bench``) on commit bcfb681 caught 25 of 30 mutants over all modules,
one short of the bar of 26, and 14 of 20 in control logic (bar 14)::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The survivors showed behaviours at the ports that the bench never drove: an R beat carrying the ID
of an outstanding write, an ID reused with no R beat in between (the R pins kept the old ID), a
second AXI4-Lite access waiting behind a stalled response, an allotment write to most sources, two
slots of one source freed in one cycle, and register accesses caught by a core reset at each stage.
The bench gained directed stimulus and checks for each, written from the interface specification,
in the existing runs (the memory model also keeps the last beat on the R and B pins while valid is
low). The RTL did not change for them.

The CI run of a clean clone of commit 353a085, whose RTL and bench are those of 6d4daeb, then left
four survivors:

* 21, ``owed[4]`` inverted in the owed-positive compare of source 8. When a response of that source
  is selected in the cycle in which a freed credit makes it credit due while it holds no credit,
  the credit-due flag comes one cycle late.
* 93, 105 and 108 in the register port: the SLVERR marks of a queued read and of a write address
  caught by a core reset, and the request toggle held at 1 outside the idle state. The last one lets
  the register file carry out a caught write when that write is the port's first access after a
  register-port reset.

Neither could be caught while the interface specification left the outcome open. It allowed a
caught register access to be answered normally or with SLVERR, and it did not time credit packets.

Rules and checks
----------------

Both points are now settled in "Darbuka-NI interface", from what the frozen RTL does. A register
access caught by a core reset is answered with SLVERR (read data 0) and changes nothing, and every
other access is answered normally. Its section "Register accesses across a core reset" gives the
register clock edges at which the port sees the reset and takes, starts and answers an access,
which decide whether an access is caught. A source that becomes credit due at the end of cycle t,
with no other source sending, has its credits on ``link_out_*`` in cycle t + 4, or one cycle later
when a read response was selected in cycle t (section "End-to-end credits").

The reference model follows both rules. It replays the register port's service edge by edge and
marks each caught access, and it follows ``held`` and ``owed`` of a settled source from the link and
AXI events to check every credit-due cycle. The bench gained three directed checks:

* ``credits``: every source spends all its credits on writes whose B's the memory keeps back, and
  two B's are then released 0 to 6 cycles apart. The model checks 392 credit-due cycles.
* ``core_reset``: a core reset at each of 12 cycles after a register write and a read is taken, with
  both outcomes required, and a half-written write caught by the reset as the first access after a
  register-port reset. The register write issued just before a core reset must now get SLVERR.
* ``core_reset``: a write waits in the reorder buffer for its B, a later write of its source is
  complete behind it, and a read of its line waits in a slot. The core reset follows 0 to 11 cycles
  after the B is released. CREDIT_STATE must then read the reset values, and the source must start
  again at reorder entry 0 and read the line as the memory holds it.

Result
------

``signoff run signoff/darbuka_ni.toml --only lock,design,bench,coverage,mutants -j 4`` on the frozen
RTL of commit f7e2b83 with these bench and model changes passed every check::

    PASS  mutants      2 of 2 items passed, 359 s
    pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Mutant 21 fails the credit-timing check of run ``credits`` at a spacing of 3 cycles. Mutants 93 and
105 fail the model's SLVERR check in run ``core_reset``, and 108 leaves THRESHOLD at the value of
the caught write.

=====================================  ============  ==============  ==========  =========
RTL and bench                          All modules   Control logic   Lines       Branches
=====================================  ============  ==============  ==========  =========
bcfb681, bench of bcfb681              25 of 30      14 of 20        not rerun   not rerun
6d4daeb, bench of 6d4daeb              29 of 30      17 of 20        not rerun   not rerun
f7e2b83, bench of 6179d63              29 of 30      17 of 20        98.52 %     98.47 %
f7e2b83, bench with the new checks     30 of 30      20 of 20        99.06 %     98.73 %
=====================================  ============  ==============  ==========  =========

The third row is the same check rerun before these changes, with the same four survivors. The
twelve runs together take 1.7 s of simulation, against 1.5 s before.

Each new check was also seen to fail on a bad input: the mutants above, and copies of the design or
bench that were not kept.

=========================================================  =============================================================
Check                                                      Bad input that failed it
=========================================================  =============================================================
credit-due cycle without credits on ``link_out_*``         mutant 21
caught register access answered other than SLVERR and 0    mutants 93 and 105
half-written write across a core reset not SLVERR          mutant 105
access served before the reset not OKAY                    port fed a core reset one ``clk`` cycle early
read across a core reset with the wrong value              THRESHOLD not reset by the core reset
both outcomes in the core reset sweep                      sweep cut to the first 4 cycles
register response that the model had not placed            model placing responses two edges late
CREDIT_STATE before the reset with a pending write         first write's B not kept back
CREDIT_STATE after the reset with a pending write          reorder entry counts not reset by the core reset
no credit-due cycle checked                                credit timing run without the model following the source
=========================================================  =============================================================

The credit timing is checked only in the directed part of run ``credits``, where one source sends
at a time and the memory takes every command at once. Elsewhere other sources compete for the
response slots, and the bench does not check how long credits wait there. The register-port model
follows the RTL's order between a read and a write that become ready at the same edge, which the
specification leaves free, and it does not judge such a pair across a core reset. Gate-level
simulation was not run.

Final revision
--------------

``make bench REVISION=final`` on the patches of commits ba1c8c1 (RTL) and d9bb8a2 (bench), on
2026-12-21 with 4 processes: lock, design, bench (12 runs), coverage and mutants pass. Lines are
covered to 99.26% and branches to 99.03%, and 30 of 30 mutants and 19 of 20 control mutants are
caught. The bench of d9bb8a2 added a check that a refund into a negative ``owed`` leaves the source
not credit due, which catches the control mutant of the freed-slot select in that sum (source 13).
With the link table in a register file (RTL patch of commit d5bec9f) the same bench gave 99.25% and
99.02%, 30 of 30 and 19 of 20, with the same survivor, numbered 100 in that run.

The survivor inverted the compare ``left_positive_one`` of source 3 in the credit counters, which
decides whether the source counts as owed credits in the cycle after a return, a refund and a freed
credit meet. It matters only when a reclaim becomes due in that cycle, and that takes a cap write
lowered below ``lent`` or a switch-on in the same cycle. For a switch-on the mutant behaves as a
correct block whose switch-on lands one cycle later, which the ports cannot tell apart. For a cap
write it can be seen, because the next packet for the source then neither asks for the release, as
it must under the new cap, nor lends, as it must under the old one.

Run ``pool_cap_refund``, which follows ``aging`` and ``pool_cap_busy`` with seed 9, now builds that
cycle. Source 3 holds a loan of 4 under a cap of 8 at THRESHOLD 2. Its write acknowledgement is
selected in the cycle after a loan to source 5, so it returns its one owed credit and lends
nothing. In the same cycle a read of source 3 is dispatched and a write header of source 3 with
``last`` 1 is refunded, which leaves the source owed 2. A write of 2 to its cap is moved across that
cycle in 16 rounds one cycle apart, and the run fails unless one round lowers the cap in that very
cycle. The reference model now takes the cap in force from each packet. A packet that returns
credits without the release request had no reclaim due (sections "Reclaim" and "Responses" of
"Darbuka-NI interface"), so where the cap on one side of a write would make a reclaim due, the loan
must follow the cap on the other side. A return without the request while ``lent`` is above both
caps fails at once.

``make bench REVISION=final`` with that bench passes lock, design, bench (12 runs), coverage and
mutants::

    PASS  bench        15 of 15 items passed, 319 s
    PASS  coverage     3 of 3 items passed, 325 s
    PASS  mutants      2 of 2 items passed, 465 s
    pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Mutant 100 fails in the round whose cap write lands in the meeting cycle::

    BENCH FAIL cycle 8785: packet for source 3 lends 0, expected 4 to 4 (lent 4, cap 2 to 8, and 8 since it returns 2 without the release request, POOL_LENT 8 to 8, idle state 0, selected in cycles 8780 to 8782)

=====================================  ============  ==============  ==========  =========
Final bench                            All modules   Control logic   Lines       Branches
=====================================  ============  ==============  ==========  =========
without ``pool_cap_refund``            30 of 30      19 of 20        99.247 %    99.022 %
with ``pool_cap_refund``               30 of 30      20 of 20        99.247 %    99.022 %
=====================================  ============  ==============  ==========  =========

The run with ``aging`` and ``pool_cap_busy`` grows from 5673 to 12171 cycles. The guard that one
round lands in the meeting cycle was seen to fail with the sweep cut short. The switch-on case of
the same flag stays unchecked, and gate-level simulation was not run.
