Release 1.6: the testbench of base revision 1
=============================================

Base revision 1 takes F1 and F2 into the RTL (commit 86113b3), and the testbench takes in the two
runs that release 1.5 kept in ``eco/bench.patch``. ``status_reset`` runs at the end of
``reset_fabric`` and ``clear_dropped`` at the end of ``clear_start``, so the design description
keeps its 12 runs. The ID check expects 0x4353_4511. ``tb/README.rst`` describes each check.

Release 1.5's record named both sweeps weak. ``status_reset`` started every step at one point of
the 85 ns joint period of the nominal clocks, and ``clear_dropped`` met the clear at one offset in
each pass. Both now start each step from a phase of the clocks that the bench sets itself
(``align_clocks``, which holds the fabric clock low once for less than a core period), so a
sweep meets the same clock edges in every step at any pair of periods.

The runs below were made on the bench as committed with this record, on the RTL of 86113b3 and
on release 1.4's RTL as ``make check-release-1-4-bench`` rebuilds it.

============  ==========================================================================
run           what
============  ==========================================================================
b1-bench-1    Verilator, the 12 runs and the two new runs by name, seed 1, current RTL
b1-bench-2    ``make check-release-1-4-bench``, in the simulator, with the release 1.4
              patch and with ``tests/cases/release_1_4_rtl_f2_kept.patch``
b1-bench-3    the simulator, ``status_reset`` and ``clear_dropped`` on both RTLs with
              seeds 2 to 4, from a random two-state start (seed 7), and with the fabric
              clock at 1.37 ns
b1-bench-4    ``make check-changed-line-mutants``, every run of every mutant, and the
              equivalent mutant of ``tests/cases``
b1-so-1       ``signoff run signoff/cse_top.toml --only lock,design,bench,coverage``
b1-so-2       ``signoff run signoff/cse_top.toml --only mutants``
============  ==========================================================================

The checks
----------

``status_reset`` first ends a frame inside a fabric reset of 120 ns, in 10 steps of 1.2 ns (8
in release 1.5, which covered 9.6 ns of a 10.2 ns status transfer). It then streams particles
through a long fabric reset in four groups of 18 steps. Each group sweeps the reset's start over
1.1 times the sum of six periods of each clock. A status transfer passes the request and the
acknowledge synchronizers twice each, rising and falling, each time in at most three periods of
the receiving clock, so the span is longer than a transfer at the group's periods. In groups 0 and 2 the failing window of release 1.4 comes round again within
the span (below).

=====  ==========  ============  =========================  ==========  =============
group  core clock  fabric clock  fabric rise after core     step        fabric reset
=====  ==========  ============  =========================  ==========  =============
0      0.68 ns     1.25 ns       0.068 ns                   0.708 ns    50 ns
1      0.68 ns     1.25 ns       0.374 ns                   0.708 ns    50 ns
2      0.68 ns     2.0 ns        0.204 ns                   0.983 ns    80 ns
3      1.5 ns      1.25 ns       0.450 ns                   1.008 ns    110 ns
=====  ==========  ============  =========================  ==========  =============

Groups 0 and 1 take the run's periods, and groups 2 and 3 the slower clocks of ``reset_min``.
The lag bound of 28 ns holds at the nominal periods, and the bench scales it with the clock that
is slowed the most (by 1.6 in group 2 and 2.2 in group 3), as it scales the reset.

``clear_dropped`` now places the dropped particle 0 to 12 places behind the head of the queue
(1 to 16 before), and finds from PARTICLES the cycle in which the clear landed. Each single-drop
pass must meet the clear at every cycle offset from -4 to +4 of the dropped transfer, and fails
otherwise. The passes take the phases 0.15, 0.6 and 0.35 of a core period.

Release 1.4's RTL
-----------------

``tests/cases/release_1_4_rtl.patch`` turns a copy of ``rtl/`` into release 1.4's RTL. The three
files that it changes equal those of commit 9d96e72 (release 1.5's commit, whose ``rtl/`` is
release 1.4's), which was checked once by hand with ``diff``. The check itself reads no history.

b1-bench-2 passes in 13 s::

    release 1.4 bench: status_reset fails on release 1.4 with 25 F1 lines, first:
      ERROR [core 8740, 5943461] status_reset frame end step 0: FRAMES read 1 at 5942836, but the core reached 2 55.726 ns before
    release 1.4 bench: failed steps of status_reset: frame end 5, group 0 9, group 1 8, group 2 7, group 3 7
    release 1.4 bench: clear_dropped fails on release 1.4 with 6 F2 lines, first:
      ERROR [core 1226, 833787] clear_dropped pass 0 offset 5: DROPPED read 1, expected 0, the drops among the last 30 transfers
    release 1.4 bench: ahb fails on release 1.4 with 4 ID lines, first:
      ERROR [core 149, 101560] ID: ID base revision [7:4] expected 1 got 0
    release 1.4 bench: status_reset passes on the current RTL
    release 1.4 bench: clear_dropped passes on the current RTL
    release 1.4 bench: ahb passes on the current RTL
    check-release-1-4-bench: PASS, release 1.4 fails by F1, F2 and the ID, the current RTL passes

The steps of ``status_reset`` that fail on release 1.4 (110 failed checks in all):

=========  =================  ======================================================
part       failing steps      note
=========  =================  ======================================================
frame end  0, 1, 7, 8, 9      5 of 10
group 0    0, 1, 9 to 15      9 of 18, a window of 7 steps (5.0 ns) and the end of
                              the window before
group 1    0, 1, 10 to 15     8 of 18, a window of 6 steps (4.2 ns)
group 2    4 to 9, 17         7 of 18, a window of 6 steps (5.9 ns)
group 3    3 to 9             7 of 18, a window of 7 steps (7.1 ns)
=========  =================  ======================================================

Every group meets the failing window, also those whose periods have no short common multiple
with the other clock. In ``clear_dropped`` the only failing steps of the two single-drop passes
are those in which the dropped transfer came in the clear's cycle (queue offset 5 in pass 0 and 6
in pass 1), and every step of the all-dropped pass fails (11 failed checks)::

    ERROR [core 7850, 5337733] clear_dropped pass 1 offset 6: DROPPED read 1, expected 0, the drops among the last 30 transfers
    ERROR [core 13384, 9101363] clear_dropped pass 2 offset 0: DROPPED 31 above PARTICLES 30

With ``tests/cases/release_1_4_rtl_f2_kept.patch`` the same target fails::

    release 1.4 bench: release 1.4, clear_dropped: passes, no F2 failure
    check-release-1-4-bench: FAIL, faults: 1

The current RTL
---------------

b1-bench-1 built the bench in Verilator as ``tb/README.rst`` shows. Every run passed with seed 1.
The wall times were taken with the machine shared by other builds.

=================  ================  ==========  ==========================================
run                simulated time    wall time   new checks
=================  ================  ==========  ==========================================
``reset_fabric``   170.4 us          7.1 s       ``status_reset``, 0 of 82 steps failed
``clear_start``    21.4 us           0.9 s       ``clear_dropped``, offsets -4 to +4 met
                                                 once in each single-drop pass
``status_reset``   111.4 us          3.9 s       alone by name
``clear_dropped``  12.4 us           0.4 s       alone by name
all 12 runs                          17.2 s      against the sign-off's 40 s
=================  ================  ==========  ==========================================

``reset_fabric`` took 133.3 us with release 1.5's sweep. The ID reads 0x4353_4511 in ``ahb``
and ``reset_fabric``.

Seeds and clocks
----------------

In b1-bench-3 each seed and the random start gave the same result as seed 1 on both RTLs. On
release 1.4 ``status_reset`` failed 110 checks in the same steps with seeds 2, 3 and 4 and from
the random start, and ``clear_dropped`` failed 11. The seed sets the fabric clock's phase at
power-up, so the same failing steps show that the steps no longer depend on it. With the fabric
clock at 1.37 ns (``+fabric_period_ns=1.37``) release 1.4 failed ``status_reset`` in 10, 10, 7
and 11 steps of the four groups, and the current RTL passed. The current RTL passed every run.

Mutants
-------

The sign-off draws its mutants from each expression's text, and the seed is the only thing that
moves the draw, so it cannot be made to take given lines. ``make check-changed-line-mutants``
therefore runs 20 mutants of the lines that base revision 1 changed, each in a copy of ``rtl/``,
through the 12 runs in the simulator. b1-bench-4 ran every run of each:

.. list-table::
   :header-rows: 1

   * - mutant
     - runs that fail
   * - ``cse_status_send``: request without ``fabric_alive`` (F1 undone)
     - ``reset_fabric``, ``reset_core``, ``reset_min``
   * - request without ``ack_sync``, with OR, with either operand inverted
     - all 12
   * - request reset to 1, request without reset
     - none, unobservable (below)
   * - ``cse_input``: ``accepted`` stuck at 0 or 1, reset to 1
     - all 12
   * - ``take`` with OR, without ``port_ready``
     - all 12
   * - ``take`` without ``port_valid``
     - 7 runs
   * - ``dropped`` stuck at 0
     - 9 runs
   * - ``dropped`` with ``keep`` not inverted, reset to 1
     - all 12
   * - ``cse_ahb_slave``: each bit of the base revision inverted
     - ``ahb``, ``reset_fabric``

The two mutants of the request's reset survive because the core reset clears ``fabric_alive``,
through its synchronizer, at the same edge as it clears the request. From the next edge the
request is 0 without its own reset term, and the fabric side keeps its shadow invalid for as long
as it sees the core in reset, so a request held over the reset is never shown. The reset term is
therefore redundant in function, which is not a proof, and the list marks both as unobservable.
A mutant with its operands swapped (``tests/cases/changed_line_mutants_equivalent.json``)
survives, and the check fails on it::

    changed-line mutants: FAIL, 1 of 1 survive: req with its operands swapped

Sign-off
--------

Both runs read the sources of this record. b1-so-1 passed design, bench and coverage, and its
lock check had nothing to compare (N/A). The design check counts ``bench/runs: 12 runs (at most
12)``. The 12 runs passed in Verilator in 11.1 s of simulation. Coverage is as in release 1.5::

    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 275 s
    PASS  coverage     3 of 3 items passed, 283 s

    lines     99.442 % (at least 90), 713 of 717 covered
    branches  98.291 % (at least 90), 230 of 234 covered

b1-so-2 caught every mutant drawn, 30 of 30 (3 more proved equivalent) and 20 of 20 in control
logic. Two of the drawn mutants lie on the changed registers, and both were caught::

    13,all,caught,test=workload,rtl/cse_input.sv:66: u_input.accepted inverted
    18,all,caught,test=workload,"rtl/cse_status_send.sv:38: u_core_reset_sync.stage2 stuck at 0 in 'req <= 1'b0;', in the logic of u_ctrl.u_status_send.req"

The sign-off's draw holds no mutant of the ID constant or of the request's next value, which
``make check-changed-line-mutants`` covers. In its normal mode (each mutant until a run fails) it
passed in 72 s, and ``reset_fabric`` was the first run to fail for every killed mutant::

    mutant 0 (req without fabric_alive): reset_fabric fails: ERROR [core 95721, 65090541] status_reset frame end step 0: FRAMES read 1 at 65089916, but the core reached 2 55.726 ns before
    changed-line mutants: PASS, 18 of 20 killed, 2 listed as unobservable

Not run and open
----------------

* The F1 sweep judges its steps by the counts and STATUS bits that reads return. The bench cannot
  see the status request, so on the current RTL it cannot tell which steps fell in the failing
  window. The windows above are known from release 1.4.
* The scaled lag bound of groups 2 and 3 is the bench's own reading. The interface gives only
  the 28 ns of the nominal periods.
* ``align_clocks`` stretches one low phase of the fabric clock before each step. It never
  shortens a phase, but the interface says nothing of a clock with one long cycle.
* A counter that reads 0 always passes, and a STATUS bit that reads 0 is not checked, as in
  release 1.5.
* The F2 offsets are measured only where the stream had no gap at the clear. Every step of
  b1-bench-1 to b1-bench-3 had none.
* The two surviving request mutants are argued unobservable, not proved.
* ``tests/cases/id_fields_changed.py`` looks for ``BASE_REVISION = 4'h0`` and no longer applies
  to base revision 1's ``rtl/cse_ahb_slave.sv``. It was not changed here.
