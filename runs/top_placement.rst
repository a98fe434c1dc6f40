Top: first placement
====================

Run top-1 placed the top's own cells (2,669 um2) around the eight tiles and 72 SRAMs on a die of
551.772 x 260.820 um (62.0%, 2.12:1). Three causes of slack were found and fixed in the placement
script before the figures in the table:

* The wires were estimated from one average value per layer; with the platform's extraction
  rules the same placement read 70 ps better, so placement now uses those rules.
* Each write-mask half of a bank drives 32 SRAM pins of 5 fF, and repair built chains of ten
  buffers on them (about 450 ps, -50 ps of slack). Each half now gets one strong driver.
* One reset synchronizer gated both ``particle_ready`` at the west edge and ``drain_valid`` at the
  east edge, and either placement left a 270 um detour. The RTL now gives each edge its own
  synchronizer for the gate.

Placed setup was +37.7 ps with TNS 0, and the worst paths were ``u_drain.rd_ptr`` to
``drain_data``, ``u_input.dropped`` to the DROPPED counter, and the frame state to the drain's
write address. Paths into SRAM pins had at least +73 ps, and paths from tile outputs at least
+62 ps. Hold against ideal clocks was -9.2 ps at port inputs, left to the clock tree stage. The
trial route showed no overflow, with the tightest area at 102% in the middle channel near the
drain FIFO.
