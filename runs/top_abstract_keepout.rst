Top: abstract with the keep-out open
====================================

The chip places its process and thermal monitor in the top's keep-out, 24 x 24 um on the north
edge (doc/integration.rst, Keep-out). The layout of top-29 keeps the square free of cells, rows
and wires below M6, but the abstract that its views stage wrote, ``cse_top.lef`` of release 1.1,
obstructed the whole outline on every layer, and the integration notes told the chip team to cut
M1 to M5 out of their own copy. This run wrote the views of top-29 again with the keep-out opened
in the abstract, and checked the new abstract and release 1.1's with ``make check-top-abstract``.

Release 1.1's abstract
----------------------

The abstract writer bloats each occupied layer to one rectangle over the outline, 27 nm past it
at the north and south edges, and gives no footprint. The check fails it in every orientation,
on the opening and on the footprint, and passes only the ``obstructed`` item of each. Its lines
for R0 and the failures of the others, cut at 100 characters::

    check: FAIL R0 open: keep-out 208.710 236.820 232.710 260.820 and its edge blocked: M1 M2 M3 M4 M5:
    check: PASS R0 obstructed: the rest of the outline obstructed on M1 to M5
    check: FAIL R0 notch: no OVERLAP outline in the abstract, so the placer takes the whole outline
    check: FAIL MY open: keep-out 319.062 236.820 343.062 260.820 and its edge blocked: M1 M2 M3 M4 M5:
    check: FAIL MY notch: no OVERLAP outline in the abstract, so the placer takes the whole outline
    check: FAIL MX open: keep-out 208.710 0.000 232.710 24.000 and its edge blocked: M1 M2 M3 M4 M5: 576
    check: FAIL MX notch: no OVERLAP outline in the abstract, so the placer takes the whole outline
    check: FAIL R180 open: keep-out 319.062 0.000 343.062 24.000 and its edge blocked: M1 M2 M3 M4 M5: 5
    check: FAIL R180 notch: no OVERLAP outline in the abstract, so the placer takes the whole outline
    check: 4 passed, 8 failed

Each ``open`` line goes on with ``576.000 um2 inside and 0.648 um2 past the edge, such as 0.000
-0.027 551.772 260.847``, which is the bloated rectangle itself.

Fix
---

``flow/cse_top/abstract_keepout.tcl`` runs in the views stage right after the abstract is
written. It finds the keep-out in the database as the hard placement blockage that has routing
obstructions over the same box (208.710 236.820 232.710 260.820 on M1 to M5), and cuts it out of
the abstract's obstructions on those layers and on the six implant layers, since no cell lies
there. Where the square meets the outline the cut runs on through the 27 nm margin, so that the
monitor's wires can leave across the edge. It then adds the footprint on the ``OVERLAP`` layer,
the outline less the square, as the last layer of the obstructions.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - in ``cse_top.lef``
     - release 1.1
     - this run
   * - M1 to M5, implants
     - one rectangle over the outline
     - three rectangles around the square, open to the north edge
   * - M6 to M9
     - one rectangle over the outline
     - the same
   * - ``OVERLAP``
     - none
     - three rectangles, the outline less the square
   * - pins
     - 380
     - the same, line for line
   * - ``make check-top-abstract``
     - 4 passed, 8 failed
     - 12 passed, 0 failed

Only the top's views stage reran (stamp ``1ea391424249``, on b583a82 with the changes that
1e6e1d2 holds), in 12 s, and the hand-off's stale check found no other stage built from other
inputs than the tree's. Its timing lines are those of release 1.1 (slow: setup 7.2 ps, hold
29.9 ps; fast: setup 162.6 ps, hold 5.0 ps), and its SPEF of both corners, netlist and SDC came
out byte for byte the same. ``make handoff`` then copied the new abstract alone and wrote the
manifest (24 files, commit 7218fab). ``make top-abstract-case`` fails the check on an abstract
sealed as release 1.1's was.

OVERLAP with ASAP7's technology LEF
-----------------------------------

ASAP7's technology LEF carries the ``OVERLAP`` layer only as a comment. Trials with OpenROAD's
``read_lef``, on the new abstract and on a small block with a notch:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - read
     - result
   * - kit's technology LEF, then the abstract
     - ``[WARNING ODB-0176] error: undefined layer (OVERLAP) referenced``; M1 to M9 and the
       implants read (3 rectangles on each open layer, 1 on M6 to M9), ``OVERLAP`` dropped
   * - the same, with ``OVERLAP`` before M6 in the obstructions
     - the same warning, and the M6 obstruction after it dropped as well
   * - kit's LEF, then a LEF with only ``LAYER OVERLAP TYPE OVERLAP``
     - the layer ignored without a message, then ODB-0176 as above
   * - the same with ``read_lef -tech`` for the second file
     - a second technology, and the next ``read_lef`` stops with ``[ERROR ODB-0432] getTech()
       is obsolete in a multi-tech db``
   * - a copy of the kit's LEF with its three ``OVERLAP`` lines uncommented
     - every shape read, 3 on ``OVERLAP``
   * - kit's LEF, ``odb::dbTechLayer_create [ord::get_db_tech] OVERLAP OVERLAP``, then the
       abstract
     - every shape read, 3 on ``OVERLAP``

So a one-layer fragment in the hand-off would not serve an OpenROAD reader, and none is
delivered. The sign-off command reads macro abstracts with OpenROAD's ``read_lef`` (its macros
check), so at the chip level it would see the abstract as in the first row. In a further trial on
rows of the kit's site, OpenROAD's ``check_placement`` passed a fixed 24 x 24 um block both in the
small block's notch and across its footprint, so it does not guard the square either way.

Sign-off
--------

The top's sign-off reads no abstract of the top. The 38 inputs that the release run of version
1.1 lists in this build's report hold the tile's and the SRAM's abstracts but not
``cse_top.lef``, and every one of them has the same sha256 after the views ran again. ``signoff run signoff/cse_top.toml --only macros`` on the
rebuilt build, the check that reads abstracts, gave ``PASS macros 11 of 11 items passed, 331 s``
and ``SIGNOFF PARTIAL``, and no file of that run names ``cse_top.lef``.

Not run or not shown
--------------------

* No whole sign-off and no ``make ci`` ran on this change; the check and its case ran by hand.
* No chip-level placement was tried. Whether a placer of the chip team reads the ``OVERLAP``
  footprint and keeps other blocks out of the outline is not shown, and OpenROAD's placement
  check does not judge it.
* The implant layers are opened because the placement blockage keeps every cell out; the check
  judges M1 to M5 and ``OVERLAP`` only.
* The checksums of release 1.1 in ``doc/release.rst`` still name its abstract, which this run
  does not change.
