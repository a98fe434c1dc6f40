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
   * - request reset to 1
     - ``reset_min`` (from b1-mut-2, below)
   * - request without reset
     - none, proved equivalent (b1-mut-1, below)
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

In b1-bench-4 the two mutants of the request's reset survived every run, and the list marked
them as unobservable by an argument, not a proof. They were then worked out cycle by cycle,
and each was settled in its own way.

With the request reset to 1, the request is high for the whole core reset and falls at the
first edge after the core leaves reset. A fabric side that is out of reset copies it while it
sees the core in reset, so the shadow stays invalid and the mutant shows nothing, which is what
the argument above covered. The argument missed both resets released together. If the fabric
side leaves reset and takes its first sample of the request in the core's first cycle out of
reset, its synchronizers see the request high and the core out of reset at the same edge. The
shadow then copies the hold register and is marked valid, but the core has not yet started a
snapshot (it needs two more edges to see the fabric side alive), so the copy is the snapshot from
before the reset. A read returns the old counts until the next transfer. The copy is taken two
fabric periods after that first sample, and the core loads its first snapshot three core periods
after it leaves reset, so the old snapshot is shown only where the core period is above two
thirds of the fabric period. At the nominal periods the core loads first and nothing is shown,
so the test runs at a 1.5 ns core clock and the nominal fabric clock.

``reset_min`` now ends with ``release_together``. It counts particles in an open frame, sets the
clock phase with ``align_clocks``, asserts both resets and releases the fabric reset from 3 ns
before to 3 ns after the core reset, in 25 steps of 0.25 ns, while it reads PARTICLES back to
back. Any non-zero count read after the fabric side has seen the core reset fails, because no
particle is offered again before the next start. With the request reset to 1, steps 9 to 13
(the fabric reset released 0.75 ns before to 0.25 ns after the core reset) read the count from
before the reset::

    ERROR [core 145587, 129760385] release together step 9 (fabric -0.75 ns after core): PARTICLES read 5 at 129759760, 9.100 ns after core_rst_n rose, a count from before the reset

On ``rtl/`` every step reads 0 (``reset_min: release together, 0 of 25 steps read a count from
before the reset``). The section adds 14.5 us to ``reset_min``.

Without its reset term the request holds, at the first edge of a core reset, the value that it
would have taken without the reset, so it can be high for one core cycle more than in
``rtl/``. From the second edge it equals ``rtl/``'s request, because the reset has cleared
``fabric_alive``. The fabric side can copy the hold register in that cycle, but it sees the core
in reset by then and keeps the shadow invalid, and its acknowledge is back at 0 before the core
leaves reset as long as the reset has its minimum length. No test can see that, so it was proved.

``checks/release_1_4_bench/status_equivalence.sv`` holds two copies of the status pair, one of
them with the mutant, beside one copy of each reset synchronizer and of each view of the other
side's reset. The clocks and resets are free inputs, every register without a reset starts at
any value in each copy on its own, and the status inputs are free. The environment is assumed to
power up in both resets and to hold each reset for at least four rising edges of each clock and
three of each clock after the other clock's second edge in the reset. Five periods of the slower
clock give both counts for periodic clocks at any ratio of the periods, and an edge in the step in
which a reset falls is not counted. The proof asserts, at every step from each clock's first edge
in the power-up reset, that the two copies give the register slave the same shadow valid bit and
the same masked snapshot, which is all that the slave reads of the pair. The SymbiYosys job
``status_equivalence.sby`` proves it unbounded with ABC's PDR engine.

The mutant runner proves a mutant that carries a ``proof`` field instead of simulating it, and
fails when the proof does not end in a pass (a counterexample, an undecided result or the
900 s limit). The list now carries the proof for the request without reset and no longer has an
``unobservable`` field. ``tests/cases/changed_line_mutants_false_equivalence.json`` claims the
request reset to 1 as equivalent, and the check fails on it with the counterexample above (both
resets released together, the shadow valid with a hold register that the core never loaded).

=========  ====================================================================================
run        what
=========  ====================================================================================
b1-mut-1   the proof on ``rtl/`` against itself, the request without reset and the request reset
           to 1, run by hand while the harness was written
b1-mut-2   ``make check-changed-line-mutants CHANGED_LINE_OPTIONS=--every-run``, the 12 runs on
           ``rtl/`` and every run of each mutant, with the new ``reset_min``
b1-mut-3   ``make check-changed-line-mutants`` with
           ``CHANGED_LINE_MUTANTS=tests/cases/changed_line_mutants_false_equivalence.json``
b1-so-3    ``signoff run signoff/cse_top.toml --only lock,design,bench``
=========  ====================================================================================

In b1-mut-1 the proof of ``rtl/`` against itself passed in 24 s and that of the request without
reset in 17 s. The request reset to 1 failed at step 21 of the counterexample in 2 s. An earlier
form of the assumptions, with four edges of each clock and nothing after the other clock's
second edge, failed the request without reset with a fabric clock that stopped for about six
core cycles after the reset. Such a stop is outside the specification's periodic clocks, and the
assumption of three edges after the other clock's second edge excludes it.

b1-mut-2 took 5.0 minutes. The 12 runs passed on ``rtl/``. The request reset to 1 failed only
``reset_min``, every other mutant failed the same runs as in b1-bench-4, and the request without
reset was proved in 27.6 s::

    mutant 5 (req reset to 1): reset_min fails: ERROR [core 145587, 129760385] release together step 9 (fabric -0.75 ns after core): PARTICLES read 5 at 129759760, 9.100 ns after core_rst_n rose, a count from before the reset (1.9 s)
    mutant 6 (req without reset): proved equivalent (27.6 s)
    changed-line mutants: PASS, 19 of 20 killed, 1 proved equivalent

b1-mut-3 failed as it should, in 13 s::

    mutant 0 (req reset to 1, listed as equivalent): not proved equivalent: exit 2, DONE (FAIL, rc=2), failed assertion status_equivalence._witness_.check_assert_status_equivalence_sv_196_185 at status_equivalence.sv:196.7-196.34 step 22
    changed-line mutants: FAIL, 0 of 1 survive, 1 not proved equivalent: req reset to 1, listed as equivalent

The operand swap of ``tests/cases/changed_line_mutants_equivalent.json`` carries no proof, so it
still survives and still fails the check.

The proof covers the status pair, with the register slave trusted to read it only through the
shadow's valid bit and mask, as its RTL does. The step from the specification's five periods to
the edge counts of the proof is argued above, not proved. Only ``release_together`` kills the
request reset to 1, and only at a core period above two thirds of the fabric period.

b1-so-3 built the bench in Verilator from the sources of this record and passed design and bench
(``bench/runs: 12 runs (at most 12)``). The 12 runs took 9.2 s of simulation in all, and
``reset_min`` read 0 in every step of ``release_together``. The lock check had nothing to compare
(N/A). Coverage and the sign-off's own mutants were not run again::

    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 169 s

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
* The request without reset is proved equivalent only under the edge counts that stand for the
  minimum reset length (see Mutants).
* ``tests/cases/id_fields_changed.py`` looks for ``BASE_REVISION = 4'h0`` and no longer applies
  to base revision 1's ``rtl/cse_ahb_slave.sv``. It was not changed here.
