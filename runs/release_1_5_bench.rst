Release 1.5: the testbench of metal revision 2
==============================================

Metal revision 2 changes the RTL of release 1.4 (design of commit 78ca226) through
``eco/rtl.patch`` and the testbench through ``eco/bench.patch``. Both apply with ``patch -p1``
to a copy of the repository, and ``rtl/`` and ``tb/`` stay as released. The bench patch adds
the runs ``status_reset`` and ``clear_dropped`` (defects F1 and F2 of ``tb/README.rst``, Metal
revision 2), holds the reads across a fabric reset in ``reset_min`` to the lag bound instead of
"0 or the old count", and expects ID 0x4353_4502.

The runs below were made on the bench patch as committed with this record.

============  ================================  ===============================================
run           RTL                               runs
============  ================================  ===============================================
m2-bench-1    release 1.4, ``rtl/`` as it is    the 12 runs of the base's design description
                                                and the two new runs, seed 1
m2-bench-2    ``rtl/`` with ``eco/rtl.patch``   the same 14 runs
m2-bench-3    both of the above                 ``status_reset`` and ``clear_dropped`` in the
                                                four-state simulator, seed 1
m2-bench-4    seven mutants of the patched RTL  all 14 runs of each, in the four-state
                                                simulator
m2-bench-5    both, and the patched RTL from a  the two new runs with seeds 2 to 5, and from a
              random start                      random start with seeds 1 to 3 (one seed in
                                                the four-state simulator)
============  ================================  ===============================================

m2-bench-1 and m2-bench-2 were built with Verilator as ``tb/README.rst`` shows, each in a copy
of the repository, and every run was given ``+period_ns=0.680``::

    patch -p1 < eco/bench.patch
    patch -p1 < eco/rtl.patch          # m2-bench-2 only
    verilator --binary --timing -Wno-fatal -j 4 --top-module cse_tb -Mdir build/tb/obj \
      tb/cse_ref_pkg.sv rtl/*.sv tb/models/*.sv tb/cse_tb.sv
    build/tb/obj/Vcse_tb +test=status_reset +period_ns=0.680

m2-bench-3 and m2-bench-4 used the same file list with the simulator's command line from
``tools/README.rst``, from X.

Cause
-----

F1 is a stale status shadow after a fabric reset. When the fabric reset asserts while the core's
status request is high and not yet acknowledged, release 1.4 keeps the request high for the
whole reset and starts no snapshot. When the fabric side leaves reset, its request and core
synchronizers rise together, and the shadow copies the snapshot taken before the reset and marks
it valid. The old bench read the counters right after a fabric reset only in ``reset_min``, whose
resets last the minimum of 6.25 ns and move no particle during the reads, and it accepted 0 or
the count from before the reset there.

F2 is a DROPPED count ahead of PARTICLES. A dropped particle accepted in the cycle in which the
core's clear lands is left out of PARTICLES, but its drop flag is counted one cycle later. No
run of the old bench sent a dropped particle while a clear landed.

Checks
------

``status_reset`` aligns each step on the joint period of the clocks (85 ns) with both resets,
so that the fabric reset of each step starts at a known point of the status transfer. Its first
part ends a frame inside a fabric reset of 120 ns after an earlier frame has set FRAMES to 1
(8 steps of 1.2 ns). Its second part streams particles, a quarter of them out of range, through
a fabric reset of 50 ns with the frame's last in its middle (40 steps of 0.35 ns, 14 ns in
all). STATUS, PARTICLES, DROPPED and FRAMES are read in turn from 12 ns before the reset until
well after it. Each count must be 0 or a count that the core has reached, and the core's next
count must be at most 28 ns old when the read completes. A snapshot bit of STATUS that reads 1
must have been true at the core within 28 ns.

``clear_dropped`` streams 48 particles at one a cycle, writes the clear while they flow and then
places a dropped particle 1 to 16 places behind the head of the queue. PARTICLES names the
transfers that the clear left, and DROPPED must equal the drops among them. The dropped
particle is out of range in the first pass, for disabled tile 5 in the second, and in the third
pass every particle is dropped (4 steps).

Results
-------

The figures are simulated time and wall time of each run, and the failed checks.

.. list-table::
   :header-rows: 1

   * - run
     - m2-bench-1 (release 1.4)
     - m2-bench-2 (patched RTL)
   * - ``status_reset``
     - BENCH FAIL, 74 checks, in 26 of 48 steps
     - BENCH PASS, 74.3 us, 1.4 s
   * - ``clear_dropped``
     - BENCH FAIL, 11 checks, in 6 of 36 steps
     - BENCH PASS, 15.2 us, 0.4 s
   * - ``ahb``
     - BENCH FAIL, 4 checks, ID metal revision 1
     - BENCH PASS, 32.2 us, 0.7 s
   * - ``reset_fabric``
     - BENCH FAIL, 6 checks, ID metal revision 1
     - BENCH PASS, 59.0 us, 1.2 s
   * - the other 10 runs
     - BENCH PASS
     - BENCH PASS, 5.0 to 127.2 us, at most 1.7 s (``reset_min``)

In m2-bench-1 ``status_reset`` fails in frame end steps 0, 1, 6 and 7 and in stream steps 0 to
8 and 25 to 37. Stream steps 9 to 24, 38 and 39 pass, so the failing window is 4.2 to 4.9 ns
wide there and comes back 29 steps (10.15 ns) later. The first failing lines of each part
are::

    ERROR [core 8844, 6014060] status_reset frame end step 0: FRAMES read 1 at 6013435, but the core reached 2 54.925 ns before
    ERROR [core 8848, 6016560] status_reset frame end step 0: STATUS 0000000a shows frame_active 57.425 ns after the frame ended
    ERROR [core 74559, 50700310] status_reset stream step 0: DROPPED read 14 at 50699685, but the core reached 15 59.735 ns before
    ERROR [core 74567, 50705310] status_reset stream step 0: STATUS 0000001a shows particle_ready 42.975 ns after it fell
    ERROR [core 74570, 50707810] status_reset stream step 0: PARTICLES read 78 at 50707185, but the core reached 79 67.915 ns before

``clear_dropped`` fails at offset 6 in the first two passes, the only offset at which the dropped
particle met the clear, and in every step of the third::

    ERROR [core 1778, 1209060] clear_dropped pass 0 offset 6: DROPPED read 1, expected 0, the drops among the last 29 transfers
    ERROR [core 10153, 6904060] clear_dropped pass 1 offset 6: DROPPED read 1, expected 0, the drops among the last 29 transfers
    ERROR [core 17280, 11750310] clear_dropped pass 2 offset 1: DROPPED 31 above PARTICLES 30
    ERROR [core 17280, 11750310] clear_dropped pass 2 offset 1: DROPPED read 31, expected 30, the drops among the last 30 transfers

The ID reads fail as, for example::

    ERROR [core 149, 101560] ID: ID metal revision [3:0] expected 2 got 1

The bench prints the first 40 messages only, so the last line of stream step 26 and the lines
of the later steps are counted but not shown.

In m2-bench-3 the two new runs fail on release 1.4 with the same 74 and 11 checks in the same
steps, and pass on the patched RTL. Both simulators give the same failing lines except for the
DROPPED counts of the stream steps and the time of the last line of ``clear_dropped``. Processes that run at one time draw from the bench's one
random generator in another order there, so the out-of-range particles fall elsewhere.

In m2-bench-5 release 1.4 fails ``status_reset`` with every seed (69 to 77 checks in 24 to 27
of the 48 steps) and ``clear_dropped`` with every seed (11 checks, the dropped particle meeting
the clear in 2 of 32 steps). The patched RTL passes both runs with every seed and from every
random start, which Verilator takes from ``+verilator+rand+reset+2 +verilator+seed+N`` and the
four-state simulator from a random two-state start of ``cse_top``.

Mutants
-------

Each mutant of m2-bench-4 changes one line that ``eco/rtl.patch`` adds, in a copy of the
patched RTL.

.. list-table::
   :header-rows: 1

   * - mutant
     - runs that fail
   * - ``cse_status_send``: ``ack_sync || !fabric_alive`` back to ``ack_sync``
     - ``status_reset``
   * - the same term as ``ack_sync || fabric_alive``
     - ``status_reset``, ``workload`` (counts younger than 5.68 ns)
   * - the same term as ``ack_sync && !fabric_alive``
     - all 14
   * - ``cse_frame``: DROPPED counting without ``clear_late``
     - ``clear_dropped``
   * - ``clear_late`` held at 0
     - ``clear_dropped``
   * - ``clear_late`` loaded with ``!clear_counters``
     - 10 runs, ``clear_dropped`` and ``status_reset`` among them
   * - ``cse_ahb_slave``: metal revision 1
     - ``ahb``, ``reset_fabric``

Not run and open
----------------

* Sign-off was not run, so the coverage, the mutants that sign-off draws and the netlist runs
  of the bench are not measured. The 12 runs of the base used seed 1 only, from a zero start.
* Both sweeps rest on the joint period of the clocks, which exists at the nominal periods.
  At other periods the steps start at unaligned points and cover the window only by chance.
* The bench cannot see the status request, so it cannot tell from the patched RTL which steps
  fall in the failing window. The window above is known from the failures on release 1.4.
* ``clear_dropped`` meets the clear at one offset in each of its two single-drop passes. The
  landing of the clear is taken as 2 to 6 fabric cycles after the write, which is wider than
  the 3.6 to 4.2 cycles of case H2.
* A counter that reads 0 always passes, because the bench cannot tell an empty shadow from a
  snapshot of zero counts. A STATUS bit that reads 0 is not checked.
* F1 shows at the ports only when the fabric reset is long enough for the old snapshot to pass
  the 28 ns bound and the core's counts move meanwhile. ``reset_min`` (H5) has neither, and it
  still passes on release 1.4 with the lag check.
* The Verilator binary exits 0 after ``BENCH FAIL``, as before this change, and the runs above
  were judged by that line. The four-state simulator exits 1.
* ``tests/cases/id_fields_changed.py`` still names the ID of release 1.4 (0x4353_4501) in its
  message and uses ``tb/`` as released.

The two runs inside the base's runs
-----------------------------------

The sign-off takes at most 12 runs, and a first sign-off of the change with the two runs added to
the base's 12 failed its design check on that count (``bench/runs: 14 runs (at most 12)``). The
bench patch therefore runs ``status_reset`` at the end of ``reset_fabric`` and ``clear_dropped``
at the end of ``clear_start``, and both can still be run alone by name. Run m2-bench-6 built the
patched bench in Verilator as above and ran the two longer runs, seed 1:

.. list-table::
   :header-rows: 1

   * - run
     - release 1.4
     - patched RTL
   * - ``reset_fabric``
     - BENCH FAIL, 80 checks (ID metal revision 1, then F1 in ``status_reset``)
     - BENCH PASS, 133.3 us, 195,983 core cycles, 3.6 s
   * - ``clear_start``
     - BENCH FAIL, 11 checks (F2 in ``clear_dropped``)
     - BENCH PASS, 24.3 us, 35,724 core cycles, 0.6 s

The first F1 line of ``reset_fabric`` on release 1.4 is::

    ERROR [core 95594, 65004060] status_reset frame end step 0: FRAMES read 1 at 65003435, but the core reached 2 54.925 ns before
