First clock tree and global route
=================================

The bank and fold partitions went through the new clock tree and routing stages. The top was not started.

=============================================  ====================  ======================
figure                                         hfu_bank              hfu_fold
=============================================  ====================  ======================
after the tree and repair: SS setup worst      +12.2 ps              -148.9 ps
after the tree and repair: FF hold worst       +7.6 ps               -44.9 ps
global route, before repair: SS setup / FF     -22.2 / +6.0 ps       -158.1 / -77.9 ps
hold
global route, after repair: SS setup (TNS)     +5.1 ps (0)           -157.5 ps (-3,294 ps)
global route, after repair: FF hold            +10.0 ps              -64.3 ps
overflow                                       0                     0
cells after repair                             18,988                44,693
stage reached                                  detailed route        global route, stopped
=============================================  ====================  ======================

Bank
----

Hold repair added about 3,400 buffers, most of them on the SI pins of the chains, and 13% of cell area from the tree to the end of repair. Detailed routing of the bank took over 35 minutes for its first pass and ended it with 3,589 violations, so the final stage, the GDS and the final views have not run yet. The SRAM clock pins, hung on the leaf nets directly, came 130 to 270 ps late because of the wire up to their pins. Each SRAM now has a buffer of its own that taps the tree net closest to the registers' mean arrival, 0 to 18 ps from it at SS.

Fold
----

The route stage stops before detailed routing when setup is worse than -30 ps. The fold's worst paths end at clock gate enables:

.. code-block:: text

   Startpoint: return_valid[3] (input port clocked by clk)
   Endpoint: _65492_ (rising clock gating-check end-point clocked by clk)
      450.0  450.0   clock network delay (propagated)
      729.0 1179.0 ^ input external delay
       21.4 1213.8 ^ input1042/Y (BUFx12f_ASAP7_75t_SL)
        8.1 1221.9 ^ _65492_/ENA (ICGx1_ASAP7_75t_R)
      252.0 1161.0   clock network delay (propagated)
      -66.5 1064.5   library setup time
                    -157.5   slack (VIOLATED)

Yosys turned the load enable of the fold return register, which is ``return_valid`` itself, into a register clock gate. The bank return has 729 ps of input delay, and the gate's clock arrives about 200 ps before the registers' mean, so the enable cannot make it. No repair can fix this. The next run loads the return register without an enable, or keeps it out of ``clockgate``. The next internal path is -67 ps. ``return_tag`` into the same register also misses hold at FF by 64 ps, because the capture flops sit 60 ps later in the tree than the mean that the 25 ps minimum input delay counts from.

Unchecked: every sign-off check on the routed bank, the top's tree against the partitions' latencies, and the electrical limits of the HB delay cells that hold repair used.
