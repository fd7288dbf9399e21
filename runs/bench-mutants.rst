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

Register port: reads queued among writes
----------------------------------------

A one-line fault in the register port (issue 32) passed every test of CI at commit da808a5: in
``rtl/ni_csr_port.v``, line 238, the count of writes waiting ahead of the oldest queued read, which
goes down by one when a write starts, went down only when it was already 0::

    old: ar_writes_ahead_0 <= ar_writes_ahead_0 - {1'b0, ar_writes_ahead_0 != 2'd0};
    new: ar_writes_ahead_0 <= ar_writes_ahead_0 - {1'b0, ar_writes_ahead_0 == 2'd0};

With it, a read that is complete while a complete write waits for the port is never started, and
the port answers no read again until a port reset. The ports show it, as a read that gets no
response. No test had built that case: the single-access master sends a read only after the write
ahead of it has started, and the pipelined master of run ``registers`` sent its reads after every
write had been answered. Sign-off's mutant check did not draw this line among its 30 mutants.

The bench task ``reads_among_writes`` now follows the pipelined writes and reads of run
``registers`` (seed 8) in both revisions. The first write's response is held for 80 or 100 register
clock edges, so the second write holds the port in its response state and the later accesses wait
in the port's queues. Section "Register port" of "Darbuka-NI interface" fixes each outcome:

* Four THRESHOLD writes (3 to 6), then a read once all four are in: the read must return 6. The
  reference model's edges must show the read complete after the fourth write and before the third
  one starts, so that two writes wait ahead of it.
* Writes of 8 and 9, then a write of 10, a read, a write of 11 and a read, each sent once the one
  before is in: the reads must return 10 and 11, with the model's edges showing the first read
  between the third and fourth writes and both reads complete before the third write starts. This
  puts a read with writes ahead of it in each of the two read queue places.
* A write of 12 and a read of THRESHOLD taken at the same edge, which the model must mark as such:
  the read may return 11 or 12, and both must be answered OKAY.

Every read must be answered within 4,000 ``clk`` cycles. Each check was seen to fail on a bad input,
built from copies of the RTL or bench that were not kept, with the bench built by Verilator from the
sources of ``design.json`` and run as ``+test=registers +seed=8``:

==============================================================  =====================================================
Bad input                                                       Failure
==============================================================  =====================================================
the fault above (line 238)                                      first read never answered (0 of 1 read responses)
the same fault in the second place's count (line 243)           second read of the second part never answered
writes ahead of a new read counted as none                      the model's check: a read response it had not placed
bench sending the first part's read with the writes             read complete before the fourth write; read 3, not 6
bench sending the same-edge read one register clock edge later  the port took them at different edges
==============================================================  =====================================================

``signoff run signoff/darbuka_ni.toml --only lock,design,bench,coverage,mutants -j 4`` (``make
bench``) on a copy of the checkout with the fault of line 238 failed::

    fail run/test=registers,seed=8: BENCH FAIL cycle 8384: read behind two waiting writes: 0 of 1 read and 4 of 4 write responses after 4000 cycles

``make bench`` and ``make bench REVISION=final`` with the new bench and the unchanged RTL passed
lock, design, bench (15 of 15), coverage and mutants on 2026-12-26 with 4 processes each:

=====================================  ============  ==============  ==========  =========
Bench                                  All modules   Control logic   Lines       Branches
=====================================  ============  ==============  ==========  =========
base, bench of da808a5                 30 of 30      20 of 20        99.06 %     98.728 %
base, with ``reads_among_writes``      30 of 30      20 of 20        99.06 %     98.728 %
final, bench of da808a5                30 of 30      20 of 20        99.248 %    99.022 %
final, with ``reads_among_writes``     30 of 30      20 of 20        99.141 %    98.826 %
=====================================  ============  ==============  ==========  =========

The rows of da808a5 are ``make bench`` and ``make bench REVISION=final`` rerun on that commit the
same day for this comparison. Run ``registers`` grows from 5,225 to 5,869 cycles in the base. In the final revision one
line and one branch are no longer reached: the arm ``loaned[s] ? due_reach`` of the credit-due flag
in ``rtl/ni_credit_counters.v`` (line 316 of the patched source), the cycle of a loan to a source
with no ask and no refill. Before, only run ``registers,pool_switch`` reached it, once, in the
random traffic of ``pool_switch``; the new task moves that traffic to other cycles. No directed
test reaches it.
