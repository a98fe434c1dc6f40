Tile: timing model against flat timing
======================================

The top times every tile through the tile's timing model, so ``make check-tile-liberty`` set
the model beside the tile itself: the routed netlist with its extracted parasitics (flat), and
the model in a wrapper of the same ports, under the tile's functional constraints with their 5%
derates, one session for each view and corner. The run read the tile built from commit efa6dd3,
whose every stage stamp matched that tree's inputs (views stamp ``8af785edc464``). The check and
the hand-off scripts were not yet committed (efa6dd3+).

Both views read the port delays from the clock edge at the tile's port, because the model has no
register to refer to. The absolute slacks are therefore lower than sign-off's by about the
tile's insertion delay (about 150 ps at FF, 230 ps at SS) for output setup and input hold, and
only the differences count.

Every output group agrees within 0.6 ps at both corners. At every input group the model reads
both setup and hold better than flat, by 7.7 to 12.8 ps at FF and 12.5 to 22.9 ps at SS. At FF,
hold at the inputs reads 7.7 to 10.5 ps better through the model:

================  =========  ==========  ==========  ==========  ==========  ===========
group             ports      setup flat  setup diff  hold flat   hold diff   hold diff
                             FF (ps)     FF (ps)     FF (ps)     FF (ps)     SS (ps)
================  =========  ==========  ==========  ==========  ==========  ===========
bank_read         64 out     +57.1       -0.5        +179.1      0.0         +0.1
bank_read_data    512 in     +346.1      +7.8        -1.8        +7.7        +12.7
bank_write        328 out    +50.4       -0.4        +182.1      +0.1        0.0
particle_in       65 in      +283.4      +11.3       -124.9      +9.5        +15.8
particle_ready    1 out      +36.2       -0.5        +193.8      0.0         +0.1
idle              1 out      +92.2       -0.5        +191.2      0.0         +0.1
reset             1 in       +367.3      +12.8       -108.8      +10.5       +17.6
scan_in           4 in       +346.3      +10.2       -124.5      +9.7        +17.0
scan_out          4 out      -13.3       -0.3        +188.5      +0.1        -0.1
================  =========  ==========  ==========  ==========  ==========  ===========

A difference is the model's slack less the flat slack.

Cause
-----

The difference is the derate. Flat timing derates the tile's own clock tree late and its input
logic early for hold (the reverse for setup), so 5% of the clock insertion and of the input path
counts against the check. A model carries that clock insertion inside its setup and hold arcs,
and a derate of cell delays leaves check arcs as they are, so the model's checks stay at
nominal delay. Clock-to-output arcs are delay arcs, which the derate scales as it scales the flat
paths, so the outputs agree. The fast corner's hold path of ``bank_read_data`` shows it. Flat,
the register's clock arrives at 158.6 ps::

    160.0  160.0 v input external delay
     11.8  172.7 v input154/Y (BUFx2_ASAP7_75t_R)
    158.6 ^ g_lane[3].u_lane.e2_data[46]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     -1.8   slack (VIOLATED)

Through the model, the same port meets a hold arc of 140.3 ps::

    160.0  160.0 v input external delay
    140.3  155.0   library hold time
      5.9   slack (MET)

With the derates at 1.0 and no port drivers (``LIBERTY_SDC=constraints/cse_tile.views.sdc``, the
constraints that the models are written from), both views agree at every group within 0.6 ps:

==============  ==========================  ==========================
group           hold diff, sign-off SDC     hold diff, views SDC
                FF (ps)                     FF (ps)
==============  ==========================  ==========================
bank_read_data  +7.7                        0.0
particle_in     +9.5                        0.0
reset           +10.5                       0.0
scan_in         +9.7                        0.0
==============  ==========================  ==========================

So the model is exact at nominal delay, and its optimism is that of a model under on-chip
variation. A top timed with the model therefore reads the tile's input hold about 10 ps and its
input setup 8 to 23 ps better than the flat top does. Flat timing of the whole top
(``make check-flat-timing``) times these paths with the derates in place, so it stays the judge
of the paths into the tiles.

Not checked
-----------

The typical model was not compared, and neither was the shift mode, since every model is
written in the functional mode. ``scan_en`` is a constant there, so its paths were not timed in
either view. The ports were driven by the constraints' ``BUFx2_ASAP7_75t_R``, not by the top's
own cells.

The models are now written with the derates in place, and the check judges the differences at
all three corners (``runs/tile_liberty_derated.rst``).
