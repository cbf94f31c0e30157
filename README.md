# Roslyn-HFU

Roslyn-HFU is the PME charge-grid halo fold unit of one node of a molecular dynamics chip. It accumulates the spread charge of the node's shell in 20 bank SRAMs, and on a start it sends the three outside overlap slabs to the +x, +y and +z neighbours, adds what the -x, -y and -z neighbours send, and drains every finished inside point to grid memory. It is built in ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) in three levels: the bank partition `hfu_bank` placed four times, the fold partition `hfu_fold` and the top `roslyn_hfu`, about 111,000 cells and 24 SRAM macros.

![hfu_bank routed](runs/images/hfu_bank_routed.png)

The bank partition as routed (M4 blue, M5 red, M6 green), with its five SRAMs in the north-west. The top as placed is in runs/images/roslyn_hfu_placed.png.

## Status

Every level stands at SIGNOFF PASS from one build (eleventh pass, runs/eleventh-pass.rst). The project's own flat timing check fails, and stands in signoff/pending with the die sizing. Every level reached GDS and a full sign-off run in both modes in the first full pass (runs/first-full-pass.rst) and again in the second pass (runs/second-pass.rst). The third pass (runs/third-pass.rst) answered the second pass's misses at their causes, and the fourth pass (runs/fourth-pass.rst) rebuilt the fold with a new return budget, a delay-chain trim, clock clusters and a credit counter change. The fifth pass (runs/fifth-pass.rst) rebuilt every level from the committed files into an empty build folder and ran sign-off on each. The sixth pass (runs/sixth-pass.rst) ran the ECO stage in full on the fold and signed the fold off from it. The seventh pass (runs/seventh-pass.rst) rebuilt the bank and the fold into an empty build folder, signed the bank off again, and took the fold through an ECO stage with useful skew at its failing launch registers and Vt swaps on the extracted wires. The eighth pass (runs/eighth-pass.rst) routed and signed off the top on those views, added Vt swaps at the launch flops and clock leaves and slower Vt for hold after the ECO route, signed the fold off, and rebuilt the top on it. The ninth pass (runs/ninth-pass.rst) mended the rebuilt top's clock tree and ECO stage. The tenth pass (runs/tenth-pass.rst) ran the fold's ECO stage again with a step that takes oversized delay cells off near-critical setup paths, and mended the top's tree steps for the new fold views; the top then missed only port skew, by 3.0 ps at FF.

- The eleventh pass (runs/eleventh-pass.rst) rebuilt every level from the committed files into an empty build folder on a new machine (partitions in 2 hours 20 minutes, the top in 64 minutes), with the tenth pass's figures at every stage, and mended the top's late port registers in the top's ECO stage: the leaf swaps to BUFx12f, whose larger input slowed the long net above them, are taken back, and the tree above the late registers steps to SLVT of the same size, which keeps the routed wires.
- hfu_bank: SIGNOFF PASS, 27 checks; setup +7.6 ps at SS, hold +7.1 ps at FF, port skew 29.8 ps, IR drop 0.31%.
- hfu_fold: SIGNOFF PASS, 27 checks; setup +2.0 ps at SS, hold +2.5 ps at FF, port skew 39.2 ps, IR drop 0.36%, 19.82 mW.
- roslyn_hfu: SIGNOFF PASS, 29 checks; setup +9.0 ps at SS, hold +12.7 ps at SS and +7.9 ps at FF, port skew 40.2 ps at FF against 45.5 ps, IR drop 1.98%, 147.9 mW; DRC, LVS and the levels check on both partitions' runs pass.
- The project's own checks on this build: flat timing fails (setup -25.2 ps at SS at the bank copies' reset inputs, hold -9.0 ps at FF at the top's port inputs, boundary skew up to 88.1 ps against 20 ps); idle power 12.04% (pass), scan flush, SLVT share, floorplan and the four-state reset simulation pass.

signoff/pending lists every miss of the last sign-off run of each level with its cause, and the project's own checks that miss, under keys without a colon.

The RTL is frozen at commit f678f1d, which made the last changes that the first full pass called for. Later RTL changes need a reason from a report, a review or a failing test. The changes since the first freeze (commit 3c80511) are these.

| commit | change | reason |
| --- | --- | --- |
| 0d9dd46 | the top's inbound flit register loads every cycle | its enable from the noc ports became a clock gate enable, 264.7 ps short after the tree |
| f678f1d | each received-count row of the fold's inbound slots is written under its own phase compare | synthesis built a fourth row whose clock gate enable was tied low, and five SI pins after it were timed in no mode (fold sign-off) |
| f678f1d | flit bit 135 and `drain_addr[2:0]` are constants at the top | the top registered fold pins that are tied low and have no timing arc, four endpoints timed in no mode (top sign-off) |
| f678f1d | the command and status toggles pass one stage more than the reset-link request | a reset could replay the last command or pass a stale status snapshot (design review S1, run `link_race`) |
| 56ba4d0 | the fold's three received-count rows are three named registers instead of an unpacked array | synthesis wrote the array as one 18-bit register under row 0's name, so the register-by-register comparison with the RTL left 567 registers and 144 SRAM inputs unproved (fold sign-off, rtl); the rtl check on the placed database of the new netlist proves all registers and SRAM inputs |
| e3eac2e | the fold's credit counter registers the row product and plane count of every receive phase in every cycle, and the descriptors are stable from the cycle before the fold's start | the path from the descriptors and the start through the phase select and multiplier to `row_points` missed setup by 61.8 ps at the fold's global route (runs/fourth-pass.rst) |

| target (specification) | measured | from |
| --- | --- | --- |
| fold and drain within 1,200 cycles of the last spread point | 970 cycles | bench run `workload` |
| four spread points a cycle without bank conflicts | 4.00 | bench run `stream` |
| bank read latency equal for all banks, at most 8 cycles | 7 on every bank | bench run `workload` |
| one accumulate a cycle back-to-back to one word | 1.00 | bench run `same_address` |
| setup and hold at SS with OCV, hold at FF, per level | bank: setup +7.6 ps, FF hold +7.1 ps; fold: setup +2.0 ps, FF hold +2.5 ps; top: setup +9.0 ps, FF hold +7.9 ps (eleventh pass) | signoff on each level, runs/eleventh-pass.rst |
| setup and hold, flat across both levels | setup -25.2 ps at SS (11 endpoints, `core_reset` into bank registers); hold +15.0 ps at SS and -9.0 ps at FF in mode func (33 endpoints, top registers behind the noc and spread inputs); mode shift passes; eleventh pass (pending) | scripts/flat_timing.sh, runs/eleventh-pass.rst |
| SLVT at most 25% of cells | bank 3.4%, fold 12.5%, top 7.1% (eleventh pass), final | scripts/vt_share.tcl, runs/eleventh-pass.rst |
| idle standard-cell power at most 15% of full load | 12.04% (4.14 of 34.35 mW at TT), eleventh pass | scripts/idle_power.sh (every level from its sign-off netlist and TT parasitics), runs/eleventh-pass.rst |
| static IR drop within 3% (2.2% top, 0.8% partition) | bank 0.31%, fold 0.36%, top 1.98% (eleventh pass) | signoff on each level, runs/eleventh-pass.rst |
| clock skew at port registers | bank 29.8 ps, fold 39.2 ps, top 40.2 ps at FF (limit 45.5 ps), eleventh pass; at the partition boundaries up to 88.1 ps at SS and 76.7 ps at FF from each partition's mean (limit 20 ps, pending) | signoff on each level, scripts/flat_timing.sh, runs/eleventh-pass.rst |
| channels between partitions at most 12 um | 11.664 um | scripts/check_floorplan.tcl |
| outline 1.4:1 from 52% starting utilisation | 290.304 x 207.360 um die (1.40:1), 288.144 x 205.200 um core; 6.4% over the 52% sizing, for the north margin (departure) | runs/top-route.rst |
| coverage at least 90% of lines and branches | 99.4% lines, 97.9% branches | signoff coverage, top bench |

Cell counts at QUEUE_DEPTH 14 after synthesis: bank 14,253 (four copies), fold 37,470, top 15,138 (fifth pass). The fold partition is well above its estimate of 19,000 and the banks below their 20,000; runs/first-placement.rst has the reasons. After routing (fifth pass), the bank holds 18,985 cells and fills 60.5% of its core, the fold 45,531 cells at 62.2% (45,637 after the seventh pass's ECO), and the top's own 19,883 cells (2,962 um2) fill 20.2% of its channels and margins; after the eleventh pass's ECO stage the top holds 20,162 cells of its own (2,987.5 um2, 20.4%).

`signoff run signoff/roslyn_hfu.toml --only lock,design,bench,coverage,mutants` passes: 11 bench runs, coverage, and 26 of 30 mutants (18 of 20 in control logic). `--early` passes on every level. Gate simulation passes on the bank's synthesised and final netlists. tests/link_race/run.sh runs the one bench run that looks inside the design (design review S1) on the RTL.

## Building and testing

The test command is `make ci` (the CI script `.ci/run` calls it). It runs `signoff lock`, the reference model's tests, the four-state reset simulation, the link race run (tests/link_race/run.sh), sign-off of the design, bench, coverage and mutants on the top, the bank partition through placement with its checks, the floorplan check (and its rejection of a flipped SRAM), and `signoff run --early` on every level.

| command | what it does |
| --- | --- |
| `make place` | synthesis, scan, floorplan, power grid and placement of every level, partitions first |
| `make bank-place`, `fold-place`, `top-place` | one level; every stage reruns only when the content of its inputs changes |
| `make check` | floorplan and scan checks on every placed level |
| `make route`, `make final` | clock tree, routing, fill, GDS and the final views of every level; `make final` finishes the partitions before the top, and a route stage stopped in detailed routing restarts from its saved global route |
| `make bank-eco`, `fold-eco`, `top-eco` | on a level's routed database, with its extracted wires read before the SDC: at the top the port registers' clocks are moved (flow/port_skew.tcl, with the top's own steps and settings in flow/roslyn_hfu_eco.tcl, which only this stage reads), failing launch registers are clocked one buffer earlier, slew, setup and hold are repaired and the touched nets routed again (flow/eco.tcl), then failing paths get Vt swaps on the new extracted wires, their launch flops and clock leaves too, and paths short of hold get cells one threshold slower (flow/vt_swaps.tcl puts both into the routed database); the fold and the top take their final stage from it, and a stage stopped in detailed routing on DRT-1231 runs again from its repaired database |
| `make handoff` | GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and resolved SDCs of every level, and the unit's flattened netlist, in build/handoff |
| `make signoff` | every level to GDS, `signoff run` on each level (partitions first) and the project's own checks; it takes hours and runs outside CI |
| `make flat-timing` | flat timing across the levels in sta, in func and shift modes, on every level's final netlist and SPEF (scripts/flat_timing.sh, which also takes `--sdc FILE`) |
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
