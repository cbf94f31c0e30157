First synthesis and placement
=============================

The first synthesis of the full RTL at QUEUE_DEPTH 8 counted these cells (Yosys, ASAP7 LVT, RVT and SLVT, clock gating on):

===========  ======  ========
level        cells   estimate
===========  ======  ========
hfu_bank     9,372   20,000
hfu_fold     41,976  19,000
roslyn_hfu   15,112  12,000
total        94,576  111,000
===========  ======  ========

The total counts four banks. The fold partition was more than twice its estimate, mostly in its two reorder buffers (8,640 cells each at 16 entries). A tag of either fold source lives about 10 cycles from issue to release, so we cut both buffers to 10 entries, which brought the fold to 36,890. Each entry of a bank queue costs about 1,050 cells of bank, and the counts at depth 14 are:

===========  ======  =====================
level        cells   LVT / RVT / SLVT
===========  ======  =====================
hfu_bank     14,253  4,450 / 8,897 / 906
hfu_fold     36,886  6,977 / 25,084 / 4,825
roslyn_hfu   15,018  3,992 / 9,387 / 1,639
total        108,916
===========  ======  =====================

Depth 14 gives 108,916 and depth 15 about 113,100, so QUEUE_DEPTH is 14. The fold partition stays far above its estimate, and the banks below theirs. Both are reported as they are; no function was added or cut to move them. The fold's locked planned size of 38,000 cells holds.

Placement
---------

The first bank placement without timing repair missed by 113 ps. Single-drive scan flops carried long wires to the partition pins. ``repair_timing -setup`` after ``repair_design`` closed it, and the place stage now fails if SLVT passes 25% of the cells.

The fold partition missed by 57.5 ps at depth 8 and by 55.3 ps at depth 14, all on ``flit_out`` register-to-port paths:

.. code-block:: text

   Startpoint: flit_out[121]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: flit_out[121] (output port clocked by clk)
     66.9   66.9 v flit_out[121]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     86.3  153.1 ^ _68288_/Y (INVx1_ASAP7_75t_R)
     76.2  229.3 ^ output1495/Y (BUFx2_ASAP7_75t_L)
                 237.5   data arrival time
   -699.0  180.0   output external delay
                 -57.5   slack (VIOLATED)

The flit registers sit beside the four staging SRAMs in the middle of the strip, and the flit pins spread along its 260 um north edge. The fix is in the fold-budget record.

Figures at depth 14, with the fold's new budget:

===========  ===================  ===========  ========  =========  ======
level        core (um)            utilisation  WNS (ps)  TNS (ps)   SLVT
===========  ===================  ===========  ========  =========  ======
hfu_bank     123.120 x 60.480     52.3%        0.0       0.0        3.7%
hfu_fold     260.064 x 45.360     53.1%        -4.4      -16.8      6.9%
roslyn_hfu   279.504 x 198.720    see below    0.0       0.0        4.4%
===========  ===================  ===========  ========  =========  ======

The top's die is 281.664 x 200.880 um (1.40:1), sized from 52% starting utilisation of the synthesised cells and the SRAMs of all levels. The top's own logic fills 21.6% of the channels and margins.

Unchecked at this stage: hold, clock trees, global routing, the shift mode (OpenSTA passes no clock through a clock gate whose test enable is held high, so the flow reports shift endpoints as unconstrained), and the power grid beyond ``check_power_grid`` in CI.

.. image:: images/roslyn_hfu_placed.png
