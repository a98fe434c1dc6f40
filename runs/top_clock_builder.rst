Top clock: the tree builder's tree from the south-edge port
============================================================

Runs top-40 to top-43, each a build of the top from the placement of commit 9731f68 (the trunk's
release) with the tree and route stages changed, in a build folder of its own. Figures are the
flow's clock reports on the extracted routes (ECO stage), ``make check-flat-timing`` and
``signoff run signoff/cse_top.toml --only timing`` on each layout. Commit 1e407d2 holds top-43's
flow.

Cause
-----

The three trunks of ``top_clock_south.rst`` all gave a smaller sign-off setup margin than release
1.1 (+8.4 against +11.3 ps for the one released in 1.2), and none met the targets set against
release 1.0's tree: a routed insertion at SS of at most 423 ps, at most 20 ps of skew over the
top's and the tiles' registers at SS and FF, a sign-off setup margin of at least +40.7 ps and at
most 41,219 placed top cells. Release 1.0's tree was the builder's, from a port at the west end.
With the port at the middle of the south edge, the builder's root beside it already sits at the
die's middle, so its tree was tried again under the same placement, tile models and routing.

The trunk's worst path shows what it cost. The tile clock pins hung on their own drivers, and tile
7's came 24 ps after tile 1's, so ``u_tile7/particle_ready`` into feeder 7's free count launched
late against a tap branch balanced to the mean::

    +8.4 ps  u_tile7 -> g_slot[7].u_feeder.free_count[7]   (top-39, func, SS)

Attempts
--------

Attempt 4a (top-40). The builder's tree with the root moved by script to the middle channel at
the die's centre, as release 1.0 moved its root 18 um. The port's own driver then drives about
70 um of wire to the root, 62 ps at SS on estimated wires, and every register waits for it:
insertion 512 ps at the tree stage and 454 ps routed.

Attempt 4b (top-41). The root left beside the port. Insertion fell to 389 ps routed, and setup
rose to +33.2 ps, now bound by the particle inputs. Hold fell to +0.9 ps on a scan input in the
drain, which the route stage had read at +6.0 ps::

    +0.9 ps  u_drain.data_select[5][2] -> u_drain.slot_data[5][21]/SI   (func, FF)

Attempt 4c (top-42). Hold repaired to 10 ps on the extracted routes instead of 3 ps. Hold rose
to +11.6 ps. The hold buffers on the drain's SRAM address inputs took setup to +19.2 ps::

    +19.2 ps  u_drain.read_select[6][1] -> g_slot[6].g_bank[1].u_bank.u_sram.u_macro/raddr_in[2]

Attempt 4d (top-43). As 4c without the route stage's 20 ps of extra hold at the drain's outputs,
which the trunk needed because its drain branch led the tiles at FF. Without it the sign-off's
worst output hold at FF is +49.2 ps (at ``ahb_hresp``), flat timing's worst hold is +10.3 ps inside
a tile, and the other figures moved by under 1 ps. This is the flow that
commit 1e407d2 holds.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - trunk (top-39)
     - 4a (top-40)
     - 4b (top-41)
     - 4c (top-42)
     - 4d (top-43)
   * - insertion at SS, mean, routed
     - 436.9 ps
     - 454.1 ps
     - 389.0 ps
     - 389.0 ps
     - 389.0 ps
   * - skew of the top's registers, SS / FF
     - 24.0 / 29.4 ps
     - 28.1 / 18.3 ps
     - 32.2 / 23.1 ps
     - 32.3 / 23.2 ps
     - 32.3 / 23.2 ps
   * - sign-off setup
     - +8.4 ps
     - +26.4 ps
     - +33.2 ps
     - +19.2 ps
     - +19.2 ps
   * - sign-off hold
     - +8.2 ps
     - +7.4 ps
     - +0.9 ps
     - +11.6 ps
     - +11.1 ps
   * - sign-off clock skew / port skew
     - 38.3 / 24.7 ps
     - 35.4 / 21.9 ps
     - 39.8 / 25.2 ps
     - not read
     - 39.8 / 25.2 ps
   * - flat setup / flat hold at FF
     - +7.5 / +5.6 ps
     - +14.0 / +8.1 ps
     - +14.0 / +6.0 ps
     - +13.2 / +10.3 ps
     - +13.2 / +10.3 ps
   * - top cells in the ECO stage's report
     - 38,291
     - 38,960
     - 37,331
     - 39,478
     - 39,530
   * - placed top cells at the sign-off
     - 38,811
     - not run
     - not run
     - not run
     - 40,050 (top-44)

The skew at the tree stage was 15.4 ps at SS and 20.1 ps at FF in 4b. It grows on the routed
wires, and unlike the trunk's branches the builder's tree is not balanced again there. The
sign-off's clock skew counts the tiles' registers through their models too.

The flow's own count leaves out about 520 cells that the sign-off counts as placed; commit
1e407d2's message compares the two kinds of count and should read 39,530 against 38,291. Against
the targets, 4d meets the insertion (389.0 against 423 ps) and the cell count (40,050 against
41,219), and misses the skew (32.3 / 23.2 against 20 ps) and the setup margin (+19.2
against +40.7 ps). Against release 1.1's trunk (+11.3 ps setup, +7.5 ps hold) and release 1.2's
(+8.4, +8.2 ps), it has the larger margin of both kinds, so it is the structure that the flow now
builds. Release 1.0's +40.7 ps setup and +10.8 ps hold were measured with the tile models of that
release, which read setup up to 22.9 ps better than flat timing; no layout of release 1.0 was timed
with the derated models, so the two are not compared here.

Not done
--------

The cause of the 5.1 ps between the route stage's hold and the sign-off's on the drain's scan
input was not found; the 10 ps margin covers it. The routed skew was not reduced: the builder's
tree has no balancing on the extracted routes, and ``-max_skew`` was left at 20 ps. The particle
inputs carry the hold buffers that repair gave them (five on ``particle_data[28]``, 189 ps at SS),
and their budget counts from a register in the drain that the sign-off clocks 77 ps after the
input register at SS. Neither was changed.

Clean-checkout sign-off (tile-11, top-44)
-----------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 1e407d2 gave ``SIGNOFF PASS
cse_tile`` (26 passed) and ``SIGNOFF PASS cse_top`` (28 passed), and the project's own checks
passed (13 steps, 0 failed), in 44 minutes. Its layouts are byte for byte those of top-43 and of
the tile of tile-10. ``make ci`` on a clean clone of the same commit passed 23 steps, 0 failed.
The top's sign-off figures (``runs/builder_signoff_excerpts.rst``)::

    setup  +19.2 ps  u_drain.read_select[6][1] -> slot 6 bank 1 SRAM raddr_in[2]   (func, SS)
    hold   +11.1 ps  u_drain.drain_data[47] -> u_drain.drain_data[122]/SI         (func, FF)
    ir drop  VDD 1.42 % (9.95 mV), VSS 1.48 % (10.3 mV)
    power  199.3 mW, placed cells 40,050, clock latency 401.9 ps, clock skew 39.8 ps,
    port skew 25.2 ps

``make check-clock-tree`` on that layout puts the top's registers at 367.9 to 400.2 ps at SS and
249.0 to 272.1 ps at FF, the tiles' registers through their models at 375.7 to 412.8 ps and 254.6
to 281.4 ps, and the tile clock pins at 173.5 to 186.0 ps at SS. Over the top's and the tiles'
registers together the skew is 44.9 ps at SS and 32.4 ps at FF. The tiles' figures come from
the models' minimum and maximum clock tree paths, which the models write with the sign-off's early
and late derates (197.8 and 222.1 ps at the smallest slew at SS, against a tile skew of 11.1 ps at
its own sign-off), so about 13 ps of each tile's span is the derate window rather than skew. Each slot's latest bank SRAM leads
its tile's earliest register by 2.2 to 30.9 ps at SS and by 0.5 to 16.6 ps at FF, less than the
35 ps that the tree stage asks for.
