=======================
Sayama-AA specification
=======================

Sayama-AA resolves coverage-mask fragments into antialiased pixels for one display
head of the cockpit image generator. It runs at 119 MHz (8.40 ns), the pixel clock of
a 1680x1050, 60 Hz reduced-blanking head, in IHP SG13G2. The chip carries two
instances, one per head.

The rasterizer sends 16x16-pixel tiles on a 128-bit fragment link on the west edge.
Every fragment carries a 16-sample coverage mask, a depth with two slopes, a color and
a surface ID. The block gives each tile to one of four identical slices. A slice keeps
a list of up to eight fragments per pixel, in which every sample belongs to at most one
fragment, and depth-tests the newcomer's samples against the list. When the tile ends,
the slice weights each fragment's color by its sample count and sends four RGB pixels
per beat on a 128-bit link on the east edge. Every SRAM word carries an extended
Hamming SEC-DED code, so that neutron upsets at altitude are corrected or at least
detected, and the error counts are read over a 32-bit AXI4-Lite port.

The ports, formats, protocols and registers are specified in the Sayama-AA interface
document.

Levels
======

The block has two levels. The slice is a hardened partition that is built once and
placed four times, so that one layout, one set of constraints and one sign-off serve
all four positions.

======= ============== ============================ ================= ================= ===============
level   module         instances                    planned size      synthesized       ``cells`` limit
======= ============== ============================ ================= ================= ===============
top     ``sayama_aa``  1                            10,000 cells      3,816 cells       20,000
slice   ``aa_slice``   4, ``u_slice0`` (west) to    15,000 cells and  38,708 cells and  30,000
                       ``u_slice3`` (east)          3 SRAMs           3 SRAMs
======= ============== ============================ ================= ================= ===============

The ``cells`` figure in each level's limits is twice the planned size, and the size check
admits up to 1.5 times that figure (45,000 for the slice). The synthesized counts are those
of the sixth routing run (commit ``4e02cf1``). The
slice is about two and a half times its planned size, because the two walk slots, the pending ring
and the 16 sample evaluators at 8.40 ns take 9,127 registers and the throughput change adds
3,312 more (12,439), and its floorplan is sized from the measured area below.

A slice has no position strap. Each slice takes a fragment when bit 0 of its one-hot
select is set and passes the select on shifted down one place, so identical slices
find their own fragments. Every slice budget assumes the latest arrival and the
earliest requirement over the four positions.

Slice ports
===========

A slice sees only its neighbours. Its west pins face the west strip (``u_slice0``) or the
western neighbour, and its east pins the eastern neighbour or the east strip (``u_slice3``).

==================== ===== ===== =========================================================
port                 dir   width function
==================== ===== ===== =========================================================
``clk``              in    1     core clock
``rst_n``            in    1     asynchronous reset, active low, synchronized inside
``frag_in_data``     in    128   fragment bus from the west
``frag_in_sel``      in    4     one-hot slice select from the west, bit 0 names this slice
``frag_out_data``    out   128   fragment bus to the east, the station's register
``frag_out_sel``     out   4     select to the east, the registered select shifted down
                                 one place, bit 3 low
``pix_in_valid``     in    1     beat from the western neighbour
``pix_in_data``      in    128   beat data from the western neighbour
``pix_in_ready``     out   1     beat taken from the west at this edge, registered
``pix_out_valid``    out   1     beat to the east, registered
``pix_out_data``     out   128   beat data to the east, registered
``pix_out_ready``    in    1     the east takes the beat at this edge
``ret_in``           in    21    return lanes of the three eastern neighbours
``ret_out``          out   28    own lane in bits 6:0, registered, then ``ret_in`` in bits
                                 27:7, passed through without a register
``scan_en``,         in    1, 1  scan shift enable and test mode, low in operation
``test_mode``
``scan_in``,         in,   4, 4  scan chains of the slice
``scan_out``         out
==================== ===== ===== =========================================================

The fragment station registers the select in every cycle and the data only in a cycle
with a select bit set. A fragment on ``frag_in_*`` therefore appears on ``frag_out_*`` one
cycle later with its select shifted, and ``frag_out_data`` keeps its value in every cycle
after one without a select bit, so that the 128 data wires of every feedthrough and
channel toggle only with fragments. A fragment whose bit 0 is set enters the slice's FIFO
as well.

The pixel station takes at most one beat a cycle, and alternates between its own and the
upstream beats when both are waiting. A beat moves when valid and ready are both high at
the edge. ``pix_out_data`` changes only when a new
beat is loaded into the output register, and holds its value while ``pix_out_valid`` is
high and ``pix_out_ready`` low. Upstream beats leave in the order in which they arrived,
never sooner than one cycle after they were taken. ``pix_in_ready`` is a register, so a
beat offered while it is low waits.

After reset a slice returns its 32 credits on bit 0 of its own lane (section Resolve and the tile
sequence). A slice without a tile then sends no beat and returns no event, so its own lane
stays zero. An event from an eastern slice appears on ``ret_out`` in the same cycle as on
``ret_in``, seven bits further up.

Data flow
=========

Fragments enter at the west edge and are registered next to their pins. The west
strip holds the dispatcher, which gives each tile to a free slice and routes the
tile's fragments by tag to that slice. The fragment bus then runs west to east through
all four slices, with one register (the fragment station) in each. Resolved beats run
west to east on the pixel bus, through a skid buffer in each slice, to the east strip.
Credits and error events run east to west on the return lanes to the west strip.

======================== =============================================================
unit (top)               function
======================== =============================================================
``frag_ingress``         pin registers of the fragment link, dispatcher with the
                         free-slice queue, open-tile table and per-slice credit counts
``return_egress``        return-lane registers next to the ``frag_credit`` pins,
                         owed credits of dropped fragments
``err_counters``         24 error counters and the protocol-error counter (clk)
``axi_regs``             AXI4-Lite slave (axi_clk)
``pix_egress``           two-entry skid buffer driving the ``pix_*`` pins
``reset_sync``           reset synchronizers of each strip
======================== =============================================================

============================== =======================================================
unit (slice)                   function
============================== =======================================================
``frag_station``               fragment register of the slice and feedthrough to the
                               east
``frag_fifo``                  32-entry input FIFO, a credit is returned as an entry
                               leaves
``insert_ctrl``                issue with the same-pixel check, head read-ahead,
                               head-valid register, two interleaved walks, unlink,
                               merge, absorb, allocation
``free_map``                   512-bit free map with find-first encoder
``depth_test``                 ``SAMPLES_PER_CYCLE`` sample depth evaluators and
                               comparators, one instance for the walked entries
                               and one for the newcomer
``secded_enc``, ``secded_dec`` extended Hamming (64,57) and (16,11)
``pool_ram``, ``head_ram``     wrappers of ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (two)
                               and ``RM_IHPSG13_1P_256x16_c2_bm_bist`` (one), BIST
                               inputs inactive, ``A_DLY`` tied to 1, bit mask all ones
``resolve``                    list walk at tile end, color weighting, beat
                               packing
``pix_station``                two-entry skid buffer on the pixel bus, merging the
                               slice's beats with the upstream beats
``return_lanes``               own lane register at the west edge, feedthrough of the
                               eastern slices' lanes
``clock_gate``, ``reset_sync`` wrappers of ``sg13g2_slgcp_1`` and of a two-flop
                               reset synchronizer
============================== =======================================================

A slice's return lane has seven bits, each a one-cycle event: credit, pool word 0
corrected, pool word 0 uncorrectable, pool word 1 corrected, pool word 1
uncorrectable, head corrected, head uncorrectable.

Samples and depth
=================

Sample ``s = 4*j + i`` sits in column ``i`` (0 to 3, left to right) and row ``j``
(0 to 3, top to bottom), offset ``((2i-3)/8, (2j-3)/8)`` pixel from the pixel centre.
Bit ``s`` of a mask is sample ``s``. The depth of a fragment at sample ``s`` is
computed exactly as::

    d_s = clamp(depth + ((slope_x*(2i-3) + slope_y*(2j-3)) >>> 3), 0, 2**24 - 1)

The slopes are sign-extended and ``>>>`` is an arithmetic shift, so the division by 8
rounds towards minus infinity. Because the offsets are constants, the products are
shifts and adds. A newcomer N beats an existing fragment E on a sample when
``d_s(N) < d_s(E)``. At equal depth the existing fragment keeps the sample.

List insertion
==============

A slice processes the fragments of a tile in their order of arrival, and the result
equals inserting them one at a time in that order. Insertions of different pixels
overlap in the pipeline but share only the free map and the counters F and L. The list
of a pixel keeps one invariant. Every sample belongs to at most one fragment of the
list.

A newcomer N with mask M and surface S is inserted in two steps. First the whole list
is walked (at most eight entries), and the remaining set R, which starts as M, is
reduced:

* An entry E of the same surface loses nothing. The samples in ``M & ME`` already
  belong to E and leave R without a depth test.
* For an entry E of another surface, each sample in ``M & ME`` is tested. If N is
  strictly nearer, E loses the sample and the sample stays in R. Otherwise the sample
  leaves R.
* An entry whose mask becomes empty is unlinked, and its address returns to the free
  map at once. An entry whose mask changed but is not empty is written back (word 1).

After the walk, R holds exactly the samples that N keeps. The first matching case
applies:

1. R is empty. Nothing more is done.
2. An entry of the same surface is still linked (the first one in walk order). R is
   ORed into its mask (merge). Its depth, slopes and color stay.
3. The list holds fewer than eight entries after the unlinks and an entry may be taken
   (allocation rule below). A new entry with mask R and N's depth, slopes, color and
   surface is linked at the head. Its next pointer is the old first entry, or its own
   address if the list was empty.
4. The list is not empty. The farthest entry absorbs R (R is ORed into its mask, all its
   other fields stay). The farthest entry has the largest stored centre depth, and at
   equal depth it is the first in walk order.
5. Nothing can absorb R (the list is empty and no entry may be taken). The fragment is
   discarded. It is counted only through the uncorrectable event that caused the
   situation.

The merge and the absorb wait for the end of the walk, so the invariant holds after
every insertion and the popcounts of a pixel never add up to more than 16.

Allocation rule
---------------

The free map has 512 bits, all free after reset and at the start of each tile. A
find-first encoder gives the lowest index that is free in the map at the decision.
It follows every take and release of the previous cycle, so allocations can come in
consecutive cycles. The slice keeps two counters, F (free entries, 512 at tile start)
and L (empty lists, 256 at tile start). L counts the pixels of the open tile whose
list is empty and undamaged.

* A pixel whose list is empty and whose head is undamaged may take an entry when
  ``F > 0``. Taking it decrements L.
* Any other pixel may take an entry only when ``F > L``. This includes a pixel whose
  head was uncorrectable, which counts as empty for the walk but not for allocation.
* A list that was present at the head and ends the walk with no entry counts as an
  empty, undamaged list from then on, and L is incremented. This holds when every
  entry was unlinked, and when the list was cut by an uncorrectable word 0 at its
  first entry or after all earlier entries were unlinked (the head is then
  rewritten to empty). The insertion's own allocation then follows the ``F > 0``
  rule and decrements L again.

Free entries are held back for the empty lists, so every undamaged pixel can keep its
first fragment (512 entries exceed 256 pixels). Only damage can make an empty list find
``F = 0``, and then case 5 applies.

Links
-----

A next pointer equal to its own entry's address marks the tail. To unlink an entry,
the predecessor's next pointer, or the head, is rewritten to the unlinked entry's next
pointer. A predecessor that becomes the last entry points to itself, and a list that
empties gets head valid 0. The head of pixel ``(x, y)`` is at head address
``16*y + x``.

Memories and protection
=======================

Each slice has three SRAMs. Both pool words of an entry share one address and are read
and written together. The fields are packed from data bit 0 upwards.

=============== ==================================== ============================== =======
memory          SRAM                                 data bits                      code
=============== ==================================== ============================== =======
pool word 0 (A) ``RM_IHPSG13_1P_512x64_c2_bm_bist``  depth 23:0, slope x 35:24,     (64,57)
                                                     slope y 47:36, next 56:48
pool word 1 (B) ``RM_IHPSG13_1P_512x64_c2_bm_bist``  mask 15:0, color 39:16 (red    (64,57)
                                                     39:32, green 31:24, blue
                                                     23:16), surface 51:40, 56:52
                                                     zero
head            ``RM_IHPSG13_1P_256x16_c2_bm_bist``  pointer 8:0, valid 9, 10 zero  (16,11)
=============== ==================================== ============================== =======

Beside the head SRAM, the slice keeps a head-valid register with one bit for each
pixel of the open tile. It is cleared at reset and in the cycle in which a tile's
resolve ends. Every head write sets the pixel's bit to the valid bit that it writes
(1 when a list is linked, 0 when the list empties). The head word is read only for a
pixel whose bit is set. A pixel whose bit is clear has an empty, undamaged list
without any read, so its head word is never used and may hold anything (an earlier
tile's head or the power-up state).

The memory protection follows "Designing and Testing a Radiation Hardened 8051-like
Micro-controller", section III.B. Every word is encoded when written, and decoded and
corrected when read.

Code
----

A codeword has positions 0 to 63 (0 to 15 for the head), and SRAM bit ``i`` holds
position ``i``. Check bits sit at the power-of-two positions. Data bits fill the other
positions in ascending order, data bit 0 first. Position 0 holds the overall parity.

=============== =================================== ===================================
positions       (64,57) pool words                  (16,11) head
=============== =================================== ===================================
0               overall parity                      overall parity
1, 2, 4, 8      check bits 0 to 3                   check bits 0 to 3
16, 32          check bits 4 and 5                  not present
3               data 0                              data 0
5 to 7          data 1 to 3                         data 1 to 3
9 to 15         data 4 to 10                        data 4 to 10
17 to 31        data 11 to 25                       not present
33 to 63        data 26 to 56                       not present
=============== =================================== ===================================

The check bit at position ``2**k`` makes the XOR of all positions whose index has bit
``k`` set equal to 0. The parity bit then makes the XOR of all bits of the word 0. On a
read, the syndrome is the XOR of the indices of all set positions, and the parity is
the XOR of all bits.

============== ========== ================================================ ================
syndrome       parity     outcome                                          event
============== ========== ================================================ ================
0              0          clean                                            none
any            1          single error at position ``syndrome`` (0 is the  corrected
                          parity bit), corrected
not 0          0          double error, data unusable                      uncorrectable
============== ========== ================================================ ================

Every read of a memory gives at most one event on the slice's own lane, and every
pool read decodes both words. Corrected words are not written back, so a word that
is read twice counts twice. Events of different memories in one cycle are all sent.
Neither an insertion nor resolve reads the head of a pixel whose head-valid bit is
clear, so an error in such a head word gives no event.

Damage rules
------------

A corrected word is used normally and is encoded afresh when any of its fields are
copied into a new word. Only an uncorrectable word is damaged.

* An uncorrectable head makes the list count as empty for the walk. Its old entries
  stay allocated until the tile ends, and the pixel counts as non-empty for
  allocation. A new entry replaces the head and points to itself.
* An uncorrectable word 0 at entry E means that E's fields are not used. The
  predecessor becomes the tail and is rewritten so, or the head is rewritten to empty
  if E was the first entry. E and the entries behind it stay allocated.
* An uncorrectable word 1 at entry E with a good word 0 unlinks E as if its mask were
  empty, and E returns to the free map.
* An uncorrectable pointer is never followed, so no entry is reached through one and
  none is freed through one.
* A walk visits at most eight entries. The eighth is treated as the tail, which bounds
  a list that a miscorrected pointer has closed into a loop.

Resolve and the tile sequence
=============================

A slice handles one tile at a time:

1. After reset the slice waits 256 cycles and then sends its 32 credits, one per
   cycle. No head is written in that time, because reset clears the head-valid
   register. The wait is kept so that the rasterizer's start after reset is the same
   as with a head initialization pass (the credit window of the interface document).
2. A tile opens when its ``first`` fragment is issued. The free map is all free,
   ``F = 512`` and ``L = 256``.
3. The tile's fragments are inserted.
4. The tile ends when its ``last`` fragment has been inserted and all its writes are
   done. It also ends when a ``first`` fragment of a new tile reaches the slice while
   the tile is still open, which only a lost ``last`` can cause. The new ``first``
   then waits in the FIFO.
5. The slice resolves the tile and sends its 64 beats.
6. The head-valid register is cleared, the free map is set all free, ``F = 512`` and
   ``L = 256``, and the next tile can open.

Resolve scans the head-valid bits in raster order, one beat (four pixels) a cycle. A
pixel whose bit is clear resolves to black without a head read. For every other pixel
the head is read and the list walked. No head is cleared, because clearing the
head-valid register at the end of the resolve empties every list. For each color
channel it forms::

    sum = sum over the entries of channel * popcount(mask)
    out = min(255, sum >> 4)

Samples that no fragment owns count as black, and a pixel without a list resolves to
black. An uncorrectable head gives an empty pixel. An uncorrectable word 0 ends the
walk and its entry adds nothing. An uncorrectable word 1 adds nothing and the walk goes
on. Four pixels of one row make a beat. Every tile that opens produces exactly 64
beats, also when it was ended by a new ``first``.

Resolve uses the two walk slots. Each slot keeps one head read in flight and starts
its walk on the captured head when it is free. A slot that has no pixel of its own
column parity left in the beat being scanned may take one from the next beat, and up
to eight beats may be in progress ahead of the beat being sent. Beats still leave in
index order.

Insertion pipeline
==================

Issue takes fragments from the FIFO in order. A separate pending table holds the pixel
of every insertion from issue until its last head or pool write. A fragment whose pixel
is in that table waits at issue, and the fragments behind it wait too. The read of one
insertion therefore never sees a list that another is about to write. The pending
table has one entry for each insertion that can be between issue and its last write.
The throughput model run sets that depth. Six insertion contexts hold the insertions
between issue and decision (eight gave the same workload figure).

An insertion into a pixel whose head-valid bit is clear reads no head and takes no
walk slot. It is decided in issue order like any other, under the ``F > 0`` rule.

The counters F and L take the unlinks and the allocation of each insertion in issue
order. An insertion's allocation decision therefore never counts the unlinks of a
later insertion, and a later insertion that finishes its walk first waits for the
decision of the earlier one. The free map itself takes an entry back in the cycle in
which a walk unlinks it. With insertions overlapping, the lowest free index can
therefore be an entry that a later insertion has unlinked. Only the entry addresses
depend on this, not the pixels.

The list hop is fixed at two cycles:

1. The pool read lands in a capture register next to the DOUT pins.
2. Word 0 is corrected, the next pointer is selected, and the next address is applied
   to both pool SRAMs.

Two walk slots serve only the hop stages. The two walks in flight read the pool on
alternate cycles, and they share the port with the write-backs. The head of the
fragment at the FIFO head is read ahead of issue when its pixel has a list and is not
in the pending table. The walk then starts in the issue cycle with the pool read of
its first entry and holds its slot for two cycles per hop. When no such head is ready
and a slot is free, the head is read in the issue cycle and the walk holds its slot
for that read as well. In the cycle in which the FIFO head issues, the head of the
fragment behind it is read too, when that fragment's pixel has a list, is not in the
pending table and is not the issuing fragment's pixel, when the issuing fragment is
not ``last`` and the next one is not ``first``. No insertion issued before it can
write that head, because issue is in order.

Pool and head writes wait in a write queue of ten commands. Issue's head reads take
the head port ahead of the queue's head writes, and the next fragment's head is read
only in a cycle in which no command writes a head. The walks are held while the
queue, counting the commands still on their way to it, has room for fewer than two. The depth test, the mask update and the write-back follow the
hop in later stages, and the allocation, merge or absorb decision is made after the
last hop of the walk. The newcomer's sample depths are computed by the second
``depth_test`` instance in its slot's next turn after issue.

``SAMPLES_PER_CYCLE`` sets the number of sample evaluators in ``depth_test``. The
planned value is 16 and values from 8 to 16 are accepted. At 16 one entry is tested
per cycle, which keeps up with both walks. Below 16 an entry takes two cycles, so only
one walk can be in flight, and the block is planned at 0.45 fragments per cycle
instead of 0.9. Every value below 16 therefore needs a written reason. Values from
9 to 15 cost more evaluators than 8 and gain nothing.

Below 16 a walk starts only while the other slot is idle, so its entries reach the depth
test every second cycle at most. An entry stays two cycles in token stage one and in the
depth stage. The first cycle tests samples 0 to ``SAMPLES_PER_CYCLE - 1`` and keeps their
results, the second tests the samples above them, and stage three takes the results of
all 16 samples. The newcomer's depths are evaluated in the same two steps and stored for
all 16 samples of its slot.

Throughput
==========

The block must sustain 0.9 fragments per cycle, resolve included, with insertions
walking 1.5 entries on average. The fragment link carries at most one fragment per
cycle, so only 10% is left as slack.

One slice is limited by its pool port and its walk slots:

* The pool does one access per cycle, both words together. An insertion costs about
  1.5 reads and 1.3 writes (the new or merged entry, changed masks, unlinks). New
  entries are linked at the head, so their link update goes to the head SRAM. This
  makes about 3 pool cycles, or 0.33 fragments per cycle per slice.
* A walk whose head was read ahead holds its slot for ``2L`` cycles for L entries
  walked, and an insertion into a pixel without a list holds none. The two slots
  then give one insertion every ``L`` cycles or faster, 1.5 cycles at ``L = 1.5``.
  The pool port is the tighter limit.
* Resolve reads the head only of a pixel with a list and reads the pool once for
  every linked entry, one read a cycle. It is bounded by those pool reads, with a
  floor of 64 cycles (one beat a cycle). On the workload below it takes about 300
  cycles a tile (280 to 350 in each slice).

With tiles of F fragments each and four slices that open their tiles in turn, each
slice spends about ``3F + 300`` cycles per tile, and the block sustains::

    rate = 4F / (3F + 300)

This is 0.9 at ``F = 208`` and reaches the link's one fragment per cycle at
``F = 300``. The figure assumes that no slice sits idle while another holds work.
Tiles served in strict rotation lose this, because with equal tiles all slices then
resolve at once. The dispatcher
therefore gives a new tile to the slice that has been free longest, and the rasterizer
sends the oldest open tile whose slice has a credit (the send order in the interface
document).

Each draw of the throughput workload holds 48 tiles, 29 of 400, 12 of 150 and 7 of 1,100
fragments, in random order, with insertions walking 1.5 entries on average. The tiles' pixels,
masks, depths, surfaces and fragment order are free within the walk bounds below.

============ ================= ==============
tiles a draw fragments a tile  role
============ ================= ==============
29           400               typical
12           150               sparse
7            1,100             heavy
============ ================= ==============

The mean tile has 439.6 fragments, above the 300 at which the formula reaches the
link's limit. The cycle-level model was to show at least 0.95 on this workload before
``insert_ctrl`` was written. It gave 0.822 with the costs of the slice before the
head-valid register, in which a walk held its slot for ``2 + 2L`` cycles and resolve
took about 520 cycles. The head-valid register, the head read-ahead and the resolve
that skips empty pixels were added for that reason.

The testbench's workload run draws each draw afresh from the run's seed (``+seed=N``, 1 by
default) and keeps the interface document's send order. The six draws are sent back to back
without a drain, and a seventh draw, which is not measured, follows the sixth. Each draw's
figure is the number of fragments sent from its first fragment to the first fragment of the
next draw, per 1,000 cycles. That window also counts the last fragments of tiles of the draw
before that are still open. The run prints these figures, with N the draw from 1 to 6:

================================ ==========================================================
figure                           value
================================ ==========================================================
``fragments_per_kcycle_drawN``   fragments sent on the link per 1,000 cycles in the window
                                 of draw N, from its first fragment up to the first
                                 fragment of draw N+1
``walk_length_milli_drawN``      mean walk length of draw N in the reference model, in
                                 thousandths of an entry
``idle_no_tile_drawN``           cycles of the window of draw N in which the link idled
                                 with no tile open
``idle_no_credit_drawN``         cycles of the window of draw N in which the link idled
                                 with tiles open but no credit for their slices
``workload_start_ns_drawN``      time of the first fragment of draw N, where its window
                                 starts
``workload_end_ns_drawN``        time of the first fragment of draw N+1, where the window
                                 of draw N ends
``fragments_per_kcycle_mean``    mean of the six draws' rates
``walk_length_milli_mean``       mean walk length over all insertions of the six measured
                                 draws
``fragments_per_kcycle``         rate of the slowest draw
================================ ==========================================================

Sign-off holds ``bench_fragments_per_kcycle`` to at least 900. Because that figure is the
slowest draw, the limit is judged on every draw and never on a chosen one.

Each draw's mean walk length must lie between 1.45 and 1.65 entries, and the mean over all
insertions of the run must be at least 1.50. The testbench fails a run that breaks either
bound, so a lighter workload cannot raise the figure. The 72 draws of seeds 1 to 12 gave
1.498 to 1.528, so the band trips only when the workload itself changes.

Power is taken from the first draw alone, between ``workload_start_ns_draw1`` and
``workload_end_ns_draw1``. That window holds the sustained rate and leaves out reset, the
head initialization and the drain at the end of the run.

The workload run with seed 1 gives:

===== ========== ========== ========================== ================= ======================
draw  window     fragments  fragments per 1,000 cycles mean walk length  link idle, no credit
      (cycles)   sent                                  (entries)         (cycles)
===== ========== ========== ========================== ================= ======================
1     21,359     20,518     960                        1.523             841
2     21,776     21,259     976                        1.515             517
3     21,400     20,772     970                        1.524             628
4     21,692     21,369     985                        1.506             323
5     22,112     20,977     948                        1.525             1,135
6     20,972     20,461     975                        1.498             511
===== ========== ========== ========================== ================= ======================

The run's figure is therefore 948, and the mean of its draws is 969. Over seeds 1 to 12 the
slowest draw of a run lies between 948 and 965. The link never idles for want of an open
tile, only because the open tiles' slices are out of credits, so the slices set the rate
and not the dispatcher.

With ``SAMPLES_PER_CYCLE`` at 8 only one walk can be in flight. The block is then
planned at the requirement's conservative figure of 0.45.

Latency
=======

A fragment registered at its pin in cycle 0 must reach the farthest slice's input
register (``u_slice3``'s fragment station) no later than cycle 4. A credit leaving
``u_slice3`` must reach its ``frag_credit`` pin within 3 cycles.

=========== ========= ======================================================
stage       cycle     where
=========== ========= ======================================================
pin         0         fragment pin register, west strip
station 0   1         ``u_slice0``, after the dispatch lookup
station 1   2         ``u_slice1``
station 2   3         ``u_slice2``
station 3   4         ``u_slice3``, limit 4
=========== ========= ======================================================

The fragment path has no spare cycle, so the dispatch lookup (tag match, queue head,
credit check and one-hot select) must fit between the pin register and ``u_slice0``'s
station. Every station-to-station path crosses one slice width and one channel in one
cycle.

The credit path has one register stage. Each slice's own lane register sits at its
west edge, and the lanes pass through the western slices without a register. A credit
leaves ``u_slice3``'s lane register in cycle c and is in the register next to the
``frag_credit`` pin in cycle c+1, two cycles inside the limit of 3. The chain through
three slices must fit one cycle:

===================================== ======== ======================================
segment                               budget   slice constraint
===================================== ======== ======================================
own lane, register to west pin        0.6 ns   output delay 7.55 ns
feedthrough, east pin to west pin     1.2 ns   input delay 3.15 ns, output delay
                                               3.8 ns
channel between neighbours            0.05 ns
west strip leg and setup              1.0 ns
===================================== ======== ======================================

The worst chain (from ``u_slice3``) is 0.6 + 3 x 1.2 + 4 x 0.05 + 1.0 = 5.4 ns of the
8.15 ns available (8.40 ns less 0.25 ns uncertainty). The input delay of 3.15 ns is
the latest arrival at any slice's east pin (at ``u_slice0``), and the output delays
cover the longest path left after any slice's west pin. The bus plan is to record
each segment's worst slack from flat timing with extracted parasitics.

The testbench's latency run (``test=latency``) measures the loop from ``frag_data`` to
``frag_credit`` for every slice at the pins: 7, 8, 9 and 10 cycles for slices 0 to 3 from
the pin register to the edge at which the rasterizer samples the credit. The latency split
script (``make latency-split``, and ``make latency-split-routed`` on the routed netlists)
measures the two parts separately: 4 cycles from the pin to ``u_slice3``'s station (limit 4)
and 2 cycles from ``u_slice3``'s lane register to the pin (limit 3), on the RTL and on the
routed netlists of the fifth routing (outline for 52% utilization), whose slices are 113 um
wider than the fourth routing's. The interface document's credit section derives the
slice's own latency from these figures.

Clocks and modes
================

======== ========= ========= =========================================================
clock    func      shift     source
======== ========= ========= =========================================================
clk      8.40 ns   40 ns     pin at the north edge's centre
axi_clk  16.80 ns  40 ns     pin at the north-west, from the chip's clock unit at half
                             the core rate
======== ========= ========= =========================================================

``axi_clk`` rises on every other rising edge of ``clk``. The two clocks are timed as
one synchronous pair, with no clock groups and no asynchronous crossing. The two
modes are ``func`` and ``shift`` (scan shift at 25 MHz). Setup is timed at the slow
corner (1.08 V, 125 C) and hold at the slow and fast corners, with 5% OCV, 250 ps
setup uncertainty and 50 ps hold uncertainty. Every port budget counts from the mean
clock arrival at the port registers.

Paths between the two clocks, in either direction, are timed over one ``clk`` period,
the closest pair of edges. The counter
clear crosses from ``axi_clk`` to ``clk`` as a request that is edge-detected on
``clk`` into a one-cycle pulse.

``clk`` is built as a balanced trunk in the north band, with one branch to each slice's
clock pin on its north edge and one to each strip. ``axi_clk`` drives only the AXI side
at the north-west.

Resets
======

Both resets are asynchronous and active low at the pins. Each is synchronized on its
own clock, for assertion as well as release, by a two-flop ``reset_sync`` in each
slice and each strip. Every internal reset therefore changes on an edge of its own
clock, and each domain sees the other's reset as a timed signal. Slices and strips
leave reset within one cycle of each other. Both clocks must run during reset.

=========== ====================================================== ==================
reset       what it does alone                                     minimum length
=========== ====================================================== ==================
rst_n       clears the slices, the dispatcher, the credit counts,   8 clk cycles
            the counters and the pixel path. Every slice then
            waits 256 cycles and sends 32 credits
axi_rst_n   clears only the AXI4-Lite slave, the core goes on      4 axi_clk cycles
                                                                   (8 clk cycles)
=========== ====================================================== ==================

The minimum for ``rst_n`` covers the synchronizer with the pin's phase (3 cycles), two
``axi_clk`` cycles in which the AXI side sees the core in reset and holds its readies
low (4 cycles), and one spare cycle. The minimum for ``axi_rst_n`` covers its
synchronizer (3 ``axi_clk`` cycles) and one cycle with the slave in reset.

No port accepts a transfer while the logic behind it is in reset. While the core is in
reset, ``frag_credit`` and ``pix_valid`` are low, fragments are ignored, and the AXI
slave holds ``awready``, ``wready`` and ``arready`` low. A response that the slave has
already accepted completes. While ``axi_rst_n`` is asserted every AXI valid and ready
output is low. The port behaviour at each reset is tabled in the interface document.

``test_mode`` at 1 forces every synchronizer output high, so resets stay released in
both modes of scan test.

Scan and clock gating
=====================

Every flop is a scan flop. There are 20 chains, four in each slice (chains ``4k`` to
``4k+3`` in ``u_slice<k>``) and four in the top (chains 16 to 19). Chains are stitched
by location in each slice and in each strip, with lockup latches where a chain crosses
from one clock tree to another. The scan ports are present in the RTL of both levels,
so that the slice's LEF and RTL agree, and their outputs are tied low until scan
insertion connects them. The scan shift simulation will shift a pattern through
every chain at 25 MHz.

Every register group is clock-gated through ``clock_gate``, with the group's load condition
as the gate's enable. Its test enable (``SCE``) is ``test_mode``, which holds every gate open
during scan test. Synthesis adds no clock gates of its own, so a register that the RTL clocks
from ``clk`` or ``axi_clk`` directly stays on the ungated clock, with a hold multiplexer in
front of each flop where it has a load condition.

Only the groups in the table below stay on the ungated clock. They are control state with a
reset, the reset synchronizers and registers that load in every cycle. An instance path begins
with the level's module, and ``*`` stands for any part of one name.

==================================== ====================================== ==============================================
instance                             registers                              reason
==================================== ====================================== ==============================================
``aa_slice.reset_synchronizer``      ``stage_first``, ``stage_second``      reset synchronizer
``aa_slice.fragment_station``        ``sel``                                select with reset, loads in every cycle
``aa_slice.fragment_fifo``           ``write_slot``, ``read_slot``,         pointers and occupancy with reset
                                     ``occupied``
``aa_slice.insertion``               ``t1_valid``, ``t2_valid``,            valid bits with reset, load in every cycle
                                     ``t3_valid``
``aa_slice.insertion``               ``mode``, ``init_count``,              sequencing state with reset
                                     ``credits_left``, ``tile_open``,
                                     ``closing``, ``resolve_start``,
                                     ``phase``
``aa_slice.insertion``               ``slot_state``, ``slot_resolve``,      walk slot state with reset, the address loads
                                     ``slot_first``, ``slot_count``,        in each turn of a walk
                                     ``slot_address``
``aa_slice.insertion``               ``evaluate_delay``, ``early_age``      short delay and age counters with reset
``aa_slice.insertion``               ``context_busy``, ``context_fresh``,   context bookkeeping with reset
                                     ``context_bad``, ``context_tail``,
                                     ``finish_pointer``, ``finish_done``,
                                     ``finish_second``
``aa_slice.insertion``               ``pending_valid``, ``pending_tail``,   pending table pointers and valid bits with
                                     ``pending_head``                       reset
``aa_slice.insertion``               ``prefetch_valid``,                    resolve prefetch flags with reset
                                     ``prefetch_pending``,
                                     ``prefetch_present``
``aa_slice.insertion``               ``queue_count``, ``inflight``,         counters with reset
                                     ``free_count``, ``empty_lists``
``aa_slice.insertion``               ``own_events``                         one-cycle events, load in every cycle
``aa_slice.insertion``               ``listed``                             head-valid flag of each pixel, with reset
``aa_slice.insertion.pool_free``     ``free_bits``                          free map, one flag an entry, with reset
``aa_slice.insertion.command_queue`` ``write_slot``, ``read_slot``,         pointers and occupancy with reset
                                     ``occupied``
``aa_slice.pool_word*``              ``read_last``                          read in flight, with reset
``aa_slice.heads``                   ``read_last``                          read in flight, with reset
``aa_slice.tile_resolve``            ``r1_valid``, ``r2_valid``,            valid bits, scan and send state, beat counters
                                     ``running``, ``done``, ``scan_beat``,  and per-pixel flags, with reset
                                     ``scan_taken``, ``ahead_taken``,
                                     ``walks_open``, ``send_beat``,
                                     ``pixel_done``, ``pixel_black``
``aa_slice.pixel_station``           ``out_valid``, ``skid_valid``,         valid and ready bits with reset
                                     ``up_ready``
``aa_slice.lanes``                   ``own_lane``                           one-cycle events, load in every cycle
``sayama_aa.u_*_reset``              ``stage_first``, ``stage_second``      reset synchronizers of the strips
``sayama_aa.u_frag_ingress``         ``pin_valid``, ``open_valid``,         valid bits, free-slice order and credit counts
                                     ``ahead_*``, ``g_credit[*].count``,    with reset
                                     ``drop_valid``, ``protocol_error``
``sayama_aa.u_frag_ingress``         ``drop_slice``                         two bits that load in every cycle
``sayama_aa.u_return_egress``        ``lanes``, ``frag_credit``             one-cycle events, load in every cycle
``sayama_aa.u_return_egress``        ``g_owed[*].owed``                     owed-credit counters with reset
``sayama_aa.u_err_counters``         ``clear_seen``                         edge detector of the clear request
``sayama_aa.u_axi_regs``             ``state``, ``awready_held``,           transaction state, ready and valid bits with
                                     ``wready_held``, ``arready_held``,     reset
                                     ``address_held``, ``data_held``,
                                     ``s_axi_bvalid``, ``s_axi_rvalid``,
                                     ``clear_request``
``sayama_aa.u_pix_egress``           ``pix_valid``, ``skid_valid``,         valid and ready bits with reset
                                     ``in_ready``
==================================== ====================================== ==============================================

You can check the netlists against this table with ``make check-clock-gates`` after ``make
synth-slice synth-top``. It follows the clock pin of every flop in both synthesized netlists
back through buffers and inverters. A flop whose clock comes from ``clk`` or ``axi_clk``
instead of a clock gate must belong to a group of the table, and every name in the table must
still match such a group. The check fails on either miss and on a netlist that it cannot read.
``make check-clock-gates-selftest`` runs it on a small netlist with an ungated data register,
on which it must fail.

Floorplan
=========

The outline is a rectangle about 2.3 times as wide as tall. The four slices stand in a
row, ``u_slice0`` at the west, with plain channels of at most 20 um between them. The
top's own logic sits in two strips, at the west end and at the east end. Bands of about
30 um above and below the slices carry the clock trunk, the resets and the scan and
test signals.

=========================== ==================== =========================================
item                        size                 from
=========================== ==================== =========================================
slice die                   1,150.08 x 2,283.12  cell and SRAM area at 52% (below)
                            um
slices and channels         4,659.36 um wide     4 x 1,150.08 um + 3 x 19.68 um
top die                     5,371.68 x           2.27 : 1, with the bands
                            2,366.28 um
west strip                  461.28 um            ingress, dispatcher, return egress,
                                                 counters and AXI slave
east strip                  230.88 um            pixel egress
=========================== ==================== =========================================

The outline goals of sign-off follow from the slice's 52% start at the placed cell area of the
throughput RTL: the slice die must stay within 2,640,000 um2 and the top die within
12,780,000 um2. The outline above takes 2,625,771 um2 and 12,710,848 um2.

The strips and the die's 10.08 um edges take the rest of the width. The strips keep the widths
of the first outline, since the top's cells (about 110,000 um2) do not grow with the slices.
The plan's estimates were a 740 x 1,480 um slice core and a 3,540 x 1,540 um outline; the
measured slice area set the sizes above, and the floorplan check scripts report them for each
run.

Slice size
----------

The project counts utilization as standard-cell area over the core less the macros and
their halos, and the slice starts at 52% +- 3 of that. The first outline was sized at the RTL
freeze for 882,000 um2 of placed cells. The throughput change (Throughput section) then added
the 32-entry FIFO, a longer write queue and the next-head read, 3,312 registers and 209,000 um2
of synthesized cells, and that outline started at 66.9% (clean-checkout run of commit 5394aa9).
The outline was therefore sized again from the placed cell area of that run:

* The clean-checkout run placed 1,134,031 um2 of cells (scan flops, ties, taps and repair
  buffers included). At 52% these need 2,180,829 um2 of free core.
* The three SRAMs take 328,300 um2 (two of 784.48 x 191.34 um and one of 236.8 x 118.78 um),
  and with their 10 um halos, clipped at the north edge, 372,222 um2. The core needs about
  2,553,051 um2.
* A core twice as tall as wide then measures 1,129.92 x 2,260.44 um (2,354 sites of 0.48 um
  and 598 rows of 3.78 um), and the die adds 10.08 um at each side and 11.34 um at top and
  bottom: 1,150.08 x 2,283.12 um.

The top takes four slices, three channels of 19.68 um, the two strips and bands of 30.24 um
(8 rows) above and below the slices: a core of 5,351.52 x 2,343.60 um (11,149 sites and 620
rows) and a die of 5,371.68 x 2,366.28 um.

In the fifth routing run the slice placed 1,136,386 um2 of cells, 52.1% of 2,181,923 um2 free
(floorplan check), and read 54.6% routed with the clock tree and hold repair. The top's strips
and bands read 5.6% at placement against a limit of 52%.

Slice placement
---------------

The slice is drawn with north up.

* The two pool SRAMs stand in the north part, turned on their sides, 191 um wide and
  784 um tall. SRAM A (word 0) is at the west in R90, and SRAM B (word 1) is at the
  east in R270, or each in its mirrored form. Their pin edges then face each other
  across one channel of 290 um that opens to the south.
* The channel holds the capture registers, the SEC-DED decoders, the address and
  next-pointer logic and ``depth_test``.
* The head SRAM sits in R0 at the south end of that channel, to one side, with its pins
  on its south edge facing the insertion front end.
* ``insert_ctrl`` and ``resolve`` sit between the channel and the corridor.
* The feedthrough corridor runs west to east in the south part, away from the SRAM
  pins. The fragment station, the FIFO input, the pixel station and the return lanes
  sit on it.

The SRAMs are turned for three reasons. In R0 an SRAM is 784 um wide and does not fit
the plan's 740 um slice. A slice widened for them would either enclose the channel between two
facing SRAMs or split the list pipeline across 1.2 mm. Turned, the SRAMs keep the hop
loop, both read ports and the depth test in one place. Finally, the SRAM supply pins
are Metal4 stripes that run parallel to the SRAM's short side, so in R90 and R270 they
run west to east and the slice's north-south TopMetal1 straps cross them.

Turned SRAMs still block Metal1 to Metal4 over 383 um of the slice's 1,130 um core width and
over the north 784 um of its height. The corridor crosses the slice south of them, so
the feedthrough buses never compete with the hop loop for the space beside the SRAM
pins.

Pins and corridor
-----------------

Fragment, pixel and return-lane pins are on Metal3 and Metal5 on the west and east
edges, within the corridor. Each pin on the east edge sits at the height of the west-edge
pin that it meets on the eastern neighbour (``frag_out_data[i]`` and
``frag_in_data[i]``, ``pix_out_ready`` and ``pix_in_ready``, ``ret_in[i]`` and
``ret_out[i]``), so the top joins neighbours with straight wires across the channels. The west edge carries 290 signal pins and the east
edge 283. At a pitch of 2 um per layer they span about 290 um of each edge, and the
corridor is about 300 um tall. The bus plan gives the exact pin ranges and repeater
layers. The clock and reset pins are on the north edge, where the top's clock trunk and
reset wires arrive from the north band, and the scan and test pins are on the south edge.

At the top, the fragment link's pins are on the west edge at the height of the slices'
fragment rows, and the pixel link's pins are on the east edge at the height of the
pixel rows. The AXI4-Lite port is on the north edge at its west end, the clocks and
resets on the north edge, and the test ports on the south edge.

Layers and power
================

======= ================= ================================== =========== ==========
level   signal layers     grid                               supply pins IR-drop
                                                                         share
======= ================= ================================== =========== ==========
slice   Metal1 to Metal5  Metal1 rails, Metal5 straps (east- TopMetal1   2.0%
                          west), TopMetal1 straps (north-
                          south)
top     Metal1 to         TopMetal2 straps (the chip's),     TopMetal2   1.0%
        TopMetal1         down to the slices' TopMetal1 and
                          to the strips' grid
======= ================= ================================== =========== ==========

The static IR drop is limited to 3% per rail. In a hierarchy the drops of the levels
add, so the limit is shared out as 2.0% inside a slice (from its TopMetal1 pins to its
cells) and 1.0% in the top (from the TopMetal2 straps to the slice pins and the strips'
cells). The slice's TopMetal1 straps connect to the turned SRAMs' Metal4 supply stripes
with via stacks where they cross. The slice's Metal5 straps share Metal5 with the
corridor's buses, so the strap pitch leaves the corridor's pin tracks free. The power
grid run will set strap widths and pitches, and the IR-drop analysis of each level
will give the measured drops.

SRAM read path
==============

At the slow corner ``RM_IHPSG13_1P_512x64_c2_bm_bist`` gives DOUT 6.42 to 6.73 ns after
its clock, 7.07 ns with the 5% derate. Of the 8.15 ns available about 1.1 ns is left
for the capture flop's setup, its wire and the SRAM clock's skew. Each capture flop
must therefore sit within about 50 um of its DOUT pin (the pin's load limit is 64 fF),
and the SRAM's clock must not arrive later than the capture flops' clock. The head SRAM
gives about 5.0 ns. The second hop cycle has over 6 ns for the 64-bit syndrome, the
correction, the next-pointer mux and about 400 um of wire to the address pins. These
figures come from the kit's slow-corner SRAM Liberty. The slice's timing with
extracted parasitics will give the measured slack of both hop cycles.

Verification
============

The reference model and this specification came before the RTL. The tile and credit
protocol and the insertion pipeline are model-checked in Murphi (``make model``). The
message model checks ownership, order, credit conservation and deadlock at the smallest
size at which requests collide. The pipeline model follows one slice cycle by cycle, with
its walk slots, pending table, free map and counters, and only the two stalls stated above
(at issue, and before an allocation decision). The models document gives their findings
and what their sizes leave out.

The self-checking testbench is written from this specification and the interface
document, apart from the RTL. It compares every pixel beat with the reference model.
Its runs are:

=============== =======================================================================
bench run       covers
=============== =======================================================================
workload        seven draws of the tile mix above back to back, throughput figure,
                activity for power
latency         fragment-to-credit loop of every slice, measured at the pins
pixel           ``pix_ready`` held low, toggled, and raised only after ``pix_valid``
insert          a nearer fragment over a full one, old masks of 0xFF00, slopes that
                favour rows 2 and 3 with clamping at both ends, a surface that returns
                after its entry was unlinked, back-to-back fragments on one pixel,
                merge, equal depth, absorb, the
                eight-entry limit, ties and one-unit depth differences at single
                samples over full-range slopes, and the next-head read: three
                fragments on one listed pixel, a pending pixel behind the FIFO head,
                listed pixels at a tile's end and the next tile's start, and a
                nearly full write queue
pool            pool exhaustion with empty lists waiting, full-cover overdraw followed
                by partial fragments, two insertions on a nearly full pool
protocol        each protocol error with its credit returned, a lost ``last``, realign,
                60 refunded drops against the own credits of each slice with 31 of them
                outstanding, then normal traffic, and fragments sent during the head
                initialization after a core reset (dropped, counted, not refunded)
ecc             single and double errors injected in head pointers, next pointers and
                masks through the SRAM wrapper's fault model, single errors at every
                code position of the head and both pool words, damaged heads read in
                every insertion context and by resolve, an uncorrectable head with the
                pool full, damaged heads read ahead of issue, and writes and clears
                across the whole register map
axi             every register, clears against increments, saturation, and requests
                that meet at the port: a write while a read waits for ``rready``, a
                write while a response waits for ``bready``, a read and a write in one
                cycle
reset_core      ``rst_n`` alone at its minimum length, mid-traffic, with every pixel
                station full, in each cycle of an AXI transfer, with an access in the
                first cycle after release
reset_axi       the same for ``axi_rst_n``
reset_both      the same for both resets together, and from random states
irq             the interrupt status, enable and output at the pins, events of two and
                three classes in one ``clk`` cycle, clears and resets
=============== =======================================================================

The insert, pool and ecc runs also run with every slice built at 8 and at 12 samples per
cycle (``make bench-samples``), under a wrapper that sets the width and checks that it
reached each slice's depth test. Sign-off's bench builds the planned 16.

A second testbench (``aa_slice_feed_tb``) drives one slice alone at its own pins, since the
top's pins cannot show a slice's fragment output after ``u_slice3`` or a pixel output that
changes while not valid. With fragments for the other slices, upstream beats under random
back-pressure, random return lanes and resets in mid-traffic, it checks the feedthrough
behaviour of section Slice ports. Its two runs count in the slice's coverage and mutant
checks. They are not run on the netlists and do not count at a release.

Project scripts add the scan shift simulation, a four-state simulation in which no
control output is unknown after reset, flat timing across both levels, the latency
split, and the floorplan, utilization, skew and insertion-delay figures.

RTL freeze
==========

The RTL was frozen at the commit that opened the error counters' clock gates during reset
(``712b121``). A later change to ``rtl/`` needs a reason from a report, a review or a failing
test, given in its commit message and in the run record that follows it. From the freeze
on, continuous integration also runs the coverage check.

These changes followed the freeze:

* The throughput change (next-head read, write queue of ten, FIFO and credits of 32,
  owed-credit counters of 6 bits). Its reason is the workload run's slowest draw of 868
  against the limit of 900 under the drained measure of that time, and its record is the
  run record Throughput over six workload draws.
* The error interrupt (section Error interrupt).
* The depth test of every sample below 16 samples per cycle (section Insertion pipeline)
  and a clock gate on every data register group (section Scan and clock gating). Their
  reasons are the insert run with the slices at 8 and 12 samples per cycle, which got
  pixel 2 of its first case wrong, and the clock-gate check, which found data registers on
  the bare clock. Their record is the run record Sixth routing.

Error interrupt
===============

The block has one level-sensitive interrupt output, ``irq``, for error events, with an
interrupt status register at 0x034 and an interrupt enable register at 0x038. Their
function, timing at the pins and behaviour at resets are given in the interface
document, section Interrupt.

==================== ============ ========= ====================================================
register             unit         clock     written by
==================== ============ ========= ====================================================
status, 3 bits       err_counters clk       the event classes (set) and the clear request
                                            (clear, one bit of the clear mask each)
enable, 3 bits       axi_regs     axi_clk   a write to 0x038 with ``wstrb[0]``
``irq``              axi_regs     axi_clk   the OR of the enabled status bits
write data, 3 bits   axi_regs     axi_clk   write data that arrives ahead of its address
==================== ============ ========= ====================================================

The status sits beside the counters because an event is a one-cycle pulse on ``clk``,
which a register on ``axi_clk`` could miss. Its clear travels with the counters' clear
mask (three more bits), so a clear of the status takes effect one ``clk`` cycle after the
write is accepted, as a counter's clear does. The status, the enable and ``irq`` reset
with the copy of ``rst_n`` that is synchronized on ``axi_clk``, so all three enter reset at
the edge at which the counters do. The held write data has no reset, as the held address
and strobes have none, so a write whose halves straddle a core reset completes with its
own data. Each new
register group has its own ``clock_gate``, and the gates of the status, enable and
``irq`` open during reset, as the counters' gates do. The new flip-flops are scan flops
and join the top's chains in the west strip, with lockup latches where a chain changes
clock.

Fill and density (release 1.2)
==============================

The fill and the timing views of release 1.2 were designed and built on release 1.1's
layouts, and ``make fill`` runs them at commit ``674beee``. They are not part of the build
of the present layouts, which carry no fill and hand off the timing views that the layout
flow writes.

Release 1.2 adds metal, Activ and GatPoly fill to the routed slice of release 1.0 and to the
changed top of release 1.1, so that the block meets the kit's density rules. The fill adds
shapes only. No cell, pin, placement, clock-tree net or signal wire changes, and the DEF of
each filled level equals its start DEF outside its FILLS section. Each level is filled in its
own top cell, and the top's GDS merge takes the filled slice, so every slice position
carries the slice's own fill.

Layers
------

Metal fill goes on every layer that a level routes on or carries its grid on, and Activ and
GatPoly fill go in the free core, outside every cell.

======= ============================== ===================================================
level   metal fill                     layers that the level owns
======= ============================== ===================================================
slice   Metal1 to TopMetal1            signals on Metal1 to Metal5, grid on Metal5 and
                                       TopMetal1
top     Metal1 to TopMetal1 outside    signals up to TopMetal1 outside the slices, the
        the slices, TopMetal2 across   chip's TopMetal2 straps across the whole die
        the whole die
======= ============================== ===================================================

TopMetal2 belongs to the top. The slice's abstract blocks Metal1 to TopMetal1 only, and the
top's TopMetal2 straps cross the slices, so the top fills TopMetal2 over the slices as well
and the slice carries none. The straps alone would give 16.7% over the slices and about 24%
over the die, short of the kit's 25%. Metal fill is held in each level's database and written
into its DEF. Activ and GatPoly fill are in the GDS alone. The top's free core takes Activ fill
only: its Activ is close to the 35% minimum, and its GatPoly, at about 24% without fill, is well
above the 15% minimum.

Fill shapes
-----------

=========================== ====================================== ===========================
fill                        shapes                                 spacing to other fill and
                                                                   to other shapes
=========================== ====================================== ===========================
Metal1 to Metal5            squares of 5, 4, 3, 2, 1.5 and 1 um,   0.45 um (kit: 0.42 um)
                            bars of 2 x 5 and 1 x 5 um along the
                            layer's direction, 1 x 3 um
TopMetal1, TopMetal2        squares of 10, 7.5 and 5 um            3.2 um (kit: 3.0 um)
Activ                       squares of 4.8, 3.0, 2.0 and 1.2 um    0.6 um to Activ fill
GatPoly                     squares of 4, 2 and 1 um               1.0 um to GatPoly fill,
                                                                   1.1 um to Activ fill
=========================== ====================================== ===========================

Larger shapes are placed first, and smaller ones take what is left. Every shape lies on the
kit's 5 nm grid and within its widths of 1 to 5 um for metal, Activ and GatPoly fill and 5 to
10 um for top-metal fill.

Keep-outs
---------

================================ ============================= ===============================================
keep-out                         size                          reason
================================ ============================= ===============================================
slice SRAMs, all metal fill      outline and the 10 um         The halo carries the list-hop wires and the
                                 placement halo                SRAMs' pin access.
slice SRAMs, Activ and GatPoly   2 um from the outline         The kit asks 1.5 um from a PWell block edge and
                                                               1.1 um from GatPoly and contacts. The halo
                                                               beside each SRAM takes GatPoly fill.
slices at the top, Metal1 to     outline and 1 um              Each slice is filled at its own level.
TopMetal1
slices at the top, Activ and     2 um from the outline         as for the SRAMs
GatPoly
pins of the level and of its     2 um around each pin shape    keeps the wire ends and vias at the slices'
blocks                           on its layer                  edge pins and at the SRAM pins free
clock nets                       1 um beside every wire and    Fill beside a clock wire adds capacitance to
                                 via                           a tree that was balanced without it.
nets on the pool SRAMs' pins     1 um beside every wire and    The list hop has about 1.1 ns of margin after
                                 via                           the SRAM read (section SRAM read path).
die edge                         1 um, or the layer's fill     keeps the slice's fill off the top's wires
                                 spacing where that is wider   that end at the slice's edge, such as the
                                 (3.2 um on TopMetal1 and      clock taps on TopMetal1 1.7 um outside it
                                 TopMetal2)
cells, Activ and GatPoly         1.2 um from every cell        No device layer may lie over a cell. The kit
                                 outline                       asks 1.1 um to GatPoly and contacts and 1.0 um
                                                               to NWell.
================================ ============================= ===============================================

All other metal keeps 0.45 um from the fill. The spacing beside clock and list-hop nets is
1 um, because at 2 um the slice's Metal2 fill fell short of the 35% minimum.

Extraction and timing
---------------------

Sign-off's extraction leaves the fill out: a DEF with 705,421 fill shapes on the slice
extracted to the same parasitics as the unfilled DEF. Sign-off's slack of a filled level is
therefore that of the unfilled layout. The fill's effect is bounded apart by an extraction of
the filled DEF with the same rules, in which every fill shape is a grounded wire. Grounded fill
loads a wire more than floating fill does, but it also delays the capture clocks, so neither
extraction bounds every path alone. Each check is therefore judged with both, the unfilled
and the grounded-fill parasitics, and the worse slack counts: setup and hold of both levels
in both modes at the three corners, and flat timing of both levels over every bus segment at
the slow and fast corners.

Density
-------

The kit's density rules are judged on each level's merged GDS, the slice with its SRAMs and
the top with its four filled slices. Every global rule (Activ 35% to 55%, GatPoly at least 15%,
Metal1 to Metal5 35% to 60%, TopMetal1 and TopMetal2 25% to 70%) and every local rule (800 x
800 um windows, Activ 25% to 65%, Metal1 to Metal5 25% to 75%) must hold at the top. At the
slice the same rules must hold except the TopMetal2 rule, which the top judges.

Each filled level must pass DRC with the kit's extra rules, LVS and, at the top, the stricter
antenna check of its merged GDS. Its sign-off configuration holds a frozen table whose start
is the released DEF, with no cell added, removed, moved or resized and no signal net rerouted.

Sign-off judges density where its density input holds the level's whole layout. At the top
that input is the merged GDS with the four filled slices in it, so the top's sign-off
configuration sets the density rules. The slice's holds no TopMetal2, which the top fills, so
the slice's configuration leaves them out, and the project's density check runs the kit's
deck on the slice's merged GDS and judges every rule but TopMetal2's.

Timing views (release 1.2)
==========================

Each level's Liberty views carry the wires' delays, in the clock tree as well as on the data
paths, at the three corners and in both modes (functional and scan shift). Read back in a
wrapper with the hand-off constraints of its corner, no port arc of a view may read more than
5 ps more slack than the netlist with its parasitics (optimistic), or more than 25 ps less
(pessimistic). The top's reference is flat timing of both netlists. The top's sign-off times
the slices by these views.
