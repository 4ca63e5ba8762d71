====
Runs
====

Each row is one run of the flow at one level; the records beside this table give the cause
and the fix of each run that decided something. Times are ns at the slow corner for setup
and the fast corner for hold, with 5% OCV.

===================== =========== ============== ======== ======= ======== ========= ===== =========== ============================
run                   level       stage reached  WNS      TNS     hold     overflow  DRC   cell area   record
                                                                                           (um2)
===================== =========== ============== ======== ======= ======== ========= ===== =========== ============================
synthesis 1           aa_slice    synthesis      -0.765   -182.5  --       --        --    536,881     first_synthesis.rst
synthesis 1           sayama_aa   synthesis      +2.392   0       --       --        --    74,082      first_synthesis.rst
placement 1           aa_slice    placement      +0.097   0       --       --        --    680,676     first_synthesis.rst
placement 1           sayama_aa   placement      +2.157   0       --       --        --    95,626      first_synthesis.rst
routing 1             aa_slice    sign-off       +0.137   0       +0.043   0         0     712,366     first_routing.rst
routing 1             sayama_aa   detailed route +1.412   0       +0.087   0         0     111,473     first_routing.rst
synthesis 2           aa_slice    synthesis      -0.885   -546.8  --       --        --    691,256     throughput.rst
synthesis 2           sayama_aa   synthesis      +2.392   0       --       --        --    73,998      second_routing.rst
routing 2             aa_slice    sign-off       +0.099   0       +0.013   3 edges   0     909,022     second_routing.rst
routing 2             sayama_aa   sign-off       +1.462   0       +0.083   0         0     109,867     second_routing.rst
synthesis 3           aa_slice    synthesis      -0.904   -341.0  --       --        --    682,081     third_routing.rst
synthesis 3           sayama_aa   synthesis      +2.392   0       --       --        --    74,142      third_routing.rst
routing 3             aa_slice    global route   +0.042   0       +0.034   0         --    --          third_routing.rst
routing 3             aa_slice    sign-off       +0.132   0       +0.083   0         0     903,294     third_routing.rst
routing 3             sayama_aa   sign-off       +1.324   0       +0.062   0         0     112,253     third_routing.rst
clean checkout        aa_slice    sign-off       +0.132   0       +0.083   0         0     903,294     clean_signoff.rst
clean checkout        sayama_aa   sign-off       +1.324   0       +0.062   0         0     112,253     clean_signoff.rst
views per corner      sayama_aa   sign-off       +1.240   0       +0.098   0         0     113,984     clean_signoff.rst
synthesis 4           aa_slice    synthesis      -0.227   -56.3   --       --        --    890,975     fourth_routing.rst
synthesis 4           sayama_aa   synthesis      +2.392   0       --       --        --    75,896      fourth_routing.rst
routing 4             aa_slice    sign-off       +0.158   0       +0.052   0         0     1,188,555   fourth_routing.rst
routing 4             sayama_aa   sign-off,      +1.480   0       +0.071   0         not   112,580     fourth_routing.rst
                                  partial                                            run
clean checkout 2      aa_slice    sign-off       +0.158   0       +0.052   0         0     1,188,555   clean_signoff_5394aa9.rst
clean checkout 2      sayama_aa   sign-off       +1.480   0       +0.071   0         0     112,580     clean_signoff_5394aa9.rst
routing 5             aa_slice    sign-off       +0.113   0       +0.052   0         0     1,190,471   fifth_routing.rst
routing 5             sayama_aa   sign-off,      +0.877   0       +0.082   0         not   115,340     fifth_routing.rst
                                  partial                                            run
release 1.0           aa_slice    sign-off,      +0.113   0       +0.052   0         0     1,190,471   release_1_0.rst
                                  release
release 1.0           sayama_aa   sign-off,      +0.877   0       +0.082   0         0     115,340     release_1_0.rst
                                  release
release 1.1           aa_slice    sign-off,      +0.113   0       +0.052   0         0     1,190,471   release_1_1.rst
                                  release
release 1.1           sayama_aa   change,        +0.876   0       +0.083   0         0     117,279     release_1_1.rst
                                  sign-off,
                                  release
fill 1                aa_slice    fill,          +0.113   0       +0.052   0         0     1,190,471   fill_stage.rst
                                  sign-off
fill 1                sayama_aa   fill,          +0.876   0       +0.083   0         0     117,279     fill_stage.rst
                                  sign-off
fill 2 (recorded)     aa_slice    fill,          +0.113   0       +0.052   0         0     1,190,471   fill_stage.rst
                                  sign-off,
                                  recorded
fill 2 (recorded)     sayama_aa   fill,          +0.876   0       +0.083   0         0     117,279     fill_stage.rst
                                  sign-off,
                                  recorded
synthesis 6           aa_slice    synthesis      -1.142   -690.0  --       --        --    866,710     sixth_routing.rst
synthesis 6           sayama_aa   synthesis      +2.392   0       --       --        --    76,933      sixth_routing.rst
routing 6 (recorded)  aa_slice    sign-off,      +0.229   0       +0.073   0         0     1,173,715   sixth_routing.rst
                                  recorded
routing 6 (recorded)  sayama_aa   sign-off,      +1.520   0       +0.079   0         0     115,503     sixth_routing.rst
                                  recorded
release bars 6        aa_slice    sign-off,      +0.229   0       +0.073   0         0     1,173,715   sixth_routing.rst
                                  release
release bars 6        sayama_aa   sign-off,      +1.520   0       +0.079   0         0     115,503     sixth_routing.rst
                                  release
===================== =========== ============== ======== ======= ======== ========= ===== =========== ============================

The pictures in ``runs/pictures`` and ``doc/layout.png`` are generated: the flow draws each
routed level (``make gds-slice`` and ``make picture-routed-top``), and ImageMagick's
``convert -resize`` scales the drawings down to the committed size.

``runs/signoff.csv`` is generated: ``signoff run --record`` writes the figures of each level's
last recorded sign-off run into it. A release run compares its figures with this file and
cannot write it, so the record is written first in a run of its own. The slice's rows come
from the fifth routing's whole run. The top's come from a recorded run on the fifth routing's
layout with every check but DRC (``--only`` with all other checks, ``--record``, 08:18 to 08:38
on 24 December): SIGNOFF PARTIAL, 29 passed, DRC not run; it renewed the top's die, core and
cell area, setup and hold slack, power and wire length, and every other row kept its value. The rows of
``sayama_aa_eco``, release 1.1's changed top, come from a whole recorded run of its sign-off
on the changed layout (16:42 to 17:12 on 24 December, SIGNOFF PASS, 31 passed).
