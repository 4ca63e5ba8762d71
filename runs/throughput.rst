===========================================
Throughput: head-valid register and resolve
===========================================

Run: bench run ``test=workload`` (48 tiles, 60% of 400 fragments, 25% of 150, 15% of 1,100,
mean walk 1.52 entries), before and after the change, on the RTL of the commits that
introduced the full RTL and the head-valid register.

The first RTL gave::

    FIGURE fragments_per_kcycle 727

against the limit of 900. The link was idle 7,923 of 29,023 cycles with every open tile's slice
out of credits, so the slices were too slow, not the dispatcher. A slice spent about 695 cycles
resolving each tile (256 head reads, 256 head clears and the pool reads of every list) and
3.6 cycles on each fragment, of which a head-read cycle in the walk slot and a find-first that
could lag two cycles behind the free map were avoidable.

The fix keeps one head-valid bit per pixel in a 256-bit register of the slice, cleared when a
tile's resolve ends. Resolve scans four pixels a cycle and reads only the heads of pixels with
a list, and writes no head clears. An insertion into a pixel without a list needs no head read
and no walk slot, and the head of the waiting fragment is read ahead of issue. The find-first
follows every take and release of the previous cycle. Six insertion contexts gave the same
figure as eight and replaced them.

===================================== ========= ========
measure (workload run)                before    after
===================================== ========= ========
fragments per 1,000 cycles            727       901
resolve cycles per tile               695       301
cycles per fragment (FIFO not empty)  3.63      3.09
link cycles idle for want of credit   7,923     2,304
slice cells (synthesis)               29,236    34,750
slice flops                           8,894     9,127
worst slack at synthesis (ns)         -0.778    -0.885
===================================== ========= ========

The limit is met by one fragment per 1,000 cycles, and small RTL changes moved the figure by
about 5, so the margin is thin. The cycle-level model's 0.822 was computed with the earlier
costs and has not been rerun with the new ones. The insertion model does not cover the head
read-ahead or the bypass for pixels without a list; only the bench covers them.
