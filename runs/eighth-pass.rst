Eighth pass
===========

The eighth pass takes the top through its detailed route, ECO stage and sign-off on the seventh pass's partition views, finds the fold's last misses at the clock leaves of its launch registers and on paths without room for a delay cell, and answers both with threshold-voltage swaps on the extracted wires after the ECO route; the fold's ECO stage and final stage are then run again with them, and the top rebuilt on the new fold.

Top on the seventh pass's fold
------------------------------

``make top-final`` resumed the top's route stage from its saved global route (detailed route on fourteen threads, 0 violations), then ran the ECO stage and the final stage.

=============================  ==============  ==============  ==============
top, seventh-pass fold views   SS setup (ps)   SS hold (ps)    FF hold (ps)
=============================  ==============  ==============  ==============
global route, repaired         -8.6            +10.8           -12.6
routed, extracted              -24.7           +5.9            -10.6
ECO: read before the SDC       -21.2           +5.9            -6.9
port registers balanced        -31.8           +0.8            -5.7
repaired, before routing       +5.4            +11.8           +10.0
ECO routed, extracted          +5.6            +7.4            +0.9
final stage                    +5.6            +7.4            +0.9
=============================  ==============  ==============  ==============

The port-register balance put 134 clock buffers in (one in front of the clock gate ``_23926_``, whose 265 port registers stood 38 to 72 ps early at SS) and swapped seven leaf buffers to BUFx12f in SLVT; the ECO then resized or added 286 cells and routed 454 nets again. The useful-skew step moved no register. The stage's own reading of the port registers after its route was 57.8 ps from the mean at SS and FF.

``signoff run signoff/roslyn_hfu.toml -j 8 --record`` on that final stage ended SIGNOFF FAIL with 26 checks passed; the failures were the two pending rows for setup and hold, which matched nothing, and the open items port skew and the fold's level::

    fail pending/setup/func/SS: nothing fails under the pending row roslyn_hfu:slack:setup/func/SS: remove the row
    fail pending/hold/*: nothing fails under the pending row roslyn_hfu:slack:hold/*: remove the row
    fail port_skew/func/SS/clk: 0.052309 ns (at most 0.04545), g_spread[1].u_port.skid_valid$_SDFF_PP0_/CLK at 0.6958, mean 0.6435; 12 of 940 port registers over
    fail port_skew/func/TT/clk: 0.055 ns (at most 0.04545), ...; 12 of 940 port registers over
    fail port_skew/func/FF/clk: 0.057766 ns (at most 0.04545), ...; 12 of 940 port registers over

Setup +4.3 ps and hold +7.4 ps at SS, +0.9 ps at FF, in both modes; routing, DRC (23 minutes), LVS and IR drop (1.98%) pass; 20,526 cells, 3,025.7 um2, 148.1 mW (142.5 mW of it in the SRAMs). The two slack rows were removed and the port skew row rewritten. The twelve registers over the limit are the flow-control registers of the four spread ports (``in_ready``, ``main_valid``, ``skid_valid``), which hang on two leaves at the end of the register tree in the west margin; the leaf swaps took them from about 74 ps to 52 to 58 ps.

Flat timing on these netlists (scripts/flat_timing.sh, the bank's sign-off netlist and SPEF, the fold's and the top's final ones) failed: setup -31.6 ps at SS in mode func (27 endpoints, ``core_reset`` at the top into the fold's clock gate enable ``_66520_`` and ``u_receive.u_credit.slot_reserved``), hold -10.6 ps at FF in mode func (95 endpoints: ``spread_valid[0]`` into the spread port's ``main_valid`` and ``skid_valid``, ``noc_in_flit[130]`` into ``fold_flit[130]``; the flat run's port references count from the mean over every register of the unit, partitions included) and -0.6 ps in mode shift (the fold's scan path ``u_send.u_walker.step_x[2]`` into ``u_receive.u_credit.row_products[18]/SI``), and the registers outside each partition stand up to 135.8 ps at SS and 88.1 ps at FF from the copy's mean arrival (the fold's, in both cases) against 20 ps.

The fold's last misses
----------------------

Both were read on the seventh pass's routed ECO database with its extracted wires, in sessions of their own.

- Setup (-16.5 ps): every failing path starts at a loop counter of the send or receive walker (``loop_z``, ``loop_y``, ``loop_x``) or at ``u_receive.u_sums.occupancy[3]``, and all of these hang on three leaves of the register tree, ``clkbuf_leaf_4``, ``_6`` and ``_7_fold_clk_regs``: BUFx8 in LVT with 81.6 ps of delay at SS (each with a dummy load cell from the tree builder), 80 to 90 ps after the walkers' point registers that capture the paths. Every logic cell on the paths was already SLVT. The three leaves in SLVT took setup from -16.5 to -6.2 ps with hold unchanged, and the worst port register from 45.2 to 44.1 ps; the launch flops in SLVT as well, to -5.1 ps.
- The loop counters are port registers (their inputs come from ``start`` and the ready inputs) and stand 35 to 44 ps after the mean at SS; one level up, past a leaf of 81.6 ps, they would stand about 40 ps before it. They failed only after the ECO route, so the useful-skew step, which runs before it, did not see them. That step also finds no register whose name has brackets (the timer's names drop the database's escapes), and it does not check the port skew of a register that it moves; both stand open.
- Hold (-4.0 ps at FF): port inputs ``descriptors`` into the credit counter's ``row_products``, whose paths keep about 10 ps of setup at SS, too little for the delay cell of ``mend_hold``; and one scan path without logic, ``u_send.u_walker.step_x[2]`` into ``u_receive.u_credit.row_products[18]/SI``.

Two trials on that database were not kept:

- a second ECO round (repair and route on the first round's wires): sizing read -16.5 -> -7.0 ps before the route of its 137 touched nets and -21.7 ps after it, since the resized cells' nets are estimated from placement until routed again; hold at FF came to +5.1 ps;
- the three leaves resized to BUFx12f in SLVT before a route, with estimated wires: setup -15.9 ps, hold -7.4 ps at SS and -14.0 ps at FF, port registers 52.8 ps from the mean.

ECO stage changes
-----------------

- Vt swaps after the route (``vt_swap_setup``): besides the logic cells of the failing paths, the launch flop of each failing path goes to its SLVT twin and the buffer that drives its clock net to SLVT; a round whose clock-buffer swaps leave a port register further from the mean than before and beyond the limit less 2 ps takes them back. Setup aims at 2 ps above zero, for the final stage's own extraction.
- Hold by slower Vt after the route (``vt_swap_hold``, new): each round puts the logic cells of the paths that keep less than 2 ps of hold at SS or FF one threshold slower (SLVT to LVT, LVT to RVT), and the launch flop too, and takes back a swap on any setup path at SS that then keeps less than the margin or less than before.
- Swaps are kept by database name: the timer spells bracketed names without their escapes, so the earlier lookup by name found no bracketed instance.
- Top: a port register still late beyond the balance's aim after its leaf's swap moves up the register tree, at most three buffers, to the first net where it stands within the aim at SS and FF, alone or behind a BUFx4 of its own (``flow/port_skew.tcl``). On the first top's routed database, in a session of its own, the twelve spread-port registers moved two levels up, predicted at 17.0 ps from the mean, and eight more registers one level.
- ``flow/vt_swaps.tcl`` split each line of the swap list as a Tcl list, which drops the escapes of bracketed names; the fold's first list (312 swaps, 7 on bracketed names) stopped it on the first. It now splits each line on its blank, and the stage keeps its output in ``vt_swaps.out``.

Fold ECO and sign-off
---------------------

``make fold-final`` ran the ECO stage from the routed fold (repair on four threads, detailed routing on twelve). The repair gave the seventh pass's figures again (4 launch registers advanced, 115 cells, 238 nets). The first run's detailed route stopped on DRT-1231 at ``u_drain.held_points[99]/D``, as in the sixth and seventh passes; the Makefile ran the stage again, which restarted from ``repaired.odb``, routed ``_09663_`` again and ended at 0 violations in 27 minutes: the stop-and-restart sequence ran in one go through the Makefile for the first time.

=============================  ==============  ==============  ==============
fold ECO, eighth pass          SS setup (ps)   SS hold (ps)    FF hold (ps)
=============================  ==============  ==============  ==============
routed, extracted              -53.9           -14.9           -5.7
launch registers advanced      -19.2           -14.9           -5.9
repaired, before routing       +5.5            +12.9           +10.0
routed again, extracted        -17.0           +0.5            -4.0
Vt swaps for setup             +2.0            +7.6            -1.8
slower Vt swaps for hold       +2.0            +14.0           +2.5
final stage                    +2.0            +12.4           +2.5
=============================  ==============  ==============  ==============

The setup step made 302 swaps in two rounds, none taken back: 289 logic cells, 7 launch flops and 6 clock buffers to SLVT (five leaves, and ``clkbuf_3_0_0_fold_clk_regs``, the level-3 buffer that the useful-skew step had hung the reorder head copies on). The hold step made 10 swaps in one round, none taken back: 4 scan flops to RVT and 6 logic cells one threshold slower. The session that puts the swaps into the routed database stopped on the first bracketed name (above); after the fix it was run by hand on the stage's outputs, the stage's ``inputs.sha`` rewritten by its Makefile rule and its ``done`` stamp set, since the stage's OpenROAD session does not read that script; the final stage then ran from the Makefile.

``signoff run signoff/hfu_fold.toml -j 8 --record`` on that final stage ended::

    SIGNOFF PASS hfu_fold: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +2.0 ps at SS in mode func (+6.8 ps in mode shift), hold +2.5 ps at FF, +10.9 ps at TT and +16.7 ps at SS; port skew 39.3 ps, clock skew 81.0 ps, clock slew 54.6 ps, IR drop 0.36%, DRC 0, 45,637 cells at 62.3%, 19.82 mW. ``scripts/vt_share.tcl``: 5,701 SLVT cells of 45,637 (12.5%). ``scripts/scan_flush.sh hfu_fold`` on the final netlist passed, eight chains of 797 and 798 flops. The two fold pending rows and the top's row for the fold's level were removed.

The layout is the seventh pass's (runs/images/hfu_fold_seventh.png, byte for byte the same picture): a Vt swap changes no shape that the picture draws.

Top on the eighth pass's fold
-----------------------------

``make top-final`` rebuilt the top from its scan stage on the new fold views. Its tree stage read setup -63.6 ps and hold -164.8 ps at SS and -138.1 ps at FF before repair (2,930 hold endpoints), and -44.0, -61.3 and -42.5 ps after it (101 hold buffers; RSZ-0064), against -8.3, +14.0 and -17.5 ps on the seventh pass's views: the network input registers ``fold_flit`` stand about 135 ps after the reference register of the noc ports' budgets at FF, as in the first build, and hold repair put three HB4 delay cells of 113 to 144 ps at SS on single noc inputs, which then missed setup. The cause of the difference between the two builds was not traced. At global route, after repair: setup -0.0 ps, hold -4.2 ps at SS and -18.7 ps at FF, 20,272 cells, no overflow.

The route stage's detailed route ended at 0 violations; extracted, setup -9.5 ps (TNS -90.0 ps), hold +4.1 ps at SS and -9.3 ps at FF.

The ECO stage read setup -0.5 ps and hold +4.1 ps at SS and -36.5 ps at FF once the SDC had chosen its port references on the extracted wires, with the worst port register 61.8 ps from the mean. The port-register balance put 22 clock buffers in, swapped fifteen leaf buffers, and moved 142 port registers up the tree: 137 of them (the network input registers ``fold_flit`` among them) two levels up behind a BUFx4 of their own, predicted at 30.8 ps from the mean, four one level up and one two levels up alone. Hold then read -73.2 ps at SS and -99.0 ps at FF; after repair (328 cells, 485 nets routed again) setup +5.7 ps, hold +6.4 ps at SS and -25.8 ps at FF. The first run's detailed route stopped on DRT-1231 at ``u_apb.descriptor_base[3][4]/SE``; the Makefile ran the stage again from its repaired database, and that run's full global route left four leaf buffers (``clkbuf_leaf_16``, ``_17``, ``_18`` and ``_20_clk_regs``), whose every register had moved, with an output pin that no guide visits, and the detailed route stopped on DRT-0222. The balance now removes a leaf buffer that it leaves without a sink, with its net. That change has not run in the flow, and the top's rebuild stopped here, so its sign-off figures are those of the first build above.

The changed stage was tried on the rebuilt top's routed database in a folder of its own (the committed scripts, run by hand): the balance removed eleven emptied leaf buffers, and after repair (312 cells, 465 nets routed again) setup read +5.7 ps, hold +26.6 ps at SS and +4.4 ps at FF, against -25.8 ps at FF with the empty leaves left in. Its first detailed route stopped on DRT-1231 at ``u_apb.descriptor_base[3][4]/SE``, as in the flow's run; the restart from its repaired database routed with 0 violations, but extracted it read setup -33.8 ps, hold -187.7 ps at SS and -197.0 ps at FF, and the worst port register 200.8 ps from the mean; the Vt steps took setup to -17.9 ps and left hold at -194.7 ps. The moves of port registers up the tree, judged on the wires before the route, fell apart once the moved clock nets were routed; the cause was not traced, and the balance's moves and leaf removal stand as open, not as a result.

Open
----

- The top on the eighth pass's fold: its ECO stage with the removal of emptied leaves, the final stage and sign-off. Its tree came out far worse for hold than the first build's on the seventh pass's views (-42.5 against -17.5 ps at FF after repair); the cause was not traced.
- The top's port skew (57.8 ps on the first build), whose late registers the balance now moves up the tree; on the rebuild it predicted the worst at 30.8 ps, and the trial's route then read 200.8 ps, so the moves need to be judged on routed clock nets before the flow can rely on them.
- The fold's ECO stage is run again by the next build, since ``flow/port_skew.tcl`` and ``flow/eco.tcl`` changed after it; the changes do not touch the fold's path through them, which has no port-register balance.
- The useful-skew step finds no register whose name has brackets and does not check the port skew of a register that it moves.
- Flat timing on the final netlists of the eighth pass's fold and a rebuilt top; idle power on them; the top's scan flush; the boundary skew (135.8 ps at SS against 20 ps); ``make signoff`` as one command from a clean checkout.

