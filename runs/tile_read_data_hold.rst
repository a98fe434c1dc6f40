Tile: the sign-off's bound on the read-data hold budget
=======================================================

The top clocks every bank SRAM 60 ps ahead of the registers that it faces, so read data reach a
tile pin no sooner than 218 ps less 10% less 60 ps, 136 ps, after the clock. The tile's
constraints of both modes set ``set_input_delay -min 135`` on ``bank_rd_data``. The sign-off's
port entry for those pins still read ``input_ns = [0.160, 0.410]``, the figure from before the
SRAMs were clocked early. The sign-off requires the constraints' minimum to be at most the
entry's first figure, so it would have passed a tile timed against any minimum up to 160 ps, 25 ps
later than the data can arrive, and such a tile would get too little hold repair.

Fix
---

The entry now reads ``input_ns = [0.135, 0.410]``. Every other ``[[timing.port]]`` entry of the
tile was compared with both of the tile's constraint files: each first figure equals the
constraints' ``-min`` and each second figure their ``-max``. The top's entries are the
specification's limits (particle ports 340 ps, drain ports 300 ps, ``start`` and ``done`` 270 ps,
AHB-Lite 625 ps, scan ports 25% of the period, all minimums 0), and the top's constraints of both
modes set the same figures at sign-off. The flow's own margins are zero there. No layout, RTL or
constraint changed.

Run
---

tile-36 is ``make tile`` on commit 10fe711 with the new entry, followed by the whole sign-off of the
tile (``signoff run signoff/cse_tile.toml --record``, 15 minutes). From its log and its
``report.json`` (items ``sdc`` input_delay and ``slack`` hold/func/FF)::

    PASS  sdc          20 of 20 items passed, 557 s
    input_delay/func: holds at 3 corners
    input_delay/shift: holds at 3 corners
    hold/func/FF: 0.01037 ns (at least 0), g_lane[3].u_lane.wr_addr[0]$_DFF_P_/QN to g_lane[3].u_lane.e0_contrib[6]$_DFF_P_/SI
    SIGNOFF PASS cse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The recorded figures are those of tile-35 to the last digit, and ``runs/signoff.csv`` did not
change.

.. list-table::
   :header-rows: 1

   * - figure
     - tile-35
     - tile-36
   * - sign-off bound on the read-data ``-min``
     - 160 ps
     - 135 ps
   * - constraints' read-data ``-min``
     - 135 ps
     - 135 ps
   * - setup at SS, hold at FF
     - +22.4 ps, +10.4 ps
     - +22.4 ps, +10.4 ps
   * - verdict
     - ``SIGNOFF PASS`` (26 passed)
     - ``SIGNOFF PASS`` (27 passed)

tile-35's list of checks was not kept, so which check makes the 27th is not known here. The top
was not signed off again, because its configuration and its inputs did not change.
