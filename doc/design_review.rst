Design review
=============

The plan was reviewed twice by reading, each time by reviewers who had only the statement of work
and the plan. Every finding was worked through on a concrete case, and the plan was changed as the
table says. The last column names the test or run that covers the finding; the testbench runs are
described in ``tb/README.rst``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A one-particle frame for an idle tile: after last is accepted, every feeder is empty and
       every tile idle while the particle is still on the input stages or the bus, so the drain
       starts early and the particle's writes are lost.
     - serious
     - The flush ends on counts (accepted against dropped plus delivered, with every tile idle).
       ``idle`` covers pending lane writes. ``particle_ready`` stays low from last to the next
       ``start``.
     - run ``frames``: one-particle frames to every tile, the east-most included, the next frame
       offered back to back.
   * - R2
     - The particle that carries last is out of range, or a frame is empty, so the end of frame is
       dropped with it and ``done`` never comes.
     - serious
     - Last takes effect when its particle is dropped. An empty frame is one particle with charge 0
       and last.
     - run ``frames``: last on an out-of-range particle, an empty frame.
   * - R3
     - ``drain_ready`` low for tens of cycles mid-drain; beats in flight behind a short skid buffer
       are lost, and their words are already zero.
     - serious
     - The sweep reads only against credits for an output FIFO as deep as the round trip.
     - run ``drain``: long random stalls and a ready that toggles every cycle.
   * - R4
     - Two bins for one tile back to back: ``particle_ready`` falls a register and a return path
       late, and the feeder overflows.
     - serious
     - The threshold counts the whole round trip and stays at or below 16 free entries.
     - run ``bins``: back-to-back bins for the east-most tile and a bin of more than 128.
   * - R5
     - Configuration written, then ``core_rst_n`` pulses alone: the core returns to defaults and
       nothing re-sends it; an AHB write during core reset completes with OKAY and is lost.
     - serious
     - The master copy stays in the fabric domain and is sent again whenever the core leaves
       reset. Commands during core reset get ERROR. Held crossing data have no reset.
     - handshake model; runs ``reset_core``, ``reset_fabric`` and ``reset_min``.
   * - R6
     - Frame 1's last access of bank 0 and frame 2's first access hit the same word and half; a
       history aged by accesses adds frame 1's sum to the zeroed word.
     - serious
     - The history advances every cycle and each entry has a valid bit.
     - lane model (its bad variant fails); run ``frames`` (boundary overlap case).
   * - R7
     - The SRAM Liberty's placeholder clock energies give about 8 mW a macro, so power and drop are
       sized for the wrong load.
     - serious
     - Power and drop use a view without those tables plus 1.2 mW a macro; such figures are
       estimates.
     - not run yet: the top's power and drop checks.
   * - M1
     - A core reset while a feeder holds particles: registers behind a closed clock gate keep
       their state.
     - minor
     - Every clock gate's enable is forced on in reset; the minimum reset length counts it.
     - run ``reset_traffic`` (mid-traffic, from a random start state in the simulator);
       four-state reset simulation (not written yet).
   * - M2
     - ``core_rst_n`` falls just before an edge with a transfer on the particle port; the
       registered ready is still high and the particle is lost.
     - minor
     - Handshake outputs are gated by the synchronizer's asynchronously asserted output.
     - run ``reset_traffic``: reset asserted in each of 24 cycles of a particle stream.
   * - M3
     - The clear after reset is taken to be the drain sweep (4,096 cycles) while
       ``particle_ready`` rises after 128.
     - minor
     - A separate clear writes all 64 banks in parallel in 128 cycles.
     - run ``clear_start``: first particle to tile 7 as soon as ready rises, from a random start state.
   * - M4
     - A feeder-to-tile bus reaching a particle port on the tile's west side fills the middle
       channel.
     - minor
     - The particle port sits on the tile's pin edge beside the bank pins, next to the feeder
       SRAM.
     - the top's global-route congestion map (not run yet).
   * - M5
     - 4,500 um2 for 38,000 cells leaves less than a NAND2 for each non-flop cell.
     - minor
     - The tile outline is set again from the first synthesis.
     - first synthesis, recorded in ``runs/``.
   * - M6
     - The SRAM's 50 ps hold against a tile register on a matched clock is about 25 ps short at
       the fast corner on about 3,800 inputs.
     - minor
     - SRAM clock pins are targeted about 30 ps earlier than the tile's registers.
     - not run yet: fast-corner hold after the top's clock tree.
   * - M7
     - A synchronous reset on every register adds about 5,700 cells a tile and a gate level in
       the accumulate loop.
     - minor
     - Only control state is reset; datapath registers are qualified by valid bits.
     - first synthesis cell count; placed timing of the loop.
   * - M8
     - Bins of 128 and 64 in one rotation fill feeder 0, so one particle per cycle holds only for
       equal bins.
     - minor
     - The rate is specified for equal bins, and the behaviour with unequal bins is stated.
     - run ``bins``: unequal bins, results and ``particle_ready`` checked.
   * - A1
     - Two rows of tall 1:2.5 tiles at 62% give a top of about 1.6:1 against 2:1.
     - open
     - Replaced in the second review (S5).
     - see S5.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The bus is idle and another slave drives ``ahb_hready`` high. ``fabric_rst_n`` rises and
       the synchronizer holds the slave in reset for two more edges. A NONSEQ write in the first
       cycle completes its address phase unseen, and the idle slave then answers OKAY.
     - serious
     - Address phases are captured in registers without reset. A data phase that is pending
       while the fabric side is in reset is held with ``ahb_hreadyout`` low and completed after
       the reset ends.
     - run ``reset_fabric``: access in the first cycle after ``fabric_rst_n`` rises with
       ``ahb_hready`` driven by another slave.
   * - S2
     - ``start`` pulsed during the clear after reset is lost (or ready rises before ``start``),
       and the frame hangs.
     - serious
     - A start during the clear is remembered. ``particle_ready`` rises only after both the
       clear and a start. The earliest accepted start is stated in the specification.
     - run ``clear_start``: start in the middle of the clear and at the first edge after reset.
   * - S3
     - A fabric reset alone after a CONFIG write: the registers read reset values while the core
       keeps the old configuration.
     - serious
     - A configuration transfer is also sent when the fabric side leaves reset. The core applies
       a received configuration at the next accepted ``start``.
     - handshake model; run ``reset_fabric``.
   * - S4
     - The rounding inside the spline recursion is undefined (fraction 0 gives 10923 one way and
       10922 the other), so the RTL, the model and the node's software can disagree.
     - serious
     - Each weight is the exact cubic B-spline value rounded once to nearest, ties to even, with
       expected weights given in the specification.
     - every testbench run compares with the model; the front end's weight table.
   * - S5
     - Recomputed with the plan's figures, wide tiles in two rows give about 2.3:1 against 1.6:1,
       with room for the keep-out along the north edge.
     - serious
     - Wide tiles (W:H = 2.25) in two mirrored rows, bank pins on the long edge facing the middle
       channel, keep-out in a strip along the north edge.
     - the top's floorplan check and the die figures in ``runs/``.

Closure pass
------------

A reading of the project at its first whole sign-off found the following. Each was fixed at its
cause, or stands in ``signoff/pending`` with its figure.

.. list-table::
   :header-rows: 1
   :widths: 4 34 32 30

   * - id
     - case
     - fix
     - run or test
   * - C1
     - The top's static drop of VDD is 3.61% against 2% at the clock root, x = 0.9 um. The
       mesh's west end has only VSS on M9, and half of the 25.3 mV lies in 30 um of M8.
     - A VDD strap on M9 at the west edge and a VSS strap at the east end, and a VDD strap on
       M7 over the input stage. The budget is 14.0 mV at the sign-off's 0.70 V.
     - ``runs/top_ir_drop.rst``: three attempts, VDD 1.58% and VSS 1.74% on top-16;
       ``runs/ir_split.py``
   * - C2
     - The top's clock is the builder's tree from the port, with an SLVT root in the die's
       edge rows at the drop's hot spot.
     - A trunk along the middle channel, placed by script under the channel's VDD straps on M7,
       with a tap for each column and a driver for each column's tiles. Its branches are
       balanced on the routed wires, the tiles' registers with the top's, and each tile is kept
       10 ps behind its bank SRAMs. The SRAM's macro view keeps the SRAMs out of the port
       budgets' reference, the flow asks 40 ps more hold at the drain's outputs, and the SRAM
       advance went from 30 to 35 ps. It costs about 106 ps of insertion and 29 ps of setup
       margin against the builder's tree.
     - ``runs/top_clock_trunk.rst`` (top-13, top-14, top-17, top-19, top-22 to top-28);
       ``make check-clock-tree``; ``make check-flat-timing``
   * - C3
     - ``scan_en`` is held by case analysis in both modes, so the switch into and out of shift
       is timed nowhere.
     - The shift mode times it against its 25% budget at both levels. The flow's two-cycle bound
       in the functional mode rests on that timing.
     - sign-off slack in the shift mode: +2.73 ns (tile), +2.78 ns (top) from ``scan_en``
   * - C4
     - The flow and the sign-off read a copy of the SRAM abstract whose stripes start at 0.1 um,
       so a band beside 78 pins is open to the router.
     - Obstructing the band left 1,788 router violations, so it stays open and is measured.
     - ``make check-sram-pin-reach`` (fails on ``tests/cases/sram_pin_reach_bad.def``); pending
       row ``sram_abstract``
   * - C5
     - Mutants that keep the lane clock gate on survive, and their stated reason (no port shows
       it) is wrong: the tile's bank pins change while their enables are low.
     - The rule for the bank pins while their enables are low is specified, and a tile bench
       checks it.
     - ``tb/cse_tile_tb.sv``: the tile's mutants 30 of 30 and 20 of 20; one survivor at the top
       stays listed
   * - C6
     - The tile's 2.27:1 outline is not listed as a miss, and the top's placed cells are not
       accounted for.
     - Pending row ``tile_aspect``; the trade-off is stated in the plan.
     - ``runs/top_cell_breakdown.rst``
   * - C7
     - Records that no run backs: clean-clone claims, a retyped drop figure, FF hold figures not
       marked as estimates, a plan that says no drop analysis ran, two runs named top-10.
     - Each corrected.
     - ``runs/README.rst``
   * - C8
     - The 5.0 ns reset minimum has less than one fabric cycle of margin and fails with a slower
       clock.
     - Five periods of the slower clock (6.25 ns at the nominal periods).
     - run ``reset_min`` with each clock slowed; ``make check-four-state``

Hand-off review of release 1.1
------------------------------

A reading of release 1.1 as a chip integration team reads a hand-off found the following.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - id
     - failing case
     - fix
     - test or run
   * - H1
     - Through the tile's models, its inputs read hold up to 10.5 ps better at FF and setup up to
       22.9 ps better at SS than flat timing with the derates, because the models were written
       at nominal delay and a derate leaves check arcs as they are.
     - The models are written with the sign-off's derates in place, which derates the check arcs
       and leaves the delay arcs nominal.
     - ``make check-tile-liberty`` at SS, TT and FF with a bar of 0.6 ps (fails on release 1.1's
       models and on ``make tile-liberty-nominal-case``); ``runs/tile_liberty_derated.rst``
   * - H2
     - The top's abstract obstructs the monitor's keep-out on every layer, so the chip team must
       edit it before use.
     - The views stage opens the keep-out on M1 to M5 and writes the notched outline on the
       OVERLAP layer. The kit's technology LEF has OVERLAP only as a comment, so a reader with the
       stock file drops the outline.
     - ``make check-top-abstract`` in four orientations (fails on release 1.1's abstract and on
       ``make top-abstract-case``); ``runs/top_abstract_keepout.rst``
   * - H3
     - The surviving mutant at the top is said to show only at the tile's ports, but those ports
       reach the bank SRAMs, whose model the top bench supplies.
     - The top bench's SRAM model checks the bank-pin rule at all 64 bank SRAMs, and the rule at
       the SRAM pins is stated in the interface.
     - mutants 30 of 30 at both levels by the top bench alone; ``tests/cases/lane_gate_held_on.py``;
       ``runs/top_bench_bank_pins.rst``
   * - H4
     - The top's clock trunk from a west port costs 106 ps of insertion, 29 ps of setup and 4,700
       cells against release 1.0's tree, and is balanced at SS only.
     - ``core_clk`` at the middle of the south edge, tiles and registers on one trunk, balancing at
       both corners, which missed three of the four targets. Commit 1e407d2 replaces the trunk
       with the tree builder's tree from the same port, which misses two (skew and setup) and
       has both sign-off margins larger than releases 1.1 and 1.2.
     - ``runs/top_clock_south.rst``, ``runs/top_clock_builder.rst``
   * - H5
     - Records name local tags, excerpts quote machine paths, and twelve duplicate pairs stand.
     - Releases named by commit, excerpt paths relative to the build folder, shared code for the
       checks' verdicts, step runner, floorplan checks and bad-input copies, comments where two
       places differ.
     - ``runs/trunk_signoff_excerpts.rst``; ``duplicates``

Review of the builder's tree from the south-edge port
-----------------------------------------------------

The change of the top's clock from the trunk to the tree builder's tree (commit 1e407d2) was
reviewed by reading, with the statement of work and the plan of that commit only. Each finding is
answered with the routed figures of run top-44 (``make check-clock-tree`` and the sign-off).

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - id
     - failing case
     - fix or reason for none
     - test or run
   * - K1
     - The plan of commit 1e407d2 still described the trunk, its delay cells and its last round.
     - The plan's clock section describes the builder's tree, the 10 ps hold margin and the
       targets that it misses.
     - ``doc/plan.rst`` (Clock and hold targets)
   * - K2
     - Balanced at SS, the SRAMs could lead the tiles' registers at FF by 33 to 47 ps, more than
       the 35 ps that the tile's read-data hold budget allows, and keep only about 20 ps of the
       advance against the top's registers.
     - None needed for the first: the routed leads, latest bank SRAM to earliest tile register,
       are 0.5 to 16.6 ps at FF and 2.2 to 30.9 ps at SS. The second holds in part: slot 6 leads
       by 0.5 ps at FF, so its SRAM inputs need hold buffers; the sign-off's hold is +11.1 ps.
     - ``make check-clock-tree``; sign-off hold at FF
   * - K3
     - Over the top's and the tiles' registers the skew exceeds 20 ps at FF.
     - None; a listed miss. Routed: 367.9 to 412.8 ps at SS (44.9 ps) and 249.0 to 281.4 ps at
       FF (32.4 ps).
     - ``make check-clock-tree``; ``runs/top_clock_builder.rst``
   * - K4
     - Flat timing counts the drain's output hold from a mean that the tiles dominate, which the
       trunk covered with 20 ps more hold in the route stage; 10 ps may fall short.
     - None needed: the sign-off's worst output hold at FF is +49.2 ps, and flat timing's worst
       hold at FF is +10.3 ps, inside a tile.
     - sign-off output_hold; ``make check-flat-timing``
   * - K5
     - A tree that splits near the root leaves little common path between a tile and the top,
       so boundary paths lose the derate's credit on it.
     - None; the boundary paths are not the worst. The worst setup path is the drain's SRAM
       address (+19.2 ps), and the worst from a tile, ``u_tile6/particle_ready`` into feeder 6's
       free count, has +38.1 ps.
     - sign-off setup at SS; ``make check-flat-timing``
   * - K6
     - The tile's insertion is given from its port's driver and from its clock pin.
     - None; the plan names both and the builder reads the model's, from the pin.
     - ``doc/plan.rst``
   * - K7
     - The plan said the trunk met the cell target while another paragraph gave 45,937 top
       cells.
     - The 45,937 was release 1.1's figure; the plan gives the released top's count.
     - ``doc/plan.rst`` (Size)

Review of the metal-only change plan
------------------------------------

Release 1.5 of the block is to be a change made in metal alone on the routed databases of
release 1.4, so the plan gained a section on metal-only changes. That section was reviewed by
reading, with the statement of work and the plan only, against the rest of the plan, the sign-off's
frozen and equivalence rules and the ASAP7 cell list. Each finding below was checked and the plan
changed as stated.

Two of the fixes changed the RTL after its freeze (commit e625c2e): the tile's spare pins and the
wrapper of the metal-revision bits. Both are needed because a pin or a readable register can't be
added in metal, so without them no fix after release could be made in metal alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - id
     - failing case
     - fix or reason for none
     - test or run
   * - E1
     - A fix makes a STATUS bit sticky until it is read. That needs a flip-flop on ``fabric_clk``,
       but a spare flip-flop on the ``core_clk`` tree would sample fabric data without a
       synchronizer, and the crossing check would fail.
     - The spare flip-flops in the clusters at the AHB-Lite block hang on an ungated
       ``fabric_clk`` branch, all others on ``core_clk``.
     - ``make check-spares-cse_top`` (clock of every spare flip-flop); sign-off crossings
   * - E2
     - A fix at the bank logic in a slot channel, beyond the SRAM row, finds its nearest spare 40
       to 51 um away when clusters stand only along the middle channel and at the edge blocks,
       twice the 20 um reach.
     - Clusters along every slot channel, one beside each group of three SRAMs, and the count
       taken from the 20 um grid: 85 clusters at the top, 3.3% of its cells rather than the 1.5 to
       2% first expected.
     - ``make check-spares-cse_tile``, ``make check-spares-cse_top`` (largest distance from a
       cell to its nearest cluster)
   * - E3
     - A fix adds a counter bit on a spare flip-flop without scan. The new state is on no chain,
       so its cone is untested and full scan is lost.
     - The spare flip-flops are scan flip-flops, created before the chains are stitched and
       stitched into a chain of their own clock with D tied, so a fix moves only D.
     - ``make check-scan-shift``; the chain of every spare flip-flop in ``make check-spares-cse_top``
   * - E4
     - A fix needs one more signal across the tile's edge, such as a frame-start mark to the tiles
       or a pending-write flag from a tile. Every tile pin is in use and the frozen table holds
       the pins, so no change in metal can add one.
     - Two spare inputs and two spare outputs on the tile's east edge, unread and tied inside,
       tied and open at the top, listed for the sign-off as unread inputs and constant outputs.
     - ``make check-floorplan-cse_tile`` (pin side); sign-off structure; the tile bench
   * - E5
     - A rebuild moves one filler cell by one site. The frozen check compares the change only
       with the rebuilt base, so it passes while the new masks no longer fit the released base.
     - A digest of each level's base layers is recorded at release, and a change's script first
       compares the rebuilt base with it and stops on any difference.
     - ``make check-base-digest``; ``make base-digest-moved-case`` in CI

Reading of the control RTL against the interface
------------------------------------------------

After release 1.4 the control RTL (the AHB-Lite slave, the configuration and status transfers,
frame control, the particle input and the drain) was read against the interface and the plan,
working cases through the code. F1 was reproduced in a small simulation of ``cse_ctrl``, and the
others are shown from the code. F1 and F2 are fixed in metal as revision 2 (release 1.5). The
others change the documents only.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - id
     - failing case
     - fix or reason for none
     - test or run
   * - F1 (medium)
     - ``fabric_rst_n`` falls in the 2 to 3 fabric cycles before the fabric side sees a status
       request. ``ack`` then stays 0, the core never withdraws ``req``, and no snapshot starts
       during the reset. When the fabric side leaves reset, its ``req`` and ``core_alive``
       synchronizers rise together and the shadow copies a snapshot as old as the reset. In the
       case run, a fabric reset of 1 us left STATUS at 0x0A (``frame_active``) after the frame had
       ended, and PARTICLES at 298 with the core at 1,794, a value 1,017 ns old, where the
       interface allows 0 or a lag of about 28 ns.
     - Revision 2 withdraws ``req`` while the core sees the fabric side in reset, one term more in
       ``req``'s next state. In metal, the OA211 gate of that next state takes ``fabric_alive`` on
       both of its OR inputs, so no cell is used.
     - Bench run ``reset_fabric``, whose ``status_reset`` part sweeps a fabric reset over a
       status round while particles move; the handshake model's runs with and without
       ``FIX_WITHDRAW``; ``make check-stuck-at`` on ``req``'s next state and ``make
       stuck-at-case`` on revision 2's gate
   * - F2 (low)
     - A dropped particle is accepted in the cycle in which the core's ``clear_counters`` pulse
       lands. All three counters clear at the next edge, so PARTICLES misses the particle, but the
       ``dropped`` flag is set at that edge and DROPPED counts it one cycle later. DROPPED then
       reads one more than PARTICLES allows until the next clear.
     - Revision 2 clears DROPPED in the cycle of the clear and in the next one, from a copy of the
       clear one cycle late in a spare flip-flop on the ungated ``core_clk`` branch, as DROPPED's
       own registers are. Feeding DROPPED from the D side of the ``dropped`` flag was not taken,
       because that flag lies 90 um from the counter, and it would leave the flag's register
       without a load, which the equivalence would have to take as a removed register.
     - Bench run ``clear_start``, whose ``clear_dropped`` part sweeps a clear over a dropped
       transfer and checks exact counts after it; ``make check-stuck-at`` on ``accepted``'s next
       state
   * - F3
     - A fabric reset during the two-cycle ERROR response cuts it after its first cycle.
     - None in metal. The specification prescribes this outcome, and the integration notes say
       that the AHB-Lite master must share ``fabric_rst_n``.
     - Integration notes, "Resets"
   * - F4
     - After a ``clear_counters`` write completes and ``config_pending`` reads 0, PARTICLES can
       still return the count from before the clear (56 of 415 timings simulated), within the lag
       that the interface allows.
     - The interface gives software the wait that it needs before it reads the counters.
     - Interface, "Register map"
   * - F5
     - The handshake model's README said that no configuration transfer starts while a write is
       held, but ``cse_cfg_send`` starts one.
     - The model now follows the RTL: a held write completes in the IDLE cycle, and a transfer
       may start at that edge with the old configuration. The model was run again.
     - ``make model``

Review of the base revision 1 plan
----------------------------------

One reader, with the statement of work, the plan and the run records of releases 1.4 and 1.5,
read the plan's section "Base revision 1" and the changes to "Metal-only changes" against the
recorded runs. Each finding was checked against those records, and the fix column gives what the
plan and the release's targets took from it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - id
     - failing case
     - fix or reason for none
     - test or run
   * - G1
     - The ports' hold margin was taken from the largest gain that a reroute gave (+0.76 ps). The
       losses on record are larger: -2.1 ps when the trimmed inputs' nets were routed again
       (top-53), and -0.48 ps in metal revision 2. A port trimmed to +0.8 ps and moved as in
       top-53 ends at -1.3 ps.
     - The margin is at least the largest loss on record, 2.1 ps, and the setup of every input
       that gets a delay cell back is recorded.
     - The sign-off's hold at FF at both levels (porthold-1, tile +7.40 ps; porthold-4, top
       +2.40 ps); ``make check-flat-timing``, which judges every port at 2.1 ps, and its bad case
       ``make flat-port-hold-case`` (porthold-5); the ECO stage's input check and
       ``tests/cases/eco_input_hold_short.py`` (porthold-7)
   * - G2
     - The tile target of release 1.3's +19.0 ps setup assumed that the spare flip-flops cost all
       10.9 ps. The build with spare pins and no spare cells (tile-12) read +15.7 / +10.3 ps, so
       the flops cost 7.6 ps and 3.3 ps went before any spare cell was placed.
     - The target is at least +15.7 / +10.3 ps, and the 3.3 ps is named with its cause.
     - The tile's sign-off setup and hold (tile-34, +22.4 / +10.4 ps from the slack check); the
       rebuilds tile-31 to tile-33, which trace the 3.3 ps to the spare pins;
       ``make check-clock-tree``
   * - G3
     - A branch of its own for 21 clusters across the tile, unbalanced, is the kind that put the
       port registers 36 ps early at SS and 21 ps late at FF. A later fix that registers a signal
       in a spare, or a scan chain crossing between branches at FF, then fails in metal.
     - Each spare flip-flop arrives within the spread of the level's other registers at SS and
       FF.
     - ``make check-clock-tree``, which reports the spares apart and fails on release 1.4's tile
       (tile-18) and on ``make clock-spare-late-case``; tile-34 has every spare inside the
       spread. The top's spares are listed without a verdict.
   * - G4
     - The drain fix was chosen before its cause was known. ``ready_seen`` reaches ``drain_data``
       only through the FIFO's pop and head select over all entries, so a copy beside the outputs
       need not shorten it, and between top-49 (+33.0 ps) and top-50 (+16.1 ps) both the tile's
       clock gap and the outputs' 46 ps hold margin changed.
     - Builds that undo each of the two changes isolate the cause first. A change to when the
       FIFO pops re-derives its depth and reruns the drain stall tests.
     - The isolating builds top-63 and top-64; the top's sign-off setup (top-67, +16.7 ps from the
       slack check). The bit slices leave the FIFO's pop as it was, so the bench run ``drain``
       (b1-so-1) covers the stalls as before.
   * - G5
     - With ``eco/`` emptied, nothing shows that base revision 1 can take a metal change. The
       tie-pair check reads placement only, and revision 2 needed M3 for bit 1.
     - A trial change, never released, flips the metal-revision bits on the routed top with V2
       and above frozen, and the sign-off's frozen check must pass on it.
     - ``make trial-frozen`` (17 of 17 items); ``make check-trial``; ``make metal-revision-case``,
       ``make trial-moved-base-case`` and ``make spares-used-case``

The same reading asked that the new tests fail on release 1.4's RTL by the F1 and F2 checks
themselves and not only by the changed ID, and that the time of CI be taken with nothing else
running. The tile has not been through a metal change, and that stays open.
