==================================
Throughput over six workload draws
==================================

Run: bench run ``test=workload`` on the RTL frozen at commit ``712b121``, first as one draw of
the tile mix for seeds 1 to 12, then with the six-draw workload run of commit ``d50ccce``. The
cycle accounting and the prototypes below ran on copies of the RTL and of the testbench with
read-only counters on each slice's ``insertion`` and ``tile_resolve`` instances; none of them is
committed.

One draw of the mix (48 tiles, 21,100 fragments, walks of 1.51 to 1.53 entries) gave 901 for
seed 1, the figure that sign-off had judged, but 881 to 912 over seeds 1 to 12. The workload
run now sends six fresh draws from its seed, drains the block between them and reports the
slowest. Seed 1 gives:

===== ========================== ================= ======================
draw  fragments per 1,000 cycles mean walk length  link idle, no credit
                                 (entries)         (cycles)
===== ========================== ================= ======================
1     901                        1.523             2,304
2     917                        1.515             1,907
3     875                        1.524             3,013
4     900                        1.506             2,328
5     882                        1.525             2,809
6     868                        1.498             3,188
===== ========================== ================= ======================

The figure is 868 against the limit of 900, and it stands in ``signoff/pending``. Over the 72
draws of seeds 1 to 12 the rate lies between 859 and 929 (mean 898.4), the slowest draw of a
run between 859 and 899, and the mean walk between 1.498 and 1.528. The link never idled with
no tile open, so the dispatcher and the rasterizer's send order cost nothing. It idled only
with every open tile's slice out of credits.

Where the cycles go
===================

In the worst single draw (seed 11, 2,827 idle cycles), 1,277 idle cycles fall in the tail,
where no tile is left to open and the last tiles drain at one slice's rate, and 1,550 with four
tiles open and all four slices out of credit. Both shrink only when a slice inserts faster.
Counted over the cycles in which its FIFO held a fragment, the busiest slice spends:

=========================================== =========
item (seed 11, ``u_slice0``)                cycles
=========================================== =========
with a fragment waiting                     19,327
fragments issued                            6,500
pool port: walk reads                       9,176
pool port: writes                           7,007
pool port: idle                             3,144
issue blocked: owner slot busy              7,949
issue blocked: no free insertion context    2,143
issue blocked: pixel in the pending table   2,049
walks held for room in the write queue      5,154
resolve (12 tiles)                          3,741
=========================================== =========

That is 2.97 cycles per fragment against a pool-port floor (reads plus writes) of about 2.5.
The largest single loss is the head port: every allocation command writes the pool and the
head in the same cycle, and a head read of issue wins the head port, so the command waits and
the pool port idles with it (6,806 idle pool cycles over the four slices). The write queue then
fills, walks are held, and the held slots block issue. Each of the 1.22 pool writes per
fragment changes its word, so fewer writes are not available under the specification's list
rules. Resolve takes 292 cycles a tile, 244 of them pool reads (84% of the port), close to its
floor; overlapping it with the next tile would need a second pool or a split free map.

Attempts
========

Each prototype passed all eleven bench runs of the single-draw testbench. Figures are the
single-draw workload for seeds 1 to 12.

======================================================== ======= ======= ===================
prototype                                                worst   mean    slice cells
                                                                         (synthesis)
======================================================== ======= ======= ===================
RTL at the freeze                                        881     898.8   33,704
input FIFO and credits of 16                             896     909     not synthesized
input FIFO and credits of 32                             910     923     not synthesized
write queue of 12 entries and 8 insertion contexts       888     902     not synthesized
command head write ahead of issue's head reads, write    900     915.3   34,347
queue of 10
as above, with the head of the next fragment read ahead  901     919.7   35,735
======================================================== ======= ======= ===================

The FIFO and queue trials ran seeds 1 to 7 only. The FIFO trials change the credit count of the interface and
add 1,000 to 3,000 flops a slice. The head write priority is the best of the changes that keep
the interface; it raises the mean by about 17, which is not enough for the slowest of six draws
(859 to 899 at the freeze). None of these is in the RTL: a change of the insertion pipeline
first goes through the insertion model and an independent review, and the priority condition
adds about two gate levels to the list hop's path, which met timing with 0.13 ns at sign-off.
The remaining candidates are a deeper head read-ahead, issue past a pending pixel (which the
specification's in-order counters forbid near a full pool) and an earlier release of pending
pixels with forwarding from the write queue. None was prototyped.

Not run: equivalence, placement, routing and sign-off of any prototype, and the models with
the prototypes' costs.
