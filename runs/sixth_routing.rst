=====================================================================
Sixth routing: the depth test below 16 and a gate on every data group
=====================================================================

.. image:: pictures/aa_slice_routing6.png
   :width: 200

.. image:: pictures/sayama_aa_routing6.png
   :width: 600

Both levels laid out anew from the RTL at commit ``4e02cf1``, drawn by the flow from their
routed DEFs.

Cause
=====

Two faults of the released RTL, and the interrupt of release 1.1, went into one new layout of
both levels:

* Below 16 samples per cycle ``insert_ctrl`` tied ``group_select`` of both ``depth_test``
  instances to 0, so a nearer newcomer of another surface never won the samples above the
  evaluator count. The testbench built only 16. The new run at 8 samples per cycle (``make
  bench-samples8``) failed on its first case, pixel 2 of a full fragment at depth 50 over a
  full one at depth 100::

      [348] ERROR tile tag 2 (nearer full fragment over a full fragment) beat 0: pixel (2,0) 7f007f where 0000ff was due;

  At 12 the same case gave ``3f00bf``.
* About 1,840 data flip-flops of each slice were clocked from ``clk`` with hold multiplexers,
  against the specification's "every register group is clock-gated". The new check (``make
  check-clock-gates``) failed on the netlists of that RTL with 119 groups that the
  specification does not name.
* The interrupt had been a patch applied to a copy of the sources and a change of release
  1.0's routed top. The sources, constraints and sign-off configuration now hold it.

Fix
===

Below 16 a walk starts only while the other slot is idle, an entry stays two cycles in token
stage one and in the depth stage, and stage three takes the results of all 16 samples. At 16
generate blocks keep the logic as it was. The token stages, the slots' working state, the
entry depths, the tile tag, the pending pixels, the slots' walk fields and prefetched heads,
the stations' data, resolve's stage registers and the register port's held write word are
each clocked through ``clock_gate`` with their load conditions. The groups left on the
ungated clock are named, with their reasons, in the specification's section Scan and clock
gating.

The first layout of the gated stations and resolve (before the insertion controller's
gates) stopped in the slice's step after detailed routing with a hold miss of 7 ps at the
fast corner on the extracted wires, from a command queue bit to ``pool_word1``'s
``A_DIN[22]`` (the SRAM's hold time is 0.37 ns). The step only judged hold, so it now also
pads every path under 0.03 ns of hold before it routes the changed cells again. On the final
RTL it moved the slice's hold from +0.014 to +0.031 ns on its own extraction, with 112 cells
changed and 24 nets rerouted, and left setup at +0.100 ns.

Run
===

In a fresh clone of commit ``4e02cf1`` beside the locked limits, with an empty ``build/`` (a
link to a new folder under ``/var/cache``), on 25 December from 13:21:11 to 14:03:32 (42
minutes): ``make signoff SIGNOFF_FLAGS="--record -j 11" LAYOUT_THREADS=4 TOP_CPUS=0-3
HANDOFF_CPUS=13 ANTENNA_CPU=14``, pinned to cores 0 to 14. The target synthesized both levels,
laid out the slice and the top, ran the whole ``signoff run`` with ``--record`` on
``aa_slice`` and then on ``sayama_aa`` while the stricter antenna check ran beside them, wrote
and read back the hand-off views, and ran the scan shift, flat timing, latency split (RTL and
routed netlists), reset check, both floorplan checks, the clock-gate check and the antenna
check's judgement. Every step passed and make reported no error. Commit ``a171a26`` carries
the run's figures in ``runs/signoff.csv``.

The same layouts had been built in the working checkout before the run: the routed slice's
step after detailed routing gave the same figures, and the layouts were not changed between.

Verdicts
========

::

    SIGNOFF PASS aa_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sayama_aa: 30 passed; not applicable: frozen, rebuilt, faults, record

The slice's DRC ran all 862 of the deck's rules (the kit's extra rules too), and the top's
the same with the slices as black boxes that the slice's run judged. Density was not checked
(neither level carries fill). ``signoff/pending`` was empty.

Figures
=======

==================================== ======================== ========================
figure                               release 1.1              this run
==================================== ======================== ========================
slice cells, synthesized             41,928                   38,708
slice clock gates, synthesized       96                       128
slice flops on an ungated clock      3,191                    1,164
top cells, synthesized               3,826                    3,816
slice cell area, placed (um2)        1,190,471                1,173,715
slice utilization at placement       52.1%                    51.0%
slice setup, slow corner (ns)        +0.113                   +0.229 (``ret_out[5]``)
slice hold, fast corner (ns)         +0.052                   +0.073 (``ret_out[4]``)
top setup, slow corner (ns)          +0.876                   +1.520 (``frag_data[119]``)
top hold, fast corner (ns)           +0.083                   +0.079 (``scan_in[18]``)
slice clock, mean at port registers  1.565 ns, skew 0.294 ns  1.735 ns, skew 0.242 ns
top ``clk`` at port registers, slow  2.277 ns, skew 0.294 ns  2.307 ns, skew 0.305 ns
IR drop, slice VDD and VSS           0.110%, 0.106%           0.090%, 0.117%
IR drop, top VDD and VSS             0.064%, 0.062%           0.064%, 0.050%
power, slice (typical corner)        60.5 mW                  48.5 mW
power, top with four slices          246.1 mW                 198.3 mW
mutants caught, slice                29 of 30, 19 of 20       30 of 30, 19 of 20
mutants caught, top                  29 of 30, 19 of 20       28 of 30, 19 of 20
flat timing, worst segment           +0.750 ns (list hop)     +0.741 ns (list hop)
==================================== ======================== ========================

The release 1.1 column is that run's record (run record Release 1.1, with the slice of
release 1.0), and the flops on an ungated clock are counted by the check on the synthesized
netlist of the sources with the interrupt, before the mends. The power figures come from the
first workload draw of each run, whose window changed with the workload's measure (2,621 to
about 192,600 ns before, 2,621 to 182,036 ns now), so they compare the same activity only
roughly. Of the slice's 48.5 mW, the clock network draws 6.3 mW and the SRAMs 10.0 mW.

The slice's worst setup path is now its return-lane output, and the worst internal path
(+0.238 ns) runs from the newcomer's evaluated depths into its slot's depth store. The
slice's gated flops no longer drive hold multiplexers, which left 3,200 fewer cells after
synthesis.

Project checks
==============

::

    scan shift: PASS aa_slice            (chains of 3,110, 3,110, 3,110 and 3,109 flops)
    scan shift: PASS sayama_aa           (chains of 260, 260, 260 and 258 flops)
    flat timing: PASS                    (segments met in func and shift)
    latency split: PASS                  (RTL and routed netlists, 4 and 2 cycles)
    reset xcheck: PASS
    check_floorplan: 34 passed, 0 failed, 0 open   (slice)
    check_floorplan: 31 passed, 0 failed, 0 open   (top)
    clock gates: PASS every ungated group is listed; 106 ungated groups (1282 flops) in 2 netlists
    antenna strict: PASS, no violation
    handoff: every view read back

Flat timing gives the bus plan's slack table (bus plan, Slack per segment). The list hop keeps
+0.741 ns of setup at the slow corner, the dispatch from the west strip into ``u_slice0``
+2.349 ns, and scan into ``u_slice2`` +0.205 ns of hold at the fast corner, the least of any
segment. The run's flat timing had no row for ``irq``; the same layouts timed again with the
row added (``make flat-timing`` of commit ``16b9a99``) give it +7.454 ns of setup at the slow
corner and +0.109 ns of hold at the fast corner.

The hand-off read-back reads the slice's output paths through its timing view 0.06 ns
earlier than through its netlist (``ret_out[5]``, +0.288 against +0.228 ns), because the
timing-model writer leaves out the wires' delays, as at the releases.

Mutant survivors
================

Sign-off's mutant checks of the run left one survivor at the slice and three at the top. The
draw is fixed, so later checks draw the same mutants.

* 96, slice: ``head_present`` stuck at 1 as the condition of a slot going idle, in the logic
  of ``slot_count`` (``insert_ctrl.v``). It changes only the count of a slot that goes idle,
  and every way out of idle writes the count before it is read. A k-induction proof in a
  scratch folder (not committed) showed the count equal whenever it is read, and failed on a
  copy that walks instead of going idle. Sign-off's own proof timed out.
* 9, top: the case match of ``s_axi_awvalid`` or ``s_axi_wvalid`` inverted, in the logic of
  ``awready_held``. The testbench's master never presented a request while another was
  outstanding. The axi run now drives requests that meet at the port (commit ``253e65f``),
  and sign-off's mutant check of the top then caught it, 29 of 30 and 19 of 20 in all.
* 1, top: ``skid_valid`` of ``u_slice2``'s pixel station never reset. The flag loads 0 at the
  first edge of every synchronized reset, and the data that it loads then is read only when
  valid. A k-induction proof of the two stations against the mutant (scratch folder, failed on
  a bad copy) shows no change at their outputs. The slice's own ``pix_out_data`` changes
  during reset, which no bench judges.
* 99, top: ``in_run`` stuck at 1 in ``u_slice3``'s ``frag_drop``. Outside run mode a slice's
  FIFO head is a ``first``, because the dispatcher takes no other fragment before the slice's
  credits and the FIFO pops only in run mode, and drain and resolve always hold an open tile
  (k-induction proof of the controller in a scratch folder, failed on a bad copy). At the
  slice's own pins it returns a credit during the initialization, which no bench judges.

Mutants 96, 1 and 99 therefore stay survivors of every check with this draw. The protocol run
now also sends fragments during the head initialization, which did not reach mutant 99.

Run with the release bars
=========================

A second fresh clone, of commit ``253e65f`` (the recorded run's commit plus the flat-timing row
of ``irq``, the hand-off paths of ``irq``, the new axi and protocol cases and documents), ran
``make signoff SIGNOFF_FLAGS="--release -j 10" LAYOUT_THREADS=4 TOP_CPUS=0-3
HANDOFF_CPUS=10 ANTENNA_CPU=10`` pinned to cores 0 to 10, on 25 December from 15:24:30 to
16:10:14 (46 minutes), while continuous integration ran on the other four cores::

    SIGNOFF PASS aa_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sayama_aa: 31 passed; not applicable: frozen, rebuilt, faults

The record check compared every figure of both levels with ``runs/signoff.csv`` and found each
equal to the recorded value, and the routed DEFs of both levels are byte for byte those of the
recorded run. Every project check passed again, flat timing now with the ``irq`` row (+7.454
ns setup, +0.109 ns hold). Under the release bars the slice's DRC ran 590 of the deck's rules
(the kit's extra rules are left out over 10,000 cells; they ran clean in the recorded run),
and the mutant checks counted the design's own bench alone: 30 of 30 and 19 of 20 at the
slice, 29 of 30 and 19 of 20 at the top, with survivors 96, 1 and 99. No release number was
given to this run.

Not run or open
===============

* No release number was given to these layouts, and no tag was made.
* Neither level carries fill, and density was not checked. The fill stage ran on release
  1.1's layouts (commit ``674beee``).
* The slice's timing views leave out the wires' delays (above).
* The runs at 8 and 12 samples per cycle run the insert, pool and ecc runs only, in the
  simulator, on the RTL. No layout, gate-level run or throughput figure was made at those
  widths.
* The irq run fails in the team's simulator, on its check that the status polls fall on both
  sides of the ``irq`` rise (8 and 0 polls there, against 4 and 4 in the simulator that
  sign-off runs).
* Equivalence of the new slice RTL with release 1.0's netlist was tried once and ended
  undecided after 180 s. The function of the unchanged value 16 rests on the bench, whose
  workload figures and register count stayed the same.
