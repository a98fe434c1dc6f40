Top: placed cells against synthesis
===================================

Synthesis gives the top 18,667 cells of its own, besides its 8 tiles and 72 SRAMs, and the routed
top places 45,059. Run top-13 rebuilt the top from a clean build folder on commit efa6dd3, whose
layout flow, constraints and RTL are those of commit 53af401, and it places the same 45,059 cells as
top-11. The counts below are taken from its ``build/cse_top/final.def`` (COMPONENTS section, by
name and master) against ``build/cse_top/synth.v``. Apart from its fillers, ``final.def`` lists the
same instances with the same masters as the ECO's DEF.

The first three tables below are written by ``runs/top_cell_breakdown.py``, which sorts every
placed cell that is not a macro, tap or filler and follows each buffer to the pins that it ends
at::

    python3 runs/top_cell_breakdown.py --def build/cse_top/final.def --synth build/cse_top/synth.v

Use and origin
--------------

A cell from synthesis keeps its instance name through placement and repair, even when it is
resized or its flop is swapped for a scan flop. Every other cell is named by the step that inserted
it. The buffer trees of ``scan_en`` and of the port nets are found by tracing the nets of the DEF.
A hold buffer counts as a hold buffer wherever it sits.

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - what they are
   * - registers
     - 4,665
     - scan flops and reset synchronizer flops from synthesis
   * - clock gates
     - 9
     - clock gates from synthesis
   * - logic
     - 13,066
     - other cells from synthesis, kept or resized
   * - rebuilt logic
     - 1,080
     - cones of logic that setup repair rebuilt
   * - tie cells
     - 520
     - the feeder SRAMs' write-mask pins and the reset synchronizers' constant pins
   * - clock buffers
     - 486
     - the clock tree of both clocks
   * - hold buffers
     - 8,520
     - hold repair after the tree and on global routes
   * - tile scan delay cells
     - 32
     - delay cells in front of the 32 tile scan inputs (ECO)
   * - scan-enable buffers
     - 568
     - the buffer tree of scan_en
   * - port buffers
     - 248
     - buffers on a signal port's net (ECO and repair)
   * - write-mask drivers
     - 128
     - one strong driver for each SRAM write-mask half
   * - repeaters
     - 15,737
     - other buffers that repair inserted for setup, slew, load and wire length
   * - placed in all
     - 45,059
     - of which 17,741 from synthesis

.. list-table::
   :header-rows: 1

   * - name
     - count
     - most used masters
   * - from synthesis
     - 17,741
     - SDFHx1 4,657, INVx1 3,194, AO32x1 2,599
   * - rebuffer*
     - 13,924
     - BUFx2 6,680, BUFx3 4,487, BUFx4 1,232
   * - hold*
     - 8,520
     - BUFx4 4,618, BUFx2 3,844, BUFx3 53
   * - load_slew*
     - 1,993
     - BUFx2 1,078, BUFx3 745, BUFx5 94
   * - remap*
     - 1,080
     - AO22x1 374, AO221x1 171, INVx1 147
   * - named after the cell that they hold
     - 519
     - TIEHIx1 519
   * - max_length*
     - 508
     - BUFx2 188, BUFx6f 112, BUFx3 107
   * - clkbuf_leaf*
     - 371
     - BUFx10 198, BUFx4f 71, BUFx8 39
   * - mask_driver*
     - 128
     - BUFx16f 56, BUFx24 52, BUFx12f 20
   * - port_buffer*
     - 128
     - BUFx4f 128
   * - clkbuf*
     - 115
     - BUFx4f 45, BUFx8 25, BUFx24 17
   * - scan_hold*
     - 32
     - HB1xp67 32

Of the 18,667 cells of synthesis, 926 are gone. They are the cones that repair rebuilt, mostly
AO32, AO221 and AND3 cells, and the 1,080 ``remap*`` cells replace them. The 568 cells of the
``scan_en`` tree are 548 ``rebuffer*``, 14 ``load_slew*`` and 6 ``max_length*`` buffers, and the
248 port buffers are the ECO's 128 and 120 that repair had left on port nets. The fast-corner
hold repair also put 88 hold buffers straight on input ports, which count as hold buffers. The
flow's own summary line (``cells 44539``) counts only cells of class CORE, so it leaves out the
520 tie cells. The layout also holds 6,056 taps and end caps and 1,395,841 fillers, which no
figure above counts.

Where the buffers go
--------------------

Following each buffer's output through further buffers to the pins that it ends at shows that most
of them serve the SRAM inputs, above all the write data. Each buffer counts once, in the first
column from the left whose pins it reaches.

.. list-table::
   :header-rows: 1

   * - buffers
     - in all
     - SRAM pins
     - of those, write data
     - tile or port pins
     - registers
     - other cells only
   * - repeaters
     - 15,737
     - 8,318
     - 6,782
     - 268
     - 2,784
     - 4,367
   * - hold buffers
     - 8,520
     - 5,598
     - 3,393
     - 62
     - 1,278
     - 1,582

The 72 SRAMs have 4,608 write-data pins, all at the west edges of the SRAMs beside their 3 um pin
channels, and 6,782 repeaters and 3,393 hold buffers lie on the way to them. The hold buffers at
SRAM pins meet the SRAM's hold time at the fast corner, which is timed with the SRAM's typical view
derated by 10%, so their count is an estimate like every figure that rests on that view.

By stage
--------

.. list-table::
   :header-rows: 1

   * - stage
     - placed cells
     - change
     - mainly
   * - synthesis
     - 18,667
     -
     -
   * - place
     - 33,768
     - +15,101
     - 13,475 repeaters, 519 scan-enable buffers, 1,195 rebuilt cells, 519 tie cells
   * - cts
     - 35,014
     - +1,246
     - 486 clock buffers, 1,041 hold buffers, fewer repeaters
   * - route
     - 44,899
     - +9,885
     - 7,476 hold buffers, 2,396 repeaters, both on global routes
   * - eco
     - 45,059
     - +160
     - 128 port buffers, 32 tile scan delay cells

The same script was run on the DEF of each stage for this table.

Not checked
-----------

The tile's 36,573 placed cells against its 33,805 were not sorted. Whether the write-data buffers
could be fewer, for example with stronger bank wrapper drivers as for the write masks, was not
tried.
