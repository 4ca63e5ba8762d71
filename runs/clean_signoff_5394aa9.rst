==============================================
Clean-checkout sign-off of commit 5394aa9
==============================================

.. image:: pictures/aa_slice_routing4.png
   :width: 200

.. image:: pictures/sayama_aa_routing4.png
   :width: 600

Run: ``make signoff SIGNOFF_FLAGS="--record -j 11" LAYOUT_THREADS=4 TOP_CPUS=0-3
HANDOFF_CPUS=10`` in a fresh clone of commit ``5394aa9`` beside the locked limits, with an
empty ``build/`` (a link to a new folder under ``/var/cache``), pinned to cores 0 to 10, from
21:42 to 01:25 (3 hours 43 minutes). The commit carries the throughput change of the fourth
routing run. The target synthesized both levels, laid out the slice and the top, ran
``signoff run`` whole with ``--record`` on ``aa_slice`` and then on ``sayama_aa``, wrote and
read back the hand-off views, and ran the scan shift, flat timing, latency split (RTL and
routed netlists), reset check and both floorplan checks. It exited 2, because the slice's
floorplan check fails on utilization, which ``signoff/pending`` lists. Every other step
passed.

The pictures are the flow's drawings of this run's routed layouts. Scaled to the committed
size they equal the fourth routing run's pictures pixel for pixel (ImageMagick ``compare``,
0 pixels differ), and every sign-off figure below equals that run's, so the layouts rebuild
exactly from the committed files.

Verdicts::

    SIGNOFF PASS aa_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sayama_aa: 30 passed; not applicable: frozen, rebuilt, faults, record

The lock check passed at both levels. ``record`` is not applicable in a run that writes
``runs/signoff.csv``. The run rewrote the top's rows without the two figures that the bench no
longer prints (``bench_workload_start_ns`` and ``bench_workload_end_ns``), which closes the
record item that ``signoff/pending`` held until this run. Every other row kept its value.

=============================== ================== ==================
figure                          ``aa_slice``       ``sayama_aa``
=============================== ================== ==================
setup slack, slow corner        +0.158 ns          +1.480 ns
hold slack, fast corner         +0.052 ns          +0.071 ns
static IR drop, worst rail      0.130%             0.071%
power (first workload draw)     59.6 mW            242.5 mW
cell area                       1,188,555 um2      112,580 um2
die area (goal)                 2,132,980 um2      10,527,269 um2
DRC violations                  0                  0
workload figure (slowest draw)  916                916
mutants caught                  29 of 30, 19 of 20 29 of 30, 19 of 20
lines and branches covered      100%, 98.6%        100%, 98.9%
sign-off time, drc ending last  62 min             2 h 30 min
=============================== ================== ==================

The workload run's six draws gave 932, 964, 916, 947, 928 and 920 fragments per 1,000 cycles.
The slowest, draw 3, walked 1.524 entries per insertion on average, and the mean over the six
draws is 1.515.

The mutant survivors were the slice's fragment station loading its data in every cycle and
its walk count written when a head read finds no list, and at the top ``u_slice2``'s pixel
skid flag without reset and ``in_run`` stuck at 1 in the drop condition. The first is caught
since by the slice's feedthrough testbench (run after this one, below). The other three act
like the design at every port (run record Third routing, section Mutant survivors).

The project's scripts, from the same run::

    check_floorplan: 30 passed, 0 failed                (sayama_aa, after its placement)
    handoff: every view read back
    scan trace: 4 chains traced    scan shift: PASS aa_slice   (3,110 x 3 and 3,109)
    scan trace: 20 chains traced   scan shift: PASS sayama_aa  (257 x 3 and 254)
    flat timing: segments met in func
    flat timing: segments met in shift
    FIGURE fragment_to_slice3_cycles 4    FIGURE slice3_credit_to_pin_cycles 2  (RTL and routed)
    checked 405 edges, 0 with an unknown control output
    reset xcheck: PASS
    FAIL  utilization: 66.9% of 1696262 um2 free (target 52% +- 3), cells 1134031 um2
    check_floorplan: 33 passed, 1 failed                (aa_slice)

Flat timing linked 226,434 cells. Worst slack in ns per segment in mode func (the full table
with every segment is in the bus plan, section Slack per segment):

====================================== ========== ========== ========== ==========
segment (mode func)                    slow setup slow hold  fast setup fast hold
====================================== ========== ========== ========== ==========
fragment west strip to u_slice0        1.469      0.856      5.593      0.218
fragment u_slice0 to u_slice1          2.890      1.462      6.185      0.470
pixel u_slice0 to u_slice1             2.865      1.522      6.134      0.493
pixel u_slice3 to east strip           5.090      1.074      6.938      0.360
pixel ready east strip to u_slice3     4.201      1.128      6.696      0.305
return lane u_slice3 to frag_credit    3.542      2.547      6.445      0.910
return lane u_slice0 to frag_credit    6.623      0.664      7.491      0.257
SRAM read u_slice0                     1.018      4.536      5.521      1.616
list hop u_slice0                      0.793      1.056      5.187      0.337
scan in from the top to u_slice2       4.862      0.266      5.580      0.064
====================================== ========== ========== ========== ==========

Checks after this run
=====================

On the same layouts, outside ``make signoff``:

- ``make bus-plan`` wrote the bus plan's layout tables, and flat timing run separately gave
  the same table as above.
- The stricter antenna check (``make antenna-strict``, added after this commit) found no
  violation in the top's merged GDS in 31 rules (32 minutes on one core). On the Metal1 plate
  case it reports Ant.b on every metal and fails.
- The slice's feedthrough testbench (``tb/aa_slice_feed_tb.sv``, added after this commit)
  passes both its runs and fails on the station data loaded in every cycle and on the pixel
  output register loaded without a new beat (below for its sign-off run).

Slice sign-off with the feedthrough testbench
=============================================

The slice was signed off whole once more at commit ``aaeb305``, whose slice configuration
lists the feedthrough testbench as an extra bench, on this run's layout in the working
checkout (``signoff run signoff/aa_slice.toml --record -j 11``, cores 4 to 14, 01:27 to
02:35)::

    PASS  mutants      2 of 2 items passed, 1065 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
            note: survivor 97 (control): rtl/insert_ctrl.v:939: insertion.head_present stuck at 1 ...
    SIGNOFF PASS aa_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It caught 30 of 30 and 19 of 20 mutants, with coverage at 100% of lines and 98.6% of branches.
Every recorded figure equals this run's, so ``runs/signoff.csv`` did not change.

What stays open
===============

- The slice starts at 66.9% utilization against the specification's 52% +- 3 (section Slice
  size). The outline is a locked goal, and the throughput limit needs the FIFO of 32. No
  release can be made while this item is open. Since commit ``aaeb305`` the floorplan script
  reports the listed item as open instead of failing, so ``make signoff`` and CI run to their
  end.
- No release run was made. The gate-level simulation does not run the feedthrough testbench.
