=======================
Sayama-AA bus plan
=======================

Three buses cross every slice: the fragment bus and the pixel bus run west to east, and the
return lanes run east to west. Each slice is built once and placed four times, so every bus
enters and leaves a slice at the same pins in all four positions, and the top joins two
neighbours with straight wires across a 19.68 um channel.

Stations
========

=================== ============ ================================================ ===================================
bus                 width        stations                                         latency
=================== ============ ================================================ ===================================
fragment            132 bits     pin register in the west strip (cycle 0), then   at ``u_slice3``'s station in
                    (data 128,   one register in each slice (``frag_station``)    cycle 4 (limit 4)
                    select 4)
pixel               130 bits     a two-entry skid buffer in each slice            not budgeted
                    (data 128,   (``pix_station``), a two-entry skid buffer
                    valid,       next to the pins in the east strip
                    ready)       (``pix_egress``)
return lanes        7 bits a     each slice's own lane register at its west       from ``u_slice3``'s lane register
                    slice, 28 at edge, combinational through the slices to the    to ``frag_credit[3]`` in 2 cycles
                    the west     west, registered next to the ``frag_credit``     (limit 3)
                    strip        pins
=================== ============ ================================================ ===================================

The latencies are measured by ``make latency-split`` on the RTL; the credit loop at the pins is
7 to 10 cycles from slice 0 to slice 3 (bench run latency).

Budgets
=======

Each slice input assumes the latest arrival over the four positions, and each output the
earliest requirement. With x ns outside at an input and y ns at an output, two slice insides
and a 0.05 ns channel fit the 8.15 ns left after uncertainty when x + y is at least 8.2 ns.

=================================== ============= ============== ================
slice pins                          input delay   output delay   inside the slice
=================================== ============= ============== ================
``frag_in_*``, ``frag_out_*``       4.10 ns       4.10 ns        4.05 ns each side
``pix_in_*``, ``pix_out_*``,        4.10 ns       4.10 ns        4.05 ns each side
ready both ways
own return lane ``ret_out[6:0]``    --            7.55 ns        0.6 ns
feedthrough lanes ``ret_in``        3.15 ns       3.80 ns        1.2 ns
to ``ret_out[27:7]``
=================================== ============= ============== ================

The worst return chain is then 0.6 + 3 x 1.2 + 4 x 0.05 + 1.0 (west strip leg and setup) =
5.4 ns of the 8.15 ns.

The budgets were set for the first outline and kept for the outline sized for 52% utilization,
where each slice is 1,150.08 um wide, 112.80 um wider than before, so a feedthrough lane
crosses 1,130 um of core inside a slice and the channels stay 19.68 um. They were checked
again on the fifth routing run's layouts:

* The slice's sign-off meets every port budget. The tightest are the own lanes' outputs
  (``ret_out[5]`` at +0.113 ns of setup slack at the slow corner, against the 0.6 ns that
  the lane register has to its pin).
* The slice's hold repair put a delay cell on 19 of its 21 feedthrough lanes (lane table
  below), which takes about 0.5 ns of a lane's 1.2 ns at the slow corner; a lane's wire and
  delay cell came to about 0.7 ns in the layout flow's own timing.
* Flat timing times the whole chain: the credit from ``u_slice3`` reaches its register next
  to the ``frag_credit`` pin with 2.625 ns of setup slack at the slow corner (3.542 ns at the
  first outline), so the chain through three slices, four channels and the west strip takes
  about 5.5 ns of the 8.15 ns, and every return-lane segment meets (section Slack per segment).

Pins and layers
===============

The slice's bus pins sit in a corridor in the south part of the slice, away from the pool
SRAMs' pins. A pin's height and layer follow only from its place in the corridor
(``flow/aa_slice/pins.tcl``), so each east pin lies at the height of its west partner, and the
top puts its fragment and pixel ports at the heights of the end slices' pins
(``flow/sayama_aa/pins.tcl``). The exact ranges per edge and layer are in the pin table below.

Layout rule
===========

The layout keeps the following rule for the buses. A derivative with another outline keeps the
same rule with its own corridor start and slice width.

* The corridor starts 40 um above the slice core's south edge and holds, from south to north,
  the return lanes, a 20 um gap, the fragment bus (select, then data), a 20 um gap and the
  pixel bus (valid, ready, data). Pin places are 0.84 um apart, two tracks of Metal3, and
  alternate Metal3 and Metal5, so each layer has a pin every 1.68 um. For N pins the corridor
  is N x 0.84 um tall plus the two gaps, 283.6 um for the 290 pins here
  (``SLICE_CORRIDOR_HEIGHT`` keeps 290 um).
* Every east pin stands at the height and on the layer of the west pin that it meets on the
  next slice. The top's ports stand at the heights of ``u_slice0``'s fragment pins and
  ``u_slice3``'s pixel pins, and ``frag_credit[k]`` at the height of ``ret_out[7k]``.
* Bus wires run west to east on Metal3 and Metal5, the horizontal signal layers, and use Metal2
  and Metal4 only to reach cells. The slice's Metal5 power straps must stay out of the
  corridor's pin rows, or only use its gaps, because every bus pin on Metal5 needs its track
  across the slice.
* A channel must be narrower than twice the top's macro row halo (``MACRO_ROW_HALO``, 10 um),
  so the top has no rows in it and no cell can stand there. Every bus bit crosses a channel as
  one straight wire on its pin's layer.
* Repeaters are not placed by a spacing rule. The flow puts one buffer behind every slice pin
  and port, and adds buffers for slew, capacitance, fanout and hold, always inside a slice or a
  strip, between the pins and the logic that the bus serves. An unbuffered bus wire may span
  one slice width. Every bus slew stays under the library's limit of 2.51 ns (the highest,
  1.60 ns, across the fragment channels), and the flat timing of the fifth routing run meets
  on every segment (slack table below). A derivative whose bus wires are longer than the
  longest one measured here must add a repeater or a station in the corridor.
* Each slice holds one register stage per bus, the fragment station near its west edge, the
  pixel station near its east edge and the own lane register at its west edge, so every bus
  crosses one slice width and one channel between two registers.

The tables show where the present layout departs from this rule or from the plan:

* Three of the slice's Metal5 straps run through the corridor, one in the return-lane rows,
  one in the gap above them and one in the fragment rows (supply strap table). The two lowest
  strap pairs of ``flow/aa_slice/pdn.tcl`` land there, and the router takes the bus wires
  around them.
* The input buffers of ``pix_in_data`` stand in the middle of the slice, next to the pixel
  station's input logic, so up to 0.9 mm of wire hangs on the neighbour's output buffer. The
  top's timing with the slices' views gives these inputs the largest slew in the channels.
* The fragment station stands in the west part of the slice, so the station's outputs cross the
  slice to ``frag_out_*``, through repair buffers, with the longest unbuffered fragment wire of
  the slice.
* At the top, the return-lane registers stand east of the ``frag_credit`` registers, near
  ``u_slice0``, and the registers of the error lanes stand north of the corridor rows, towards
  the error counters.
* The longest unbuffered fragment wire inside the slice, from the input buffer of
  ``frag_in_data[35]`` to its farthest sink, is 1,697 um, about one and a half slice widths:
  the fragment station's cells spread over the south 900 um of the slice (logic table), and the
  wire reaches them from the west edge. Its slew is 1.04 ns and its segment meets timing.
* At the top, the pixel egress's registers reach from the east strip into the south band under
  ``u_slice3`` (x from 4,479 um), so the wires from ``u_slice3``'s pixel pins to them run up to
  897 um, unbuffered, across the east strip and the south band.

Layout figures
==============

.. Generated by make bus-plan, begin

The tables in this section are generated by ``make bus-plan`` (``scripts/bus_report.tcl``) from
the routed layouts of the fifth routing run (outline for 52% utilization, commit 58ae76b).
Heights are pin centres in um from the south edge of the slice or of the top, and x is in um
from the west edge of the same level, so the figures inside a slice hold for all four slices.

Pin ranges
----------

============  ================  ======  ====  ==============  ===============  ============  =============
bus           edge              layer   pins  lowest (slice)  highest (slice)  lowest (top)  highest (top)
============  ================  ======  ====  ==============  ===============  ============  =============
fragment      top, west edge    Metal3  65    --              --               136.50        245.70
fragment      top, west edge    Metal5  64    --              --               140.70        246.54
fragment      slice, west edge  Metal3  66    94.92           204.12           136.50        245.70
fragment      slice, west edge  Metal5  66    95.76           204.96           137.34        246.54
fragment      slice, east edge  Metal3  66    94.92           204.12           136.50        245.70
fragment      slice, east edge  Metal5  66    95.76           204.96           137.34        246.54
pixel         slice, west edge  Metal3  65    225.54          333.06           267.12        374.64
pixel         slice, west edge  Metal5  64    228.06          333.90           269.64        375.48
pixel         slice, east edge  Metal3  65    225.54          333.06           267.12        374.64
pixel         slice, east edge  Metal5  64    228.06          333.90           269.64        375.48
pixel         top, east edge    Metal3  65    --              --               267.12        374.64
pixel         top, east edge    Metal5  64    --              --               269.64        375.48
pixel ready   slice, west edge  Metal5  1     226.38          226.38           267.96        267.96
pixel ready   slice, east edge  Metal5  1     226.38          226.38           267.96        267.96
pixel ready   top, east edge    Metal5  1     --              --               267.96        267.96
return lanes  top, west edge    Metal3  2     --              --               92.82         104.58
return lanes  top, west edge    Metal5  2     --              --               98.70         110.46
return lanes  slice, west edge  Metal3  14    51.24           73.08            92.82         114.66
return lanes  slice, west edge  Metal5  14    52.08           73.92            93.66         115.50
return lanes  slice, east edge  Metal3  11    51.24           68.04            92.82         109.62
return lanes  slice, east edge  Metal5  10    52.08           67.20            93.66         108.78
============  ================  ======  ====  ==============  ===============  ============  =============

Each join pairs a pin with the pin that it meets: a slice's east pin with the next slice's west
pin, a port with the end slice's pin, and a channel wire's two ends.

============  ==================================  =====  =========================
bus           join                                pairs  at equal height and layer
============  ==================================  =====  =========================
fragment      port to its slice pin               129    129
fragment      slice east pin to its west partner  132    132
fragment      straight wire across a channel      393    393
pixel         port to its slice pin               129    129
pixel         slice east pin to its west partner  129    129
pixel         straight wire across a channel      387    387
pixel ready   port to its slice pin               1      1
pixel ready   slice east pin to its west partner  1      1
pixel ready   straight wire across a channel      3      3
return lanes  port to its slice pin               4      4
return lanes  slice east pin to its west partner  21     21
return lanes  straight wire across a channel      63     63
============  ==================================  =====  =========================

Wire length by layer
--------------------

Routed wire in um on each layer, on the paths from each bus net's driver to its bus sinks,
summed over the segment. Scan branches and the stubs to antenna diodes are left out.

============  ================================  ====  ======  ======  ======  ======  =========
bus           segment                           nets  Metal2  Metal3  Metal4  Metal5  TopMetal1
============  ================================  ====  ======  ======  ======  ======  =========
fragment      west strip                        569   2,158   25,034  1,999   34,126  116
fragment      inside each slice                 978   19,002  60,450  41,703  94,366  0
fragment      channel u_slice0 to u_slice1      131   0       1,362   0       1,342   0
fragment      channel u_slice1 to u_slice2      131   0       1,362   0       1,342   0
fragment      channel u_slice2 to u_slice3      131   0       1,362   0       1,342   0
pixel         inside each slice                 520   6,023   42,419  13,052  84,245  0
pixel         channel u_slice0 to u_slice1      129   0       1,342   0       1,321   0
pixel         channel u_slice1 to u_slice2      129   0       1,342   0       1,321   0
pixel         channel u_slice2 to u_slice3      129   0       1,342   0       1,321   0
pixel         east strip                        531   3,294   12,161  3,405   6,821   0
pixel         across east strip and south band  2     17      670     428     677     0
pixel ready   inside each slice                 4     54      175     169     816     0
pixel ready   channel u_slice0 to u_slice1      1     0       0       0       21      0
pixel ready   channel u_slice1 to u_slice2      1     0       0       0       21      0
pixel ready   channel u_slice2 to u_slice3      1     0       0       0       21      0
pixel ready   east strip                        4     20      39      2       1       0
return lanes  west strip                        40    239     1,550   969     814     0
return lanes  inside each slice                 62    194     913     899     23,593  0
return lanes  channel u_slice0 to u_slice1      21    0       227     0       206     0
return lanes  channel u_slice1 to u_slice2      21    0       227     0       206     0
return lanes  channel u_slice2 to u_slice3      21    0       227     0       206     0
============  ================================  ====  ======  ======  ======  ======  =========

Repeaters, wires and slew
-------------------------

Repeaters are the buffers and inverters on the bus nets, and delay cells are counted apart. The
longest unbuffered wire is the routed path from a net's driver to its farthest bus sink, named
by the bus pin whose trace found the net. The slew is the worst at any pin of the segment's
nets at the slow corner, from the timer on the flow's extracted parasitics (``6_final.spef``)
of each level. Inside the slice the bus inputs are driven as the slice's constraints state, so
the slew at a slice input from its real neighbour is the one in the channel rows, which the top
times with the slices' timing views.

============  ================================  =========  ===========  =================  =============================  =========  ==============================================
bus           segment                           repeaters  delay cells  longest wire (um)  on                             slew (ns)  at
============  ================================  =========  ===========  =================  =============================  =========  ==============================================
fragment      west strip                        176        132          412                ``frag_data[12]``              1.120      ``u_slice0/frag_in_data[4]``
fragment      inside each slice                 715        0            1,697              ``frag_in_data[35]``           1.039      ``rebuffer24807/A``
fragment      channel u_slice0 to u_slice1      0          0            21                 ``u_slice0/frag_out_data[0]``  1.601      ``u_slice1/frag_in_data[33]``
fragment      channel u_slice1 to u_slice2      0          0            21                 ``u_slice1/frag_out_data[0]``  1.602      ``u_slice2/frag_in_data[33]``
fragment      channel u_slice2 to u_slice3      0          0            21                 ``u_slice2/frag_out_data[0]``  1.601      ``u_slice3/frag_in_data[33]``
pixel         inside each slice                 262        0            1,021              ``pix_out_data[15]``           1.232      ``output12722/A``
pixel         channel u_slice0 to u_slice1      0          0            21                 ``u_slice0/pix_out_data[0]``   0.517      ``u_slice1/pix_in_data[97]``
pixel         channel u_slice1 to u_slice2      0          0            21                 ``u_slice1/pix_out_data[0]``   0.518      ``u_slice2/pix_in_data[97]``
pixel         channel u_slice2 to u_slice3      0          0            21                 ``u_slice2/pix_out_data[0]``   0.517      ``u_slice3/pix_in_data[97]``
pixel         east strip                        164        111          250                ``pix_data[20]``               0.308      ``_04192_/B_N``
pixel         across east strip and south band  0          0            897                ``u_slice3/pix_out_data[1]``   0.542      ``u_pix_egress.skid_data[1]$_DFF_P_/D``
pixel ready   inside each slice                 2          0            957                ``pix_out_ready``              0.303      ``input12507/A``
pixel ready   channel u_slice0 to u_slice1      0          0            21                 ``u_slice0/pix_out_ready``     1.260      ``u_slice0/pix_out_ready``
pixel ready   channel u_slice1 to u_slice2      0          0            21                 ``u_slice1/pix_out_ready``     1.261      ``u_slice1/pix_out_ready``
pixel ready   channel u_slice2 to u_slice3      0          0            21                 ``u_slice2/pix_out_ready``     1.260      ``u_slice2/pix_out_ready``
pixel ready   east strip                        2          0            24                 ``u_slice3/pix_out_ready``     0.628      ``u_slice3/pix_out_ready``
return lanes  west strip                        7          1            250                ``frag_credit[3]``             0.296      ``u_return_egress.frag_credit[3]$_DFF_PP0_/Q``
return lanes  inside each slice                 15         19           1,197              ``ret_in[15]``                 0.308      ``hold27887/A``
return lanes  channel u_slice0 to u_slice1      0          0            21                 ``u_slice0/ret_in[0]``         1.200      ``u_slice0/ret_in[15]``
return lanes  channel u_slice1 to u_slice2      0          0            21                 ``u_slice1/ret_in[0]``         1.200      ``u_slice1/ret_in[15]``
return lanes  channel u_slice2 to u_slice3      0          0            21                 ``u_slice2/ret_in[0]``         1.049      ``u_slice2/ret_in[2]``
============  ================================  =========  ===========  =================  =============================  =========  ==============================================

============  =================  ========================  =====  ======  ====  ======  ====
bus           segment            kind                      cells  x from  x to  y from  y to
============  =================  ========================  =====  ======  ====  ======  ====
fragment      west strip         hold buffer               1      47      47    138     138
fragment      west strip         hold delay cell           132    50      419   123     259
fragment      west strip         port buffer               129    11      401   134     251
fragment      west strip         repair buffer (inverter)  2      450     456   138     138
fragment      west strip         repair buffer             44     243     460   104     248
fragment      inside each slice  hold buffer               3      360     1139  93      108
fragment      inside each slice  port buffer               263    11      1139  74      849
fragment      inside each slice  repair buffer (inverter)  102    332     1135  43      917
fragment      inside each slice  repair buffer             347    290     1120  17      1034
pixel         inside each slice  port buffer               258    11      1139  93      433
pixel         inside each slice  repair buffer             4      790     809   248     278
pixel         east strip         hold buffer               33     5284    5361  248     395
pixel         east strip         hold delay cell           111    5322    5360  251     399
pixel         east strip         port buffer               129    5164    5361  236     406
pixel         east strip         repair buffer             2      5142    5151  240     244
pixel ready   inside each slice  port buffer               2      45      285   259     301
pixel ready   east strip         port buffer               1      5357    5357  266     266
pixel ready   east strip         repair buffer             1      5142    5142  259     259
return lanes  west strip         hold buffer               3      11      13    100     104
return lanes  west strip         hold delay cell           1      194     194   142     142
return lanes  west strip         port buffer               4      188     203   142     172
return lanes  inside each slice  hold buffer               7      11      15    47      77
return lanes  inside each slice  hold delay cell           19     12      26    47      81
return lanes  inside each slice  port buffer               4      16      24    51      198
return lanes  inside each slice  repair buffer (inverter)  4      13      28    100     301
============  =================  ========================  =====  ======  ====  ======  ====

Logic at the bus ends
---------------------

The cells, other than repeaters, that drive or receive the bus nets behind each edge's pins.
Inside the slice these are the stations, and the feedthrough return lanes have none.

============  =====  ==================  =====  ======  ====  ======  ====
bus           level  behind              cells  x from  x to  y from  y to
============  =====  ==================  =====  ======  ====  ======  ====
fragment      slice  east pins           131    39      1109  32      913
fragment      slice  west pins           134    279     1109  47      864
pixel         slice  east pins           129    266     469   96      459
pixel         slice  west pins           131    49      383   89      459
pixel ready   slice  east pins           3      281     283   301     304
pixel ready   slice  west pins           1      60      60    285     285
return lanes  slice  west pins           7      18      35    43      297
fragment      top    u_slice0 west pins  132    56      452   127     255
fragment      top    west pins           130    21      428   127     255
pixel         top    east pins           129    5150    5352  236     421
pixel         top    u_slice3 east pins  257    4479    5252  17      418
pixel ready   top    east pins           1      5354    5354  266     266
pixel ready   top    u_slice3 east pins  1      5151    5151  266     266
return lanes  top    u_slice0 west pins  28     362     453   74      278
return lanes  top    west pins           4      209     290   149     176
============  =====  ==================  =====  ======  ====  ======  ====

Supply straps across the bus rows
---------------------------------

Straps of the power grid on a bus pin layer between the lowest and the highest bus pin, widened
by 1 um (50.24 to 334.90 um in the slice and 91.82 to 376.48 um at the top).

=====  ===  ======  ======  ======  ======  ====
level  net  layer   y from  y to    x from  x to
=====  ===  ======  ======  ======  ======  ====
slice  VDD  Metal5  53.81   54.81   54      1115
slice  VSS  Metal5  80.27   81.27   28      1140
slice  VDD  Metal5  106.73  107.73  54      1115
=====  ===  ======  ======  ======  ======  ====

Slice pins without a neighbour
------------------------------

============  ========  ===============================================  ==========
bus           slice     pins                                             at the top
============  ========  ===============================================  ==========
fragment      u_slice0  ``frag_out_sel[3]``                              open
fragment      u_slice1  ``frag_out_sel[3]``                              open
fragment      u_slice1  ``frag_in_sel[3]``                               tied low
fragment      u_slice2  ``frag_out_sel[3]``                              open
fragment      u_slice2  ``frag_in_sel[3]``                               tied low
fragment      u_slice3  ``frag_out_data[127:0]``, ``frag_out_sel[3:0]``  open
fragment      u_slice3  ``frag_in_sel[3]``                               tied low
pixel         u_slice0  ``pix_in_data[127:0]``, ``pix_in_valid``         tied low
pixel ready   u_slice0  ``pix_in_ready``                                 open
return lanes  u_slice1  ``ret_out[27:21]``                               open
return lanes  u_slice2  ``ret_out[27:21]``                               open
return lanes  u_slice3  ``ret_out[27:21]``                               open
return lanes  u_slice3  ``ret_in[20:0]``                                 tied low
============  ========  ===============================================  ==========

.. Generated by make bus-plan, end

Slack per segment
=================

Flat timing reads both levels' routed netlists and each slice instance's extracted parasitics
(``make flat-timing``). The table gives the worst slack in ns of each segment in mode func, on
the layouts of the sixth routing run (commit ``4e02cf1``: the slice's and the top's sign-off
parasitics, 218,036 cells linked), with the row of ``irq`` from the same layouts timed again at
commit ``16b9a99``. Every segment also meets in mode shift (worst hold +0.205 ns at the fast
corner). The SRAM read and the list hop are timed inside each slice position.

====================================== ========== ========== ========== ==========
segment                                slow setup slow hold  fast setup fast hold
====================================== ========== ========== ========== ==========
fragment west strip to u_slice0        2.349      0.820      5.898      0.259
fragment u_slice0 to u_slice1          3.996      1.507      6.571      0.493
fragment u_slice1 to u_slice2          4.095      1.415      6.630      0.440
fragment u_slice2 to u_slice3          4.166      1.334      6.666      0.395
pixel u_slice0 to u_slice1             2.830      1.345      6.096      0.416
pixel ready u_slice1 to u_slice0       4.296      1.527      6.695      0.477
pixel u_slice1 to u_slice2             2.930      1.253      6.154      0.363
pixel ready u_slice2 to u_slice1       4.195      1.628      6.639      0.536
pixel u_slice2 to u_slice3             3.000      1.172      6.191      0.319
pixel ready u_slice3 to u_slice2       4.114      1.698      6.595      0.572
pixel u_slice3 to east strip           4.893      0.858      6.869      0.314
pixel ready east strip to u_slice3     4.876      1.031      6.941      0.276
return lane u_slice3 to frag_credit    2.635      3.632      6.110      1.302
return lane u_slice2 to frag_credit    4.173      2.417      6.670      0.857
return lane u_slice1 to frag_credit    5.328      1.300      7.077      0.462
return lane u_slice0 to frag_credit    6.560      0.713      7.470      0.242
SRAM read u_slice0                     1.080      4.566      5.557      1.598
list hop u_slice0                      0.741      1.411      5.207      0.484
SRAM read u_slice1                     1.080      4.566      5.557      1.598
list hop u_slice1                      0.741      1.411      5.207      0.484
SRAM read u_slice2                     1.080      4.566      5.557      1.598
list hop u_slice2                      0.741      1.411      5.207      0.484
SRAM read u_slice3                     1.080      4.566      5.557      1.598
list hop u_slice3                      0.741      1.411      5.207      0.484
scan in from the top to u_slice0       4.117      0.686      5.301      0.240
scan out u_slice0 to the top           4.425      0.854      5.431      0.292
scan in from the top to u_slice1       4.239      0.605      5.322      0.212
scan out u_slice1 to the top           4.433      0.747      5.439      0.244
scan in from the top to u_slice2       4.251      0.601      5.330      0.205
scan out u_slice2 to the top           4.420      0.758      5.430      0.252
scan in from the top to u_slice3       4.338      0.655      5.391      0.226
scan out u_slice3 to the top           4.279      0.700      5.360      0.226
output irq                             7.454      0.365      7.862      0.109
====================================== ========== ========== ========== ==========

The tightest segments are the list hop (0.74 ns) and the SRAM read (1.08 ns). The dispatch from
the west strip into ``u_slice0`` keeps 2.35 ns, the fragment and pixel hops between slices 2.8
to 4.2 ns, and the credit from ``u_slice3`` 2.6 ns. At the fast corner ``irq`` keeps the least
hold slack (0.109 ns), then scan into ``u_slice2`` (0.205 ns), after the top's layout pads the
slices' scan inputs (integration notes, Scan test). The row ``irq`` takes its clock reference
from every ``axi_clk`` register of the flat design. The tables of the releases' layouts are in their run
records.
