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

The change
==========

The change in the RTL takes the next-head read of the last prototype together with a deeper
input FIFO, the one of the architecture's listed remedies that the prototypes had not yet
combined with the pipeline changes:

* the head of the fragment behind the FIFO head is read in the cycle in which the FIFO head
  issues, under the guards in the specification's Insertion pipeline section;
* the write queue holds ten commands instead of eight;
* the input FIFO holds 32 fragments, and every slice grants 32 credits after reset.

The head write priority of the prototypes was reviewed and modelled with the rest, but once
the FIFO and the next-head read were in it gained nothing (last row of the table below), so
it is not in the RTL. The change had its own review (design review, Throughput change
review), which found the west strip's owed-credit counters too narrow for 32 credits. They
are 6 bits wide now.

The same workload run, before and after, slowest of six draws and the mean of the draws for
seeds 1 to 6, on copies of the RTL with the FIFO depth and the pipeline parts switched
separately (single bench build each, Verilator):

=============================================== ========= ========= ========= ========= ========= =========
RTL                                             seed 1    seed 2    seed 3    seed 4    seed 5    seed 6
=============================================== ========= ========= ========= ========= ========= =========
at the freeze                                   868 / 891 859 / 887 862 / 892 863 / 895 895 / 910 874 / 896
FIFO of 16                                      881 / 901 867 / 897 871 / 902 875 / 906 904 / 920 882 / 907
FIFO of 32                                      890 / 914 872 / 907 886 / 913 885 / 918 918 / 934 899 / 923
head write priority, FIFO of 8                  890 / 907 878 / 903 884 / 909 878 / 912 906 / 927 892 / 912
head write priority, FIFO of 32                 908 / 927 896 / 924 903 / 929 897 / 932 928 / 950 904 / 934
both pipeline parts, FIFO of 8                  897 / 915 880 / 910 893 / 914 884 / 916 915 / 934 899 / 921
both pipeline parts, FIFO of 16                 906 / 924 889 / 920 904 / 924 895 / 926 925 / 944 909 / 932
both pipeline parts, FIFO of 24                 913 / 930 900 / 925 911 / 931 902 / 933 928 / 949 911 / 937
both pipeline parts, FIFO of 32                 916 / 934 903 / 929 913 / 936 906 / 937 934 / 955 917 / 942
next-head read, queue of 10, FIFO of 32         916 / 935 904 / 931 914 / 936 907 / 938 934 / 955 915 / 942
(the change)
next-head read, queue of 8, FIFO of 32          912 / 931 899 / 928 909 / 933 902 / 934 931 / 951 911 / 938
=============================================== ========= ========= ========= ========= ========= =========

Over seeds 7 to 12 the change gives 927, 946, 929, 928, 932 and 927 (slowest draws).

With the change, seed 1's draws are:

===== ========================== ================= ======================
draw  fragments per 1,000 cycles mean walk length  link idle, no credit
                                 (entries)         (cycles)
===== ========================== ================= ======================
1     930                        1.523             1,586
2     965                        1.515             756
3     916                        1.524             1,930
4     947                        1.506             1,167
5     926                        1.525             1,669
6     919                        1.498             1,838
===== ========================== ================= ======================

The figure is 916, and the slowest draw over seeds 1 to 12 is 904 (seed 2). The FIFO is the
largest single gain, because a slice that resolves a tile inserts nothing, and 32 entries let
the rasterizer send the next tile's first fragments to it in that time instead of waiting
with four tiles open. Its cost is area. The slice synthesizes to 41,931 cells (33,704 at the
freeze) with 3,312 more registers, and 890,975 um2 of standard cells (682,081). In the locked
outline it starts at 66.9% at placement instead of 52%, a miss that the specification's
Slice size section states. Not run: the FIFO of 24 was not synthesized or laid out.
