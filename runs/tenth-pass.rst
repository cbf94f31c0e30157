Tenth pass
==========

The tenth pass runs the fold's ECO stage again with the ECO changes of this pass and the last, rebuilds the top on the new fold views, and signs every level off from one consistent build. The ECO stage gains a step that takes oversized delay cells off near-critical setup paths, the final stage reads its SDC after the extracted wires, and the top's clock tree gets three further steps after the tree builder, because the new fold views gave the tree builder a different tree whose north-margin registers stood up to 155 ps after the mean at FF.

Delay cells on near-critical setup paths
----------------------------------------

The ninth pass's setup miss, ``spread_value[123]`` into ``g_spread[3].u_port.skid_value[27]`` (-1.7 ps at SS), was read again in a session of its own on the top's final database and SPEF. The path carried three HB4 delay cells, and its hold slack was +186.2 ps at SS and +74.1 ps at FF; the sibling ``main_value[27]``, which shares two of the cells, kept +50.3 ps at FF. At the route stage the same input had two HB4 cells and +136.7 ps of setup: the third (``hold6337``, ahead of the input buffer) came from the ECO stage's own hold repair, within its 10 ps setup margin, and the ECO route then took the path below zero.

The ECO stage now steps delay cells down (HB4 to HB1, one size at a time) on every setup path at SS that keeps less than 20 ps, as long as every hold path through the cell keeps 15 ps at SS and FF. It does so once before setup repair and once after hold repair (``trim_hold_cells`` in ``flow/eco.tcl``). Tried in a session of its own on the ninth pass's routed top, the first call made 72 steps and took setup from -13.3 to -6.0 ps with hold unchanged.

Final stage
-----------

``flow/final.tcl`` now reads the SDC after the extracted wires, as the ECO stage does, so that its port references are chosen as sign-off chooses them. The bank's final stage ran again for it and read setup +6.4 ps, hold +9.2 ps at SS and +7.1 ps at FF; its DEF, netlist, LEF and Liberty files are unchanged.

Fold ECO stage
--------------

The fold's ECO stage ran with the new step (``make top-final``). The first call found no delay cell to step down; the second made 46 steps. The detailed route stopped on DRT-1231 (``u_drain.held_points[99]``) and the stage's restart routed clean.

=============================  ==============  ==============  ==============
fold, tenth pass               SS setup (ps)   SS hold (ps)    FF hold (ps)
=============================  ==============  ==============  ==============
ECO: read before the SDC       -53.9           -14.9           -5.7
launch registers advanced      -19.2           -14.9           -5.9
repaired, before routing       +5.5            +12.9           +10.0
ECO routed, extracted          -16.6           +0.5            -4.1
after the setup Vt swaps       +2.0            +7.6            -1.9
after the hold Vt swaps        +2.0            +13.9           +2.5
=============================  ==============  ==============  ==============

115 cells were added or resized and 238 nets routed again; 302 setup and 10 hold Vt swaps were kept. ``signoff run signoff/hfu_fold.toml -j 3 --record`` on the new final stage ended SIGNOFF PASS with 27 checks passed: setup +2.0 ps at SS, hold +13.0 ps at SS and +2.5 ps at FF, port skew 39.2 ps, IR drop 0.36%, 19.82 mW. The bank's sign-off on its final stage written anew ended SIGNOFF PASS with 27 checks passed.

Rebuild from a fresh clone
--------------------------

A ``make -j2 signoff`` was started in a fresh clone of commit e466be3 with an empty build folder. The bank, rebuilt there from synthesis, gave a routed DEF, final DEF, netlist, LEF and SS Liberty file byte for byte equal to those of the build folder that this pass used (the GDS differs only in its time stamps, which were not compared further). The run also showed a fault of the Makefile: in one make from an empty build folder the top started on the partitions' placed abstracts, since the top chooses between a partition's final views and its abstract when make starts. ``make final`` (and with it ``make signoff`` and ``make handoff``) now finishes the partitions in a make of their own and then builds the top. The fresh-clone run was stopped there; its fold was started again alone to compare it, and that comparison had not ended when this record was written.

Top clock tree on the new fold views
------------------------------------

The top, rebuilt from its scan stage on the new fold views with the ninth pass's scripts, gave the tree builder a different tree. After the tree's repair it read setup -11.1 ps at SS and hold -73.0 ps at SS and -95.1 ps at FF, against +5.6, +25.4 and +1.6 ps on the ninth pass. The worst hold path ran from ``noc_out_credit_valid`` into ``u_network.credit_tag[1]``, whose clock arrived at 516.4 ps at FF against a mean of 361.1 ps. Read in a session of its own on the tree database, the clock passed ``wire3177``, a BUFx16f that the builder's net repair had put on a branch of three leaves 107 um apart. The ninth pass's buffer placement had moved it to the median of those leaves, onto two of them at the east edge, 103 um from the third, the network credit registers' leaf, and 151 um from its own driver. The run was stopped at its route and the tree mended in five trials of the tree stage (``make top-cts``, figures after the tree's repair):

========================================================  ==============  ==============  ==============
top tree stage, tenth-pass fold views                     SS setup (ps)   SS hold (ps)    FF hold (ps)
========================================================  ==============  ==============  ==============
ninth pass's steps (buffers to their sinks' median)       -11.1           -73.0           -95.1
point nearest all sinks, none outside the partitions      -7.2            +19.2           -28.7
that point moved past the covering partition's edge       -6.3            -20.4           -47.0
and the delay chains trimmed                              +0.5            +16.2           -20.3
and a sink nearer its buffer's driver fed from it         +1.6            +15.8           -11.6
the same, sinks fed from the driver before the moves      +1.6            -5.6            -33.7
========================================================  ==============  ==============  ==============

The flow keeps the fifth row (``flow/roslyn_hfu.tcl``):

- A branch buffer now moves to the point with the least largest Manhattan distance to its sinks, or 1 um past the nearest edge of the partition that covers that point; with the point alone, both clk buffers that had moved lay inside partitions and stayed.
- The builder put 16 delay buffers ahead of the ungated register tree, whose leaves then stood about 55 ps after the mean at FF. The fold's delay-chain trim now runs at the top too (``flow/delay_chains.tcl``): two buffers came off that chain and one or two off each of six gated chains, each bringing its registers nearer the mean at SS.
- A clock buffer that stands 40 um nearer to its buffer's driver than to the buffer itself is fed from the driver's net. After the moves, the credit registers' leaf stood 4 um from ``wire3177``'s driver and 64 um from ``wire3177``; nine sinks moved, six of them on pclk.

The north margin's east end was left late: ``fold_flit[129..135]`` stood about 92 ps after the mean at FF after repair, with hold -11.6 ps on ``noc_in_flit``.

Top through its ECO and final stages
------------------------------------

``make top-final`` on that tree:

=============================  ==============  ==============  ==============
top, tenth pass                SS setup (ps)   SS hold (ps)    FF hold (ps)
=============================  ==============  ==============  ==============
global route, repaired         +3.7            +9.7            -8.1
routed, extracted              -9.5            -13.6           -9.5
ECO: read before the SDC       -12.8           -13.6           -9.5
repaired, before routing       +10.2           +10.2           +10.0
ECO routed, extracted          +8.8            +12.7           +4.7
final stage                    +8.8            +12.7           +4.7
=============================  ==============  ==============  ==============

The route stage and the ECO's route each ended at 0 violations. The ECO's port balance put BUFx4s in front of five port registers that stood 42.6 to 66.6 ps early at SS (``drain_data[236]``, ``noc_in_credit_tag[2]`` and ``u_network.credit_tag[0..2]``, the last three fed from the driver's net by the tree step above) and swapped two west-margin leaves to BUFx12f in SLVT; the useful-skew step moved nothing; the delay-cell step made 41 steps before setup repair and none after hold repair; 99 cells were added or resized and 192 nets routed again in one run. The Vt steps had nothing to do. The final stage, now reading its SDC after the wires, gives the ECO stage's figures.

Sign-off and the project's checks
---------------------------------

``signoff run signoff/roslyn_hfu.toml -j 8 --record`` on the top's final stage::

    FAIL  slack        30 of 31 items passed
            fail pending/setup/func/SS: nothing fails under the pending row roslyn_hfu:slack:setup/func/SS: remove the row
    FAIL  clocks       14 of 16 items passed
            fail port_skew/func/TT/clk: 0.046747 ns (at most 0.04545), g_spread[1].u_port.main_valid$_SDFFE_PP0P_/CLK at 0.5067, mean 0.46; 12 of 940 port registers over
            fail port_skew/func/FF/clk: 0.048443 ns (at most 0.04545), g_spread[1].u_port.main_valid$_SDFFE_PP0P_/CLK at 0.4198, mean 0.3714; 12 of 940 port registers over
    PASS  drc          3 of 3 items passed, 1820 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF FAIL roslyn_hfu (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Setup +8.5 ps at SS and hold +4.7 ps at FF; the ninth pass's setup miss is gone, and its pending row was removed after the run. Port skew misses by 1.3 ps at TT and 3.0 ps at FF, and stands in signoff/pending. IR drop, DRC, LVS, routing, the levels check on the partitions' runs, equivalence, crossings, gate simulation, bench, coverage and mutants pass; 20,176 cells, 2,989.1 um2, 147.9 mW. The run was not repeated with the pending rows changed.

- ``scripts/flat_timing.sh`` on every level's sign-off netlist and SPEF failed: setup -25.2 ps at SS in mode func (11 endpoints, ``core_reset`` into bank registers such as ``u_bank2/u_read_queue.read_pointer[2]``), hold +15.3 ps at SS and -8.5 ps at FF in mode func (34 endpoints, ``noc_out_credit_tag[0]``, ``spread_valid`` and ``spread_value`` inputs into top registers); mode shift passed. Top registers at the partition boundaries stand up to 107.7 ps at SS and 87.8 ps at FF from each copy's mean, against 20 ps.
- ``scripts/idle_power.sh`` passed: 12.06% against 15%.
- ``scripts/scan_flush.sh`` passed on the bank (10 of 10), the fold (10 of 10) and the top with both partitions (12 of 12; chains of 3,304 to 3,470 flops).
- ``scripts/vt_share.tcl``: bank 3.4%, fold 12.5%, top 7.1% SLVT. ``scripts/check_floorplan.tcl`` passed on every final database, and the four-state reset simulation passed.

Partition latency at the top
----------------------------

Read on the ninth pass's top, the bank copies' clock pins were reached at 249.5 to 260.1 ps at SS and the banks' own registers at a mean of 538.9 to 551.3 ps, so the banks' internal latency was about 290 ps, against the 311 ps (rising) of ``max_clock_tree_path`` in the bank's Liberty view, which the tree builder balances to. The top's own registers stood later again, near the 626 ps of the spread ports' reference register. The flat timing misses above and the boundary skew follow from this gap; it was not addressed in this pass.

Open
----

- The top's port skew, 1.3 ps over at TT and 3.0 ps over at FF, so the top is not signed off.
- Flat timing: setup at the bank copies' reset inputs, hold at the top's port inputs, and the boundary skew.
- ``flow/delay_chains.tcl`` repeats the fold's delay-chain trim procedures, which stay in ``flow/hfu_fold.tcl`` until the fold is next rebuilt. ``bypass_far_buffers`` takes a clock name that it does not use, so it acts on pclk too.
- ``make signoff`` was not run as one command from an empty build folder; the fresh clone's fold comparison was still running.
