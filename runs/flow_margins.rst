Top timing: the flow's margins against the sign-off
===================================================

Release 1.3 (top-44, the design of commit 1e407d2) kept three margins in the flow that no measured
cause backed: hold repaired to 10 ps on the routed layout, every core-clock port timed 25 ps
tighter than its budget (``port_margin``), and five hold cells on ``particle_data[28]``, 189 ps
at SS, on the path that was third worst in setup at the sign-off (+33.3 ps).

Run top-45 times top-44's routed layout twice. The flow's figures come from a session set up as
the ECO stage sets it up (its libraries and scenes, the router's extraction of the routed wires
and the constraints with ``flow_scan_free``). They match the stage's own reports to 0.1 ps. The
sign-off's figures come from OpenROAD by hand, one corner per session, on the sign-off's own SPEF
and layout, and they match its reports exactly. Run top-46 is the flow of commit 6c85203. It was
rebuilt from the tree stage on copies of top-44's databases, with the release's tile views, by
running the stage scripts with the Makefile's environment, and then timed with ``signoff run
signoff/cse_top.toml --only timing`` (PARTIAL, every timing check passed). Top-47 is the attempt
described under `Hold cells on the particle inputs`_, which was not kept.

Causes
------

Extraction. The router's extraction and the sign-off's disagree on the clock trunks. On the 89
trunk nets of the tree the router finds 0.730 pF against the sign-off's 0.784 pF, and on the
drain's gated trunk ``clknet_4_1__f__12426_`` it finds 37.1 fF against 44.3 fF, nearly all of the
difference being coupling. On the signal nets it finds 6.5% more (96.9 against 91.0 pF). Read by
the flow, the clock therefore arrives earlier, and most of all behind the drain's clock gate,
which clocks most of the core registers.

.. list-table::
   :header-rows: 1

   * - clock arrival, top-44
     - flow, SS
     - sign-off, SS
     - flow, FF
     - sign-off, FF
   * - core_clk registers, mean
     - 389.1 ps
     - 401.9 ps
     - 261.5 ps
     - 271.1 ps
   * - ``u_input.port_data[28]``
     - 375.9 ps
     - 383.9 ps
     - 254.1 ps
     - 260.6 ps

When the sign-off's SPEF is read into the flow's session in place of the router's extraction, the
two timers agree. The drain scan input reads +29.5 ps in both, and over the 12,601 register and
macro endpoints within 60 ps of failing hold at FF the flow is never more than 1.0 ps better. On
its own extraction the flow is up to 9.5 ps better (``u_drain.slot_data[0][84]/D``, mean +0.6
ps). The router's extraction options (coupling threshold, reach, context depth and its four older
versions) moved the mean clock arrival by at most 0.9 ps, so this gap remains.

Port reference register. The budgets count from the register nearest the mean clock arrival
(``at_mean_arrival``). The sign-off picks it at each corner on its extracted wires
(``u_drain.slot_data[3][50]`` at SS, ``u_drain.slot_data[4][96]`` at FF). The route and ECO
stages read their constraints once, at the start, before the fast scene is defined and before
any wire is extracted, and so picked ``stage_data[2][51]`` from wireless timing at the slow corner.
Read again on the extracted routes, the choice is ``u_drain.fifo[10][119]``, and the particle
inputs' hold at FF drops by 8.3 ps.

Output ports. The flow's timer takes an output's required time from the reference register's
early arrival in setup and its late arrival in hold, and the sign-off's timer takes it the other
way round. On ``particle_ready`` at SS::

    flow      1047.41 ^ stage_data[2][51]$_DFF_P_/CLK          -365.00 external   slack  26.27
    sign-off  1112.27 ^ u_drain.slot_data[3][50]$_DFF_P_/CLK   -340.00 external   slack  92.19

Port by port the flow is stricter on every core-clock output, by 0.5 to 52 ps (top-44, with the
reference chosen on the extracted routes). Nothing in the SDC can change
how either timer reads a reference pin, so this gap remains. It costs no cells on the inputs.

AHB-Lite. The fabric-clock ports read 6 to 9 ps worse in setup in the flow. The extra capacitance
on signal nets slows the slave's logic (``_39869_`` takes 76.7 ps in the flow and 70.4 ps at the
sign-off). Hold agrees within 3 ps.

Fixes
-----

The route and ECO stages read the constraints again after extracting the routed wires, with both
scenes defined, before they repair (``flow/common/routed_constraints.tcl``). The core-clock input
margin is set from what remains after that. On top-44 the flow then read the core inputs' setup
up to 7.7 ps better than the sign-off (``particle_data[31]``) and never better on the sign-off's
SPEF, so the inputs get 8 ps and the outputs none (``input_margin`` in
``constraints/cse_top.func.sdc``). The 10 ps hold margin of the route and ECO stages stays, and
its reason is now the 9.5 ps extraction gap above.

.. list-table::
   :header-rows: 1

   * - figure
     - top-44 (release 1.3)
     - top-46
   * - sign-off setup, SS
     - +19.2 ps
     - +34.0 ps
   * - sign-off hold, FF / SS
     - +11.1 / +30.6 ps
     - +11.2 / +29.8 ps
   * - flow (ECO stage) setup, slow / hold, fast
     - +8.9 / +11.6 ps
     - +32.2 / +11.6 ps
   * - core-clock reference register, SS / FF
     - ``u_drain.slot_data[3][50]`` / ``u_drain.slot_data[4][96]``
     - ``u_drain.drain_data[22]`` / ``u_drain.chain[2][15]``
   * - top cells / buffers
     - 39,530 / 20,603
     - 38,599 / 19,704

Paths
-----

Each row is the worst path of its group at the corner given, in the flow and at the sign-off,
which need not end at the same register. The gap is flow minus sign-off with the flow's own
margin taken out (25 ps on every core-clock port in top-44, 8 ps on core-clock inputs in top-46),
so a positive gap is a flow that reads the path better than the sign-off.

.. list-table::
   :header-rows: 1

   * - path
     - corner
     - flow, top-44
     - sign-off, top-44
     - gap
     - flow, top-46
     - sign-off, top-46
     - gap
   * - drain scan input hold
     - FF
     - +36.2
     - +29.5
     - +6.7
     - +38.6
     - +32.4
     - +6.2
   * - particle_data[28] setup
     - SS
     - +8.9
     - +33.4
     - +0.6
     - +34.5
     - +36.7
     - +5.8
   * - particle_data[28] hold
     - FF
     - +41.6
     - +36.5
     - +5.1
     - +31.7
     - +32.8
     - -1.1
   * - particle inputs, worst setup
     - SS
     - +8.9
     - +33.4
     - +0.6
     - +32.2
     - +34.0
     - +6.2
   * - particle inputs, worst hold
     - FF
     - +28.8
     - +23.4
     - +5.4
     - +25.0
     - +25.5
     - -0.4
   * - particle_ready setup
     - SS
     - +26.3
     - +92.2
     - -40.9
     - +77.0
     - +127.2
     - -50.2
   * - particle_ready hold
     - FF
     - +44.4
     - +79.4
     - -35.0
     - +41.8
     - +68.8
     - -27.0
   * - drain_ready setup
     - SS
     - +15.9
     - +47.0
     - -6.2
     - +33.0
     - +36.4
     - +4.5
   * - drain_ready hold
     - FF
     - +22.8
     - +16.5
     - +6.3
     - +23.4
     - +26.0
     - -2.6
   * - drain outputs setup
     - SS
     - +18.9
     - +66.8
     - -23.0
     - +65.4
     - +101.3
     - -35.9
   * - drain outputs hold
     - FF
     - +29.6
     - +60.4
     - -30.8
     - +21.1
     - +44.0
     - -22.8
   * - start setup
     - SS
     - +86.9
     - +121.9
     - -10.0
     - +102.3
     - +117.2
     - -7.0
   * - start hold
     - FF
     - +45.8
     - +36.5
     - +9.4
     - +40.8
     - +36.0
     - +4.8
   * - done setup
     - SS
     - +130.3
     - +199.3
     - -43.9
     - +141.3
     - +197.1
     - -55.8
   * - done hold
     - FF
     - +46.2
     - +80.2
     - -34.0
     - +57.9
     - +82.8
     - -24.9
   * - AHB-Lite inputs setup
     - SS
     - +283.6
     - +292.3
     - -8.8
     - +305.0
     - +313.2
     - -8.3
   * - AHB-Lite inputs hold
     - FF
     - +22.6
     - +22.9
     - -0.3
     - +22.6
     - +22.9
     - -0.3
   * - AHB-Lite outputs setup
     - SS
     - +409.7
     - +416.6
     - -6.9
     - +409.9
     - +416.7
     - -6.8
   * - AHB-Lite outputs hold
     - FF
     - +46.3
     - +49.2
     - -2.9
     - +46.2
     - +49.2
     - -3.0

On top-46 the core inputs' hold lies within 2.6 ps of the sign-off, and the flow is the stricter
one except on ``start`` (+4.8 ps, 36.0 ps at the sign-off). The input setup gaps of up to 6.2 ps
lie inside the 8 ps margin. The drain scan input's 6.2 ps is the extraction gap and lies inside
the 10 ps hold margin. The outputs and the AHB-Lite setup gaps are those of the causes above, and
the flow is the stricter one on all of them.

Hold cells on the particle inputs
---------------------------------

The particle inputs' hold cells are needed. The budget's hold check runs from the reference
register's early arrival to the input register's late arrival, and at FF that puts the input
register 26.7 ps after the reference (top-44), before uncertainty and the flop's hold. The 77 ps
by which the sign-off clocks the register ahead of the reference at SS is the setup view, from the
reference's late arrival to the register's early one. The cells were taken off a scratch copy of
the sign-off's layout and the paths timed by hand on the sign-off's SPEF. The removed nets then
have no parasitics, so the figures without cells are a little pessimistic.

.. list-table::
   :header-rows: 1

   * - particle_data[28]
     - hold, FF
     - hold, SS
     - setup, SS
   * - top-44, all 5 cells
     - +36.5 ps
     - +104.7 ps
     - +33.4 ps
   * - top-44, none (all 371 cells off the particle inputs)
     - -37.8 ps
     - -52.0 ps
     - +202.9 ps
   * - top-46, all 5 cells
     - +32.8 ps
     -
     - +36.7 ps
   * - top-46, 4 cells
     - +21.0 ps
     -
     -
   * - top-46, 3 cells
     - +4.5 ps
     - +44.7 ps
     - +106.2 ps
   * - top-46, none
     - -41.4 ps
     -
     -

Without its cells the worst particle input fails hold by 40.8 ps at FF and 58.3 ps at SS
(``particle_data[19]``, top-44). Three cells of the five meet the sign-off, and four meet it with
the flow's 10 ps margin, so one cell is surplus. In top-46 the tree stage adds all five. On
estimated wires it clocks ``u_input.port_data[28]`` 1.1 ps after the mean arrival at the fast
corner, where the routed tree clocks it 5.6 ps before, and it reads this input's hold 8.5 ps worse
than the route stage does.

Top-47 took the core inputs out of the tree stage's hold repair and left them to the route stage.
The route stage's repair on the extracted routes then gave ``particle_data[28]`` six small cells and
+29.9 ps in its own reading, where five would have met its 10 ps margin. The sign-off read +31.1 ps
at FF with six cells, +7.8 ps with four and -39.2 ps with none. The surplus was not removed, the
sign-off's setup fell to +31.6 ps, and the tree stage's change was dropped. So the target that no
input carries a cell the sign-off's FF hold does not need is unmet, by one cell on
``particle_data[28]`` against the flow's margin and two against zero.

The ECO stage now takes the surplus off at its end, on the kit's extraction, and the tree stage's
margin has been measured. Both are in ``input_hold_cells.rst``.

Not checked
-----------

* Top-46 and top-47 were built from release 1.3's placement. This branch's RTL (new tile
  pins and the ID register) was not built, and ``make`` was not run. The stages ran on 4 threads,
  where the Makefile gives the router 8.
* The tile's views in the release build were replaced while this work ran. The sign-off's own copy
  of the release's views was used for every run here, and a later copy reads the tile's scan inputs
  27 ps better in hold (``u_tile0/scan_in[1]``).
* The flow times hold at the fast corner only. The sign-off also times hold at SS and TT, where the
  flow's extraction reads up to 12.4 ps better on the drain's scan inputs (top-44, the worst of them
  +58.5 ps at SS). TT was not compared.
* The shift mode, the tile's own flow and the tree stage's 10 ps hold margin on estimated wires
  were not examined.
* The surplus hold cells of the other particle inputs were not counted one by one.
