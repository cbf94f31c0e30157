Sixth pass
==========

The sixth pass runs the ECO stage in full on the fold's routed database and signs the fold off from it, prepares a port-register clock balance for the top's ECO, and tries a one-hot head pointer in the reorder buffer against the fold's setup miss.

Changes
-------

- ECO stage (``flow/eco.tcl``):

  - the global router gets the route stage's layers and capacities, which the database does not keep, and ``-allow_congestion`` on the incremental route;
  - after repair it writes ``repaired.odb`` with the stage's input hash (``repaired.sha``); a stage stopped in detailed routing whose inputs are unchanged restarts from it with a fresh global route;
  - a detailed route that stops on DRT-1231 reads the pin from the log (the error carries only its code), records it in ``no_access.txt``, destroys that net's wires and routes again; a restart destroys the recorded nets' wires first;
  - on a level that sets ``port_skew_balance``, the port registers' clocks are moved before repair (``flow/port_skew.tcl``, below).

- The fold and the top take their final stage from the ECO stage (``hfu_fold_ECO`` and ``roslyn_hfu_ECO`` in the Makefile).
- Both restart paths were run once on the bank's routed database with the detailed router replaced by a stub that stops the first call with DRT-1231: the stage read the pin from the log, routed its net again, and on a second start resumed from ``repaired.odb`` and routed the recorded net again.

Fold ECO
--------

``make fold-eco`` ran on the fifth pass's routed fold (repair on four threads, detailed routing on twelve).

- First start: repair finished, then the incremental global route stopped on GRT-0116 (congestion), since the session had the router's default layers and capacities. The stage now sets the route stage's.
- Second start: setup repair resized 552 cells and swapped pins on 18, hold repair added 62 hold buffers and ``mend_hold`` two HB1 delay cells; in all 642 cells were new or of a new master, and 1,453 nets were routed again, for setup +0.9 ps and hold +12.9 ps at SS and +10.0 ps at FF before routing. The detailed route went 4,617 and 1,124 violations in its first two passes (16 and 17 minutes), then stopped 70% into its third pass on DRT-1231 at ``u_drain.held_points[99]/D`` (net ``_09663_``, which the repair had not touched). The stage's retry found no pin name in the error and gave up.
- Resume: a script with the steps of the stage's restart path, written during that run, read ``repaired.odb``, destroyed the wires of ``_09663_``, ran a full global route and the detailed route: 5,289, 1,164, 1,025, 17 and 0 violations in 68.7 minutes. The stage's stamps were then written as the stage writes them (``inputs.sha`` with the committed scripts' hash, ``repaired.sha``, ``no_access.txt``), and ``make fold-final`` took the final stage from it. A rebuild from a clean checkout runs the committed stage; if it meets the same stop, its retry routes that net again within its own run. That path has not been run on the fold.

=============================  ==============  ==============  ==============
fold ECO                       SS setup (ps)   SS hold (ps)    FF hold (ps)
=============================  ==============  ==============  ==============
routed, extracted (fifth)      -53.9           -14.9           -5.7
repaired, before routing       +0.9            +12.9           +10.0
routed again, extracted        -30.9           +14.2           +1.1
=============================  ==============  ==============  ==============

The hold misses are gone. Setup lost 31.8 ps in the route of the touched nets: the worst path still starts at ``_66604_``, the copy of the sums reorder buffer's head register, and its buffer tree now has 68.9 ps and 115.8 ps stages (``place5979``, ``place5978``) where nets that the sizing touched were routed again with longer wires.

Fold sign-off
-------------

``signoff run signoff/hfu_fold.toml -j 8 --record`` on the ECO build ended SIGNOFF FAIL with 26 checks passed; only slack failed::

    fail setup/shift/SS: -0.004798 ns (at least 0), return_data[154] to returned_data[154]$_DFF_P_/D; 2 of 13197 endpoints miss, by 0.005387 ns in all
    fail pending/hold/*: nothing fails under the pending row hfu_fold:slack:hold/*: remove the row
    fail setup/func/SS: -0.030943 ns (at least 0), _66604_/QN to u_drain.held_points[83]$_SDFF_PN0_/D; 37 of 13197 endpoints miss, by 0.3291 ns in all

Hold now passes at every corner: +14.2 ps at SS, +12.7 ps at TT and +1.1 ps at FF. The shift-mode setup miss is new: the ECO stage timed mode func only, and the hold delay it put on two return paths leaves them short in mode shift, where the mean clock arrival that the return budget counts from lies elsewhere. The hold row is removed from signoff/pending, the func row carries the new figure and a shift row is added; ``--only lock,slack`` then ends OPEN. Other figures: static IR drop 0.36%, port skew 39.2 ps, clock slew 54.6 ps, 45,635 cells, utilisation 62.3%, 19.83 mW.

.. image:: images/hfu_fold_sixth.png

The fold strip after the ECO stage, from its GDS (M4 blue, M5 red, M6 green).

The top was not rebuilt on these views in this pass, so its sign-off figures and pending rows are still the fifth pass's, on the fifth pass's fold views.

Project checks on the new fold: the scan flush passes (chains of 797 and 798, 0.1% apart), the SLVT share is 13.0% (11.9% before the ECO's Vt swaps), and the floorplan check passes at 62.3% utilisation. Flat timing (``scripts/flat_timing.sh``) on the fifth pass's top with this fold fails: setup -30.9 ps at SS (the fold's own miss, 47 endpoints), hold -0.8 ps at SS and -32.7 ps at FF in mode func (``noc_out_credit_valid`` to ``u_network.credit_valid``, 116 endpoints at FF), -2.2 ps at SS in mode shift, and top registers at the partition boundaries up to 101.5 ps at SS and 73.3 ps at FF from each partition's mean, against 20 ps. The fold's own shift-mode miss on its return paths does not show here, where the banks' return registers drive those pins in place of the fold's port budget (mode shift setup +79.1 ps).

Top: port-register clock balance
--------------------------------

The top's fifth-pass sign-off found port skew of 59.0 ps at SS against 45.5 ps. Traced on the routed top with its extracted wires (our own session, the registers on paths from data inputs other than ``scan_en`` and ``test_mode`` and to outputs, 946 clock pins against sign-off's 940):

- 135 network output registers behind one clock gate stood 43.3 to 49.5 ps before the mean at SS (25 ps at FF);
- ``noc_in_credit_tag[2]`` and ``drain_data[41]`` stood 59.0 and 57.4 ps early at SS, each on a leaf of other registers;
- 20 spread-port flow-control registers on two BUFx8 leaves at the end of an 80 um clock wire in the west margin stood 47 ps late at SS and 50 ps at FF.

The tree's estimate at placement put the spread-port registers 117 ps late and the mean 35 ps later than the routed wires do, so balance at the tree stage would be judged on the wrong figures. ``flow/port_skew.tcl`` therefore acts in the ECO stage, on extracted wires, with edits whose delay was measured on that top with estimated wires: a BUFx12 in front of a clock gate whose port registers are all early (+22.5 ps at SS, +14.0 at FF), a BUFx4 in front of a single early register (+31.6 and +17.7 ps), and a BUFx12f in SLVT for a leaf of late registers (-18.6 and -9.4 ps, against BUFx12f in LVT -11.5, BUFx16f in SLVT -15.0). A buffer goes in only if every port register it delays stays within the limit less 12 ps.

On the fifth pass's routed top it made three buffers and two leaf swaps in 8 s; with the SPEF read again (the new nets without wires) the worst port register stood 42.6 ps from the mean (33.0 ps early at SS, 42.6 ps late at FF), against 59.0 ps before. The ECO stage's repair, run on the same top without its route, then read setup +6.6 ps, hold +11.2 ps at SS and +10.0 ps at FF, with 92 new or resized cells and 183 nets to route. The top's ECO with its route, its final stage and sign-off were not run in this pass.

One-hot head in the reorder buffer
----------------------------------

The fold's setup miss starts at the sums reorder buffer's head pointer: each bit of the binary head selects half of the read mux, so one register drives 1,347 loads. In a separate checkout, ``hfu_fold_reorder`` keeps the head one-hot (``head_select``, rotated on each take) and reads the head entry with an AND-OR over the entries, so each select bit drives one entry's worth of gates. The cycle behaviour is the same by construction, and the bench's figures are unchanged (970 fold cycles).

- ``signoff run signoff/hfu_fold.toml --only design,bench,coverage,mutants`` and the top's same set passed on it (14 and 15 bench items; the fold's mutant survivors are the four of the committed RTL, in the drain, the slots and the send's tag age).
- Synthesis: 33,904 cells against 37,470 (the scan stage's count).
- Placement (ideal clocks): -7.8 ps on ``u_receive.u_walker.head_point[0]`` to ``u_receive.u_sums.occupancy[2]``, against -3.6 ps on the head path before; the head path is not among the worst.
- Tree, repaired: setup -7.9 ps (TNS -19.5 ps) at ``return_data[132]`` into its return register, hold +14.3 ps at SS and +6.5 ps at FF, 41,584 cells and 6,083.2 um2, against -1.5 ps, 44,990 cells and 6,300.3 um2 in the fifth pass.
- Global route: -87.4 ps before repair, from ``u_send.u_reorder.head_select[2]`` (clocked at 561.6 ps) through the send's head-valid logic and its 38-load buffer to the send stage SRAM (clocked at 476.1 ps); after repair -44.6 ps (TNS -1,250.4 ps) on ``u_receive.u_walker.loop_z[4]`` to ``point_x[24]``, then ``return_data[114]``, with hold -3.1 ps at SS and -11.6 ps at FF. The fifth pass read -73.6 ps before repair and -36.4 ps (TNS -1,192.4 ps) after.

At global route, where the flow judges an idea, the one-hot head gives no gain: the head fanout is gone from the worst paths, but the send's head register is clocked 85 ps after its SRAM, and the receive walker and the return registers come out worse on this placement. The trial's detailed route was stopped at its start, and the change is not in the committed RTL.

Open
----

- The fold: setup -30.9 ps on the head path and -4.8 ps in mode shift on two return paths. The ECO stage should time mode shift too before it adds hold delay, and a second ECO round on the routed ECO database could size the lengthened tree again. The one-hot head needs the send's head register brought nearer its SRAM's clock before it can pay off.
- The top: rebuilt on the new fold views with its ECO stage and the port-register balance, then signed off; its fifth-pass misses (setup -9.8 ps, hold -2.3 and -4.1 ps, port skew 59.0 ps) stand until then.
- Flat timing and the boundary skew between the top's registers and the partitions' means (up to 101.5 ps at SS against 20 ps): the partitions' registers sit 30 to 70 ps before the top's mean.
- ``make signoff`` as one command from a clean checkout.
