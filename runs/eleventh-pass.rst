Eleventh pass
=============

The eleventh pass rebuilds every level from the committed files into an empty build folder on a new machine, and mends the top's port skew, which the tenth pass missed by 3.0 ps at FF, in the top's ECO stage alone. The fold's tree stage now reads the delay-chain trim from ``flow/delay_chains.tcl``, the top's ECO settings stand in a file that only the ECO stage reads, and ``bypass_far_buffers`` acts only on the clocks it is given.

Rebuild into an empty build folder
----------------------------------

``make -j2 bank-final fold-final`` (the first half of ``make final``) built both partitions from synthesis in 2 hours 20 minutes, and ``make top-final`` then built the top from synthesis to its final stage in 64 minutes, on the committed thread counts. Every figure that the flow writes matched the tenth pass's record:

=================================  ==============  ==============  ==============
stage                              SS setup (ps)   SS hold (ps)    FF hold (ps)
=================================  ==============  ==============  ==============
bank, final                        +6.4            +9.2            +7.1
fold, routed                       -53.9           +6.8            -0.3
fold, ECO after the hold Vt swaps  +2.0            +13.9           +2.5
fold, final                        +2.0            +13.6           +2.5
top, tree repaired                 +1.6            +16.0           -11.6
top, routed                        -9.5            -13.6           -9.5
top, ECO and final (tenth pass)    +8.8            +12.7           +4.7
=================================  ==============  ==============  ==============

The fold's ECO stage again stopped on DRT-1231 at ``u_drain.held_points[99]/D`` and restarted from its repaired database (115 cells, 238 nets, 46 delay-cell steps, 302 setup and 10 hold Vt swaps). The top's tree moved the same buffers (5 on clk, 10 on pclk), fed the same 9 sinks from their drivers with the clock list given explicitly, and made 10 trims. The tenth pass's record gives +15.8 ps of SS hold after the tree where this build reads +16.0 ps; the route and ECO stages read the same figures. With the tenth pass's scripts the top's ECO stage read port registers at most 48.4 ps from the mean, as before.

``signoff run`` with ``--record`` on the bank and the fold (three jobs each) ended SIGNOFF PASS, 27 checks each: bank setup +7.6 ps and hold +7.1 ps at FF; fold setup +2.0 ps and hold +2.5 ps at FF, 19.82 mW.

Port skew at the top
--------------------

The twelve late port registers are the spread ports' flow-control registers (``in_ready``, ``main_valid`` and ``skid_valid`` of the four ports) on two leaves in the west margin, ``clkbuf_leaf_0_clk_regs`` and ``clkbuf_leaf_52_clk_regs`` (BUFx8 in LVT, at x 7 to 10 um). Read in sessions of their own on the routed database and on the ECO database with their SPEF files:

=====================================  ===============  ==============  ===================
``clkbuf_leaf_52_clk_regs``            input SS / FF    output SS / FF  registers SS / FF
=====================================  ===============  ==============  ===================
routed, BUFx8 in LVT                   632.1 / 397.0    667.5 / 417.5   +50.7 / +47.3 ps
after the ECO, BUFx12f in SLVT         638.8 / 404.7    660.8 / 418.5   +44.3 / +48.4 ps
=====================================  ===============  ==============  ===================

The tenth pass's swap took the leaf's own delay from 35.4 to 22.0 ps at SS and from 20.5 to 13.8 ps at FF, but the BUFx12f's larger input (1.8 to 2.3 fF against 0.6 to 0.8) and the two leaves' new places after legalising, routed again, put 6.7 ps at SS and 7.7 ps at FF on the net above them. That net, ``net3175``, runs from ``max_length3176`` (BUFx16f in SLVT, moved by the tree step to x 31 um) to four leaves from x 8 to 80 um and up to y 131 um, with 25.2 fF of wire as routed and 27.1 fF after the ECO. The registers gained 6.7 ps at SS and lost 1.0 ps at FF.

The top's ECO stage (``flow/roslyn_hfu_eco.tcl``) now takes those leaf swaps back, and steps the tree above each port register still beyond the aim to SLVT of the same size, one buffer at a time from the leaf up: the same footprint and inputs, so the wires stay as routed and the offsets measured after a swap are those of the routed database. A swap is kept where it brings the late registers at least 0.5 ps nearer the mean and leaves no port register earlier than the aim or than the earliest before it, and it is entered as the cell's master as routed, so the stage neither moves the cell nor routes its nets again. Tried first in a session of its own on the routed database, then in the stage:

- ``clkbuf_leaf_52_clk_regs``, BUFx8 to SLVT: the 7 late registers behind it from 50.7 to 44.9 ps;
- ``clkbuf_2_1_1_clk_regs``, BUFx12 to SLVT (three levels up, above ``max_length3176``): 44.9 to 40.5 ps;
- ``clkbuf_leaf_0_clk_regs``, BUFx8 to SLVT: its 5 late registers from 42.4 to 40.1 ps.

The earliest port register read -45.4 ps in the stage: ``noc_in_credit_tag[2]``, -66.6 ps before the balance put a BUFx4 in front of its clock pin, on a new net that has no extracted wire until the route.

=============================  ==============  ==============  ==============
top ECO, eleventh pass         SS setup (ps)   SS hold (ps)    FF hold (ps)
=============================  ==============  ==============  ==============
read before the SDC            -12.8           -13.6           -9.5
repaired, before routing       +10.2           +13.5           +10.0
ECO routed, extracted          +8.8            +12.7           +7.9
final stage                    +8.8            +12.7           +7.9
=============================  ==============  ==============  ==============

83 cells were added or resized and 161 nets routed again (99 and 192 in the tenth pass), with 0 router violations; the Vt steps had nothing to do. After the route the stage read the port registers at most 40.2 ps from the mean at SS and FF.

Sign-off and the project's checks
---------------------------------

``signoff run signoff/roslyn_hfu.toml -j 8 --record`` on the top's final stage passed every check but one: ``clocks`` failed only on the pending row of port skew, under which nothing failed any longer. The row was removed, and the run again (``-j 12``, 26 minutes, 25.6 of them in DRC) ended::

    PASS  slack        30 of 30 items passed, 70 s
    PASS  clocks       16 of 16 items passed, 183 s
    PASS  ir           2 of 2 items passed, 607 s
    PASS  drc          3 of 3 items passed, 1535 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS roslyn_hfu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with every level now at SIGNOFF PASS from one build. The top's worst paths:

- setup +9.0 ps at SS, ``noc_in_flit[84]`` into ``fold_flit[84]``;
- hold +12.7 ps at SS, ``fold_epoch`` into the SI pin of ``u_network.credit_count[1][7]``; +7.9 ps at FF, ``u_drain_port.skid_data[104]`` into the SI pin of ``drain_data[236]`` (the register behind the balance's BUFx4);
- port skew on clk 33.5 ps at SS, 36.6 ps at TT and 40.2 ps at FF against 45.5 ps, 0 of 940 port registers over (``g_spread[3].u_port.in_ready`` the latest at TT and FF);
- IR drop 1.98% on VDD and 1.82% on VSS against 2.2%, at ``u_bank3``; 147.9 mW on the workload at TT; 20,162 cells of the top's own, 2,987.5 um2.

The project's own checks on the same build:

- ``scripts/flat_timing.sh`` (on every level's sign-off netlist and SPEF) failed as in the tenth pass: setup -25.2 ps at SS in mode func (11 endpoints, ``core_reset`` into bank registers such as ``u_bank2/u_read_queue.read_pointer[2]``) and hold -9.0 ps at FF in mode func (33 endpoints, ``noc_out_credit_tag[0]`` into ``u_network.credit_tag[0]`` and ``spread_value`` inputs into spread port registers); hold +15.0 ps at SS and mode shift's setup and hold pass. The top's registers at the partitions' boundaries stand up to 88.1 ps at SS (``u_fold`` outputs) and 76.7 ps at FF (``u_bank0`` outputs) from each copy's mean, against 20 ps. The cause is the one the tenth pass found; this pass did not change the top's tree.
- ``scripts/idle_power.sh`` passed: 12.04% (4.14 of 34.35 mW of standard-cell power at TT) against 15%, on every level's sign-off netlist and TT parasitics, the bench replay with 0 output mismatches.
- ``scripts/scan_flush.sh`` passed on the bank (10 of 10), the fold (10 of 10) and the top with both partitions (12 of 12; chains of 3,304 to 3,470 flops, 5.0% apart).
- ``scripts/vt_share.tcl``: bank 3.4%, fold 12.5%, top 7.1% SLVT. ``scripts/check_floorplan.tcl`` passed on every final database (top utilisation 20.4% of its 15,276.1 um2 of channels and margins), and the four-state reset simulation passed.

Open
----

- Flat timing: setup at the bank copies' reset inputs, hold at the top's port inputs at FF, and the boundary skew; the top's tree balances the partitions to the 311 ps of ``max_clock_tree_path`` where their registers stand about 290 ps behind the clock pin, and the top's own registers stand later still.
- ``make signoff`` was not run as one command; its parts ran as above, from an empty build folder.
