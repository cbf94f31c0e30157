# Roslyn-HFU

Roslyn-HFU is the PME charge-grid halo fold unit of one node of a molecular dynamics chip. It accumulates the spread charge of the node's shell in 20 bank SRAMs, and on a start it sends the three outside overlap slabs to the +x, +y and +z neighbours, adds what the -x, -y and -z neighbours send, and drains every finished inside point to grid memory. It is built in ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) in three levels: the bank partition `hfu_bank` placed four times, the fold partition `hfu_fold` and the top `roslyn_hfu`, about 111,000 cells and 24 SRAM macros.

![hfu_bank routed](runs/images/hfu_bank_routed.png)

The bank partition as routed (M4 blue, M5 red, M6 green), with its five SRAMs in the north-west. The top as placed is in runs/images/roslyn_hfu_placed.png.

## Status

The design is not signed off. The bank partition is routed to GDS, and its sign-off run in both modes stands at SIGNOFF OPEN: every check passes except the static IR drop on VDD (0.87% against its 0.8% share). The fold partition is routed to GDS. Its sign-off run stands at SIGNOFF OPEN: it passes 22 checks, DRC, LVS and IR drop among them, and misses setup by 61.7 ps (SRAM write paths), hold by 40.5 ps at FF (its return registers), clock slew on 48 pins, port skew on one register and five unconstrained scan inputs. The top is placed against the partitions' final views in a die of 290.304 x 207.360 um, with an 8.64 um north margin for its network registers. Its global route has no overflow, and after repair it is 15.2 ps short of setup and 135.3 ps short of hold at FF (noc inputs). Its detailed route went 7,006, 917 and 608 violations in three passes and was still running at landing, so the top has no GDS or sign-off run yet. runs/first-full-pass.rst and runs/top-route.rst have the figures, the worst paths and what went unchecked, and signoff/pending lists the misses.

The RTL was frozen at commit 3c80511. Later RTL changes need a reason from a report, a review or a failing test. One has been made since: the top's inbound flit register loads every cycle (commit 0d9dd46), because its enable from the noc ports became a clock gate enable that was 264.7 ps short after the tree.

| target (specification) | measured | from |
| --- | --- | --- |
| fold and drain within 1,200 cycles of the last spread point | 969 cycles | bench run `workload` |
| four spread points a cycle without bank conflicts | 4.00 | bench run `stream` |
| bank read latency equal for all banks, at most 8 cycles | 7 on every bank | bench run `workload` |
| one accumulate a cycle back-to-back to one word | 1.00 | bench run `same_address` |
| setup and hold at SS with OCV, hold at FF, per partition | bank at sign-off: setup +9.9 ps, FF hold +6.6 ps; fold at sign-off: setup -61.7 ps, FF hold -40.5 ps; top at global route: setup -15.2 ps, FF hold -135.3 ps | runs/first-full-pass.rst |
| setup and hold, flat across both levels | not measured, the top is not routed | |
| SLVT at most 25% of cells | bank 3.4%, fold 12.4% routed; top 4.7% as placed | scripts/vt_share.tcl, the flow's placement report |
| idle standard-cell power at most 15% of full load | not measured, the top is not routed | |
| static IR drop within 3% (2.2% top, 0.8% partition) | bank 0.87% VDD, 0.65% VSS; fold 0.80% VDD, 0.61% VSS | signoff, hfu_bank and hfu_fold |
| clock skew at port registers | bank 30 ps, fold 78.9 ps at SS (limit 45 ps) | signoff, hfu_bank and hfu_fold |
| channels between partitions at most 12 um | 11.664 um | scripts/check_floorplan.tcl |
| outline 1.4:1 from 52% starting utilisation | 290.304 x 207.360 um die (1.40:1), 288.144 x 205.200 um core; 6.4% over the 52% sizing, for the north margin (departure) | runs/top-route.rst |
| coverage at least 90% of lines and branches | 99.4% lines, 98.7% branches | signoff coverage, top bench |

Cell counts at QUEUE_DEPTH 14 after synthesis: bank 14,253 (four copies), fold 36,698, top 15,018. The fold partition is well above its estimate of 19,000 and the banks below their 20,000; runs/first-placement.rst has the reasons. After routing, the bank holds 18,984 cells and fills 60.5% of its core.

`signoff run signoff/roslyn_hfu.toml --only lock,design,bench,coverage,mutants` passes: 11 bench runs, coverage, and 26 of 30 mutants (18 of 20 in control logic). `--early` passes on every level. Gate simulation passes on the bank's synthesised and final netlists.

## Building and testing

The test command is `make ci` (the CI script `.ci/run` calls it). It runs `signoff lock`, the reference model's tests, the four-state reset simulation, sign-off of the design, bench, coverage and mutants on the top, the bank partition through placement with its checks, the floorplan check (and its rejection of a flipped SRAM), and `signoff run --early` on every level.

| command | what it does |
| --- | --- |
| `make place` | synthesis, scan, floorplan, power grid and placement of every level, partitions first |
| `make bank-place`, `fold-place`, `top-place` | one level; every stage reruns only when the content of its inputs changes |
| `make check` | floorplan and scan checks on every placed level |
| `make route`, `make final` | clock tree, routing, fill, GDS and the final views of every level |
| `make handoff` | GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and resolved SDCs of every level, and the unit's flattened netlist, in build/handoff |
| `make signoff` | every level to GDS, `signoff run` on each level (partitions first) and the project's own checks; it takes hours and runs outside CI |
| `make flat-timing` | flat timing across the levels in sta, on every level's final netlist and SPEF |
| `make idle-power` | idle against full-load standard-cell power at TT on every level's final netlist and SPEF, from the workload's idle and full-load windows (scripts/idle_power.sh) |
| `make model` | the Murphi models of the fold protocol and the bank pipeline (rumur, outside CI) |
| `python3 model/hfu_model.py summary` | the reference model's derived figures |

Build output goes to `build/`. The flow reads the ASAP7 platform of OpenROAD-flow-scripts where it lies (`FLOW_HOME`).

Tools the project needs: `signoff` (the project's sign-off command), Yosys with read_slang, OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3, and rumur from Debian for `make model`.

## Documents

- doc/plan.rst: the specification, with floorplan, clocking and budgets
- doc/interface.rst: ports, registers and the outcome where requests meet
- doc/integration.rst: what the chip around the unit must provide
- doc/design_review.rst: review findings with their fixes and covering tests
- doc/verification.rst: the bench runs and what they cover
- doc/models.rst: the protocol models
- runs/: the table of runs and their records
