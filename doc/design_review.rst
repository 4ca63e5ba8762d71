=======================
Sayama-AA design review
=======================

The architecture plan was reviewed before any design work, from the requirements and
the plan alone. The review worked concrete cases through the plan, recomputed its
budgets and kept only faults shown with a failing case. The plan was fixed as listed,
and the specification and the interface document carry the fixes. A row stays open
until its test or run exists and passes.

Plan review
===========

=== ============================================ ======== ============================== ================ ===========================
no. failing case                                 severity fix                            test or run      status
=== ============================================ ======== ============================== ================ ===========================
1   Tiles dealt in strict rotation. With every   high     A new tile goes to the slice   bench run        passes
    fourth tile at 1,200 fragments and the rest           free longest, from a queue     workload, model
    at 400, the heavy tiles all land on one               that the dispatcher and the    run protocol
    slice, and the block reaches 0.58 fragments           rasterizer keep alike.
    per cycle instead of 0.99.
2   Two fragments on one empty pixel. The second high     A pending table holds each     model run        passes (the model
    reads the empty head before the first's head          pixel until its last write,    insertion, bench predates the head
    write lands, and the first entry is lost.             apart from the two walk slots. run insert       read-ahead)
3   Equal tiles served in strict turn make all   high     Send order and tile mix        model run        open. With the throughput
    slices resolve together (0.74 at 360                  stated, cycle model to show    throughput,      change's costs the model's
    fragments a tile), and sizes of 100 to 1,100          0.95 before insert_ctrl.       bench run        slowest of six draws is
    give 0.87.                                                                           workload         0.914 to 0.955 (seeds 1 to
                                                                                                          36), short of 0.95 on
                                                                                                          most, and about 4% above
                                                                                                          the workload run's 0.904
                                                                                                          to 0.946, because it waits
                                                                                                          less for pending pixels,
                                                                                                          contexts and the write
                                                                                                          queue. The workload run's
                                                                                                          slowest draw is 916 (seed
                                                                                                          1), above 900.
4   A 16-entry free stack keeps 16 of 256        high     512-bit free map with find-    bench run insert passes
    entries unlinked by a nearer panel, so later          first, unlinked entries return
    fragments are absorbed with 272 entries               at once.
    live.
5   128 pixels with four fragments each fill the medium   Entries held back for empty    bench run pool   passes
    pool, and every later pixel's first fragment          lists, free map reset every
    has nowhere to go. A stale stack entry is             tile.
    handed out twice.
6   A dropped first and its seven followers      high     Fragments name their slice,    model run        passes
    spend credits that never return and the link          drops return their credit and  protocol, bench
    stops. A tag opened twice overflows a FIFO.           are counted.                   run protocol
7   A new entry copies a head pointer with a     medium   Uncorrectable pointers end the bench run ecc    passes
    double error under a fresh code. A later              list and are never followed or
    walk follows it into another list and frees           copied.
    a linked entry.
8   With asynchronous assertion the AXI side     medium   Resets synchronized for        bench runs       passes
    accepts a read while the core is in reset,            assertion and release, clocks  reset_core,
    or drops ready in the master's setup window.          run in reset, minimum lengths  reset_axi,
                                                          stated.                        reset_both
9   pix_ready goes 1, 1, 0. With one output      high     Two-entry skid buffer in the   bench run pixel  passes
    register and a registered ready, a beat is            east strip.
    sent while the previous one is held, and one
    is lost.
10  Return lanes meet each slice's budget, yet   medium   Own lane register at the west  slice            passes (flat timing of the
    three feedthroughs after the own lane reach           edge (7.55 ns output delay),   constraints,     fifth routing, slices of
    u_slice0's west pin at 8.60 ns against 8.15           feedthroughs at 3.15 ns in and flat timing per  1,150 um: the lane from
    ns.                                                   3.8 ns out.                    bus segment      u_slice3 has 2.63 ns of
                                                                                                          setup slack)
11  52% of the core less macros reads about 64%  medium   Definition and expected sign-  floorplan check  passes: 52.1% at placement
    in sign-off's utilisation_pct.                        off figure stated.             script           in the outline sized for
                                                                                                          52% (fifth routing run)
12  The cells figures were called ceilings,      low      Wording fixed, the figure is   first synthesis  passes
    though the size check admits 1.5 times each.          twice each estimate.           run of each
                                                                                         level
=== ============================================ ======== ============================== ================ ===========================

Second review
=============

A second review of the fixed plan gave five more cases, all fixed in the
specification.

=== ============================================ ======================================== ================ =======================
no. failing case                                 outcome                                  test or run      status
=== ============================================ ======================================== ================ =======================
1   A frame buffer writer that waits for         Fixed. The buffer's upstream ready is    bench run pixel  passes
    pix_valid before raising pix_ready hangs the its own free-entry flag, and pix_ready
    block, because the empty skid buffer takes   advances the output register directly.
    no beat while the registered ready is low.
2   A corrected head pointer may not be copied   Fixed. Only uncorrectable words are      bench run ecc    passes            
    into a new entry, so the rest of the list    damaged, corrected pointers are encoded
    vanishes.                                    afresh, and the eight-entry walk limit
                                                 bounds a miscorrected list.
3   With all entries in use, a pixel whose head  Fixed. A damaged list allocates only     bench runs pool, passes
    turns uncorrectable has no free entry and    while free entries outnumber empty       ecc
    nothing to absorb its next fragment, so the  lists, and a fragment with nowhere to go
    slice waits forever or overwrites a live     is discarded.
    entry.
4   A same-surface merge before the walk ends,   Fixed. Each sample has one owner, merge  bench run insert passes
    or a depth tie, gives one sample to two      and absorb wait for the whole walk, the
    fragments. Popcounts add up to 24 and a      existing fragment wins a tie, and
    color of 200 wraps to 44.                    resolve clamps at 255.
5   A dropped last leaves its tile open in the   Fixed. A first that names a slice other  model run        passes
    dispatcher while the rasterizer frees the    than the queue's head realigns the       protocol, bench
    slice, and then every fourth tile is         queue, and a slice holding an open tile  run protocol
    discarded.                                   resolves it first.
=== ============================================ ======================================== ================ =======================

Throughput change review
========================

The workload run's slowest draw was 868 against 900, so the insertion pipeline and the
input FIFO were changed: the head of the next fragment read in its predecessor's issue
cycle, a write queue of ten, and a FIFO and credit count of 32. The review also covered
command head writes ahead of issue's head reads, which were later left out because they
gained nothing. The change was reviewed from the specification, the interface document
and the RTL, by cases worked cycle by cycle and by directed runs.

=== ============================================ ======== ============================== ================ ===========================
no. failing case                                 severity fix                            test or run      status
=== ============================================ ======== ============================== ================ ===========================
1   Twenty dropped fragments to slice 0 while    medium   Owed-credit counters of 6      directed run,    fixed in the RTL; the
    its 32 credits after reset arrive. The                bits. A refund needs a credit  bench run        bench case is in the
    west strip's owed-credit counter stops at             in the dispatcher's count, so  protocol         protocol run (see the
    15, so 5 refunds are lost and the                     at most 32 are owed.                            run record)
    rasterizer keeps 27 credits until reset.
2   The bench's owed-credit case sends an        low      Size the case with the credit  bench run        see the run record
    8-fragment tile, so the owed count never              count, and see it fail on the  protocol
    passes 8 and row 1 stays hidden.                      15-count counter.
3   The 32-entry FIFO adds 3,312 registers and   high     The outline is sized again     floorplan check  passes: 52.1% at placement
    31% of standard-cell area. In the locked              from the placed cell area      script, slice    (target 52% +- 3), fifth
    outline the slice no longer starts at 52%             (specification, Slice size),   placement        routing run
    utilization.                                          and the outline goals follow
                                                          it.
=== ============================================ ======== ============================== ================ ===========================

Found sound by the same review: the next-head read cannot be stale (the next fragment is in
the same open tile, its pixel is neither pending nor the issuing one, and a head write in
the same cycle is excluded), which a simulation-only comparison of every read-ahead head with
the head SRAM's word at issue also showed over the workload and insert runs (69,280 reads
ahead, none stale, with the head write priority still in); the write queue never held more
than ten commands. Not covered by the review: placement, routing and sign-off of the change, which
the run records give.

Interrupt review
================

The error interrupt of release 1.1 was reviewed from the requirements and the changed
specification alone (the specification's section Error interrupt and the interface
document), by cases worked edge by edge with both clocks, both resets and the AXI
handshakes. The fixes are in the interface document.

=== ============================================ ======== ============================== ================ ===========================
no. failing case                                 severity fix                            test or run      status
=== ============================================ ======== ============================== ================ ===========================
1   Software enables the classes at boot, and    high     The specification keeps both   bench runs       passes
    the core alone is reset later. The enable             registers on ``rst_n``, as the reset_core,
    is cleared without software being told, so            counters. The reset table now  reset_axi,
    later events never raise ``irq``. After               says that software must write  reset_both
    ``axi_rst_n`` alone, ``irq`` can be high              0x038 again after a core
    before the new master has written anything.           reset, and that ``irq`` can be
                                                          high at once after
                                                          ``axi_rst_n``.
2   The write data of a write to 0x038 is        medium   The held write data has no     bench run        passes
    accepted, the core is reset, and the                  reset, so the write completes  reset_core
    address comes after the release. If the               with its own data. Stated in
    held data were cleared with the core, the             the reset table.
    enable would load 0.
3   After a core reset a status bit is set with  low      The reset rows say that        bench runs       passes
    the enable at 0, and the enable is written            ``irq`` is low until the OR of irq, reset_core,
    next. The reset rows said ``irq`` stays low           the enabled status bits is 1.  reset_both
    until an enabled class takes an event, the
    enable rule that it rises at once.
4   The interface document did not say when      medium   Register port states that      bench runs irq,  passes
    ``bvalid`` rises or at which edge a clear             ``bvalid`` rises at edge A of  axi
    acts, so an event counted near the clear              the later handshake and a
    had two outcomes.                                     clear acts at ``clk`` edge
                                                          A + 1, and the row of a clear
                                                          meeting an event names it.
5   A stuck SRAM bit gives a corrected event at  low      The interface document gives   bench run irq    passes
    every read. With its class enabled, the               the handler's order: clear the
    status bit is set again after every clear,            class's enable, read, clear
    and the handler loops.                                the status, enable it later.
=== ============================================ ======== ============================== ================ ===========================

Found sound by the same review: the latency from an event to ``irq`` (one or two ``clk``
cycles by the edge's phase, three or four from a protocol error at the pins), from the
clear to ``irq`` low and of an enable write; the status read against an event; the
crossings from the status to ``irq`` and to the read data, and of the clear request, each
timed over one ``clk`` period; ``irq`` changing only at ``axi_clk`` edges, reset included;
the minimum reset lengths; writes with ``wstrb[0]`` low; and saturated counters setting
their status bits.

The testbench checks each row at the pins in the runs named, which pass on the patched RTL in
the recorded sign-off run of release 1.1 and in the release run (run record Release 1.1).
The exact edge at which an ECC event reaches its counter is not seen at the pins. The irq run
holds the counters, the status and ``irq`` to each other within the one ``axi_clk`` cycle that
the pins allow, and checks events of two and three classes in one ``clk`` cycle, with the
exact rise of ``irq`` where a protocol error counted at a known edge meets the memory events.
The interface document gives no latency from a damaged read to its count, and the testbench
derives it (5 ``clk`` edges for head and pool reads during insertion). Memory events met by a
status clear, a read of 0x034 or an enable write in the same cycle, and events of two classes
from different slices, are not tested.

Fill, views and density review
==============================

The fill, the timing views and the density checks of release 1.2 were reviewed from the
requirements and the changed specification alone (sections Fill and density and Timing views,
and the integration notes' text on the views), by cases recomputed from the fill stage's and
the views' own outputs. A row stays open until its run exists and passes.

=== ============================================ ======== ============================== ================== ===========================
no. failing case                                 severity fix                            test or run        status
=== ============================================ ======== ============================== ================== ===========================
1   The views are written from sign-off's        high     The views stay on sign-off's   make views,        open. The views carry no
    parasitics, which leave the fill out. With            parasitics, and the            make               fill. The fill's bound on
    the fill as grounded metal the slice's clock          integration notes give the     fill-timing-slice  each arc class is given in
    to the return-lane registers grows by                 fill's bound on each arc                          the integration notes
    131 ps at the slow corner and 54 ps at the            class. A model of floating
    fast one, which the views do not carry.               fill is not written.
2   Fill timing judged setup at the slow corner  high     Every check is judged with     make               passes: both extractions,
    only and hold without fill. The fill delays           both extractions, unfilled     fill-timing-slice, both modes, three corners;
    capture clocks too, so hold can lose up to            and grounded fill, at all      fill-timing-top,   worst slice +0.044 setup,
    54 ps at the fast corner.                             three corners and in both      make               +0.052 hold, top +0.094,
                                                          modes, and the worse slack     fill-check-flat-   +0.083 (integration notes,
                                                          counts.                        timing             section Fill). Flat timing
                                                                                                            runs the slow and fast
                                                                                                            corners only
3   A grounded-fill run alone does not bound     medium   as row 2: the worse of the     as row 2           passes, as row 2
    setup: it delays the capture clock too                two extractions counts
    (99 to 123 ps on the worst path).
4   Behind other drivers and loads the slice's   medium   The bound is stated at the     make               open. The read-back judges
    slow views read up to 13 ps optimistic,               hand-off constraints, and the  views-elsewhere    the hand-off constraints
    past the 5 ps bound.                                  figures elsewhere are given.                      alone
5   The read-back compares the views with the    medium   The hand-off read-back times   make               open for the input paths.
    same timing of the netlist that fitted                the views in a wrapper, and    fill-handoff,      The views' worst output
    them, so an error in that timing passes.              their worst output paths are   sign-off's         paths are within 0.4 ps of
                                                          set against sign-off's own     timing tables      sign-off's at both levels
                                                          timing tables.                                    and three corners; sign-off
                                                                                                            reports no input paths on
                                                                                                            their own
6   Inside the top, ``rst_n`` of the slice views medium   Flat timing stays the          make               open for ``rst_n``; the
    reads 44 to 60 ps pessimistic against flat            reference of the top's views,  views-elsewhere    other slice pins read
    timing, past the 25 ps bound.                         and the notes state the gap.                      within 2.2 ps
7   The acceptance of a filled layout (DRC with  medium   Stated in the specification.   sign-off runs of   open: sign-off counts the
    the extra rules, LVS, stricter antenna                Sign-off counts the fill in    the filled         fill as one rerouted net,
    check, frozen table) was not stated, and              the DEF as one rerouted net,   levels             listed in signoff/pending
    sign-off's frozen goal fails on the fill.             which the table cannot name.
8   Density is left out of the slice's sign-off  low      The run that showed it is      sign-off runs      passes: the slice failed
    configuration although its DRC input holds            named in the run record, and   with density set   TM2.c alone; the top's
    the SRAMs. The top's reason names no run.             the top's is tried once.                          trial passed, so its
                                                                                                            configuration sets it
9   The top carries no GatPoly fill.             low      Stated, with the reason.       make density-top   passes (GatPoly 24% at
                                                                                                            the top)
10  Slice TopMetal1 fill 1 um from the edge can  low      The edge keep-out is 1 um or   kit's fill rules   passes: 0 markers in the
    come 2.7 um from the top's TopMetal1 clock            the layer's fill spacing,      on the merged      top-metal fill tables of
    taps, under the kit's 3.0 um.                         whichever is wider.            top GDS            the merged top GDS
=== ============================================ ======== ============================== ================== ===========================

Found sound by the same review: the density bounds against the kit's deck, the TopMetal2
density over the slices (16.7% from the straps alone, so the top must fill there), that a
slice check without TopMetal2 hides nothing at the chip, the room that the 1 um spacing beside
clock and list-hop nets leaves for Metal2, the keep-out boxes' sizes against the spacing in
force, and one corner loaded per view session.
