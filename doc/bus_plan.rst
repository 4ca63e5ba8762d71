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
  one slice width. The longest in the tables below crosses the whole slice on Metal5, every
  bus slew stays under the library's limit of 2.51 ns (the highest, 1.33 ns, across the
  fragment channels), and the flat timing of the clean-checkout run meets on every segment
  (slack table below). A derivative whose bus wires
  are longer than the longest one measured here must add a repeater or a station in the
  corridor.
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

Layout figures
==============

.. Generated by make bus-plan, begin

The tables in this section are generated by ``make bus-plan`` (``scripts/bus_report.tcl``) from
the routed layouts of the clean-checkout sign-off run of commit 5394aa9. Heights are pin
centres in um from the south edge of the slice or of the top, and x is in um from the west edge
of the same level, so the figures inside a slice hold for all four slices.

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

============  ============================  ====  ======  ======  ======  ======  =========
bus           segment                       nets  Metal2  Metal3  Metal4  Metal5  TopMetal1
============  ============================  ====  ======  ======  ======  ======  =========
fragment      west strip                    567   1,939   19,186  1,978   39,810  132
fragment      inside each slice             936   16,016  51,174  31,454  87,693  0
fragment      channel u_slice0 to u_slice1  131   0       1,362   0       1,317   0
fragment      channel u_slice1 to u_slice2  131   0       1,362   0       1,342   0
fragment      channel u_slice2 to u_slice3  131   0       1,362   0       1,334   0
pixel         inside each slice             516   4,853   40,757  11,164  72,915  0
pixel         channel u_slice0 to u_slice1  129   0       1,342   0       1,297   0
pixel         channel u_slice1 to u_slice2  129   0       1,342   0       1,321   0
pixel         channel u_slice2 to u_slice3  129   0       1,342   0       1,313   0
pixel         east strip                    535   3,036   11,926  3,359   6,629   0
pixel ready   inside each slice             4     5       24      121     975     0
pixel ready   channel u_slice0 to u_slice1  1     0       0       0       20      0
pixel ready   channel u_slice1 to u_slice2  1     0       0       0       21      0
pixel ready   channel u_slice2 to u_slice3  1     0       0       0       21      0
pixel ready   east strip                    3     161     9       36      211     2
return lanes  west strip                    45    223     581     3,348   1,262   0
return lanes  inside each slice             60    203     1,425   1,395   20,682  0
return lanes  channel u_slice0 to u_slice1  21    0       227     0       203     0
return lanes  channel u_slice1 to u_slice2  21    0       227     0       206     0
return lanes  channel u_slice2 to u_slice3  21    0       227     0       205     0
============  ============================  ====  ======  ======  ======  ======  =========

Repeaters, wires and slew
-------------------------

Repeaters are the buffers and inverters on the bus nets, and delay cells are counted apart. The
longest unbuffered wire is the routed path from a net's driver to its farthest bus sink, named
by the bus pin whose trace found the net. The slew is the worst at any pin of the segment's
nets at the slow corner, from the timer on the flow's extracted parasitics (``6_final.spef``)
of each level. Inside the slice the bus inputs are driven as the slice's constraints state, so
the slew at a slice input from its real neighbour is the one in the channel rows, which the top
times with the slices' timing views.

============  ============================  =========  ===========  =================  =============================  =========  =========================================
bus           segment                       repeaters  delay cells  longest wire (um)  on                             slew (ns)  at
============  ============================  =========  ===========  =================  =============================  =========  =========================================
fragment      west strip                    178        128          413                ``frag_data[10]``              1.149      ``u_slice0/frag_in_data[100]``
fragment      inside each slice             670        3            1,151              ``frag_in_data[25]``           1.066      ``output12639/A``
fragment      channel u_slice0 to u_slice1  0          0            21                 ``u_slice0/frag_out_data[0]``  1.330      ``u_slice1/frag_in_data[27]``
fragment      channel u_slice1 to u_slice2  0          0            21                 ``u_slice1/frag_out_data[0]``  1.330      ``u_slice2/frag_in_data[27]``
fragment      channel u_slice2 to u_slice3  0          0            21                 ``u_slice2/frag_out_data[0]``  1.330      ``u_slice3/frag_in_data[27]``
pixel         inside each slice             258        0            956                ``pix_out_data[47]``           1.112      ``output12686/A``
pixel         channel u_slice0 to u_slice1  0          0            21                 ``u_slice0/pix_out_data[0]``   0.486      ``u_slice1/pix_in_data[102]``
pixel         channel u_slice1 to u_slice2  0          0            21                 ``u_slice1/pix_out_data[0]``   0.486      ``u_slice2/pix_in_data[102]``
pixel         channel u_slice2 to u_slice3  0          0            21                 ``u_slice2/pix_out_data[0]``   0.486      ``u_slice3/pix_in_data[102]``
pixel         east strip                    248        29           294                ``u_slice3/pix_out_data[58]``  0.429      ``output963/A``
pixel ready   inside each slice             2          0            839                ``pix_out_ready``              0.294      ``output12644/A``
pixel ready   channel u_slice0 to u_slice1  0          0            21                 ``u_slice0/pix_out_ready``     0.852      ``u_slice0/pix_out_ready``
pixel ready   channel u_slice1 to u_slice2  0          0            21                 ``u_slice1/pix_out_ready``     0.852      ``u_slice1/pix_out_ready``
pixel ready   channel u_slice2 to u_slice3  0          0            21                 ``u_slice2/pix_out_ready``     0.852      ``u_slice2/pix_out_ready``
pixel ready   east strip                    1          0            221                ``pix_ready``                  0.910      ``u_slice3/pix_out_ready``
return lanes  west strip                    10         3            215                ``u_slice0/ret_out[15]``       0.293      ``u_return_egress.lanes[22]$_DFF_PP0_/D``
return lanes  inside each slice             32         0            1,078              ``ret_in[18]``                 0.276      ``hold25436/A``
return lanes  channel u_slice0 to u_slice1  0          0            21                 ``u_slice0/ret_in[0]``         1.097      ``u_slice0/ret_in[17]``
return lanes  channel u_slice1 to u_slice2  0          0            21                 ``u_slice1/ret_in[0]``         1.093      ``u_slice1/ret_in[17]``
return lanes  channel u_slice2 to u_slice3  0          0            21                 ``u_slice2/ret_in[0]``         0.941      ``u_slice2/ret_in[2]``
============  ============================  =========  ===========  =================  =============================  =========  =========================================

============  =================  ========================  =====  ======  ====  ======  ====
bus           segment            kind                      cells  x from  x to  y from  y to
============  =================  ========================  =====  ======  ====  ======  ====
fragment      west strip         hold buffer               2      11      151   142     195
fragment      west strip         hold delay cell           128    92      397   115     255
fragment      west strip         port buffer               129    12      394   119     251
fragment      west strip         repair buffer (inverter)  2      428     435   142     149
fragment      west strip         repair buffer             45     180     460   119     248
fragment      inside each slice  hold delay cell           3      251     265   89      115
fragment      inside each slice  port buffer               263    12      1026  74      524
fragment      inside each slice  repair buffer (inverter)  102    246     1025  28      694
fragment      inside each slice  repair buffer             305    220     1012  17      803
pixel         inside each slice  port buffer               258    11      1026  100     410
pixel         east strip         hold buffer               119    4881    4909  251     410
pixel         east strip         hold delay cell           29     4889    4908  270     376
pixel         east strip         port buffer               129    4796    4909  240     414
pixel ready   inside each slice  port buffer               2      76      260   282     289
pixel ready   east strip         port buffer               1      4719    4719  248     248
return lanes  west strip         hold buffer               6      11      450   100     221
return lanes  west strip         hold delay cell           3      12      12    93      112
return lanes  west strip         port buffer               4      145     173   127     127
return lanes  inside each slice  hold buffer               28     11      31    40      81
return lanes  inside each slice  port buffer               4      11      26    47      482
============  =================  ========================  =====  ======  ====  ======  ====

Logic at the bus ends
---------------------

The cells, other than repeaters, that drive or receive the bus nets behind each edge's pins.
Inside the slice these are the stations, and the feedthrough return lanes have none.

============  =====  ==================  =====  ======  ====  ======  ====
bus           level  behind              cells  x from  x to  y from  y to
============  =====  ==================  =====  ======  ====  ======  ====
fragment      slice  east pins           131    190     932   55      701
fragment      slice  west pins           134    186     888   70      663
pixel         slice  east pins           129    246     426   134     418
pixel         slice  west pins           131    38      343   93      421
pixel ready   slice  east pins           3      251     258   285     285
pixel ready   slice  west pins           1      215     215   293     293
return lanes  slice  west pins           7      18      83    51      486
fragment      top    u_slice0 west pins  132    99      432   119     251
fragment      top    west pins           130    17      403   119     251
pixel         top    east pins           129    4722    4898  236     421
pixel         top    u_slice3 east pins  257    4692    4797  51      433
pixel ready   top    east pins           1      4719    4719  240     240
pixel ready   top    u_slice3 east pins  1      4706    4706  100     100
return lanes  top    u_slice0 west pins  28     308     453   161     278
return lanes  top    west pins           4      167     216   130     138
============  =====  ==================  =====  ======  ====  ======  ====

Supply straps across the bus rows
---------------------------------

Straps of the power grid on a bus pin layer between the lowest and the highest bus pin, widened
by 1 um (50.24 to 334.90 um in the slice and 91.82 to 376.48 um at the top).

=====  ===  ======  ======  ======  ======  ====
level  net  layer   y from  y to    x from  x to
=====  ===  ======  ======  ======  ======  ====
slice  VDD  Metal5  53.81   54.81   54      1014
slice  VSS  Metal5  80.27   81.27   28      989
slice  VDD  Metal5  106.73  107.73  54      1014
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
the layouts of the clean-checkout sign-off run of commit ``5394aa9`` (sign-off's extracted
parasitics of both levels, 226,434 cells linked). Every segment also meets in mode shift. The
SRAM read and the list hop are timed inside each slice position.

====================================== ========== ========== ========== ==========
segment                                slow setup slow hold  fast setup fast hold
====================================== ========== ========== ========== ==========
fragment west strip to u_slice0        1.469      0.856      5.593      0.218
fragment u_slice0 to u_slice1          2.890      1.462      6.185      0.470
fragment u_slice1 to u_slice2          2.870      1.479      6.190      0.466
fragment u_slice2 to u_slice3          2.847      1.503      6.187      0.467
pixel u_slice0 to u_slice1             2.865      1.522      6.134      0.493
pixel ready u_slice1 to u_slice0       3.608      1.583      6.425      0.509
pixel u_slice1 to u_slice2             2.845      1.539      6.139      0.489
pixel ready u_slice2 to u_slice1       3.624      1.563      6.421      0.513
pixel u_slice2 to u_slice3             2.822      1.564      6.136      0.490
pixel ready u_slice3 to u_slice2       3.649      1.539      6.421      0.510
pixel u_slice3 to east strip           5.090      1.074      6.938      0.360
pixel ready east strip to u_slice3     4.201      1.128      6.696      0.305
return lane u_slice3 to frag_credit    3.542      2.547      6.445      0.910
return lane u_slice2 to frag_credit    4.509      1.631      6.779      0.594
return lane u_slice1 to frag_credit    5.600      0.897      7.155      0.350
return lane u_slice0 to frag_credit    6.623      0.664      7.491      0.257
SRAM read u_slice0                     1.018      4.536      5.521      1.616
list hop u_slice0                      0.793      1.056      5.187      0.337
SRAM read u_slice1                     1.018      4.536      5.521      1.616
list hop u_slice1                      0.793      1.056      5.187      0.337
SRAM read u_slice2                     1.018      4.536      5.521      1.616
list hop u_slice2                      0.793      1.056      5.187      0.337
SRAM read u_slice3                     1.018      4.536      5.521      1.616
list hop u_slice3                      0.793      1.056      5.187      0.337
scan in from the top to u_slice0       4.742      0.379      5.536      0.103
scan out u_slice0 to the top           4.833      0.404      5.584      0.101
scan in from the top to u_slice1       4.857      0.270      5.577      0.068
scan out u_slice1 to the top           4.941      0.552      5.652      0.168
scan in from the top to u_slice2       4.862      0.266      5.580      0.064
scan out u_slice2 to the top           4.807      0.431      5.582      0.105
scan in from the top to u_slice3       4.750      0.366      5.542      0.096
scan out u_slice3 to the top           4.827      0.412      5.579      0.107
====================================== ========== ========== ========== ==========

The tightest segments are the list hop (0.79 ns) and the SRAM read (1.02 ns), both inside the
slice and equal in all four positions. Of the buses, the dispatch from the west strip into
``u_slice0`` has the least setup slack (1.47 ns), and the fragment and pixel hops between slices
about 2.8 ns. Scan into ``u_slice2`` has the least hold slack at the fast corner (0.064 ns).
