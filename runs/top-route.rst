Top global route
================

The first full pass left the top at its clock tree, with a global route that did not converge. This record follows the runs that found the cause, from commit 250851a to the commit that carries this file. Each figure is the overflow after five congestion iterations of a global route on a copy of the top's tree database, with the flow's layer range (M2 to M8, M8 without capacity).

==========================================================  =========  =====  =====  =====
north margin and noc pins                                   total      M6     M5     M4
==========================================================  =========  =====  =====  =====
A: 2.16 um with rows, pins placed by the pin placer         6,985      4,658  1,595  114
B: 2.16 um without rows, pins placed by the pin placer      9,743      5,940  2,549  257
C: 2.16 um with rows, each noc pin over its fold pin        10,203     7,749  1,352  197
D: 8.64 um with rows, each noc pin over its fold pin        5,660      3,204  1,703  89
E: as D, M4 to M7 at their full capacity                    0          0      0      0
==========================================================  =========  =====  =====  =====

A. The congestion report put the horizontal overflow over the fold strip, between x = 40 and 120 um and y = 170 and 200 um, where no horizontal layer has capacity. The nets were mostly ``fold_flit``, the inbound flit register's outputs to the strip's ``flit_in`` pins. The register cells lay in the 2.16 um margin up to 75 um from their pins, since the pin placer had put the ``noc_in`` pins over the first placement of their logic, to the west.

B. With the margin's rows removed, the placer still left 77 port buffers and registers in it (a placement blockage alone held none), and legalisation could not move them past the 47.5 um strip. Moved under the strip by script, the network logic crowded the channel there, and the overflow spread over the strip from x = 0 to 120 um.

C. The strip's ``flit_in`` pins stand 82 to the 10 um from x = 100 to 110 um. With each noc pin over its fold pin, the registers still could not all sit beside their pins in the margin's 2.16 um, and lay up to 65 um away in a line. 5,748 of the congested gcells carried ``fold_flit`` nets.

D. An 8.64 um north margin holds the network registers beside their pins. The overflow over the strip went, and the congestion report's two-dimensional map kept about 200 units, at the central cross of channels. The rest was three-dimensional: M6 or M5 full in gcells whose other layers had room.

E. The flow held back 20% of M4 to M7 at every level. The top's own logic fills its channels thinly (12% of the routing resources are used), so the top now gives global routing the full capacity of M4 to M7, and the route has no overflow (49 s, against runs that did not end in 50 iterations). The router's CUGR mode, tried on D, left 3,234 overflow with the 20% held back and 324 without.

The west and east margins grew from 8.64 to 12.96 um, so that the die stays at 1.4:1: 290.304 x 207.360 um, 6.4% larger than the die sized from 52% starting utilisation. doc/plan.rst records this departure from the specification's sizing rule.

The clock tree run on D also changed with the RTL: the inbound flit register now loads every cycle. Its enable came from the ``noc_in`` ports into a clock gate that the tree clocks 300 ps before the registers behind it, and that path was 264.7 ps short after repair. After the tree and repair on D, setup at SS is -16.1 ps and hold at FF -31.7 ps.

.. image:: images/roslyn_hfu_placed.png

The top as placed on D (cells blue, partitions hatched): the network registers in the north margin over the fold strip's flit pins, the spread mappers at the west end of the horizontal channels, the crossbar where the channels cross, and the drain logic in the east margin beside the strip. Its own logic fills 16.5% of the 15,276 um2 of channels and margins (scripts/check_floorplan.tcl on the placed database).
