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
straps), and the top's final layout (run E with the ECO stage's two rounds,
below) with the four partitions in two columns, two tag SRAMs at each end
of the spine, and the TopMetal1 and TopMetal2 straps.

**The design is not signed off.** The partition is: its whole sign-off
run ends SIGNOFF PASS in both power workloads, recorded again at commit
f67a6cc on the layout rebuilt from committed files (views equal to the
committed ones; setup +0.084 ns, hold +0.077 ns, DRC 0, IR 0.034%, mutants
24 of 30 and 17 of 20 by its own bench; `runs/hangs-and-scan.rst`).

The top's final layout, the last one that finished, is run E's routed
database (flow of commit fbc1238, with the stages up to the clock tree from
run D, flow of commit f0a8c3e) after the ECO stage's two rounds (`make
eco-top` and `make eco-slew-top`, flow of commit 43409d0), with the sources
of commit 715d9fd. `make top-final` now builds the top differently: the
flow to GDS and then one repair round, `make eco-closure-top` (commit
50809c2), which takes on the misses below (slew, load and fanout, the
stagger, flat timing and the top's IR share). On a rebuild from committed
files the base flow repeated run E's routing pass for pass; the repair
round's first run reached 0 routing violations before its antenna rounds
but had not finished them when this was written (`runs/top-closure.rst`),
so none of its figures stand here yet.
For the final layout, global routing ended with no overflow and detailed
routing at 42 violations; the first round's antenna rounds, with up to 64
passes each, took it to 6, and the second round (the scan port flops back
on their leaf nets, one clock cell on the flag path, 25 diodes for the
strict antenna deck, 100 nets routed again) to 0, with no net over the
antenna ratio. Its whole sign-off runs in both
power workloads (`signoff run signoff/l1d_top.toml -j 6 --record`, and the
same with the shift workload), recorded, end SIGNOFF OPEN with 30 checks
passing: slack in every mode and corner (setup +0.056 ns at slow in func,
capture and mbist, +1.682 ns at typical, +2.551 ns at fast, shift +1.879 ns
at slow; hold +0.042 ns at fast in func, capture and mbist, +0.080 ns in
shift), DRC 0, LVS, antennas, routing, grid, IR 0.353% at 86.11 mW
(workload) and 0.086% at 22.81 mW (shift), clocks (port skew 0.233 ns,
clock-pin slew 139 ps), crossings, equivalence, `rtl`, gatesim, mutants
(27 of 30 and 18 of 20 with the SRAM upset benches), coverage and the
bench goals. Open, in `signoff/pending`, is `electrical`: the 238 west and
east feedthrough ports, which have no buffer of the top's own since the
partitions stand at the core's edges, and five pins over their limits at
slow that no ECO round has repaired (the outer south tag SRAM's `A_MEN`
slew, 0.798 ns of 0.595 ns; the load on three of its outputs, up to
85.09 fF of 64 fF at `A_DOUT[21]`; a fanout of 9 of 8 at
`u_regs.inj_pos1[3]`).

The project's own checks of that layout: every flop a scan flop, the chain
trace (ten chains of 494 to 495 flops), the shift simulation at slow and
fast, the four-state reset check, memory BIST on the final netlists at slow
and fast, the hold-buffer area (0.78%), the floorplan (56.0%), TM2.bR, the
clock-pin slew and the strict antenna deck on the GDS (0 gates) pass, as
do the shift-mode proofs of `make formal-shift` on the RTL. Three fail and
are listed in `signoff/pending`: the static IR estimate at 1.25 times the required
rates (the top's own drop 1.19% on VDD and 1.01% on VSS in the function
workload, over 1% a level; both levels 1.38% and 1.56%, within 2%), flat timing of both levels (0 of 8 runs pass: setup
-0.161 ns at slow on the flag path from `u_way0/rd_odd_data[61]` to
`u_sequencer.line_flags[3]`, which sign-off through the partition's views
reads as met; hold -0.007 ns at fast on one SRAM data pin of `u_way0`; in
shift, hold -0.146 ns at fast and -0.092 ns at slow on `scan_out`, whose
flat reference is a `u_way0` SRAM clock pin 0.4 ns after the top's G0
flops), and the shift stagger (2.900 ns between G0 and G1 and 2.954 ns
between G2 and G3 at the fast corner, against 3 ns; the slow corner
passes). **Release 1.0 is not declared**: it waits for those, for a clean
`make signoff` from a clean checkout that ends (none has for the present
RTL), and for the release bars. The runs are in `runs/hangs-and-scan.rst`
and `runs/top-closure.rst`.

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
| top timing, every mode | met at slow and fast | setup +0.056 ns at slow in func, capture and mbist, +1.682 ns at typical, +2.551 ns at fast, shift +1.879 ns at slow; hold +0.042 ns at fast (func, capture and mbist), +0.080 ns in shift, +0.198 ns at slow; through the partition's views from sign-off's extraction | `signoff run signoff/l1d_top.toml -j 6 --record` and its shift workload on the final layout (run E with the ECO stage's two rounds, flow of commit 43409d0), with the partition of commit f67a6cc, SIGNOFF OPEN (`runs/hangs-and-scan.rst`) |
| flat timing of both levels, every mode | met at slow and fast | 0 of 8 runs pass: setup -0.161 ns at slow in func, capture and mbist (the flag path from `u_way0`, 3 endpoints), hold -0.007 ns at fast in the same modes (1 endpoint), shift hold -0.146 ns at fast and -0.092 ns at slow on `scan_out` (open) | `make flat-timing` on the final netlists of both levels and sign-off's parasitics of the run above |
| top DRC, LVS, grid, IR, antennas | clean, 0.8% | DRC 0, LVS, routing, grid and antennas pass; IR 0.353% at 86.11 mW (workload), 0.086% at 22.81 mW (shift); slew, load and fanout: 5 pins over at slow, 3 at typical, 2 at fast (open, row `l1d_top:electrical`) | `signoff run signoff/l1d_top.toml -j 6 --record` and its shift workload on the final layout (run E with the ECO stage's two rounds, flow of commit 43409d0), with the partition of commit f67a6cc, SIGNOFF OPEN (`runs/hangs-and-scan.rst`) |
| strict antenna deck on the top's GDS | no gate over 200 (220 may stand) | 0 gates (870 s) | `make antenna-strict-top` on the final GDS |
| static IR at 1.25 times the required rates | 2% for both levels, each rail (1% a level) | function: both levels VDD 1.38%, VSS 1.56%; the top alone 1.19% and 1.01%, over 1% a level (open, row `ir-scaled`), the partition 0.19% and 0.55%; shift: 0.24% and 0.32% (estimates, typical corner, bench activity, final layouts) | `make ir-scaled` |
| top routing | no overflow | run E (flow of commit fbc1238, its stages up to the tree from run D, flow of f0a8c3e): 0 overflows at global routing, detailed routing 39,260 violations to 42 after pass 21 (1 h 22 min on eight threads); the ECO stage's first round (three antenna rounds of up to 64 passes) to 6, its second round (100 nets routed again) to 0 after pass 53 (39 min), and its two antenna rounds to 0 | `runs/hangs-and-scan.rst` |
| scan chains | ten, within 2% | ten of 494 to 495 flops (0.20%), 4,941 flops in both levels, each beginning and ending on a G0 flop | `make scan-chains` on the final layouts of both levels |
| scan shift simulation | every chain shifts | all ten chains pass at slow and fast on the final netlists with delays from the flow's extraction, `scan_in` driven on the `clk` pin's falling edge and `scan_out` compared at its rising edge | `make scan-sim` |
| shift stagger | 3 ns at both corners | fast: 2.900 ns between G0 and G1 and 2.954 ns between G2 and G3 (open); slow: closest 4.106 ns (G4 to the next G0), widest two-step offset 19.145 ns of 20 | `make stagger` on sign-off's parasitics of the final top |
| utilization of the block | 54% | 56.0% on the final layout | `make layout-checks-top` |
| channels between partitions | at most 30 um | 19.74 um | `scripts/floorplan_metrics.tcl` |
| memory BIST on all 20 SRAMs | passes | passes on the final netlists of both levels with SDF at slow and fast (`make bist-sim`), in the bench's test=bist on the RTL and in the partition's gatesim at commit f67a6cc; fails on a stuck cell | `tb/run.sh`, the partition's sign-off runs, `make bist-sim` |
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
| `make eco-top`, `make eco-closure-top`, `make eco-slew-top` | the ECO stage on the routed top, each round a flow variant of its own, then the flow's finishing steps and GDS into `build/l1d_top/final.*`. Detailed routing in the stage runs up to 64 passes, then up to three antenna rounds and three rounds that route the nets of any violation left again. `make eco-closure-top` (in `make top-final`) is one round on the base flow's routed top with sign-off's extraction, the strict antenna deck and the scaled power table of the base layout (`make eco-inputs ECO_FROM=base`): the slew repair (scan port flops back on their leaf nets where that is nearer the mean clock, resizing and clock cells on the worst paths, buffers on load slews over 2 ns, diodes for the strict deck) and the closure repair of `flow/l1d_top/eco_closure.tcl` (macro pins within 10% of their slew or load limit, drivers over the fanout limit, the stagger's delay cells, paths from the partitions kept 0.3 ns clear and partition inputs 0.1 ns clear in hold, cell moves out of the top's IR hot spots). `make eco-top` followed by `make eco-slew-top` are the two rounds that made the previous final layout (antenna rounds alone, then the slew repair), outside `make top-final`. `ECO_REPAIR=electrical` and `ECO_REPAIR=1` stay in `eco.tcl` unused; `ECO_DRY_RUN=1` stops before routing |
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
- `runs/`: run records (`runs/runs.rst` is the table; `runs/closure.rst` has this round of closure and the last sign-off runs of both levels, `runs/top-eco.rst` the ECO stage, `runs/hangs-and-scan.rst` the sequencer mends, the scan entry stages and the top layout of the present RTL, `runs/top-closure.rst` the rebuild from committed files and the repair round), figures recorded by `signoff run --record` in `runs/signoff.csv`, and the layout pictures.
