Fourth pass
===========

The fourth pass takes the fold's return-port hold misses from -88 to -15 ps and removes its credit-counter setup misses, slew, clock slew and port skew misses, and builds the top against the partitions' final views. The bank keeps its routed layout.

Changes
-------

- Fold port budget: the fold keeps 250 ps of the bank return cycle, and the wire across the die 449 ps (constraints and port limit), see below.
- Fold clock tree: the tree builder's delay chains are trimmed after the tree (``flow/hfu_fold.tcl``), see below.
- RTL (``hfu_fold_receive_credit``): the row products of the three receive phases are registered every cycle, and the fold's descriptors are stable from the cycle before the start, see below.
- Route stage: a level can set its own options for repair at global route (``route_repair_options``) and pin its own detailed-routing thread count (``route_threads``, eight by default). The fold and the top keep a 40% slew margin there, against 20%, and the fold routes on twelve threads.
- Clock clusters (``flow/clock_clusters.tcl``): a clock subtree that the tree builder left unclustered gets cluster buffers after the tree, on the fold where a register lies over 25 um from its buffer and on the top for every pclk subtree, see below.

The route stage's script changed, but the bank's commands did not (the same repair options, eight threads), so the stamps of the bank's route and final stages were renewed without a rerun.

Fold return budget
------------------

At global route of the fourth fold build, before this change, the setup and hold slacks of every return path at SS summed to between -0.5 and +4.4 ps. Our own session on the global-route database (``find_timing_paths`` from each ``return_*`` port) gave these worst cases.

=====================  =============  ============  ============
port                   setup SS (ps)  hold SS (ps)  hold FF (ps)
=====================  =============  ============  ============
``return_data[132]``   +92.4          -88.0         -60.5
``return_data[191]``   +29.1          -28.3         -19.4
``return_valid[1]``    +47.5          -48.0         -38.0
=====================  =============  ============  ============

The window is that narrow because the input's reference is the registers' mean clock arrival, which earns no reconvergence credit, so 5% of both latencies (about 430 ps each at SS) is lost on each side. Repair could therefore add no hold delay. The bank still keeps 180 ps for its return register, and the fold's share grows from 150 to 250 ps, which leaves 449 ps of wire. In the third pass's routed top trial, the latest bank return reached a fold pin 314 ps after the top registers' mean clock arrival at SS (``return_data[241]``, our own session), against the 629 ps that the budget now allows outside the fold.

Delay chain trim
----------------

The tree builder balances the registers behind clock gates against the ungated ones with chains of delay buffers, and on this strip it overshoots. After the tree, each chain now loses its last buffer for as long as that brings the registers behind it nearer the mean of all registers at SS. On the third pass's tree database the step took the ungated tree from +34.3 to -5.0 ps in two buffers, and the return registers from +15.5..+46.2 to -23.3..+7.4 ps, in 106 s. Each step times only the registers behind the chain, because a full placement estimate takes 14 s here and moves an arrival by under 1 ps.

Fold, fourth build
------------------

The fold was built from synthesis with the new budget and the trim, and stopped after global route for the RTL change below. The trim bypassed four buffers (the ungated tree from +24.5 to +5.4 ps).

=============================  ==============  ==============  ==============
stage                          SS setup (ps)   SS hold (ps)    FF hold (ps)
=============================  ==============  ==============  ==============
tree, before repair            -210.7          -46.9           -45.9
tree, repaired                 -51.7           -4.0            -3.0
global route                   -68.3           -0.8            -9.3
global route, repaired         -61.8           +9.3            +4.6
=============================  ==============  ==============  ==============

Hold is met at both corners, against -88.0 and -60.5 ps at the same stage of the third build. The only setup misses left after repair ended in the credit counter's ``row_points``, from ``descriptors`` (-61.8 ps) and from ``start`` (-33.0 ps). The path is the phase select, two increments and a 6 x 6 multiplier, behind a 300 ps input budget::

    descriptors[330] (in)                    767.2
    input508/Y (BUFx12f)                     786.2
    ...  phase select (AND2, AO21, AND2, AO21)  873.0
    ...  increments and multiplier           1271.0
    u_receive.u_credit.row_points[9]/D       1299.7
    data required time                       1248.0
    slack                                    -51.7 (tree, repaired)

Credit counter
--------------

The top captures the descriptors into the core clock domain under the synchronised start write and starts the fold at least four quiet cycles later, so they are stable for at least five cycles before the fold's start. The fold now registers the row product and plane count of all three phases every cycle, and the phase select picks a registered product. Phase p is still known in cycle p + 2 after the start, so the credits leave in the same cycles. The fold's port table in the plan states the new condition. On the RTL, ``signoff run signoff/roslyn_hfu.toml --only lock,design,bench,coverage,mutants`` passes: 15 bench runs, coverage, and the mutants with the same survivors as before (26 of 30 over all modules, 18 of 20 in control logic). The load enable of ``row_points`` is an equivalent mutant, as it was before the change.

Fold, fifth build
-----------------

The fifth build, with the new credit counter and a repair at global route that buffered every wire over 60 um, reached these figures before it was stopped.

=============================  ==============  ==============  ==============
stage                          SS setup (ps)   SS hold (ps)    FF hold (ps)
=============================  ==============  ==============  ==============
tree, before repair            -154.3          -48.7           -37.5
tree, repaired                 -15.3           +13.3           +8.7
global route                   -63.9           +2.3            -28.8
global route, repaired         -184.0          +10.7           +10.0
=============================  ==============  ==============  ==============

The credit counter's paths are gone from the worst list. The wire-length repair put repeaters on the clock gate enables that cross the strip (``wire12262``, ``wire12248``, ``wire12159`` and others on ``occupancy[3]`` to the enable of ``_66582_``), and setup repair could not recover them. The fold and the top now keep a 40% slew margin at global route instead.

The same build's tree showed the fold's clock slew miss of the second pass again. The flit output registers sit behind a clock gate whose subtree has fewer sinks than the builder's clustering threshold of 200, and its H-tree leaf buffers were legalised below the SRAMs, up to 45 um from registers at the north edge. With placement parasitics, 101 clock pins were over 60 ps at TT, up to 115 ps (``flit_out[57]``). On a copy of that tree, cluster buffers for the 12 subtrees with a register more than 25 um from its buffer (70 buffers) left one pin over 60 ps (62.5 ps, the worst over all corners), and with the trim, which now also shortens chains in front of clock gates, the port registers lay -15.4 to +9.7 ps from the mean at TT. The step took 185 s.

Top clock and repair
--------------------

The third pass's top trial showed two faults that its sign-off would have reported, both measured in our own sessions on its routed database and SPEF.

pclk's 163 ungated registers lie under the tree builder's threshold of 200 sinks for clustering, so its H-tree drove them directly, and the tree's branch points were legalised around the partitions. Seven pclk leaf buffers stood 70 to 117 um from their registers, and 562 pclk clock pins had up to 167 ps of slew at TT, against 60 ps. Every pclk subtree now hands its registers to cluster buffers after the tree (the same step as the fold's, for every subtree of pclk), in groups of up to 12 within 25 um, so every pclk register gains the same one level. On the trial's tree database (placement parasitics) this took 141 pins over 60 ps, worst 190 ps, to none, worst 29.7 ps, with 83 buffers on 66 nets. pclk's mean latency grew by 19.5 ps. Moving only the far leaf buffers onto their registers left 48 pins over, because some leaves spread their registers over 70 um.

Extracted, 44 pins of the trial were over the 0.32 ns slew limit at SS, up to 0.415 ns. They sit on crossbar nets along the horizontal channel, such as two-pin nets from one BUFx2 across 214 um, which repair at global route had passed with its 20% margin. The top's repair at global route now keeps a 40% margin.

Clocks of the trial's top registers on port paths, measured against the mean of all top registers, lay within -38.3 to +51.6 ps at SS (8 of 1,205 over 45.5 ps) and within -19.3 to +47.4 ps at FF, against 280 over in the second pass. This is our own count of the registers reached from the data ports, not sign-off's.

Fold, sixth build
-----------------

The sixth build has every change above. The clock cluster step gave 12 subtrees 70 buffers, and the trim shortened eight chains, six of them in front of clock gates.

=============================  ==============  ==============  ==============
stage                          SS setup (ps)   SS hold (ps)    FF hold (ps)
=============================  ==============  ==============  ==============
tree, before repair            -163.1          -47.2           -36.3
tree, repaired                 -1.5            +15.9           +8.4
global route                   -73.6           +22.1           -3.7
global route, repaired         -36.4           +13.6           +7.3
routed, extracted              -53.9           +6.8            -0.3
=============================  ==============  ==============  ==============

Detailed routing on twelve threads went 14,832, 2,440, 1,517, 36, 1, 1 and 0 violations, about 20 to 30 minutes a pass. On the tree database, with placement parasitics, no clock pin was over 60 ps at TT (worst 51.6 ps).

``signoff run signoff/hfu_fold.toml -j 8 --record`` ended SIGNOFF FAIL with 23 checks passed. Routing, clocks and electrical failed only because their pending rows of the second pass (slew, port skew, clock slew, one corner spacing) matched nothing, and those rows are removed. DRC, IR, power, the rtl check (2 of 20,333 points on random cycles, as before), gate simulation and mutants passed. The two misses are open in signoff/pending::

    fail setup/func/SS: -0.053905 ns, _66604_/QN to u_drain.held_points[8]/D; 105 of 13197 endpoints miss, by 2.049 ns in all
    fail hold/func/SS: -0.014984 ns, return_data[104] to returned_data[104]/D; 36 of 13197 endpoints miss
    fail hold/func/FF: -0.00582 ns, return_data[173] to returned_data[173]/D; 22 of 13197 endpoints miss

The setup miss is the drain request register's load enable. Its source register drives about 140 loads through seven buffer levels, and the drain's registers are clocked about 100 ps before it, a subtree that the builder left early and that the trim, which only shortens chains, does not move. The hold misses are return registers that held at global route and lost up to 15 ps to extracted wires. Both are for the next build: a delay step for early subtrees beside the trim, and a larger hold margin or an ECO at the return registers.

.. image:: images/hfu_fold_fourth.png

The sixth build's routed fold strip, from its GDS.

Top
---

The top was built again from its scan stage against the bank's and the fold's final views, with the pclk clusters (26 subtrees, 78 buffers) and the 40% slew margin.

=============================  ==============  ==============  ==============
stage                          SS setup (ps)   SS hold (ps)    FF hold (ps)
=============================  ==============  ==============  ==============
tree, before repair            -20.6           -132.5          -106.8
tree, repaired                 +10.0           +14.6           -27.0
global route                   -17.9           -8.9            -38.8
global route, repaired         -1.4            +10.9           -31.0
routed, extracted              -7.3            +10.3           -10.7
=============================  ==============  ==============  ==============

Detailed routing went 7,635, 870, 648, 19, 6, 4, 4 and 0 violations. These are the flow's own figures. The top's final stage and sign-off were not run in this pass.

What was not run
----------------

- The top's final stage, GDS and sign-off, and so its IR drop, LEF match and edge checks on the new build.
- The fold's scan shift ran on the sixth build's placed netlist (8 chains of 797 and 798, 10 checks passed), not on its final netlist.
- Flat timing, idle power and the scan shift were not run on this pass's layouts.
- ``make signoff`` has not been run from a clean checkout as one command.
