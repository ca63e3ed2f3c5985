# Shuozhou-L1D

Shuozhou-L1D is the 32 KB level-1 data cache of one core in a radiation-tolerant
quad-core processor. It has four ways of 256 sets with 32-byte lines, is
write-back, and keeps its lines coherent with an L2 directory by MESI states.
Every 64-bit word carries 15 check bits and every tag 11, so two flipped bits
are corrected and three are detected. It is built in IHP SG13G2 for 118 MHz
(8.47 ns) at the slow corner, as a top level (`l1d_top`) with four copies of
one hardened way partition (`l1d_way`) and 20 SRAMs.

<img src="runs/l1d_way_placed.png" width="420" alt="l1d_way placed"> <img src="runs/l1d_top_placed.png" width="420" alt="l1d_top placed">

The pictures show the placed partition (SRAM rows north and south, logic band
between them, spine edge to the east) and the placed top (partitions in two
columns, tag SRAMs in the spine).

**The design is not signed off.** Both levels have been synthesized and
placed at full size, and the RTL passes all twelve runs of the top-level
testbench. Clock trees, scan stitching with the shift stagger, routing, GDS,
the full sign-off run in every mode, flat timing and the project's own
sign-off scripts (scan shift simulation, stagger, TM2.bR, hold-buffer area,
four-state reset check) are still to come, and RTL freeze is not declared.
Figures at placement rest on placement parasitics and ideal clocks.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| hit accesses per 1000 cycles | at least 990 | 999 | bench `test=workload`, commit 235c41b |
| clean-hit latency | at most 4 cycles | 4 | bench `test=workload`, commit 235c41b |
| corrected-word latency | at most 7 cycles | 7 | bench `test=ecc`, commit 235c41b |
| full-word stores to one bank, per 1000 cycles | one per cycle | 1000 | bench `test=stream`, commit 235c41b |
| partition cells (synthesized) | at most 30,000 (estimate 15,000) | 5,791 | `make synth-way`, commit 235c41b |
| top cells of its own (synthesized) | at most 26,000 (estimate 13,000) | 22,224 | `make synth-top`, commit 235c41b |
| partition placed WNS, slow corner | no worse than -0.42 ns (trial bound) | -0.05 ns (fast corner +1.15 ns) | `make place-way`, commit 235c41b, `runs/runs.rst` |
| top placed WNS, slow corner | no worse than -0.42 ns (trial bound) | -0.07 ns (fast corner +2.34 ns) | `make place-top`, commit 235c41b, `runs/runs.rst` |
| scan chains | ten, within 2% | partition: two of 197 and 196 flops; top not stitched | `make check-way` |
| timing in every mode, hold at both corners | met | not run | |
| static IR drop per level | 0.8% | not run | |
| shift stagger | 3 ns at both corners | not run | |
| hold buffers | under 10% of cell area | not run | |
| memory BIST on all 20 SRAMs | passes | passes on the RTL; final netlist not yet | bench `test=bist`, commit 235c41b |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | top 23 / passes; partition 23 / passes (open) | `signoff run --only mutants`, commit 71d03a8 |
| utilization of the block | 54% | 58.4% of the trial outline (2598.24 by 1740.06 um) | `runs/runs.rst` |
| channels between partitions | at most 30 um | 19.7 um | `make check-top` |

Open items stand in `signoff/pending`, each with its figure. The run records
are in `runs/`.

## Building

The tools are those of the machine: the `signoff` command (the project's
sign-off; only its SIGNOFF PASS counts), OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, KLayout and the IHP
SG13G2 kit in `$PDK_ROOT`. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants` on both levels, the partition through placement with the placed-database and floorplan checks, the top's synthesis, and `signoff run --early` on both levels |
| `make place-way`, `make views-way` | partition to a placed database, then its LEF and Liberty (one corner a session) |
| `make place-top` | top to a placed database against the partition's views |
| `make check-way`, `make check-top` | floorplan and scan targets of a placed level |
| `make check-placed-way` | unconstrained endpoints, constraints that match nothing, macro legality, open supply pins |
| `make model` | the Murphi models of the bus protocol and the pipeline |
| `make pictures` | layout pictures of the placed levels |

Build results go to `build/`, which is never committed. ORFS judges its
stages by file dates, so a fresh checkout rebuilds every stage.

The project's own checks are `scripts/check_placed.tcl` (with
`scripts/check_placed_log.sh`) and `scripts/check_floorplan.tcl`; each was
seen to fail on a bad input (3,028 open supply pins on the first placed
partition, and a rotated macro with a moved pin). The unit benches of the
codecs, the partition and the register port, BIST and clocking are in
`tests/` (`tests/ecc/run.sh`, `tests/way/run.sh`, `tests/periph/run.sh`).
The signoff command has shown no fault of its own so far, so there is no
`tool:` row.

## Documents

- `doc/specification.rst`: the design, its pipeline, floorplan, clocking, resets and test modes, with the main sizes derived.
- `doc/interface.rst`: every port and register, and what happens where requests meet.
- `doc/budgets.rst`: the port budgets of both levels and how they were derived.
- `doc/design_review.rst`: the review table.
- `doc/models.rst`: what the Murphi models cover and found.
