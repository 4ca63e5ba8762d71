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

Command: ``MODEL_THREADS=2 make model`` (``model/run.sh``, two verifier threads, build files in
``build/model`` unless ``BUILD_DIR`` names another folder). With one thread the ``insertion`` run
takes about six minutes and fails the five-minute limit.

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
     - 82 s
   * - ``protocol_strict``
     - no tile other than the faulty one may be lost
     - fails "recovery within one tile"
     - fails, trace C2
     - 1,723,554
     - 51 s
   * - ``protocol_early_start``
     - rasterizer starts a tile before the previous first is sent
     - fails "no protocol error without a fault"
     - fails, trace C3
     - 215
     - below 1 s
   * - ``insertion``
     - as the slice does it, decide in issue order
     - no error
     - no error
     - 6,105,679
     - 202 s
   * - ``insertion_one_pending``
     - one pending entry and one context, so that the next-head read is made
     - no error, next-head read made
     - no error, read made in 25,984 transitions
     - 2,981,465
     - 103 s
   * - ``insertion_lost_merge``
     - a merge or absorb writes the target without the newcomer's samples
     - fails "each pixel equals sequential insertion in arrival order"
     - fails
     - 35,253
     - 1 s
   * - ``insertion_unguarded_read``
     - the head is read ahead of issue while the pixel is in the pending table
     - fails "walk starts from the current head"
     - fails, trace C5
     - 5,882,271
     - 142 s
   * - ``insertion_bypass_all``
     - every insertion bypasses the head, whatever its head-valid bit
     - fails "every entry on one list or free"
     - fails
     - 771
     - below 1 s
   * - ``insertion_next_read_pending``
     - the next head is read while its pixel is in the pending table
     - fails "walk starts from the current head"
     - fails, trace C6
     - 303,607
     - 7 s
   * - ``insertion_next_read_same_pixel``
     - one pending entry, the next head is read when its pixel is the issuing fragment's
     - fails "walk starts from the current head"
     - fails, trace C7
     - 141,150
     - 3 s
   * - ``insertion_read_in_write_cycle``
     - a command's head write does not wait for issue's head reads
     - fails "walk starts from the current head"
     - fails, trace C8
     - 127,761
     - 2 s
   * - ``insertion_three_pixels``
     - 3 pixels and 1 depth value, so that the next-head read is made with two insertions in flight
     - no error, next-head read made and held off by a head write
     - no error, read made in 1,536 transitions, held off in 256
     - 597,581
     - 23 s
   * - ``insertion_next_read_in_write_cycle``
     - 3 pixels and 1 depth value, the next head is read in a cycle in which a command writes a head
     - fails "walk starts from the current head"
     - fails, trace C9
     - 5,949
     - below 1 s
   * - ``throughput.py``
     - plan costs, 100 tiles, seed 1
     - at least 0.95
     - 0.822 fragments per cycle
     -
     - 2 s
   * - ``throughput.py``
     - RTL costs, the testbench's 48-tile draw, seed 1
     - at least 0.95
     - 0.916 fragments per cycle while sending
     -
     - 2 s
   * - ``throughput.py``
     - RTL costs with the throughput change, the same draw
     - at least 0.95
     - 0.961 fragments per cycle while sending
     -
     - 3 s

The failing variants are part of the run, so that every check is seen to fail on a bad design.
A run that passes explores every reachable state, so its count repeats from run to run. With two
threads the search order is not fixed, so the count at which a variant fails changes between runs.
The whole run took 15 minutes 25 seconds on two cores.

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
at the FIFO input. It holds the head SRAM with its head-valid bits (``listed``), the pool (mask,
depth, surface, next pointer), the free map, the counters F and L, the input FIFO, the head read
pipeline (SRAM output and capture register) with the age of the read ahead of issue, the two walk
slots, the three mask-update stages, the pending table and the write queue. A sequential reference
list per pixel is updated at arrival with the rules of the insertion section of the specification.

The pipeline it checks is that of ``insert_ctrl``:

* Issue takes the FIFO head in order and waits while its pixel is in the pending table, while the
  pending table or the contexts are full, or while it needs a walk slot and the slot whose turn it
  is (the slots take alternate cycles) is still walking.
* A pixel whose head-valid bit is clear is issued without a head read and without a slot, and is
  decided as an empty list.
* For a pixel with a list, the head is read ahead of issue (``early_read``) once the fragment is at
  the FIFO head and its pixel is not pending. Two cycles later (``early_age`` 2) the captured head
  lets the walk start with its first pool read in the issue cycle (``issue_early``). With no read
  ahead under way and the slot free, the head is read in the issue cycle instead (``issue_late``)
  and the walk starts in the slot's next turn.
* In the cycle in which a fragment issues without a head read of its own (``issue_early`` or an
  insertion without a list), the head of the fragment behind it is read (``ahead_read``) when that
  pixel has a list, is not pending and is not the issuing fragment's pixel, and no command writes a
  head in that cycle. ``early_age`` then
  starts at 1, so the fragment can issue with ``issue_early`` two cycles later.
* A hop reads the pool in the slot's turn and uses the captured word in its next turn, where the
  next read is issued as well. Walk reads go ahead of write-backs on the pool port. Issue's head
  reads (``early_read`` and ``issue_late``) go ahead of a command's head write, and the command
  waits at the queue head for a later cycle. The next-head read gives way to a head write instead,
  so it is skipped in a cycle in which a command writes a head.
* Each walked entry is depth-tested when it is captured. Three stages later an unlinked entry goes
  back to the free map, and a surviving entry writes back the previous survivor when that one's
  mask or successor changed. The walk is ready for its decision a cycle after its last entry
  leaves those stages.
* Decisions are taken one a cycle and in issue order. A decision updates F and L, takes the lowest
  free entry of the map, and queues its first command (the new entry, the merge or absorb target,
  or the last survivor, together with the head write) and, when needed, a second one that makes the
  last survivor the tail.
* The write queue writes one command a cycle. The command that carries an insertion's release
  removes its pixel from the pending table, and a head write sets the pixel's head-valid bit to the
  valid bit that it writes.
* Walk reads and decisions are held while queued commands and reads whose entries are still in the
  pipeline exceed the hold level.

At the start of a tile every head word holds a valid pointer to entry 0, as an earlier tile leaves
it, while the pool holds no defined data. A walk that followed such a head would read undefined
data, which the verifier reports as an error. Entries are dropped when they return to the free map
for the same reason.

The size is 2 pixels, 3 pool entries, a list limit of 2, masks of 2 samples, 2 surfaces, 2 depth
values, an input FIFO of 2 entries, a pending table and 2 contexts of 2 entries, a write queue of 4
commands with a hold level of 2, and at most 5 fragments a tile. At this size the next-head read
can never be enabled: with two pixels and two pending entries, the pixel behind an issuing
fragment is always pending or the issuing one. Two configurations reach it, and in each a cover
statement counts the read and the run fails if it is never made. ``insertion_one_pending`` has one
pending entry and one context. ``insertion_three_pixels`` keeps two pending entries and two
contexts and has 3 pixels and a single depth value, and there the read is also seen to give way to
a head write. Pixels and surfaces are symmetric.
Per-sample depth equals the centre depth (slopes zero). Only masks 01 and 11 arrive. Mask 10 is
still reached in the pool by depth losses, and every merge, absorb and partial loss occurs.

The invariants are: the head-valid bit of every pixel outside the pipeline agrees with its head;
no entry is reached twice from those pixels' lists, no list loops or exceeds the limit, and none of
their entries is free; every entry is free or on exactly one list whenever the pending table is
empty; every sample of an idle pixel belongs to at most one fragment; every idle pixel's list
equals the sequential reference in arrival order (masks, depths, surfaces and order); F and L equal
the reference and the free map and heads whenever the pipeline is empty. Two assertions hold at
every cycle: a walk starts from the pixel's current head, whether that head was read ahead of
issue, behind the previous fragment or in the issue cycle, and the write queue never overflows. A pipeline that holds work and does nothing for three cycles
running is reported as a deadlock.

Where it differs from the slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lists of a pixel in the pending table are not checked, because the slice changes them in
several writes and nothing reads them until the pixel leaves the table. Because unlinked entries go
back to the free map during the walk, an older insertion can take an entry that a younger one has
just unlinked. That entry is then reached from the older insertion's list and from the younger
one's list until the younger one's writes land. The model found no case in which this is seen from
outside the pending table.

The model leaves out SEC-DED damage (uncorrectable head, word 0 or word 1), the eight-entry limit at
its real size, slopes, resolve (reduced to clearing the tile when the pipeline is empty), and the
pool words written one at a time (every command writes both words with their final values).

A tile ends in the model only with an empty FIFO, and fragments carry no `first` or `last` flag.
The guards of the next-head read that the tile boundary needs (the issuing fragment is not `last`,
the next one is not `first`) are therefore always met and not checked. In the slice, a head read
across the boundary would also be harmless, because resolve clears every head-valid bit, so the
next tile's fragment issues without a list, and ``early_age`` returns to 0 outside run mode. That
argument rests on reading ``insert_ctrl``, not on the model.

With one pending entry (``insertion_one_pending``) the write queue is empty whenever a fragment
issues, so the next-head read never meets a head write there. Two insertions in flight behind the
read need a third pixel and five fragments. In the trace of C9, two insertions fill the pending
table while a fragment without a list waits with a fragment for the older insertion's pixel behind
it, and that fragment issues in the cycle in which the older insertion leaves the table. With 3
pixels, 5 fragments and 2 depth values the run stopped unfinished after 320 s at 8.86 million
states, so ``insertion_three_pixels`` has a single depth value. A newcomer of another surface then
always loses the samples that it shares with an entry, and no entry is unlinked or cut by depth.
Those cases are checked at the main size only.

A decision queues its first and second commands in one cycle,
where the slice queues the second a cycle later. Tiles longer than 5 fragments are not explored. A
run without that bound stopped unfinished after ten minutes at 10.2 million states, and with one
mask-update stage instead of three it stopped after five minutes at 4.5 million states.

At this size the write queue never held more than two commands, and in the model with an input FIFO
of one entry the hold was reached but never changed the explored states (a hold level of 4 and a
queue of 2 commands gave the same states and no overflow). The hold and the queue bound, 10
commands in the slice, are therefore not checked by the model. The workload run exercises them
(4,269 hold cycles in one slice at a queue of 8 commands).

The variant that decides in walk completion order (C4, found before the head-valid register) no
longer fails within five minutes, with or without the tile bound, so it is not part of the run. C4
stays a testbench case. The variant ``insertion_lost_merge`` shows instead that the check of every
pixel against the reference can fail.

Throughput model
----------------

``model/throughput.py`` (Python 3, standard library only) simulates the rasterizer, the link of one
fragment a cycle, four slices with their FIFOs and credits (8, or 32 with the change), and each
slice's insertion pipeline, cycle by cycle. The rasterizer keeps the free-slice queue, starts a tile on its head once every
open tile has sent its first fragment, and each cycle sends from the oldest open tile whose slice
has a credit.

The workload has 60% tiles of 400 fragments, 25% of 150 and 15% of 1,100, each spread uniformly
over a fixed share of the 256 pixels. With ``--exact-mix`` the tile sizes are dealt in exact shares
and shuffled, as the testbench deals its 48 tiles (29, 12 and 7). List lengths are drawn, not
computed: an insertion lengthens its pixel's list with a fixed probability, and lists never
shorten.

``--costs`` selects the slice pipeline. ``plan`` is the pipeline of the architecture plan, in which
every walk holds its slot for the head read, write-backs go ahead of walk reads, and resolve takes
520 cycles. ``rtl`` is the pipeline of ``insert_ctrl`` as the insertion model above describes it:
the head-valid register and the bypass, the head read ahead of issue, slots that take turns, walk
reads ahead of write-backs, the write queue with its hold, 6 contexts and 16 pending entries.
``--costs rtl --change`` adds the throughput change of the insertion pipeline: the next-head read
(``--next-head-read``), a write queue of 10 commands and an input FIFO with 32 credits. Issue's
head reads keep the head port ahead of the commands' head writes. Without ``--change`` the model
gives the figures of the pipeline before the change. ``--head-write-priority`` turns the
arbitration round, so that a command's head write goes ahead of issue's head reads. It is not part
of the change.

.. list-table:: Costs of the two pipelines
   :header-rows: 1

   * - option
     - ``plan``
     - ``rtl``
     - source of the ``rtl`` value
   * - ``--walk-slots``, ``--head-cycles``, ``--decide-latency``
     - 2, 2, 2
     - not used
     - the RTL's slot turns and stages are modelled
   * - ``--token-latency``
     - not used
     - 5
     - RTL: pool read to mask-update stage t3
   * - ``--queue-depth``, ``--contexts``, ``--pending``
     - not used
     - 8, 6, 16
     - RTL parameters, hold above 6 queued commands and reads in flight
   * - ``--writes-base``, ``--writes-extra``
     - 1, 0.3
     - 1, 0.114
     - measured: 5,905 pool writes for 5,300 insertions
   * - ``--flush-rate``
     - not used
     - 0
     - modelled: every extra write is a second command
   * - ``--grow``, ``--grow-empty``
     - 0.73, 0.73
     - 0.50, 1.0
     - modelled, chosen for a mean walk of 1.52 entries (the testbench's 1.523)
   * - ``--fragments-per-pixel``
     - 4
     - 4.5
     - the testbench's workload tile
   * - ``--resolve-cycles``, ``--resolve-per-entry``
     - 520, 0
     - 301, 0
     - measured: the workload run's mean
   * - ``--fifo-depth``, ``--link-latency``, ``--credit-latency``
     - 8, 2, 3
     - 8, 2, 3
     - RTL and interface
   * - ``--change``: ``--queue-depth``, ``--fifo-depth``
     - not used
     - 10, 32
     - RTL parameters of the change (``QUEUE_DEPTH``, ``FIFO_DEPTH`` and the slice's credits)
   * - ``--change``: ``--next-head-read``
     - not used
     - on
     - modelled from the issue logic of ``insert_ctrl`` with the change
   * - ``--head-write-priority``
     - not used
     - off
     - off in ``insert_ctrl`` before and with the change

The model prints two rates. ``fragments_per_cycle`` runs to the end of the last resolve.
``fragments_per_cycle_sending`` runs from the first to the last fragment sent, which is how the
testbench measures its draws, so that is the figure to compare.

The costs in the table that are marked as measured come from the workload run before the change.
They were not measured again with the change, so the model takes the same pool writes and resolve
length for both pipelines, and only the issue logic, the queue and the FIFO differ.

.. list-table:: Six draws of the 48-tile mix, fragments per 1,000 cycles from the first to the last fragment sent, slowest draw / mean of the draws
   :header-rows: 1

   * - seed
     - testbench, before the change
     - testbench, with the change
     - model ``--costs rtl``
     - model ``--costs rtl --change``
   * - 1
     - 868 / 891
     - 916 / 935
     - 916 / 932
     - 954 / 969
   * - 2
     - 859 / 887
     - 904 / 931
     - 903 / 926
     - 942 / 965
   * - 3
     - 862 / 892
     - 914 / 936
     - 907 / 926
     - 942 / 962
   * - 4
     - 863 / 895
     - 907 / 938
     - 872 / 914
     - 914 / 947
   * - 5
     - 895 / 910
     - 934 / 955
     - 896 / 922
     - 932 / 959
   * - 6
     - 874 / 896
     - 915 / 942
     - 917 / 933
     - 955 / 970

The testbench's seed N draws its own six tile sets. The model's row N takes seeds 6N-5 to 6N
(``--tiles 48 --exact-mix``), which draw other tiles, so the columns compare as ranges, not row by
row. Over the six rows the change raises the model's slowest draw from the range 872 to 917 to the
range 914 to 955, and the testbench's from 859 to 895 to 904 to 934. The model gains about 38 on
the slowest draw and 37 on the mean, the testbench about 45 and 44, and before the change the model
stands about 3% above the testbench, as explained below. In slice 0 with seed 1 the model makes
2,728 next-head reads for 5,350 insertions, and its write-queue hold takes 1,724 cycles, against
3,241 cycles for 5,450 insertions before the change.

With ``--head-write-priority`` added to ``--change`` the model gives 912 to 957 on the slowest draw
over the same rows (951 / 968 in row 1), so the arbitration moves the model's figure by no more
than 3 in a row. The testbench with that priority gave 903 as the slowest draw of seeds 1 to 12,
against 904 without it.

With the plan's costs the model gives 0.822 fragments per cycle on 100 tiles (0.788 and 0.819 with
seeds 2 and 3), as before. The walk slots bind there: every insertion holds a slot for 2 + 2L
cycles, and write-back takes pool cycles from the hops. The smallest change of the plan's costs
that reached 0.95 was three walk slots together with a resolve of about 260 cycles. The slice
took another way, with the head-valid register, the read ahead of issue and a resolve that skips
empty pixels.

With the RTL's costs the model and the testbench's workload run compare as follows. The model's
seeds draw other tiles than the testbench's seeds, so the ranges compare, not the rows.

.. list-table:: Fragments per 1,000 cycles, 48-tile draw, first to last fragment sent
   :header-rows: 1

   * - seeds
     - testbench workload run (one draw a seed)
     - model, ``--costs rtl --tiles 48 --exact-mix``
   * - 1 to 12
     - 881 to 912, mean 899 (901 for seed 1)
     - 903 to 952, mean 929 (916 for seed 1)

On 100 tiles drawn by share (seeds 1 to 3) the model gives 960, 953 and 939 while sending, and
953, 947 and 933 to the end of the last resolve.

Slice 0 of the workload run with seed 3 was measured in the RTL. Beside it stands slice 0 of the
model with seed 3. The model's wait counters follow its own definitions, which may count
overlapping causes differently from the RTL's.

.. list-table:: One slice, per insertion
   :header-rows: 1

   * - figure
     - RTL, measured (5,300 insertions)
     - model (5,600 insertions)
   * - cycles in run with the FIFO not empty
     - 3.09
     - 2.99
   * - pool reads
     - 1.455
     - 1.58
   * - pool writes
     - 1.114
     - 1.114
   * - pool port idle
     - 0.52
     - 0.44
   * - issue waits for a pending pixel
     - 0.43
     - 0.34
   * - issue waits for a context
     - 0.30
     - 0.22
   * - issue waits for the walk slot
     - 1.27
     - 1.34
   * - walks held by the write queue
     - 0.81
     - 0.66
   * - resolve, cycles a tile
     - 281
     - 301

The model is about 3% faster than the testbench. Per insertion it walks more entries than the
slice did, yet spends fewer cycles, because it waits less for pending pixels, for contexts and for
room in the write queue. Its lists only grow, so the same pixel comes back with a longer list
rather than an emptied one, and its extra pool writes all come as second commands at the decision,
where the slice writes survivors back during the walk and holds the decision in that cycle. These
are modelled costs. With seed 3 (927 while sending), moving part of the extra writes into the walk
(``--flush-rate 0.045 --writes-extra 0.05``) gives 931, a resolve of one cycle per linked entry
(``--resolve-cycles 0 --resolve-per-entry 1``) gives 933, and a write queue of 6 entries gives 917.
None of these closes the gap, so the model's figure is an upper estimate of the block's rate, and
the workload run (``bench_fragments_per_kcycle``) stays the figure that sign-off judges.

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
#. Decisions (allocation, merge or absorb, F and L) are taken one a cycle in issue order, which is
   FIFO order. Taken in walk completion order, a short walk can take the last free entry ahead of
   an older insertion, and the pixels differ from insertion in arrival order (C4).
#. Write-back is one command a cycle in queue order. Walk reads go ahead of pool writes, head
   reads of issue go ahead of head writes, and walks and decisions are held while the queue lacks
   room. A command that writes a head waits at the queue head while issue reads a head, and the
   next-head read is skipped in a cycle in which a command writes a head. A head read in the cycle
   of a head write would get the written word of another pixel, because the SRAM shows the written
   word on its output in a write cycle (C8, C9). A new entry is written in the same cycle as the
   head that links it. An unlinked entry
   returns to the free map during the walk, so an older insertion can allocate an entry that a
   younger one unlinked while the younger one's pixel still points to it. Only lists of pixels in
   the pending table are affected, and nothing reads them.
#. The pending table holds a pixel from issue until the command that carries its release has been
   written. Every decision queues at least one command, also when it writes nothing.
#. The head of the FIFO's fragment is read ahead of issue only while its pixel is not in the
   pending table, and the read is kept until the fragment issues. No head write to that pixel can
   come in between, because only a pending insertion writes a pixel's head. Read while the pixel is
   pending, the head can be overwritten before the fragment issues, and the walk starts from a
   stale head (C5). A pixel whose head-valid bit is clear is inserted as an empty list without a
   head read. The bit is written with the head, in the same command, so it is current whenever
   the pixel is not pending.
#. The head of the fragment behind the FIFO head is read in the cycle in which the FIFO head issues
   only when its pixel has a list, is not in the pending table and is not the issuing fragment's
   pixel. Only those two can write its head before it issues. A read that drops either check
   lets the walk start from a head that a pending insertion overwrites (C6, C7).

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
   * - C5
     - Found with the read ahead of issue unguarded. Pixel 1 has a one-entry list (entry 0).
       Fragment B for pixel 1 is issued and walks entry 0, and fragment C for pixel 1 reaches the
       FIFO head while B is pending. C's head is read ahead and captures entry 0. B allocates
       entry 1 and writes the head of pixel 1 to it. After B's release, C starts its walk from
       entry 0 and misses entry 1.
     - Send back to back three fragments to one pixel with a list, the last two needing new
       entries, then one to another pixel. Compare every pixel with the reference model.
   * - C6
     - Found with the next-head read not checking the pending table. Pixel 1 has a one-entry
       list. An insertion for pixel 1 of another surface, which needs a new entry, is in flight
       when a fragment for pixel 0 issues with a fragment for pixel 1 behind it, whose head is
       read. The pending insertion then writes pixel 1's head, and the fragment behind walks from
       the old head.
     - Send back to back fragments for pixel 1, pixel 0, pixel 1 (another surface, nearer),
       pixel 0 and pixel 1. Compare every pixel with the reference model.
   * - C7
     - Found with the next-head read not checking the issuing pixel, with one pending entry. Two
       fragments for pixel 1, which has a list, stand in the FIFO. The first issues and the head
       is read for the second. The first insertion changes pixel 1's head, and the second walks
       from the old head.
     - Give pixel 1 a list, then send back to back two fragments for it, the first of another
       surface and nearer, so that it needs a new entry. Compare every pixel with the reference
       model.
   * - C8
     - Found with a command's head write not waiting for issue's head reads. Pixel 1 has a list
       with its head at entry 1. A fragment for pixel 1 reads its head in the issue cycle while the
       command of an insertion for pixel 0 writes pixel 0's head (entry 2). The SRAM's output shows
       the written word, and the walk for pixel 1 starts at entry 2.
     - Send back to back a fragment for pixel 1, one for pixel 0, and three for pixel 1, all of one
       surface, so that the head write for pixel 0 falls near the issue of a pixel 1 fragment.
       Compare every pixel with the reference model. The testbench has no assertion on the head
       SRAM's enables, so a read in a write cycle is seen only as a wrong pixel.
   * - C9
     - Found at 3 pixels with the next-head read made in a head write cycle. The insertions for
       pixel 1 (entry 0) and pixel 0 (entry 1) fill the pending table, and a fragment for pixel 2,
       without a list, waits with a second fragment for pixel 1 behind it. Pixel 2's fragment
       issues in the cycle after the insertion for pixel 1 has left the table, while the command
       for pixel 0 writes pixel 0's head. The next-head read for pixel 1 gets entry 1, and pixel
       1's walk starts there.
     - The testbench's next-head read case in which every second allocation is followed by a
       fragment on a pixel without a list, so that such fragments issue while allocations write
       heads. Every pixel is compared with the reference model. No test of its own.
