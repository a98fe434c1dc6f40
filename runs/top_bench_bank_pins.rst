Top bench: the bank pin rule at every bank SRAM
===============================================

Runs bench-1 to bench-3 are sign-off runs of the bench, coverage and mutant checks alone
(``signoff run ... --only bench,coverage,mutants``), each into a build folder of its own. The
figures before the change are those of the release runs of version 1.1 (tile-9 and top-29).

=========  ========  ===========================================================================
run        level     tree
=========  ========  ===========================================================================
bench-1    cse_top   the first version of the check, whose reset exception ended at the third
                     falling core edge after the release, on b583a82
bench-2    cse_tile  commit 5d6aa75 (the check as committed, and the common parts of the two
                     benches in the reference package)
bench-3    cse_top   5d6aa75 with the shared frame steps of the ``reset_min`` run
=========  ========  ===========================================================================

Cause
-----

One mutant survived at the top: ``u_tile4.point_valid[5]`` inverted in the enable of the lane
clock gate. It holds the gate on, so idle lanes clock their data registers and the bank address
and data pins change while both enables are low. The SRAMs ignore those pins then, so no port of
the top changes. At the tile level two mutants of the same kind (the enable stuck at 1, and the
reset term of the enable stuck) were caught only by the tile's extra bench, which a release does
not count, so the tile stood at 96.7% and 95% there.

Fix
---

The tile's bank pins are wired through ``cse_bank`` to the 64 bank SRAMs, and the SRAM model is
the bench's own. The model now judges its pins while both enables are low, with the exceptions
that the interface gives for the SRAM pins (Bank ports): the cycle before a read, the three
cycles after a write, and from a core reset until the clear after it writes. The bench counts
the core resets for the model through a package in the model's file and reports each failure.
The interface states the rule at the SRAM pins, with the reset exception made exact. The design
is unchanged.

The failing lines on the top's mutant (mutant 5, bench-3, run ``test=config`` from the
sign-off's start of all ones) are::

    ERROR [core 327, 222370] tile 4 bank 2 SRAM: wdata_in changed from ffffefd5ffffefd5 to ffffeaaaffffeaaa with ren_in and wen_in low
    ERROR [core 327, 222370] tile 4 bank 6 SRAM: wdata_in changed from ffffefd5ffffefd5 to ffffeaaaffffeaaa with ren_in and wen_in low
    BENCH FAIL
    [12107000] %Error: cse_ref_pkg.sv:196: Assertion failed in cse_ref_pkg.print_verdict: 432 checks failed, first: tile 4 bank 2 SRAM: wdata_in changed from ffffefd5ffffefd5 to ffffeaaaffffeaaa with ren_in and wen_in low

In bench-1 the same mutant failed the ``workload`` run first, at core cycle 674. Both tile
mutants fail the same way at tile 0 in bench-2 (first error at core cycle 162).

Results
-------

Mutants are caught over all drawn, in all modules and in control logic. A release counts the
top bench alone, and the check without it counts the tile's extra bench too.

.. list-table::
   :header-rows: 1

   * - figure
     - version 1.1 (tile-9, top-29)
     - after (bench-2, bench-3)
   * - top mutants, all and control
     - 29 of 30 (96.7%), 20 of 20
     - 30 of 30 (100%), 20 of 20 (bench-1 the same)
   * - tile mutants, top bench alone (release)
     - 29 of 30 (96.7%), 19 of 20 (95%)
     - 30 of 30 (100%), 20 of 20 (100%)
   * - tile mutants, with the tile bench
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - top coverage, lines and branches
     - 99.4% (713 of 717), 98.3% (232 of 236)
     - the same
   * - tile coverage, lines and branches
     - 100% (279), 100% (43)
     - the same, by the top bench alone
   * - bank pin cycles judged, 12 runs of bench-3
     -
     - 28,060,816 (298,496 in the workload run, 7,144,616 in reset_min), 0 failed

Mutants proved equivalent are left out, as before (3 at the top, 4 at the tile). The mutant
draw is that of version 1.1 at both levels. No mutant survives, so the row ``mutant_survivors``
is removed from ``signoff/pending``. The 12 runs took 5.1 s in Verilator in bench-3 against
5.2 s in top-29.

Other runs
----------

The gate-level check of the sign-off (``--only gatesim``, on the synthesized and final netlists
of version 1.1) passed with the new bench at both levels: 96 runs each, 64 bank SRAMs found in
every run, 227,758,860 cycles judged at each level and none failed. The simulator ran the 12 runs of the bench from X and passed them
all, and the ``frames``, ``clear_start`` and ``random`` runs from two random two-state starts of
``cse_top`` each. On the design of ``tests/cases/lane_gate_held_on.py`` it failed the ``random``
run at tile 4 alone, as Verilator does. The project's four-state reset checks of the top (RTL
and netlist) and its scan shift check of the top, which read the same SRAM model, passed on the
netlists of version 1.1.

``tests/cases/lane_gate_held_on.py`` passes (the check fails at tile 4 alone)::

    ERROR [core 494, 335930] tile 4 bank 0 SRAM: wdata_in changed from 0 to fff57cdcfff57cdc with ren_in and wen_in low
    lane_gate_held_on: PASS, 40 bank pin failures printed, all at tile 4

From a zero start the design of that case passes the ``workload`` and ``bins`` runs, because
its idle lanes then keep their values. The other ten runs fail from a zero start, and all twelve
from a start of all ones, which the sign-off's mutant runs use.

What was not run
----------------

The whole sign-off and the release bars (``--release``) were not run. The release figures of
the tile's mutants are the sign-off's own notes in bench-2 ("100.0% by the design's own bench
alone, which is what binds at a release"). Equivalence and the layout and timing checks were not
run again, because the design did not change, and the netlists that the gate-level runs and the
project's checks used are those of version 1.1, not rebuilt. Bench-1 ran the first version of the
check and is kept for its failing lines only.

The model finds its slot and bank in its instance name. The RTL and both netlists keep
``g_slot[t]`` and ``g_bank[b]`` there, and a run fails if it does not find all 64 bank SRAMs, so
a renamed hierarchy shows at once.
