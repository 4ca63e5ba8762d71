Protocol and performance models
===============================

Two Murphi models check the tile and credit protocol and the insertion pipeline of a slice before
their RTL is written, and a cycle-level model gives the fragment rate on the testbench's workload.
You run all three with ``make model``. The target runs outside CI. It needs the ``rumur`` package
(Debian) and a C compiler, and it fails on a missing tool, a verifier that runs past five minutes,
an unexpected error trace, or a variant that should fail and does not.

Each Murphi model is translated by rumur and compiled with ``-O2 -mcx16``. Idle fields (empty FIFO
slots, free pool entries, invalid head pointers, retired pipeline records, consumed writes) are
undefined, so that states differing only in dead data are counted once.

Results
-------

Command: ``make model`` (``model/run.sh``, two verifier threads, build files in ``build/model``).

.. list-table::
   :header-rows: 1

   * - model
     - configuration
     - expected
     - result
     - states
     - time
   * - ``protocol``
     - as specified
     - no error
     - no error
     - 2,980,922
     - 80 s
   * - ``protocol_strict``
     - no tile other than the faulty one may be lost
     - fails "recovery within one tile"
     - fails, trace C2
     - 1,559,927
     - 40 s
   * - ``protocol_early_start``
     - rasterizer starts a tile before the previous first is sent
     - fails "no protocol error without a fault"
     - fails, trace C3
     - 300
     - below 1 s
   * - ``insertion``
     - as specified, decide in issue order
     - no error
     - no error
     - 2,888,334
     - 107 s
   * - ``insertion_out_of_order``
     - decide in walk completion order
     - fails "each pixel equals sequential insertion in arrival order"
     - fails, trace C4
     - 916,999
     - 27 s
   * - ``throughput.py``
     - 100 tiles, seed 1, costs below
     - at least 0.95
     - 0.822 fragments per cycle
     -
     - 2 s

The failing variants are part of the run, so that every check is seen to fail on a bad design.
With two threads the search order varies, so the state count at which a failing variant stops
varies from run to run. The counts of the passing models do not.

Message model
-------------

``model/protocol.m`` holds the rasterizer, the pin register, the dispatcher with its owed credits,
the return lanes, and the slices with their FIFOs, tile state and resolve. Every step of each is
one rule, so that all orders of sends, dispatches, FIFO reads, resolves and credit returns are
explored.

The size is 2 slices, FIFOs of 2 entries, a pin register path of 2 fragments, and 4 tiles of 1 or 2
fragments a run, each with its own tag (0 to 3, see decision 3). At most one fault is injected a
run: a `last` flag cleared, or the tag of any fragment replaced by any other tag. A core reset can
strike once in any state. It clears the rasterizer, dispatcher, return path and slices, after
which the slices grant their credits one by one.

A fragment that a slice does not expect (no open tile, or a tag other than its open tile's) and a
write into a full FIFO are errors. The invariants are:

* credit conservation: per slice, the rasterizer's credits, credits on the return path, owed
  credits, fragments on the link and in the FIFO, and credits not yet granted add up to the FIFO
  depth;
* the dispatcher's credit count equals the rasterizer's plus the credits and fragments between
  them, so a fragment never finds no credit;
* the dispatcher's and the rasterizer's free-slice queues are equal whenever the link is idle and
  no fault has been injected;
* no protocol error is counted without a fault;
* every tile resolves at most once, and every tile except the faulty one resolves complete and in
  order;
* recovery: after a cleared `last`, no other tile is lost. After a wrong tag, at most one other
  tile is lost (the tile that owns the wrong tag, see C2);
* no deadlock: a state with no enabled rule is an error, and the end of the stream enables a rule
  that changes nothing.

The model leaves out the station latencies (each slice's FIFO is written in the cycle of the
dispatch), the pixel path, the error events on the return lanes, reset of only part of the block,
and a slice number or a credit corrupted on the link.

Insertion pipeline model
------------------------

``model/insertion.m`` is cycle-accurate: one rule is one clock edge, with or without a new fragment
at the FIFO input. It holds the head table, the pool (mask, depth, surface, next pointer), the free
map, the counters F and L, the input FIFO, and the pending table with each insertion's stage, walk
record and write list. A sequential reference list per pixel is updated at arrival with the rules
of the insertion section of the specification.

The pipeline it checks is the following.

* Issue takes the FIFO head in order. It waits while its pixel is in the pending table, while both
  walk slots are busy, and in a cycle in which the head port is written.
* The head read takes two cycles (access, correction), each hop two cycles (access, correction and
  next address). The two walk slots share the pool port, the older walk first.
* After its walk an insertion is decided, one a cycle and in issue order. The decide stage applies
  the depth test, unlink, merge, allocation or absorb, updates the free map, F and L at once, and
  builds the write list: the new entry first, then the surviving entries whose mask or next pointer
  changed, then the head.
* Write-back serves one write a cycle in decide order and has priority over walk reads on the pool
  port and over issue on the head port. The last write removes the pixel from the pending table.

The size is 2 pixels, 3 pool entries, a list limit of 2, masks of 2 samples, 2 surfaces, 2 depth
values and an input FIFO of 1 entry. Pixels and surfaces are symmetric. Per-sample depth equals
the centre depth (slopes zero).

The invariants are: no entry is reached twice from the heads and no list loops; no list exceeds the
limit; every entry is free or on exactly one list whenever no decided insertion has writes left;
every sample of an idle pixel belongs to at most one fragment; every idle pixel's list equals the
sequential reference in arrival order (masks, depths, surfaces and order); F and L equal the
reference and the free map and heads whenever the pipeline is empty; and no deadlock (a state in
which every enabled rule leaves the state unchanged is an error).

The full run with arrival masks 01, 10 and 11 did not finish in ten minutes (over 21 million states
before the idle fields were undefined, over 6 million after). The model therefore offers only
masks 01 and 11 at the input. Mask 10 is still reached in the pool by depth losses, and every
merge, absorb and partial loss occurs. Not modelled: SEC-DED damage (uncorrectable head, word 0 or
word 1), the eight-entry limit at its real size, slopes, more than two insertions in flight (one a
pixel), and resolve, which is reduced to clearing the tile when the pipeline is empty.

The model's pipeline is the slice's before the head-valid register. It does not cover the head
read ahead of issue, nor the bypass of a pixel without a list, which reads no head and takes no walk
slot. It also returns unlinked entries to the free map at the decision, where the slice returns them
during the walk. These parts are checked only by the testbench.

Throughput model
----------------

``model/throughput.py`` (Python 3, standard library only) simulates the rasterizer, the link of one
fragment a cycle, four slices with 8-entry FIFOs and credits, and each slice's insertion pipeline
as in the Murphi model, cycle by cycle. The rasterizer keeps the free-slice queue, starts a tile on
its head once every open tile has sent its first fragment, and each cycle sends from the oldest
open tile whose slice has a credit.

The workload has 60% tiles of 400 fragments, 25% of 150 and 15% of 1,100 (100 tiles by default),
each spread uniformly over a quarter as many pixels as fragments. An insertion lengthens its
pixel's list with probability 0.73, which gives walks of 1.50 entries on average.

.. list-table:: Cost parameters
   :header-rows: 1

   * - option
     - default
     - meaning
   * - ``--walk-slots``
     - 2
     - walks in flight
   * - ``--head-cycles``
     - 2
     - slot cycles of the head read
   * - ``--writes-base``, ``--writes-extra``
     - 1, 0.3
     - pool writes an insertion (1.3 on average)
   * - ``--decide-latency``
     - 2
     - cycles from the end of a walk to its decision
   * - ``--resolve-cycles``
     - 520
     - resolve of a tile, no insertion meanwhile
   * - ``--fifo-depth``
     - 8
     - slice FIFO and credits
   * - ``--link-latency``, ``--credit-latency``
     - 2, 3
     - pin to FIFO of slice 0 (one more a slice), FIFO read to the rasterizer's count

The model gives 0.822 fragments per cycle (0.788 and 0.819 with seeds 2 and 3), short of the 0.95
that the specification requires of this model before ``insert_ctrl`` is written. The walk slots
bind: every insertion holds a slot for 2 + 2L cycles, and write-back takes pool cycles from the
hops, so the FIFO head waits for a slot in about 45% of cycles while the pool port is busy only 55
to 60% of the time. Resolve adds 520 cycles a tile in which the slice inserts nothing. Neither alone
is enough:

.. list-table:: Figures with one or two costs changed (seed 1)
   :header-rows: 1

   * - change
     - fragments per cycle
   * - none
     - 0.822
   * - one pool write an insertion
     - 0.853
   * - FIFOs of 32
     - 0.834
   * - three walk slots
     - 0.877
   * - head read outside the walk slot
     - 0.885
   * - resolve of 260 cycles
     - 0.908
   * - resolve of 130 cycles
     - 0.945
   * - three walk slots and resolve of 260 cycles
     - 0.958
   * - four walk slots and resolve of 260 cycles
     - 0.965
   * - resolve fully overlapped with the next tile
     - 0.977

The smallest change that reaches 0.95 is three walk slots together with a resolve of about 260
cycles. A resolve of 260 cycles needs the head clear to leave the head port (a 256-bit valid
register instead of a written head) and the resolve's pool reads to overlap the head reads. To
recompute the figure from the RTL's measured costs, run for example
``python3 model/throughput.py --walk-slots 3 --resolve-cycles 260 --writes-extra 0.25``.

The costs above, and the figure of 0.822, predate the slice's head-valid register. The slice now
needs no head read for a pixel without a list and reads the other heads ahead of issue, so a walk
holds its slot for 2L cycles, or none for a pixel without a list, and resolve skips empty pixels.
The testbench's workload run measures this slice at 901 fragments per 1,000 cycles (727 before the
change), with resolve at about 301 cycles a tile and 3.09 cycles per fragment.

Decisions
---------

The models rest on the following decisions, which the specification must state.

#. The rasterizer starts a new tile on the head of its free-slice queue, and starts no further
   tile until that tile's `first` fragment has been sent. Otherwise a younger tile's `first` can
   overtake an older one and the dispatcher realigns without a fault (C3).
#. A fragment dropped because its named slice has no credit in the dispatcher's count returns no
   credit, because it consumed none. Returning one would give the rasterizer one credit too many
   for good, and the dispatcher would then drop a fragment each time that credit is spent.
#. Tags are not reused within eight tiles (two per slice). A tag left open by a lost `last` is
   closed only when the next `first` names its slice, and that can take up to one tile a slice
   after the lost `last` plus the tiles already open. With 3 tags and 2 slices the model loses the
   tile that reuses the tag (C1). The rasterizer's tags repeat once a frame (6,930 tiles).
#. After a wrong tag on a `first`, the tile that owns that tag can be lost as well as the faulty
   tile (C2). The dispatcher cannot tell a wrongly opened tag from a correct one, so the
   specification states this as the recovery bound: a cleared `last` loses only its own tile, a
   wrong tag at most its own tile and the tile that owns the tag.
#. Decisions (depth test result, unlink, allocation, free map, F and L) are taken one a cycle in
   issue order, which is FIFO order. Taken in walk completion order, a short walk can take the last
   free entry ahead of an older insertion, and the pixels differ from insertion in arrival order
   (C4).
#. Write-back is one write a cycle in decide order, with priority over walk reads and head reads.
   The new entry is written before the pointer that links it. An entry unlinked by one insertion
   can then be allocated by the next, and no pointer reaches it twice at any cycle.
#. The pending table holds a pixel from issue until its last write. Insertions that write nothing
   leave it at their decision.

Counterexamples and testbench tests
-----------------------------------

.. list-table::
   :header-rows: 1

   * - id
     - trace
     - test it becomes
   * - C1
     - Found with 3 tags (tile number modulo 3). Tile 0 (tag 0, slice 0) loses its `last`.
       Tiles 1 and 2 go to slice 1. Tile 3 reuses tag 0
       on slice 1 while the dispatcher still holds tag 0 on slice 0, so its `first` is dropped as
       a double open and the tile is lost.
     - Clear the `last` flag of one tile, then send four tiles over the other slices before the
       lost tile's slice is used again. Expect one protocol error for the realign and every later
       tile complete. The tag rule itself is stated, not tested.
   * - C2
     - Tile 2 (slice 0) sends its `first` with tag 3. The dispatcher opens tag 3 on slice 0 and
       drops tile 2's `last` (tag 2 not open). Tile 3 (tag 3, slice 1) then finds its tag open and
       is dropped.
     - Send a `first` with the tag of the next tile. Expect the faulty tile and the next tile
       lost, their credits returned, protocol errors counted, and every tile after them complete.
   * - C3
     - Tile 0 opens on slice 0, which has no credit. Tile 1 opens on slice 1 and its `first` goes
       ahead. The dispatcher's queue head is 0, so it realigns and counts an error in fault-free
       traffic.
     - Testbench rasterizer check: with slice 0's FIFO full, start a tile. Expect no protocol
       error and the tile on slice 0.
   * - C4
     - With the pool nearly full, pixel 0's insertion walks two entries and pixel 1's, issued two
       cycles later, walks one. Pixel 1's insertion decides first and changes F, so pixel 0's
       allocation differs from insertion in arrival order.
     - Bring the pool to one or two free entries, then send back to back a fragment to a pixel
       with a two-entry list and one to a pixel with a one-entry list, both needing a new entry.
       Compare both pixels with the reference model.
