# Shuozhou-L1D

Shuozhou-L1D is the 32 KB level-1 data cache of one core in a radiation-tolerant
quad-core processor. It has four ways of 256 sets with 32-byte lines, is
write-back, and keeps its lines coherent with an L2 directory by MESI states.
Every 64-bit word carries 15 check bits and every tag 11, so two flipped bits
are corrected and three are detected. It is built in IHP SG13G2 for 118 MHz
(8.47 ns) at the slow corner, as a top level (`l1d_top`) with four copies of
one hardened way partition (`l1d_way`) and 20 SRAMs.

<img src="runs/l1d_way_final.png" width="420" alt="l1d_way final layout"> <img src="runs/l1d_top_final.png" width="420" alt="l1d_top final layout">

The pictures show the final layouts without their filler cells, drawn by
`make pictures-final`: the partition (SRAM rows north and south in beige,
its cells in blue with the spine edge to the east, Metal5 and TopMetal1
straps), and the top's layout of run F after the ECO stage's second round
(flow of commit 79fd8eb) with the four partitions in two columns, two tag
SRAMs at each end of the spine, and the TopMetal1 and TopMetal2 straps.

**The design is not signed off.** The partition is: its whole sign-off
run ends SIGNOFF PASS in both power workloads, recorded again at commit
f67a6cc on the layout rebuilt from committed files (views equal to the
committed ones; setup +0.084 ns, hold +0.077 ns, DRC 0, IR 0.034%, mutants
24 of 30 and 17 of 20 by its own bench; `runs/hangs-and-scan.rst`).

The top is not. Its RTL changed after its recorded layout: commit 3311cd1
mends two hangs of the sequencer (a write-back started by a CTRL write
against accesses waiting to run again, and a line snooped away during every
fill), and commit af16fcf samples every `scan_in` and drives every
`scan_out` by a G0 flop, so that both are timed against `clk`
(`runs/hangs-and-scan.rst`). The present RTL passes its own bench, coverage
and the function checks of `make ci`, and its scan chains trace and shift at
both corners on the top's tree database, but its top layout is not finished.
Detailed routing has stalled over the inner south tag SRAM in every run of
it. The flow now puts the mirrored south SRAMs' pins on the routing grid,
delays the scan entry and exit flops' clock to the mean of the port
registers, repairs hold in capture mode after the tree, and keeps the
channel between the two south SRAMs to the outer SRAM's own cells. With
that flow (run E, commit fbc1238) global routing ends with no overflow and
detailed routing at 42 violations after its last pass, 40 of them over that
SRAM; the ECO stage's antenna rounds on it end at 163. Sign-off's slack and clock checks of that unclean layout read no hold miss in any mode, setup -0.168 ns at slow on one flag path, and the scan entry and exit flops 0.79 ns after the port registers' mean (limit 0.5 ns), since the flow's clock delay ahead of them overshoots (`runs/hangs-and-scan.rst`). No whole sign-off run has
judged a top layout of the present RTL.

The recorded top sign-off is of the RTL before those commits. That layout
is run F's (flow of commit eae04f3) after the ECO stage's second round
(`make eco-slew-top`, flow of commit 79fd8eb). Its whole sign-off run,
recorded, ends SIGNOFF OPEN with every check but one passing: slack in
every mode and corner (setup +0.124 ns at slow, hold +0.037 ns at fast),
DRC 0, LVS, antennas, grid, IR, clocks, equivalence, `rtl`, gatesim,
mutants, the bench goals and every corner's slew and capacitance. Open, in
`signoff/pending`: the 238 west and east feedthrough ports, which have no
buffer of the top's own since the partitions stand at the core's edges
(five trials that open strips of rows for those buffers, branches
`edge-strips` to `edge-strips-h4`, overflowed at the first global route, in
the passages beside the south tag SRAMs and in the strips); 3 global-route
overflows before detailed routing; and the mutants that the design's own
bench alone catches at a release. The rows of the targets table below that
name run F or commit 79fd8eb are of that RTL. `signoff run --release` on
those layouts ended SIGNOFF FAIL at both levels, on mutants and the
feedthrough port buffers (`runs/release.rst`).

Two timed `make signoff` runs from a clean checkout (commits c855ec3 and
bc9b3b2) rebuilt the partition exactly and built the top against the views
from sign-off's extraction; neither top routed to the end. In the second,
global routing ended with no overflow and detailed routing stalled over the
inner south tag SRAM, on nets from the cells in the channel between the two
south SRAMs (`runs/strip-mouths.rst`). Commit 8b4a238 moves those cells
north of the inner SRAM after global placement, which has not cleared the
place. **Release 1.0 is not
declared**: it waits for a clean `make signoff` that ends, and for the
release bars.

## RTL freeze

The RTL was frozen with the outline that 54% utilization gives for the
area of the first placed run (2,581,669 um2 of cells and SRAMs at commit
235c41b) at 3:2: a die of 2701.92 um by 1808.10 um, 4,885,342 um2, with a
core of 2681.76 um by 1787.94 um and partitions of 1040.64 um by 880.74 um.
The derivation is in the specification under "Sizes and margins". After the
clock trees the block fills 55.7% of that core (`scripts/floorplan_metrics.tcl`
on the top after the tree). Later RTL changes need a reason from a report,
a review or a failing test.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| hit accesses per 1000 cycles | at least 990 | 999 | partition sign-off run, commit f67a6cc |
| clean-hit latency | at most 4 cycles | 4 | partition sign-off run, commit f67a6cc |
| corrected-word latency | at most 7 cycles | 7 | partition sign-off run, commit f67a6cc |
| partition cells (synthesized / placed) | at most 30,000 | 5,154 logic / 7,902 placed | `signoff run signoff/l1d_way.toml -j 3 --record`, SIGNOFF PASS, recorded at commit 7ea9a20 (the layout of 7da80da with 36 SRAM address diodes after detailed routing) and again at commit f67a6cc on the layout rebuilt from committed files, in both workloads |
| partition timing, every mode | met at slow and fast | setup +0.084 ns at slow, hold +0.077 ns at slow and +0.142 ns at fast | same run |
| partition DRC, LVS, antennas | clean | 0 violations, LVS and antenna pass; the strict antenna deck passes (0 gates; 2 at ratio 230.8 before the diodes) | same run; `scripts/antenna_strict.sh` on its GDS (`make antenna-strict-way`'s script) |
| partition static IR drop | 0.8% | 0.034% at 9.78 mW (workload), 0.025% at 2.99 mW (shift) | same run, and `-D variant=shift --only power,ir` |
| partition hold buffers | under 10% of cell area | 1.94% (129 cells) | `scripts/hold_buffers.tcl` on `build/l1d_way/final.odb` |
| top timing, every mode (RTL before commit 3311cd1) | met at slow and fast | setup +0.124 ns at slow in func, capture and mbist, +1.750 ns at typical, +2.590 ns at fast, shift +4.847 ns (recovery); hold +0.037 ns at fast (capture and shift), +0.280 ns at slow; through the partition's views from sign-off's extraction | `signoff run signoff/l1d_top.toml -j 9 --record` on run F's layout after the second ECO round (flow of commit 79fd8eb) with the partition of commit 7ea9a20, SIGNOFF OPEN, slack passes (`runs/closure.rst`) |
| flat timing of both levels, every mode (top RTL before 3311cd1) | met at slow and fast | 5 of 8 runs pass: setup -0.024 ns at slow in func, capture and mbist (a scan-input path into u_way2, and the flag group at -0.006 ns; was -0.262 ns), hold +0.016 ns at fast, shift passes (open) | `make flat-timing` on the final netlists of those layouts and sign-off's parasitics |
| top DRC, LVS, grid, IR, antennas (RTL before 3311cd1) | clean, 0.8% | DRC 0, LVS, routing, grid and antennas pass; IR 0.325% (VDD) and 0.275% (VSS) at 81.71 mW (workload), 0.056% and 0.044% at 10.11 mW (shift, `--only power,ir`); slew and capacitance pass at every corner | `signoff run signoff/l1d_top.toml -j 9 --record` on the layout after the second ECO round (flow of commit 79fd8eb) with the partition of commit 7ea9a20 |
| strict antenna deck on the top's GDS (RTL before 3311cd1) | no gate over 200 (220 may stand) | 0 gates (was 2 at 230.8 inside the partition's odd check SRAM address net; run F: 16, worst 1,677.4) | `scripts/antenna_strict.sh` on the final GDS with the partition of commit 7ea9a20 (1,397 s) |
| static IR at 1.25 times the required rates (top RTL before 3311cd1) | 2% for both levels, each rail | function: VDD 1.01%, VSS 1.36% (partition 0.19% and 0.55%, top 0.82% and 0.81%); shift: 0.18% and 0.29% (estimates, typical corner, bench activity; final layouts) | `make ir-scaled`, `runs/closure.rst` |
| top routing | no overflow | run F (commit 82af57d, routed again at eae04f3): 3 gcell overflows at global routing (open), detailed routing 36,742 violations to 0 after pass 16 (2 h 25 min on eight threads), three antenna rounds (191 diodes) routed to 0 in the ECO stage's first round; its second round (flow of commit 79fd8eb) routed its 50 changed nets to 0 after the fifth pass; the flow of commit bc9b3b2 (rows clear of the strips' mouths): 0 overflows at global routing in the clean `make signoff`, its detailed routing not converged (462 violations after pass 11, stopped); the present RTL with the flow of commit 8b4a238: 0 overflows, detailed routing 36,892 violations to 171 after its last pass (3 h 40 min on eight threads), over the inner south tag SRAM; run E (flow of commit fbc1238, stages up to the tree from run D, flow of f0a8c3e): 0 overflows, detailed routing 39,260 violations to 42 after its last pass (1 h 22 min on eight threads), 40 over the inner south tag SRAM | `runs/closure.rst`, `runs/release.rst`, `runs/hangs-and-scan.rst` |
| scan chains | ten, within 2% | present RTL: ten of 494 to 495 flops (0.20%), 4,941 flops in both levels, each beginning and ending on a G0 flop, on the top's tree database (flow of commit 8b4a238); before commit af16fcf ten of 491 to 492 on the final layouts | `make scan-chains`'s script, `runs/hangs-and-scan.rst` |
| scan shift simulation | every chain shifts | present RTL: all ten chains pass at slow and fast on the top's tree database with placement-stage delays (flows of commits 8b4a238 and f0a8c3e, the second with the scan port flops' clock delay), `scan_in` driven on the `clk` pin's falling edge and `scan_out` compared at its rising edge; before commit af16fcf the final netlists passed | `make scan-sim`'s script, `runs/hangs-and-scan.rst` |
| shift stagger (top RTL before 3311cd1) | 3 ns at both corners | 3.114 ns closest at fast (G1-G2), 3.308 ns at slow (G4 to G0's next edge); widest two-step offset 19.312 ns of 20 | `make stagger` on sign-off's parasitics of the final top |
| utilization of the block (RTL before 3311cd1) | 54% | 56.0% on the final layout | `make layout-checks-top` |
| channels between partitions | at most 30 um | 19.74 um | `scripts/floorplan_metrics.tcl` |
| memory BIST on all 20 SRAMs | passes | passes in the bench's test=bist on the present RTL and in the partition's gatesim at commit f67a6cc; on the final netlists of both levels with SDF at slow and fast for the top RTL before commit 3311cd1 (partition of commit 7ea9a20); fails on a stuck cell | `tb/run.sh`, the partition's sign-off runs, `make bist-sim` |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | partition 30 / 20, top 27 / 18, with the SRAM upset benches; by the design's bench alone 24 / 17 and 25 / 18 (the release's 85% of the first class is open at both levels) | the partition's sign-off runs at commit f67a6cc; `make ci` at commit 02a5107 (the bench of commit 25d03c2) |
| coverage, lines and branches | 90% | top 97.6% / 97.2%, partition 100% / 100% | `make ci` at commit 02a5107 |

Open items stand in `signoff/pending`, each with its figure. The run records
are in `runs/`.

## Building

The tools are those of the machine: the `signoff` command (the project's
sign-off; only its SIGNOFF PASS counts), OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME` (with OpenSTA as `sta`), Yosys with `read_slang`, Verilator,
Icarus Verilog 13, SymbiYosys, KLayout (`$PYTHON_EXE` has its module) and
the IHP SG13G2 kit in `$PDK_ROOT`. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` on both levels, the partition through placement with the placed-database and floorplan checks, the top's synthesis, and `signoff run --early` on both levels |
| `make final-way`, `make views-way` | partition to GDS, netlist, SDC and SPEF in `build/l1d_way/final.*` (after detailed routing, a diode beside each SRAM address pin, routed again incrementally), then its LEF and Liberty at slow, typical and fast in `build/l1d_way/views/`, one corner a session, from sign-off's extraction of the final partition (`signoff run --only parasitics`) |
| `make final-top` | top to GDS, netlist, SDC and SPEF in `build/l1d_top/final.*`, against the partition's views (eight threads) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on both power workloads of each with `--record`, and every own check below; fails if any of them fails. The partition's two runs (three threads each) and its own layout checks go on while the top is built, the top's two runs (six threads each) and its own layout checks side by side once it is final, then flat timing and the stagger, which read the sign-off runs' parasitics. ORFS runs serially inside it (`runs/release.rst` has its timed runs) |
| `make formal-shift` | sby proofs that no SRAM is enabled in shift and how the reset synchronizers release (the shift-mode hold exclusions) |
| `make scan-check-way`, `make scan-check-top`, `make scan-chains`, `make scan-sim` | every register a scan flop on `scan_en`; chain trace, lengths, balance and lockup latches; Icarus shift simulation with SDF delays at both corners |
| `make flat-timing`, `make stagger` | flat timing of both levels in every mode at both corners; the shift stagger from the layout |
| `make layout-checks-way`, `make layout-checks-top` | hold-buffer area, utilization and channels, TM2.bR on the GDS, clock-pin slew |
| `make reset-xcheck` | four-state Icarus run: no control output unknown after reset |
| `make antenna-strict-way`, `make antenna-strict-top` | antennas on the GDS with the kit's KLayout deck made strict at run time, so that a driver joined only by a higher metal does not count (nets across the partitions' edges, which the sign-off command's check does not see) |
| `make eco-top`, `make eco-slew-top` | the ECO stage on the routed top, each round a flow variant of its own, then the flow's finishing steps and GDS into `build/l1d_top/final.*`. The first round (`ECO_REPAIR=0`) keeps every cell, takes off the partition channel's supply pin shapes and runs up to three antenna rounds, which the base flow leaves to it. The second round (`make eco-slew-top`, `ECO_REPAIR=slew`) reads sign-off's parasitics of the first round's layout for every corner and the strict antenna deck's findings on its GDS, then resizes the worst path's cells, puts clock buffers in front of capture registers off the port paths (useful skew), moves a buffer that alone loads a weaker driver more than 20 um away beside that driver and takes out a buffer whose loads all stand within 20 um (on the worst paths still under 0.1 ns), a buffer beside the driver of each net whose load slew exceeds 2.0 ns and a diode beside each partition or macro pin of each net that the strict deck names, and routes the changed nets again; sign-off judges the result. `make top-final` runs both. `ECO_REPAIR=1` (repair_design and timing repair, with optional port and SRAM-pin buffers) made run F's layout worse and is not used; `ECO_DRY_RUN=1` stops before routing |
| `make check-way`, `make check-top`, `make check-placed-way` | floorplan and scan targets of a placed level; unconstrained endpoints, constraints that match nothing, macro legality, open supply pins |
| `make model` | the Murphi models of the bus protocol and the pipeline |
| `make pictures`, `make pictures-final` | layout pictures of the placed levels; of the final layouts without fillers, so that macros, cell density and straps show |
| `make bist-sim` | memory BIST through the top's ports on the final netlists of both levels, with SDF at slow and fast |
| `make ir-scaled` | static IR of both levels and both workloads at 1.25 times the required rates (power from the bench's activity, an estimate) |
| `make views-copy`, `make handoff` | the partition's LEF and Liberty into `views/` (committed, compared by sign-off); the hand-off files of both levels with a manifest in `build/handoff/` |
| `make results` | the tables of `doc/results.rst` from the latest runs |

Build results go to `build/`, which is never committed. ORFS judges its
stages by file dates, so a fresh checkout rebuilds every stage.

The project's own checks are the scripts in `scripts/` and the proofs in
`formal/shift_hold/`. Each was seen to fail on a bad input, as its run
record or header says. They stand in for targets that the sign-off command
does not measure and are not copies of its checks. The unit benches of the
codecs, the partition and the register port, BIST and clocking are in
`tests/` (`tests/ecc/run.sh`, `tests/way/run.sh`, `tests/periph/run.sh`).
The signoff command has shown no fault of its own so far, so there is no
`tool:` row.

## Documents

- `doc/specification.rst`: the design, its pipeline, floorplan, clocking, resets and test modes, with the main sizes derived.
- `doc/interface.rst`: every port and register, and what happens where requests meet.
- `doc/budgets.rst`: the port budgets of both levels and how they were derived.
- `doc/design_review.rst`: the review table.
- `doc/integration.rst`: how the chip places, feeds and tests the block.
- `doc/results.rst`: timing and IR results per level, mode and corner.
- `doc/models.rst`: what the Murphi models cover and found.
- `runs/`: run records (`runs/runs.rst` is the table; `runs/closure.rst` has this round of closure and the last sign-off runs of both levels, `runs/top-eco.rst` the ECO stage, `runs/hangs-and-scan.rst` the sequencer mends, the scan entry stages and the top layout of the present RTL), figures recorded by `signoff run --record` in `runs/signoff.csv`, and the layout pictures.
