Charge-spreading engine: interface
==================================

``cse_top`` is a hard block with two clock domains. The particle stream, the drain stream and
frame control run on ``core_clk``. The AHB-Lite register slave runs on ``fabric_clk``, which is
asynchronous to ``core_clk``. Inside, eight hard tiles (``cse_tile``) spread the charge into 64
accumulator SRAMs that sit at the top. The function behind the ports (frames, spline weights,
the grid mapping and the beat order of the drain) is specified in ``plan.rst``.

Every input port of the top goes into a register on the rising edge of its clock, and every
output comes from such a register. The three handshake outputs (``particle_ready``,
``drain_valid``, ``ahb_hreadyout``) are that register ANDed with the reset synchronizer output of
their domain, so they fall as soon as the reset asserts. On both streams a transfer takes place
at a rising edge at which valid and ready are both high.

Top ports
---------

The external delay is the part of the period that is used outside the block. An input arrives
up to that time after the rising edge of its clock, and an output must be valid that time before
the next rising edge. Minimum external delays are 0 ps. Every input is driven by a
``BUFx2_ASAP7_75t_R``, and every output drives 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 12 12 42

   * - port
     - width
     - dir
     - clock
     - external delay
     - in reset
   * - ``core_clk``
     - 1
     - in
     -
     - 0.680 ns period
     - must run while either reset is low
   * - ``fabric_clk``
     - 1
     - in
     -
     - 1.250 ns period
     - must run while either reset is low
   * - ``core_rst_n``
     - 1
     - in
     - asynchronous
     -
     - active low, at least 5 periods of the slower clock, 6.25 ns at the nominal periods
   * - ``fabric_rst_n``
     - 1
     - in
     - asynchronous
     -
     - active low, at least 5 periods of the slower clock, 6.25 ns at the nominal periods
   * - ``particle_valid``
     - 1
     - in
     - ``core_clk``
     - 340 ps
     - ignored
   * - ``particle_ready``
     - 1
     - out
     - ``core_clk``
     - 340 ps
     - low from the assertion
   * - ``particle_data``
     - 72
     - in
     - ``core_clk``
     - 340 ps
     - ignored (bits 71:68 are never read)
   * - ``drain_valid``
     - 1
     - out
     - ``core_clk``
     - 300 ps
     - low from the assertion
   * - ``drain_ready``
     - 1
     - in
     - ``core_clk``
     - 300 ps
     - ignored
   * - ``drain_data``
     - 128
     - out
     - ``core_clk``
     - 300 ps
     - not reset, meaningful only with ``drain_valid``
   * - ``drain_last``
     - 1
     - out
     - ``core_clk``
     - 300 ps
     - not reset, meaningful only with ``drain_valid``
   * - ``start``
     - 1
     - in
     - ``core_clk``
     - 270 ps
     - sampled from the first edge after the core side leaves reset
   * - ``done``
     - 1
     - out
     - ``core_clk``
     - 270 ps
     - low from the first ``core_clk`` edge of the reset
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``
     - 1 to 32
     - in
     - ``fabric_clk``
     - 625 ps
     - address phases are still captured (see `Reset and the bus`_)
   * - ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hmastlock``
     - 3, 4, 1
     - in
     - ``fabric_clk``
     - 625 ps
     - never read
   * - ``ahb_hrdata``
     - 32
     - out
     - ``fabric_clk``
     - 625 ps
     - not reset, meaningful only in the last cycle of a read
   * - ``ahb_hreadyout``
     - 1
     - out
     - ``fabric_clk``
     - 625 ps
     - low from the assertion of ``fabric_rst_n``
   * - ``ahb_hresp``
     - 1
     - out
     - ``fabric_clk``
     - 625 ps
     - OKAY from the first ``fabric_clk`` edge of the reset
   * - ``scan_en``
     - 1
     - in
     - both
     - 25% of the period
     - not affected
   * - ``scan_in``
     - 36
     - in
     - chains 0 to 34 ``core_clk``, 35 ``fabric_clk``
     - 25% of the period
     - not affected
   * - ``scan_out``
     - 36
     - out
     - as ``scan_in``
     - 25% of the period
     - not affected

Of the AHB inputs, ``ahb_haddr[1:0]``, ``ahb_htrans[0]`` and ``ahb_hwdata[31:8]`` are not read
either.

Resets
------

Each reset is asserted asynchronously at its port. You may release it at any time, because its
synchronizer lets the domain leave reset at the second rising edge of the domain's clock after
the port rises (or the third, depending on where the rise falls against the clock). Below, this
edge is where a side "leaves reset". The two resets are independent, and you can assert either
one alone or both together in any order.

Hold each reset low for at least five periods of the slower of the two clocks, with both clocks
running, because the other side must see the reset through a synchronizer of its own before the
reset ends. At the nominal periods the minimum is 6.25 ns, which is five ``fabric_clk`` periods
and 9.2 ``core_clk`` periods. It grows with a slower clock (10 ns with ``fabric_clk`` at 2.0 ns)
and is 25 ns in the shift mode. The specification derives it under Minimum reset length.

A core reset ends the frame in progress. Every particle in the block is discarded, and beats of a
drain that have not been transferred are lost, so the receiver of the drain must discard a
partial frame. ``particle_ready`` and ``drain_valid`` fall at once, so no transfer takes place at
the first edge of the reset. When the core side leaves reset it clears the grid for 128 cycles
(see `Frame control`_), and the counters read 0.

A fabric reset returns CONFIG to its reset value, ends any configuration transfer on the fabric
side and leaves the core running. When the fabric side leaves reset, it sends its master copy
(all tiles enabled) to the core, which applies it at its next start. If you need another
``tile_enable``, write CONFIG again after a fabric reset.

Particle stream
---------------

The fields of ``particle_data`` are listed in ``plan.rst`` (Particles). ``particle_data`` is
sampled at the edge of the transfer. ``particle_valid`` need not stay high until a transfer,
because only transfers count.

``particle_ready`` is a register and is high only while a frame accepts particles (state ACCUM):

* it rises at the second rising edge after the edge that samples ``start`` in IDLE,
* it falls when any feeder has 9 free entries or fewer, which holds the input to the rate of
  that tile (one particle every 8 cycles) until its feeder has room again,
* it is low from the cycle after the transfer with last until the next start.

With bins of equal size (at most 128 particles) sent in tile rotation, ``particle_ready`` stays
high and the stream sustains one particle a cycle. No particle is lost in either case.

A particle whose integer parts lie outside the home region (x or y above 12, z above 4), or
whose tag names a tile that the frame's ``tile_enable`` disables, is dropped and counted in
DROPPED. Its last flag still ends the frame. Every transfer on the port is counted in PARTICLES,
dropped particles included.

Frame control
-------------

``start`` is sampled at every rising edge of ``core_clk``, and a sample of 1 is a start request.
No edge detection is needed, so a pulse of one cycle is enough.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - start sampled during
     - outcome
   * - IDLE
     - the frame begins, ``tile_enable`` is copied from the received configuration at the next
       edge, and ``particle_ready`` rises at the edge after that
   * - CLEAR
     - remembered, and the frame begins when the clear ends (several requests give one frame)
   * - ACCUM, FLUSH, DRAIN
     - ignored and not remembered

The first sample that counts after a reset is taken at the first edge after the core side leaves
reset, which is normally the third edge after ``core_rst_n`` rises. The clear writes word *i* of
all 64 banks in its cycle *i*, 128 cycles in all, starting at the edge at which the core side
leaves reset. If a start was sampled during the clear, ``particle_ready`` rises at the 129th edge
after the core side leaves reset. A start sampled at the 128th edge, which ends the clear, counts
as one sampled in IDLE, so ``particle_ready`` then rises at the 130th edge.

``done`` is high for exactly one cycle. It rises at the second rising edge after the edge at
which the beat with ``drain_last`` is transferred, and FRAMES counts at that edge. The frame
controller is back in IDLE from the same edge, so the start sample taken at the edge at which
``done`` rises starts the next frame, and earlier samples during the drain are ignored. If you
hold ``start`` high, the next frame begins at the edge after ``done`` rises.

Drain stream
------------

A frame drains in 4,096 beats of 128 bits, in the order and format given in ``plan.rst`` (Drain).
``drain_last`` is high on beat 4,095 only. ``drain_valid``, ``drain_data`` and ``drain_last`` come
from the output register, and once ``drain_valid`` is high they hold until the beat is
transferred. You may drop ``drain_ready`` in any cycle and for any length of time. No beat is
lost, because the sweep reads a word only against a credit for a free entry of the 13-entry
output FIFO, and each word is written with zero in the cycle after it is read. While
``drain_ready`` is high the drain can send one beat a cycle.

AHB-Lite slave
--------------

The slave decodes ``ahb_haddr[11:2]`` as a word address and supports only word transfers
(``ahb_hsize`` = 2). A transfer is active when ``ahb_hsel`` is high and ``ahb_htrans`` is NONSEQ
or SEQ. Its address phase is captured at a rising edge with ``ahb_hready`` high, in registers that
have no reset.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 14 52

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4353_4511
     - [31:8] 0x43_5345, [7:4] base revision, [3:0] metal revision (see below)
   * - 0x004
     - CONFIG
     - RW
     - 0x0000_00FF
     - [7:0] ``tile_enable`` (bit *t* enables tile *t*), [31:8] read 0
   * - 0x008
     - COMMAND
     - WO, reads 0
     -
     - [0] ``clear_counters``, a write of 1 clears the three counters in the core
   * - 0x00C
     - STATUS
     - RO
     - 0x0000_0003
     - see below
   * - 0x010
     - PARTICLES
     - RO
     - 0
     - transfers on the particle port
   * - 0x014
     - DROPPED
     - RO
     - 0
     - particles dropped (out of range or for a disabled tile)
   * - 0x018
     - FRAMES
     - RO
     - 0
     - frames completed (``done`` pulses)
   * - 0x01C to 0xFFC
     -
     -
     -
     - unmapped, reads return 0 and writes are ignored

Writes to ID, STATUS, the counters and unmapped addresses are ignored and get OKAY. Reserved
bits read 0 and are ignored on write.

This document describes base revision 1, metal revision 1 (release 1.6), whose ID reads
0x4353_4511.

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 60

   * - ID bits
     - field
     - value
     - source
   * - 31:8
     - code
     - 0x43_5345
     - constant of the RTL
   * - 7:4
     - base revision
     - 1
     - constant of the RTL; 0 in releases 1.4 and 1.5
   * - 3:0
     - metal revision
     - 1
     - a tie-high and a tie-low cell side by side for each bit, with the bit's net on one of them

Only the wiring of the first metals at a tie pair chooses the bit, so a change made in metal alone
sets a new metal revision, and the ID then reads 0x4353_451\ *m*. The tile has no readable
register, so a change inside the tile is counted in the top's metal revision too. The errata
table in ``doc/release.rst`` lists what the earlier revisions do differently, and bits 7:0 of the
ID tell them apart.

.. list-table::
   :header-rows: 1
   :widths: 8 18 14 60

   * - STATUS bit
     - name
     - side
     - meaning
   * - 0
     - ``core_in_reset``
     - fabric, live
     - the fabric side sees the core in reset
   * - 1
     - ``config_pending``
     - fabric, live
     - a configuration transfer is scheduled or open
   * - 2
     - ``clear_busy``
     - core snapshot
     - the core is in CLEAR
   * - 3
     - ``frame_active``
     - core snapshot
     - the core is in ACCUM, FLUSH or DRAIN
   * - 4
     - ``particle_ready``
     - core snapshot
     - the core's particle ready register

The three counters are 32 bits wide and wrap modulo 2³². A core reset and ``clear_counters`` set
them to 0. STATUS bits 2 to 4 and the counters are read from the fabric's shadow of the latest
status snapshot, which the core sends continuously. The fields of one snapshot belong to one core
cycle, but two reads can return different snapshots, and a value can lag the core by up to about
28 ns. While the shadow holds no snapshot, these fields read 0. That is the case from a fabric
reset, and from the moment the fabric side sees the core in reset, until the first snapshot that
follows.

The core takes a snapshot and requests its transfer only while it sees the fabric side out of
reset, through a synchronizer of its own. It withdraws the request as soon as it sees the fabric
side in reset, so that side never copies a snapshot taken before its reset ended, and it starts
the next snapshot once it sees the fabric side leave reset. A snapshot that the shadow takes
after a fabric reset was therefore started after that reset, so it is never older than the bound
above, however long the reset lasted.

PARTICLES and DROPPED count from the same register stage of the particle input. A transfer is
counted in PARTICLES, and a dropped one in DROPPED too, at the second rising edge after the edge of
the transfer, one cycle later than in release 1.4 for PARTICLES. A ``clear_counters`` that lands
at that edge wins over both counts, so the two counters miss the same transfers at a clear, and
every snapshot holds PARTICLES and DROPPED of the same transfers. DROPPED therefore never
exceeds PARTICLES until PARTICLES wraps.

A CONFIG write updates the master copy at the edge that completes the write and schedules a
configuration transfer to the core. The core keeps the received value and applies it at the next
start, so a frame never changes its configuration. To be sure that a write applies to the next
frame, read STATUS until ``config_pending`` is 0 before you start it. A CONFIG read returns the
master copy. A COMMAND write with ``clear_counters`` set schedules a transfer that carries the
command, and the core clears the counters in the cycle after it receives it. A COMMAND write with
bit 0 clear does nothing.

``config_pending`` falls once the core has received the command, but the shadow can still hold a
snapshot from before the clear, so a read at that time can return the old counts. To read counts
that start from the clear, wait at least 30 ns (24 ``fabric_clk`` cycles at 1.25 ns) after you
first read ``config_pending`` as 0, for example by 12 more reads of STATUS, each of which takes
two cycles.

Response timing
~~~~~~~~~~~~~~~

The data phase of an active transfer begins with one wait state, in which the read value is
taken. A write takes effect at the edge that completes it.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - access
     - data phase
     - response
   * - IDLE or BUSY transfer to this slave
     - 1 cycle
     - OKAY, no wait state
   * - read, any address
     - 2 cycles
     - one wait state, then OKAY
   * - write, no configuration transfer open
     - 2 cycles
     - one wait state, then OKAY
   * - CONFIG or COMMAND write with a configuration transfer open in its wait state
     - at most *N* + 2 cycles
     - wait states until the transfer closes, then OKAY
   * - ``ahb_hsize`` other than 2, any address
     - 3 cycles
     - one wait state with OKAY, then the two-cycle ERROR response, and nothing is done
   * - COMMAND write while the fabric side sees the core in reset
     - 3 cycles
     - as for a size error, and nothing is done

A configuration transfer stays open for at most *N* fabric cycles, with

.. math::

   N = 9 + 2 \left\lfloor \frac{4 T_\mathrm{core}}{T_\mathrm{fabric}} \right\rfloor

so a held write ends after at most *N* + 1 wait states. At the nominal periods *N* is 13 and a
held write's data phase lasts at most 15 cycles. ``plan.rst`` (Bounded waits) gives *N* at other
periods. The bound holds when the core is reset during the transfer, because the fabric side then
aborts it.

A transfer opens (LOAD) in the second cycle after the completing edge of the write that scheduled
it. A CONFIG or COMMAND write whose wait state falls in the cycle between is not held. It
completes in two cycles while the transfer is in LOAD, and its value or clear goes in a second
transfer. Reads are never held, and nothing else waits for the core. The size and reset checks
are made in every wait state, so a held COMMAND write ends with ERROR when the fabric side sees
the core enter reset while it waits.

Reset and the bus
~~~~~~~~~~~~~~~~~

While the fabric side is in reset, ``ahb_hreadyout`` is low. An address phase that completes in
that time (with ``ahb_hready`` driven high by another slave) is captured. A data phase that is
pending at the reset, or captured during it, is held with ``ahb_hreadyout`` low for as long as
``ahb_hready`` stays low, and is completed after the reset with the timing above, counted from
the edge at which the fabric side leaves reset. At an edge in the reset with ``ahb_hready`` high
the data phase ends and its write is not done, and the slave captures the address phase on the
bus at that edge instead. That suits a master and interconnect that are reset with
``fabric_rst_n`` and drive an IDLE transfer. A write is done exactly once, at its completing
edge, even when a reset cuts its last cycle. A CONFIG write held over a fabric reset therefore
lands after the reset has restored the reset value.

The fabric side sees the core's reset through a two-flop synchronizer, which is itself cleared by
the fabric reset. For the first two fabric cycles after the fabric side leaves reset, STATUS bit 0
reads 1 and a COMMAND write whose first data-phase cycle falls in them gets ERROR. A COMMAND
write held over a fabric reset restarts its data phase in those cycles, so it too ends with ERROR
and does nothing. The fabric side sees a core reset within three fabric cycles of its assertion
and its end within three fabric cycles of the core side leaving reset.

During a core reset, as the fabric side sees it, reads complete normally. STATUS reads 1 in bit 0,
``config_pending`` is 1 once a transfer is scheduled, and bits 2 to 4 and the counters read 0.
A COMMAND write gets ERROR and does nothing. A CONFIG write gets OKAY, updates the master copy
and reaches the core when the core leaves reset.

Scan ports
----------

The top has 36 scan chains. Chain 4\ *t* + *c* is chain *c* (0 to 3) of tile *t*, chains 32 to 34
hold the top's ``core_clk`` flops and chain 35 its ``fabric_clk`` flops. No chain mixes clocks.
``scan_en`` selects the chain input of every scan flop and is also the test enable of every clock
gate, so all gates are open while it is high. In the shift mode both clocks run at 5.0 ns and
``scan_en`` is 1. In functional operation ``scan_en`` must be 0. The two flops of each reset
synchronizer are not scanned.

The chains are stitched after placement. In the RTL ``scan_in`` is not read and ``scan_out`` is 0.

Tile ports
----------

``cse_tile`` has one clock, ``core_clk``. The budgets below are the external delays of the
tile's own constraints, the share of the 680 ps period that the top uses outside the tile.
Minimum external delays are 0 ps, except for ``bank_rd_data``, which arrives no sooner than
135 ps after the edge. Bank *b* uses bits [7\ *b* + 6:7\ *b*] of the address buses,
[64\ *b* + 63:64\ *b*] of ``bank_rd_data`` and [32\ *b* + 31:32\ *b*] of ``bank_wr_data``.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 12 54

   * - port
     - width
     - dir
     - budget
     - behaviour
   * - ``core_clk``
     - 1
     - in
     -
     - 0.680 ns, 5.0 ns in shift mode
   * - ``core_rst_n``
     - 1
     - in
     - 300 ps
     - synchronous, active low, from the top's reset pipeline
   * - ``particle_valid``
     - 1
     - in
     - 420 ps
     - from the tile's feeder
   * - ``particle_ready``
     - 1
     - out
     - 390 ps
     - register, reset 0
   * - ``particle_data``
     - 64
     - in
     - 420 ps
     - x, y, z and q as in bits 63:0 of the top's ``particle_data``, already range checked
   * - ``idle``
     - 1
     - out
     - 340 ps
     - register, reset 0
   * - ``scan_en``
     - 1
     - in
     - 370 ps
     - test enable of the tile's clock gates
   * - ``scan_in``
     - 4
     - in
     - 370 ps
     - chains 0 to 3, not read in RTL
   * - ``scan_out``
     - 4
     - out
     - 430 ps
     - chains 0 to 3, 0 in RTL
   * - ``bank_rd_en``
     - 8
     - out
     - 360 ps
     - register, reset 0
   * - ``bank_rd_addr``
     - 56
     - out
     - 360 ps
     - register, not reset
   * - ``bank_rd_data``
     - 512
     - in
     - 410 ps
     - into a register
   * - ``bank_wr_en``
     - 8
     - out
     - 360 ps
     - register, reset 0
   * - ``bank_wr_addr``
     - 56
     - out
     - 360 ps
     - register, not reset
   * - ``bank_wr_data``
     - 256
     - out
     - 360 ps
     - register, not reset
   * - ``bank_wr_half``
     - 8
     - out
     - 360 ps
     - register, not reset (0 names bits 31:0 of the word, 1 bits 63:32)
   * - ``spare_in``
     - 2
     - in
     - 420 ps
     - spare, not read; tied low at the top
   * - ``spare_out``
     - 2
     - out
     - 340 ps
     - spare, held at 0 by tie cells; left open at the top

The spare pins stand on the east edge of the tile, on M4, beside its pin corner. They are
there for a change made in metal alone that needs one more signal across the tile's edge,
such as a frame-start mark to the tiles or a pending-write flag from a tile. Sign-off lists
``spare_in`` as unread inputs and ``spare_out`` as constant outputs. Their budgets are those of
the particle port and of ``idle``.

The tile passes ``core_rst_n`` through one register of its own. ``particle_ready`` falls at the
first rising edge that samples ``core_rst_n`` low, and a particle transferred at that edge is
discarded. The rest of the tile's state is reset from the second edge that samples it low.
``particle_ready`` and ``idle`` rise at the second edge that samples ``core_rst_n`` high.

Particle port
~~~~~~~~~~~~~

A particle is transferred at an edge at which ``particle_valid`` and ``particle_ready`` are both
high, and ``particle_data`` is sampled at that edge. ``particle_ready`` falls after the transfer
and rises again at the (64 / ``POINTS`` - 1)th edge after it, the seventh at ``POINTS`` = 8 and
the 15th at ``POINTS`` = 4. The tile therefore takes one particle every 64 / ``POINTS`` cycles and
sustains that rate under a steady ``particle_valid``.

``idle`` is low in the cycle after a transfer, at the latest. It stays low while any particle is
in the tile or any bank access is pending, and rises in the second cycle after the last cycle in
which ``bank_wr_en`` was high.

The SRAMs sample the first bank read of a particle at the 32nd rising edge after its transfer at
``POINTS`` = 8, and at the 40th at ``POINTS`` = 4. The delay is the same for every particle, but
nothing at the top depends on it, and ``idle`` marks the end of the work.

Bank ports
~~~~~~~~~~

Each bank port drives one 128 x 64 SRAM at the top, and the word and half of each grid point
follow the mapping in ``plan.rst`` (Stencil schedule and banks). For one access of bank *b*:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - cycle
     - at the port
   * - *n*
     - ``bank_rd_en[b]`` is high with ``bank_rd_addr``, and the SRAM samples them at the end of
       the cycle
   * - *n* + 1
     - the SRAM drives the word on ``bank_rd_data``, and the tile samples it at the end of the cycle
   * - *n* + 2
     - the tile selects the half and adds
   * - *n* + 3
     - ``bank_wr_en[b]`` is high with ``bank_wr_addr``, ``bank_wr_data`` and ``bank_wr_half``,
       and the SRAM writes the sum into that half at the end of the cycle

The tile relies on two properties of the bank. A read sampled at the same edge as a write to the
same word returns the old word, and a write changes only the half that ``bank_wr_half`` names.

``bank_rd_addr``, ``bank_wr_addr``, ``bank_wr_data`` and ``bank_wr_half`` come from lane
registers whose clock the tile gates off when no point is in flight, so they hold while a bank is
idle. In a cycle with ``bank_rd_en[b]`` and ``bank_wr_en[b]`` both low, the four pins of bank *b*
keep the values of the cycle before, except in the cycles below. In those they can change, and
their values mean nothing.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - cycle
     - cause
   * - the cycle before ``bank_rd_en[b]`` rises
     - the lane clock starts one cycle ahead of the first read
   * - the first three cycles after the last cycle with ``bank_wr_en[b]`` high
     - the lane clock runs on until the bypass history is empty
   * - every cycle with ``core_rst_n`` low, and the first two cycles after it rises
     - the clock gates are forced on in reset

The eight lanes share one clock gate. At ``POINTS`` = 8 every bank is read in every cycle of a
particle, so the first two rows hold bank by bank. At ``POINTS`` = 4 the banks of the two y
parities take turns, so those rows hold for the tile as a whole. The pins of an idle bank can then
change in any cycle in which another bank of the tile is read or written, in the cycle before any
``bank_rd_en`` bit rises, and in the first three cycles after the last cycle with any
``bank_wr_en`` bit high.

The SRAM ignores these pins while its enables are low, so the rule does not change the function.
A lane clock gate that stays on breaks it.

The rule holds at the pins of every bank SRAM at the top too. There ``cse_bank`` drives the SRAM
from the tile's bank port, or from the top's sweep port while the clear or the drain reads or
writes it. Outside the sweep's accesses the SRAM's write data are the tile's ``bank_wr_data`` in
both halves, and its write mask selects the half that ``bank_wr_half`` names. In a cycle with
``ren_in`` and ``wen_in`` both low, ``raddr_in``, ``waddr_in``, ``wdata_in`` and ``wmask_in``
keep the values of the cycle before, except in the cycles below. The top's testbench checks this
at all 64 bank SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - cycle
     - cause
   * - the cycle before ``ren_in`` rises
     - a read of the tile, as above, or of the sweep
   * - the first three cycles after the last cycle with ``wen_in`` high
     - the lane clock runs on, and after a sweep write the pins return to the tile's port
   * - every cycle from the assertion of ``core_rst_n`` at the top until the first cycle with
       ``wen_in`` high after its release
     - the tile's clock gates are forced on in reset, which ends while the clear writes every
       word

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - two particles, or two points of one particle, on one grid point
     - The order is free. Contributions are added modulo 2³², so the grid is the same in any
       order.
   * - two points of one cycle in one bank
     - Cannot meet, because the eight points of a cycle fall in eight different banks.
   * - accesses 1 to 3 cycles apart to one word and half
     - The later access takes the earlier sum from the lane's bypass, youngest first, and the
       result is as if they were 4 or more cycles apart.
   * - accesses to one word and the other half, any distance
     - No interaction. The write mask keeps the other half, and no bypass is taken.
   * - accesses 4 or more cycles apart to one word and half
     - The later read is sampled after the earlier write and sees its sum.
   * - drain against accumulation
     - Cannot meet, because the drain starts after the flush, when every particle is delivered
       and every tile has been idle.
   * - the clear against the first particle
     - Cannot meet. ``particle_ready`` rises at the edge of the clear's last write, and a
       particle takes many more cycles to reach a bank.
   * - the drain's zero writes against the next frame
     - Cannot meet. ``done`` comes after the last beat has left the FIFO, and every zero write
       is done one cycle after its read.
   * - a particle after the transfer with last
     - Cannot meet, because ``particle_ready`` is low from the cycle after that transfer until
       the next start.
   * - start during CLEAR
     - Remembered. The frame begins when the clear ends.
   * - start during ACCUM, FLUSH or DRAIN
     - Ignored.
   * - a transfer on either stream at the edge at which its reset asserts
     - None, because the ready or valid output falls with the reset.
   * - AHB access during a fabric reset
     - Held with ``ahb_hreadyout`` low while ``ahb_hready`` stays low, then completed after the
       reset. At an edge with ``ahb_hready`` high it ends and is not done.
   * - AHB access in the first two fabric cycles after a fabric reset
     - Completed normally, except that STATUS bit 0 reads 1 and a COMMAND write gets ERROR.
   * - AHB access during a core reset
     - Reads return the values given under `Reset and the bus`_. COMMAND gets ERROR. CONFIG is
       accepted and sent when the core leaves reset.
   * - CONFIG or COMMAND write with a configuration transfer open in its wait state
     - Held in wait states, at most *N* + 2 cycles in all (`Response timing`_), then done. A
       write that follows the one that scheduled the transfer back to back is not held, and its
       value or clear goes in a second transfer.
   * - CONFIG write against a start
     - The frame takes the configuration that the core has received before the start. Wait for
       ``config_pending`` = 0 to be sure.
   * - two clears
     - A clear written while an earlier one is still scheduled and not yet loaded merges with it,
       and the core clears once.
   * - ``clear_counters`` in the same core cycle as a counted event
     - The clear wins, and that event is not counted.
   * - status read during a core reset
     - Bit 0 reads 1, and bits 2 to 4 and the counters read 0.
   * - core reset during a configuration transfer
     - The fabric side aborts it and sends it again without ``clear_counters``, because the
       reset has cleared the counters already. A clear not yet loaded is dropped.
   * - fabric reset during a configuration transfer
     - The data held for the core have no reset and stay stable, so the core never takes a
       corrupted value. The master copy is sent again after the reset.
