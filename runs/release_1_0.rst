Release 1.0: the whole sign-off from a clean checkout
=====================================================

Runs tile-8 and top-21, from a fresh clone of commit 44bdd36 with an empty build folder, on 15
cores. Commands, in order::

    make signoff SIGNOFF_ARGS=--record
    make handoff
    signoff run signoff/cse_tile.toml --release --out ...
    signoff run signoff/cse_top.toml --release --out ...

``make ci`` ran on fresh clones of commit 2bd8fb6 and of commit fa86dbd (release 1.0), which
hold the same flow, constraints and RTL as 44bdd36: 20 steps passed, 0 failed, in about 17
minutes each.

Verdicts
--------

``make signoff`` ended ``12 passed, 0 failed``::

    build                  PASS    290 s
    signoff-cse_tile       PASS    588 s  SIGNOFF PASS cse_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    signoff-cse_top        PASS   1683 s  SIGNOFF PASS cse_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    floorplan-cse_tile     PASS      1 s
    floorplan-cse_top      PASS      0 s
    scan-shift             PASS      6 s
    four-state             PASS      2 s
    flat-timing            PASS     35 s
    slvt-share             PASS      0 s
    clock-tree             PASS      9 s
    sram-pin-reach         PASS      4 s
    tile-liberty           PASS      2 s

The lock check is not applicable in a clone that has no locked limits beside it; in the project's
own tree ``signoff run --only lock`` passes at both levels. ``record`` wrote the figures to
``runs/signoff.csv``, which the next commit holds. ``make handoff`` wrote 24 files and the
manifest, at commit 44bdd36 with no stage stale.

The release runs compare the figures with ``runs/signoff.csv``. On 44bdd36, which still held the
figures of top-11, the tile's passed and the top's failed only ``record``::

    fail setup_slack_ns: 0.040721, recorded as 0.018853 (within 0.0136)
    SIGNOFF FAIL cse_top (not signed off): 28 passed; failed: record

Commit fa86dbd holds the recorded figures and changes no input of the flow, so the same build
was judged again on a checkout of it, which is release 1.0. ``make handoff`` there wrote the
same 24 files (the same checksums) with the manifest at fa86dbd::

    SIGNOFF PASS cse_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cse_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - target
     - tile-8
     - top-21
   * - setup at SS, func (ps)
     - +19.0
     - +40.7
   * - hold at FF, func (ps)
     - +10.3
     - +10.8 (estimate)
   * - setup at SS, shift (ps)
     - +2,733.9 (from ``scan_en``)
     - +2,719.6 (from ``scan_en``)
   * - flat across the hierarchy (``make check-flat-timing``)
     -
     - setup +14.0 ps at SS, hold +10.3 ps at FF (estimate); shift from ``scan_en`` +2,556 ps
   * - static IR drop
     - VDD 0.57%, VSS 0.58% (4.1 mV)
     - VDD 1.39% (9.8 mV), VSS 1.48% (10.3 mV)
   * - power of the workload (estimate)
     - 10.86 mW
     - 199.6 mW, 174.4 mW of it in tiles and SRAMs
   * - coverage, lines and branches
     - 100% and 100%
     - 99.4% and 98.3%
   * - mutants, all and control
     - 100% and 100% with the tile bench; 96.7% and 95% at the release, which counts no extra
       bench
     - 96.7% and 100%
   * - SLVT share (``make check-slvt``)
     - 11.5%
     - top's own cells 11.1%, flat 11.5%
   * - clock (``make check-clock-tree``)
     - 230 ps at SS, 11.0 ps skew
     - 412 ps at SS, 21 ps skew; SRAMs lead their tile's earliest register by 13.1 to 26.7 ps
   * - port registers from the mean
     - within 6.1 ps
     - within 18.4 ps (sign-off's port skew, limit 34 ps)
   * - outline
     - 8,289 um2 (goal at most 8,300)
     - 143,913 um2 (goal at most 144,000)
   * - placed cells
     - 36,573
     - 41,219 (333,803 in all)
   * - router violations, judged DRC markers, LVS
     - 0, 0, pass
     - 0, 0, pass (the SRAMs by the copy of their abstract)
   * - slice registers outside their columns
     - 0 of 4,228 (hand-off slice report on the final tile)
     -

The three worst setup paths at SS and hold paths at FF of each mode, the drop lines and the DRC
and LVS items of both levels are copied in ``release_1_0_excerpts.rst``. The layout pictures are
``doc/images/cse_tile_final.png`` (the tile's layout, the same GDS since tile-5) and
``doc/images/cse_top_final.png`` (top-20, whose final DEF is that of top-21).

What failed on the way
----------------------

The first clean run, of commit 2bd8fb6 (tile-7, top-20, the same layout), gave ``SIGNOFF PASS
cse_tile`` and ``SIGNOFF FAIL cse_top`` on crossings alone::

    fail unlisted/shift: 122 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
    u_particle_reset_sync.stage2 (core_clk), ...

With ``scan_en`` timed in the shift mode, the crossings check takes the enable as 0 there and
finds the functional crossings, whose entries named the functional mode only. Commit 44bdd36
gives each entry both modes.
