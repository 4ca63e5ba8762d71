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
from the second routing run (both levels routed, sign-off's extracted parasitics, 182,571
cells linked). Every segment also meets in mode shift. The SRAM read and the list hop are
timed inside each slice position.

====================================== ========== ========== ========== ==========
segment                                slow setup slow hold  fast setup fast hold 
====================================== ========== ========== ========== ==========
fragment west strip to u_slice0        1.753      0.939      5.694      0.298     
fragment u_slice0 to u_slice1          4.096      1.389      6.585      0.450     
fragment u_slice1 to u_slice2          4.076      1.405      6.589      0.446     
fragment u_slice2 to u_slice3          4.048      1.434      6.582      0.450     
pixel u_slice0 to u_slice1             3.322      1.439      6.295      0.478     
pixel ready u_slice1 to u_slice0       3.854      1.405      6.450      0.456     
pixel u_slice1 to u_slice2             3.302      1.455      6.299      0.473     
pixel ready u_slice2 to u_slice1       3.862      1.386      6.443      0.461     
pixel u_slice2 to u_slice3             3.274      1.483      6.293      0.478     
pixel ready u_slice3 to u_slice2       3.892      1.358      6.448      0.454     
pixel u_slice3 to east strip           5.443      0.853      7.087      0.269     
pixel ready east strip to u_slice3     4.515      0.821      6.698      0.238     
return lane u_slice3 to frag_credit    4.232      2.194      6.670      0.781     
return lane u_slice2 to frag_credit    4.835      1.621      6.894      0.566     
return lane u_slice1 to frag_credit    5.613      1.069      7.193      0.363     
return lane u_slice0 to frag_credit    6.665      0.703      7.545      0.225     
SRAM read u_slice0                     1.101      4.572      5.578      1.643     
list hop u_slice0                      0.962      1.401      5.254      0.458     
SRAM read u_slice1                     1.101      4.572      5.578      1.643     
list hop u_slice1                      0.962      1.401      5.254      0.458     
SRAM read u_slice2                     1.101      4.572      5.578      1.643     
list hop u_slice2                      0.962      1.401      5.254      0.458     
SRAM read u_slice3                     1.101      4.572      5.578      1.643     
list hop u_slice3                      0.962      1.401      5.254      0.458     
scan in to u_slice0                    4.606      0.527      5.533      0.167     
scan out u_slice0 to                   5.099      0.471      5.723      0.147     
scan in to u_slice1                    4.632      0.413      5.535      0.130     
scan out u_slice1 to                   4.991      0.369      5.680      0.084     
scan in to u_slice2                    4.640      0.403      5.542      0.123     
scan out u_slice2 to                   4.981      0.378      5.672      0.090     
scan in to u_slice3                    4.622      0.534      5.534      0.163     
scan out u_slice3 to                   5.001      0.360      5.670      0.091     
====================================== ========== ========== ========== ==========

The tightest segments are the list hop (0.96 ns) and the SRAM read (1.10 ns), both inside the
slice and equal in all four positions. Of the buses, the dispatch from the west strip into
``u_slice0`` has the least setup slack (1.75 ns), and the pixel hops between slices 3.27 ns.
