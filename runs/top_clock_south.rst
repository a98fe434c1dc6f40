Top clock: the port at the middle of the south edge
===================================================

The flow no longer builds these trunks; ``top_clock_builder.rst`` records the tree that replaced
them.

Runs top-30 to top-38, each a build of the top on the tree of commit b583a82 with the flow changes
that commit 9731f68 holds, in one build folder, top-36 to top-38 with the tile's derated timing
models. Figures are the flow's clock reports on the extracted routes (ECO stage), the flat timing
check (``make check-flat-timing``, flat and model views) and the cell count of
``runs/top_cell_breakdown.py``. No whole sign-off of any of these layouts had finished when this
record was written.

Cause
-----

Release 1.1's trunk started at a port on the west end, so every tap sat about 470 um of trunk from
the root, and the whole top waited behind that trunk and the tiles' own insertion: 518.5 ps at the
slow corner against 412.4 ps for release 1.0's tree. Its branches were balanced at the slow corner
only, and the layout asked 40 ps more hold at the drain's outputs to cover the fast corner.

The targets against release 1.0 were a routed insertion at SS of at most 423 ps, at most 20 ps of
skew over the top's and the tiles' registers at SS and FF, a sign-off setup margin of at least
+40.7 ps and at most 41,219 placed top cells.

What changed in every attempt
-----------------------------

* ``core_clk`` enters at the middle of the south edge, with the root beside it.
* The branches are balanced against the tiles at both corners with a mix of three delay cells
  whose delays scale differently between the corners, instead of one LVT cell at the slow corner.
* The trees below the taps and gates are SLVT, as in the tile.
* Hold is no longer repaired on the global routes. They read the drain's long tree about 40 ps
  later than the tree stage and the extracted routes did, and the repair there put 7,263 hold
  buffers on paths that met once routed (top-31: 48,212 placed cells; top-32 without it: 41,977).

Attempts
--------

Attempt 1 (top-32). The tiles had a side of the trunk of their own (a centre, a driver for each
half, a driver for each column), and the registers another (a centre, a driver for each half, a
tap for each column). The tiles' side has the fewest cells, so insertion was lowest. The two sides
share only the root, so a path between a tile and the top gets almost no common clock, and the
tile-to-feeder path ``u_tile5/particle_ready`` to ``free_count[7]`` read +4.4 ps flat.

Attempt 2 (top-35 with release 1.1's tile models, top-37 with the derated ones). One trunk: each
half's driver drives a tile driver and a tap for each of its columns, so the tiles and the
registers share the root, the centre and the half's driver. The tile-to-top paths gained about
16 ps. With the derated tile models the placement changed, a tap came out 9 ps late on the routed
wires, and skew grew.

Attempt 3 (top-38 and top-36). The drain's gate hung on its half's driver instead of on the centre
behind delay cells, because the drain's branch came 15 to 19 ps ahead of the tiles at the fast
corner. The routed balancing aimed at the latest branch of all instead of the latest tile. Both
raised every branch: insertion 442 to 445 ps and skew up to 30 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (top-21)
     - release 1.1 (top-29)
     - attempt 1 (top-32)
     - attempt 2 (top-35)
     - attempt 2 (top-37)
     - attempt 3 (top-38)
   * - insertion at SS, mean
     - 412.4 ps
     - 518.5 ps
     - 416.6 ps
     - 427.1 ps
     - 436.9 ps
     - 445.3 ps
   * - skew of the top's registers, SS / FF
     - 21.3 / 19.7 ps
     - 16.4 / 16.3 ps
     - 19.9 / 19.2 ps
     - 17.9 / 20.0 ps
     - 24.0 / 29.4 ps
     - 29.8 / 20.8 ps
   * - tile clock pins, SS
     - not measured
     - 298.9 to 317.2 ps
     - 195.1 to 213.3 ps
     - 210.1 to 220.7 ps
     - not read
     - not read
   * - setup through the tile models (flat check, model view)
     - +40.7 ps (sign-off)
     - +11.3 ps (sign-off)
     - +4.0 ps
     - +20.0 ps
     - +7.1 ps
     - not run
   * - flat setup / flat hold at FF
     - +14.0 / +10.3 ps
     - +6.1 / +10.3 ps
     - +4.4 / +1.6 ps
     - +14.0 / +9.3 ps
     - +7.5 / +5.6 ps
     - not run
   * - placed top cells
     - 41,219
     - 45,937
     - 41,977
     - about 40,880
     - 38,811
     - about 41,930

Attempt 2 with the derated models is the layout that commit 9731f68 builds. Of the four targets
it meets only the cell count. Its insertion is 14 ps above release 1.0's, its skew over the top's
registers alone is 24.0 and 29.4 ps, and its setup margin through the models, +7.1 ps, is below
release 1.1's +11.3 ps, while its hold margin, +9.0 ps, is above release 1.1's +7.5 ps. Neither
structure has both margins larger. Counted with the tiles' registers, skew at SS was 38.6 ps in
attempt 1 and about 22 ps in attempt 2 (top-35); it was not measured on top-37.

At the fast corner the drain's branch came 15 to 19 ps ahead of the tiles on the routed wires
once the slow corner was balanced, and flat timing read ``drain_valid`` at -5.0 ps without a
margin (top-36). The route stage therefore still asks 20 ps more hold at the drain's outputs,
now in the stage script rather than in the constraints.

Not done
--------

The routed balancing corrects only early branches, so a branch that comes out late on the
routed wires sets the skew. The trees below the taps are the tree builder's, built with
``-max_skew 20``, and were not tightened. The flow's 25 ps port margin stays; its cause was not
measured again on these layouts. A whole sign-off of commit 9731f68 from a clean checkout was
started and had not finished when this record was written.

Clean-checkout sign-off (tile-10, top-39)
-----------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 9731f68 gave ``SIGNOFF PASS
cse_tile`` (26 passed) and ``SIGNOFF PASS cse_top`` (28 passed), and the project's own checks
passed (13 steps, 0 failed), in 51 minutes. ``make ci`` on a clean clone of the same commit passed
23 steps, 0 failed. The top's sign-off figures (``runs/south_signoff_excerpts.rst``)::

    setup  +8.4 ps  u_tile7 -> g_slot[7].u_feeder.free_count[7]   (func, SS)
    hold   +8.2 ps  stage_data[1][15] -> u_drain.slot_data[4][41]  (func, FF)
    ir drop  VDD 1.65 %, VSS 1.70 % (11.9 mV)
    power  200.3 mW, placed cells 38,811, clock skew 38.3 ps, port skew 24.7 ps

Against release 1.1 (+11.3 ps setup, +7.5 ps hold) the setup margin is 2.9 ps smaller and the hold
margin 0.7 ps larger. The sign-off's own clock skew figure, 38.3 ps, counts more than the top's
registers. Counted from the check's slot lines, the tiles' registers at SS span 416.7 to 464.2 ps
through the model's tree paths against 420.3 to 444.4 ps for the top's, because the tile clock
pins came out 212.0 to 235.5 ps apart on the routed wires.
