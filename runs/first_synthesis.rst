=====================================
First synthesis and the slice outline
=====================================

Run: ``make synth-slice synth-top`` on the first complete RTL, slow corner (1.08 V, 125 C),
technology LEF for wire estimates, registers kept by name.

================ ============ =============== =============== ============ ===================
level            cells        without         flops           cell area    estimate of the
                              buffers, ties                   (um2)        plan
================ ============ =============== =============== ============ ===================
``aa_slice``     25,899       25,148          7,428           536,881      15,000 cells,
                                                                           370,000 um2
``sayama_aa``    3,654        3,510           1,009           74,082       10,000 cells
================ ============ =============== =============== ============ ===================

The slice came out 45% over the plan's cell area. Flops make most of it: the eight insertion
contexts, the write-back queue, the 8 x 128-bit fragment FIFO and the sample-depth registers
hold about three quarters of the register bits. ``SAMPLES_PER_CYCLE`` stays at 16, because
a lower value halves the walks in flight and cannot reach the throughput limit, and the cell
count lies within the 1.5 times the ``cells`` figure (30,000) that the size check admits.

The specification's rule is to correct the planned size rather than pad or cut, so the slice
core grew from the plan's 740 x 1,480 um to 919.20 x 1,837.08 um, derived in
``flow/aa_slice/config.mk`` from the placed cell area (684,994 um2 with scan flops and repair
buffers) at 52% of the core less macros and halos. The top grew to 4,468.80 x 1,942.92 um
(2.30 to 1) around it.

Placement of both levels on these outlines (``make place-slice place-top``), slow corner with
5% OCV and 0.25 ns uncertainty, ideal clocks:

=========== ============== ========= ======================= ==================
level       WNS (ns)       TNS (ns)  utilization (spec)      worst path
=========== ============== ========= ======================= ==================
aa_slice    +0.097         0         51.7%                   own return lane
                                                             register to
                                                             ``ret_out[0..6]``
sayama_aa   +2.157         0         7.2%                    ``frag_credit[3]``
=========== ============== ========= ======================= ==================

The own-lane path is bound by its budget: 7.55 ns outside leaves 0.6 ns for the register's
clock-to-output and the port buffer. The top's paths into the slices were untimed in this run,
because the slice had no timing view yet.

Later RTL (the throughput changes) raised the slice to 34,750 cells and 691,256 um2; see
the throughput record.
