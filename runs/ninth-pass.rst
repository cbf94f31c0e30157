Ninth pass
==========

The ninth pass rebuilds the top on the eighth pass's fold views. Its first rebuild's tree clocked the north margin's network registers up to 89.4 ps after the registers' mean at SS, and its ECO stage moved the fold's clock pin and then routed the delay cells that hold repair put on the fold's outputs far round; the pass answers the first with a placement step for the tree's branch buffers and the second by keeping partitions out of the useful-skew step, takes the port-register moves of the eighth pass back out, and signs the rebuilt top off.

Clock tree of the rebuilt top
-----------------------------

The eighth pass's rebuild of the top (runs/eighth-pass.rst) read hold -42.5 ps at FF after the tree's repair, against -17.5 ps on the seventh pass's views. Read in a session of its own on that tree database (``tree.odb``, estimated wires, before repair), the worst hold path ran from ``noc_in_flit[108]`` into ``fold_flit[108]``, whose clock came through ``max_length3167``, a BUFx16f that ``repair_clock_nets`` had put at (171.6, 149.0) um in the fold strip. It drove 14 leaves of the north margin, 60 to 140 um away along one wire, and its leaf ``clkbuf_leaf_19_clk_regs`` showed 122.9 ps from its input to the register's pin at FF, most of it that wire. Of the 3,224 clk registers, 149 stood more than 40 ps after the mean at FF, 118 of them in the north margin between x = 100 and 150 um.

After the tree, each clock buffer that drives two sinks or more, stands more than 40 um from its farthest sink, and would bring that sink 40 um closer at the median of its sinks' pins, outside the partitions, now moves there, deepest first (``relocate_clock_buffers`` in ``flow/roslyn_hfu.tcl``). Tried on the same ``tree.odb``, followed by detailed placement:

==============================  ====================  ====================
clk registers from the mean     SS (ps)               FF (ps)
==============================  ====================  ====================
tree as built                   -59.2 to +95.4        -35.4 to +88.0
``fold_flit`` as built          up to +89.4           up to +83.8
branch buffers moved            -60.0 to +74.5        -35.6 to +40.8
``fold_flit``, moved            up to +42.6           up to +34.3
==============================  ====================  ====================

Six clk and six pclk buffers moved; the mean moved from 607.8 to 608.6 ps at SS and from 371.1 to 371.3 ps at FF. A first form that also moved single-sink buffers gathered the delay chains at their sinks and raised the mean by 47.5 ps at SS, and was dropped. The twelve spread-port flow-control registers, which failed port skew on the eighth pass's first top, stood within 7 ps of the mean in both forms.

In the flow (``make top-final``), five clk and five pclk buffers moved, and the tree stage read:

=============================  ==============  ==============  ==============
top, eighth-pass fold views    SS setup (ps)   SS hold (ps)    FF hold (ps)
=============================  ==============  ==============  ==============
eighth pass, tree repaired     -44.0           -61.3           -42.5
ninth pass, tree as built      -63.6           -110.8          -79.8
ninth pass, tree repaired      +5.6            +25.4           +1.6
global route, repaired         +5.8            +24.9           +5.3
routed, extracted              -13.3           +16.5           -1.2
=============================  ==============  ==============  ==============

The tree's repair needed 2,859 cells (19,784 after it, against 20,025 on the eighth pass). The route stage ended at 0 violations, 20,036 cells and 2,970.2 um2.

Port-register moves taken out
-----------------------------

On the eighth pass, port registers still late after their leaf's swap were moved up the tree, and after their clock nets were routed the worst stood 200.8 ps from the mean, with hold at -197.0 ps at FF. The moves were judged on the wires before the route: a register hung on a parent net tens of microns away adds its wire to a net that drives the rest of the tree. The moves and the removal of emptied leaves are taken out of ``flow/port_skew.tcl``; a register still late after the balance is reported and stays.

ECO stage
---------

The first ECO stage on the rebuilt top's routed database read:

=============================  ==============  ==============  ==============
top, first ECO stage           SS setup (ps)   SS hold (ps)    FF hold (ps)
=============================  ==============  ==============  ==============
ECO: read before the SDC       -13.3           +18.7           -1.6
balanced and advanced          -6.0            -9.6            -14.3
repaired, before routing       +15.1           +26.6           +4.8
ECO routed, extracted          -920.2          +17.6           -0.4
after the Vt swaps             -748.0          +27.0           +2.8
=============================  ==============  ==============  ==============

Two changes had come together. The port-register balance, with its guard of 12 ps (aim 33.5 ps), put a BUFx12 in front of the clock gate ``_23942_`` (47 port registers 37.8 to 40.7 ps early at SS) and BUFx4s in front of 47 early spread-port, drain and network output registers, all within the 45.5 ps limit; and the useful-skew step moved ``u_fold``, the fold partition, one buffer earlier, from ``clknet_leaf_4_clk`` to ``clknet_1_1_0_clk``. The fold's outputs then reached the top's registers too early: 349 endpoints missed hold at FF, ``noc_out_flit[18]`` by 14.3 ps behind its new BUFx4 (with the fold's move alone, in a session of its own with the guard below, 346 endpoints and -9.4 ps). Hold repair put HB4 delay cells on those nets, in the channel south of the fold strip, and the ECO route took them far round: against the route stage, ``read_request_coord[10]`` grew from 96.5 to 323.5 um and the new net behind ``hold6504`` (a 45 um connection) was 330.5 um long, with 62.8 fF and 1,484.7 ps of slew at the delay cell's output. The worst path, ``u_fold/read_request_coord[10]`` into ``u_read_mapper.skid_first_bank[2]``, missed setup by 748.0 ps after the Vt swaps; the final stage was written from it and not signed off.

- The useful-skew step no longer takes a partition for a launch register (``flow/eco.tcl``).
- The top's balance keeps a guard of 4 ps (aim 41.5 ps; ``port_skew_balance`` in ``flow/roslyn_hfu.tcl``). On the same routed database it put no clock buffer in and swapped the same two leaves to BUFx12f in SLVT; ``u_network.credit_count[0][9]``, three levels behind the clock gate ``_23892_`` on a branch of three registers, stayed 49.0 ps after the mean.
- With both, in a session of its own on a copy of the routed database, the hold repair stopped on GRT-0232 (congestion too high) at its first delay cell. The top's global route leaves five edges one track over capacity (at the fold strip's west end and in the vertical channel below it); the ECO's incremental global route now allows congestion from its start, as its end already did. The session then read setup +10.0 ps and hold +27.2 ps at SS and +7.4 ps at FF after repair, with 157 cells added or resized and 314 nets to route again.

The fold's ECO stage in this build
----------------------------------

The fold's ECO stage was run again at the start of the pass, since ``flow/port_skew.tcl`` and ``flow/eco.tcl`` had changed; it gave the eighth pass's figures again (115 cells, 238 nets; -17.0 ps after its route, +2.0 ps at SS and +2.5 ps at FF after the Vt swaps, in the final stage), and the fold's final views were written from it. A second run, started after the change to the useful-skew step, moved the same four launch registers and read the same figures up to its route (setup -17.0 ps, hold +0.5 ps at SS and -4.0 ps at FF), and then stopped on STA-0341: ``flow/eco.tcl`` had been edited on disk (the congestion flag above) while the session was reading it. The top was then built with ``make -o`` on the fold's ECO and final stamps, on the final views of the first run, whose stamp records the scripts of commit ea21adf. The two later changes to ``flow/eco.tcl`` do not reach the fold: it has no partition, and its incremental route never stopped on congestion. The next build runs the fold's ECO stage again, because its inputs changed; that run has not been made.

Top through its ECO and final stages
------------------------------------

``make top-final`` (with the fold's stamps held as above) rebuilt the top from synthesis with the changed ``flow/roslyn_hfu.tcl``; its tree, global route and route gave the figures above again, and the ECO stage and the final stage followed.

=============================  ==============  ==============  ==============
top, ninth pass                SS setup (ps)   SS hold (ps)    FF hold (ps)
=============================  ==============  ==============  ==============
ECO: read before the SDC       -13.3           +18.7           -1.6
launch registers advanced      -13.3           +18.7           -1.6
repaired, before routing       +10.0           +27.2           +7.4
ECO routed, extracted          -7.7            +27.5           +6.0
after the Vt swaps             -1.3            +27.5           +6.0
final stage                    -51.4           +16.3           -0.9
=============================  ==============  ==============  ==============

The balance swapped two leaf buffers (``clkbuf_4_2_0__12584_`` and ``clkbuf_1_0__f__12553_``, from BUFx12 to BUFx12f in SLVT) and put no clock buffer in; the useful-skew step moved ``u_read_mapper.mapper_second`` one buffer earlier; the repair resized or added 157 cells, and the route of 314 nets ended at 0 violations in one run. The setup Vt step made four swaps (``_23381_`` and the input buffers ``input254``, ``input281`` and ``input283``) and stopped at -1.3 ps; the hold step made none. The stage's own reading of the port registers after its route was 49.2 ps from the mean.

The final stage reads the SDC before any parasitics, so its port references are chosen on a netlist without wires, and then times the extracted wires against them: its worst path, ``spread_value[123]`` into ``g_spread[3].u_port.skid_value[27]``, counts its input delay from a reference register clocked at 675.8 ps at SS, against 574.2 ps at the capture register. The ECO stage chooses them on the extracted wires. Sign-off chooses its own; the final stage's slack is listed as a weakness of ``flow/final.tcl``, not fixed in this pass, since the change would rebuild every level's final stage.

Sign-off and the project's checks
---------------------------------

``signoff run signoff/hfu_fold.toml -j 6 --record`` on the fold's final stage written anew at the start of the pass ended SIGNOFF PASS with 27 checks passed, with the eighth pass's figures (setup +2.0 ps at SS, hold +2.5 ps at FF, 19.82 mW).

``signoff run signoff/roslyn_hfu.toml -j 8 --record`` on the top's final stage::

    FAIL  slack        29 of 30 items passed
            fail setup/func/SS: -0.001699 ns (at least 0), spread_value[123] to g_spread[3].u_port.skid_value[27]$_DFF_P_/D; 1 of 9552 endpoints miss, by 0.001699 ns in all
    FAIL  clocks       16 of 17 items passed
            fail pending/port_skew/*: nothing fails under the pending row roslyn_hfu:clocks:port_skew/*: remove the row
    PASS  drc          3 of 3 items passed, 1923 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF FAIL roslyn_hfu (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Hold +27.5 ps at SS and +5.2 ps at FF in both modes, setup +78.3 ps in mode shift; port skew now passes (the row was removed); IR drop 1.98% on VDD and 1.83% on VSS; DRC (32 minutes), the levels check on the bank's and the fold's runs, routing, LVS, equivalence, crossings, gate simulation, bench, coverage and mutants pass. 20,186 cells, 2,985.5 um2, 147.7 mW. The one setup miss stands in signoff/pending: its input carries three HB4 delay cells, and its capture register is clocked at 574.2 ps at SS, 51.8 ps before the reference register of the spread ports' budgets (``bank_spread_value[59]``, 626.0 ps).

With the port-skew row removed and the setup row added, ``signoff run signoff/roslyn_hfu.toml --only slack,clocks`` (an output folder of its own) read slack OPEN (the pending row) and clocks PASS, 16 of 16.

- ``scripts/flat_timing.sh`` on the top's and the fold's final netlists and SPEF and the bank's sign-off ones failed: setup +1.6 ps at SS in mode func (-31.6 ps on the eighth pass's first top), hold -1.8 ps at SS and -20.8 ps at FF in mode func (192 endpoints: ``noc_out_credit_valid`` into ``u_network.credit_tag[0]`` and ``spread_value`` inputs into the spread ports' ``main_value`` and ``skid_value``, whose references count from the mean over the whole unit); mode shift passed (setup +78.3 ps, hold +19.0 ps at SS and +2.5 ps at FF). Top registers at the partition boundaries stand up to 127.4 ps at SS (``u_fold`` outputs, ``u_bank0`` inputs) and 81.5 ps at FF from the copy's mean, against 20 ps.
- ``scripts/idle_power.sh`` passed: 11.52% (3.93 of 34.12 mW of standard cells at TT), against 15%. The partitions' netlists and TT parasitics came from their sign-off runs; the top's from its final stage (the stale sign-off folder of the eighth pass's top was moved aside first, and the new sign-off run started after the script had chosen its inputs).
- ``scripts/scan_flush.sh roslyn_hfu`` with both partitions passed 12 of 12: eight chains of 3,304 to 3,470 flops, 5.0% apart.
- ``scripts/vt_share.tcl`` on the top: 1,540 SLVT cells of 20,186 (7.6%).

Open
----

- The top's setup miss of 1.7 ps at SS (above).
- ``flow/final.tcl`` reads the SDC before any parasitics, so its summary times the port paths against references chosen without wires (-51.4 ps against sign-off's -1.7 ps).
- ``u_network.credit_count[0][9]`` stays 49.0 ps after the mean by the ECO stage's reading, three buffer levels behind its clock gate on a branch of three registers; sign-off's port skew passes.
- Flat timing's hold at the port inputs and the boundary skew (above).
- The fold's ECO stage runs again in the next build (its inputs changed after the run that made its final views), and ``make signoff`` has not been run as one command from a clean checkout.
