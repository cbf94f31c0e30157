# Roslyn-HFU

Roslyn-HFU is the PME charge-grid halo fold unit of one node of a molecular dynamics chip. It accumulates the spread charge of the node's shell in 20 bank SRAMs, and on a start it sends the three outside overlap slabs to the +x, +y and +z neighbours, adds what the -x, -y and -z neighbours send, and drains every finished inside point to grid memory. It is built in ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) in three levels: the bank partition `hfu_bank` placed four times, the fold partition `hfu_fold` and the top `roslyn_hfu`, about 111,000 cells and 24 SRAM macros.

![roslyn_hfu placed](runs/images/roslyn_hfu_placed.png)

The top as placed: the fold strip along the north edge, the four mirrored bank partitions (SRAMs and partitions in red) and the top's own logic in the channels (blue).

## Status

The design is not signed off. Every level is placed on its floorplan at 0.909 ns. The bank partition has its clock tree and global route with setup and hold met (runs/first-route.rst); the fold partition misses setup by 157.5 ps after its clock tree, on clock gate enables fed straight from the bank returns. Detailed routing, GDS and the full sign-off run are the next stage. The figures below come from commit fff3bb6, the route figures from 4b9c729.

| target (specification) | measured | from |
| --- | --- | --- |
| fold and drain within 1,200 cycles of the last spread point | 969 cycles | bench run `workload` |
| four spread points a cycle without bank conflicts | 4.00 | bench run `stream` |
| bank read latency equal for all banks, at most 8 cycles | 7 on every bank | bench run `workload` |
| one accumulate a cycle back-to-back to one word | 1.00 | bench run `same_address` |
| setup at SS with OCV, each level (placement, ideal clocks) | bank 0.0, fold -4.4, top 0.0 ps WNS | runs/fold-budget.rst |
| setup and hold at SS and FF, flat and per partition | bank at global route: setup +5.1 ps, FF hold +10.0 ps; fold -157.5 ps setup | runs/first-route.rst |
| SLVT at most 25% of cells | bank 3.7%, fold 6.9%, top 4.4% as placed | runs/first-placement.rst |
| idle standard-cell power at most 15% of full load | not measured yet | |
| static IR drop within 3% (2.2% top, 0.8% partition) | not measured yet | |
| channels between partitions at most 12 um | 11.664 um | scripts/check_floorplan.tcl |
| outline 1.4:1 from 52% starting utilisation | 281.664 x 200.880 um die | runs/first-placement.rst |

Cell counts at QUEUE_DEPTH 14 after synthesis: bank 14,253 (four copies), fold 36,886, top 15,018, 108,916 in all. The fold partition is well above its estimate of 19,000 and the banks below their 20,000; runs/first-placement.rst has the reasons.

`signoff run signoff/roslyn_hfu.toml --only lock,design,bench,coverage,mutants` passes: 11 bench runs, coverage, and 26 of 30 mutants (18 of 20 in control logic). `--early` passes on every level. Gate simulation passes on the synthesised bank and fold netlists from random starts. The scan shift simulation (`scripts/scan_flush.sh`) passes through all eight chains at every level, and `scripts/vt_share.tcl` holds the SLVT share.

## Building and testing

The test command is `make ci` (the CI script `.ci/run` calls it). It runs `signoff lock`, the reference model's tests, the four-state reset simulation, sign-off of the design, bench, coverage and mutants on the top, the bank partition through placement with its checks, the floorplan check (and its rejection of a flipped SRAM), and `signoff run --early` on every level.

| command | what it does |
| --- | --- |
| `make place` | synthesis, scan, floorplan, power grid and placement of every level, partitions first |
| `make bank-place`, `fold-place`, `top-place` | one level; every stage reruns only when the content of its inputs changes |
| `make check` | floorplan and scan checks on every placed level |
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
