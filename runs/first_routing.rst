================================
First routing and sign-off pass
================================

Slice
=====

.. image:: pictures/aa_slice_routing1.png
   :width: 200

Run: ``make place-slice cts-slice route-slice gds-slice views-slice`` on the first synthesized
netlist (25,899 cells) in the 919.20 x 1,837.08 um outline, then
``signoff run signoff/aa_slice.toml``.

The layout itself signed off in every layout, deck and timing check::

    PASS  placement    3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  grid         7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  routing      6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   19 of 19 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 2667 s
    figures: setup_slack_ns=0.137 hold_slack_ns=0.043 clock_skew_ns=0.162 clock_latency_ns=1.607
             utilisation_pct=61.6 router_violations=0 drc_violations=0

The function checks (design, bench, gatesim, mutants, power, ir) failed in that run only
because the RTL in the working tree was being changed while it ran and did not elaborate, and
``rtl`` because the netlist was older than the RTL. Two configuration faults were found and
fixed: the slice's constant ``frag_out_sel[3]`` needs an ``[[allow]]`` entry in structure,
and the crossing entry for ``rst_n`` in mode shift matched nothing, because ``test_mode``
holds the synchronizer's output there. ``record`` needs a first ``--record`` run.

The tree clocks each SRAM 18 to 32 ps before its capture flops, as the SRAM read path needs
(DOUT at 7.07 ns derated leaves about 1.1 ns).

Top
===

.. image:: pictures/sayama_aa_routing1.png
   :width: 600

Run: ``make layout-top`` with the slice's routed views (insertion delay 1.402 ns from its
Liberty), then ``signoff run signoff/sayama_aa.toml --only timing``.

=============== ========== ======== ========= ========== ===== ======= ===========
stage           WNS (ns)   TNS      hold (ns) overflow   DRC   cells   area (um2)
=============== ========== ======== ========= ========== ===== ======= ===========
placement       +2.108     0        --        --         --    4,647   95,626
clock tree      +1.373     0        +0.100    --         --    5,396   105,012
global route    +1.369     0        +0.101    0          --    6,405   111,473
detailed route  +1.412     0        +0.087    --         0     6,405   111,473
=============== ========== ======== ========= ========== ===== ======= ===========

Sign-off timing passed in slack (setup +1.407 ns slow, hold +0.086 ns fast), clocks (skew
0.40 ns, port skew 0.23 ns), electrical and sdc, and failed ``constrained``::

    fail endpoints/func: 3 endpoints are unconstrained: u_slice1/frag_in_sel[3],
         u_slice2/frag_in_sel[3], u_slice3/frag_in_sel[3]

Each of these pins is driven by the previous slice's constant ``frag_out_sel[3]``, which the
slice's timing view gives no arc. The top now ties those bits low itself. The worst setup and
hold paths are fragment pins into their pin registers, whose gated clock arrives about 0.13 ns
after the mean arrival that the budgets count from; a 0.63 ns hold delay cell on each is the
price.

Not run at the top in this pass: grid, ir, drc, lvs and the function checks. The strict antenna
deck of the closing notes found no marker in the merged GDS (38 minutes), but was not seen to
fail on a bad input.
