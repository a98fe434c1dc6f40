Charge-spreading engine: specification
======================================

The charge-spreading engine spreads the charge of each particle onto a three-dimensional grid with
fourth-order cardinal B-splines, as the first step of a particle-mesh Ewald solver on a
molecular-dynamics node. It is built on ASAP7 for 1.47 GHz at the slow corner (SS, 0.63 V,
100 C). Eight identical hard tiles (``cse_tile``, placed as ``u_tile0`` to ``u_tile7``) each own a
16 x 16 x 8 region of 32-bit accumulators, of which 13 x 13 x 5 points are the tile's home and the
rest is a halo of three points. The top (``cse_top``) holds the tiles, their 64 accumulator SRAMs,
a particle feeder SRAM for each tile, the drain toward the FFT engine and an AHB-Lite control
block. The ports and registers are listed in ``interface.rst``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - use
   * - ``core_clk``
     - 0.680 ns (1.4706 GHz)
     - particle stream, tiles, SRAMs, drain, frame control
   * - ``fabric_clk``
     - 1.250 ns (800 MHz), asynchronous to ``core_clk``
     - AHB-Lite slave and the fabric side of the configuration and status transfers

The functional mode is ``func``. In the scan shift mode ``shift`` both clocks run at 5.0 ns from
their ports and ``scan_en`` is 1. Setup uncertainty is 20 ps on ``core_clk`` and 38 ps on
``fabric_clk``; hold uncertainty is 8 ps on both, in both modes. Cell and net delays are derated by
5% early and late, and the SRAM by 10%, because it has only a typical view. Figures that rest on
that view are estimates.

Normal operation
----------------

Frames
~~~~~~

The engine works in frames. A frame begins with a ``start`` pulse, accepts particles until the
transfer that carries ``last``, lets every particle in flight finish (the flush), drains the whole
grid toward the FFT engine and ends with ``done`` high for one cycle. Draining zeroes the grid, so
every frame starts from zero.

The frame controller has five states:

.. list-table::
   :header-rows: 1

   * - state
     - what happens
     - left when
   * - CLEAR
     - after a core reset, word *i* of all 64 banks is written with zero in cycle *i*
     - 128 cycles have passed
   * - IDLE
     - nothing; ``particle_ready`` is low
     - a start is seen
   * - ACCUM
     - particles are accepted and spread
     - the transfer with last is accepted
   * - FLUSH
     - particles on the input stages, the bus, the feeders and the tiles finish
     - the counts match (see below)
   * - DRAIN
     - the 4,096 beats of the grid leave on the drain port
     - the beat with ``drain_last`` is accepted; ``done`` follows

``start`` is sampled at every core clock edge once the core reset has ended. A cycle with ``start``
high in IDLE or CLEAR is a start request; in ACCUM, FLUSH and DRAIN ``start`` is ignored. A start
request made during CLEAR is remembered, and the frame begins when the clear ends, so
``particle_ready`` rises only after both the clear and a start. The earliest start that is
accepted is the one sampled at the third ``core_clk`` rising edge after ``core_rst_n`` rises.

Particles
~~~~~~~~~

Particles arrive on a 72-bit valid/ready stream, binned by tile. A transfer takes place in a cycle
in which ``particle_valid`` and ``particle_ready`` are both high.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - x, unsigned, 4 integer and 12 fraction bits, local to the tile
   * - 31:16
     - y, as x
   * - 47:32
     - z, as x
   * - 63:48
     - charge q, signed 16 bits
   * - 66:64
     - tile tag
   * - 67
     - last
   * - 71:68
     - reserved, ignored

A particle is in range when the integer parts lie in the tile's home region: 0 to 12 for x and y,
0 to 4 for z. A particle out of range, or tagged for a tile that the configuration disables, is
dropped: it is not spread, and it is counted in DROPPED at the same edge at which PARTICLES counts
it, so that a transfer that meets a clear of the counters is counted in neither. A dropped
particle's last flag still ends the frame. Every frame must end with a transfer that has last set,
so an empty frame is sent as one particle with charge 0 and last.

The input register at the west edge checks the range and passes each particle onto a pipelined
broadcast bus, which carries it east along the middle channel. Each tile's feeder takes the
particles of its tag into a 128-entry FIFO held in one SRAM, and hands them to its tile, which
takes one particle every 8 cycles. ``particle_ready`` is a register. It falls when any feeder's free
entries are at or below the threshold derived under `Sizes and margins`_, and it is low from the
cycle after the transfer with last until the next start.

With bins of equal size (at most 128 particles) sent in tile rotation, a feeder peaks at 112
entries and the input sustains one particle per cycle. With unequal bins a feeder can fill, and the
input then runs at the rate of that tile, one particle every 8 cycles, until its feeder has room
again. No particle is lost in either case.

Spline weights
~~~~~~~~~~~~~~

Each coordinate gives a stencil base (its integer part, 0 to 12 or 0 to 4) and four weights for the
grid points base + 0 to base + 3. Let *u* be the 12-bit fraction field (0 to 4095) and
*v* = 4096 - *u* (1 to 4096). The weights are the exact cubic B-spline values, each rounded once to
an unsigned 16-bit number with 16 fraction bits, to nearest with ties to even (RNE):

.. math::

   W_0 &= \mathrm{RNE}\left(\frac{v^3}{3 \cdot 2^{21}}\right) \\
   W_1 &= \mathrm{RNE}\left(\frac{2^{38} - 3 \cdot 2^{13} u^2 + 3 u^3}{3 \cdot 2^{21}}\right) \\
   W_2 &= \mathrm{RNE}\left(\frac{2^{38} - 3 \cdot 2^{13} v^2 + 3 v^3}{3 \cdot 2^{21}}\right) \\
   W_3 &= \mathrm{RNE}\left(\frac{u^3}{3 \cdot 2^{21}}\right)

With *f* = *u*/4096 these are (1-f)³/6, (4 - 6f² + 3f³)/6, (1 + 3f + 3f² - 3f³)/6 and f³/6 in units
of 2⁻¹⁶, which is what the order-4 recursion gives when it is evaluated exactly. No intermediate
value is rounded, and no weight reaches 1.0 (the largest is 43,691). The sum of the four weights is
65,535 to 65,537 (65,535 first at *u* = 18). Expected weights:

.. list-table::
   :header-rows: 1

   * - u
     - W0
     - W1
     - W2
     - W3
   * - 0
     - 10923
     - 43691
     - 10923
     - 0
   * - 2048
     - 1365
     - 31403
     - 31403
     - 1365

Products and sums
~~~~~~~~~~~~~~~~~

For the point (base_x + dx, base_y + dy, base_z + dz) the tile forms

* wxy = RNE16(Wx[dx] · Wy[dy]), the 32-bit product rounded to its upper 16 bits, to nearest with
  ties to even,
* w = RNE16(wxy · Wz[dz]),
* the contribution w · q, an exact signed 32-bit product (w unsigned, q signed).

Each accumulator adds its contributions modulo 2³². The grid is therefore bit-exact and does not
depend on the order of particles or of points.

Stencil schedule and banks
~~~~~~~~~~~~~~~~~~~~~~~~~~

A tile spreads one particle in 8 cycles, 8 points a cycle. In cycle *c* (0 to 7) of a particle it
covers dz = c div 2, dy = 2(c mod 2) and 2(c mod 2) + 1, and dx = 0 to 3.

The accumulators of a tile are held in eight banks of 128 words of 64 bits. The grid point
(X, Y, Z), with X and Y from 0 to 15 and Z from 0 to 7, lies in

* bank (X mod 4) + 4 (Y mod 2),
* word (X div 4) + 4 (Y div 2) + 32 (Z div 2),
* half Z mod 2 (bits 31:0 for even Z, 63:32 for odd Z).

The four x values and two y values of a cycle fall in eight distinct banks, so each bank gets
exactly one point a cycle, and the rotator that maps points to banks is a rotation by x mod 4 and a
swap by y mod 2.

The sizing parameter ``POINTS`` (points a tile spreads each cycle) is 8. At 4 a particle takes 16
cycles (dz = c div 4, dy = c mod 4) and the block reaches only one particle every two cycles, so
the throughput target needs 8.

Accumulate lanes
~~~~~~~~~~~~~~~~

Each bank has a lane in the tile that does a read-modify-write for each point. Its pipeline,
counted from the read address register at the bank port (E0):

.. list-table::
   :header-rows: 1

   * - stage
     - action
   * - E0
     - read enable, address and half registered at the port
   * - E1
     - the SRAM samples the read address
   * - E2
     - read data registered at the port; bypass match flags registered
   * - E3
     - half select, bypass select and 32-bit add into the sum register, which is the write-data
       port register
   * - E4
     - the SRAM writes the sum, masked to its half

The span from read address to write is 4 cycles, within the limit of 7. A read that the SRAM
samples at the same edge as a write to that word returns the old word, so a read launched 1, 2 or 3
cycles after an earlier access to the same word and half misses that access's sum. The lane keeps
the sums of its last three accesses (the sum register and two delayed copies) with their address,
half and a valid bit, and adds the youngest matching sum in place of the read data. A read of the
same word and the other half needs no bypass, because the write mask keeps that half. The bypass
select and the add form the one-cycle loop of the design.

The bypass history advances every cycle, whether or not the lane has an access. An entry therefore
never matches a read more than 3 cycles younger, and in particular never across the drain between
two frames.

Drain
~~~~~

The drain reads the grid in 4,096 beats of 128 bits. Beat *k* carries tile t = k div 512,
word w = (k mod 512) div 4 and residue r = k mod 4:

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 63:0
     - bank r of tile t, word w
   * - 127:64
     - bank r + 4 of tile t, word w

``drain_last`` is high on beat 4,095 only. A beat is transferred in a cycle in which
``drain_valid`` and ``drain_ready`` are both high. Each word is written with zero, under a full
mask, in the cycle after it is read.

The read command travels east on a command pipeline, one stage per slot column. The slot that the
command reaches reads its two banks, and the read data join a data pipeline at that column, so every
beat takes the same number of cycles to the output FIFO at the east edge and beats of different
tiles neither collide nor change order. Because a word is zeroed once it is read, the sweep issues a
read only against a credit for a free FIFO entry, and the FIFO is as deep as the round trip from the
credit to the FIFO write.

Control block
~~~~~~~~~~~~~

The control block is an AHB-Lite slave on ``fabric_clk``. Its register map is in
``interface.rst``. The master copy of the configuration (``tile_enable``) stays in the fabric
domain and passes to the core by a four-phase request and acknowledge transfer. A transfer is sent

* after every write of CONFIG,
* after a write of COMMAND with clear_counters set (it then carries the command),
* when the fabric side leaves reset, so that both copies agree after a fabric reset alone,
* whenever the fabric side sees the core leave reset.

The core keeps a received configuration in a pending register and applies it at the next accepted
start, so a frame never changes its configuration part way. A clear_counters command acts at once.
Status comes back by a second four-phase transfer that the core repeats continuously; the fabric
side keeps the latest snapshot in a shadow, and reads of status and counters return the shadow
without waiting for the core, with the one wait state that every read takes.

Resets
------

Each reset is asserted asynchronously at its port and released through a two-flop synchronizer in
its own domain. The ASAP7 scan flop has no asynchronous reset, so control state (valid bits,
pointers, counters, state machines, handshake flops) has a synchronous reset and datapath registers
have none; they are qualified by valid bits. The core reset reaches the tiles through two more
register stages. Every clock gate's enable is forced on while its domain is in reset, so that gated
registers see the reset. ``particle_ready``, ``drain_valid`` and ``ahb_hreadyout`` are gated by the
synchronizer's asynchronously asserted output, so no transfer is accepted in the cycle in which a
reset asserts.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset ends the frame in progress and discards every particle in the block, on the input
stages, the bus, the feeders and the tiles. The grid is then cleared (CLEAR), the counters read 0,
and the frame controller waits in IDLE, or goes to ACCUM when a start was seen during the clear.
The fabric side sees the reset through its synchronizer: while it lasts, and until the first status
snapshot after it, status and counter reads return 0, and while it lasts COMMAND writes get an
ERROR response. When it ends, the fabric side sends the configuration again, and the core takes
it within six ``fabric_clk`` periods and four ``core_clk`` periods of leaving reset. While the
``fabric_clk`` period is at most 20 times the ``core_clk`` period, the 128-cycle clear covers
that, so the core works with the master copy from its first frame. With a slower ``fabric_clk``, a
frame started during the clear can run with every tile enabled, the reset value of the core's
received configuration, until the copy arrives.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

A fabric reset returns the master copy to its reset value (all tiles enabled) and ends any transfer
in progress on the fabric side. The core is not disturbed: a running frame goes on. When the reset
ends, the fabric side sends the configuration again; the core applies it at its next start. An
address phase that completes while the fabric side is in reset is captured, because the
address-phase registers have no reset, and its data phase is held with ``ahb_hreadyout`` low until
the reset ends and then completed normally. The data held for a transfer to the core is not
cleared by the fabric reset, so a transfer that the core has begun to take is not corrupted.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least five periods of the slower clock, with both clocks
running:

.. math::

   t_\mathrm{reset} \ge 5 \max(T_\mathrm{core}, T_\mathrm{fabric})

At the nominal periods this is 6.25 ns, which is five ``fabric_clk`` periods and 9.2 ``core_clk``
periods, and in the shift mode it is 25 ns. The rule comes from the chain that each reset must
clear, counted from its assertion at the port:

* The domain's own two-flop synchronizer asserts at once, and the domain takes its first edge in
  reset within one of its own periods. The synchronous resets act from that edge.
* The clock gates are forced on in reset, so the gated registers take the same edges.
* The two register stages to the tiles and the tile's own stage delay the pulse by three edges
  and pass it on at full length. They add nothing to the minimum, because the synchronizer holds
  the domain for two more edges after the port rises, so every stage has at least two edges in
  reset however short the pulse is.
* The other domain sees the synchronized reset through a two-flop synchronizer of its own, and
  its handshake logic acts on that view. The fabric side aborts an open configuration transfer
  and drops a scheduled clear, and the core side stops its status snapshots. The handshake model
  shows that both transfers stay correct when the reset lasts until the other domain has taken
  three edges after the first edge in reset, and that two edges are not enough.

A reset therefore needs one period of its own clock and three of the other, and at least two of
its own. Neither need exceeds four periods of the slower clock at any ratio of the periods. The
rule adds a fifth, which covers a first sample that falls in the setup window of the other side's
synchronizer and is lost, because the model counts edges and has no setup window. A length fixed
in nanoseconds holds only at the periods it was worked out for:

.. list-table::
   :header-rows: 1

   * - periods (core, fabric)
     - core reset needs
     - fabric reset needs
     - rule
   * - 0.680 ns, 1.250 ns
     - 4.43 ns
     - 3.29 ns
     - 6.25 ns
   * - 0.680 ns, 2.0 ns
     - 6.68 ns
     - 4.04 ns
     - 10.0 ns
   * - 1.5 ns, 1.250 ns
     - 5.25 ns
     - 5.75 ns
     - 7.5 ns

Clock crossings
---------------

Two four-phase transfers cross between ``fabric_clk`` and ``core_clk``. In each, the sender loads
a hold register, which has no reset, before it raises its request and keeps it stable while the
request is high. The receiver's acknowledge follows its synchronized request. Request and
acknowledge cross through two-flop synchronizers. The hold register crosses as a bus without a
synchronizer, because the receiver copies it only on the rising edge of its synchronized request.
Each side sees the other's reset through a two-flop synchronizer of the other side's synchronized
reset, and its own reset clears that synchronizer.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The fabric side runs the configuration transfer in four states.

.. list-table::
   :header-rows: 1

   * - state
     - what happens
     - left when
   * - IDLE
     - req is low
     - a transfer is scheduled, the fabric side sees the core out of reset and the synchronized
       ack is 0 (to LOAD)
   * - LOAD
     - the hold register is loaded with {tile_enable, clear_counters}, one cycle before req rises
     - after one cycle, to REQUEST with req set, or back to IDLE if the fabric side now sees the
       core in reset
   * - REQUEST
     - req is high and the hold register is stable
     - the synchronized ack is 1, or the fabric side sees the core in reset (an abort, which
       schedules the transfer again), and req is cleared (to RELEASE)
   * - RELEASE
     - req is low
     - the synchronized ack is 0 (to IDLE)

A transfer is open while the state is not IDLE, and STATUS bit 1 (config_pending) is 1 while a
transfer is scheduled or open. A transfer is scheduled by a CONFIG write, by a COMMAND write with
clear_counters set, at the end of a fabric reset, when the fabric side sees the core leave reset,
and by an abort. A clear that is written while an earlier one is still scheduled merges with it
into one clear.

The core side sets its ack to its synchronized req and acts when the synchronized req is 1 and
its ack is still 0. It then copies tile_enable into its received configuration and, when
clear_counters is set, clears the three counters in the next cycle. A core reset clears its ack
and its synchronizer.

Three rules refine the plain four-phase transfer, so that a reset never repeats or loses a
command:

* An aborted transfer is sent again without its clear_counters. The core reset has already
  cleared the counters, and sending the clear again would clear twice for one write.
* A clear that is scheduled but not yet loaded is dropped when the fabric side sees the core in
  reset, for the same reason.
* A transfer starts only while the fabric side sees the core out of reset. The acknowledge
  synchronizer then has valid samples, and req stays low for as long as the core is in reset.

Status transfer
~~~~~~~~~~~~~~~

The core starts a snapshot when its req is 0, its synchronized ack is 0 and it sees the fabric
side out of reset. It loads the hold register with STATUS bits 2 to 4 and the three counters, sets
req, and clears req when the synchronized ack is 1 or when it sees the fabric side in reset. A
fabric reset in the few fabric cycles before the fabric side sees req leaves ack at 0, and without
the second condition the core keeps req high through the reset, so the fabric side copies a
snapshot as old as the reset when it leaves it (F1 of release 1.4, mended in metal in release 1.5
and in the RTL from base revision 1). The fabric side copies the hold register into
its shadow on the rising edge of its synchronized req. The shadow has a valid bit. A fabric reset
clears it, and so does every cycle in which the fabric side sees the core in reset, and the next
snapshot sets it. Until then STATUS bits 2 to 4 and the counters read 0. The transfer repeats
without pause, so a counter read lags the core by up to about 28 ns.

STATUS bit 0 is the fabric side's live view of the core reset. It reads 1 for the first two
fabric cycles after a fabric reset, because the fabric reset clears that synchronizer, and a
COMMAND write in those cycles gets an ERROR response.

Reset timing
~~~~~~~~~~~~

Aborts and fabric resets are safe only because each reset lasts at least its minimum
(`Minimum reset length`_). When a core reset asserts, the fabric side drops req within three
fabric periods (3.75 ns at the nominal periods). The core leaves reset no earlier than one core
period after the port rises (6.93 ns after the assertion at the nominal periods), and the reset
alone outlasts three fabric periods at any periods, so the core never samples a req from before
its reset. A fabric reset lasts longer than the core takes to answer a req, which is one fabric
period and three core periods (3.29 ns at the nominal periods), so the acknowledge has settled
before the fabric side leaves reset and samples it.

Bounded waits
~~~~~~~~~~~~~

A configuration transfer is open for one cycle in LOAD and at most 4 + floor(4 *T*\ :sub:`core` /
*T*\ :sub:`fabric`) cycles each in REQUEST and RELEASE. In each of those states the level of req
crosses to the core's synchronizer and acknowledge register, up to four core periods with one
lost sample, and comes back through the fabric side's synchronizer, up to three fabric cycles
with one lost sample, and the state changes one cycle later. The whole transfer is open for at
most 9 + 2 floor(4 *T*\ :sub:`core` / *T*\ :sub:`fabric`) fabric cycles, 13 at the nominal
periods, and without lost samples it takes 9 there. A CONFIG or COMMAND write with a transfer open
in its wait state is held, and its data phase lasts at most two cycles more than the transfer (15
cycles at the nominal periods). Reads are never held.

.. list-table::
   :header-rows: 1

   * - periods (core, fabric)
     - transfer open
     - held write's data phase
   * - 0.680 ns, 1.250 ns
     - 13 cycles
     - 15 cycles
   * - 0.680 ns, 2.0 ns
     - 11 cycles
     - 13 cycles
   * - 1.5 ns, 1.250 ns
     - 17 cycles
     - 19 cycles
   * - 8.0 ns, 1.250 ns
     - 59 cycles
     - 61 cycles

The hold registers cross without a synchronizer, so their paths need a bound. The configuration
hold register must reach the core within about 1.35 ns, and the status hold register the shadow
within about 2.5 ns. The constraints bound every path between the two clocks to one period of the
receiving clock, which is inside both.

Model checking
~~~~~~~~~~~~~~

Both transfers and the lane pipeline were model-checked before their RTL was settled
(``make model``, described in ``model/murphi/README.rst``). The handshake model found four faults
in the first draft of the rules, and each fix stands in the rules above:

* a transfer started while the fabric side still saw the core in reset could be aborted and
  reloaded while the core was already sampling it, so a transfer starts only while the core is
  seen out of reset;
* a clear that the core had acted on just before its reset was sent again after it, so a clear is
  dropped once the core is seen in reset;
* the first status read after the core left reset could return the power-up shadow or the counts
  from before the reset, so the shadow has a valid bit;
* a held CONFIG write could wait for two transfers in a row, so a held write is completed in the
  idle cycle between two transfers before the next one starts.

The model also shows that a core reset must last until the fabric side has taken three edges
after the core's first edge in reset, and two edges are not enough. A fixed 5.0 ns gave 3.46
fabric periods, less than one cycle of margin, and failed with a slower clock, so the minimum is
given in periods of the slower clock (`Minimum reset length`_).

Scan
----

Every flop except the two flops of each reset synchronizer is a scan flop. The top has 36 chains:
chains 0 to 31 are tile chains (tile t, chain c at index 4t + c), 32 to 34 hold the top's core-clock
flops and 35 its fabric-clock flops. No chain mixes clocks, and no chain ends on a synchronizer's
first stage. The test enable of every clock gate is ``scan_en``.

Sizes and margins
-----------------

Planned size
~~~~~~~~~~~~

The statement of work estimates about 38,000 cells a tile and 28,000 for the top's own logic.
Synthesis with ``POINTS`` = 8 gives 33,805 cells a tile (8,261 registers, 5,116 um2) and 18,728
for the top's own logic, of which the drain's pipelines and FIFO are about 10,500. At ``POINTS`` =
4 the tile has 25,429 cells, 26% fewer. The planned size is therefore corrected to about 34,000
cells a tile and 19,000 for the top, about 290,000 in all, and about 310,000 placed once scan,
repair and the clock tree are in. The design is neither padded nor cut to reach the estimate.
The routed design places 332,634 cells, 36,573 a tile and 40,050 at the top (run top-44). At the
top most of the difference from synthesis is repair and hold buffers, above all at the SRAM
inputs (``runs/top_cell_breakdown.rst``, on the layout of top-13).

Tile outline
~~~~~~~~~~~~

The tile's first synthesis gave 5,492 um2 of cells, which at 68% needs 8,076 um2 of core. The
core is 135.972 x 59.400 um (220 rows), and the tile with its ring is 137.052 x 60.480 um, 2.27:1.
The statement of work asks for a tile of about 1:2.5, taller than wide, and a top of about 2:1,
and the two cannot both be met. Two rows of tall tiles at 62% give a top of about 1.6:1. Wide
tiles in two mirrored rows put every bank pin on the long edge, facing its SRAM across the slot
channel, and give a top of 2.11:1 (`Top outline`_), so the tile is wide and misses its own
aspect. Every signal pin is on the north edge on M5, in nine groups of 11.36 um: the particle
port with the clock, reset, ``idle`` and scan in group 0, and bank b in group 1 + b, each above
its SRAM.

Top outline
~~~~~~~~~~~

Each slot is a tile, a channel of at most 12 um for the bank wrappers and feeder logic, and a row
of nine SRAMs (the feeder, then banks 0 to 7) at a pitch of 11.36 um with a 3 um pin channel west
of each. The south row stands upright and the north row is its mirror image, so both SRAM rows
face the middle channel, which carries the particle bus and the drain pipelines. Four slots at a
pitch of 137.808 um, each a tile and a gap of 0.756 um, fix the width at 551.232 um, and 62%
utilization then sets the height at 260.820 um, which leaves a strip of 24.3 um along the north
edge for the keep-out and one of 12.96 um along the south edge for the AHB-Lite block. The outline
is 143,772 um2, inside the 144,000 um2 set at RTL freeze (551.772 x 260.820 um, before the gap
after the east-most tiles). The aspect is 2.11:1, a miss of 6% against 2:1, which would need about
58.6% utilization at this width.

Feeder threshold
~~~~~~~~~~~~~~~~

A particle accepted at edge 0 for the east-most column is written into its feeder and sets the
registered almost-full flag at edge 5. The flag passes three return stages and reaches the
ready register at edge 9, so up to nine more particles can still arrive. ``particle_ready`` falls
when a feeder has 9 free entries or fewer, which is below the limit of 16.

Drain FIFO
~~~~~~~~~~

A read takes 8 cycles from issue to the FIFO write, one more to move into the output register
and one more to be seen through the registered copies. The credit then travels three return
stages back west, so the next read on that credit issues 13 cycles after the first. The output
FIFO has 13 entries. With ``drain_ready`` high the 4,096 beats take 4,096 cycles.

Flush
~~~~~

Each delivery to a tile passes two registers before the column's return stages, and that tile's
``idle`` passes one, so a delivery is counted together with the tile's ``idle`` from the cycle in
which it is already low. The flush ends when the count of particles on the bus and in the
feeders is zero, the bus head is empty and every tile has shown ``idle``.

Clock and hold targets
~~~~~~~~~~~~~~~~~~~~~~

The tile's tree is built from SLVT buffers with a skew limit of 40 ps. The tree builder keeps part
of its limit back for routing, and at 20 ps that reserve took the whole limit, with a mean
insertion of 228 ps at the slow corner. At 40 ps the mean insertion is 205 ps at SS and 128 ps at
FF, and the registers spread over 34 ps and 17 ps (run tile-34, ``runs/tile_spare_branch.rst``),
against 8.7 ps and 6.3 ps in release 1.5's tile. These are the clock-tree check's figures. The
insertion from the clock pin, which the tile's timing models carry, was not read again for base
revision 1.

The buffers that lead to ungated registers alone, and to no clock gate or spare flop, are LVT, which
is about 3.5 ps a stage slower than SLVT at SS and 1 ps at FF. The particle port's registers
(``in_data``, ``idle`` and ``particle_ready``) hang on that branch, and their input paths set both
the tile's setup and its hold. They are therefore clocked after the mean arrival, by 17 to 24 ps
at SS, where the input paths need the time, and by 3 to 8 ps at FF. In release 1.4 they arrived
1.3 to 5.3 ps before the mean at SS and within 1.8 ps of it at FF. The clock-tree check allows a
port register 30 ps from the mean, and the sign-off allows 34 ps (``in_data[20]`` is the farthest,
at 23.6 ps at SS on tile-34). The route stage repairs the tile's hold to 12.5 ps, because at 12 ps
a scan hop in the front end ended at +10.0 ps at the sign-off, and at 13 ps the extra hold cells on
the particle inputs cost 6 ps of setup.

The 42 spare flops have a branch of their own. A chain of five to seven buffers
(``clock_chain_spares<n>``) leaves the tree at the ``core_clk`` port and drives a kept buffer
(``clock_root_spares``), whose subtree has a leaf for each cluster, so no clock cell drives both a
spare and a port, bank-port or slice register. The chain's cells are chosen on the placement wires
and the branch's flavours again on the extracted routes, so that every spare arrives inside the
other registers' spread at SS and at FF (9.3 ps and 7.3 ps inside the nearer edge on tile-34).
``make check-clock-tree`` reports the spares apart and fails the tile on a shared clock cell or a
spare outside the spread. The top's spares stay on the ungated branches, where ten leaf buffers
also clock port registers, so the top does not meet the tile's rule, and the check lists the top's
spares without judging them.

The core clock enters at the middle of the south edge, in the gap between the two middle tiles.
The tree builder builds one tree of SLVT buffers, like the tile's own, from a root beside the port,
which already sits at the die's middle, so each branch runs about half the die's width. The tiles'
clock pins are sinks of that tree with the insertion delay of their timing models, so the builder
balances the top's registers against the tiles' registers and drives the tiles' pins earlier by
about the tiles' own insertion delay. The clock gates' branches are balanced with the rest. The builder
balances on estimated wires only, so the skew grows on the routed wires (15.4 ps at the tree
stage and 32.3 ps routed at the slow corner, run top-43).

The tree clocks every SRAM about 60 ps ahead of the top's registers, because the SRAM's 50 ps
hold would otherwise need a delay cell on each of about 3,800 SRAM inputs at the fast corner. The
tree builder is given that advance as an insertion delay of the SRAM's clock pins, in a copy of
the SRAM's timing view that only the tree stage reads. An advance of 30 ps left one slot's SRAMs
6.7 ps after the earliest register of its tile at the fast corner. Base revision 1's tile tree
spreads its registers over 34 ps at SS, so 35 ps left the SRAMs of five slots up to 9.3 ps after
their tile's earliest register, 45 ps those of six slots up to 6.9 ps after it at FF, and 55 ps
one slot's by 0.1 ps, because the tile pins themselves arrive over 15 ps. The advance is 60 ps,
with the tile's read-data hold budget at 135 ps after the clock (218 ps less 10% and the
advance). The top's share of the write path then exceeds the tile's 360 ps budget by 10 ps,
which the write path's 270 ps of spare time covers.

The port budgets count from the register nearest the mean clock arrival. The platform's Liberty
of the SRAM does not mark it as a macro, so the layout tool counted its clock pins among the
registers and took one, 36 ps ahead of the registers, where the sign-off took a register. The
layout's stages therefore read the SRAM through a copy of its view that marks it as a macro. The
route and ECO stages choose the register again on the extracted routes, and the flow's margins
on the input budgets and on hold are derived in `Flow margins`_.

The tile's timing models carry the sign-off's derates in their setup and hold arcs, so the top
reads a tile's inputs as flat timing does.

The targets against release 1.0's tree were a routed insertion at the slow corner of at most 423
ps, at most 20 ps of skew over the top's and the tiles' registers at both corners, a sign-off
setup margin of at least +40.7 ps and at most 41,219 placed top cells. The builder's tree from the
south-edge port meets the insertion and the cell count and misses the skew and the setup margin.
Against the trunks of releases 1.1 and 1.2 it has both the larger setup and the larger hold
margin at the sign-off; ``runs/top_clock_south.rst`` and ``runs/top_clock_builder.rst`` record them.

Flow margins
~~~~~~~~~~~~

The layout's stages time the top with the router's own extraction and timer, and the sign-off
with OpenROAD's. On the same routed layout the two differ for three reasons, which
``runs/flow_margins.rst`` measures on release 1.3's top (top-45) and on its rebuild (top-46).

* The router's extraction puts less capacitance on the clock trunks and about 6.5% more on signal
  nets. In the flow the clock arrives 12.9 ps earlier on average at SS and 9.6 ps at FF, most of all
  behind the drain's clock gate. On the sign-off's parasitics the two timers agree to 1.0 ps.
* The port budgets count from the register nearest the mean clock arrival. The route and ECO
  stages choose it again once the routed wires are extracted, as the sign-off does, because at the
  start of a stage there are no wires and no fast corner yet.
* The router's timer takes an output's required time from the reference register's early arrival
  in setup and its late arrival in hold, where the sign-off takes the other one. The flow is
  therefore stricter on every output than the sign-off, though not than flat timing.

The flow keeps two margins, each set from the largest gap measured on release 1.3's layout, and
two more for flat timing. The budgets count from the register nearest the mean clock arrival, which
the sign-off takes among the top's registers and the project's flat timing among all registers,
where the tiles' dominate. On release 1.4 that flat reference lay 46.3 ps after the top's mean at
FF, and the flow timed the outputs' hold 46 ps later. Base revision 1's tiles have a tree of their
own and the SRAMs lead by 60 ps, and on its integration build (top-71 to top-73) flat timing read
every core input's hold 11.0 ps below the top's own view at FF and the outputs' setup 19.9 ps below
it at SS. The flow therefore times the core inputs' hold, scan inputs included, 12 ps earlier and
the core outputs' setup 20 ps tighter, and keeps no hold margin on outputs.

.. list-table::
   :header-rows: 1

   * - margin
     - value
     - measured gap
   * - core-clock input budgets (``input_margin``)
     - 8 ps tighter
     - input setup up to 7.7 ps better in the flow (``particle_data[31]``)
   * - hold repair on the routed layout
     - 10 ps
     - hold at FF up to 9.5 ps better in the flow (``u_drain.slot_data[0][84]/D``)
   * - hold of the core-clock inputs (``input_hold_margin``)
     - 12 ps earlier
     - flat timing read every core input's hold 11.0 ps below the top's view at FF (top-71)
   * - setup of the core-clock outputs (``output_margin``)
     - 20 ps tighter
     - flat timing read ``drain_valid`` at -0.6 ps against +19.3 ps in the top's view (top-73)
   * - hold of the core-clock outputs (``output_hold_margin``)
     - none
     - 46 ps on release 1.4, when flat timing's reference lay 46.3 ps after the top's mean at FF
   * - hold repair in the tree stage
     - 10 ps
     - hold at FF up to 7.3 ps better on estimated wires (99th percentile)
   * - inputs' hold kept by the trim's first round
     - 4.2 ps, the ports' 2.1 ps and 2.1 ps more
     - hold moved by up to 2.1 ps when the merged nets were routed again (top-53)
   * - inputs tried by the trim's second round on the routed layout
     - predicted 1.1 ps or better; 2.1 ps kept as measured
     - one merged cell moved hold by -0.30 to +0.76 ps (top-58)

If you change the extraction rules, the clock tree or the drain's clock gating, measure both gaps
again before you trust these values.

The tree stage repairs hold to 10 ps on estimated wires. On release 1.4's first routed top
(top-51), among the 447 endpoints within 20 ps of failing hold at FF at the sign-off, the estimate
read hold better than the sign-off by 7.3 ps at the 99th percentile and by more than 10 ps at two
scan hops from spare flops, whose ungated branch the estimate clocks 24.7 ps later at FF than the
routed wires do. The route stage repairs those two on the extracted wires.

Each repair keeps its margin, so an input can end with a delay cell or two more than its hold
needs. The ECO stage therefore ends by taking surplus cells off the inputs
(``flow/cse_top/port_hold_trim.tcl``). It judges each input on the kit's extraction, which
OpenROAD writes with the kit's rules and the kit's via resistance as the sign-off does, because
the router's extraction misjudges an input's hold by up to 9 ps either way. OpenROAD also times
it, in a session for each mode and corner, as the sign-off does: with both corners in one session
the port budgets count from a reference register that is a compromise between them, which read the
particle inputs' hold 0.22 ps below the sign-off at FF. A first round takes cells out of each
chain, largest first, while hold in every session stays at least 4.2 ps, the ports' margin
(`Port hold margin`_) and the largest change (2.1 ps) that routing the merged nets made. A second
round takes one more cell off each input predicted at 1.1 ps or better, routes and times the
layout, and puts back each cell whose input then reads below the margin; the largest rise that
routing one merged net gave was 0.76 ps. Every tried input is timed again after each round of
putting back, and the stage stops if any timed input ends below the margin. The cell at the port
stays as its buffer. ``runs/input_hold_cells.rst`` gives each input's hold with and without its
smallest remaining cell. The top's hand-off parasitics and the ECO stage's own verdict come from
the same extraction and sessions.

Port hold margin
~~~~~~~~~~~~~~~~

Every port of both levels keeps at least 2.1 ps of hold slack beyond the 8 ps hold uncertainty,
at FF at the sign-off and in the project's flat timing, through the tiles' models and flat. A
metal change can add delay near a port only from the spares beside it, so the hold that a port
has at release must already cover what a later change of the wiring around it can take. Two such
losses have been measured. Routing the trimmed inputs' nets again moved an input's hold by up to
-2.1 ps (top-53), and metal revision 2 moved the clock nets' coupling and with it the particle
inputs' reference register, which took 0.48 ps of hold at SS from ``particle_data[50]`` (the
revision's final stage, ``runs/release_1_5.rst``). The margin is the larger of the two.

The trim's prediction error is not added to the margin. A prediction of an input's hold
without a cell was up to 0.7 ps too high at the sign-off when one cell came off (top-54), and
2.1 ps when several did (top-53), because the merged nets are routed again. The first round
predicts and keeps those 2.1 ps on top of the margin. The second round measures each input on
the routed layout, extracted and timed as the sign-off does, and puts a cell back wherever that
measurement is below the margin, so the figure that the margin is judged on is a measured one.
These sessions and the sign-off read top-58's ``particle_data[23]`` alike (+0.03 ps).

The tile's ports need no cells for the margin: at the sign-off their worst hold at FF is +7.40 ps
(``particle_valid`` to ``idle``) and that of its outputs +47.0 ps (run porthold-1). The top's
worst port reads +2.40 ps at FF (``particle_data[24]``, run porthold-4), and
``runs/input_hold_cells.rst`` lists the inputs that keep a cell for the margin, with their setup.
Flat timing judges the ports at the same margin, but its timer may take another register as the
budgets' reference than the sign-off does, and on the build of porthold-3 it read every particle
input 0.46 ps higher, so the sign-off's figure is the one that the margin is met by.

Register file abstract
~~~~~~~~~~~~~~~~~~~~~~

The platform's abstract of the register file puts its M4 supply stripes, 96 nm wide, 24 nm from
78 of its signal pins, while M4 wants 72 nm beside metal wider than 25 nm. No wire can reach those
pins within the rules, so the flow and the sign-off read a copy of the abstract whose stripes
start at 0.1 um, where the macro's own M4 obstruction starts. The register file has no layout,
so the GDS is the same with either abstract, and its cells in the GDS are empty.

IR drop
~~~~~~~

The static drop of 3% per rail is shared as 1% in the tile and 2% at the top, with 1.2 mW for
each SRAM as an estimate. The sign-off analyses power and drop at the typical corner, so at its
0.70 V the budgets are 7.0 mV in the tile, 14.0 mV at the top and 21.0 mV in all. The top's drop
is measured from its M9 pins and the tile's from its M6 pins, so their sum is the drop from the
top's M9 pins to any cell. The top's mesh of M7, M8 and M9 is sized for the workload's power
(10.9 mW a tile and 26 mW of top cells), and both nets have an M9 strap within 11 um of each end
of the die, where the input stage and the drain's output stage sit. A VDD strap on M7 over the
input stage brings its registers within about 3 um of VDD.

The sign-off's drop analysis has run on the workload's power at both levels. The tile drops
0.58% (4.1 mV, run tile-11). The top drops 1.42% of VDD (9.95 mV) and 1.48% of VSS (10.3 mV, run
top-44), at a leaf of the clock tree and at a tile's supply pins. The grid took three attempts from 3.61% (top-13), which
``runs/top_ir_drop.rst`` records. These figures are estimates, because they rest on the SRAM's
assumed power.

Metal-only changes
------------------

After release, a functional fix must be possible in the metal layers alone, with every cell of the
base in its place. Each level therefore carries spare cells (`Spare cells`_), the tile has spare
pins, and the ID register holds a revision that metal can change. Base revision 1 has no released
metal change, and its trial change of the top (`Making a metal change`_) shows that the base takes
one. Release 1.5 was metal revision 2 of base 0, a change on the routed top of release 1.4.

Spare tile pins
~~~~~~~~~~~~~~~

Every other tile pin is in use, so the tile has two spare inputs (``spare_in``) and two spare
outputs (``spare_out``) on M4 at its east edge, 0.47 to 1.04 um below the pin edge, where the
edge is otherwise free. Each pin is minimum-width M4, 0.2 um long, on one of the tile's M4
tracks. The top places tiles on row pairs of 0.54 um, which are not whole M4 pitches (0.048 um),
so it moves each tile row by up to three row pairs, the south row up and the north row down, to
the first position at which the spare pins land on its own M4 tracks. A wider pin would hold a
track in any position, but a wire that meets it end-on breaks M4's rule that metal shapes be
rectangles. Inside the tile the inputs are not read and stand beside a spare cluster, and each
output is driven from a tie cell through its port buffer, so a fix moves the buffer's input. At the top each tile's inputs are tied low by a tie cell of their own in the
slot channel and the outputs are left open. A gap of 0.756 um follows every tile, the east-most
ones too, and the top reaches the pins through it (`Top outline`_).

Metal revision
~~~~~~~~~~~~~~

Bits 3:0 of the ID register are the metal revision and read 1 in the base, and bits 7:4 are the
base revision, a constant of the RTL (doc/interface.rst). Each metal-revision bit is an instance of
``cse_metal_bit``, which holds a tie-high and a tie-low cell, with the bit's net on one of them.
Synthesis keeps both cells by their keep attributes. Right after global placement, the top's
placement fixes each pair side by side with the cell that reads the bit, beside the AHB-Lite read
mux, in that cell's row. It sets the pair and the reader dont_touch, so that legalization and
repair leave all three where they are. The bit's net then runs within one row, and a change of
the M1 and M2 wiring alone flips the bit. Base revision 0 placed the pair at the readers' mean
position before legalization, which left bits 1 and 3 a row below their readers and bit 2 two
rows below, so metal revision 2 needed M3 to cross the rails for bit 1. The metal-revision check
(``checks/metal_revision``) fails when a pair and its readers stand in different rows, and
release 1.4's placement is its bad case. Equivalence takes each bit as the constant that it
reads. A change inside the tile also changes the top's GDS, so the top's metal revision counts
changes at both levels.

Base digest
~~~~~~~~~~~

A metal-only change is a script on the released routed database of its level, rebuilt by make. If
a rebuild moved one cell, the sign-off's frozen check would still pass against that rebuild while
the new masks no longer fitted the released base. At release a digest of each level's base
layers is therefore committed (every instance's cell type, position and orientation, fill and
spares included), and the change's script first compares the rebuilt database with it and stops
on any difference.

Making a metal change
~~~~~~~~~~~~~~~~~~~~~

A metal change is a level of its own in the Makefile, after the base's last stage. Base revision 1
has one that is never released, the trial change of the top (``flow/cse_top_trial``, ``make
trial``). It flips all four metal-revision bits, so that the ID reads metal revision 14, and it
shows on every build that the base takes a change in M1 and M2 alone.

The change's eco stage reads the rebuilt routed database and compares it with the digest
(``base/cse_top.digest``, or the file that ``TRIAL_DIGEST`` names), and stops on any difference.
It then finds the cells and nets of each edit by query, connects spares and tie cells, and takes
the wiring off every net whose pins changed. Every other signal net is held: its wires and vias
become special wiring of the same shapes, which the router leaves alone and routes beside. The
router then routes the changed nets alone, on the layers that the change may alter (M1 and M2 for
the trial), and their wiring is spliced into the base's DEF. The final stage checks the result
(router violations, opens, placement, grid), writes the database, netlist and GDS, draws the
changed area, and times the changed top and the base in a session for each mode and corner,
endpoint by endpoint.

A released change also carries its RTL and testbench changes as patches that make applies to a
copy of ``rtl/`` and ``tb/``, and synthesis of the patched RTL gives the netlist that its
equivalence compares with the change's. Release 1.5's commit (bc0aea1) holds metal revision 2
in that form. The trial changes nothing but the four bits, so it needs no patch. Its equivalence
would compare its netlist with the base's RTL with ``METAL_REVISION`` set to 14, and it is not
run.

The change's sign-off configuration (``signoff/cse_top_trial.toml``) holds the base layers, pins
and outline and every layer that the change leaves alone under ``[frozen]`` (V2 to M9 for the
trial), with goals of no cell added, removed, moved or resized. ``make trial-frozen`` runs the
sign-off's frozen check on it.

Checks of a metal change
~~~~~~~~~~~~~~~~~~~~~~~~

``make check-trial`` runs the project's own checks of the top that read a layout on the trial in
``build/cse_top_trial``, each by a target of its own (``make check-trial-floorplan`` and so on),
and keeps their results in ``build/cse_top_trial/checks``, so that those of the base stay as they
are. It prints one line a check with its verdict and ends with the count. The trial writes no
views, so the checks that read a netlist or parasitics are run on the base alone.

.. list-table::
   :header-rows: 1

   * - check
     - what it reads of the change
   * - floorplan, SRAM pin reach
     - ``final.def``
   * - spares
     - ``final.def`` and the list of spares that the change uses (``reports/eco.spares.rpt``,
       empty for the trial)
   * - metal revision
     - ``final.def``, which must read 14

Note that the floorplan check judges the layers of the change's new wires from the DEF alone,
because the layer settings that it reads are those of the base's scripts in ``flow/cse_top``.

Spare cells
-----------

A fix after release is made in the metal alone, on the released routed databases, so both levels
carry spare cells that it can wire up. The spares stand in clusters, each with its own tie-low
cell, and every standard cell of a level lies within 20 um of a cluster's centre, so that the wire
from the cell to a spare stays a short one on M2 to M4.

Mix
~~~

A cluster holds the cells of one typical fix: an enable term, a compare bit, a mux leg and a
counter bit with the register behind it.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - count
     - use
   * - ``nand2``
     - NAND2x1
     - 2
     - enable term, carry of the counter bit
   * - ``nor2``
     - NOR2x1
     - 2
     - compare bit joined to its neighbour, enable term
   * - ``inv1``
     - INVx1
     - 2
     - select complement of the mux leg, polarity
   * - ``inv2``
     - INVx2
     - 1
     - a stronger inverter for a longer wire
   * - ``buf2``, ``buf4``
     - BUFx2, BUFx4
     - 1 each
     - repeater or a spare pin's driver
   * - ``ao22``
     - AO22x1
     - 2
     - mux leg with ``inv1`` (ASAP7 has no 2:1 mux), load or hold of the counter bit
   * - ``oa22``
     - OA22x2
     - 1
     - the same in product-of-sums form
   * - ``xor2``
     - XOR2x1
     - 1
     - compare bit or toggle of the counter bit
   * - ``flop``
     - SDFHx1
     - 2
     - the counter bit's register and one pipeline stage

That is 15 cells and a TIELOx1 cell, 7.5 um of row in all, packed into three rows 2.7 um wide. The xp and x1p
sizes are left out because the flow bars them. A cluster takes the threshold flavour (L, R or SL)
that most cells within 10 um of it have.

Every gate input and both flops' D pins are on the cluster's tie cell, and the gate outputs are
open. The gates and the tie cells are locked and dont_touch, so that no repair sizes, buffers or
removes them. The flops are locked too, but not dont_touch, because the tree builder stops at a
dont_touch flop. Each flop's clock pin is put on its clock port's net before the tree stage
(``fabric_clk`` in the cluster at the bus slave, ``core_clk`` elsewhere, never behind a clock gate),
its SE pin on ``scan_en``, and the stitching then puts it into a chain of its own clock. A fix that
uses a flop therefore moves only its D pin, and no chain changes.

The spares are named ``spare_<cluster>_<kind>_<n>`` and ``spare_<cluster>_tie``. At the top each
tile's ``spare_in[b]`` is on a tie cell of its own, ``spare_tile<t>_tie<b>``, in the slot channel by
the tile's spare pins, and ``spare_out`` is open. Inside the tile the cluster ``pins`` stands by
those pins.

Cluster grid
~~~~~~~~~~~~

The clusters are placed by the place stage after the first global placement and before the chains
are stitched (``flow/common/spares.tcl``). They aim at 17.5 um rather than 20 um, because
legalization and repair still move cells afterwards. A cluster goes to the nearest free spot of its
footprint that keeps clear of the macros with their halo (3 um across, 0.54 um along the rows), the
keep-out, the slice columns with a margin of 0.54 um, fixed cells and other clusters.

A channel of height *h* is covered by clusters along its middle at a pitch of at most
2 sqrt(17.5² − (h/2)²) um, about 33 um for the slot channel (11.6 um) and the middle channel
(11.9 um). The clusters that the rules below set are placed first. After them the script takes the
highest cell, then the westernmost, still farther than 17.5 um from every cluster, and places a
cluster at the mean of the uncovered cells within 17.5 um of it, until none is left. Cells that
global placement leaves in the SRAMs' pin channels, where no row runs, are not counted, because
legalization moves them into the channels.

.. list-table::
   :header-rows: 1

   * - level
     - clusters set by rule
     - clusters added
     - spare cells
     - share of the level's cells
   * - tile
     - 1, by the spare pins at the north-east corner
     - 20, in the bands between and below the slice blocks and east of them (x > 102 um)
     - 336
     - 0.9% of 36,916
   * - top
     - 5 along each slot channel, spread over the tile's width so that each group of three SRAMs
       has one beside it, and 1 east of each SRAM row at its middle. 17 along the middle channel,
       the west one at the input block and the east one at the drain output. 1 at the bus slave,
       at the centre of the ``fabric_clk`` registers. 17 along the south strip, whose long nets
       from the bus slave and the clock and scan ports get repair buffers after the clusters are
       placed.
     - the rest, in the north strip at the tiles' scan pins, in the gaps between slot columns and
       by the drain output
     - 94 clusters, 1,504 cells and 16 tile tie cells
     - 3.7% of 41,207

At the top the count comes out above the 1.5 to 2% that was expected, because the top's own cells
lie in long channels and strips 12 um high, which a cluster covers only 33 um along. The 20 um
bound is kept, and the count follows from it. Without the south strip's rule the route stage's
repair left one buffer 28.2 um from every cluster on an earlier build (top-49).

Using and checking the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To use a spare, you take it off its tie net pin by pin, connect the fix's nets to its inputs and its
output, and route the touched nets again. A flop keeps its clock, SE and scan wiring. A tile's spare
input is used by moving it from ``spare_tile<t>_tie<b>`` at the top to the fix's net, and inside the
tile by wiring it to the cluster ``pins``.

``make check-spares-cse_tile`` and ``make check-spares-cse_top`` check a level's routed
``final.def``, or the layout that ``CHECK_DEF`` names. They fail on a cluster whose cells differ
from the mix (a flop may be resized, a gate may not), a spare flop whose clock passes a clock gate
on the way to its port or that stays on the port's own net once the tree is built, a spare flop
that is not in a chain from one ``scan_in`` to the ``scan_out`` of the same index, a cell farther than 20 um from every cluster's centre, a spare more
than 5 um from its cluster's centre, a spare in the keep-out, over a macro or in a slice column,
and any spare pin wired beyond its tie cell, clock, ``scan_en`` and chain. ``make spares-case``
moves a tile cluster into a slice column and wires a spare output onto ``scan_en``, and must see
the check fail.

A metal change uses some spares, and its run names their list in ``SPARES_USED`` (a line a spare
giving its name, cell and origin, in the change's ``reports/eco.spares.rpt``). A listed spare may
then have the change's nets on its gate inputs and output, or on a flop's D and QN. Its cell and
origin must match the list, and a listed flop must still keep its clock, ``scan_en`` and chain.
Every other spare is checked as before. The check fails when a spare is used but not listed, or
listed but unused. The log then counts the spares used and left by kind, for each cluster that the
change touches and for all clusters together. The trial change uses no spare, so its list is
empty. ``make spares-used-case`` runs the check on the trial with two lists written by
``tests/cases/spares_used_list.py``. In the first the list stays empty while one spare gate's input
is moved from its tie onto ``scan_en``, and the check must fail on the list and on that spare's
wiring. The second adds an unused gate to the list and must fail on the list alone. Each case must
fail on exactly its own items and those that already fail on the trial's own run.

The check's log (``build/checks/spares/LEVEL.final.log``) lists each spare flop with its clock
and its chain's ports. On the release build of commit 78ca226 (runs tile-15 and top-59) both checks
pass on the routed layouts. The farthest cell lies 17.0 um from a cluster in the tile and 17.8 um
at the top, and the 42 and 188 spare flops are clocked from their ports through the tree and sit
in the tile's chains 0 to 3 and the top's chains 32 to 35 (two of them on ``fabric_clk`` in chain
35). The share of placed cells is taken from the sign-off's placed cells.
