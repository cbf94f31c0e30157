Fold output budget
==================

The fold partition first kept 180 ps of the cycle for every output, from the scan flop through its QN inverter and port buffer. The remaining 699 ps went to the top, which needs them only for the fold requests, because a request passes the top's coordinate mapper before its link register. Flits, credits, drain beats and status land in top registers that sit in the margin beside the fold's pins, behind at most one gate.

We split the budget: requests keep 180 ps inside and 699 ps outside, every other output gets 400 ps inside and 479 ps outside. The placer can then keep the flit registers beside the staging SRAMs.

===========  ========  =========
run          WNS (ps)  TNS (ps)
===========  ========  =========
before       -55.3     -669.6
after        -4.4      -16.8
===========  ========  =========

The worst path is now inside the send walker, whose point generator chains four loop steps in one cycle:

.. code-block:: text

   Startpoint: u_send.u_walker.loop_z[2]$_SDFFE_PP0P_
   Endpoint: u_send.u_walker.point_y[24]$_DFF_P_
                              -4.4   slack (VIOLATED)

This is within 5% of the period at placement. If it grows after the clock tree, the generator's fourth step moves into a second stage.

The top was placed again on the new fold abstract and closed with 0.3 ps on a stall counter.

.. image:: images/hfu_fold_placed.png
