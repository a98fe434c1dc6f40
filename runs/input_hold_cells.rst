Input hold cells and the tree stage's hold margin
=================================================

Release 1.4's first build (top-51) left the particle inputs with more delay cells than their hold
needs. ``particle_data[28]`` had six: five from the tree stage's hold repair on estimated wires and
one from the route stage's repair on the router's extraction. Each repair keeps a margin for the
error of its own wire model, and each adds whole cells of 11 to 16 ps at FF, so the margins add
up. Runs top-52 to top-55 take the surplus off at the end of the ECO stage. All four start from
top-51's databases, rebuilt by ``make`` in a build folder of their own; top-52 also rebuilt the
top from synthesis, and the others rebuilt only the ECO stage and later. Their sign-off figures
come from ``signoff run signoff/cse_top.toml --only timing``.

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
nets are routed again. The stage's verdict and its reports then come from the same extraction. The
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
     - 167 cells off 74 inputs, every timing check passes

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
+0.1 ps against the prediction. The second round now keeps 1 ps.

Inputs with and without their smallest cell
-------------------------------------------

The table gives every input of top-55 that keeps a hold cell behind its port buffer: its cells
with the port buffer, its hold at FF, the delay of its smallest remaining cell and its hold without
that cell. The figures come from ``runs/input_hold_table.tcl``, the router's timer on the
sign-off's SPEF, each input in the mode whose sign-off checks it. ``particle_data[28]`` now has
three cells (the port buffer and two), where top-51 had six, and +1.8 ps, where it had +42.6 ps.

====================  =====  ======  =========  ==========  ============
port                  mode   cells   hold (ps)  cell (ps)   without (ps)  
====================  =====  ======  =========  ==========  ============
particle_data[0]      func   3       9.5        12.2        -2.7
particle_data[1]      func   3       7.7        11.6        -3.9
particle_data[2]      func   3       3.8        11.4        -7.6
particle_data[3]      func   3       2.5        11.4        -8.9
particle_data[4]      func   3       3.7        11.7        -8.0
particle_data[5]      func   3       1.4        12.0        -10.6
particle_data[6]      func   4       11.1       11.4        -0.3
particle_data[7]      func   4       10.0       11.3        -1.3
particle_data[8]      func   3       8.5        12.2        -3.7
particle_data[9]      func   3       1.3        11.8        -10.4
particle_data[10]     func   4       8.9        11.3        -2.3
particle_data[11]     func   4       10.8       11.3        -0.5
particle_data[12]     func   3       8.6        12.1        -3.5
particle_data[13]     func   3       7.2        11.5        -4.3
particle_data[14]     func   3       6.9        11.6        -4.7
particle_data[15]     func   3       5.0        11.7        -6.7
particle_data[16]     func   4       8.7        11.3        -2.6
particle_data[17]     func   3       0.9        11.3        -10.4
particle_data[18]     func   4       12.1       11.6        0.5
particle_data[19]     func   4       10.0       11.5        -1.5
particle_data[20]     func   3       3.4        11.3        -7.9
particle_data[21]     func   4       9.4        11.2        -1.8
particle_data[22]     func   3       1.3        11.3        -10.0
particle_data[23]     func   4       11.1       11.7        -0.6
particle_data[24]     func   3       7.9        11.6        -3.8
particle_data[25]     func   3       1.6        11.4        -9.8
particle_data[26]     func   3       1.9        11.4        -9.6
particle_data[27]     func   3       0.7        11.3        -10.6
particle_data[28]     func   3       1.8        11.3        -9.5
particle_data[29]     func   3       1.4        11.3        -10.0
particle_data[30]     func   3       8.0        11.7        -3.7
particle_data[31]     func   3       2.4        11.6        -9.2
particle_data[32]     func   4       8.3        11.3        -3.0
particle_data[33]     func   4       11.4       11.3        0.1
particle_data[34]     func   3       2.9        11.6        -8.7
particle_data[35]     func   3       4.5        11.8        -7.4
particle_data[36]     func   4       10.6       11.5        -0.9
particle_data[37]     func   3       2.7        11.3        -8.6
particle_data[38]     func   3       2.4        11.4        -8.9
particle_data[39]     func   3       3.0        11.4        -8.4
particle_data[40]     func   4       9.3        11.3        -2.0
particle_data[41]     func   4       11.5       11.3        0.2
particle_data[42]     func   4       9.2        11.4        -2.2
particle_data[43]     func   3       4.5        11.5        -7.0
particle_data[44]     func   3       10.2       12.1        -1.8
particle_data[45]     func   3       11.2       12.5        -1.3
particle_data[46]     func   3       10.5       12.2        -1.8
particle_data[47]     func   3       8.4        11.8        -3.4
particle_data[48]     func   4       8.3        11.3        -3.0
particle_data[49]     func   3       7.6        11.6        -3.9
particle_data[50]     func   4       11.3       11.4        -0.1
particle_data[51]     func   3       4.2        12.0        -7.8
particle_data[52]     func   4       9.7        11.3        -1.6
particle_data[53]     func   4       10.4       11.3        -0.9
particle_data[54]     func   4       8.7        11.3        -2.6
particle_data[55]     func   4       9.5        11.4        -1.9
particle_data[56]     func   4       10.0       11.3        -1.3
particle_data[57]     func   4       10.1       11.4        -1.3
particle_data[58]     func   4       10.4       11.4        -1.0
particle_data[59]     func   3       2.9        11.6        -8.6
particle_data[60]     func   4       10.6       11.5        -0.9
particle_data[61]     func   3       2.9        11.7        -8.8
particle_data[62]     func   3       2.3        11.4        -9.2
particle_data[63]     func   3       6.4        11.7        -5.2
scan_in[1]            shift  2       10.3       11.7        -1.4
scan_in[17]           shift  2       12.0       11.6        0.4
scan_in[32]           shift  4       6.2        11.3        -5.1
scan_in[33]           shift  3       5.1        12.1        -7.0
====================  =====  ======  =========  ==========  ============

Four inputs read at or above zero without their smallest cell: ``particle_data[18]`` (+0.5),
``scan_in[17]`` (+0.4), ``particle_data[41]`` (+0.2) and ``particle_data[33]`` (+0.1 ps). Top-54 had
taken that cell off all four, and its sign-off read them at -0.06, +0.96, +0.25 and +0.24 ps at FF,
where top-55's sign-off reads +12.32, +12.23, +11.76 and +11.66 ps with the cell. So three inputs,
``particle_data[33]``, ``particle_data[41]`` and ``scan_in[17]``, carry a cell that the sign-off's
hold at FF did without, by 0.24 to 0.96 ps. The flow keeps them because its 1 ps margin covers the
0.7 ps by which such a removal landed below its prediction on ``particle_data[18]``. That part of
the target is unmet, by three cells.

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

Not checked
-----------

* The sign-off's figures of top-52 to top-55 are its timing group alone. The whole sign-off of the
  design is the release run.
* The one-cell tables use the router's timer on the sign-off's SPEF, 0.2 to 0.3 ps below the
  sign-off on the inputs that both list, and take a cell's removal as its delay on the path; the
  merged net's new route is not in them. Top-54 measured that for eight inputs.
* The tile's own hold margins, and its models from the kit's extraction on a tree that keeps the
  SRAMs' lead, were not examined.
