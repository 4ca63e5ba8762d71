==============================
Release 1.0: commit 7347eb1
==============================

.. image:: pictures/aa_slice_routing5.png
   :width: 200

.. image:: pictures/sayama_aa_routing5.png
   :width: 600

Run: ``make signoff SIGNOFF_FLAGS="--release -j 11" LAYOUT_THREADS=4 TOP_CPUS=0-3
HANDOFF_CPUS=10``, pinned to cores 0 to 13 (the stricter antenna check on core 14), in a
fresh clone of commit ``7347eb1`` beside the locked limits, with an empty ``build/`` (a link
to a new folder under ``/var/cache``), on 24 December from 08:39:17 to 09:42:09 (1 hour 3
minutes). The target synthesized both levels, laid out the slice and the top, ran the whole
``signoff run`` with ``--release`` on ``aa_slice`` and then on ``sayama_aa`` while the
stricter antenna check ran beside them, wrote and read back the hand-off views, and ran the
scan shift, flat timing, latency split (RTL and routed netlists), reset check, both floorplan
checks and the antenna check's judgement. Every step passed and make reported no error.

The routed DEFs of both levels are byte for byte those of the fifth routing run, and the
flow's drawings of them equal that run's drawings byte for byte, so the pictures above are
the fifth routing run's.

Before the release
==================

A first attempt at 07:55, from a fresh clone of commit ``3d8d4ba`` with
``SIGNOFF_FLAGS="--release --record -j 11"``, built both layouts and then stopped at the
slice's sign-off with::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its figures with ``runs/signoff.csv`` and cannot write it, and the
top's rows there were still those of the first outline. The top's record was therefore
written first, by ``signoff run signoff/sayama_aa.toml --only`` with every check but DRC and
``--record`` on the fifth routing's top, whose DEF equals the one that the attempt had built
(08:18 to 08:38, SIGNOFF PARTIAL, 29 passed). Commit ``7347eb1`` carries that record; its only
other change from ``3d8d4ba`` is the note on the record in the table of runs.

Verdicts
========

::

    SIGNOFF PASS aa_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sayama_aa: 31 passed; not applicable: frozen, rebuilt, faults

The lock check passed at both levels, and the record check compared 58 figures a level with
``runs/signoff.csv`` and found every one within its bound. ``signoff/pending`` was empty.

What the release bars left out, as the sign-off reports note it:

- The slice's DRC ran 590 of the deck's rules: the kit's extra rules are not run in a release
  of over 10,000 cells. The same layout ran all 862 rules clean in the fifth routing's whole
  slice run (60 minutes). The top's DRC ran 862 rules, with the slices as black boxes that the
  slice's run judged.
- Density was not checked at either level (see Density below).
- The SRAMs are black boxes in DRC and LVS (the kit's).
- Power activity comes from a run without cell delays, so glitch power is left out; IR drop is
  static.
- The rtl check of the slice rests 2,525 of its 38,265 compare points on 20,000 random cycles
  (the SRAMs' data inputs), not on a proof.
- Equivalence and the rtl check compare with ``scan_en`` and ``test_mode`` at 0 and leave the
  scan outputs out; the scan shift simulation covers shift mode.

Figures
=======

=============================== ===================== =====================
figure                          ``aa_slice``          ``sayama_aa``
=============================== ===================== =====================
setup slack, slow corner        +0.113 ns             +0.877 ns
hold slack, fast corner         +0.052 ns             +0.082 ns
static IR drop, worst rail      0.110% (VDD)          0.064% (VDD)
power (workload run, draw 1)    60.5 mW               246.1 mW (slices
                                                      included)
cell area                       1,190,471 um2         115,340 um2
die area (goal)                 2,625,771 um2         12,710,899 um2
                                (2,640,000)           (12,780,000)
slice utilization at placement  52.1% (52% +- 3)      --
DRC violations                  0 (590 rules)         0 (862 rules)
LVS                             clean, 154,777        clean, 122,385
                                instances             instances
workload figure (slowest draw)  916                   916
mutants caught                  29 of 30, 19 of 20    29 of 30, 19 of 20
line and branch coverage        100%, 98.6%           100%, 98.9%
clock at the registers, slow    1.565 ns, skew 0.294  ``clk`` 2.277 ns,
                                                      ``axi_clk`` 2.188 ns
sign-off time                   29 min (rtl last)     24 min (DRC last)
=============================== ===================== =====================

The slice's utilization is the floorplan check's figure at placement; sign-off's
``utilisation_pct`` of the routed slice, which counts the SRAMs' area, is 59.5%. The top's
utilisation_pct counts the slices and is not a utilization target.

The mutant draw at the release binds the design's own bench alone. The slice's survivors
were the fragment station loading its data in every cycle (which the slice's feedthrough
testbench catches, outside the release bars) and ``head_present`` stuck at 1 in the slot
count's reset; the top's were ``u_slice2``'s pixel skid flag without reset and ``in_run``
stuck at 1 in the drop condition, both reasoned equivalent at the pins in run record Third
routing, section Mutant survivors.

Project scripts
===============

From the same run::

    antenna strict: 31 rules in the report, 0 violations     (the top's merged GDS)
    handoff: every view read back
    scan shift: PASS aa_slice   (4 chains of 3,110, 3,110, 3,110, 3,109)
    scan shift: PASS sayama_aa  (chains 16 to 19 of 257, 257, 257, 254)
    flat timing: segments met in func, segments met in shift (227,915 cells)
    FIGURE fragment_to_slice3_cycles 4    FIGURE slice3_credit_to_pin_cycles 2   (RTL)
    FIGURE fragment_to_slice3_cycles 4    FIGURE slice3_credit_to_pin_cycles 2   (routed)
    checked 405 edges, 0 with an unknown control output
    reset xcheck: PASS
    check_floorplan: 34 passed, 0 failed, 0 open   (aa_slice)
    check_floorplan: 30 passed, 0 failed, 0 open   (sayama_aa)

Flat timing of both routed netlists with sign-off's parasitics, worst slack in ns per
segment in mode func (in mode shift every setup figure gains the longer shift period and
every hold figure is within 0.001 ns of these):

====================================== ========== ========== ========== ==========
segment (mode func)                    slow setup slow hold  fast setup fast hold
====================================== ========== ========== ========== ==========
fragment west strip to u_slice0        0.776      0.865      5.380      0.230
fragment u_slice0 to u_slice1          2.496      1.103      5.984      0.345
fragment u_slice1 to u_slice2          2.596      1.010      6.043      0.291
fragment u_slice2 to u_slice3          2.667      0.927      6.080      0.245
pixel u_slice0 to u_slice1             3.046      1.594      6.150      0.508
pixel ready u_slice1 to u_slice0       3.488      1.713      6.373      0.503
pixel u_slice1 to u_slice2             3.146      1.501      6.209      0.454
pixel ready u_slice2 to u_slice1       3.395      1.813      6.319      0.563
pixel u_slice2 to u_slice3             3.216      1.418      6.246      0.408
pixel ready u_slice3 to u_slice2       3.313      1.883      6.274      0.599
pixel u_slice3 to east strip           4.789      0.930      6.850      0.338
pixel ready east strip to u_slice3     4.356      1.030      6.694      0.266
return lane u_slice3 to frag_credit    2.625      3.376      6.070      1.232
return lane u_slice2 to frag_credit    3.918      2.148      6.542      0.784
return lane u_slice1 to frag_credit    5.404      1.043      7.070      0.396
return lane u_slice0 to frag_credit    6.620      0.656      7.470      0.235
SRAM read (each slice)                 1.017      4.548      5.513      1.634
list hop (each slice)                  0.750      1.011      5.155      0.327
scan in to u_slice0                    4.225      0.662      5.314      0.198
scan in to u_slice1                    3.980      0.693      5.211      0.230
scan in to u_slice2                    4.128      0.600      5.276      0.182
scan in to u_slice3                    4.328      0.500      5.360      0.131
scan out u_slice0                      4.436      0.430      5.397      0.105
scan out u_slice1                      4.522      0.444      5.444      0.102
scan out u_slice2                      4.883      0.654      5.630      0.218
scan out u_slice3                      4.675      0.429      5.490      0.103
====================================== ========== ========== ========== ==========

The table equals the fifth routing run's, as the layouts do.

Hand-off
========

``make handoff-views`` wrote the hand-off into ``build/handoff`` (GDS, abstracts, Liberty and
SPEF of three corners, netlists, an SDC for each level, mode and corner, and ``SHA256SUMS``) and
read each file back. The read-back figures are in the integration notes, section Read-back.

Density
=======

Sign-off does not check density, and neither level carries metal fill (the integration
notes list fill among what the hand-off GDS leaves out). The kit's density deck
(``run_drc.py --density_only``, four threads) was run on this run's slice GDS after the
release, outside ``make signoff``, and failed, as a layout without fill must:

========== ========= ================
layer      density   kit's bounds
========== ========= ================
Activ      34.20%    35% to 55%
GatPoly    22.65%    at least 15%
Metal1     28.14%    35% to 60%
Metal2     12.44%    35% to 60%
Metal3     13.80%    35% to 60%
Metal4     15.19%    35% to 60%
Metal5     9.76%     35% to 60%
TopMetal1  12.40%    25% to 70%
TopMetal2  0.00%     25% to 70%
========== ========= ================

Rules failed: M1.j to M5.j, TM1.c, TM2.c and the fill rules AFil.g and M2Fil.h to M5Fil.h
(10 minutes). The same deck on the top's merged GDS had not ended after 30 minutes and
its result is not part of this record. Metal and active fill, and the density check that
must follow it, are not done: a chip that places the block must fill it, or the block needs
a fill step of its own before a tape-out.

Continuous integration
======================

``.ci/run`` from a fresh clone of commit ``7347eb1``, with an empty ``HOME``, pinned to cores 0
to 3, passed in 1,054 s (10:17 to 10:34), while the density deck and a probe of the timing
views ran on other cores.

What stays open
===============

- Design review row 3 stays open, as the design review says.
- The slice's feedthrough testbench runs outside the release bars: the mutant draw at a
  release counts the design's own bench alone, and gate-level simulation does not run it.
- The hand-off read-back compares only the output paths with sign-off, which does not report
  input paths on their own.
- The slice's timing views read its own return lanes' output paths up to 0.080 ns better in
  setup than its netlist with the hand-off SPEF does, because the timing-model writer leaves
  out the wires' delays (integration notes, sections Read-back and Limits). The top's
  sign-off times the slices by these views; flat timing of the netlists (table above) judges
  every path that crosses a slice's edge.
- The scan input hold padding at the top's layout (run record Fifth routing, section Top
  layout) makes up for the same missing wire delays in the slice's clock tree.
