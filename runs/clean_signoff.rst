=============================================
Clean-checkout sign-off of commit c668b64
=============================================

Run: ``make signoff TOP_CPUS=0-3 LAYOUT_THREADS=4`` in a fresh clone of commit ``c668b64``
with an empty ``build/`` (a link to a new folder under ``/var/cache``), pinned to seven cores,
from 09:57 to 13:31 (3 hours 34 minutes). The target synthesized both levels, laid out the
slice and the top, ran ``signoff run`` whole on ``aa_slice`` and then on ``sayama_aa``, and then
the scan shift, flat timing, latency split (RTL and routed netlists), reset check and both
floorplan checks. It exited 0.

Verdicts::

    SIGNOFF PASS aa_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS sayama_aa: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lock check was not applicable only because the clone stood outside the project's folder,
beside which the locked limits lie; in the working checkout ``signoff lock`` passes, and the
clone's ``signoff/*.limits.toml`` equal the working checkout's. The rebuilt netlists and DEFs of
both levels are byte for byte those of the third routing run, so every figure below equals
that run's.

=============================== ================== ==================
figure                          ``aa_slice``       ``sayama_aa``
=============================== ================== ==================
setup slack, slow corner        +0.132 ns          +1.324 ns
hold slack, fast corner         +0.083 ns          +0.062 ns
static IR drop                  0.094%             0.059%
power (workload run)            49.5 mW            201.7 mW
cell area                       903,294 um2        112,253 um2
DRC violations                  0                  0
workload figure                 901                901
sign-off time (drc)             61 min (61 min)    2 h 27 min (2 h 27 min)
=============================== ================== ==================

The project's scripts, from the same run::

    scan trace: 4 chains traced          scan shift: PASS aa_slice
    scan trace: 20 chains traced         scan shift: PASS sayama_aa
    flat timing: segments met in func    flat timing: segments met in shift
    FIGURE fragment_to_slice3_cycles 4   FIGURE slice3_credit_to_pin_cycles 2  (RTL and routed)
    reset xcheck: PASS                   check_floorplan: 34 and 30 passed, 0 failed

Flat timing linked 179,433 cells. Worst slack in ns per segment in mode func:

====================================== ========== ========== ========== ==========
segment (mode func)                    slow setup slow hold  fast setup fast hold
====================================== ========== ========== ========== ==========
fragment west strip to u_slice0        1.857      0.511      5.680      0.183
fragment u_slice0 to u_slice1          4.514      1.223      6.719      0.400
fragment u_slice1 to u_slice2          4.494      1.239      6.723      0.396
fragment u_slice2 to u_slice3          4.469      1.265      6.720      0.398
pixel u_slice0 to u_slice1             2.868      1.536      6.174      0.514
pixel ready u_slice1 to u_slice0       3.635      1.678      6.383      0.581
pixel u_slice1 to u_slice2             2.848      1.552      6.178      0.510
pixel ready u_slice2 to u_slice1       3.651      1.658      6.379      0.585
pixel u_slice2 to u_slice3             2.823      1.578      6.175      0.512
pixel ready u_slice3 to u_slice2       3.678      1.633      6.381      0.581
pixel u_slice3 to east strip           5.814      0.642      7.237      0.192
pixel ready east strip to u_slice3     4.367      0.963      6.665      0.312
return lane u_slice3 to frag_credit    3.442      2.820      6.398      0.986
return lane u_slice2 to frag_credit    4.501      1.936      6.784      0.707
return lane u_slice1 to frag_credit    5.324      1.272      7.098      0.437
return lane u_slice0 to frag_credit    6.096      0.724      7.360      0.222
SRAM read u_slice0                     1.087      4.585      5.565      1.635
list hop u_slice0                      0.729      1.086      5.227      0.361
SRAM read u_slice1                     1.087      4.585      5.565      1.635
list hop u_slice1                      0.729      1.086      5.227      0.361
SRAM read u_slice2                     1.087      4.585      5.565      1.635
list hop u_slice2                      0.729      1.086      5.227      0.361
SRAM read u_slice3                     1.087      4.585      5.565      1.635
list hop u_slice3                      0.729      1.086      5.227      0.361
scan in from the top to u_slice0       4.656      0.526      5.525      0.179
scan out u_slice0 to the top           4.906      0.482      5.637      0.144
scan in from the top to u_slice1       4.875      0.380      5.596      0.119
scan out u_slice1 to the top           4.889      0.503      5.638      0.145
scan in from the top to u_slice2       4.814      0.396      5.584      0.135
scan out u_slice2 to the top           4.879      0.514      5.634      0.148
scan in from the top to u_slice3       4.649      0.542      5.512      0.184
scan out u_slice3 to the top           5.010      0.591      5.685      0.194
====================================== ========== ========== ========== ==========

Every segment also meets in mode shift. ``make handoff``, run afterwards in the same clone at
commit ``1d067f1`` (which changed only scripts and documents for this layout), wrote and read
back all 30 hand-off views in 56 s.

What this run does not cover
============================

The run judged the testbench of commit ``c668b64``, whose workload run measured one draw of the
tile mix (901). The six-draw workload run of commit ``d50ccce`` gives 868 for its slowest draw,
which misses the throughput goal; that goal stands in ``signoff/pending``, and the top's run at
the later commit below is open for it. The run also predates the corner-scaled slice timing
views of commit ``4251359``; the top it signed off was laid out and judged with slice views
written from the nominal extraction at every corner (the integration notes, hand-off views).
``runs/signoff.csv`` was not written by this run, because ``make signoff`` does not record.

Sign-off at later commits
=========================

The top was laid out again with the corner-scaled slice views (commit ``4251359``) and signed
off whole in the working checkout (``build/signoff/sayama_aa_s5``, 2 hours 48 minutes, drc
2 hours 48 minutes), with the six-draw bench. The slice was signed off whole with ``--record``
on the same bench (``build/signoff/aa_slice_s5``)::

    SIGNOFF PASS aa_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL sayama_aa (not signed off): 29 passed; failed: record; open: goals;
        not applicable: frozen, rebuilt, faults

The top's goal is the pending throughput figure (868). Its record check failed on two figures
of ``runs/signoff.csv`` that the bench no longer prints (``bench_workload_start_ns`` and
``bench_workload_end_ns``, now printed per draw), which a partial ``--record`` run of the top
had kept; that item stands in ``signoff/pending`` until a whole run of the top records again.
Every other check passed: setup +1.240 ns, hold +0.098 ns, IR 0.059%, power 201.9 mW, cell area
113,984 um2, DRC and LVS clean, levels pass. The slice: setup +0.132 ns, hold +0.083 ns, IR
0.095%, power 50.6 mW over the first draw, mutants 29 of 30 and 19 of 20, coverage 100% of lines
and 99.0% of branches. On the new top, flat timing met every segment in both modes (doc/bus_plan.rst),
the 20 top chains shifted, and the latency split on the routed netlists gave 4 and 2 cycles.
