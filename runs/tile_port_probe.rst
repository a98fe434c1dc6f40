Interface cases: the tile probe and the corrected sentences
===========================================================

Twelve sentences of the interface, the plan and the integration notes were false or left the
behaviour open. The RTL stays as it is and the documents now describe it. This record says how
each case was settled, by simulation, by enumeration or by reading the RTL.

Tile probe
----------

``runs/tile_port_probe.sv`` drives one ``cse_tile`` at a chosen ``POINTS`` with 400 particles in
the home region, a third of them after a random gap of up to 39 cycles, and writes the enables,
the transfers and the four pins of every bank in each cycle. ``runs/tile_port_probe.py`` reads the
trace, checks every change of a bank's pins in a cycle with both of its enables low against the
rule of each bank (the cycle before its ``bank_rd_en`` rises, or the first three cycles after its
last write) and against the rule of the tile (any bank read or written, the cycle before any read,
or the first three cycles after any write), outside reset and the two cycles after it. It also
finds the one delay from transfer to first read that explains every read cycle, and the closest
spacing of two transfers. Run on commit 10fe711, from the top of the repository::

    verilator --binary --timing -Wno-fatal -Wno-lint -j 4 --top-module tile_port_probe \
      -GPOINTS=4 -Mdir build/probe/obj4 rtl/*.sv tb/models/*.sv runs/tile_port_probe.sv
    (cd build/probe && ./obj4/Vtile_port_probe)
    python3 runs/tile_port_probe.py build/probe/tile_port_probe_4.txt --points 4

probe-1 (``POINTS`` = 8) and probe-2 (``POINTS`` = 4)::

    POINTS = 8: 2760 pin changes with both enables low
      outside the rule of each bank: 0
      outside the rule of the tile: 0
      closest transfers 8 cycles apart
      400 transfers, bank_rd_en high 32 to 39 cycles after each
      the SRAMs sample the first read at edge 32 after the transfer
    POINTS = 4: 5869 pin changes with both enables low
      outside the rule of each bank: 568
      outside the rule of the tile: 0
      closest transfers 16 cycles apart
      400 transfers, bank_rd_en high 40 to 55 cycles after each
      the SRAMs sample the first read at edge 40 after the transfer

At ``POINTS`` = 4 the banks of the two y parities take turns, and the eight lanes share one clock
gate, so a bank's pins change between its own accesses (bank 4's read address in the cycle between
its first two reads) and in the cycle two before its first read. The interface therefore gives the
rule per bank at ``POINTS`` = 8 and per tile at ``POINTS`` = 4. The first version of the checker
did not leave out the reset cycles and reported 32 changes outside both rules, all in the four
cycles of the reset, so the tile rule's check has been seen to fail.

The weight sums were counted with this enumeration of the plan's formulas (Spline weights)::

    from collections import Counter
    from fractions import Fraction

    def rne(x):
        whole = x.numerator // x.denominator
        rest = x - whole
        return whole + (rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1))

    sums = Counter()
    for u in range(4096):
        v = 4096 - u
        scale = 3 * 2**21
        weights = [rne(Fraction(v**3, scale)),
                   rne(Fraction(2**38 - 3 * 2**13 * u * u + 3 * u**3, scale)),
                   rne(Fraction(2**38 - 3 * 2**13 * v * v + 3 * v**3, scale)),
                   rne(Fraction(u**3, scale))]
        sums[sum(weights)] += 1
    print(sums)   # Counter({65536: 2735, 65537: 707, 65535: 654})

The probe is not part of ``make ci``, and the testbenches run the tile at ``POINTS`` = 8 only, so
the ``POINTS`` = 4 rule and delay rest on this probe alone.

Other cases
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - how it was settled
   * - particle rate per ``POINTS``
     - probe-1 and probe-2 (8 and 16 cycles), and ``gap_count`` in ``rtl/cse_tile.sv``, loaded
       with 64 / ``POINTS`` - 2 at a transfer
   * - tile reset
     - ``rtl/cse_tile.sv``: ``particle_ready`` and ``in_valid`` clear on ``core_rst_n`` and the
       local reset register together, the rest on the register alone
   * - read-data hold, 135 ps
     - the tile's constraints and ``runs/tile_read_data_hold.rst``
   * - weight sums
     - enumeration of the plan's formulas over all 4,096 fractions with exact rationals: 654 sums
       of 65,535 (first at *u* = 18: 10779 + 43689 + 11067 + 0), 2,735 of 65,536 and 707 of
       65,537
   * - start at the edge that ends the clear
     - ``rtl/cse_frame.sv``: the start register's sample at edge 128 is seen in IDLE, one edge
       after ``clear_end``
   * - first frame at a slow ``fabric_clk``
     - reading ``rtl/cse_cfg_send.sv``, ``rtl/cse_cfg_receive.sv`` and ``rtl/cse_ctrl.sv``. The
       fabric side sees the core leave reset within three fabric periods, schedules the transfer
       one cycle later, loads one cycle after that and raises req one cycle later, and the core
       copies the configuration within four core periods of req, with one lost sample at each
       synchronizer. The frame copies it at the edge that ends the clear, 128 core edges after
       the core leaves reset, so 6 *T*\ :sub:`fabric` + 4 *T*\ :sub:`core` must be at most
       127 *T*\ :sub:`core`, a ratio of 20.5. Not simulated here.
   * - bounded waits
     - reading the same files and ``rtl/cse_ahb_slave.sv``. Each of REQUEST and RELEASE lasts at
       most 4 + floor(4 *T*\ :sub:`core` / *T*\ :sub:`fabric`) fabric cycles, which gives the
       plan's 6 at the nominal periods. Not simulated here at other periods.
   * - when a write is held
     - ``rtl/cse_ahb_slave.sv``: ``write_held`` reads ``config_busy``, which is low in the IDLE
       cycle after a write that schedules a transfer
   * - fabric reset with ``ahb_hready`` high, and a held COMMAND write over a fabric reset
     - ``rtl/cse_ahb_slave.sv``: the state in reset follows ``resume_state``, which drops the
       pending data phase when ``ahb_hready`` is high, and a COMMAND write seen with the core's
       reset view low goes to ERROR
