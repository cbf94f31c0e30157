Fifth pass
==========

The fifth pass rebuilds every level from the committed files into an empty build folder, runs sign-off on each level, and finds the causes of the fold's two remaining misses.

Changes
-------

- ECO stage (``flow/eco.tcl``): the route stage's extracted wires are read before the SDC; setup repair runs before hold repair, by sizing, Vt swaps and pin swaps only; endpoints that hold repair leaves under its margin get a delay cell each (``mend_hold``); and a detailed route that stops on a pin without an access point (DRT-1231) destroys that net's wires as well and starts again, at most four times. No level takes its final stage from it yet, and its route and the restart on DRT-1231 have not been run on this version.
- Top: detailed routing on 14 threads (``route_threads`` in ``flow/roslyn_hfu.tcl``), since the top routes after the partitions, when nothing else runs.

Rebuild
-------

``make -j2 bank-final fold-final`` and then ``make top-final`` ran in an empty build folder. A first start as two separate makes ran the bank's placement twice side by side, since the fold's floorplan needs the bank's abstract; both were stopped, the bank's placement and tree stamps removed, and the single ``make -j2`` run started from there. The partitions came out with the fourth pass's figures, as the pinned thread counts should give:

=============================  ==============  ==============  ==============
stage                          SS setup (ps)   SS hold (ps)    FF hold (ps)
=============================  ==============  ==============  ==============
bank, placed                   +11.3           --              --
bank, global route, repaired   +7.4            +17.7           +10.0
bank, routed, extracted        +19.0           +16.9           +7.1
fold, tree, before repair      -163.1          -47.2           -36.3
fold, tree, repaired           -1.5            +15.9           +8.4
=============================  ==============  ==============  ==============

The bank's detailed route went 5,774, 887, 656, 18 and 0 violations, and the fold's 14,832, 2,440 and 1,517 in its first three passes, as before.

Port references and the route stage
-----------------------------------

The SDCs time every port against the register clock pin whose arrival lies nearest the mean of all registers (``at_mean_arrival``), and that pin is chosen from the arrivals that the session sees when the SDC is read. The route stage reads the SDC straight after the tree database, before any parasitics are estimated, so its pin is chosen on arrivals without wires. Sign-off chooses on extracted wires.

On the fold's saved global-route database (``global.odb``, after repair), our own session read the SDC twice:

================================================  ==============  ==============  ==============
SDC read                                          SS setup (ps)   SS hold (ps)    FF hold (ps)
================================================  ==============  ==============  ==============
in the route stage, as the stage wrote it         -36.4           +13.6           +7.3
before parasitics, on the repaired database       -36.4           -20.3           -9.3
after global-route parasitics                     -36.4           -14.6           -7.1
fourth pass sign-off, extracted                   -53.9           -15.0           -5.8
================================================  ==============  ==============  ==============

Hold at the return registers moves by 34 ps with the choice of the reference pin alone, and the choice made on wires lies within 1 ps of sign-off's at both corners. The worst return path, ``return_data[173]``, starts from a reference pin at 365.5 ps (early, at SS) and ends at a register clocked at 438.4 ps (late), so the register sits about 33 ps after the mean before the 5% derates; the hold buffer in front of it (``hold7313``, BUFx4) was sized for the route stage's pin. The bank shows the same: with its routed wires read first, its setup reads +6.4 ps where the route stage wrote +19.0, against sign-off's +7.6 ps in the third pass.

The route stage's script is shared by all levels, so the change (estimate the placement parasitics before the SDC is read) waits for the next rebuild of the bank and the fold. The ECO stage already reads the wires first.

ECO stage trial
---------------

``flow/eco.tcl`` ran on the bank's routed database in a folder of its own (four threads, detailed routing on eight). With the wires read first, setup read +6.4 ps and hold +9.2 ps at SS and +7.1 ps at FF. Repair added or resized 34 cells and touched 68 nets, for +10.3 ps of hold at SS and +10.0 ps at FF before routing. The router then spent 14.6 minutes on its first pass over the whole block and left 923 violations (466 metal spacings on M1, 405 on M2), and the run was stopped in its second pass, to free the cores for the fold's detailed route. A route of the touched nets alone therefore costs about as much as a pass of the full route here, and the ECO stage is not yet a cheap last step.

Fold setup: the reorder buffer's head
-------------------------------------

The fold's setup miss starts at ``_66604_``, a copy of ``u_receive.u_sums.head[0]`` that synthesis made (it shares the head register's D net). The head pointer of the sums reorder buffer (``hfu_fold_reorder``) selects the head entry's words, mask, count and user bits for every lane, so its register drives 1,347 loads through a repair tree of 43 buffers. On the global-route database the path's first seven buffers alone took 345 ps, and the drain's request registers at its end are clocked about 100 ps before the head register.

A balanced tree of our own on a copy (113 BUFx4 leaves of up to 12 loads within 25 um, then BUFx8 and BUFx12f levels, placement parasitics) read -350.5 ps against -15.9 ps for the repair tree on the same copy: the head register's weak output then drove a large buffer over a long wire (180.9 ps), and the upper levels spanned the strip. The trial is not in the flow. The next step is in the RTL: a registered head output in the reorder buffer, so that the select and its fanout have a cycle of their own, with the bench's cycle counts checked against the specification's targets.

ECO on the fold: repair before routing
--------------------------------------

``flow/eco.tcl``'s repair ran on the fold's routed database in a folder of its own, stopped before detailed routing (two threads). With the wires read first it read the sign-off figures: setup -53.9 ps, hold -14.9 ps at SS and -5.7 ps at FF.

- ``repair_timing -setup`` with its default moves stopped at its first move with signal 11, and with ``-skip_buffer_removal`` on RSZ-0074 (``_66609_/QN``: no buffer tree from the global routes, which a routed database no longer holds).
- With buffering, buffer removal and gate cloning left out, setup repair resized 552 cells (35 larger, 517 to a faster Vt) and swapped pins on 18, for +0.9 ps at SS.
- Hold repair then added 62 hold buffers and left two return registers short (RSZ-0064): ``returned_data[104]`` at -14.9 ps and ``returned_data[11]`` at -7.0 ps at SS. The ECO stage now puts an HB1 delay cell in front of each endpoint still under the 10 ps margin, while its setup slack stays over 40 ps (``mend_hold``); it added two, for +12.9 ps of hold at SS and +10.0 ps at FF.

These are estimates before routing, with the route stage's wires on every net that the repair did not touch. The route of the touched nets, the final stage from the ECO database and sign-off on it were not run in this pass, so the fold's final views, and the top built on them, still come from the route stage. The bank's trial above shows that the route of the touched nets costs about a pass of the full route.

Fold sign-off
-------------

``signoff run signoff/hfu_fold.toml -j 6 --record`` on the rebuilt fold ended SIGNOFF OPEN with 26 checks passed: everything that failed stands on its pending rows, with the fourth pass's figures to the picosecond (setup -53.9 ps at SS; hold -15.0 ps at SS, -7.7 ps at TT and -5.8 ps at FF). The bank's run (``-j 3``) ended SIGNOFF PASS with 27 checks, setup +7.6 ps and hold +7.1 ps, as in the third pass.

Top
---

``make top-final`` built the top against the bank's and the fold's final views of this pass, with 14 threads for detailed routing.

=============================  ==============  ==============  ==============
stage                          SS setup (ps)   SS hold (ps)    FF hold (ps)
=============================  ==============  ==============  ==============
tree, before repair            -20.6           -132.5          -106.8
tree, repaired                 +10.0           +14.6           -27.0
global route                   -6.4            -7.9            -38.1
global route, repaired         -3.7            +10.6           -27.4
routed, extracted              -9.8            -2.3            -7.3
=============================  ==============  ==============  ==============

The tree stage gave the fourth pass's figures; from global route on they differ from the fourth pass's (-17.9 ps at global route then), with the same global-route commands and inputs of the same content; the cause was not traced. pclk got 78 cluster buffers on 26 subtrees. Detailed routing went 7,673, 996, 691, 8, 1, 1 and 0 violations in 55 minutes. The top holds 19,883 cells of its own (2,961.6 um2), 20.2% of its channels and margins.

``signoff run signoff/roslyn_hfu.toml -j 10 --record`` ended SIGNOFF FAIL with 20 checks passed, and every failure other than slack, port skew and levels was a pending row of the second pass that matched nothing: slew, clock slew, the bank's LEF match, the routing shorts and spacings at the banks' east edge, the traced shorts, the V4 spacing and IR drop all pass on this build. Those rows are removed. What stands open::

    fail setup/func/SS: -0.009755 ns, u_fold/accumulate_request_coord[14] to u_accumulate_mapper.mapper_value[101]; 1 of 9552 endpoints miss
    fail hold/func/SS: -0.002292 ns, core_link_request/QN to status_coord_errors[1]/SI; 1 of 9148 endpoints miss
    fail hold/func/FF: -0.004066 ns, noc_out_credit_valid to u_network.credit_valid/D; 1 of 9148 endpoints miss
    fail port_skew/func/SS/clk: 0.059042 ns (at most 0.04545), noc_in_credit_tag[2]/CLK at 0.5533, mean 0.6123; 102 of 940 port registers over
    fail port_skew/func/TT/clk: 0.04902 ns; 12 of 940 port registers over
    fail port_skew/func/FF/clk: 0.050036 ns; 12 of 940 port registers over
    fail hfu_fold: build/signoff/hfu_fold/report.json says OPEN

Sign-off's figures for the top: static IR drop 1.98% (13.9 mV, limit 2.2%) with the two M7 pairs on each bank column of the third pass, 0 DRC violations on 126 windows, clock slew 39.3 ps, wire length 235,878 um, 19,883 cells, and 101,220 cells over all levels.

.. image:: images/roslyn_hfu_fifth.png

The top as routed, from its GDS.

Project checks on the final netlists
------------------------------------

- Scan flush (``scripts/scan_flush.sh``): passes on every level; chains of 529 to 530 (bank), 797 to 798 (fold) and 3,304 to 3,470 (top, 5.0% apart).
- SLVT share (``scripts/vt_share.tcl``): bank 3.4%, fold 11.9%, top 7.1%.
- Floorplan check (``scripts/check_floorplan.tcl``): passes on every level; utilisation bank 60.5%, fold 62.2%, top 20.2%.
- Idle power (``scripts/idle_power.sh``): 12.00% of full load (4.11 of 34.28 mW of standard cells at TT), against 15%.
- Flat timing (``scripts/flat_timing.sh``): fails. Setup -53.9 ps at SS is the fold's own miss. Hold is -1.2 ps at SS and -32.8 ps at FF in mode func (``noc_out_credit_valid`` to ``u_network.credit_valid`` and ``noc_in_flit[133]`` to ``fold_flit[133]``, 117 endpoints at FF), and -2.2 ps at SS and -0.3 ps at FF in mode shift. The top registers at the partition boundaries stand up to 102.3 ps at SS and 73.3 ps at FF from each partition's mean arrival, against 20 ps. The top's own sign-off reads -4.1 ps at FF on the same first path; the difference was not traced.

Open
----

- The fold's two slack misses: the route stage's SDC read after the placement estimate (all levels, so the bank is run again too), the ECO stage run in full on the fold with its route and sign-off, and a registered head output in the reorder buffer (an RTL change with its bench and mutant runs).
- The top's single-endpoint setup and hold misses and its port skew (102 registers over at SS).
- Flat hold at FF and the boundary skew between the top's registers and the partitions' means.
- ``make signoff`` as one command from a clean checkout: this pass ran its steps one by one (partition finals, top final, a sign-off run on each level, then the scan flush, SLVT share, floorplan check, flat timing and idle power), not the command itself. The reset simulation ran in CI only.
