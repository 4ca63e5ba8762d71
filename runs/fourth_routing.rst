================================================
Fourth routing: the throughput change
================================================

.. image:: pictures/aa_slice_routing4.png
   :width: 200

.. image:: pictures/sayama_aa_routing4.png
   :width: 600

Run: ``make synth-slice synth-top``, ``make layout-slice LAYOUT_THREADS=4`` and
``make layout-top TOP_CPUS=0-3 LAYOUT_THREADS=4`` at commit ``83d3716`` in the working
checkout, then ``signoff run signoff/aa_slice.toml --record`` whole, the top's checks in
partial runs with ``--record`` (below), and the project's scripts. The RTL is the throughput
change (run record Throughput over six workload draws): the slice synthesizes to 41,931
cells (12,439 registers, 890,975 um2 of cells; 33,704, 9,127 and 682,081 at the freeze), the
top to 3,780 cells.

Slice layout
============

Three layout settings changed, each after a run that showed its cause.

=================================================== ============== ==================== =====================
run (slice, working checkout)                       global route   flow figures, slow   sign-off timing
                                                                   (nominal wires)
=================================================== ============== ==================== =====================
first version of the change, with the head write     0 edges over   setup -0.059 ns      setup +0.032 ns,
priority, stock settings                                                                hold +0.078 ns
final RTL, stock settings                           1 edge over    --                   --
the same with 100 congestion rounds, or density     1 edge over    --                   --
0.70
mouth blockages of 60 um                            0 edges over,  setup -0.071 ns      setup -0.007 ns
                                                    setup +0.037                        (return-lane
                                                                                        feedthrough)
the same with a setup repair margin of 0.1 ns       0 edges over,  setup +0.219 ns      setup -0.064 ns
                                                    setup +0.151                        (free map)
mouth blockages of 60 um, wires priced at 1.12      0 edges over,  setup +0.083 ns      setup +0.158 ns,
times the nominal capacitance (the layout signed    setup +0.030                        hold +0.052 ns
off)
=================================================== ============== ==================== =====================

The overflowing edge lay below the east pool SRAM's outer corner, where every wire between the
strip beside the SRAM and the south half passes. The slice now starts at 66.9% utilization
instead of 52%, so that strip is fuller. Soft blockages reaching 60 um from the SRAMs' south
corners instead of 40 um cleared it.

Sign-off extracts the slow corner at 1.12 times the kit's nominal capacitance, while the
flow's estimates use the platform's nominal figures. At 52% that gap was absorbed; at 66.9%
the repair after global routing left paths that met in the flow and missed in sign-off, and a
blanket repair margin only moved the miss elsewhere (the free-map path above, whose cells the
flow never saw as critical). The slice's step before global routing now prices every wire
and layer at 1.12 times the platform's capacitance (``WIRE_CAP_SCALE``), so the repair sees
sign-off's loads.

The top's electrical check failed on the first top layout with the new slice views: a reset
net along the south band had a slew of 2.516 ns against the limit of 2.507 ns. The top now
repairs slew to 80% of the limit (``SLEW_MARGIN = 20``) and passes.

Sign-off
========

``signoff run signoff/aa_slice.toml --record`` whole, from 19:12 to 20:53 on four pinned cores
(the bench file was being extended for the mutant survivors below while this run read it;
the commit that carries those cases came after the run)::

    SIGNOFF PASS aa_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top was judged in partial runs with ``--record``, because the slice's whole run must come
first and a whole top run (about three hours, most of it DRC) did not fit::

    --only lock,design,bench,coverage,mutants       SIGNOFF PARTIAL, 5 passed
    --only size,structure,equiv,crossings,rtl,...   19 passed; goals failed only because that
                                                    run had no bench figure to judge
    --only lock,design,bench,power,ir,lvs,levels,goals   7 passed (power, ir, lvs, levels
                                                    among them); goals: the throughput goal
                                                    passed, the die area was judged in the
                                                    run above

=============================== ===================== =====================
figure                          ``aa_slice``          ``sayama_aa``
=============================== ===================== =====================
setup slack, slow corner        +0.158 ns             +1.480 ns
hold slack, fast corner         +0.052 ns             +0.071 ns
static IR drop                  0.130%                0.071%
power (workload run, draw 1)    59.6 mW               242.5 mW (slices included)
cell area                       1,188,555 um2         112,580 um2
sign-off utilisation_pct        73.3%                 --
DRC violations                  0                     not run
workload figure                 916                   916
mutants caught                  29 of 30, 19 of 20    28 of 30, 19 of 20
line and branch coverage        100%, 98.3%           100%, 98.7%
=============================== ===================== =====================

The top's mutant survivors were ``u_slice2``'s pixel-station skid flag without reset,
slice 3's credit check stuck true, and ``in_run`` stuck at 1 in the slice's drop condition.
The bench now runs the fragment without credit on every slice, which catches the second; the
other two cannot show at the pins (the commit of those cases gives the reasoning). A second
mutant draw on the extended bench (``--only lock,design,bench,mutants``, not recorded)
caught 29 of 30 and 19 of 20; the two survivors are those that cannot show at the pins.

Project scripts on these layouts (``make -k scan-shift latency-split latency-split-routed
reset-xcheck check-floorplan check-floorplan-top`` and ``make flat-timing`` with the top's
partial run folder)::

    scan shift: PASS aa_slice (4 chains of 3,110, 3,110, 3,110, 3,109)
    scan shift: PASS sayama_aa (chains 16 to 19 of 257, 257, 257, 254)
    FIGURE fragment_to_slice3_cycles 4   FIGURE slice3_credit_to_pin_cycles 2  (RTL and routed)
    reset xcheck: PASS
    check_floorplan (top): 30 passed, 0 failed
    check_floorplan (slice): FAIL utilization: 66.9% of 1696262 um2 free (target 52% +- 3)
    flat timing: segments met in func, segments met in shift

The latency split first failed on both netlists with "slice 3 returned 32 initial credits",
since its testbench still waited for 8; it passes since it waits for 32.

Worst slack in ns per segment in mode func (flat timing, 226,434 cells):

====================================== ========== ========== ========== ==========
segment (mode func)                    slow setup slow hold  fast setup fast hold
====================================== ========== ========== ========== ==========
fragment west strip to u_slice0        1.469      0.856      5.593      0.218
fragment u_slice0 to u_slice1          2.890      1.462      6.185      0.470
pixel u_slice3 to east strip           5.090      1.074      6.938      0.360
pixel ready east strip to u_slice3     4.201      1.128      6.696      0.305
return lane u_slice0 to frag_credit    6.623      0.664      7.491      0.257
SRAM read (each slice)                 1.018      4.536      5.521      1.616
list hop (each slice)                  0.793      1.056      5.187      0.337
scan in to u_slice2                    4.862      0.266      5.580      0.064
====================================== ========== ========== ========== ==========

Not run on this layout: the top's DRC, ``make signoff`` from a clean checkout, the hand-off
views (``make handoff``) and the bus plan's tables.
