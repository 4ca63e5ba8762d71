===================
Sayama-AA interface
===================

Sayama-AA takes tiles of fragments from the rasterizer on the west edge, returns
credits on the same edge, and sends resolved pixels to the frame buffer writer on the
east edge. Error counts are read over an AXI4-Lite port at the north-west. This
document gives everything that can be seen at the pins of ``sayama_aa``, so that you
can verify the block from it. The function behind the ports is in the Sayama-AA
specification.

Ports
=====

Budgets are the external input and output delays in mode ``func``. They count from
the mean clock arrival at the port registers, with an ``sg13g2_buf_4`` driver and a
10 fF load. Minimum input and output delays are 0 ns.

================ ==== ===== ======= ======================================================
port             dir  width clock   budget or timing
================ ==== ===== ======= ======================================================
clk              in   1             8.40 ns period
axi_clk          in   1             16.80 ns period, rises on every other rising edge of
                                    ``clk``
rst_n            in   1             asynchronous, active low, core reset
axi_rst_n        in   1             asynchronous, active low, AXI reset
frag_valid       in   1     clk     5.46 ns
frag_data        in   128   clk     5.46 ns
frag_credit      out  4     clk     5.46 ns, one pulse is one credit of slice ``k``
pix_valid        out  1     clk     3.8 ns
pix_data         out  128   clk     3.8 ns
pix_ready        in   1     clk     3.8 ns
s_axi_awaddr     in   12    axi_clk 8.4 ns
s_axi_awvalid    in   1     axi_clk 8.4 ns
s_axi_awready    out  1     axi_clk 8.4 ns
s_axi_wdata      in   32    axi_clk 8.4 ns, bits 2:0 read at 0x034 and 0x038 only
s_axi_wstrb      in   4     axi_clk 8.4 ns
s_axi_wvalid     in   1     axi_clk 8.4 ns
s_axi_wready     out  1     axi_clk 8.4 ns
s_axi_bresp      out  2     axi_clk 8.4 ns, always OKAY
s_axi_bvalid     out  1     axi_clk 8.4 ns
s_axi_bready     in   1     axi_clk 8.4 ns
s_axi_araddr     in   12    axi_clk 8.4 ns
s_axi_arvalid    in   1     axi_clk 8.4 ns
s_axi_arready    out  1     axi_clk 8.4 ns
s_axi_rdata      out  32    axi_clk 8.4 ns
s_axi_rresp      out  2     axi_clk 8.4 ns, always OKAY
s_axi_rvalid     out  1     axi_clk 8.4 ns
s_axi_rready     in   1     axi_clk 8.4 ns
irq              out  1     axi_clk 8.4 ns, error interrupt, from a register (release 1.1)
test_mode        in   1             static, 1 during scan test
scan_en          in   1             mode ``shift``
scan_in          in   20            mode ``shift``, chains ``4k`` to ``4k+3`` in slice
                                    ``k``, chains 16 to 19 in the top
scan_out         out  20            mode ``shift``, same numbering
================ ==== ===== ======= ======================================================

The fragment link's pins are on the west edge, the pixel link's on the east edge, the
AXI4-Lite port at the west end of the north edge (``irq`` among its pins), the clocks and
resets on the north edge and the test ports on the south edge.

Formats
=======

Fragment (``frag_data``):

======== ================================================================
bits     field
======== ================================================================
3:0      x in the tile
7:4      y in the tile
20:8     tile tag (0 to 6929 are used)
36:21    coverage mask, bit ``s`` is sample ``s``
60:37    depth at the pixel centre, unsigned, smaller is nearer
72:61    slope x, two's complement, depth units per pixel
84:73    slope y, two's complement
108:85   color, red 108:101, green 100:93, blue 92:85
120:109  surface ID
121      ``first``, first fragment of its tile
122      ``last``, last fragment of its tile (both flags may be set)
124:123  slice whose credit the rasterizer spent
127:125  reserved, ignored
======== ================================================================

Pixel beat (``pix_data``). Beat ``k`` of row ``y`` carries the pixels ``x = 4k + p``,
``p`` = 0 to 3.

========================= ==================================================
bits                      field
========================= ==================================================
24p+23 : 24p (p = 0..3)   pixel ``p``, red in the top byte, then green, then
                          blue
108:96                    tile tag
114:109                   beat index ``4y + k`` (0 to 63, raster order)
115                       ``last``, set on beat 63
127:116                   zero
========================= ==================================================

Every tile that opens produces exactly 64 beats. A pixel with no fragment is black.

Fragment link and credits
=========================

A fragment is transferred in every cycle in which ``frag_valid`` is high. There is no
ready. Instead the rasterizer keeps one credit count per slice:

* Every count is 0 while ``rst_n`` is asserted. The rasterizer must clear its counts
  with the same reset.
* After reset each slice grants 32 credits, one per cycle, on its bit of
  ``frag_credit``. The first of them comes no earlier than 256 and no later than 300
  ``clk`` cycles after ``rst_n`` is released.
* Each ``frag_credit[k]`` pulse adds one credit for slice ``k``. A slice returns one
  credit for every fragment that leaves its FIFO.
* The rasterizer spends one credit of the slice that it names in every fragment, and
  sends only with a credit.
* A dropped fragment returns its credit on ``frag_credit`` of the slice that it names,
  unless it was dropped because that slice had no credit in the dispatcher's count. When that slice returns a credit of its own in the same cycle, one pulse is sent at
  once and the other in a later cycle, so no credit is lost.

The dispatcher keeps its own count for each slice. It rises with every credit that
the slice itself returns and falls with every fragment delivered to the slice.
Returned credits of dropped fragments do not enter it, so the dispatcher never lets a
slice's FIFO overflow.

Tile assignment
===============

A tile begins with its ``first`` fragment and ends with its ``last`` fragment.
Fragments of up to four tiles can interleave on the link, each routed by its tag.

The rasterizer and the dispatcher each keep the same free-slice queue and must stay in
step:

1. The queue holds 0, 1, 2, 3 after reset.
2. A ``first`` fragment takes the slice at the queue's head and opens its tag there.
   The rasterizer names that slice in every fragment of the tile.
3. A ``last`` fragment closes its tag, and its slice joins the queue's tail. A
   fragment with both flags does both.

The dispatcher's open-tile table holds one tag for each slice with an open tile. A slice
can already be at the queue's head while it still resolves its previous tile. The new
tile's fragments then wait in its FIFO.

The throughput figure of the specification assumes this send order. The rasterizer
opens a new tile when the queue has a slice and every open tile has sent its ``first``
fragment, so firsts leave in queue order. In every cycle it sends a fragment of the
oldest open tile whose slice has a credit.

Protocol errors
===============

The dispatcher checks every fragment registered at the pin. A fragment is dropped and
counted as one protocol error when any of these holds:

* it is not ``first`` and its tag is not open,
* it is ``first`` and its tag is already open,
* it is not ``first`` and the slice that it names differs from the slice that holds its
  tag,
* the slice that it names has no credit in the dispatcher's count.

A dropped fragment changes neither the queue nor the table. When a ``first`` fragment
is dropped, the rest of its tile is dropped too, because its tag never opens. Every
dropped fragment returns its credit, except one sent without a credit. Such a fragment
spent a credit that the slice never granted, so the rasterizer's count was one too high.
A refund would keep it too high for good, and without one the two counts agree again.

A ``first`` that is not dropped but names a slice other than the queue's head makes the
dispatcher realign, and counts as one protocol error:

* The named slice is taken out of the queue, and the other slices keep their order.
* If the named slice still holds an open tile (its ``last`` was lost), that tile is
  closed in the table and the slice does not rejoin the queue. The slice itself ends
  and resolves the old tile when the new ``first`` reaches it, and its 64 beats leave
  as usual.
* The ``first`` fragment is delivered and opens its tag on the named slice.

A ``first`` that finds no free slice names a slice that holds an open tile, so it is
realigned in the same way. A ``last`` whose flag is lost, or which is dropped and
refunded, therefore costs no more than its own tile and a few counted realigns. A
fragment that never reaches the pins keeps its credit spent until ``rst_n``.

Pixel link
==========

A beat is transferred at every ``clk`` edge at which ``pix_valid`` and ``pix_ready``
are both high. ``pix_valid`` does not depend on ``pix_ready``, and once raised it stays
high with ``pix_data`` unchanged until the beat is transferred. The frame buffer writer
may drive ``pix_ready`` high or low in any cycle. It may wait for ``pix_valid`` before
raising it, and may hold it low for any time. The writer must place each beat by its tag
and index.

Register port
=============

The AXI4-Lite slave handles one transaction at a time. The write address and the write
data may arrive in either order or together. ``bvalid`` rises at the ``axi_clk`` edge at
which the later of the two is accepted (edge A below), and a clear of a counter or of an
interrupt status bit acts at the next ``clk`` edge (A + 1). A read is answered with ``rvalid`` in the cycle after its address is
accepted. Bits 1:0 of an address are ignored. Every response is OKAY.

The 24 error counters and the protocol-error counter are saturating 16-bit counters in
the ``clk`` domain. Error counter ``c = 6*slice + 2*memory + kind`` counts one slice's
events of one memory (0 pool word 0, 1 pool word 1, 2 head) and kind (0 corrected, 1
uncorrectable). Register ``n`` (0 to 11) holds counters ``2n`` and ``2n+1``.

========= ====================================== ======================================
address   bits 15:0                              bits 31:16
========= ====================================== ======================================
0x000     slice 0, pool word 0, corrected        slice 0, pool word 0, uncorrectable
0x004     slice 0, pool word 1, corrected        slice 0, pool word 1, uncorrectable
0x008     slice 0, head, corrected               slice 0, head, uncorrectable
0x00C     slice 1, pool word 0, corrected        slice 1, pool word 0, uncorrectable
0x010     slice 1, pool word 1, corrected        slice 1, pool word 1, uncorrectable
0x014     slice 1, head, corrected               slice 1, head, uncorrectable
0x018     slice 2, pool word 0, corrected        slice 2, pool word 0, uncorrectable
0x01C     slice 2, pool word 1, corrected        slice 2, pool word 1, uncorrectable
0x020     slice 2, head, corrected               slice 2, head, uncorrectable
0x024     slice 3, pool word 0, corrected        slice 3, pool word 0, uncorrectable
0x028     slice 3, pool word 1, corrected        slice 3, pool word 1, uncorrectable
0x02C     slice 3, head, corrected               slice 3, head, uncorrectable
0x030     protocol errors                        0
0x034     interrupt status, bits 2:0             0
0x038     interrupt enable, bits 2:0             0
other     0                                      0
========= ====================================== ======================================

A write to 0x000 to 0x030 clears each half of which at least one byte strobe is set
(``wstrb[1:0]`` for bits 15:0, ``wstrb[3:2]`` for bits 31:16), and its data is ignored. Writes to 0x034
and 0x038 are described under Interrupt. A write to any other address does nothing.
``rst_n`` clears every counter.

A read returns the counters' values at the ``clk`` edge that coincides with the
``axi_clk`` edge at which its address is accepted. A clear takes effect before the
write response is transferred, so every read whose address is accepted after that
sees the cleared value plus later events.

Interrupt
=========

Release 1.1 adds the output ``irq``, so that software need not poll the counters to
notice an upset. Release 1.0 has neither ``irq`` nor the registers 0x034 and 0x038, and
reads them as 0.

======== ====== ============================================================================
register bits   function
======== ====== ============================================================================
0x034    0      corrected event: set when any of the 12 counters of kind 0 takes an event
0x034    1      uncorrectable event: set when any of the 12 counters of kind 1 takes an event
0x034    2      protocol error: set when the protocol-error counter takes an event
0x034    31:3   0
0x038    2:0    enable of the status bit of the same number, read and write
0x038    31:3   0
======== ====== ============================================================================

A status bit is set in the ``clk`` cycle in which a counter of its class takes an event,
also when that counter stays at 0xFFFF. It stays set until software clears it. A write to
0x034 with ``wstrb[0]`` set clears each status bit whose write data bit is 1 and leaves
the others. A write to 0x038 with ``wstrb[0]`` set loads bits 2:0 of the write data into
the enable. An event in the ``clk`` cycle in which a write clears its status bit leaves the
bit set, so that no event is lost. Writes to either address with ``wstrb[0]`` low change
nothing, and neither address clears a counter. Both registers are cleared by ``rst_n``, as the counters are,
and keep their values through ``axi_rst_n``.

``irq`` is the OR of the status bits whose enable is 1. It comes from a register on
``axi_clk``, so it changes only at an ``axi_clk`` edge and never glitches. The timing
from the pins is exact:

* **Event to** ``irq`` **high.** ``irq`` rises at the first ``axi_clk`` edge after the
  ``clk`` edge at which the counter takes the event. That is one ``clk`` cycle later if
  the counter's edge falls between two ``axi_clk`` edges, and two ``clk`` cycles later
  if it is itself an ``axi_clk`` edge.
* **Clear to** ``irq`` **low.** The write that clears the last enabled status bit raises
  ``bvalid`` at edge A, and the bit is cleared at ``clk`` edge A + 1. ``irq`` falls at
  the next ``axi_clk`` edge (A + 2 in ``clk`` edges), which is the earliest edge at which
  the response can be transferred. Once the response is
  transferred, ``irq`` is therefore already low, unless a new event has set an enabled
  bit again.
* **Enable.** A write to 0x038 takes effect on ``irq`` at the same edge, the first
  ``axi_clk`` edge after its ``bvalid`` rises. Setting the enable of a status bit that is
  already set raises ``irq`` there, and clearing it drops ``irq`` there.

A fragment that is registered at the fragment pins at edge ``p`` and is a protocol error
is counted at edge ``p + 2``, so ``irq`` rises three or four ``clk`` cycles after ``p``.

A fault that gives an event at every read, such as a stuck SRAM bit, sets its status bit
again soon after every clear. The interrupt handler should therefore clear the enable of
the class, read the counters, clear the status and enable the class again later.

``irq`` is timed like the register port's outputs: its budget is 8.4 ns on ``axi_clk`` in
mode ``func``, counted from the mean clock arrival at the port registers.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - two fragments on one pixel
     - Processed in arrival order. The second waits at issue, with the fragments behind
       it, until the first's last write. The result equals inserting them one after the
       other.
   * - fragments on different pixels of one tile
     - Processed in arrival order. They overlap in the pipeline, but the result equals
       inserting them one after the other, also when the pool is nearly full.
   * - pool exhausted
     - A pixel with an empty, undamaged list takes an entry while any is free. Any
       other pixel takes one only while free entries outnumber empty lists, and
       otherwise its farthest fragment absorbs the newcomer's samples. With an empty
       list and no entry allowed (only after an uncorrectable event) the fragment is
       discarded.
   * - ``first`` with no free slice, or naming a slice other than the queue's head
     - Realigned as in Protocol errors and counted once.
   * - ``first`` reaching a slice whose tile is still open
     - The slice ends and resolves the open tile and sends its 64 beats, then opens the
       new tile.
   * - beats of two tiles at the pixel port
     - They may interleave in any pattern. Beats of one tile leave in index order. A
       slice's station alternates between its own and the upstream beats when both are
       waiting.
   * - own credit and a returned credit of one slice in one cycle
     - One pulse at once and one in a later cycle, order free.
   * - AXI read and a counter increment in one ``clk`` cycle
     - The read returns the value before the increment.
   * - AXI clear and an increment of one counter in one ``clk`` cycle
     - The counter becomes 1.
   * - AXI read and write requested in one cycle
     - One after the other, order free.
   * - two error events in one cycle
     - Both counted, each in its own counter. A counter takes at most one event per
       cycle, and a lane bit set in one cycle is one event.
   * - counter at 0xFFFF and an event
     - The counter stays at 0xFFFF, and the event sets its status bit.
   * - event of a class counted at the ``clk`` edge at which a clear of its status bit
       acts (A + 1)
     - The bit stays set, and ``irq`` stays or goes high if the bit is enabled. An
       event counted at edge A is cleared with the bit.
   * - events of two classes in one ``clk`` cycle
     - Both status bits are set.
   * - AXI read of 0x034 and an event in one ``clk`` cycle
     - The read returns the status before the event, as for a counter.
   * - write to 0x038 and an event in one cycle
     - The status bit is set. ``irq`` follows the new enable at the first ``axi_clk``
       edge after ``bvalid`` rises.
   * - write to 0x034 or 0x038 with ``wstrb[0]`` low
     - Nothing changes, and the response is OKAY.

Resets
======

Both resets are asynchronous at the pins and are synchronized on their own clocks
inside the block. Both clocks must run during reset. No port accepts a transfer while
the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 12 30 14 44

   * - reset
     - what it does alone
     - minimum length
     - ports during and after reset
   * - ``rst_n``
     - Clears the slices, the dispatcher, the credit counts, the counters and the
       pixel path. The AXI slave keeps running.
     - 8 ``clk`` cycles
     - ``frag_credit`` and ``pix_valid`` are low, fragments are ignored, beats in
       flight are lost. The AXI slave holds ``awready``, ``wready`` and ``arready``
       low, and a response that it has already accepted completes. After release
       each slice waits 256 cycles and then sends its 32 credits. The interrupt
       status, the enable and ``irq`` are cleared at the ``axi_clk`` edge at which the
       counters enter reset. ``irq`` stays low during the reset and after it, until the
       OR of the enabled status bits is 1 again. Because the enable is cleared, software
       must write 0x038 again after a core reset. Write data that the slave has already
       accepted is kept, so a write whose address comes after the reset uses it.
   * - ``axi_rst_n``
     - Clears only the AXI4-Lite slave. The core goes on inserting, resolving and
       counting.
     - 4 ``axi_clk`` cycles
     - Every AXI valid and ready output is low. A transaction in progress is abandoned
       without a response, and its clear or enable write may or may not take effect.
       The interrupt status and enable keep their values, and ``irq`` goes on
       following them during the reset and after it. ``irq`` can therefore be high
       in the first cycle after the release, before the master has written anything.
   * - both
     - Both of the above.
     - the longer of the two
     - Both of the above. ``irq`` is low from the edge at which the counters enter
       reset, and stays low after both releases until the OR of the enabled status
       bits is 1 again.

The error counters and the three AXI ready outputs follow a copy of ``rst_n`` that is
synchronized on ``axi_clk``. They enter reset on the same ``axi_clk`` edge, which is
also a ``clk`` edge, so no register access is taken while the counters are in reset.
The slices and the strips take ``rst_n`` through their own synchronizers on ``clk``
and may enter reset up to three ``clk`` cycles earlier.

A request that the AXI master presents in the first cycle after a reset ends waits
with its valid held until the slave's ready rises, which is at most 4 ``axi_clk``
cycles after the later reset's release. The fragment link is idle after ``rst_n``
until the credits arrive, because the rasterizer's counts start at 0.

Connection rules
================

The chip team must connect the block as follows. The Sayama-AA integration document gives
the outline, pins, power straps, clock figures, scan chains and hand-off views.

* ``axi_clk`` must come from the same source as ``clk``, at half its rate, with each
  rising edge on a rising edge of ``clk``. The constraints assume that the two edges
  coincide at the pins. Any offset must be agreed and entered into the constraints.
* In mode ``shift`` both clock pins take the 25 MHz scan clock.
* ``rst_n`` and ``axi_rst_n`` can be asserted and released at any time, with both
  clocks running, for at least their minimum lengths. The rasterizer's credit counts
  must be cleared with ``rst_n``, and the AXI4-Lite master must be reset together with
  ``axi_rst_n``.
* ``test_mode`` is held at 1 for the whole scan test and at 0 in functional use.
  ``scan_en``, ``scan_in`` and ``scan_out`` connect to the chip's scan controller.
* The frame buffer writer may drive ``pix_ready`` high or low in any cycle.
* The rasterizer needs a credit count of 0 to 32 per slice.

The count of 32 is set by throughput, not by the credit loop. A slice inserts nothing
while it resolves a tile, and its FIFO holds the next tile's first 32 fragments in that
time, so that the rasterizer can go on sending. Eight credits would cover the loop. A fragment launched by the rasterizer is in the
pin register one cycle later (cycle 0 at the block), reaches slice ``k`` in cycle
``k + 1``, at most 4, and leaves the slice's FIFO after the slice's own latency of S
cycles. The credit is at the ``frag_credit`` pin within 3 cycles and is seen by the
rasterizer one cycle later. The whole loop is therefore at most 9 + S cycles, with S
at least 2 (the FIFO write and the departure from the FIFO). The testbench's latency
run (``test=latency``) measures 7, 8, 9 and 10 cycles for slices 0 to 3 from the pin
register to the edge at which the rasterizer samples the credit. With the fragment at
slice ``k`` in cycle ``k + 1`` and the credit at its pin 2 cycles after it leaves the
slice (``make latency-split``), this gives S = 3, and the loop of ``u_slice3`` takes
11 cycles from launch to sampling, against the bound of 12. With C credits a slice can
take ``C / (9 + S)`` fragments per cycle, 0.67 for 8 credits at S = 3, well above the
slice's insertion rate of about one fragment in three cycles.
