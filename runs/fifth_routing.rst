=====================================================
Fifth routing: the outline for 52% utilization
=====================================================

.. image:: pictures/aa_slice_routing5.png
   :width: 200

.. image:: pictures/sayama_aa_routing5.png
   :width: 600

Run: ``make layout-slice LAYOUT_THREADS=4`` and ``make layout-top LAYOUT_THREADS=4
TOP_CPUS=0-3`` in the working checkout at commit ``56a7529``, then ``signoff run
signoff/aa_slice.toml --record -j 10`` whole, then ``signoff run signoff/sayama_aa.toml
--record -j 10`` whole, then the project's scripts. The RTL and its synthesis are those of the
clean-checkout run of commit ``5394aa9`` (41,928 slice cells, 3,780 top cells); only the
outline and the slice's last layout stage changed.

Outline
=======

The slice die is now 1,150.08 x 2,283.12 um (2,625,771 um2, goal at most 2,640,000) and the
top die 5,371.68 x 2,366.28 um (12,710,848 um2, goal at most 12,780,000). The derivation is in
the specification, sections Floorplan and Slice size. Every other place, pin band, SRAM,
mouth blockage, strap and feed point of the flow already followed from the die, the core or a
query of the slice's abstract, so only the two outlines and the slice's feed points in
``signoff/aa_slice.toml`` (from ``scripts/feed_points.py``) changed.

================================= ================ ================ =====================
figure                            first outline    this run         from
                                  (5394aa9)
================================= ================ ================ =====================
slice utilization at placement    66.9%            52.1%            floorplan check
slice cells over free core        1,134,031 of     1,136,386 of     floorplan check
(um2)                             1,696,262        2,181,923
slice utilization routed          70.1%            54.6%            flow figures
top strips and bands at placement --               5.6% (limit 52%) floorplan check
================================= ================ ================ =====================

The utilization row left ``signoff/pending``, which is now empty.

Slice layout
============

================================================ ============== ===================== ====================
run (slice, working checkout)                    global route   flow figures, slow    sign-off setup
                                                                (nominal wires)
================================================ ============== ===================== ====================
new outline, pool channel of 290 um (as before)  0 edges over   setup +0.001 ns,      -0.119 ns (free map)
                                                                hold +0.043 ns
new outline, pool channel of 330 um              4 edges over   --                    --
                                                 (stopped)
290 um, setup repair on extracted wires after    0 edges over   setup +0.001 ns,      see below
detailed routing (the layout signed off)                        hold +0.043 ns
================================================ ============== ===================== ====================

The wider channel overflowed global routing at the channel's mouths, so it stays at 290 um;
the wider slice gives the strips beside the pool SRAMs 56 um more each instead.

The first sign-off of the new slice missed setup by 0.119 ns from ``free_bits[206]`` to
``free_bits[210]`` of the free map's priority logic, where the repair after global routing had
read +0.02 ns with wires priced at 1.12 times nominal. The path's one-size gates drive 67 to
104 fF of routed wire (a ``nand4_1`` at 1.23 ns of slew, an ``inv_1`` at 0.68 ns), longer than
their global routes. Read with the routed extraction at sign-off's factor, the flow saw the
same miss (-0.167 ns). The step after detailed routing (``flow/aa_slice/post_detail_route.tcl``)
now extracts the slice, reads the wires at 1.12 (slow) and 0.88 (fast) times nominal, sizes the
cells of the paths under 0.05 ns, legalizes them and routes their nets again. On this layout it
sized one cell and routed two nets again (-0.167 to +0.014 ns, the rest being the own return
lanes' port paths, which sizing cannot move), with no routing violation.

Fill and the deck's run time
============================

The first whole sign-off of the new slice (fill of 1 and 2 sites, as before) was stopped in its
DRC after 85 minutes: its latch-up deck and its deck of well and active rules had each run over
75 minutes on one core, against 29 and 49 minutes at the first outline. Every fill cell carries
its own substrate and well ties, the latch-up rules grow each tie contact inside its active
area, and the slice sized for 52% has about half again as much fill. At that rate the top's
latch-up deck (2 h 17 min at the first outline, on one core) would have filled most of a
session. On a 400 x 400 um window of the routed slice, cut out of the flow's GDS and checked
with the same two decks on one core:

================================ =================== ======================
fill cells                       latch-up deck       well and active deck
================================ =================== ======================
1 and 2 sites (as before)        173 s, 0 results    102 s, 3,225 results
8, 4, 2 and 1 sites              88 s, 0 results     80 s, 3,225 results
================================ =================== ======================

The results on the window are those of its cut edges, equal in both. Both levels now fill with
the 8- and 4-site cells first, which carry half the tie contacts a site. Fill follows routing
and the setup repair, so timing and routing are unchanged.

Top layout
==========

The top's layout kept its settings apart from one. Flat timing of both netlists found the scan
input ``scan_in[14]`` into ``u_slice3`` 0.016 ns short of hold at the fast corner, while the
top's sign-off with the slice's fast timing view read +0.076 ns on the same path: the view reads
these inputs' hold about 0.09 ns better than the netlists do. The top's layout now takes the
minimum input delay of ``scan_in[15:0]`` 0.15 ns lower in its own repair
(``TOP_SCAN_HOLD_EXTRA``; the constraints stay as written), which added 16 hold cells, and flat
timing passes with the worst scan input at +0.131 ns.

The top's die is 5,371.68 x 2,366.28 um, its strips and bands start at 5.6% of their free area,
global routing had no overflow, and the flow's own figures after detailed routing read +1.095 ns
of setup and +0.051 ns of hold.

Sign-off
========

The slice's whole run (``signoff run signoff/aa_slice.toml --record -j 10``, cores 4 to 13,
06:08 to 07:09, 61 minutes with DRC ending last after 60 minutes)::

    SIGNOFF PASS aa_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock check passed. The first whole run of this slice, with the fill of 1 and 2 sites and
before the setup repair on extracted wires, failed only setup (-0.119 ns, free map) and was
stopped in its DRC; a second, with the repair, passed every item up to its DRC before it was
stopped for the fill change (section Fill and the deck's run time). The run rewrote the slice's
rows of ``runs/signoff.csv``.

A whole top run must follow the slice's and its DRC alone took 2 h 30 min at the first outline,
so the top was judged in partial runs, each with its own ``--out``::

    --only lock,parasitics,electrical,slack,corners,sdc,routing,antenna    8 passed
    --only lock,structure,equiv,crossings,grid,macros,gatesim,
           constrained,exceptions,rtl                                 10 passed
    --only lock,size,design,bench,placement,clocks,power,ir,lvs,
           levels,goals                                               11 passed (levels reads
                                                                      the slice's run above)

An earlier partial run on the top's layout before the fill change and the scan input padding
(same clock tree and bus wiring) passed coverage and mutants as well (29 of 30 and 19 of 20;
the survivors are ``u_slice2``'s pixel skid flag without reset and ``in_run`` stuck at 1 in
the drop condition, both reasoned equivalent at the pins in run record Third routing). The
top's DRC was not run.

=============================== ===================== =====================
figure                          ``aa_slice``          ``sayama_aa``
=============================== ===================== =====================
setup slack, slow corner        +0.113 ns             +0.877 ns
hold slack, fast corner         +0.052 ns             +0.082 ns
static IR drop, worst rail      0.110% (VDD)          0.064% (VDD)
power (workload run, draw 1)    60.5 mW               246.1 mW (slices
                                                      included)
cell area                       1,190,471 um2         115,340 um2
sign-off utilisation_pct        59.5%                 --
die area (goal)                 2,625,771 um2         12,710,899 um2
                                (2,640,000)           (12,780,000)
DRC violations                  0                     not run
mutants caught                  30 of 30, 19 of 20    29 of 30, 19 of 20
                                (29 and 19 by its
                                own bench)
line and branch coverage        100%, 98.6%           100%, 98.9%
=============================== ===================== =====================

The slice's tightest setup paths are its own return lanes' outputs (``ret_out[5]`` +0.113 ns);
the free map's path that failed first now has over 0.2 ns. Its clock reaches the registers
after 1.565 ns on average at the slow corner, with 0.294 ns of skew.

Project scripts on the final layouts (``make -k scan-shift latency-split-routed check-floorplan
check-floorplan-top``, ``make flat-timing`` with the slice's run folder and the top's partial
run folder, and ``make antenna-strict``)::

    scan shift: PASS aa_slice (4 chains of 3,110, 3,110, 3,110, 3,109)
    scan shift: PASS sayama_aa (chains 16 to 19 of 257, 257, 257, 254)
    FIGURE fragment_to_slice3_cycles 4   FIGURE slice3_credit_to_pin_cycles 2  (routed netlists)
    check_floorplan: 34 passed, 0 failed, 0 open    (aa_slice, utilization 52.1%)
    check_floorplan: 30 passed, 0 failed, 0 open    (sayama_aa)
    flat timing: segments met in func, segments met in shift (227,915 cells)
    antenna strict: 31 rules in the report, 0 violations   (the top's merged GDS)

Flat timing, worst slack in ns of selected segments in mode func (the full table is in the bus
plan, section Slack per segment):

====================================== ========== ========== ========== ==========
segment                                slow setup slow hold  fast setup fast hold
====================================== ========== ========== ========== ==========
fragment west strip to u_slice0        0.776      0.865      5.380      0.230
fragment u_slice2 to u_slice3          2.667      0.927      6.080      0.245
pixel u_slice3 to east strip           4.789      0.930      6.850      0.338
return lane u_slice3 to frag_credit    2.625      3.376      6.070      1.232
return lane u_slice0 to frag_credit    6.620      0.656      7.470      0.235
SRAM read (each slice)                 1.017      4.548      5.513      1.634
list hop (each slice)                  0.750      1.011      5.155      0.327
scan in from the top to u_slice3       4.328      0.500      5.360      0.131
scan out u_slice1 to the top           4.522      0.444      5.444      0.102
====================================== ========== ========== ========== ==========

CI (``.ci/run`` from a fresh clone with an empty ``HOME``, four pinned cores, beside a sign-off
run on ten others): commit ``56a7529`` passed in 1,243 s, over the 20 minutes allowed, with the
mutant draw taking 14 of them; with the draw beside the other function checks, commit
``f32c19e`` passed in 1,084 s.

Not run on these layouts: the top's DRC, a whole top run, ``make signoff`` from a clean checkout
and the hand-off views (``make handoff``), which the release run does.
