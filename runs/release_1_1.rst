==============================
Release 1.1: commit 9b7c26a
==============================

.. image:: pictures/sayama_aa_release1_1.png
   :width: 600

The changed top, drawn by the change stage from its DEF (``make eco-layout``). The change
lies in the west strip next to the register port and cannot be told apart at this scale.

Run
===

In a fresh clone in ``/work/release11`` beside the locked limits, with an empty ``build/`` (a
link to a new folder under ``/var/cache``), on 24 December:

1. Release 1.0's design, from commit ``557e413``, 14:58:10 to 16:54:35:
   ``make signoff SIGNOFF_FLAGS="--release -j 4" LAYOUT_THREADS=4 TOP_CPUS=11-14
   HANDOFF_CPUS=14 ANTENNA_CPU=14``.
2. The change and its sign-off, after ``git pull`` to ``9b7c26a``, 18:10:06 to 18:54:26:
   ``make eco SIGNOFF_FLAGS="--release -j 11" ECO_CPUS=0-11 ANTENNA_CPU=14 HANDOFF_CPUS=13``.

The first step ran on four to five cores beside other work (2 hours 1 minute), the second
on up to 14 (44 minutes). Both ended with make reporting no error. Between the two steps the
clone was brought from ``557e413`` to the release commit ``9b7c26a``. The commits between
them add the change's files and give the hand-off rules, flat timing and the reset check
variables whose defaults keep release 1.0's commands: ``make -n -B`` of release 1.0's hand-off
and check targets gave the same 327 command lines before and after them. The first step is
therefore taken as the release commit's, though it was not run from that commit itself. Release 1.0's routed DEFs of both levels came out byte for byte those of
release 1.0 and of the fifth routing run, and the changed top's DEF and netlist byte for byte
those of the recorded run below.

Before the release
==================

A release run compares its figures with ``runs/signoff.csv`` and cannot write it, so the
changed top's record was written first by a whole recorded run, ``signoff run
signoff/sayama_aa_eco.toml --record -j 7``, on the same changed layout in the working
checkout (16:42 to 17:12, SIGNOFF PASS, 31 passed, 56 figures written). Commit ``9b7c26a``
carries that record.

Verdicts
========

::

    SIGNOFF PASS aa_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sayama_aa: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS sayama_aa_eco: 32 passed; not applicable: rebuilt, faults

The lock check passed in each run, ``signoff/pending`` was empty, and the record check
compared each level's figures with ``runs/signoff.csv`` and found every one within its bound.
The changed top's run passed ``frozen`` (8 of 8: ports, netlist, clock tree, placement, pins,
pin order and outline unchanged outside the names of the change, and no name of the change
unused), ``levels`` (the slice's run of the same GDS and RTL) and its goals.

The change
==========

From ``make eco-report`` of the release run (cells and nets counted from the DEFs, fill
cells left out) and sign-off's ``frozen`` figures:

====================== ======= ===================================================
change                 count   what
====================== ======= ===================================================
cells added            166     133 logic gates, 13 flops, 4 clock gates, 6 ties,
                               3 input and 1 output buffer, 3 fanout buffers and
                               3 hold pads
cells removed          33      the old input logic and hold pads of read data
                               bits 2:0
cells resized, moved   0, 0
nets added, removed    166, 33
nets with other pins   144
existing nets          186     of which 42 with no change of pins
rerouted
nets rerouted          385     sign-off's count, added and removed nets included
(sign-off)
====================== ======= ===================================================

The stage found 13 new registers, 4 new clock gates and the changed read data registers
``s_axi_rdata[2:0]`` by comparing the two netlists, and reused 284 gates of the layout that
compute the same signals. The 13 new flops joined scan chain 16 (257 to 270 flops), the
``axi_clk`` flops after ``clear_mask[24]`` and the ``clk`` flops after
``g_counter[17].value[15]``, so no chain changes clock tree at a new link and no lockup latch
was added. ``irq`` is on Metal2 at x = 156.48 um on the north edge, between
``s_axi_wdata[2]`` and ``s_axi_wdata[3]``.

Slack in ns, mode func, extracted wires (``make eco-report``; sign-off's figures of the same
layouts agree):

===================================== =========== ========= =========== =========
layout and parasitics                 slow setup  slow hold fast setup  fast hold
===================================== =========== ========= =========== =========
release 1.0, sign-off's parasitics    0.877       0.286     2.141       0.082
release 1.0, the stage's extraction   0.877       0.286     2.141       0.082
release 1.1, the stage's extraction   0.876       0.292     2.140       0.083
===================================== =========== ========= =========== =========

Through the new cells the worst slack is +2.770 ns setup and +0.344 ns hold at the slow
corner and +6.291 and +0.101 ns at the fast corner, and ``irq`` meets its 8.40 ns budget
with +7.141 ns (slow) and +7.775 ns (fast).

Sign-off figures of the changed top: setup +0.876 ns, hold +0.083 ns, IR drop 0.064%, power
246.1 mW over the first workload draw, 166,433 cells with the slices, cell area 117,279 um2,
DRC 0, LVS clean, coverage 100% of lines and 98.7% of branches, mutants 29 of 30 and 19 of 20.

Project checks
==============

From the same run::

    eco report: written to build/eco/final/eco_report.txt
    handoff: every view read back
    scan shift: 1038 of 1038 scan flops of sayama_aa on the traced chains
    flat timing: 228048 cells linked from build/signoff/sayama_aa_eco/layout/final.v and build/signoff/aa_slice/layout/final.v
    flat timing: segments met in func
    flat timing: segments met in shift
    FIGURE fragment_to_slice3_cycles 4
    FIGURE slice3_credit_to_pin_cycles 2
    checked 405 edges, 0 with an unknown control output
    antenna strict: 31 rules in the report, 0 violations
    eco scan-shift: PASS
    eco flat-timing: PASS
    eco latency-split: PASS
    eco latency-split-routed: PASS
    eco reset-xcheck: PASS
    eco antenna-strict: PASS

The hand-off views of release 1.1 (``build/eco/handoff``) were written and each one read
back: the top's abstract has the ``irq`` pin, each Liberty corner its two arcs, every SDC its
budget, and the SPEF and GDS equal sign-off's and the stage's. The read-back's ``irq`` slacks
agree with sign-off's within 3 ps (integration notes, section Read-back of release 1.1).

What was not run or stays open
==============================

- The mutant draw places none of its 50 mutants in the new logic. The testbench caught all of
  19 mutants of the interrupt logic made by hand in copies of the patched RTL, outside the
  repository.
- The event-to-``irq`` latency is checked exactly for protocol errors only, since the edge at
  which an ECC event is counted is not seen at the pins, and events of two classes in one
  ``clk`` cycle are not tested.
- The change copied the whole input logic of read data bits 2:0, and the router rerouted 42
  nets that the change did not touch (5 clock leaf nets among them).
- The items of release 1.0 stay as they were: no metal or active fill and no density check,
  the slice's extra DRC rules left out by the release bars, the slice's timing views without
  wire delays, design review row 3 (run record Release 1.0).

Flat timing of both levels with the changed top gives the bus plan's table of release 1.0
with one change (the dispatch into ``u_slice0`` at 0.775 ns slow setup instead of 0.776) and
the row ``output irq`` at +7.032 ns setup and +0.712 ns hold (slow), +7.728 and +0.220 ns
(fast), whose clock reference takes every ``axi_clk`` register of the flat design (bus plan,
section Slack per segment).

Continuous integration
======================

``.ci/run`` on a fresh clone of ``9b7c26a`` with an empty ``HOME``, pinned to four cores
(8 to 11) while the release run's last checks used others: pass in 1,081 s, with the patched
testbench of release 1.1 among the function checks.
