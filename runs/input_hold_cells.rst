Input hold cells and the tree stage's hold margin
=================================================

Release 1.4's first build (top-51) left the particle inputs with more delay cells than their hold
needs. ``particle_data[28]`` had six: five from the tree stage's hold repair on estimated wires and
one from the route stage's repair on the router's extraction. Each repair keeps a margin for the
error of its own wire model, and each adds whole cells of 11 to 16 ps at FF, so the margins add
up. Runs top-52 to top-58 take the surplus off at the end of the ECO stage, and top-60 measures
what is left. Top-52 to top-55 start
from top-51's databases, rebuilt by ``make`` in a build folder of their own; top-52 also rebuilt
the top from synthesis, and the others rebuilt only the ECO stage and later. Top-57 and top-58
rebuilt both levels from synthesis on the tree of commit a9a2055 with the ECO stage's changes that
commit 45512fa holds; the tile, the top's netlist and its DEFs up to routing came out
byte-identical to release 1.4's build of 952b769 (top-56). The sign-off figures come from
``signoff run signoff/cse_top.toml --only timing``.

Cause
-----

The figures below were measured on top-51's routed top, one session per wire model, with the
flow's constraints. Over the 130 timed inputs the tree stage's placement estimate read hold at FF
between 5.7 ps worse and 16.0 ps better than the sign-off's parasitics did at the 1st and 99th
percentiles (2.3 ps worse at the median; ``scan_en``, which the sign-off holds constant, read
49.5 ps better). On the particle inputs it read 2 to 6 ps worse (``particle_data[54]``: +27.9 ps against
+32.9 ps), so the tree stage's 10 ps margin became about 15 ps there. The route stage then
repaired to its own 10 ps on the router's extraction, which read the inputs between 9.4 ps worse
and 2.9 ps better than the sign-off's parasitics.

The router's extraction ignores the cut layers' resistance that the sign-off gives them (the
platform's RC script sets it only for the estimates). Setting it on the technology's cut layers
changed none of the router's figures (+40.3 ps on ``particle_data[28]`` before and after), so the
trim below reads parasitics that OpenROAD extracts with the kit's rules and via resistance, as the
sign-off does. That extraction gives the sign-off's 382,473 RC segments.

Fix
---

The ECO stage ends with ``flow/cse_top/port_hold_trim.tcl``. It writes the routed layout, has
OpenROAD extract it (``flow/common/kit_extract.tcl``), reads the constraints again on those wires
so that the port reference register is the sign-off's, and follows the chain of hold cells behind
each input port. The cell at the port stays as the port's buffer. The others are taken out,
largest first, while the input's hold at FF and SS stays above the round's margin, and the merged
nets are routed again. The stage's verdict and its reports then come from the same extraction.
From top-58 on, the stage times that extraction in a session for each mode and corner, and the
last round tries its cells on the routed layout (both below). The
tile's scan-input delay cells, which the ECO stage had added as a margin without a measured gap,
are no longer inserted; the repairs and the trim treat those inputs like any other.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - sign-off setup / hold (SS / FF)
     - result
   * - top-51
     - release 1.4's first build
     - +16.1 / +11.8 ps
     - ``particle_data[28]`` six cells, +42.6 ps at FF on the sign-off's SPEF
   * - top-52
     - one round at 2 ps; the tile's views also on the kit's extraction
     - +17.8 / +5.8 ps
     - not kept, see below
   * - top-53
     - the tile's views on the router's extraction again; constraints read again on the kit's
       parasitics
     - +16.1 / +1.6 ps
     - 163 cells off 74 inputs; eight inputs could lose one more
   * - top-54
     - a second round, one cell an input, at 0.5 ps
     - +16.1 / -0.1 ps
     - ``particle_data[18]`` fails hold
   * - top-55
     - the second round at 1 ps
     - +16.1 / +1.0 ps
     - 167 cells off 74 inputs, every timing check passes; release 1.4's second build (top-56) is
       the same layout
   * - top-57
     - each mode and corner in a session of its own, in the place-and-route timer; the second
       round tries one cell on each input predicted at -0.5 ps or better on the routed layout
     - not run
     - 9 of 12 cells stay off; ``particle_data[23]``'s came back at -0.01 ps, where OpenROAD
       reads +0.03 ps
   * - top-58
     - the sessions in OpenROAD; the second round tries inputs predicted at -1 ps or better
     - +16.1 / +0.03 ps
     - 162 cells off 73 inputs in the first round; 11 of 19 stay off in the second, 8 came back

Top-52 rebuilt the tile's views from the kit's extraction as well. The tile's models moved by
0.7 ps, but the top's synthesis and tree came out different: insertion at SS 452 ps on estimated
wires against 408 ps, and 407 ps on the routed wires against 376.5 ps. The tree then clocked the
bank SRAMs of slots 2, 5 and 6 up to 3.6 ps after their tile's earliest register at FF
(``make check-clock-tree`` failed), and flat timing read ``scan_in[33]`` at -6.7 ps, because its
reference register, in a tile, now came before the top's. The trim also predicted every input 5.0
to 7.6 ps below the sign-off, since the constraints were not read again on the kit's wires, so the
port reference was the one chosen on the router's. The tile's models were put back on the router's
extraction, and the trim reads the constraints again.

On top-53, routing the merged nets again moved each input's hold by -2.1 to +0.8 ps against the
trim's prediction, and the router's timer on the sign-off's SPEF read the inputs 0.2 to 0.3 ps
below the sign-off. Eight inputs kept a cell whose removal the sign-off's SPEF put at +0.1 to
+1.5 ps. Top-54 took those eight off in a second round with a 0.5 ps margin; at the sign-off
``particle_data[18]`` then failed by 0.1 ps and the rest read +0.2 to +0.8 ps, a change of -0.7 to
+0.1 ps against the prediction. Top-55 kept 1 ps in the second round, and three inputs,
``particle_data[33]``, ``particle_data[41]`` and ``scan_in[17]``, then carried a cell that the
sign-off's hold at FF had done without on top-54, by 0.24, 0.25 and 0.96 ps.

The port reference in a session with both corners
-------------------------------------------------

The 0.2 to 0.3 ps came from the session, not from the wires. The constraints count each port
budget from the register nearest the mean clock arrival at every corner of the session
(``at_mean_arrival``). The sign-off times each mode and corner in a session of its own, so at FF
it takes the register nearest the FF mean. The flow's stages load both corners as scenes, and the
register that is nearest at both is a compromise. On top-56's layout and the sign-off's SPEF at
FF, with the committed functional constraints:

.. list-table::
   :header-rows: 1

   * - session
     - reference register of ``particle_data[33]``
     - its clock arrival
     - hold of ``particle_data[33]``
   * - OpenROAD, FF alone (as the sign-off)
     - ``u_drain.fifo[9][61]``
     - 238.588 ps
     - +11.659 ps
   * - place-and-route timer, FF alone
     - ``u_drain.fifo[1][72]``
     - 238.558 ps
     - +11.604 ps
   * - place-and-route timer, SS and FF as scenes
     - ``u_drain.slot_data[3][10]``
     - 238.333 ps
     - +11.379 ps

The same shift held for ``particle_data[18]``, ``[27]`` and ``[41]``: -0.04 to -0.06 ps in the
place-and-route timer alone and a further -0.225 ps with both scenes. The remaining 0.04 to
0.06 ps lie in the delay calculation: that timer gives the port's driving cell 2.241 ps and the
wire to the first cell 0.161 ps, where OpenROAD gives 2.403 ps and 0, and it chose a reference
register 0.03 ps earlier.

The ECO stage therefore times its layout in four OpenROAD sessions, func and shift at SS and FF
(``flow/cse_top/corner_sessions.tcl``, each running ``flow/cse_top/corner_timing.tcl``), reading
the SPEF before the constraints as the sign-off does. The functional session uses the flow's
scan-free constraints, which time the scan inputs too; on top-56 they read every input's hold at
FF exactly as the shift mode's constraints did. The trim's predictions, its tests and the stage's
verdict are the worst of the four sessions, and each takes about a minute.

The last cell, tried on the routed layout
-----------------------------------------

The second round no longer keeps a margin. It takes one more cell, the one whose removal leaves
the most hold, off every input whose predicted hold without it is -1 ps or better, routes the
merged nets again, extracts and times the routed layout, and puts back each cell whose input then
reads below zero, at its old place on the same pin. The restored nets are routed, and the inputs
are timed again, up to three rounds. Top-58's record (``build/cse_top/reports/eco.hold_probe.rpt``,
FF and SS in both modes, the worst of the four sessions):

======================  ===========  ==============  =============  =====================
port                    cell         predicted (ps)  measured (ps)  result
======================  ===========  ==============  =============  =====================
``particle_data[17]``   hold23674    +1.75           +1.82          off
``particle_data[18]``   hold23592    +0.72           +1.48          off
``particle_data[22]``   hold23684    +1.80           +1.57          off
``particle_data[23]``   hold23556    -0.30           +0.03          off
``particle_data[27]``   hold23664    +1.18           +1.28          off
``particle_data[33]``   hold23669    +0.41           +0.45          off
``particle_data[41]``   hold23659    +0.48           +0.29          off
``particle_data[50]``   hold23611    +0.14           +0.16          off
``particle_data[5]``    hold23630    +1.04           +0.76          off
``particle_data[9]``    hold23654    +1.66           +1.68          off
``scan_in[17]``         hold24507    +0.64           +0.96          off
``particle_data[6]``    hold23620    -0.01           -0.20          back after round 1
``particle_data[11]``   hold23596    -0.27           -0.16          back after round 1
``particle_data[36]``   hold23599    -0.68           -0.70          back after round 1
``particle_data[53]``   hold23624    -0.67           -0.52          back after round 1
``particle_data[56]``   hold23614    -0.97           -1.00          back after round 1
``particle_data[57]``   hold23636    -0.99           -1.05          back after round 1
``particle_data[58]``   hold23646    -0.74           -0.85          back after round 1
``particle_data[60]``   hold23640    -0.62           -0.65          back after round 1
======================  ===========  ==============  =============  =====================

Routing a merged net again moved an input's hold by -0.30 to +0.76 ps against the prediction
(``particle_data[18]`` rose most). The eight cells that came back were timed again after their
own routing, and no input read below zero. ``particle_data[33]``, ``particle_data[41]`` and
``scan_in[17]`` lost the cell that top-55 had kept, and the sign-off's timing of top-58 reads
hold +0.03 ps at FF (``particle_data[23]``) and setup +16.1 ps at SS.

Top-57 ran the same sessions in the place-and-route timer, with the tries limited to inputs
predicted at -0.5 ps or better. It put ``particle_data[23]``'s cell back at -0.01 ps, where
OpenROAD read the same layout at +0.03 ps, so that timer would have kept a cell that the sign-off
does without; ``tools/README.rst`` records the step.

Inputs with and without their smallest cell
-------------------------------------------

The table gives every input of top-58 that keeps a hold cell behind its port buffer: its cells
with the port buffer, its hold at FF, the delay of its smallest remaining cell and its hold without
that cell. The figures come from ``runs/input_hold_table.tcl``, OpenROAD on the sign-off's SPEF of
top-58's sign-off timing run, with the fast corner alone and each input in the mode whose sign-off
checks it. The last column takes a cell's removal as its delay on the path; the merged net's new
route is not in it.

====================  =====  ======  =========  ==========  ============
port                  mode   cells   hold (ps)  cell (ps)   without (ps)
====================  =====  ======  =========  ==========  ============
particle_data[0]      func   3       9.74       12.19       -2.46
particle_data[1]      func   3       7.97       11.59       -3.62
particle_data[2]      func   3       4.11       11.36       -7.25
particle_data[3]      func   3       2.81       11.41       -8.60
particle_data[4]      func   3       3.94       11.71       -7.76
particle_data[5]      func   3       0.76       11.56       -10.80
particle_data[6]      func   4       11.37      11.38       -0.01
particle_data[7]      func   4       10.25      11.32       -1.07
particle_data[8]      func   3       8.77       12.22       -3.44
particle_data[9]      func   3       1.68       11.79       -10.11
particle_data[10]     func   4       9.20       11.25       -2.06
particle_data[11]     func   4       11.03      11.31       -0.28
particle_data[12]     func   3       8.87       12.10       -3.23
particle_data[13]     func   3       7.47       11.52       -4.05
particle_data[14]     func   3       7.15       11.61       -4.46
particle_data[15]     func   3       5.31       11.74       -6.44
particle_data[16]     func   4       8.99       11.31       -2.32
particle_data[17]     func   3       1.82       11.61       -9.79
particle_data[18]     func   3       1.48       12.20       -10.72
particle_data[19]     func   4       10.26      11.47       -1.21
particle_data[20]     func   3       3.64       11.30       -7.66
particle_data[21]     func   4       9.66       11.23       -1.57
particle_data[22]     func   3       1.57       11.31       -9.74
particle_data[23]     func   3       0.03       12.02       -11.99
particle_data[24]     func   3       8.13       11.62       -3.49
particle_data[25]     func   3       1.86       11.38       -9.52
particle_data[26]     func   3       3.19       12.04       -8.85
particle_data[27]     func   3       1.28       11.34       -10.06
particle_data[28]     func   3       2.06       11.29       -9.23
particle_data[29]     func   3       1.66       11.36       -9.70
particle_data[30]     func   3       8.23       11.69       -3.46
particle_data[31]     func   3       2.58       11.62       -9.04
particle_data[32]     func   4       8.56       11.28       -2.72
particle_data[33]     func   3       0.45       11.27       -10.81
particle_data[34]     func   3       3.16       11.58       -8.42
particle_data[35]     func   3       4.84       11.83       -6.99
particle_data[36]     func   4       10.77      11.47       -0.70
particle_data[37]     func   3       2.98       11.30       -8.31
particle_data[38]     func   3       2.72       11.37       -8.65
particle_data[39]     func   3       3.25       11.40       -8.15
particle_data[40]     func   4       9.62       11.31       -1.69
particle_data[41]     func   3       0.29       11.36       -11.08
particle_data[42]     func   4       9.51       11.40       -1.88
particle_data[43]     func   3       4.80       11.48       -6.69
particle_data[44]     func   3       10.51      12.06       -1.55
particle_data[45]     func   3       11.51      12.51       -1.00
particle_data[46]     func   3       10.61      12.24       -1.63
particle_data[47]     func   3       8.72       11.84       -3.12
particle_data[48]     func   4       8.60       11.27       -2.68
particle_data[49]     func   3       7.90       11.57       -3.67
particle_data[50]     func   3       0.16       11.62       -11.46
particle_data[51]     func   3       4.58       12.02       -7.44
particle_data[52]     func   4       9.86       11.26       -1.40
particle_data[53]     func   4       10.61      11.30       -0.69
particle_data[54]     func   4       8.98       11.27       -2.29
particle_data[55]     func   4       9.81       11.44       -1.63
particle_data[56]     func   4       10.32      11.29       -0.97
particle_data[57]     func   4       10.37      11.36       -0.99
particle_data[58]     func   4       10.68      11.43       -0.75
particle_data[59]     func   3       3.20       11.57       -8.37
particle_data[60]     func   4       10.88      11.47       -0.59
particle_data[61]     func   3       3.21       11.70       -8.49
particle_data[62]     func   3       2.56       11.42       -8.86
particle_data[63]     func   3       6.68       11.66       -4.97
scan_in[1]            shift  2       10.57      11.70       -1.13
scan_in[32]           shift  4       6.46       11.25       -4.79
scan_in[33]           shift  3       5.37       12.09       -6.72
====================  =====  ======  =========  ==========  ============

Every input that keeps a cell reads below zero without it: the largest is ``particle_data[6]`` at
-0.01 ps, whose cell came back when the routed layout read -0.20 ps without it. Of the 67 inputs,
eight had their cell tried and put back in the ECO stage (measured -0.16 to -1.05 ps), and the
others are predicted at -1.0 ps or lower, beyond the largest rise that rerouting gave on top-58
(+0.76 ps). Run top-60 below measured all 67 on the routed layout. The 69 particle ports
carry 212 hold cells on 64 of them, port buffers included (217 on top-56, 364 on top-51).

Every last cell taken off, measured
-----------------------------------

Run top-60 took top-58's ECO database (the same as top-59's) in a build folder of its own and ran
the ECO stage's second round on it with a window of 1,000 ps (``runs/input_hold_removal.tcl``). The
round took each of the 67 inputs' cell of the table above off at once, routed the merged nets
again (0 router violations), timed the routed layout in the stage's four OpenROAD sessions on the
kit's extraction and put every cell back; the layout was not saved. A first version of the script,
with its own copy of the round's choice of cell, gave the same table to the hundredth of a ps.
Predicted is the hold without the cell on top-58's layout, measured the hold on the rerouted one,
the worst of both modes at SS and FF:

====================  ==================  =========  ===============  ==============
port                  cell                hold (ps)  predicted (ps)   measured (ps)
====================  ==================  =========  ===============  ==============
particle_data[0]      hold29862           9.74       -2.46            -2.09
particle_data[1]      hold23696           7.97       -3.62            -3.51
particle_data[2]      hold23742           4.11       -7.25            -7.14
particle_data[3]      hold23691           2.81       -8.60            -8.78
particle_data[4]      hold23607           3.94       -7.76            -7.33
particle_data[5]      hold23631           0.76       -10.80           -10.91
particle_data[6]      hold_restored30058  11.37      -0.01            -0.18
particle_data[7]      hold23650           10.25      -1.07            -1.07
particle_data[8]      hold29782           8.77       -3.44            -3.18
particle_data[9]      hold23655           1.68       -10.11           -9.75
particle_data[10]     hold23579           9.20       -2.06            -2.17
particle_data[11]     hold_restored30051  11.03      -0.28            -0.22
particle_data[12]     hold29807           8.87       -3.23            -2.78
particle_data[13]     hold23759           7.47       -4.05            -3.99
particle_data[14]     hold23747           7.15       -4.46            -4.49
particle_data[15]     hold23779           5.31       -6.44            -6.54
particle_data[16]     hold23534           8.99       -2.32            -2.47
particle_data[17]     hold23675           1.82       -9.79            -9.56
particle_data[18]     hold23591           1.48       -10.72           -11.14
particle_data[19]     hold23531           10.26      -1.21            -0.69
particle_data[20]     hold23750           3.64       -7.66            -7.60
particle_data[21]     hold23514           9.66       -1.57            -1.54
particle_data[22]     hold23685           1.57       -9.74            -9.61
particle_data[23]     hold23557           0.03       -11.99           -12.49
particle_data[24]     hold23719           8.13       -3.49            -3.52
particle_data[25]     hold23700           1.86       -9.52            -9.54
particle_data[26]     hold23679           3.19       -8.85            -8.74
particle_data[27]     hold23665           1.28       -10.06           -9.99
particle_data[28]     hold23709           2.06       -9.23            -9.03
particle_data[29]     hold23714           1.66       -9.70            -9.66
particle_data[30]     hold23783           8.23       -3.46            -3.27
particle_data[31]     hold23739           2.58       -9.04            -8.60
particle_data[32]     hold23524           8.56       -2.72            -2.44
particle_data[33]     hold23670           0.45       -10.81           -10.75
particle_data[34]     hold23546           3.16       -8.42            -8.09
particle_data[35]     hold23735           4.84       -6.99            -6.67
particle_data[36]     hold_restored30052  10.77      -0.70            -0.75
particle_data[37]     hold23705           2.98       -8.31            -8.33
particle_data[38]     hold23722           2.72       -8.65            -8.50
particle_data[39]     hold23726           3.25       -8.15            -8.06
particle_data[40]     hold23549           9.62       -1.69            -1.59
particle_data[41]     hold23660           0.29       -11.08           -10.98
particle_data[42]     hold23586           9.51       -1.88            -1.84
particle_data[43]     hold23763           4.80       -6.69            -6.53
particle_data[44]     hold29877           10.51      -1.55            -1.70
particle_data[45]     hold29863           11.51      -1.00            -1.55
particle_data[46]     hold29864           10.61      -1.63            -1.76
particle_data[47]     hold29822           8.72       -3.12            -3.28
particle_data[48]     hold23519           8.60       -2.68            -2.78
particle_data[49]     hold29805           7.90       -3.67            -3.48
particle_data[50]     hold23612           0.16       -11.46           -11.04
particle_data[51]     hold23730           4.58       -7.44            -7.03
particle_data[52]     hold23569           9.86       -1.40            -1.36
particle_data[53]     hold_restored30053  10.61      -0.69            -0.77
particle_data[54]     hold23561           8.98       -2.29            -2.25
particle_data[55]     hold23509           9.81       -1.63            -1.37
particle_data[56]     hold_restored30054  10.32      -0.97            -0.99
particle_data[57]     hold_restored30055  10.37      -0.99            -1.02
particle_data[58]     hold_restored30056  10.68      -0.75            -0.83
particle_data[59]     hold23566           3.20       -8.37            -8.11
particle_data[60]     hold_restored30057  10.88      -0.59            -0.63
particle_data[61]     hold23577           3.21       -8.49            -8.08
particle_data[62]     hold23541           2.56       -8.87            -8.83
particle_data[63]     hold28983           6.68       -4.98            -4.95
scan_in[1]            hold28291           10.57      -1.13            -0.93
scan_in[32]           hold23507           6.46       -4.79            -4.75
scan_in[33]           hold23502           5.37       -6.72            -6.42
====================  ==================  =========  ===============  ==============

Every input reads below zero without its cell, the largest ``particle_data[6]`` at -0.18 ps, so
no input of release 1.4 carries a hold cell that these sessions, which time as the sign-off does,
find unneeded. Rerouting moved the inputs by -0.55 to +0.52 ps against the prediction. The cells
came off together, so an input's figure also holds its neighbours' new routes; one at a time
was not run. The sign-off command itself did not time this layout.

The tree stage's margin
-----------------------

The tree stage repairs hold to 10 ps on estimated wires. On top-51, among the 447 endpoints within
20 ps of failing hold at FF at the sign-off, the estimate read hold better than the sign-off by
7.3 ps at the 99th percentile and by more than 10 ps at two. The largest, 31.0 ps at
``u_drain.slot_data[5][77]/SI``, is a scan hop from ``spare_south06_flop_0``, a spare flop whose
ungated branch the estimate clocks at 257.9 ps at FF where the routed wires give 233.2 ps. The
margin covers the rest, and the route stage repairs the two on the extracted wires. The route
stage's own 10 ps margin covers the router's extraction, which read two of the 447 endpoints more
than 9.5 ps better than the sign-off (9.6 ps at most).

The ports' hold margin
----------------------

Release 1.6 keeps 2.1 ps of hold beyond the uncertainty on every port of both levels
(``doc/plan.rst``, section "Port hold margin"). The ECO stage's first round now keeps 4.2 ps
predicted, its second round tries inputs predicted at 1.1 ps or better and puts a cell back
wherever the routed layout reads the input below 2.1 ps, and the stage stops if any timed input
ends below 2.1 ps. The runs:

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - porthold-1
     - ``signoff run signoff/cse_tile.toml --only slack`` on the tile of release 1.5, which base
       revision 1 leaves unchanged
     - PASS; setup +8.1 ps at SS, hold +7.40 ps at FF from ``particle_valid`` to ``idle``, output
       hold +47.0 ps at FF
   * - porthold-2
     - the flat timing check with its port judgement, on release 1.5's top
     - FAIL: the model view reads 15 inputs below 2.1 ps, ``particle_data[23]`` at -0.01 ps
   * - porthold-3
     - the top of base revision 1 (commit 86113b3) built from synthesis to its views with the new
       trim (commit c050954)
     - first round 97 cells off; second round 24 tried, 14 stay off, 10 back; stage verdict hold
       +2.4 ps at FF, setup +30.5 ps at SS
   * - porthold-4
     - ``signoff run signoff/cse_top.toml --only slack`` on porthold-3
     - PASS; hold +2.40 ps at FF, setup +38.49 ps at SS
   * - porthold-5
     - the flat timing check on porthold-3, and its two bad cases
     - PASS, worst port +2.86 ps through the models and +8.39 ps flat; the port hold case fails on
       ``particle_data[23]`` alone, the heavy-wire case on flat setup (-275.7 ps at SS)
   * - porthold-6
     - each input's hold at FF and setup at SS on porthold-4's SPEF (``runs/input_hold_setup.tcl``)
     - the table below
   * - porthold-7
     - the ECO stage again, with its input check moved beside the sessions' reader (commit
       f32f6e7), and that check's bad case
     - the same ``eco.def``; the case fails the check on ``particle_data[24]`` at 1 ps, and
       release 1.5's session tables fail it on 14 inputs

In the second round of porthold-3 routing one merged net again moved an input's hold by -0.34 to
+0.31 ps against the prediction (``eco.hold_probe.1``, the worst of the four sessions). The ten inputs whose cell came back read +1.15 to +1.90 ps
without it, and +12.66 to +13.63 ps with it once routed again. The inputs carry 264 hold cells,
port buffers counted, where release 1.5's build carried 229; that count also holds the rebuild of
the top from base revision 1's RTL, which gave ``particle_data[64]`` and ``[65]`` three cells
each where they had none.

The stage's stop on an input below the margin is seen failing by
``tests/cases/eco_input_hold_short.py``, which copies a layout's four session tables, checks them
as written and again with one input's hold set to 1 ps in every session::

    python3 tests/cases/eco_input_hold_short.py build/cse_top/eco.verdict build/checks_timing/cases/eco_input_hold

On porthold-3 it printed::

    eco_input_hold_short: tables as written: hold trim: all 133 timed inputs keep at least 2.1 ps of hold
    eco_input_hold_short: particle_data[24] at 1 ps: check failed: input hold below the ports' 2.1 ps margin: particle_data[24] 1.00 ps

The sign-off's report of porthold-4 at FF::

    hold/func/FF 0.002403 ns (at least 0), particle_data[24] to u_input.port_data[24]$_DFF_P_/D
    output_hold/func/FF 0.04936 ns (at least 0), u_ctrl.u_ahb_slave.ahb_hresp$_DFF_P_/QN to ahb_hresp
    setup/func/SS 0.03849 ns (at least 0), drain_ready to u_drain.drain_data[25]$_DFFE_PP_/D

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (top-62)
     - porthold-4
   * - top hold at FF, worst path
     - +0.03 ps, ``particle_data[23]``
     - +2.40 ps, ``particle_data[24]``
   * - top hold at SS
     - +14.70 ps
     - +37.48 ps, ``particle_data[65]``
   * - top setup at SS, worst path
     - +16.1 ps, ``u_drain.ready_seen`` to ``drain_data[40]``'s register
     - +38.49 ps, ``drain_ready`` to ``drain_data[25]``'s register
   * - flat timing, worst port through the models at FF
     - -0.01 ps (porthold-2)
     - +2.86 ps (porthold-5)

The sign-off's hold report at FF lists five paths a clock: the core clock's all start at particle
inputs (+2.40 to +2.70 ps), and the fabric clock's worst is ``scan_in[35]`` at +14.1 ps. The worst setup path runs from ``drain_ready``
through ``hold29221``, a delay cell that stands as the port's buffer (30.7 ps at SS), and a
second delay cell, ``hold23423`` (31.2 ps), to the drain's output registers. ``drain_ready`` has
+29.33 ps of hold at FF. The trim leaves the cell at each port as its buffer and never takes the
one cell of a chain, so these two are not the trim's.

The table lists every input whose hold at FF without its smallest remaining cell is -1 ps or
better, the inputs whose last cell release 1.5's trim would have tried. Ten are the cells that
came back in the second round, and ``scan_in[32]`` was not tried at -0.74 ps. Their setup at SS
lies between +86.5 and +88.4 ps, or 3.5 ns in the shift mode. The figures come from porthold-4's
SPEF in OpenROAD, one session a mode and corner (``runs/input_hold_setup.tcl``), and the table
from ``runs/input_cells_back.py``, which compares each input's cells with the ECO stage's session
table of release 1.5's build at FF. It was made by::

    python3 runs/input_cells_back.py --before RELEASE_1_5/eco.verdict.func.fast.inputs.tsv \
        --hold func.fast.tsv shift.fast.tsv --setup func.slow.tsv shift.slow.tsv

=================  =====  ==================  =====  =============  ==================  ===============  ==============
port               mode   cells, release 1.5  cells  hold, FF (ps)  smallest cell (ps)  without it (ps)  setup, SS (ps)
=================  =====  ==================  =====  =============  ==================  ===============  ==============
particle_data[35]  func   3                   5      +13.63         11.53               +2.10            +86.63
particle_data[61]  func   3                   5      +13.53         11.58               +1.95            +86.53
particle_data[56]  func   4                   5      +13.24         11.39               +1.85            +87.24
particle_data[18]  func   3                   5      +12.99         11.30               +1.69            +86.57
particle_data[51]  func   3                   5      +12.88         11.24               +1.64            +87.66
particle_data[30]  func   3                   4      +13.26         11.68               +1.58            +88.44
particle_data[55]  func   4                   5      +12.83         11.28               +1.55            +87.95
particle_data[39]  func   3                   5      +12.70         11.22               +1.48            +88.04
particle_data[9]   func   3                   5      +12.72         11.26               +1.46            +88.24
particle_data[34]  func   3                   5      +12.66         11.30               +1.36            +88.40
scan_in[32]        shift  4                   5      +10.54         11.28               -0.74            +3499.22
=================  =====  ==================  =====  =============  ==================  ===============  ==============

Not checked
-----------

* The sign-off's figures of top-52 to top-55 are its timing group alone. The whole sign-off of the
  design is the release run.
* The table of inputs with and without their smallest cell takes a cell's removal as its delay on
  the path. Top-60 measured the routed removal of all 67 at once, in the flow's OpenROAD sessions,
  not in the sign-off command.
* The figures of runs top-52 to top-55 were read in the router's timer with both corners loaded,
  0.2 to 0.3 ps below the sign-off.
* The stage's verdict from the sessions was not seen to fail the ECO stage on a layout with
  negative hold, because no such layout reached it. The same sessions read top-58's first
  probe layout (``eco.hold_probe.1``, before eight cells came back) at -1.05 ps of hold at FF, with
  a total of -5.13 ps over its eight failing inputs.
* The tile's own hold margins, and its models from the kit's extraction on a tree that keeps the
  SRAMs' lead, were not examined.
* The ports' margin was met on one build of the top (porthold-3). The sign-off of porthold-4 is its
  slack group alone, and no whole sign-off or ``make signoff`` ran on it.
* The margin covers the losses on record, which come from one reroute of the trimmed inputs and
  one metal revision. No metal change has yet been made on base revision 1 to measure another.
* The flat timing check's port figures rest on its timer's choice of reference register, which
  read the particle inputs 0.46 ps above the sign-off on porthold-3 and 0.04 ps below on release
  1.5's top.
* The tile was not rebuilt: porthold-1 times the tile of release 1.5, before its clock tree gives
  the spare flip-flops their own branch.
