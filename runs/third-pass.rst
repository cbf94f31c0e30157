Third pass
==========

The third pass answers the second pass's misses (runs/second-pass.rst) at their causes. The fold is rebuilt from synthesis, the bank keeps its routed layout, and the top's changes are built once against the fold's first tree of this pass, as a trial of its grid and keep-out strips.

Changes
-------

- RTL (commit 56ba4d0): the fold's three received-count rows are three named registers. Synthesis wrote the unpacked array as one 18-bit register under row 0's name, and the rtl check paired only that row, which left 567 registers and 144 SRAM inputs unproved. ``signoff run --only rtl`` on the placed database of the new netlist passes (339 s), with 2 of 20,180 compare points resting on random cycles (``flit_out[134]``, ``parity_error``).
- Partition LEF (``flow/lef.tcl``): every obstruction of the abstract and final LEF covers the full outline. The bank's abstract from its tree database and its final LEF are now the same file byte for byte, where the top had been routed against obstructions that stopped 0.228 um short of the routed bank's.
- Fold clock tree: at most 80% of the sinks on one side of a branch (``-clustering_unbalance_ratio 0.8``), see below.
- Fold legalisation: a search window of 40 um across and 35 um up and down, see below.
- Top grid: two M7 pairs on each bank column's centre line, see below.
- Top routing: M7 keep-out strips at every vertical partition edge, from 1.0 um inside to 0.032 um outside, drawn after the grid.
- ECO stage: setup repair ahead of hold repair. No level takes its final stage from it yet.

The top's two changes sit in the top branch of ``flow/pdn.tcl``, which the bank's pdn stage also reads. That stage was run again and wrote a database identical to the old one (``cmp``), so the stamps of the bank's place, tree and route stages were renewed without a rerun. Its abstract and final stages ran again for the new LEF.

Bank
----

``signoff run signoff/hfu_bank.toml -j 4 --record`` on the new final views ended SIGNOFF PASS, 27 checks passed.

Fold clock tree
---------------

In the second pass, the fold's return registers were clocked 98 ps after the mean at SS, and one register 133 ps after the port registers' mean. The routed tree showed the cause. The register tree's level-3 buffer ``clkbuf_3_6_0`` at x = 168.8 um drove two leaf buffers 95 um away in the west half, and the return registers' leaf ``clkbuf_leaf_66`` hung 80 um from its driver.

======================================  =============  ===============
leaf net (second pass, routed, SS)      distance (um)  leaf delay (ps)
======================================  =============  ===============
``clkbuf_leaf_61`` (entry_pending)      97             180.9
``clkbuf_leaf_66`` (returned_source)    80             83.4
``clkbuf_leaf_0`` (typical)             2              37.1
======================================  =============  ===============

Two thirds of the register clusters lie west of the SRAMs, and the builder lets at most 60% of a branch's sinks go to one side by default, so the first split sent west clusters to east branches. Trial trees on the second pass's placed database (tree only, placement parasitics) gave these figures.

=====================================================  =================  ===================
tree options                                           leaves over 40 um  farthest leaf (um)
=====================================================  =================  ===================
default clusters                                       29                 97.4
clusters of 12 within 25 um, balanced levels           25                 99.5
80% imbalance                                          26                 67.4
80% imbalance, buffers every 25 um and at branch ends  11                 58.4
=====================================================  =================  ===================

The last option also raised the mean latency from 491 to 592 ps, which adds about 10 ps of OCV to every port path, and on the new placement it stopped at legalisation. The fold was built with 80% imbalance alone.

Fold legalisation
-----------------

The first route stage of this pass stopped at the detailed placement after slew repair::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  wire11373
    [ERROR DPL-0036] Detailed placement failed.

The repeater sat at (132.6, 46.4 um), between the second and third SRAM, on a clock gate enable from (89.7, 10.1) to (206.7, 32.0). The SRAMs fill the strip from 17.4 um to its north edge with no rows between them, so the nearest site was 30 um across or 29 um down, beyond the default search of 500 sites (27 um) and 100 rows. The fold's settings now widen every legalisation to 40 um by 35 um. The same database legalised with it, and the repeater went to (132.6, 15.4 um).

Fold
----

The fold was built again from synthesis with the new RTL and settings. Placement repeated the second pass's (setup -3.2 ps with ideal clocks, 38,777 cells).

=============================  ==============  ==============  ==============
stage                          SS setup (ps)   SS hold (ps)    FF hold (ps)
=============================  ==============  ==============  ==============
tree, before repair            -241.3          -77.4           -63.7
tree, repaired                 -53.0           -75.6           -46.7
global route                   -70.9           -85.9           -56.1
global route, repaired         -56.0           -88.0           -60.5
=============================  ==============  ==============  ==============

The tree's setup misses before repair are clock gate enables, whose gates are clocked about 190 ps ahead of the registers that drive them. The hold misses that repair leaves are the bank return registers again. On the tree database, with placement parasitics, these registers are clocked 15.5 to 46.2 ps after the mean at SS and 12.0 to 35.0 ps after it at FF, against 98 ps in the second pass's routed layout. Their leaf buffers on the south edge, from x = 84 to 148 um, hang 50 to 69 um from their level-3 buffers, because the tree's first split leaves no branch point in the middle of the strip. A trial with clusters of at most 10 sinks within 30 um gave the same figures (11.6 to 50.9 ps at SS).

The lateness is not local to the return registers. On the same database, the leaves of the whole ungated register tree average 22 to 46 ps after the mean of all registers, which the gated registers behind their clock gates pull earlier. The builder's latency balancing put a chain of delay buffers in front of that tree. With one of them bypassed on a copy, the return registers moved to -3.3 to +27.4 ps, and with two to -23.1 to +7.6 ps. Moving the late leaves one level up instead made them later (up to +63.9 ps), because their wires grew. The next build is to trim that chain after the tree, which is a change to the clock tree stage that the bank shares. A first trial of such a step on a copy, which bypasses a delay buffer while the registers behind it come closer to the mean, took the ungated tree from +34.3 to -4.3 ps in two steps, but stopped without a message partway through the gated trees, so it is not in the flow.

The return ports have 25 ps of minimum input delay at every corner and 729 ps of maximum. At SS the path from the port has 90.5 ps of setup slack on the tree database, and hold repair would need about as much delay, so it adds none. In the second pass's flat timing (our own sta session on the sign-off netlists and parasitics), the 284 return register inputs held by at least +29.2 ps at FF and +120.7 ps at SS. The worst path at FF runs from a bank's return register (clock to output 31.9 ps, its inverter 8.8 ps and port buffer 20.9 ps) through 48.2 ps of wire and the fold's port buffer. So the partition's own hold miss at these ports comes from a budget that takes no wire and the fast corner's clock to output at every corner, together with registers clocked late.

Top grid and edges
------------------

The sign-off IR analysis attaches a partition's power to one node at the centre of each of its supply pin shapes. The bank's twelve VDD straps all centre on its vertical centre line, so each bank's 43.8 mA enters the top's grid at twelve points on that line, 4.5 to 6.3 um from the nearest V6 array. On the second pass's database, about 11.5 to 13.1 mV of the 23.9 mV drop at ``u_bank3`` lay in those last microns of bank strap and about 10 mV in the M8 and M9 mesh from the bumps. Our own ``analyze_power_grid`` runs on copies of the top's pdn database, with the sign-off run's powers, resistances and bump boxes, gave these estimates.

==========================================  =====  =====
M7 change                                   VDD    VSS
==========================================  =====  =====
none (second pass)                          3.41%  3.30%
one pair on each bank column's centre line  2.11%  1.92%
two pairs on each centre line               1.97%  1.82%
==========================================  =====  =====

The top now has two pairs. They take about 47 M7 tracks on each centre line over the full height. The estimate is not sign-off, and the fold's power, which sign-off counted as 0 W in the second pass, is not in it.

All 20 violations that the second pass's detailed route left lay on M7 tracks from 0.26 um inside to 0.06 um outside the banks' east edge. M7 is the only top layer over a partition, so a wire on such a track can only drop beside it, and its V6 to V4 stack and pads fell into the bank's obstruction. The keep-out strips remove those tracks. On a copy of the second pass's tree database, global routing with the strips had no overflow.

Top trial
---------

The top was placed, clock-tree-synthesised and routed against the bank's final views and the fold's abstract from the first tree of this pass. With the strips and the new straps in its grid, its global route has no overflow.

===========================  ==============  ==============  ==============
stage                        SS setup (ps)   SS hold (ps)    FF hold (ps)
===========================  ==============  ==============  ==============
tree, before repair          -69.0           -162.0          -127.9
tree, repaired               -11.0           +19.7           -26.4
global route                 -4.9            -5.8            -45.1
global route, repaired       -8.2            +3.1            -32.6
routed, extracted            -15.9           +8.1            -25.0
===========================  ==============  ==============  ==============

Detailed routing went 7,638, 1,116, 732, 28, 11, 11 and 0 violations, where the second pass stopped at 20 after eight passes, all at the banks' east edge. The routed timing rests on the fold's tree-stage abstract and is not a sign-off figure.

Our IR estimate on the routed trial database, with the second pass's sign-off powers, gives 13.8 mV (1.97%) on VDD and 12.7 mV (1.82%) on VSS, the same as on the pdn database. The worst node is still the centre of ``u_bank3`` (0.686 V).

.. image:: images/roslyn_hfu_third.png

The top trial's routed database, cells only, with the four banks and the fold strip hatched.

ECO stage trial
---------------

The ECO stage ran on a copy of the bank's routed database, on three threads. Repair added or resized 32 cells and unrouted 64 nets, but the detailed router then read guides for every net and its first pass took about 55 minutes and ended with 922 violations. From a fresh session, the router does not keep the routed nets, so the ECO stage costs about as much as the route stage. The trial was stopped after that pass.

What was not run
----------------

- The fold's detailed route had not ended when this record was written (13,640, 2,129 and 1,567 violations after its first three passes, against 14,694, 2,504 and 1,922 in the second pass), and its final stage is set to follow. Neither the fold nor the top trial went through a final stage or sign-off in this pass.
- The top trial is built against the fold's abstract from the first tree of this pass, which the rebuilt fold replaces. Its layout is a trial of the grid and the strips, and the top is to be built again against the fold's final views.
- The IR figures for the new top grid are our own estimates, not sign-off.
- Flat timing, idle power and the scan shift were not run on this pass's layouts.
- ``make signoff`` has not been run from a clean checkout as one command.

