Seventh pass
============

The seventh pass rebuilds the bank and the fold from the committed files into an empty build folder, signs the bank off again, and takes the fold through an ECO stage that clocks the launch registers of its worst paths one buffer earlier, keeps setup for mode shift in hold repair, and swaps Vt on the extracted wires after its route.

Rebuild
-------

``make -j2 bank-final fold-route`` ran into an empty build folder. Every stage gave the figures of the fifth pass:

- bank: placed +11.3 ps, tree repaired +12.2 ps, global route repaired +7.4 ps, routed +19.0 ps with hold +16.9 ps at SS and +7.1 ps at FF, 0 router violations, 18,985 cells;
- fold: placed -3.6 ps, tree repaired -1.5 ps, global route -73.6 ps before repair and -36.4 ps after, routed -53.9 ps (TNS -2,051.4 ps) with hold +6.8 ps at SS and -0.3 ps at FF, 0 router violations, 45,531 cells.

``signoff run signoff/hfu_bank.toml -j 4 --record`` ended SIGNOFF PASS with 27 checks passed (setup +7.6 ps, hold +7.1 ps, 30.7 mW), as in the fifth pass.

The fold's worst path
---------------------

On the routed fold, read in our own session with its extracted wires, the worst path (-53.9 ps) starts at ``_66604_``, one of the copies of the sums reorder buffer's head register, and ends at ``u_drain.held_points[8]``:

- the head copy sits on a leaf of the register tree, behind five delay buffers that the tree builder put in to balance that branch, and is clocked at 410.6 ps at SS;
- the drain registers hang under their own clock gate, ``_66582_``, and are clocked at 321.6 ps, 88.9 ps earlier;
- the data path is the head copy's buffer tree (five stages, 310 ps), eight gates of the read mux and drain logic and one buffer.

The failing paths start at four registers: ``_66604_`` (66 of the 200 worst endpoints), ``_66609_`` (35), ``_66608_`` (2) and ``_66605_`` (1), and one return register. The head copies' own inputs had 181.1 ps of setup to spare, and hold from them 30.8 ps at FF; the 164 registers under the drain's gate had 93.3 ps of setup out of them but only 12.3 ps of hold into them at FF. The skew is therefore taken at the launch side.

ECO stage changes
-----------------

- Useful skew (``advance_launch_clocks``): a register that launches failing setup paths at SS, whose own inputs keep 60 ps of setup, is moved from its leaf buffer's output net to that buffer's input net, one buffer earlier, at most 16 registers; both clock nets are routed again, and leaves behind a clock gate are left alone. Hold repair follows.
- Hold repair keeps 10 ps of setup (``-setup_margin 10``) in mode func, the mode the stage times, for the shift-mode difference of the return budgets' reference (the sixth pass's -4.8 ps in mode shift).
- After the route and extraction, with setup still failing at SS, each round puts the logic cells of the failing paths onto SLVT by ``swapMaster``, which keeps the layout and the wires, reads the SPEF again and takes back every swap on a path that then misses hold at SS or FF (or misses it by more than before); at most four rounds. ``repair_timing -sequence vt_swap`` on the bank's routed database left 140 nets without wires, so it is not used. On the bank's routed database with the failing-path threshold raised to +20 ps as a test, one round made 14 swaps, +6.4 to +20.5 ps, no net lost its wires; with the hold threshold raised to 1 ns, all 14 were taken back and setup returned to +6.4 ps.
- The detailed route's messages are kept in a string (``utl::teeStringBegin``): the first run of this pass stopped on DRT-1231 at ``u_drain.held_points[99]/D``, as in the sixth pass, and the stage's retry again found no pin, because the log file is not yet written when the error returns. With the messages kept, the retry read the pin, destroyed the wires of ``_09663_`` and routed again in the same session, which left 931 violations (below). A stop on DRT-1231 now records the pins and ends the stage; the Makefile runs it again, at most four times, and with its inputs unchanged it restarts from ``repaired.odb``.
- Extraction drops the wires' patches (signoff's note), and this pass first wrote the ECO database after extraction and the Vt swaps: that fold's sign-off failed routing (4,834 corner-spacing markers on M2 to M6, and end-of-line markers), DRC (10,771 V1 enclosures on M2, and others) and LVS (six wires missing from the GDS), and that run is no result. The stage now writes ``eco.odb`` before extraction, keeps its Vt swaps in ``vt_swaps.txt``, and ``flow/vt_swaps.tcl`` puts them into the routed database in a session of its own, refusing a master of another width.

Fold ECO
--------

``make fold-eco`` ran on the rebuilt routed fold (repair on four threads, detailed routing on twelve).

- Useful skew moved ``_66604_`` and ``_66605_`` from ``clknet_leaf_3_fold_clk_regs`` to ``clknet_3_0_0_fold_clk_regs``, and ``_66608_`` and ``_66609_`` from ``clknet_leaf_37`` and ``clknet_leaf_38_fold_clk_regs`` to ``clknet_3_3_0_fold_clk_regs``; setup went from -53.9 to -19.2 ps before sizing, with hold unchanged (-14.9 ps at SS, -5.9 ps at FF).
- Repair then resized or added 115 cells and routed 238 nets again, against 642 and 1,453 in the sixth pass, for setup +5.5 ps and hold +12.9 ps at SS and +10.0 ps at FF before routing.
- First run: the detailed route went 1,621 and 942 violations in its first two passes and stopped on DRT-1231 at ``u_drain.held_points[99]/D``, as in the sixth pass. The retry read the pin from the kept messages, destroyed the wires of ``_09663_`` and routed again, but that route started from 931 violations and ended its eight passes at 931. Extracted, setup read -18.3 ps; one Vt round made 166 swaps, for -11.3 ps; hold read +7.8 ps at SS and -2.8 ps at FF. A database with router violations is no result, so the stage's stamp was removed and the stage run again from its repaired database.
- Second run: with its inputs unchanged, the stage restarted from ``repaired.odb``, destroyed the wires of the net in ``no_access.txt``, ran a full global route and the detailed route: 1,622, 936, 929, 18 and 0 violations in 28 minutes. Extracted, setup read -17.0 ps (TNS -283.4 ps) and hold +0.5 ps at SS and -4.0 ps at FF. One Vt round made 276 swaps, none taken back, for -16.5 ps (TNS -58.5 ps); a second round found no cell left to swap on the failing paths.
- The stage was changed as above (database before extraction, the swaps in a session of their own, a DRT-1231 stop ends the stage). Its repair part is unchanged, so ``repaired.sha`` was rewritten by hand with the new input hash, and ``make fold-final`` restarted the stage from the same ``repaired.odb`` with ``no_access.txt``: the route, the extraction and the 276 swaps gave the same figures, ``flow/vt_swaps.tcl`` put the 276 swaps into the routed database, and the final stage took it. A rebuild from a clean checkout runs the repair, stops on DRT-1231 and restarts through the Makefile; that sequence has not been run in one go.
- Final stage, extracted again: setup -16.5 ps (TNS -58.5 ps), hold +1.9 ps at SS and -1.4 ps at FF, 45,637 cells, 6,378.8 um2.

=============================  ==============  ==============  ==============
fold ECO                       SS setup (ps)   SS hold (ps)    FF hold (ps)
=============================  ==============  ==============  ==============
routed, extracted              -53.9           -14.9           -5.7
launch registers advanced      -19.2           -14.9           -5.9
repaired, before routing       +5.5            +12.9           +10.0
routed again, extracted        -17.0           +0.5            -4.0
Vt swaps                       -16.5           +0.5            -4.0
final stage                    -16.5           +1.9            -1.4
=============================  ==============  ==============  ==============

The new worst path no longer starts at the head copies: ``u_send.u_walker.loop_z[1]`` to ``point_y[23]``, 22 cells all in SLVT, is launched at 447.2 ps and captured at 337.6 ps at SS. Its launch register hangs on the same late register tree, 110 ps after the walker's capture register, and it did not fail before the route of the touched nets, so the useful-skew step did not see it. Hold at FF lost 14 ps in the route; the cause was not traced, and among the nets routed again are the two level-3 clock nets that the moved registers joined, which feed two of the register tree's eight branches. The worst hold path at FF is ``descriptors[330]`` into ``u_receive.u_credit.row_products[22]``.

Fold sign-off
-------------

``signoff run signoff/hfu_fold.toml -j 12 --record`` on this final stage ended SIGNOFF FAIL with 26 checks passed; only slack failed::

    fail hold/func/FF: -0.004092 ns (at least 0), descriptors[350] to u_receive.u_credit.row_products[32]$_DFF_P_/D; 4 of 13197 endpoints miss, by 0.00924 ns in all
    fail hold/func/TT: -0.000783 ns (at least 0), descriptors[330] to u_receive.u_credit.row_products[22]$_DFF_P_/D; 1 of 13197 endpoints miss, by 0.000783 ns in all
    fail hold/func/SS: -4e-06 ns (at least 0), descriptors[330] to u_receive.u_credit.row_products[22]$_DFF_P_/D; 1 of 13197 endpoints miss, by 4e-06 ns in all
    fail pending/setup/shift/SS: nothing fails under the pending row hfu_fold:slack:setup/shift/SS: remove the row
    fail setup/func/SS: -0.016544 ns (at least 0), u_send.u_walker.loop_z[1]$_SDFFE_PP0P_/QN to u_send.u_walker.point_y[23]$_DFF_P_/D; 6 of 13197 endpoints miss, by 0.05854 ns in all

Mode shift has the same hold misses and no setup miss: the shift row is removed, the func setup row carries the new figure, and a hold row is added; ``--only lock,slack`` then ends OPEN. Routing, DRC and LVS pass. Other figures: static IR drop 0.36%, port skew 45.2 ps (39.2 ps in the sixth pass; not traced), clock skew 85.5 ps, clock slew 54.6 ps, 45,637 cells, 19.81 mW, SLVT 12.4% (``scripts/vt_share.tcl``).

Against the sixth pass, setup in mode func went from -30.9 to -16.5 ps and from 37 to 6 endpoints (TNS 0.329 to 0.059 ns), and mode shift from -4.8 ps to passing; hold at FF went from +1.1 to -4.1 ps at four port-input endpoints.

.. image:: images/hfu_fold_seventh.png

The fold strip after this pass's ECO stage, from its GDS (M4 blue, M5 red, M6 green).

The top was started on these views late in the pass (``make top-route``, a build of its own). Its tree stage read setup -8.3 ps and hold +14.0 ps at SS and -17.5 ps at FF after repair; at global route, after repair, setup -8.6 ps (TNS -42.5 ps) and hold +10.8 ps at SS and -12.6 ps at FF (TNS -95.1 ps, ``noc_in_valid`` to ``fold_flit_valid``), 20,305 cells. Its detailed route, ECO stage and sign-off did not run in this pass, so the top's sign-off figures and pending rows are still the fifth pass's. Flat timing, the scan shift of the fold and idle power were not run on this fold. The bank's scan flush passed on its rebuilt netlist (eight chains of 529 and 530, 0.2% apart) and its SLVT share is 3.4%.

Open
----

- The fold: setup -16.5 ps on the send walker, whose launch register sits on the late register tree, 110 ps after its capture register. The head copies' clock path runs through five delay buffers on that tree, and the walker's clock path was not traced; a useful-skew step after the route, on the extracted wires, or a tree that clocks that branch earlier, are the next steps. Hold -4.1 ps at FF on four port-input paths into the credit counter's row products, after the route of the touched nets.
- The ECO stage's restart through the Makefile after DRT-1231 has been run in parts (the stop, the stage run again by hand from its repaired database), not as one sequence from a clean checkout.
- The useful-skew step can move a port register at the top, which the port-register balance measured before it; the stage's report line of the worst port register shows the outcome, and the top's ECO has not been run.
- The top: rebuilt on the new fold views with its ECO stage and signed off; its fifth-pass misses stand until then.
- Flat timing and the boundary skew between the top's registers and the partitions' means; ``make signoff`` as one command from a clean checkout.
