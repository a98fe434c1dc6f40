Releases
========

Release 1.6
-----------

Release 1.6 of the charge-spreading engine is base revision 1 of both levels, a new set of all
masks. Its RTL holds metal revision 2's fixes of F1 and F2 as ordinary source, and the ID reads
0x4353_4511 (base revision 1, metal revision 1). The tile's spare flip-flops have a clock branch of
their own, the drain's output FIFO is placed in bit slices beside its ports, the SRAMs are clocked
60 ps ahead of the registers that they face, and the ports keep a hold margin of 2.1 ps beyond the
uncertainty (``runs/release_1_6.rst``). Every mask differs from release 1.5's, and so does every
hand-off file.

The whole sign-off of a clean checkout of commit 1f0fabd gave ``SIGNOFF PASS cse_tile`` (26 passed)
and ``SIGNOFF PASS cse_top`` (28 passed), with every project check passing, the trial metal
change's frozen check included (``make signoff``, 24 steps passed, 0 failed, in 59 minutes, runs
tile-35 and top-75). A first clean sign-off, of bcbe61f, failed the tile's netlist checks because a
cell and a net of the spares' clock chain had one name; 1f0fabd renames the nets, and its layouts
are otherwise byte for byte those of bcbe61f. Release 1.6 is commit b6e73e4, which records these runs. On
that build ``signoff run --release`` gives ``SIGNOFF PASS cse_tile`` (27 passed) and ``SIGNOFF PASS cse_top`` (29 passed),
``make check-base-digest`` finds the build equal to the committed digests, and ``make handoff``
writes 26 files and the manifest. Release 1.5 stays buildable from its release commit bc0aea1.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4 and 1.5
     - release 1.6
   * - ID
     - 0x4353_4501
     - 0x4353_4501 / 0x4353_4502
     - 0x4353_4511
   * - tile's sign-off setup at SS / hold at FF
     - +19.0 / +10.3 ps
     - +8.1 / +7.4 ps
     - +22.4 / +10.4 ps
   * - top's sign-off setup at SS / hold at FF (estimate)
     - +19.2 / +11.1 ps
     - +16.1 / +0.03 ps
     - +27.3 / +4.5 ps
   * - top's worst setup path
     - not kept here
     - ``ready_seen`` to ``drain_data[40]``
     - ``drain_ready`` to ``drain_data[108]``
   * - flat timing, setup / hold
     - +13.2 / +10.3 ps
     - +15.8 / +4.0 ps
     - +14.8 / +2.9 ps
   * - tile's insertion / skew at SS
     - not kept here
     - 222 / 8.7 ps
     - 204.6 / 33.4 ps
   * - top's insertion delay at SS, mean of its registers
     - 389.0 ps
     - 376.5 ps
     - 414.4 ps
   * - IR drop of the top
     - 1.42% / 1.48% (VDD / VSS)
     - 1.49% / 1.54% (VDD / VSS)
     - 1.55% (worst rail)
   * - power of the workload, top
     - 199.3 mW
     - 200.0 mW
     - 201.5 mW
   * - placed cells, tile / top
     - 36,573 / 40,050
     - 36,916 / 41,207
     - 37,012 / 42,473
   * - spare clusters, tile / top
     - none
     - 21 / 94
     - 21 / 113
   * - SLVT share, tile / top / flat
     - 11.5% / 11.1% / 11.5%
     - 5.1% / 12.8% / 6.05%
     - 5.07% / 10.36% / 5.74%
   * - coverage of the top, lines / branches
     - not kept here
     - 99.4% / 98.3%
     - 99.4% / 98.3%

Corrections after release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The design of release 1.6 is unchanged by what follows. The tile's sign-off bounded the read-data
hold budget at 160 ps, the figure from before the SRAMs were clocked early, while the tile is
timed against 135 ps. The bound is now 135 ps, and the released tile passes its whole sign-off
against it (tile-36, ``runs/tile_read_data_hold.rst``). The documents of the release misstated
twelve cases, which ``doc/interface.rst``, ``doc/plan.rst`` and ``doc/integration.rst`` now give as
the design behaves (``runs/tile_port_probe.rst``):

* ``bank_rd_data`` arrives no sooner than 135 ps after the edge, not 160 ps.
* The tile's ``particle_ready`` falls at the first edge that samples ``core_rst_n`` low, a
  particle's first bank read comes 32 edges after its transfer (40 at ``POINTS`` = 4), the tile
  takes one particle every 64 / ``POINTS`` cycles, and at ``POINTS`` = 4 the bank pin exceptions
  hold for the tile as a whole.
* The spline weights sum to 65,535 to 65,537.
* A start sampled at the edge that ends the clear starts the frame one edge later than one
  sampled during the clear.
* The first frame after a core reset uses the master copy of the configuration only while the
  ``fabric_clk`` period is at most 20 times the ``core_clk`` period.
* A configuration transfer is open for at most 9 + 2 floor(4 *T*\ :sub:`core` /
  *T*\ :sub:`fabric`) fabric cycles, 13 at the nominal periods, and a held write's data phase
  for two cycles more. A write is held only when a transfer is open in its wait state.
* A data phase is held over a fabric reset only while ``ahb_hready`` stays low, and a COMMAND
  write held over a fabric reset ends with ERROR.

Release 1.5
-----------

Release 1.5 of the charge-spreading engine is metal revision 2 of the top, a change made in metal
alone on the routed top of release 1.4. Its base layers, pins and outline are release 1.4's, and
so is the tile, file for file. The change fixes F1 and F2 of the design review ("Reading of the
control RTL against the interface") and sets the ID's metal revision to 2. The masks M1 to M5 and
V1 to V4 differ from release 1.4's, and V5 to M9 are the same (``runs/release_1_5.rst``).

The whole sign-off of a clean checkout of commit 4091e57 gave ``SIGNOFF PASS cse_tile`` (26 passed),
``SIGNOFF PASS cse_top`` (28 passed, the rebuilt base) and ``SIGNOFF PASS cse_top_m2`` (29 passed,
the revision), with every project check passing on both tops (``make signoff``, runs tile-17, top-62
and m2-5), and ``make ci`` passes on 4091e57 (45 steps, 0 failed). The tile's and the base top's
layouts are byte for byte those of release 1.4, and the revision's digest check passed before it
ran. Release 1.5 is commit bc0aea1, which records these runs. On that build, checked out at bc0aea1,
``signoff run --release`` gives ``SIGNOFF PASS cse_tile`` (27 passed), ``SIGNOFF PASS cse_top`` (29
passed) and ``SIGNOFF PASS cse_top_m2`` (30 passed), and ``make check-base-digest`` finds the tile
and the base top equal to the committed digests.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - ID
     - 0x4353_4501
     - 0x4353_4502
   * - top's sign-off setup at SS / hold at FF (estimate)
     - +16.1 / +0.03 ps
     - +16.1 / +0.03 ps
   * - top's hold at SS
     - +14.7 ps
     - +14.2 ps
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - spare cells used at the top
     - 0
     - 6, in cluster south03
   * - nets rerouted
     -
     - 19
   * - masks that differ
     -
     - M1 to M5, V1 to V4
   * - power of the workload, IR drop VDD / VSS
     - 200.0 mW, 1.49% / 1.54%
     - 200.0 mW, 1.49% / 1.54%
   * - coverage of the top, lines / branches
     - 99.4% / 98.3%
     - 99.4% / 98.3%

``make handoff`` on that build at bc0aea1 wrote 26 files and the manifest, whose last section lists
the layers that the revision changes and compares each top file with release 1.4's. The 17 tile
files, the top's LEF (release 1.4's own file, after a pin-by-pin comparison with the revision's)
and the top's digest keep the checksums that release 1.4 lists below. The other seven are new:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - sha256
   * - ``cse_top/cse_top.fast.spef``
     - ``ab00de627caf08757255b31b547a18cf3bbc749e4e9cf67ec4044526e55d7949``
   * - ``cse_top/cse_top.func.sdc``
     - ``5139b2698b6043aaf1254a82663aa71dc4f711032ce285474eae963ac394ca61``
   * - ``cse_top/cse_top.gds``
     - ``3eae15c74d870f8ff1b63c8d7a82eb928d41733da11c6d2983807ec9185094de``
   * - ``cse_top/cse_top.shift.sdc``
     - ``deb3dc394ad3c4a978f919b96b0cdc45d7a2aa1460930803cbfac288a3e6e1fa``
   * - ``cse_top/cse_top.slow.spef``
     - ``22bda686589d81f27b73aeaabc0883cf29ad04c520616a51597a5ca6b4f1a49a``
   * - ``cse_top/cse_top.supply.v``
     - ``21cce67405733f4288e2ef37738ff6fc22bac950f6fa236ced5c58f20eb8734d``
   * - ``cse_top/cse_top.v``
     - ``8dd10878645aad1dcca36e2e3e9b46d5ba2dabe058e149f8ab6b12c0bf1ac139``

Errata
~~~~~~

Software tells the revisions apart by bits 7:0 of the ID register (0x000): 0x01 in base 0, metal
revision 1 (release 1.4), 0x02 in base 0, metal revision 2 (release 1.5), and 0x11 in base
revision 1, metal revision 1 (release 1.6).

.. list-table::
   :header-rows: 1
   :widths: 6 32 31 31

   * - id
     - base 0, metal revision 1 (ID 0x4353_4501)
     - base 0, metal revision 2 (ID 0x4353_4502)
     - base revision 1, metal revision 1 (ID 0x4353_4511)
   * - F1
     - A fabric reset that asserts in the 2 to 3 fabric cycles before the fabric side sees a
       status request leaves the request open through the reset. When the fabric side leaves
       reset, STATUS bits 2 to 4 and the counters read a snapshot as old as the reset until the
       next snapshot arrives, up to about 28 ns later. Work-around: after a fabric reset, wait at
       least 30 ns (24 ``fabric_clk`` cycles at 1.25 ns) before you read STATUS bits 2 to 4 or the
       counters.
     - The core withdraws the request while it sees the fabric side in reset, so the first
       snapshot after a fabric reset is taken after it, and the fields read 0 until then.
     - Fixed as in metal revision 2, in the RTL. No term of the request's next state is
       redundant, so every stuck-at fault of it can be tested by scan.
   * - F2
     - A dropped particle accepted in the cycle in which a counter clear lands is counted in
       DROPPED but not in PARTICLES, so DROPPED reads one more than the drops that PARTICLES
       counts until the next clear. Work-around: none short of sending no particles while a
       clear is written.
     - DROPPED clears in the cycle of the clear and in the next one, so the two counters count
       the same transfers.
     - Fixed in the RTL. PARTICLES and DROPPED count each transfer at the same edge, the second
       after it, so a clear makes both miss the same transfers. PARTICLES counts one cycle later
       than in base 0.

Release 1.4
-----------

Release 1.4 of the charge-spreading engine is commit 0523d28. It records the clean-checkout runs
of commit 78ca226, whose design prepares the block for changes made in metal alone: spare cells in
clusters at both levels, two spare inputs and two spare outputs on the tile's east edge, and a
metal revision in bits 3:0 of the ID register, which reads 0x4353_4501 as before. Its flow sets
the timing margins from the gaps measured against the sign-off (``runs/flow_margins.rst``), and
its ECO stage takes the inputs' surplus hold cells off, timed by OpenROAD in a session for each
mode and corner, with the last cell of each input tried on the routed layout
(``runs/input_hold_cells.rst``). The whole sign-off of a clean checkout of 78ca226 gave
``SIGNOFF PASS cse_tile`` (26 passed) and ``SIGNOFF PASS cse_top`` (28 passed), with every
project check passing (``make signoff``, runs tile-15 and top-59), and ``make ci`` passes on
78ca226 (29 steps, 0 failed). On that build, checked out at 0523d28, ``signoff run --release``
gives ``SIGNOFF PASS cse_tile`` (27 passed) and ``SIGNOFF PASS cse_top`` (29 passed), and ``make
check-base-digest`` finds the build equal to the committed digests. The runs are in the run
record "Release 1.4: the clean-checkout runs".

Release 1.4 was built twice before: from the design of d1a90e5 (commit 35cd525, runs tile-13 and
top-51) and from that of 952b769 (commit 08d2e9d, runs tile-14 and top-56). Their particle inputs
carried delay cells that the sign-off's hold did not need, so neither is the base for changes in
metal. The tile is the same in all three builds, file for file. At the top the netlist after the
ECO, the GDS, the parasitics and the digest differ, and the LEF is the same.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - 1.4, first build
     - 1.4, second build
     - release 1.4
   * - tile's sign-off setup at SS / hold at FF
     - +19.0 / +10.3 ps
     - +8.1 / +7.4 ps
     - +8.1 / +7.4 ps
     - +8.1 / +7.4 ps
   * - top's sign-off setup at SS / hold at FF (estimate)
     - +19.2 / +11.1 ps
     - +16.1 / +11.8 ps
     - +16.1 / +1.0 ps
     - +16.1 / +0.03 ps
   * - flat timing, setup / hold
     - +13.2 / +10.3 ps
     - +15.3 / +11.2 ps
     - +15.8 / +4.9 ps
     - +15.8 / +4.0 ps
   * - top's insertion delay at SS, mean of its registers
     - 389.0 ps
     - 376.5 ps
     - 376.5 ps
     - 376.5 ps
   * - skew of the top's registers, SS / FF
     - 32.3 / 23.2 ps
     - 25.2 / 17.7 ps
     - 25.2 / 17.7 ps
     - 25.2 / 17.7 ps
   * - IR drop, VDD / VSS
     - 1.42% / 1.48%
     - 1.49% / 1.54%
     - 1.49% / 1.54%
     - 1.49% / 1.54%
   * - power of the workload
     - 199.3 mW
     - 200.1 mW
     - 200.0 mW
     - 200.0 mW
   * - placed cells, tile / top
     - 36,573 / 40,050
     - 36,916 / 41,412
     - 36,916 / 41,213
     - 36,916 / 41,207
   * - hold cells behind the particle ports, with the port buffers
     - not counted
     - 364 on 64 ports
     - 217 on 64 ports
     - 212 on 64 ports
   * - inputs keeping a hold cell that the sign-off's hold at FF was seen to do without
     - not counted
     - not counted
     - 3
     - 0
   * - spare cells, tile / top
     - none
     - 336 / 1,520
     - 336 / 1,520
     - 336 / 1,520
   * - SLVT share, tile / top / flat
     - 11.5% / 11.1% / 11.5%
     - 5.1% / 12.7% / 6.0%
     - 5.1% / 12.8% / 6.05%
     - 5.1% / 12.8% / 6.05%
   * - top outline
     - 551.772 x 260.820 um
     - 551.232 x 260.820 um
     - 551.232 x 260.820 um
     - 551.232 x 260.820 um
   * - mutants at the top, all / control
     - 100% / 100%
     - 100% / 100%
     - 100% / 100%
     - 100% / 100%

Both levels' setup and hold stand more than 2 ps below release 1.3's. The tile's spare flops on
its ungated clock branch cost the particle port its margin, the top's worst setup path runs
145 um from the drain's ready logic to an output register beside its port, and the top's hold is
that of the trimmed inputs, each within one cell of zero (``runs/release_1_4.rst``).

The digests of the base layers are ``base/cse_tile.digest`` (sha256 of its records
``2ad3ed9adec2472d5a1e1efd29c45087cf98187ade3907ae1f0c4582a3514f90``, as in the earlier builds)
and ``base/cse_top.digest``
(``32466e5e95c68696910056e9e645d5f34eb2bc46146e5e0423603bae50ccb16f``). A change in metal on
this release first runs ``make check-base-digest`` on its rebuilt base.

You build the views from a checkout of the release commit with ``make signoff`` (or ``make tile
top``) and then ``make handoff``. The checksums below are copied from the manifest that ``make
handoff`` wrote on that build at 0523d28 (26 files). Against the second build (08d2e9d) the tile's
files, the top's LEF and the top's constraints are the same; the top's netlists, GDS, parasitics
and digest are new.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - sha256
   * - ``cse_tile/cse_tile.digest``
     - ``5043ca2cb14cd6575a0a9a22f5cc7f0019924d45b05262365023e77e6fac7b3f``
   * - ``cse_tile/cse_tile.fast.lib``
     - ``2ceac79e889facf36355b6b66020c3e2bd8538c720d6ebe5daf68458a2e36664``
   * - ``cse_tile/cse_tile.fast.spef``
     - ``feaf78a096381e41f9f5cdb4b3dde1774f62eff124471209647fa06f785c2909``
   * - ``cse_tile/cse_tile.func.sdc``
     - ``cd80f974db0ade2f1bf079df9d791c4f0ab449e91adc37fe640e14ec847b0162``
   * - ``cse_tile/cse_tile.gds``
     - ``c6e3fd12bbe5f583e1e5bcce41efd6499a2dd9f6de76a7a95e88324dd7441de3``
   * - ``cse_tile/cse_tile.lef``
     - ``d3499807b0b1b99b2a602b115ffbdf9c530925148c167f096098952e690f5991``
   * - ``cse_tile/cse_tile.shift.sdc``
     - ``bd839f3a90efbc532e94c1cce320abdf96de96dd205490f923d91380624536b2``
   * - ``cse_tile/cse_tile.slow.lib``
     - ``46fc1aee1352b31bdefe74df102384f781983bdf2fdc68b02da19b854c7dad9e``
   * - ``cse_tile/cse_tile.slow.spef``
     - ``146c758f488ec85fbdbfb281d703edfd3fa26e88c17f512977b57c8889bfcb31``
   * - ``cse_tile/cse_tile.supply.v``
     - ``14b3f01b15ed0756f8ef54a826ab88bea0d949237f3c2cf3f134f8471dca687b``
   * - ``cse_tile/cse_tile.typical.lib``
     - ``743a350717cc875374218ca43d70c6888946b0e9d6c9eafc9173a478cd908150``
   * - ``cse_tile/cse_tile.typical.spef``
     - ``1a9b7f8bace7adbf68f335152e9a621bc0ceae82ee1385ec05d35bed7daa6e0e``
   * - ``cse_tile/cse_tile.v``
     - ``b24fed46a9bf4a3092f2fbdca0c319d672595209f9b58ad481c45810d42933dd``
   * - ``cse_tile/slices/final.slices.rpt``
     - ``0ef440374ff523ae889fb7f7c878793abebb02d3d4ebf01f6bb54774a455f65b``
   * - ``cse_tile/slices/slice_report.tcl``
     - ``f82677f4af17d4f105a28363076d63fab0c093f90cd1d853e966cc11743a0fa4``
   * - ``cse_tile/slices/slices.tcl``
     - ``1c12ae579834e7d8a56a96a3f58f2200fcfb1ea7e9b5d5c328442c35fafdc9a2``
   * - ``cse_tile/slices/slices.tsv``
     - ``4e67bbf637760b77f28770c8df3315880bd257c2219f9adf64a3b10f2d2a7ea7``
   * - ``cse_top/cse_top.digest``
     - ``4eee404f13825e2d53c2fb89a3e360ded6451982eceb5b46fff5ed72e1fc27cd``
   * - ``cse_top/cse_top.fast.spef``
     - ``49ee167b57e51ec18d70aa76dc93c902377b7588b251ed96c5e3b67ce8bdfe6b``
   * - ``cse_top/cse_top.func.sdc``
     - ``300be4d72d292fd024322244e74b59c8a2341c89ce55badb4a5f4a55205090a7``
   * - ``cse_top/cse_top.gds``
     - ``f1f79d404ac26f81468a14f7fdb002ea0b36e127ded2c97bddf6025a4d94bd76``
   * - ``cse_top/cse_top.lef``
     - ``d85eb5ecb859771794bab9cc12dc3518236adf1a4f2459618ba0de8c84036904``
   * - ``cse_top/cse_top.shift.sdc``
     - ``24fd629f8e0b2b9dea2076125d25abd303edb033aef4618fe92eeddf3e5b761c``
   * - ``cse_top/cse_top.slow.spef``
     - ``558565ca08cce06d42abc594685c3dde29c02769ead4634a61c2ce143bb19b2e``
   * - ``cse_top/cse_top.supply.v``
     - ``e92f4ed22a2923182891b4b9f1a637cf3e82846073f512d11cc4e2be8f013a26``
   * - ``cse_top/cse_top.v``
     - ``3c5292dc39ed558cb726401511f127c955750ee2d07eb1dcf1a459233d7613ed``

Release 1.3
-----------

Release 1.3 of the charge-spreading engine is commit c43326a. It holds the design of commit
1e407d2, whose top clocks its core with the tree builder's tree from the port at the middle of the
south edge, in place of release 1.2's trunk, and repairs hold to 10 ps on the extracted routes.
Its flow shares the routed-layout check, the reroute of edits and the channel search between
stages. The whole sign-off of a clean checkout of 1e407d2 gave ``SIGNOFF PASS cse_tile`` (26
passed) and ``SIGNOFF PASS cse_top`` (28 passed), with every project check passing (``make
signoff``, runs tile-11 and top-44), and ``make ci`` passes on 1e407d2 (23 steps, 0 failed). On
that build, checked out at c43326a, ``signoff run --release`` gives ``SIGNOFF PASS cse_tile`` (27
passed) and ``SIGNOFF PASS cse_top`` (29 passed). The runs and their figures are in the run record "Top clock: the tree
builder's tree from the south-edge port", and the excerpts of the reports in "Excerpts of the
sign-off reports of tile-11 and top-44".

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - release 1.2
     - release 1.3
   * - top's sign-off setup at SS
     - +40.7 ps
     - +11.3 ps
     - +8.4 ps
     - +19.2 ps
   * - top's sign-off hold at FF (estimate)
     - +10.8 ps
     - +7.5 ps
     - +8.2 ps
     - +11.1 ps
   * - flat timing, setup / hold
     - +14.0 / +10.3 ps
     - +6.1 / +10.3 ps
     - +7.5 / +5.6 ps
     - +13.2 / +10.3 ps
   * - top's insertion delay at SS, mean
     - 412.4 ps
     - 518.5 ps
     - 436.9 ps
     - 389.0 ps
   * - skew of the top's registers, SS / FF
     - 21.3 / 19.7 ps
     - 16.4 / 16.3 ps
     - 24.0 / 29.4 ps
     - 32.3 / 23.2 ps
   * - IR drop, VDD / VSS
     - 1.39% / 1.48%
     - 1.39% / 1.51%
     - 1.65% / 1.70%
     - 1.42% / 1.48%
   * - power of the workload
     - 201.5 mW
     - 201.5 mW
     - 200.3 mW
     - 199.3 mW
   * - placed top cells
     - 41,219
     - 45,937
     - 38,811
     - 40,050
   * - mutants at the top, all / control
     - 96.7% / 100%
     - 96.7% / 100%
     - 100% / 100% (release run)
     - 100% / 100%

Release 1.0's margins were measured with tile models written at nominal delay, which read the
tiles' inputs up to 22.9 ps better in setup than flat timing; the later releases' tile models
carry the sign-off's derates.

You build the views from a checkout of the release commit with ``make signoff`` (or ``make tile
top``) and then ``make handoff``. The checksums below are copied from the manifest that ``make
handoff`` wrote on that build at c43326a. The tile's files are the same as in release 1.2, and so
is the top's abstract.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - sha256
   * - ``cse_tile/cse_tile.fast.lib``
     - ``1086ad0da39452fb6b22756e21037742d2b0b3b8f82f4182818ebed78539150a``
   * - ``cse_tile/cse_tile.fast.spef``
     - ``3fc8462affc18f7b95fbdc393f5a89cc104131e45afc1efae2c50c0fbcdc6ead``
   * - ``cse_tile/cse_tile.func.sdc``
     - ``476b872bcfd079d004c01935397ebb61b0db95d41be6cb216e20bb468d575374``
   * - ``cse_tile/cse_tile.gds``
     - ``405d5b5387af3933d2f35d9f715649b7159c45c6c57b9519b0713ab50c9050a7``
   * - ``cse_tile/cse_tile.lef``
     - ``3d73efb527b0904ba2937a04928abb13e8605204aea30cae7c65fc371d71d1ab``
   * - ``cse_tile/cse_tile.shift.sdc``
     - ``a2fcbb3bb791b56d7ed633075f837174fd9287558178722e26e04af3f2838434``
   * - ``cse_tile/cse_tile.slow.lib``
     - ``106939fc9151f6464e3f6f66e627296a72b80a24bf83ad7d27ec6f77e259c66e``
   * - ``cse_tile/cse_tile.slow.spef``
     - ``d9d058c4ef678a6b092c0034f43a626e5131d690876f03ba11c638968c78214c``
   * - ``cse_tile/cse_tile.supply.v``
     - ``c55abc44f40fb804a08ddf1751a6cfbf92196447d384e4820c3eef64406c5361``
   * - ``cse_tile/cse_tile.typical.lib``
     - ``87599506f5557d59b28d37f464840b58f8b7e47bfb40d5ee6f0e600ef7052a62``
   * - ``cse_tile/cse_tile.typical.spef``
     - ``1ff472ade956516b912a3be034b9873cab377ab4e79ea0f313b5f3ca4facb6a9``
   * - ``cse_tile/cse_tile.v``
     - ``dc3871b22fdee8bdfbe447018c24f649508e816ec22ede7ce50d68952fe56c35``
   * - ``cse_tile/slices/final.slices.rpt``
     - ``0ef440374ff523ae889fb7f7c878793abebb02d3d4ebf01f6bb54774a455f65b``
   * - ``cse_tile/slices/slice_report.tcl``
     - ``f82677f4af17d4f105a28363076d63fab0c093f90cd1d853e966cc11743a0fa4``
   * - ``cse_tile/slices/slices.tcl``
     - ``1c12ae579834e7d8a56a96a3f58f2200fcfb1ea7e9b5d5c328442c35fafdc9a2``
   * - ``cse_tile/slices/slices.tsv``
     - ``4e67bbf637760b77f28770c8df3315880bd257c2219f9adf64a3b10f2d2a7ea7``
   * - ``cse_top/cse_top.fast.spef``
     - ``c60f548e72ae41e0c1fc1772a2e1bcf62615945ca1e95b8d22603504c1d80996``
   * - ``cse_top/cse_top.func.sdc``
     - ``5910511affc283be157ac2c3e41e806ae3bc5fa1667241d763bdd782d892174f``
   * - ``cse_top/cse_top.gds``
     - ``8a1a17b022903ab97aa3ce699299ab0631c6ce04f8ce068122a3701a8f30566c``
   * - ``cse_top/cse_top.lef``
     - ``869eec0c9640529571aaeb50dac20dbfc21d625ecf9448fc584f099f70a91f57``
   * - ``cse_top/cse_top.shift.sdc``
     - ``e98800fcd5949f99d8cb30b55682425f785f5a15cce96aff5073d8bf87546653``
   * - ``cse_top/cse_top.slow.spef``
     - ``8aaee2d5956f4a1ba942df245f3e9ed6cba1bd682797147452d1a0034b99e581``
   * - ``cse_top/cse_top.supply.v``
     - ``86374604083d8d86420efb3e5759adbd259a6ef92b8da902f86623338cd6b97f``
   * - ``cse_top/cse_top.v``
     - ``f86b950125a35c0f42332a6f01e17fe4b00b553e26b2db170b383add850bdb52``

Release 1.2
-----------

Release 1.2 of the charge-spreading engine holds the design of commit 9731f68, whose top clocks
its core from a port at the middle of the south edge, with the tile's timing models written with
the sign-off's derates, the top's abstract open at the monitor's keep-out and the top bench's
bank-pin check at every bank SRAM. The whole sign-off of a clean checkout of 9731f68 gave
``SIGNOFF PASS cse_tile`` (26 passed) and ``SIGNOFF PASS cse_top`` (28 passed), with every project
check passing (``make signoff``, runs tile-10 and top-39). Release 1.2 is commit 9ba3efa. On that build, checked out at 24b1b4a for the tile and at 9ba3efa
for the top, ``signoff run --release`` gives ``SIGNOFF PASS cse_tile`` (27 passed) and ``SIGNOFF
PASS cse_top`` (29 passed), and ``make ci`` passes on 24b1b4a (23 steps, 0 failed). A first
release run of the top at 24b1b4a failed its record check, because that commit still held release
1.1's recorded figures. The runs and their figures are in the run
record "Top clock: the port at the middle of the south edge", and the excerpts of the reports in
"Excerpts of the sign-off reports of tile-10 and top-39".

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - release 1.2
   * - top's sign-off setup at SS
     - +40.7 ps
     - +11.3 ps
     - +8.4 ps
   * - top's sign-off hold at FF (estimate)
     - +10.8 ps
     - +7.5 ps
     - +8.2 ps
   * - flat timing, setup / hold
     - +14.0 / +10.3 ps
     - +6.1 / +10.3 ps
     - +7.5 / +5.6 ps
   * - top's insertion delay at SS, mean
     - 412.4 ps
     - 518.5 ps
     - 436.9 ps
   * - skew of the top's registers, SS / FF
     - 21.3 / 19.7 ps
     - 16.4 / 16.3 ps
     - 24.0 / 29.4 ps
   * - IR drop, VDD / VSS
     - 1.39% / 1.48%
     - 1.39% / 1.51%
     - 1.65% / 1.70%
   * - power of the workload
     - 201.5 mW
     - 201.5 mW
     - 200.3 mW
   * - placed top cells
     - 41,219
     - 45,937
     - 38,811
   * - mutants at the top, all / control
     - 96.7% / 100%
     - 96.7% / 100%
     - 100% / 100% (release run)

You build the views from a checkout of the release commit with ``make signoff`` (or ``make tile
top``) and then ``make handoff``. The checksums below are copied from the manifest that ``make
handoff`` wrote on that build at 24b1b4a, whose flow and views are those of 9ba3efa. The tile's Liberty models differ from release 1.1's,
because their check arcs carry the derates, and the top's abstract is open at the keep-out.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - sha256
   * - ``cse_tile/cse_tile.fast.lib``
     - ``1086ad0da39452fb6b22756e21037742d2b0b3b8f82f4182818ebed78539150a``
   * - ``cse_tile/cse_tile.fast.spef``
     - ``3fc8462affc18f7b95fbdc393f5a89cc104131e45afc1efae2c50c0fbcdc6ead``
   * - ``cse_tile/cse_tile.func.sdc``
     - ``476b872bcfd079d004c01935397ebb61b0db95d41be6cb216e20bb468d575374``
   * - ``cse_tile/cse_tile.gds``
     - ``405d5b5387af3933d2f35d9f715649b7159c45c6c57b9519b0713ab50c9050a7``
   * - ``cse_tile/cse_tile.lef``
     - ``3d73efb527b0904ba2937a04928abb13e8605204aea30cae7c65fc371d71d1ab``
   * - ``cse_tile/cse_tile.shift.sdc``
     - ``a2fcbb3bb791b56d7ed633075f837174fd9287558178722e26e04af3f2838434``
   * - ``cse_tile/cse_tile.slow.lib``
     - ``106939fc9151f6464e3f6f66e627296a72b80a24bf83ad7d27ec6f77e259c66e``
   * - ``cse_tile/cse_tile.slow.spef``
     - ``d9d058c4ef678a6b092c0034f43a626e5131d690876f03ba11c638968c78214c``
   * - ``cse_tile/cse_tile.supply.v``
     - ``c55abc44f40fb804a08ddf1751a6cfbf92196447d384e4820c3eef64406c5361``
   * - ``cse_tile/cse_tile.typical.lib``
     - ``87599506f5557d59b28d37f464840b58f8b7e47bfb40d5ee6f0e600ef7052a62``
   * - ``cse_tile/cse_tile.typical.spef``
     - ``1ff472ade956516b912a3be034b9873cab377ab4e79ea0f313b5f3ca4facb6a9``
   * - ``cse_tile/cse_tile.v``
     - ``dc3871b22fdee8bdfbe447018c24f649508e816ec22ede7ce50d68952fe56c35``
   * - ``cse_tile/slices/final.slices.rpt``
     - ``0ef440374ff523ae889fb7f7c878793abebb02d3d4ebf01f6bb54774a455f65b``
   * - ``cse_tile/slices/slice_report.tcl``
     - ``f82677f4af17d4f105a28363076d63fab0c093f90cd1d853e966cc11743a0fa4``
   * - ``cse_tile/slices/slices.tcl``
     - ``1c12ae579834e7d8a56a96a3f58f2200fcfb1ea7e9b5d5c328442c35fafdc9a2``
   * - ``cse_tile/slices/slices.tsv``
     - ``4e67bbf637760b77f28770c8df3315880bd257c2219f9adf64a3b10f2d2a7ea7``
   * - ``cse_top/cse_top.fast.spef``
     - ``dd6fb2b31f405da1d9dace1e3d695df1c4dc26f179f5af46103150e734cee19d``
   * - ``cse_top/cse_top.func.sdc``
     - ``a7db72a39ae7e1531697706716c5683247e5b765ea38335df5a4ad90fdca377e``
   * - ``cse_top/cse_top.gds``
     - ``6210232b19587df66a544754b7725cfc1b81e03e071b1319a08e28efda881829``
   * - ``cse_top/cse_top.lef``
     - ``869eec0c9640529571aaeb50dac20dbfc21d625ecf9448fc584f099f70a91f57``
   * - ``cse_top/cse_top.shift.sdc``
     - ``be5479d9c008a9decf693bf115edddaabf1ed0aaf454f13d2787f959c3e2b035``
   * - ``cse_top/cse_top.slow.spef``
     - ``96092dbed69fcd1000e17d0ff6e37241e2955a80e53625fe7a0bdce89f5cca52``
   * - ``cse_top/cse_top.supply.v``
     - ``da6d36eb41db462fdddc20eab1a1e1cd799b32e609bc4500fd5ff0259a5e43af``
   * - ``cse_top/cse_top.v``
     - ``1ac06cd9a5d7d7447bb5693ad3f1c3ba0e55be0d6c0c3ead12d8998bb8ca725e``

Release 1.1
-----------

Release 1.1 of the charge-spreading engine is commit ca3d2fd. It holds the design of
commit ca45c08, whose top clocks its core from a trunk along the middle channel, and the figures
that the whole sign-off of a clean checkout of ca45c08 recorded: ``SIGNOFF PASS cse_tile`` and
``SIGNOFF PASS cse_top``, with every project check passing (``make signoff``, runs tile-9 and
top-29). On that build, checked out at commit dbdf5b9, ``signoff run --release`` gives ``SIGNOFF
PASS cse_tile`` (27 passed) and ``SIGNOFF PASS cse_top`` (29 passed), and ``make ci``
passes on 1989a58 (20 steps, 0 failed). The runs and their figures are in the run record "Top
clock tree: a trunk along the middle channel", and the excerpts of the reports in "Excerpts of
the sign-off reports of tile-9 and top-29".

You build the views from a checkout of commit ca3d2fd with ``make signoff`` (or ``make tile top``) and
then ``make handoff``. The checksums below are copied from the manifest that ``make handoff``
wrote on that build at dbdf5b9. The tile's files are the same as in release 1.0. The top's slow
and fast SPEF differ in the values of one net, by less than 0.2%. ``doc/integration.rst``
describes each view and how to use it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - sha256
   * - ``cse_tile/cse_tile.fast.lib``
     - ``842825492547855892e325e11e9c2a6f284a6527a0b0ae505a4f92793d8eb1b9``
   * - ``cse_tile/cse_tile.fast.spef``
     - ``3fc8462affc18f7b95fbdc393f5a89cc104131e45afc1efae2c50c0fbcdc6ead``
   * - ``cse_tile/cse_tile.func.sdc``
     - ``476b872bcfd079d004c01935397ebb61b0db95d41be6cb216e20bb468d575374``
   * - ``cse_tile/cse_tile.gds``
     - ``405d5b5387af3933d2f35d9f715649b7159c45c6c57b9519b0713ab50c9050a7``
   * - ``cse_tile/cse_tile.lef``
     - ``3d73efb527b0904ba2937a04928abb13e8605204aea30cae7c65fc371d71d1ab``
   * - ``cse_tile/cse_tile.shift.sdc``
     - ``a2fcbb3bb791b56d7ed633075f837174fd9287558178722e26e04af3f2838434``
   * - ``cse_tile/cse_tile.slow.lib``
     - ``76c0cda522157e5b54d88d31297ebb2ea82fbd91cf4d0647ef46ba887548fe80``
   * - ``cse_tile/cse_tile.slow.spef``
     - ``d9d058c4ef678a6b092c0034f43a626e5131d690876f03ba11c638968c78214c``
   * - ``cse_tile/cse_tile.supply.v``
     - ``c55abc44f40fb804a08ddf1751a6cfbf92196447d384e4820c3eef64406c5361``
   * - ``cse_tile/cse_tile.typical.lib``
     - ``d489db80552123bd479cf027fb8b6cbc4cfc204fd19197aac4be898285089ae5``
   * - ``cse_tile/cse_tile.typical.spef``
     - ``1ff472ade956516b912a3be034b9873cab377ab4e79ea0f313b5f3ca4facb6a9``
   * - ``cse_tile/cse_tile.v``
     - ``dc3871b22fdee8bdfbe447018c24f649508e816ec22ede7ce50d68952fe56c35``
   * - ``cse_tile/slices/final.slices.rpt``
     - ``0ef440374ff523ae889fb7f7c878793abebb02d3d4ebf01f6bb54774a455f65b``
   * - ``cse_tile/slices/slice_report.tcl``
     - ``f82677f4af17d4f105a28363076d63fab0c093f90cd1d853e966cc11743a0fa4``
   * - ``cse_tile/slices/slices.tcl``
     - ``1c12ae579834e7d8a56a96a3f58f2200fcfb1ea7e9b5d5c328442c35fafdc9a2``
   * - ``cse_tile/slices/slices.tsv``
     - ``4e67bbf637760b77f28770c8df3315880bd257c2219f9adf64a3b10f2d2a7ea7``
   * - ``cse_top/cse_top.fast.spef``
     - ``1cd18e292aeb559928bd21900d1bd31735533899f48e2f063b8754c860c65cfc``
   * - ``cse_top/cse_top.func.sdc``
     - ``66b743acdf7d77efddcad5eaa5daae630def44b7a6605bde388d7d573ea49cbd``
   * - ``cse_top/cse_top.gds``
     - ``a0f0e67cd41a96e7eeaf15c6e0962afa5c41d4340e1a379d03e7a3abe568c878``
   * - ``cse_top/cse_top.lef``
     - ``2d87c39320251e49d7c308530e6ce6d452a3934e55455003091138194481ad55``
   * - ``cse_top/cse_top.shift.sdc``
     - ``44e1a534f56f7f156a2efe517329f34d9d13223314babaed8cf49ae99861abf6``
   * - ``cse_top/cse_top.slow.spef``
     - ``c41a169811ead2518bddbae4eaa11fd9c594cf08517a790b903f741af5cdd7df``
   * - ``cse_top/cse_top.supply.v``
     - ``69def319deeed03c738689af7ecf21f1ad329b6029a0266ab46e66dc7525eb5b``
   * - ``cse_top/cse_top.v``
     - ``441b859b6b2530c9872c92d9f8af3fe4fcf24bbe71c38e2bb0340f74278a4838``

The open items are those of release 1.0 below, except the last: the top's clock is now the trunk.
Against release 1.0 the trunk gives less skew (16.4 against 21.3 ps at the slow corner) but
about 106 ps more insertion, 29 ps less setup margin at the sign-off (+11.3 ps) and 4,718 more
placed cells at the top.

Release 1.0
-----------

Release 1.0 of the charge-spreading engine is commit fa86dbd. It holds the
design of commit 44bdd36 and the figures that the whole sign-off of a clean checkout of 44bdd36
recorded. Both levels pass: ``SIGNOFF PASS cse_tile`` and ``SIGNOFF PASS cse_top``, with every
project check passing (``make signoff``, runs tile-8 and top-21), and on a checkout of fa86dbd
with the same build ``signoff run --release`` gives ``SIGNOFF PASS cse_tile`` (27 passed) and
``SIGNOFF PASS cse_top`` (29 passed), and ``make ci`` passes (20 steps, 0 failed). The runs, their
figures and the excerpts of the reports are in the run records "Release 1.0: the whole sign-off
from a clean checkout" and "Release 1.0: excerpts of the sign-off reports".

Hand-off views of 1.0
~~~~~~~~~~~~~~~~~~~~~

You build them from a checkout of commit fa86dbd with ``make signoff`` (or ``make tile top``)
and then ``make handoff``, which writes ``build/handoff/`` and its manifest. The checksums below are
copied from the manifest of the release run, written at fa86dbd. The top's slow and fast SPEF are the same file,
because the platform has one set of extraction rules. ``doc/integration.rst`` describes each
view and how to use it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - sha256
   * - ``cse_tile/cse_tile.fast.lib``
     - ``842825492547855892e325e11e9c2a6f284a6527a0b0ae505a4f92793d8eb1b9``
   * - ``cse_tile/cse_tile.fast.spef``
     - ``3fc8462affc18f7b95fbdc393f5a89cc104131e45afc1efae2c50c0fbcdc6ead``
   * - ``cse_tile/cse_tile.func.sdc``
     - ``476b872bcfd079d004c01935397ebb61b0db95d41be6cb216e20bb468d575374``
   * - ``cse_tile/cse_tile.gds``
     - ``405d5b5387af3933d2f35d9f715649b7159c45c6c57b9519b0713ab50c9050a7``
   * - ``cse_tile/cse_tile.lef``
     - ``3d73efb527b0904ba2937a04928abb13e8605204aea30cae7c65fc371d71d1ab``
   * - ``cse_tile/cse_tile.shift.sdc``
     - ``a2fcbb3bb791b56d7ed633075f837174fd9287558178722e26e04af3f2838434``
   * - ``cse_tile/cse_tile.slow.lib``
     - ``76c0cda522157e5b54d88d31297ebb2ea82fbd91cf4d0647ef46ba887548fe80``
   * - ``cse_tile/cse_tile.slow.spef``
     - ``d9d058c4ef678a6b092c0034f43a626e5131d690876f03ba11c638968c78214c``
   * - ``cse_tile/cse_tile.supply.v``
     - ``c55abc44f40fb804a08ddf1751a6cfbf92196447d384e4820c3eef64406c5361``
   * - ``cse_tile/cse_tile.typical.lib``
     - ``d489db80552123bd479cf027fb8b6cbc4cfc204fd19197aac4be898285089ae5``
   * - ``cse_tile/cse_tile.typical.spef``
     - ``1ff472ade956516b912a3be034b9873cab377ab4e79ea0f313b5f3ca4facb6a9``
   * - ``cse_tile/cse_tile.v``
     - ``dc3871b22fdee8bdfbe447018c24f649508e816ec22ede7ce50d68952fe56c35``
   * - ``cse_tile/slices/final.slices.rpt``
     - ``0ef440374ff523ae889fb7f7c878793abebb02d3d4ebf01f6bb54774a455f65b``
   * - ``cse_tile/slices/slice_report.tcl``
     - ``f82677f4af17d4f105a28363076d63fab0c093f90cd1d853e966cc11743a0fa4``
   * - ``cse_tile/slices/slices.tcl``
     - ``1c12ae579834e7d8a56a96a3f58f2200fcfb1ea7e9b5d5c328442c35fafdc9a2``
   * - ``cse_tile/slices/slices.tsv``
     - ``4e67bbf637760b77f28770c8df3315880bd257c2219f9adf64a3b10f2d2a7ea7``
   * - ``cse_top/cse_top.fast.spef``
     - ``e790814e24458fde5902fc54ebc11fc39cd3d1ce660b12cc3373918f48380285``
   * - ``cse_top/cse_top.func.sdc``
     - ``84c54337918f569ddefa6d1c4b03a4b15f376ea76f741882f1f8280c98fee47f``
   * - ``cse_top/cse_top.gds``
     - ``cd7da0cee1158dfc5ff058759037b25a0ec3d7791ddd65322458905d09cb8a36``
   * - ``cse_top/cse_top.lef``
     - ``2d87c39320251e49d7c308530e6ce6d452a3934e55455003091138194481ad55``
   * - ``cse_top/cse_top.shift.sdc``
     - ``57d07e5ac8c803843d000f8086aca70f77e14abe42f58bfcb2b053d4d0243eca``
   * - ``cse_top/cse_top.slow.spef``
     - ``e790814e24458fde5902fc54ebc11fc39cd3d1ce660b12cc3373918f48380285``
   * - ``cse_top/cse_top.supply.v``
     - ``5efb967ef61fd45f6037ea2fd12fe2335206fb1c566f1b949a66e82d4ab594cb``
   * - ``cse_top/cse_top.v``
     - ``88d99c3d4f52c974408ed812b7eed181ab0c03c1a1558130890550dba00d0b3e``

Open items of 1.0
~~~~~~~~~~~~~~~~~

These stand in ``signoff/pending`` with their figures. None of them is a sign-off item.

* The top's aspect is 2.12:1 against about 2:1, and the tile's 2.27:1 against about 1:2.5. Four
  137 um tiles fix the top's width and 62% its height, and wide tiles put the bank pins on the
  long edge.
* One mutant survives at the top (29 of 30 caught): a lane valid bit inverted in a tile's lane
  clock gate enable keeps the gate on, which shows only at the tile's bank pins. The tile's bench
  catches the tile's two such mutants (30 of 30 and 20 of 20), but a release counts no extra
  bench, so the tile's release figures are 96.7% and 95%.
* The flow and the sign-off read a copy of the SRAM's abstract whose supply stripes start at
  0.1 um; the routed M4 at the 5,616 pins beside them ends at the pins' edge.
* The top's abstract obstructs the monitor's keep-out with the rest of its outline; the
  integration notes tell how to cut it.
* The top's clock is the tree builder's below a root placed by script. A trunk placed by script
  was measured and dropped, and the tree's SLVT cells were not tried in LVT.
