# Roslyn-HFU

Roslyn-HFU is the PME charge-grid halo fold unit of one node of a molecular dynamics chip. It accumulates the spread charge of the node's shell in 20 bank SRAMs, and on a start it sends the three outside overlap slabs to the +x, +y and +z neighbours, adds what the -x, -y and -z neighbours send, and drains every finished inside point to grid memory. It is built in ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) in three levels: the bank partition `hfu_bank` placed four times, the fold partition `hfu_fold` and the top `roslyn_hfu`, about 111,000 cells and 24 SRAM macros.

![hfu_bank routed](runs/images/hfu_bank_routed.png)

The bank partition as routed (M4 blue, M5 red, M6 green), with its five SRAMs in the north-west. The top as placed is in runs/images/roslyn_hfu_placed.png.

## Status

The design is not signed off. Every level reached GDS and a full sign-off run in both modes in the first full pass (runs/first-full-pass.rst) and again in the second pass (runs/second-pass.rst). The third pass (runs/third-pass.rst) answered the second pass's misses at their causes, and the fourth pass (runs/fourth-pass.rst) rebuilt the fold with a new return budget, a delay-chain trim, clock clusters and a credit counter change, and built the top against the partitions' final views.

- The bank partition stands at SIGNOFF PASS, with all 27 checks passed on its final views of the third pass.
- The fold partition's sign-off run of the fourth pass ends SIGNOFF FAIL with 23 checks passed, on slack alone (the other failures were stale pending rows, now removed): setup -53.9 ps at SS on the drain request register's load enable, and hold -15.0 ps at SS and -5.8 ps at FF at 36 return registers. Slew, clock slew, port skew, routing, DRC and IR pass.
- The top was built against those final views and routed with 0 violations, setup -7.3 ps at SS and hold -10.7 ps at FF (flow figures). Its final stage and sign-off were not run in the fourth pass, so its last sign-off run is the second pass's (SIGNOFF FAIL, 15 checks passed).
- Flat timing, idle power and the scan shift on final netlists were last run in the second pass (setup -66.0 ps, hold -59.9 ps; idle 12.95% of full load; scan shift passes).

signoff/pending lists every miss of the last sign-off run of each level with its cause, except the fold's two rtl rows, which went with the RTL change of commit 56ba4d0 because the rtl check passes on the new netlist. The top's crossings miss came from a stale configuration entry, which is removed (runs/second-pass.rst).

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
| setup and hold at SS with OCV, hold at FF, per level | bank: setup +7.6 ps, FF hold +7.1 ps; fold: setup -53.9 ps, SS hold -15.0 ps, FF hold -5.8 ps (fourth pass); top: setup -17.3 ps, SS hold -50.6 ps, FF hold -39.4 ps (second pass) | signoff on each level, runs/fourth-pass.rst, runs/second-pass.rst |
| setup and hold, flat across both levels | setup -66.0 ps at SS (the fold's return-register path), hold -59.9 ps at SS and -45.9 ps at FF (top registers behind fold outputs) | scripts/flat_timing.sh, runs/second-pass.rst |
| SLVT at most 25% of cells | bank 3.4%, fold 11.3%, top 7.3%, routed | scripts/vt_share.tcl, runs/second-pass.rst |
| idle standard-cell power at most 15% of full load | 12.95% (4.46 of 34.47 mW at TT) | scripts/idle_power.sh on the sign-off netlists and parasitics, runs/second-pass.rst |
| static IR drop within 3% (2.2% top, 0.8% partition) | bank 0.31%, fold 0.36%, top 3.41% VDD and 3.30% VSS | signoff on each level, runs/second-pass.rst |
| clock skew at port registers | bank 29.8 ps and fold within the limit (fourth pass), top 81.0 ps at SS (limit 45.5 ps, second pass); at the partition boundaries -24.5 to +96.4 ps from each partition's mean at FF (limit 20 ps) | signoff on each level, scripts/flat_timing.sh, runs/second-pass.rst |
| channels between partitions at most 12 um | 11.664 um | scripts/check_floorplan.tcl |
| outline 1.4:1 from 52% starting utilisation | 290.304 x 207.360 um die (1.40:1), 288.144 x 205.200 um core; 6.4% over the 52% sizing, for the north margin (departure) | runs/top-route.rst |
| coverage at least 90% of lines and branches | 99.4% lines, 97.9% branches | signoff coverage, top bench |

Cell counts at QUEUE_DEPTH 14 after synthesis: bank 14,253 (four copies), fold 36,698, top 15,018. The fold partition is well above its estimate of 19,000 and the banks below their 20,000; runs/first-placement.rst has the reasons. After routing (second pass), the bank holds 18,985 cells and fills 60.5% of its core, the fold 43,961 cells at 60.5%, and the top's own 19,729 cells (2,946 um2) fill 20.1% of its channels and margins.

`signoff run signoff/roslyn_hfu.toml --only lock,design,bench,coverage,mutants` passes: 11 bench runs, coverage, and 26 of 30 mutants (18 of 20 in control logic). `--early` passes on every level. Gate simulation passes on the bank's synthesised and final netlists. tests/link_race/run.sh runs the one bench run that looks inside the design (design review S1) on the RTL.

## Building and testing

The test command is `make ci` (the CI script `.ci/run` calls it). It runs `signoff lock`, the reference model's tests, the four-state reset simulation, the link race run (tests/link_race/run.sh), sign-off of the design, bench, coverage and mutants on the top, the bank partition through placement with its checks, the floorplan check (and its rejection of a flipped SRAM), and `signoff run --early` on every level.

| command | what it does |
| --- | --- |
| `make place` | synthesis, scan, floorplan, power grid and placement of every level, partitions first |
| `make bank-place`, `fold-place`, `top-place` | one level; every stage reruns only when the content of its inputs changes |
| `make check` | floorplan and scan checks on every placed level |
| `make route`, `make final` | clock tree, routing, fill, GDS and the final views of every level; a route stage stopped in detailed routing restarts from its saved global route |
| `make top-eco` | slew and hold repair on the top's routed database and a route of the nets it touched (flow/eco.tcl); no level takes its final stage from it yet |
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
