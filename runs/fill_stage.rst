=========================================
Release 1.2 work: fill, views and density
=========================================

.. image:: pictures/sayama_aa_fill1.png
   :width: 600

The filled top, drawn from its merged GDS with the filled slices in it (``scripts/gds_picture.py``,
devices and Metal2 to Metal5). The fill covers the free parts of every layer, so the
picture shows mostly fill.

These are the working runs of release 1.2 on the layouts of release 1.1's build, in the
working checkout, on 24 and 25 December, at commits ``b965332`` (fill stage) and ``2592b59``
(sign-off configurations and ``make fill``), and the recorded run of ``make fill`` from commit
``7b3341a`` on 25 December (section Recorded run of make fill). None of them is a release
run. The release run, from a fresh clone with ``make release``, has not been run.

Fill
====

``make fill-slice`` and ``make fill-top`` filled release 1.0's routed slice and release 1.1's
changed top (about 2 minutes for the metal fill of both, and the flow's GDS merge). The first
fill kept 1 um from the die edge on every layer. On the slice's TopMetal1 that left the fill
2.38 um from the top's TopMetal1 clock taps at the slice's edge, under the kit's 3.0 um, so the
edge keep-out became the layer's fill spacing where that is wider, and both levels were filled
again. The figures below are those of the second fill.

========== ========= ==================== ====================
layer      kit's     slice: shapes, share top: shapes, share
           bounds    of the die           of the die
========== ========= ==================== ====================
Metal1     35-60%    63,297, 17.9%        97,448, 8.5%
Metal2     35-60%    109,437, 22.8%       94,994, 12.0%
Metal3     35-60%    92,144, 24.1%        98,086, 11.7%
Metal4     35-60%    70,848, 22.9%        89,890, 11.6%
Metal5     35-60%    80,972, 32.9%        94,349, 11.8%
TopMetal1  25-70%    6,962, 25.6%         7,208, 4.8%
TopMetal2  25-70%    none                 40,876, 26.5%
Activ      35-55%    4,153, 1.3%          32,314, 1.8%
GatPoly    15% min   2,489, 0.6%          none
========== ========= ==================== ====================

Each filled DEF was compared line by line with its start (``scripts/fill_compare.py``)::

    fill compare: PASS, only fill was added (423660 fill shapes)
    fill compare: PASS, only fill was added (522851 fill shapes)

Density
=======

``make density-slice`` (12 minutes for the deck), ``make density-top`` (23 minutes) and
``make density-selftest`` on four cores::

    density: PASS aa_slice: every rule of the deck holds but TM2.c, judged at the level above (Activ 35.46,
        GatPoly 23.24, Metal1 46.04, Metal2 35.21, Metal3 37.85, Metal4 38.03, Metal5 42.67, TopMetal1 38.01,
        TopMetal2 0.00)
    density: PASS sayama_aa: every rule of the deck holds (Activ 35.16, GatPoly 23.96, Metal1 48.46,
        Metal2 41.25, Metal3 43.22, Metal4 43.36, Metal5 47.41, TopMetal1 38.07, TopMetal2 43.33)
    density: FAIL aa_slice: AFil.g, M1.j, M2.j, M2Fil.h, M3.j, M3Fil.h, M4.j, M4Fil.h, M5.j, M5Fil.h, TM1.c
        broken; TM2.c judged at the level above (Activ 34.20, ... TopMetal1 12.40, TopMetal2 0.00)

The last line is the self-test on release 1.0's unfilled slice, which must fail. The window
figures of both levels are in the integration notes, section Density. At 2 um of spacing
beside clock and list-hop nets, a trial fill of the slice reached only 30.4% of Metal2, so
the spacing there is 1 um.

Extraction sees no fill
=======================

A trial DEF of the slice with 705,421 fill shapes and the unfilled DEF were each timed by
sign-off (``--only timing``). Both gave +0.113054 ns of setup and +0.052433 ns of hold, and
their SPEF files differ only in the date line (569.741 pF of net capacitance at the typical
corner). Sign-off's slack of a filled level is therefore that of the unfilled layout. The
fill's effect was bounded by ``make fill-timing-slice`` and ``make fill-timing-top``, which
extract the filled DEF with sign-off's rules, once as sign-off does and once with every fill
shape as a grounded wire:

========== ============== ================== ================== ================== ==================
level      net cap, typ   setup slow,        setup slow,        hold fast,         hold fast,
           (pF)           as sign-off        grounded fill      as sign-off        grounded fill
========== ============== ================== ================== ================== ==================
aa_slice   569.7 / 646.4  +0.1131            +0.0439            +0.0524            +0.0729
sayama_aa  59.0 / 76.1    +0.8761            +0.5241            +0.0829            +0.0842
========== ============== ================== ================== ================== ==================

The columns without fill equal sign-off's own figures, so the extraction matches sign-off's.
The top's run times the slices by release 1.1's views, so it leaves out the fill inside the
slices. ``make fill-check-flat-timing-fill`` then timed both netlists flat with the grounded
parasitics of both levels at the slow and fast corners, in both modes (about 6 minutes on
two cores)::

    flat timing: segments met in func
    flat timing: segments met in shift
    flat timing: PASS

Its tightest segments are +0.311 ns of setup from the west strip into ``u_slice0`` (+0.775
with sign-off's parasitics in the release 1.1 run) and +0.086 ns of hold on the scan output
of ``u_slice2`` (+0.218). The typical corner was not timed with the grounded fill.

Sign-off of the filled levels
=============================

A trial of the slice with ``[decks] density = true`` (``--only frozen,routing,drc,lvs,goals``,
first fill) showed density failing on one rule, and nothing else in DRC, with the kit's extra
rules::

    FAIL  drc          3 of 4 items passed, 3633 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (575.04, 1141.56) in aa_slice

The slice's DRC input holds no TopMetal2, which the top fills, so density is left out of
``signoff/aa_slice_fill.toml`` and judged by ``make density-slice`` and ``make density-top``.

The frozen goal of no rerouted net fails on the fill itself. The tables of the start and
final layouts that sign-off writes were equal, and yet it gave ``nets_rerouted`` 1. The
released DEF with a single fill rectangle added gave 1 too, and ``except`` names that match
nothing fail, so the table cannot name the fill::

    fail nets_rerouted: 1 (at most 0)
    fail listed: 6 frozen.except names that match no change: FILLS, FILL, fill, NULL, DEF_FILL and 1 more

Both filled configurations list this in ``signoff/pending`` as a tool row, so a run that
passes the rest ends OPEN, and a release run FAILs.

A whole run of ``signoff/aa_slice_fill.toml`` (second fill, without ``--release``, so with
the kit's extra DRC rules; ``-j 6``, 23:31 to 00:53) passed every check but two. The goal
stays open on the tool row, and the record check fails because ``runs/signoff.csv`` has no
row of this configuration yet, which only a recorded run writes::

    PASS  frozen       7 of 7 items passed, 1188 s
    PASS  lvs          11 of 11 items passed, 1761 s
    PASS  routing      6 of 6 items passed, 2354 s
    PASS  drc          3 of 3 items passed, 4922 s
    OPEN  goals        5 of 6 items passed, 0 s
            fail nets_rerouted: 1 (at most 0) [open: tool: sign-off counts the fill in the DEF as one rerouted net, ...]
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL aa_slice_fill (not signed off): 29 passed; failed: record; open: goals; not applicable: rebuilt, levels, faults

Its setup and hold slack, +0.113 and +0.052 ns, are release 1.0's, as sign-off's extraction
leaves the fill out.

The top's run of ``signoff/sayama_aa_fill.toml`` (second fill, ``-j 4``, 23:38 to 00:19)
started while the slice's run was still going, so its checks that read the slice's report
(DRC, LVS, power, IR drop, levels) stopped on the missing file. Every other check passed, and
the timing checks, which read the new slice views, gave release 1.1's slack::

    PASS  frozen       7 of 7 items passed, 333 s
    PASS  slack        42 of 42 items passed, 696 s
            note: timed by the project's Liberty views as given, not flat: aa_slice
    PASS  clocks       16 of 16 items passed, 958 s
    PASS  mutants      2 of 2 items passed, 2497 s
    OPEN  goals        6 of 7 items passed, 0 s
    SIGNOFF FAIL sayama_aa_fill (not signed off): 25 passed; failed: power, ir, drc, lvs, levels, record; open: goals; ...

Its worst setup slack is +0.876 ns (slow) and its worst hold slack +0.083 ns (fast), on
``frag_valid``, as in release 1.1. The checks that it missed ran again after the slice's run
(``--only lvs,power,ir,levels,goals``, 00:58 to 01:20), and LVS, power and IR drop passed.
The levels check failed, because the slice's run ends FAIL on its missing record::

    PASS  power        4 of 4 items passed, 256 s
    PASS  ir           2 of 2 items passed, 415 s
    PASS  lvs          10 of 10 items passed, 1158 s
            note: black boxes, not checked inside: aa_slice (passed in build/signoff/aa_slice_fill/report.json)
    FAIL  levels       0 of 1 items passed, 0 s
            fail aa_slice: build/signoff/aa_slice_fill/report.json says FAIL

DRC of the filled top ran last, once, with a trial configuration that sets ``[decks]
density = true`` (``--only drc``, without ``--release``, so with the kit's extra rules,
00:58 to 01:54). Sign-off's density input turned out to be the merged GDS with the four
filled slices in it, unlike its DRC input, and the deck gave the global figures of ``make
density-top`` and passed::

    PASS  drc          3 of 3 items passed, 3309 s
            note: black boxes, not checked inside: aa_slice (passed in build/signoff/aa_slice_fill/report.json)

    Activ      Density % = 35.16%  [Min = 35.00%,  Max = 55.00%]
    Metal2     Density % = 41.25%  [Min = 35.00%,  Max = 60.00%]
    TopMetal2  Density % = 43.33%  [Min = 25.00%,  Max = 70.00%]

``signoff/sayama_aa_fill.toml`` therefore sets density, and only the slice's configuration
leaves it out. The extra-rule report of that run holds one marker, M3.d (Metal3 area) on a
``Via3`` landing of the top at the west edge of ``u_slice0`` (472.2, 254.0 um), whose Metal3
joins the slice's wire in the merged GDS; sign-off counted no failure from it, and the
recorded run of release 1.1's top, without the fill, had none.

Stricter antenna check
======================

``make fill-check-antenna-strict`` on the filled top's merged GDS (one core, 00:51 to 01:40)::

    antenna strict: 31 rules in the report, 0 violations
    antenna strict: PASS, no violation

Timing views
============

``make views``, ``make views-check`` and ``make views-selftest`` on release 1.1's layouts
(about two minutes on three cores for all twelve views). Sign-off's parasitics of the filled
layouts equal those, so the views are those of the filled layouts too. The check's table is
in the integration notes, section Timing views: every new view reads 0.0 ps of error at the
hand-off constraints, and the self-test fails release 1.1's views at every corner (up to
+0.110 ns at the slice and +0.093 ns at the top, leaving out the reset inputs). Behind other
drivers and loads, which the check does not judge, the slice's slow views read up to 13 ps
optimistic. The top's sign-off run above times the slices by these views.

Mutants in the interrupt logic
==============================

Sign-off's mutant check of release 1.1's configuration was drawn with ten further seeds, each
alone on one core (``signoff run signoff/sayama_aa_eco.toml --only mutants --seed N -j 1``).

===== ========= ================ =================== =============================
seed  caught,   caught, control  mutants in the      verdict
      all (26   (14 of 20)       interrupt logic
      of 30)
===== ========= ================ =================== =============================
1     28        17               none                PARTIAL, passed
2     25        18               1                   FAIL (all below the bar)
3     27        18               1                   PARTIAL, passed
4     25        15               none                FAIL (all below the bar)
5     28        16               none                PARTIAL, passed
6     27        18               2                   PARTIAL, passed
7     24        18               2                   FAIL (all below the bar)
8     29        19               1                   PARTIAL, passed
9     28        17               2                   PARTIAL, passed
10    26        18               3                   PARTIAL, passed
===== ========= ================ =================== =============================

Twelve mutants fell in the lines that the interrupt patch adds or changes (11 different):
eleven were caught (by the runs irq, reset_core, ecc and latency), and one, a clock gate's
enable stuck at 1 (seed 10, no. 91), was proved equivalent by sign-off and redrawn. None
survived. Seeds 2, 4 and 7 fail the bar of 26 of 30 with survivors outside the interrupt
logic, in the slices and the return egress, so the release's pass of the mutant bar depends on
its draw.

Continuous integration
======================

``.ci/run`` from a fresh clone of commit ``c41455b`` with an empty ``HOME``, pinned to cores 8
to 11, passed in 1,317 s (22 minutes), while sign-off's DRC of the filled top, the kit's DRC
decks and the stricter antenna check ran on the other cores. That is over the 20 minutes that
continuous integration must stay under on four cores; release 1.0's commit took 1,054 s on a
quieter machine, and the check was not repeated on a quiet one.

Recorded run of make fill
=========================

``make fill SIGNOFF_FLAGS="--record -j 9" FILL_CPUS=10-13 VIEWS_CPUS=10-13 HANDOFF_CPUS=13
ANTENNA_CPU=14``, pinned to cores 0 to 9, in the working checkout at commit ``7b3341a`` on the
build above, on 25 December from 02:28 to 05:38. The fill stage found its layouts up to date,
so the run signed off both filled levels, wrote the views and the hand-off, and ran every fill
check. Commit ``d035e4e`` carries the 56 figures of each level that it wrote to
``runs/signoff.csv``. While it ran, three commits changed only steps that had not started
yet: the DEF comparison's self-test (``399df2a``), three view sessions at a time
(``85e0b37``) and the timing with the fill in both modes at three corners (``1bf4ca6``), which
the run's own check steps then took. The slice's sign-off (02:28 to 03:29)::

    PASS  frozen       7 of 7 items passed, 510 s
    PASS  lvs          11 of 11 items passed, 1635 s
    PASS  drc          3 of 3 items passed, 3644 s
    OPEN  goals        5 of 6 items passed, 0 s
    N/A   record       56 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN aa_slice_fill (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The top's sign-off (03:32 to 04:33), with the stricter antenna check and the top's density
check beside it::

    PASS  frozen       7 of 7 items passed, 315 s
    PASS  lvs          10 of 10 items passed, 1564 s
    PASS  drc          3 of 3 items passed, 3653 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail aa_slice: build/signoff/aa_slice_fill/report.json says OPEN [open: listed at the block's level]
    OPEN  goals        6 of 7 items passed, 0 s
            fail nets_rerouted: 1 (at most 0) [open: tool: sign-off counts the fill in the DEF as one rerouted net, ...]
    N/A   record       56 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN sayama_aa_fill (not signed off): 29 passed; open: levels, goals; not applicable: rebuilt, faults, record

Both runs passed DRC with the kit's extra rules (they run without ``--release``), LVS and the
frozen table (ports, netlist, clock tree, placement, pins, pin order and outline), and ended
OPEN only on the tool row of ``signoff/pending`` and, at the top, on the slice's OPEN report
through it. The slack figures are those of the unfilled layouts: slice +0.113 ns setup and
+0.052 ns hold, top +0.876 and +0.083 ns. The summary of the fill checks::

    fill sign-off aa_slice_fill: exit 0, SIGNOFF OPEN aa_slice_fill (not signed off): 29 passed; ...
    fill views-check: PASS
    fill views-selftest: PASS
    fill compare-selftest: PASS
    fill density-slice: PASS
    fill density-top: PASS
    fill density-selftest: PASS
    fill fill-timing-slice: PASS
    fill fill-timing-top: PASS
    fill flat-timing: PASS
    fill flat-timing-fill: PASS
    fill antenna-strict: PASS

It gave "no verdict line" for ``sayama_aa_fill``, because a ``make -n`` of the changed
``fill-top-part`` at 04:51 ran the recursive step and overwrote that step's log; the sign-off
run's own report says OPEN, as quoted above. The summary fails on the two OPEN verdicts, as it
must. The density and antenna figures equal those of the sections above. The views read back
0.0 ps of error at every level, mode and corner, and the self-test failed release 1.1's views
(at the slow corner +1.360 ns optimistic on the slice's ``rst_n`` setup and -0.097 ns
pessimistic on its output hold, +2.254 and -0.077 ns at the top). The hand-off read every
file back. Timed as a black box in a wrapper with the functional hand-off constraints, the
new views give the worst output paths within 0.4 ps of sign-off's own timing tables of the
same runs, at both levels and all three corners (slice +0.1128 against +0.1131 ns of setup at
the slow corner; release 1.1's slice view gave +0.1780).

The timing with the fill counted, in both modes at three corners, worst slack in ns (as
sign-off extracts / with the fill grounded; the full table is in the integration notes,
section Fill):

========== =========================== ===========================
level      setup                       hold
========== =========================== ===========================
aa_slice   +0.113 / +0.044 (slow)      +0.052 / +0.073 (fast)
sayama_aa  +0.876 / +0.094 (slow)      +0.083 / +0.084 (fast)
========== =========================== ===========================

The top's +0.094 ns with the fill grounded is the reset budget from ``rst_n`` into
``u_slice3``, timed through release 1.2's slice views; the earlier run above, through release
1.1's views, gave +0.524 ns. Flat timing with the grounded fill of both levels met every
segment (section Flat timing with the fill grounded), and with sign-off's parasitics it equals
release 1.1's.

The changed top's part of ``make fill`` (``b69a755``), with its checks in three groups beside
the top's sign-off, was then run once with the sign-off command replaced by ``echo``
(``make fill-top-part SIGNOFF="echo stub-signoff"``, 05:38 to 06:30), so that only the
structure and the checks ran. The groups took 24 minutes (timing with the fill), 35 minutes
(antenna check and the comparison's self-test) and 44 minutes (the three density checks),
every check passed again, and the summary failed, as it must, on the stub's missing verdict
line and the slice's OPEN verdict. A real sign-off of the top takes about an hour, so the
groups end inside it.

Continuous integration
----------------------

``.ci/run`` from a fresh clone of commit ``344201c`` with an empty ``HOME``, pinned to cores 0
to 3, passed in 1,166 s (19.4 minutes), the function half ending after 1,022 s and the
implementation half after 1,166 s, while the top's sign-off run of the recorded run above
(``-j 9`` on cores 0 to 9) shared its cores for the whole time. Commit ``7b3341a`` had taken
1,283 s on cores 10 to 13 beside the slice's sign-off run. On a machine that ran nothing else,
``.ci/run`` from a fresh clone of commit ``8edef76`` with an empty ``HOME``, pinned to cores
0 to 3, passed in 1,061 s (17.7 minutes; function half 882 s, implementation half 1,061 s).

What failed or was not run
==========================

- No release run.
- The filled levels end OPEN at best, on the tool row for ``nets_rerouted``.
- The views carry no fill. With the fill as grounded metal the slice's clock to the
  return-lane registers grows by up to 131 ps (slow) and 54 ps (fast).
- Flat timing with the grounded fill runs at the slow and fast corners only; each level's
  own timing with it runs at all three corners in both modes.
- The input paths of the views are compared with the netlist's timing only; sign-off reports
  no input paths on their own.

Flat timing with the fill grounded
==================================

Release 1.2 fills both levels and changes no wire. Flat timing with sign-off's parasitics of
the filled levels (``make fill-check-flat-timing``) gives release 1.1's table (run record Release 1.1), figure
for figure, since sign-off's extraction leaves the fill out. With every fill shape of both
levels extracted as grounded metal (``make fill-check-flat-timing-fill``, the working run of
release 1.2 on 25 December, run record Release 1.2 work), every segment still meets in both
modes:

====================================== ========== ========== ========== ==========
segment                                slow setup slow hold  fast setup fast hold
====================================== ========== ========== ========== ==========
fragment west strip to u_slice0        0.311      1.029      5.231      0.289
fragment u_slice0 to u_slice1          2.013      1.158      5.818      0.365
fragment u_slice1 to u_slice2          2.151      1.032      5.897      0.292
fragment u_slice2 to u_slice3          2.239      0.927      5.942      0.236
pixel u_slice0 to u_slice1             2.732      1.697      6.036      0.559
pixel ready u_slice1 to u_slice0       3.317      1.769      6.320      0.513
pixel u_slice1 to u_slice2             2.871      1.570      6.116      0.486
pixel ready u_slice2 to u_slice1       3.191      1.905      6.248      0.592
pixel u_slice2 to u_slice3             2.958      1.465      6.161      0.430
pixel ready u_slice3 to u_slice2       3.087      1.994      6.191      0.638
pixel u_slice3 to east strip           4.364      0.946      6.741      0.339
pixel ready east strip to u_slice3     4.184      1.109      6.636      0.290
return lane u_slice3 to frag_credit    2.273      3.521      5.956      1.284
return lane u_slice2 to frag_credit    3.725      2.170      6.486      0.789
return lane u_slice1 to frag_credit    5.300      0.985      7.042      0.370
return lane u_slice0 to frag_credit    6.667      0.575      7.486      0.201
SRAM read u_slice0                     0.991      4.539      5.499      1.631
list hop u_slice0                      0.471      1.160      5.070      0.373
SRAM read u_slice1                     0.991      4.539      5.499      1.631
list hop u_slice1                      0.471      1.160      5.070      0.373
SRAM read u_slice2                     0.991      4.539      5.499      1.631
list hop u_slice2                      0.471      1.160      5.070      0.373
SRAM read u_slice3                     0.991      4.539      5.499      1.631
list hop u_slice3                      0.471      1.160      5.070      0.373
scan in from the top to u_slice0       4.186      0.641      5.300      0.185
scan out u_slice0 to the top           4.570      0.635      5.478      0.207
scan in from the top to u_slice1       3.948      0.735      5.194      0.246
scan out u_slice1 to the top           4.472      0.441      5.423      0.090
scan in from the top to u_slice2       4.104      0.640      5.263      0.192
scan out u_slice2 to the top           4.648      0.441      5.490      0.086
scan in from the top to u_slice3       4.290      0.504      5.349      0.123
scan out u_slice3 to the top           4.631      0.448      5.463      0.109
output irq                             6.922      0.809      7.693      0.254
====================================== ========== ========== ========== ==========

Grounded fill loads every wire more than floating fill does, and it also delays the clocks,
so these figures bound the fill's effect rather than give it. The list hop keeps 0.471 ns and
the dispatch into ``u_slice0`` 0.311 ns of setup, and scan out of ``u_slice2`` 0.086 ns of hold
at the fast corner, the least of any segment (also the least in mode shift).
