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
SRAMs' pins, in bands that alternate Metal3 and Metal5 at a pitch of 0.84 um. A pin's height
and layer follow from its place in the band, so each east pin lies at the height of its west
partner. Heights are from the die's south edge (``flow/aa_slice/pins.tcl``):

=================== ====================== =========================================
band                pins                   heights
=================== ====================== =========================================
return lanes        ``ret_out[27:0]`` west about 51.3 to 74.0 um
                    ``ret_in[20:0]`` east  (row k on both edges)
fragment            select then data,      about 94.9 to 205.0 um
                    west and east
pixel               valid, ready, data,    about 225.7 to 334.2 um
                    west and east
=================== ====================== =========================================

Repeaters on the buses are inserted by the layout's repair steps inside each slice and strip;
the channels hold no cells, and the top's wires across them stay on the pins' layers. The
repeater count per bus has not been extracted from the layout.

Slack per segment
=================

Flat timing reads both levels' routed netlists and each slice instance's extracted parasitics
(``make flat-timing``). The table gives the worst slack in ns of each segment in mode func,
from the third routing run (both levels routed, sign-off's extracted parasitics, 179,433
cells linked). Every segment also meets in mode shift. The SRAM read and the list hop are
timed inside each slice position.

====================================== ========== ========== ========== ==========
segment                                slow setup slow hold  fast setup fast hold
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

The tightest segments are the list hop (0.73 ns) and the SRAM read (1.09 ns), both inside the
slice and equal in all four positions. Of the buses, the dispatch from the west strip into
``u_slice0`` has the least setup slack (1.86 ns), and the pixel hops between slices 2.82 ns.
