=====================================================
Third routing: the frozen RTL, without route overflow
=====================================================

.. image:: pictures/aa_slice_routing3.png
   :width: 200

.. image:: pictures/sayama_aa_routing3.png
   :width: 600

Run: ``make synth-slice synth-top``, ``make layout-slice`` and ``make layout-top`` on the
frozen RTL (constant part-selects in the insertion pipeline and resolve, counter clock gates
open in reset), then ``signoff run signoff/aa_slice.toml --record`` and
``signoff run signoff/sayama_aa.toml --record``, ``make scan-shift`` and ``make flat-timing``.
The slice synthesizes to 33,704 cells (9,127 registers, 682,081 um2 of cells), the top to
3,662 cells.

Slice global routing
====================

The second routing had started detailed routing with three edges over the adjusted capacity.
On the new netlist the flow's gate stopped at global routing with one::

    global route: 1 edges over capacity (limit 0), setup WNS -0.049 ns (floor -0.10 ns)
    violation type: Vertical congestion
        comment: capacity:8 usage:9 congestion:1
        bbox = (633.6000, 1389.6000) - (640.8000, 1396.8000) on Layer -

Each run put the overflow somewhere else (the insertion logic at y 600 um before, the pool
channel now), always on vertical edges of capacity 7 or 8 where neighbouring edges have 17.
Those columns lie under the TopMetal1 straps. The grid's via stacks from every Metal1 rail up
to TopMetal1 were as wide as the 3.2 um strap (eight cuts), so at each rail of the strap's net
they took about six Metal2 and six Metal4 tracks, and the column under each strap kept less
than half of its vertical capacity. Dense logic that happened to sit on such a column
overflowed it.

The runs that decided it, each judged at global routing:

=========================================== =============== ===================
change                                      overflow edges  setup WNS (ns)
=========================================== =============== ===================
none (density 0.60, stacks eight cuts)      1               -0.049
density 0.56                                1               +0.004
density 0.56, soft lane at capture flops    14              --
density cap of 65% over the pool channel    --              --
stacks of two cut columns, density 0.60     1               -0.019
stacks of two cut columns, density 0.56     0               -0.013
the same, own lane clocked a buffer earlier 0               +0.042
=========================================== =============== ===================

The density cap acted as a hard blockage: placement emptied the channel and packed the cells
around it to 90 to 100%, so that run stopped at placement.

The grid now gives the Metal1 to TopMetal1 stacks two cut columns (``flow/aa_slice/pdn.tcl``)
and the placement density is 0.56. Detailed routing then started within the gate (limit 0)
and ended with 0 violations and 0 antenna violations. The static drop with the narrower
stacks is 0.094% (below).

Own return lane
===============

The first routed result of the new grid missed setup by 0.09 ns on ``ret_out[0]`` to
``ret_out[6]``::

    lanes.own_lane[6]$_DFF_PP0_/CLK   1.820   clock network delay (propagated)
    ret_out[6] (out)                   2.324   data arrival time
    insertion.command_queue.g_entry[1].word[52]$_DFF_P_/CLK  1.582 (reference)
                                       -0.092  slack (VIOLATED)

The seven lane registers at the west edge hang on one leaf of the tree that arrived 0.24 ns
after the registers' mean, from which the port budgets count, and the budget leaves them
0.6 ns to the pin. ``flow/aa_slice/lane_clock.tcl`` hangs that leaf's buffer one level up the
tree after clock tree synthesis, within the fanout limit, so the lane registers are clocked
0.21 ns earlier. The flow's own timer then read -0.015 ns on ``ret_out[2]``, where hold
repair had added a buffer at the output (the flow repairs hold to a margin of 0.1 ns);
sign-off, with its own parasitics and derates, reads +0.132 ns at the slow corner and passes.
No ECO was needed.

Slice sign-off
==============

``signoff run signoff/aa_slice.toml --record -j 6`` (about 75 minutes, DRC 63 of them)::

    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    figures: setup_slack_ns=0.13218 hold_slack_ns=0.082988 power_mw=49.537
    SIGNOFF PASS aa_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The supply is now fed at the 680 points per net where the top's TopMetal2 straps cross the
slice's TopMetal1 straps (``[power]`` in ``signoff/aa_slice.toml``), not over every pin. The
worst static drop is 0.094% (1.1 mV), against the slice's share of 2.0%. Clock skew reads
0.246 ns and latency 1.806 ns at the slow corner; the flow's figure script gives register skew
0.253 ns (slow) and 0.105 ns (fast), insertion 1.608 to 1.860 ns (slow), the SRAMs clocked
0.16 ns ahead of their capture registers, and 53.3% utilization by the specification's count
(sign-off's, with macros, 59.5%).

The bench of this run was the one that was being extended for the mutant survivors, as it
stood when the run began; its mutant draw caught 27 of 30 and 18 of 20. With the finished
bench, as committed, ``signoff run signoff/aa_slice.toml --only
bench,coverage,gatesim,mutants`` passes all four checks (10 minutes on 12 cores), and the
slice's draw catches 29 of 30 and 19 of 20. The whole slice run was not repeated.

Mutant survivors
================

The finished bench catches six of the survivors that the earlier draws listed (top 8, 105 and
110; slice 3, 23 and 102). Four survive, and each acts like the design at every port:

- top 1, ``rtl/pix_station.v:40``, the skid entry without its reset: the entry loads on every
  clock, and during reset its inputs are held low, so it clears at the first edge inside reset,
  which the two-flop synchronizer guarantees. The reset of full pixel stations in run
  ``reset_core`` catches a copy that holds the entry through reset, but not this mutant.
- top 100, ``rtl/insert_ctrl.v:235``, ``in_run`` stuck at 1 in the drop condition: outside
  insertion mode no tile is open and the first fragment in the FIFO is always a ``first``,
  because the dispatcher passes other fragments only for a tag that it opened on that slice.
- slice 11, ``rtl/frag_station.v:20``, the station's data loaded on every cycle: the data is
  read only in cycles whose select bit is set, when both forms hold the same value. It costs
  power alone.
- slice 97, ``rtl/insert_ctrl.v:917``, the walk count written when a head read finds no list:
  every path that starts a walk sets the count again before it is read.

Top
===

The top was placed, clocked and routed again on the new slice views (``make layout-top``)::

    stage report: 4_cts: setup WNS 1.411 ns, TNS 0.000 ns, hold WNS 0.100 ns
    stage report: 5_1_grt: setup WNS 1.378 ns, TNS 0.000 ns, hold WNS 0.101 ns
    stage report: 5_2_route: setup WNS 1.385 ns, TNS 0.000 ns, hold WNS 0.057 ns

The clock trunk's branches arrive at the slices' pins and the strips within 0.05 ns of each
other once the slices' own insertion delay from their views is added (2.19 to 2.24 ns). The
floorplan check passes its 30 items.

Sign-off of the top (``signoff run signoff/sayama_aa.toml --record -j 8``, 2 hours 45
minutes, of which the DRC took 2 hours 40 with the kit's extra rules over the 10.5 mm2 die),
with the finished bench::

    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
            note: black boxes, not checked inside: aa_slice (passed in build/signoff/aa_slice/report.json)
    PASS  levels       1 of 1 items passed
    figures: setup_slack_ns=1.3236 hold_slack_ns=0.061933 power_mw=201.69
    SIGNOFF PASS sayama_aa: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's static drop is 0.059% (0.7 mV) against its share of 1.0%, fed over its TopMetal2
pins, which are the chip's straps. Its power of 201.7 mW counts each slice with its own run's
power. The top's mutant draw catches 29 of 30 and 19 of 20. The 133,044 cells of all levels
count once per slice copy.

One marker of the kit's rule M4.d (a 0.104 um2 Metal4 patch at ``u_slice0``'s pin
``pix_in_data[83]``) appears in the top's marker files. It lies inside ``u_slice0``, which
sign-off takes as a signed-off black box, and it was not counted. In the slice's own GDS the
patch joins the enclosures of the Via3 and Via4 beside it (0.145 um2), and the slice's DRC
passes there.

Flat timing and scan
====================

``make flat-timing`` links both levels' sign-off netlists (179,433 cells) with each slice
instance's extracted parasitics. Every segment meets at both corners in both modes; the list
hop (+0.73 ns) and the SRAM read (+1.09 ns) are the tightest, and the dispatch into
``u_slice0`` (+1.86 ns) is the tightest bus hop. The table is in the bus plan.
``make scan-shift`` traces and shifts the four chains of the routed slice (2,282 flops each)
and the twenty chains of the routed top: four through the top's own flops (250 to 253 each) and sixteen that enter the slices' chains.

Rebuild and CI
==============

A clean clone rebuilt both levels with ``make handoff`` in 6.6 minutes on four cores. Its
netlists, DEFs and slice views are identical, byte for byte, to those of this run, and its
GDS files differ only in their time stamps (KLayout's layout comparison finds the same cells
and shapes). A second clone ran ``.ci/run`` with an empty HOME in 22 minutes on four cores
and passed, with the equivalence proofs of both synthesized levels and of the placed slice.

Not run
=======

The stricter antenna deck of the kit's rules, which counts only diodes as protection, was not
run on the top's GDS; sign-off's antenna check and the kit's deck pass.

``make signoff`` was not run whole from a clean checkout: the sign-off runs above read the
layouts built in the working checkout from committed files, and the clean clone's rebuild
(above) gave the same netlists, DEFs and views.
