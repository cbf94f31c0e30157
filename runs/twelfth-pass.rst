Twelfth pass
============

The twelfth pass restores the outline to the specification's sizing and works on flat timing across the levels. The locked limits now hold the outline as two goals of the top, ``die_area_um2`` at most 56,581 and a width over height of 1.39 to 1.41. The bank is not rebuilt: its RTL, scripts and views are those of the eleventh pass, and its sign-off run stands.

Causes read on the eleventh pass
--------------------------------

**Die size.** The die was 290.304 x 207.360 um because the fold strip's pin placer crowded 141 flit pins into 20 um over its SRAMs, and the top's network registers between those pins and the noc pins needed an 8.64 um north margin.

**Setup at the banks' reset inputs.** The RTL has one reset register for each partition, but synthesis merged them with ``core_reset`` into one flip-flop (``core_reset$_DFF_P_``), which drove all five partitions across the die. In the worst flat path it launched at 651 ps and reached ``u_bank2``'s reset pin 425 ps after its clock edge, against the 300 ps that the port budget gives the top.

**Hold at FF at the top's port inputs.** The top's SDC takes its port reference from the mean clock arrival over every register that it sees. In the top's own run the partitions are abstracts, so the mean covers the top's registers. Flat, the partitions' 23,315 registers come in as well. Read flat on the eleventh pass's sign-off netlists and SPEF at SS (the new lines of ``scripts/flat_timing.tcl``)::

    Mean clock arrival at SS, mode func: the top's own 3223 registers 617.0 ps, all 26538 registers 579.3 ps

The flat run therefore counted the port delays from a point 37.7 ps earlier, which is what took hold at the top's input registers below zero. The top's own run is the one that matches the hand-off, whose port reference is the mean over the top's registers. The cause of the gap is that the partitions' registers stood earlier than the top's, which is the boundary skew below.

**Boundary skew.** The tree builder balances a partition pin against the mean of the view's largest rise and fall clock tree paths (341 ps for a bank at SS), while the banks' registers stand on average 278 ps behind the pin. It then padded both sides with delay chains: 14 delay buffers ahead of the top's register tree and 5 to 9 on the partition branches. The top's registers came out about 40 to 60 ps after the partitions' at SS, at an insertion delay of about 626 ps.

Changes
-------

- **Fold strip pins** (``flow/hfu_fold.tcl``): the flit pins stand in bit order along the north edge, 0.576 um apart, with the inbound flit and its credits in 80 um west of the SRAMs and the outbound flit with its credits in 80 um east of them. The top's noc pins already follow the strip's pins.
- **Outline** (``flow/roslyn_hfu.tcl``): north margin 2.16 um, west and east margins 8.64 um, die 281.664 x 200.880 um.
- **Reset registers** (``rtl/roslyn_hfu.sv``): ``core_reset``, the four bank reset registers and the fold's are each written in an ``always_ff`` of its own under ``(* keep *)``, so synthesis keeps them apart. The function is unchanged. The four-state reset simulation passes (8,143 checks), and the bench, coverage and mutants pass on the new RTL. In the top's placement each partition's register lands within 3 um of the partition's reset pin without any placement constraint.
- **Partition clock balance** (``flow/roslyn_hfu.tcl``, after the tree builder): each partition pin gets its own buffer beside the pin; the top's register chains lose delay buffers while their registers come nearer the earliest arrival that every partition can reach; each partition is then fed from the tree level where its mean register arrival comes nearest the top's mean, with delay buffers in front if needed.

Trials
------

The first fold strip trial put all 280 pins in one run of 161 um centred on the SRAMs. Its placement and tree matched the eleventh pass (repaired setup -0.8 ps against -1.5 ps), and a top built on its tree-stage abstract routed globally without overflow. The fold's own route stage did not, for two reasons:

- ``place_pin`` takes the pin's centre, so with the die edge as centre every pin stood half outside the die (GRT-0036 on every flit pin). The pins now stand 36 nm below the edge.
- With the pins inside, three global-route iterations left 143 overflow, all in the 6 um pin gaps between the receive SRAMs (x 100 to 120 um), where the flit wiring met the SRAMs' own. The router had not converged after three rounds of 50 iterations, and the run was stopped.

With the pins in two runs beside the SRAMs, three iterations on the tree database left 30 overflow around the send SRAMs' pin gap, and the route stage's own global route ended with none after 61 extra iterations (5 min 54 s).

The top was judged at global route on the partitions' abstracts before the fold was routed:

====================================  ===========  ========  ========  ========  ========
top trial, repaired at global route   overflow     setup     SS hold   FF hold   mean clk
====================================  ===========  ========  ========  ========  ========
builder's balance, fold pins in one   0            +0.7      +25.7     -6.9      692.0
own balance, fold pins in one         0            +0.7      +15.2     +9.8      564.6
own balance, fold pins split          0            -15.3     -82.2     -70.0     588.4
====================================  ===========  ========  ========  ========  ========

Times are in ps at SS (FF for FF hold); the last column is the top's mean register arrival at SS after the tree. With the builder's balance the top's registers stood at 692 ps and the partitions were raised to meet them. With the own balance the top's chains lost 8 delay buffers and its mean came down by 127 ps, with every partition within 9 ps of it. On the split pins the one hold miss left at FF is ``noc_in_flit[130]`` into ``fold_flit[130]``, whose register stood 70 ps after the port reference at FF. The top's ECO stage moves such port registers' clocks on extracted wires.

Fold partition rebuild
----------------------

``make fold-final`` (8 threads, 12 for detailed routing) rebuilt the fold from synthesis with the split pins, from 06:57 to 10:15. Global routing took 5 min 54 s to reach no overflow. Both the route stage and the ECO stage routed with 0 violations, and the ECO stage stopped twice on DRT-1231 (``u_receive.u_unpack.entry[1][32]/SE``, then ``u_send.u_reorder.entry_word[3][46]/SI``) and restarted from its repaired database each time.

=================================  ==============  ==============  ==============
fold stage, twelfth pass           SS setup (ps)   SS hold (ps)    FF hold (ps)
=================================  ==============  ==============  ==============
placed (ideal clocks)              -15.9           --              --
tree, repaired                     +6.1            +7.9            +8.3
global route, repaired             -59.7           +6.0            +2.0
routed                             -33.9           +11.9           -1.1
ECO routed, extracted              -7.1            +13.0           +2.1
after 66 Vt swaps, final           +7.2            +13.0           +4.8
=================================  ==============  ==============  ==============

The eleventh pass's fold read -53.9 ps routed and +2.0 ps setup, +2.5 ps FF hold after its ECO stage. The ECO stage clocked 3 launch registers one buffer earlier, stepped 44 delay cells down, and added or resized 111 cells.

``signoff run`` on the fold (three jobs) ended SIGNOFF FAIL with 26 of 27 checks passed: setup +7.2 ps at SS, hold +4.8 ps at FF, port skew 43.3 ps, IR drop 0.36%, 19.83 mW, DRC 0, LVS, rtl, gatesim and mutants pass. The one miss::

    FAIL  clocks       8 of 10 items passed, 1335 s
            fail slew/func/TT: 77.47 ps (at most 60), _66608_/CLK; 1 of 6383 pins over

``_66608_`` is a launch register that the ECO stage's useful-skew step clocked one level earlier. That put it on ``clknet_3_1_0_fold_clk_regs``, a branch net that also drives 14 leaf buffers. The step does not check clock slew, and it stands in signoff/pending.

Top rebuild
-----------

``make top-final`` (8 threads, 14 for detailed routing) rebuilt the top from synthesis on the new fold views, from 10:15 to 11:35. The floorplan log reads ``core 279.504 x 198.720 um, die 281.664 x 200.880 um``, and 277 noc pins stand over the strip's pins.

=================================  ==============  ==============  ==============
top stage, twelfth pass            SS setup (ps)   SS hold (ps)    FF hold (ps)
=================================  ==============  ==============  ==============
placed (ideal clocks)              +32.4           --              --
tree, repaired                     +6.4            +20.4           -2.8
global route, repaired             -15.5           +13.6           +2.6
routed (0 violations)              -11.4           +11.1           +1.7
ECO routed, extracted              +3.0            +13.5           -5.8
final                              +3.0            +13.5           -4.1
=================================  ==============  ==============  ==============

The ECO stage read the port registers at most 37.4 ps from the mean at SS and FF (limit 45.5 ps). It left one hold endpoint at -4.1 ps at FF. SLVT is 7.3% of the top's 20,075 cells and 13.1% of the fold's 45,581.

In this build the partition balance reported every bank within 13 ps of the top's mean (558.7 ps at SS), and the fold 82.5 ps after it. Only two levels of the fold's old branch, both near the clk port, were left after the trim. The balance now also tries the ungated tree's nets driven within 60 um of each partition buffer (commit f9a48cb). A trial of that change ran the tree stage again on this build's placed top, in a separate checkout. Every partition came within 5.3 ps of the top's mean of 558.7 ps at SS, on the tree's wire estimate. Banks 1 to 3 were now fed from delay-chain nets of the tree instead of from near the clk port, and the fold from ``clknet_0_clk``, -1.6 ps from the mean. That trial was not routed, so whether the balance survives routing is not known.

Flat timing
-----------

``scripts/flat_timing.sh`` ran on the top's flow netlist and SPEF (the top's sign-off had not run), the fold's sign-off files of this pass and the bank's of the eleventh pass. It fails, and worse than on the eleventh pass:

====================  ==========================  ==========================
                      eleventh pass               twelfth pass
====================  ==========================  ==========================
setup at SS           -25.2 ps, 11 endpoints      -88.7 ps, 63 endpoints
hold at SS            +15.0 ps                    -25.9 ps, 231 endpoints
hold at FF            -9.0 ps, 33 endpoints       -42.0 ps, 513 endpoints
mode shift            passes                      hold -5.4 ps at FF, 1 endpoint
====================  ==========================  ==========================

The reset paths no longer appear among the worst. The worst setup path now runs from the top's ``bank_spread_address[35]`` into ``u_bank1``'s spread queue, and the worst hold paths are the top's inputs (``noc_out_credit_valid``, ``drain_ready``).

The cause is the partitions' clocks as routed. Banks 1 to 3 have mean register arrivals of 488 to 519 ps at SS, while bank 0 reads 605 ps and the top's own registers 610 ps. At FF the figures are 284 to 295 ps against 346 and 353 ps. The balance placed banks 1 to 3 within 13 ps of the top's mean on the tree's wire estimate, but each was fed over a long wire from near the clk port. After repair and routing those feeds arrive about 100 ps earlier than estimated. The flat port reference (the mean over all registers) then stands 62 ps before the top's own at SS, which takes hold at the top's inputs below zero.

A balance that holds after routing has to be measured on extracted wires. That means measuring in the ECO stage, or feeding each partition from a short net near its pin. Neither was built in this pass.

Not run in this pass
--------------------

- The top's sign-off on this build. It was started after this record was written, without ``--record``, so its result is not part of this pass.
- Idle power and the scan flush on the new netlists, and the flat run on the top's sign-off files.
- ``make signoff`` as one command from a clean checkout.
