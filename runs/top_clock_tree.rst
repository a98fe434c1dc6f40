Top clock tree: clocking the SRAMs ahead of the registers
=========================================================

Runs top-3 to top-5, on the tree stage of the top (``flow/cse_top/cts.tcl``), from the placed
top of commit 1d2e175 with the flow changes that commit fbe7bfd holds. Figures are at
placement parasitics, slow corner for setup and fast corner for hold.

The tree builder takes each tile clock pin with the insertion delay of the tile's timing view
(about 230 ps at the slow corner), so the top's own registers are balanced against the tiles'
registers. The plan asks for every SRAM clock pin about 30 ps ahead of the registers that it
faces, because the SRAM needs 50 ps of hold on about 144 inputs a macro.

Hanging the SRAMs on the tree by hand
-------------------------------------

In top-3 the SRAM clock pins were taken off their nets before the tree was built, and each SRAM
was then given a buffer fed from the tree net whose arrival plus an estimated 22 ps came closest
to the target. The estimate was far off: the feed nets lay up to 80 um away and the SRAMs came out
35 to 85 ps after the registers, which is the wrong side. Hold repair then hit its buffer limit::

    slow: SRAM clock pins at 538.8 to 589.7 ps          (registers' mean 503.9 ps)
    [INFO RSZ-0032] Inserted 7892 hold buffers.
    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 7892 buffers
    fast setup wns 144.9 ps tns 0.0 ps, hold wns -60.8 ps tns -59675.9 ps

Top-4 moved each feed by the measured error for four rounds. It did not converge (worst error
174 to 184 ps in every round), because the earlier nets of a branch lie further away, and the
longer wire to them gives back what the earlier arrival gains.

Clocking the SRAMs through their view
-------------------------------------

Top-5 keeps the SRAMs on the tree and lets the tree builder do the work. For the tree stage alone,
the flow reads a copy of the SRAM's Liberty whose clock pins carry 30 ps of insertion delay as
minimum and maximum clock tree paths (``flow/common/sram_view.py tree``). The builder then brings
their clock that much ahead of the registers, as it does for the tiles. Timing analysis ignores
these arcs, and every later stage and the sign-off read the platform's timing.

::

    slow: 72 SRAM clock pins -33.8 to -21.7 ps from the registers' mean of 484.7 ps
    fast: 72 SRAM clock pins -29.6 to -12.6 ps from the registers' mean of 325.7 ps
    core_clk slow: 4472 registers, insertion delay 472.3 to 491.8 ps, mean 484.7 ps, skew 19.5 ps

.. list-table::
   :header-rows: 1

   * - run
     - SRAMs against the registers (slow)
     - hold buffers
     - setup WNS (ps)
     - hold WNS, fast (ps)
   * - top-3
     - +35 to +85 ps
     - 7,892 (limit)
     - +0.3
     - -60.8
   * - top-4
     - -68 to +144 ps
     - 5,427
     - -0.3
     - +10.1
   * - top-5
     - -34 to -22 ps
     - 2,700
     - +0.6
     - +10.2

The fast-corner hold figures are estimates, because the SRAM's paths are timed with its typical
view alone.

The top's insertion delay is large (about 485 ps at the slow corner), because the tiles' own 230 ps
come on top of the 250 ps that the tree needs to reach the eight tile pins across 552 um. With
5% derates that costs port paths about 45 ps, which shows at global routing.
