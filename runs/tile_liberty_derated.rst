Tile: timing models written under the sign-off derates
======================================================

Up to release 1.1 the tile's models were written at nominal delay. A derate scales delay arcs
but leaves check arcs as they are, so through those models the tile's inputs read better than
flat timing with the 5% derates (``runs/tile_liberty_check.rst``). The views stage now writes
each model with the sign-off's derates in place (``constraints/cse_tile.views.sdc``), and
``make check-tile-liberty`` fails where a group reads more than 0.6 ps better through the model.
The runs below were made on the build of commit 6eef4fe, in which only the tile's views stage
reran.

Cause and fix
-------------

Models of the fast corner were written from one session four times: with no derate, with the
late derate alone, with the early derate alone, and with both. Every clock-to-output and clock
tree arc was the same in all four. The late derate alone raised the hold arcs of
``bank_rd_data`` by 7.4 ps on average and the early derate alone its setup arcs by 7.0 ps, which
is 5% of the tile's clock insertion. Both together raised them by 8.5 and 8.2 ps. The timer
therefore folds the derated clock and input paths into the check arcs and keeps the delay arcs
nominal, so no merge of two models is needed. The pulse width and period arcs carry the derate
too. After the rebuild, all 40 delay arc groups of each corner are the same as in release 1.1.

Model against flat timing
-------------------------

Difference is the model's slack less the flat slack, in ps (``make check-tile-liberty``):

================  ======  =========  ========  =========  ========  =========  ========
group             corner  setup      setup     setup      hold      hold       hold
                          flat       rel. 1.1  now        flat      rel. 1.1   now
================  ======  =========  ========  =========  ========  =========  ========
bank_read_data    SS      +386.0     +12.5     0.0        -85.0     +12.7      -0.1
particle_in       SS      +266.5     +18.5     0.0        -171.4    +15.8      -0.1
reset             SS      +302.2     +22.9     0.0        -131.6    +17.6      0.0
scan_in           SS      +331.9     +17.8     0.0        -161.8    +17.0      0.0
bank_read_data    TT      +361.4     +9.4      0.0        -29.9     +9.4       -0.2
particle_in       TT      +277.4     +13.8     +0.1       -141.6    +11.6      -0.2
reset             TT      +344.7     +16.5     +0.1       -113.4    +13.3      -0.2
scan_in           TT      +341.8     +12.8     +0.1       -135.2    +12.1      -0.2
bank_read_data    FF      +346.1     +7.8      +0.1       -1.8      +7.7       -0.2
particle_in       FF      +283.4     +11.3     +0.2       -124.9    +9.5       -0.2
reset             FF      +367.3     +12.8     +0.1       -108.8    +10.5      -0.2
scan_in           FF      +346.3     +10.2     +0.1       -124.5    +9.7       -0.2
================  ======  =========  ========  =========  ========  =========  ========

The output groups did not change. Their differences, setup and hold, in ps:

================  =====  ========  ========  ========  ========  ========  ========
group             ports  SS setup  SS hold   TT setup  TT hold   FF setup  FF hold
================  =====  ========  ========  ========  ========  ========  ========
bank_read         64     -0.4      +0.1      -0.4      0.0       -0.5      0.0
bank_write        328    -0.6      0.0       -0.5      0.0       -0.4      +0.1
particle_ready    1      -0.3      +0.1      -0.4      0.0       -0.5      0.0
idle              1      -0.4      +0.1      -0.5      +0.1      -0.5      0.0
scan_out          4      -0.6      -0.1      -0.4      +0.1      -0.3      +0.1
================  =====  ========  ========  ========  ========  ========  ========

Absolute slacks count from the clock edge at the tile's port, as ``flow/handoff/README.rst``
explains, so only the differences matter.

Release 1.1's models fail the check with 24 lines, every input group at every corner, among
them::

    check-tile-liberty: slow: reset setup reads 22.9 ps better than flat through the model (at most 0.6 ps)
    check-tile-liberty: slow: reset hold reads 17.6 ps better than flat through the model (at most 0.6 ps)
    check-tile-liberty: fast: bank_read_data hold reads 7.7 ps better than flat through the model (at most 0.6 ps)
    check-tile-liberty: fast: reset hold reads 10.5 ps better than flat through the model (at most 0.6 ps)
    check-tile-liberty: FAIL

``make tile-liberty-nominal-case`` writes such models again from the tree and passes because
the check fails on them with the same 24 lines and no other fault.

The top's sign-off timing
-------------------------

``signoff run signoff/cse_top.toml --only slack`` read the released top's layout with the new
tile models. Every setup, hold, recovery and output slack is the same as release 1.1's to the
digit, since none of the worst paths ends at a tile input:

=====  ======  ================  ================  ======================================
mode   corner  setup WNS (ps)    hold WNS (ps)     worst path
=====  ======  ================  ================  ======================================
func   SS      +11.3             +29.3             setup ``u_tile6/particle_ready`` to a
                                                   feeder
func   TT      +111.6            +19.5
func   FF      +155.9            +7.5              hold ``particle_data[17]`` to
                                                   ``u_input``
shift  SS      +2471.1           +29.3
shift  TT      +2826.1           +19.5
shift  FF      +3019.2           +7.5
=====  ======  ================  ================  ======================================

The checks that read the models' derated check arcs moved. The minimum period at a tile's clock
pin dropped from +42.3 to +14.0 ps at SS (+230.3 to +207.0 at TT, +312.2 to +293.2 at FF), and
the pulse width from +230.7 to +207.3 ps at SS. Both still pass.

Not checked
-----------

Sign-off's reports list no path into a tile input among their worst, so the slack of the worst
such path at the top was not read. From the check above it moves by the input groups'
differences, at most 17.6 ps for hold at SS and 10.5 ps at FF, against the top's worst hold
path of +7.5 ps elsewhere. The output bound of the check (2.0 ps worse) has no bad case of its
own yet. The shift mode is still not compared, since every model is written in the functional
mode.
