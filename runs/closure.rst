Closure of both levels
======================

This record follows the closure work on both levels after the first full
pass (``runs/top-eco.rst``): correlation of the flow's estimates with
sign-off, the partition's output drivers, the top's repair before detailed
routing, port buffers, antennas, the stagger, the scan and register names,
mutants, the scaled IR analysis and the memory BIST on the final netlists.
Times are wall-clock on this machine.

Correlation
-----------

The top's flow had repaired setup to +0.004 ns at global routing, and
sign-off read -1.403 ns on the same design once routed. Two things were
missing from the flow's estimate. Sign-off scales the extracted capacitance
by 1.12 at the slow corner and 0.88 at the fast one, while the flow timed at
the platform's nominal values. And detailed routing's detours lengthen the
long nets: on the routed top of commit 0aab6ea, nets that global routing had
estimated at 100 fF or more came out of extraction 1.23 to 1.33 times as
large (below 20 fF, 0.87 times).

=====================  =======  =====================  ======================
estimate at global      nets    extraction / estimate  extraction / estimate
routing                         (median)               (sum)
=====================  =======  =====================  ======================
under 20 fF            16,255   0.85                   0.87
20 to 50 fF            5,329    0.98                   1.03
50 to 100 fF           2,926    1.04                   1.12
100 to 200 fF          1,559    1.21                   1.23
200 fF and more        491      1.28                   1.33
=====================  =======  =====================  ======================

``flow/common/rc.tcl`` (the flow's ``LAYER_PARASITICS_FILE``) now scales
the platform's layer and wire values per corner, and gives TopMetal1, which
the platform leaves at zero, its values from the technology LEF. The scale
was chosen on one database, the global-route database of that top, read
with each candidate against sign-off's reading of the same design routed:

==========================================  ===================================
wire values at the slow corner              worst setup slack, slow corner
==========================================  ===================================
platform's (the flow until now)             +0.004 ns (flow log)
capacitance 1.22, resistance 1.00           -0.984 ns
capacitance 1.30, resistance 1.10           -1.380 ns
capacitance 1.40, resistance 1.20           -1.879 ns
sign-off on the routed layout               -1.403 ns
==========================================  ===================================

The flow now takes 1.30 and 1.10 at the slow corner, 1.16 and 1.10 at the
typical one and 0.88 at the fast one, where more capacitance would only hide
hold misses. Typical was added to the flow's corners, since the tag SRAMs'
address pins have their tightest slew limit there (0.476 ns), and its scale
came after the review below (finding P3), so the layout of this record was
built with the typical corner at the platform's values. Repair at global
routing then runs with 30% slew and capacitance margins, 0.2 ns of setup
margin and 0.08 ns of hold margin.

Partition outputs
-----------------

The partition had been closed with 20 fF on every output, and the top's
extracted wires load its outputs with 100 to 420 fF (worst of the four
copies: flags 220 fF, ``bist_fail`` and ``scan_out`` 250 fF, read data
420 fF, feedthroughs 290 fF). ``rd_corr_ue`` reached the top at 1.36 ns of
slew. The partition's SDC now sets 0.25, 0.45 and 0.30 pF on those groups
(written into the budgets), and its flow ends each in a driver sized for
them. The rebuilt partition (commit 2cf30f8's flow) reads +0.17 ns in the
flow's final report, and its output diffusion areas in the abstract went
from single-strength drivers to 1.41 to 5.65 um2.

Scan connections and register names
-----------------------------------

Sign-off's equiv and rtl checks of the top failed on the eight partition
``scan_in`` pins, tied low in the RTL and joined to the chains by the flow,
and the rtl check failed on 72 store-buffer registers that synthesis had
packed as memories of its own word width (``be[0][0]`` to ``be[1][31]``).
Both are RTL changes after freeze, listed in the specification's change
list: the partitions' scan inputs take ``scan_in[7:0]`` in the RTL, and the
flow's scan stage starts chains 0 to 7 at those segments (ten chains of 491
to 492 flops, four lockup latches instead of eight); ``be`` and ``data`` are
packed arrays, so that every flop keeps its RTL name
(``u_pipeline.u_store_buffer.be[0..63]``, ``data[0..511]``). On a placed
top of that RTL, ``signoff run --only rtl`` found nothing unproved, and the
bench passed 16 of 16.

Mutants
-------

The survivors of both levels needed what the cache exists to survive:
words with four or more flipped bits, which no port sequence can store, and
SRAM address faults that no port shows. ``tests/inject`` binds a tap into
the kit's SRAM model and a reference decoder written from the
specification. The partition's bench writes 344 words of 1 to 8 flips into
the data and check SRAMs by physical row and compares flags, class and
corrected word with the reference, and sticks a cell in each SRAM during
BIST. The top's extra bench (``test=upsets``) flips 1 to 8 bits in data
words and 1 to 3 in tag entries by physical row, checks each stored
codeword before the flips and after the write-back, sticks cells during
BIST, and runs BIST with upsets in a neighbouring array.

==========  ==================  =================  ==================
level       all, before         all, after         control, after
==========  ==================  =================  ==================
partition   24 of 30            30 of 30           20 of 20
top         25 of 30            27 of 30           17 of 20
==========  ==================  =================  ==================

The runs were ``signoff run signoff/l1d_way.toml --only bench,mutants -j 4
--out build/mut-way`` and the same for the top, on commit 5a8c3fc with the
bench changes of commit ea6dbb6. Each new test was seen to fail once: old
partition survivors 4, 11, 12, 20, 25 and 27 fail it (for example "corrected
word ue 0, expected 1, weight 8"), a copy of the top's RTL with an even-data
address bit inverted fails the physical-row check, and wrong expectations of
the stuck-cell and tag tests fail. The top's survivors are a delay-line cell
and the shift clock gate (seen only in scan shift) and a tag SRAM
``A_BIST_MEN`` stuck at 1, which changes nothing in the kit's model. The
injection lives in extra benches only, since the design's bench may not
reach inside the design; by the design's bench alone, which is what binds at
a release, the scores stay 20 and 25 of 30 (row ``mutants-release`` in
``signoff/pending``).

Memory BIST on the final netlists
---------------------------------

Sign-off's gatesim of the top links the partitions as RTL, so
``make bist-sim`` (``scripts/bist_final_sim.sh``) runs the BIST through the
top's ports in Icarus on the top's final netlist with the partitions' final
netlists linked, each annotated with its own SDF from OpenSTA, late delays
at slow and early ones at fast. It passed on all 20 SRAMs at both corners
(``BIST_FAIL`` 0, every SRAM's pins saw exactly the March C- count), 24
minutes a corner, on the top layout of commit 0aab6ea and the partition
rebuilt this session. With bit 17 of row 300 of ``u_way2``'s odd data SRAM
stuck at 1 it ends ``BIST_FAIL 0x00000200`` and FAIL. Icarus drops 927 wire
delays into ports and tie cells (largest 0.78 ns at slow, into an ``acc_``
pin), none on the clock, BIST control or fail-flag paths.

Partial stores to one bank
--------------------------

``test=stream`` now also measures streams of partial stores to one bank:
501 accepted and 499 completed per 1000 cycles to different words, and 334
and 333 when every store goes to one word. It fails below 495 and 330, and
every store is checked by the write-back against the reference model. The
rate is stated in the interface as a limit of the single-port arrays.

Static IR at the required rates
-------------------------------

The specification signs off static IR at the required per-cycle rates rather
than on the bench's own workload (review case S5). ``make ir-scaled``
(``scripts/ir_scaled.sh``) runs ``test=workload`` and ``test=shift`` on the
final netlists of both levels in Verilator, with the kit's flops and latches
as plain nonblocking models and a SAIF of every net, and OpenROAD's
``report_power`` gives each instance's power at the typical corner in a
quiet, a hit and a fill window (flow SPEF, mode SDC). Each instance's power is
split into an idle part, a share per hit and a share per line fill with its
two bus beats, and taken to one access and a quarter fill a cycle, with the
pass-through bus toggling every cycle; PSM then solves each rail at 1.25 times
that power, the top fed at the five TopMetal2 taps of ``signoff/l1d_top.toml``
and the partition at its TopMetal1 pins. No stretch of ``test=workload`` is
idle (the only one without accesses holds the closing flush sweep), so a
net's idle rate is the least it showed in the three windows. Every figure
rests on the bench's activity and the kit's typical Liberty, so all are
estimates.

Run: ``make ir-scaled`` at commit ea6dbb6 with this script not yet committed,
on ``build/l1d_way/final.*`` (written 05:49) and ``build/l1d_top/final.*``
(02:38), 11 min 41 s on four threads. Windows: hits 2,700 cycles at 1.00 hits
a cycle, fills 26,300 cycles at 0.114 hits and 0.038 fills a cycle, shift
2,000 cycles at 40 ns with 0.45 to 0.47 toggles a scan flop and cycle.

========  ========  ====  ==============  =======  ======  ===================================
level     workload  rail  power (x1.25)   drop     drop    worst pin (um)
========  ========  ====  ==============  =======  ======  ===================================
l1d_way   function  VDD   47.3 mW         2.26 mV  0.19%   FILLER_104_1055/VDD (511.7, 597.2)
l1d_top   function  VDD   258.2 mW        10.6 mV  0.88%   FILLER_303_3407/VDD (1645.7, 1398.6)
both      function  VDD                            1.07%
l1d_way   function  VSS   47.3 mW         6.63 mV  0.55%   FILLER_79_2147/VSS (1035.6, 502.7)
l1d_top   function  VSS   258.2 mW        11.7 mV  0.98%   hold12886/VSS (1557.3, 162.7)
both      function  VSS                            1.53%
l1d_way   shift     VDD   5.3 mW          0.33 mV  0.03%   FILLER_79_1770/VDD (854.6, 499.0)
l1d_top   shift     VDD   41.0 mW         2.71 mV  0.23%   FILLER_303_3407/VDD (1645.7, 1398.6)
both      shift     VDD                            0.25%
l1d_way   shift     VSS   5.3 mW          1.85 mV  0.15%   FILLER_79_2147/VSS (1035.6, 502.7)
l1d_top   shift     VSS   41.0 mW         2.82 mV  0.23%   hold12881/VSS (1557.3, 155.2)
both      shift     VSS                            0.39%
========  ========  ====  ==============  =======  ======  ===================================

Every rail is within 1.00% a level (the specification's 0.8% at the
workload's own power) and 2% for both levels together. The top's functional
VSS drop, 0.98%, leaves 0.02% of its share. The partition is solved with its
copy of most power (u_way0, 37.8 mW at the rates; the bench's hit window
favours it); at the top each copy counts with its own (37.8, 30.9,
28.7 and 28.9 mW), and the top's own cells draw 80.2 mW. Energies: top 367 pJ
an idle cycle (with the bus), 134 pJ a hit, 310 pJ a fill; u_way0 50, 127 and
497 pJ.

The check fails where it should: with one tap a rail (the north-west one)
the top reads 5.77% on VDD and 5.88% on VSS and the run ends ``ir_scaled:
FAIL``; a missing database and a PSM log without its ``Percentage drop``
line fail as well.

Not covered: a way that serves every access (the bench spreads its hits over
the ways), corners other than typical, and the SRAMs beyond their Liberty
models. In shift each partition draws 4.2 mW here against 1.06 mW in its own
sign-off run, because here the chains carry the bench's scan data through the
partitions, whereas 214 of the partition's flop outputs do not toggle in
that run; sign-off's top shift run counted the partitions at 0 mW.

Top: repair before detailed routing, port buffers and antennas
---------------------------------------------------------------

The top was run again from synthesis on the RTL above with the correlated
estimates and margins, port buffers and antenna repair (the flow of commit
9c20625, which the later commits change only in comments, message numbers,
the typical corner's scale and the ECO stage's defaults; run in a worktree
of that commit into ``/var/cache/shuozhou/build/l1d_top_b`` on eight threads).

Port buffers. With ``DONT_BUFFER_PORTS`` 0 the flow's ``buffer_ports`` put
317 input and 336 output buffers on the ports; the 238 feedthrough ports,
whose nets the floorplan holds, and the clocks got none. The two rows kept
along the core's south edge in the strips beside the south tag SRAMs hold
about 180 such buffers, so most of the south ports' buffers stand in the
spine (finding P1 of the review below). The feedthrough ports still reach
partition pins with no buffer of the top's own, since the partitions abut
the core's edge and a buffer of the top's could stand only in the spine, so
sign-off's port-buffer item stays open for them.

Global routing. 17 overflows (Metal5 9, Metal4, Metal3 and TopMetal1 the
rest), all at the north corners of the inner south tag SRAM, against 28
before; the same settings without the port-buffer rows (a run of commit
6f59f86's RTL) ended with 76, 36 of them at the mouths of the channel
between the south tag SRAMs, which the placer had filled with 228 cells.
Repair at global routing, on the correlated estimates:

=============================================  =================  ==========
step                                           slow corner        endpoints
=============================================  =================  ==========
after the tree (placement estimates)           +0.155 ns          --
global routing, before repair                  -1.022 ns          66
after ``repair_design`` (103 buffers)          --                 --
after ``repair_timing`` (0.2 ns margin)        +0.064 ns          4 below margin
hold after repair (0.08 ns margin)             +0.080 ns          0
=============================================  =================  ==========

Antennas at global routing. The repair found 337 to 414 violations, put
235 to 286 jumpers in, then 250 to 368 diodes, and its incremental reroute
of the changed nets then ran for over 20 minutes without an end in two runs
(the maze router repeating its overflow iterations over the remaining
overflows; stack taken with gdb). It was stopped both times. Antenna repair
is now done after detailed routing only, three rounds: on the routed top of
commit 0aab6ea the same repair on detailed routes returned in 30 s with 632
diodes, so it does not meet that loop. A first try of the repair had also
stopped on a port net held from timing repair (ODB-0373): the held port
nets are released in a hook after global routing.

Detailed routing went down more slowly than on the top before (34,836 to 0
in 16 passes), and held for a while at the inner south tag SRAM's edges,
where the global-route overflows are. It reached 0 violations after its
last pass, 21, in 2 h 29 min on eight threads:

====  ==========  ====  ==========  ====  ==========
pass  violations  pass  violations  pass  violations
====  ==========  ====  ==========  ====  ==========
0     36,862      7     261         14    5
1     18,207      8     182         15    5
2     17,852      9     175         16    3
3     2,756       10    57          17    3
4     675         11    54          18    3
5     344         12    54          19    1
6     284         13    7           20    1
..                ..                21    0
====  ==========  ====  ==========  ====  ==========

After pass 5, 302 of the 344 were shorts and 42 spacing violations, 312 of
them in the 100 um squares along the inner south tag SRAM's west and east
edges up to its north corners (x 1,100 to 1,200 um and 1,500 to 1,600 um,
y 200 to 400 um; the SRAM spans x 1,142 to 1,559 um), none in the kept
rows.

The first antenna round then found 272 violations and put in 408 diodes
(in seconds), but the detailed routing that follows it in the flow started
over with 13,029 violations after its pass 0 (7 min 20 s) and had to go
through its passes again; two more rounds may follow. That routing was
still running when this record was written (1,888 violations in its pass
2 at 10:43 UTC) and ends with the session, so this top has no final
database. A call of ``setenv`` in the running process, to hold it to one
antenna round, did not take (``getenv`` still read 3), and the antenna rounds cost about as much as the first
routing. They belong in a separate, incremental step (the ECO stage's
pattern: diodes, then only the touched nets rerouted), or in the placement
before global routing, as the partition-edge diodes already are.

Sign-off, the stagger, flat timing and the scan simulation of this top have
therefore not run. The top's signed layout stays the one of commit 0aab6ea
(``runs/top-eco.rst``), and its rows in ``signoff/pending`` describe that
layout with what this round changed in the flow.

Global routing before detailed routing: three trials
----------------------------------------------------

The 17 overflows of run B come from the flow's repair at global routing,
which routes only the nets that it changed, incrementally. Three trials on
run B's databases, none of them in the landed flow:

- The repaired database (``5_1_grt.odb`` of run B) routed afresh with the
  same layers and reserves (a script outside the flow, two threads):
  3 overflows (Metal3 1, Metal5 1, the third at the same corner), all at
  the inner south tag SRAM's west corner. With the Metal3 reserve at 0.2
  instead of 0.3: 2. With TopMetal2 added as a signal layer: none, using
  496 of its 16,882 tracks; not taken, since the technology LEF gives
  TopMetal2 only a plain 2 um spacing and the kit's deck wants more beside
  the 10 um supply straps (TM2.bR), which detailed routing would not see.
- Run C (tree database of run B, the flow's global routing with a full
  second route in the hook after the repair, and the flow's antenna repair
  at global routing, six threads): the second route ended with 13
  overflows; the antenna repair then put in 251 diodes and its incremental
  reroute of 817 nets ran 13 rounds of about two minutes each without an
  end, as in the two runs before. Stopped after 25 minutes.
- Run E (the same tree database; in the hook after the repair, a diode
  beside each input pin that ``check_antennas`` names on the global
  routes, 534 diodes on 337 nets, then the cells legalized and the whole
  top routed again, not incrementally): 3 overflows (1 horizontal, 1
  vertical), and 161 nets still over the ratio on the global routes. But
  the second route, with no repair after it, left setup at -0.498 ns at the
  slow corner on the estimates (TNS -7.97 ns), where run B's repair had
  reached +0.064 ns: ``_26230_`` (``sg13g2_nand4_1``) now drives 189 fF at
  3.36 ns of slew on the store buffer's ``dfix_active`` path. A flow with
  this step needs the repair after the second route. Its detailed routing
  is recorded below.

Top routed to GDS: runs B2 and E
--------------------------------

Both runs start from run B's tree database (flow of commit 9c20625, RTL of
commit 145ced1; ``4_cts.odb`` in ``/var/cache/shuozhou/build/l1d_top_b``),
so they share its synthesis, placement, port buffers and clock tree.

Run B2 is run B's detailed routing again, with one antenna round instead
of three (eight threads). It went pass for pass as run B: 36,862
violations after pass 0, 0 after pass 21, 2 h 29 min. The antenna round
then found 272 nets and put in 408 diodes, and the routing after it went
from 13,029 violations to 45 to 68 over passes 11 to 21 (1 h 45 min), where
the flow's ``DETAILED_ROUTE_END_ITERATION`` of 21 stopped it with 58
violations (31 shorts, 23 spacing, 4 cut spacing on Metal3 to Metal5), 56
of them at x 1,300 to 1,400 um, y 200 to 300 um, over the inner south tag
SRAM's pin edge. 17 nets were still over the antenna ratio. Its GDS was
written, but with those shorts it was not signed off.

Run E changes only the hook after global routing
(``flow/l1d_top/antenna_repair.tcl``, six threads for global and detailed
routing). After the flow's repair the hook runs ``check_antennas`` on the
global routes, puts a diode beside each input pin that it names (534
diodes on 337 nets), legalizes, and routes the whole top again, not
incrementally:

==========================================  ===================  ===================
figure                                      run B2               run E
==========================================  ===================  ===================
global-route overflows before detailed      17                   3 (1 H, 1 V)
  routing
nets over the antenna ratio on the global   337 (not repaired)   161 after the 534
  routes                                                         diodes
setup at slow on the global-route           +0.064 ns            -0.498 ns (TNS
  estimates                                                      -7.97 ns)
detailed routing to 0 violations            21 passes,           12 passes,
                                            2 h 29 min (8 thr.)  1 h 46 min (6 thr.)
antenna round after detailed routing        272 nets, 408        140 nets, 191
                                            diodes               diodes
routing after the antenna round             58 violations left   0 after pass 10,
                                            after pass 21,       44 min
                                            1 h 45 min
nets over the ratio at the end              17                   7
==========================================  ===================  ===================

Run E's second global route came with no repair after it, and it lost the
repair's setup slack on the estimates: ``_26230_`` (``sg13g2_nand4_1``) on
the store buffer's ``dfix_active`` path now drives 189 fF at 3.36 ns of
slew. The repair belongs after the second route (the next run), where it
will change few nets. Run E's layout is the top's layout now
(``build/l1d_top`` points at it), and its sign-off figures are below. Its
synthesis, placement and tree ran on eight threads (run B) and its global
and detailed routing on six; ``make final-top`` runs on eight throughout,
and whether detailed routing repeats run E's result at eight threads has
not been tried. The committed flow (commit 6cbec8e) is run E's in content;
it differs from the worktrees that ran it only in comments, message
numbers and the SDC's shift budgets of the scan inputs, which the flow's
own runs do not read (they time the SDC's mode ``flow``).

Sign-off of run E's layout
--------------------------

``signoff run signoff/l1d_top.toml -j 9 --record`` on run E's GDS (whole
run, 41 min, DRC 2,429 s), recorded in ``runs/signoff.csv``: SIGNOFF FAIL,
27 checks pass, ``sdc`` fails, and ``slack``, ``electrical`` and
``antenna`` are open. DRC finds nothing; LVS, routing, grid, equivalence
(the partitions' ``scan_in`` pins and the store buffer's registers now pair
one to one), ``rtl``, crossings, clocks, gatesim 24 of 24, power and IR
pass.

=====================================  ============================  ============================
figure                                 layout of commit 0aab6ea      run E
=====================================  ============================  ============================
setup, slow corner                     -1.403 ns, 646 endpoints      -1.048 ns, 18 endpoints
output setup, slow corner              -1.547 ns (17 bus_vic_data)   -0.172 ns (2 of 440)
hold, worst mode and corner            -0.0004 ns (capture, fast)    +0.031 ns (shift, fast)
slew / capacitance pins over (slow)    76 / 112                      12 / 0
tag SRAM address slew at typical       0.640 ns of 0.476             within its limit
ports without a buffer of the top's    497                           238 (the feedthroughs)
nets over the antenna ratio            350                           7
equiv and rtl                          fail (scan_in, 72 registers)  pass
clock skew / port skew                 1.10 / 0.19 ns                0.864 / 0.173 ns
power (workload) / IR                  80.41 mW / 0.304%             81.71 mW / 0.325%
shift power (``--only power,ir``)      12.91 mW                      10.10 mW, IR passes
=====================================  ============================  ============================

The worst setup path is the net that the hook's second global route made
long, with no repair after it (``_26230_``, 189 fF); the 12 slew pins sit
on the same nets. The ``sdc`` check failed on the shift budgets of
``scan_in[0]`` and ``scan_in[1]``: the flow SDC timed the scan inputs of
chains 0 to 7 from their partition's clock pin, which the tree brings in
0.37 ns before the group's mean arrival, so the budget read 19.63 ns of
20. The SDC now counts them from the group's mean arrival
(``at_mean_arrival``), as every other budget; ``signoff run --only sdc``
on the same layout then passed (39 of 39 items, ``--out build/signoff/top-sdc-e``). The same reference pins had made both shift
runs of the flat timing crash (segmentation fault in ``sta``): in the flat
netlist a partition's clock pin is hierarchical. With the SDC change both
shift runs pass.

Own checks on run E's layout (logs in ``/var/cache/shuozhou/build/logs``):

- stagger: PASS, closest rising edges 3.114 ns at fast (G1-G2; G0-G1 now
  3.235 ns, against 2.940 before) and 3.275 ns at slow (G4 to G0's next
  edge), widest two-step offset 19.306 ns of 20 at slow.
- flat timing: 5 of 8 runs pass; setup -1.195 ns at slow in func, capture
  and mbist (the same path); hold passes everywhere (worst +0.010 ns).
- scan chains (10 of 491 to 492 flops, 0.20%), scan mux check, scan shift
  simulation at slow and fast, reset X-check: pass.
- hold buffers 0.53% (150 cells), utilization 55.9% with channels within
  30 um, TM2.bR, clock-pin slew in 12 mode and corner pairs: pass.
- strict antenna deck: 26 gates over (834 before), 11 within the ratio of
  220 that may stand, worst 1,079.6.
- memory BIST on the final netlists (``make bist-sim``: run E's top
  netlist with the partitions' final netlists, SDF at slow and fast): all
  20 SRAMs pass at both corners.
- scaled static IR (``make ir-scaled``, estimates at the typical corner
  on the bench's activity, 1.25 times the required rates): function VDD
  1.01% and VSS 1.32% for both levels together (top 0.83% and 0.76%,
  partition 0.19% and 0.55%), shift 0.18% and 0.28%; PASS.

ECO on run E's layout
~~~~~~~~~~~~~~~~~~~~~

``make eco-top ECO_REPAIR=1 ECO_HOLD_MARGIN=0.02`` with run E's sign-off
parasitics, into a copy of its folder (``l1d_top_e2``, four threads): no
port or SRAM-pin buffers, no stagger cell. In mode func the repair went
from -1.048 ns setup (TNS -14.88 ns) to +0.054 ns and hold +0.024 ns on
its own timing, changing 113 cells; 195 nets lost their wires. Detailed
routing of them went 2,912, 489, 20, 7, 7 to 0 violations in five passes;
its antenna round found 11 nets and put in 15 diodes, and the routing
after it went 912, 72, 60, 40 to 0 (the stage took 1 h 20 min in all), with
no net over the antenna ratio left. The flow's extraction of the result
read +0.054 ns setup and +0.024 ns hold.

Sign-off on that layout, every check but DRC
(``signoff run signoff/l1d_top.toml -D layout=.../l1d_top_e2 --only ...
--out build/signoff/top-e2-nodrc``, not recorded):

=====================================  ====================  =========================
figure                                 run E                 run E with the ECO
=====================================  ====================  =========================
setup, slow corner                     -1.048 ns, 18 ends    -0.434 ns, 17 ends (TNS
                                                             -3.38 ns), worst
                                                             ``u_pipeline.s3[31]`` to
                                                             ``store_buffer.data[156]``
output setup, slow corner              -0.172 ns, 2          -0.005 ns, 1
slew pins over (slow)                  12                    37 (worst ``_26233_/A``
                                                             3.841 ns)
capacitance pins over                  0                     3 (``fanout15505`` 532 fF
                                                             of 300), every corner
nets over the antenna ratio            7                     0
=====================================  ====================  =========================

So the ECO took setup and antennas most of the way, but sign-off's
extraction of the rerouted nets reads 0.49 ns worse than the stage's own
(the new ``fanout`` buffers drive wires that detour round the inner south
tag SRAM's corner), and slew and capacitance got worse. It is not the top's
layout; the ECO stage's defaults are unchanged. The repair belongs before
detailed routing, after the hook's second global route.

Repair after the second global route (runs F and G)
---------------------------------------------------

Run E's worst setup path started at a net that the hook's second global
route had made long. ``_26502_`` (``sg13g2_nand4_1``) and its load
``_26504_`` stand about 320 um apart. The flow's repair saw the first
route, and the hook then routed the whole top again with its diodes and
did no repair after it. Read on run E's global-route database with the
flow's wire values, the net carried 170 fF there, and sign-off extracted
249 fF from the routed layout (4.39 ns of slew, and the 12 slew pins sat on
such nets):

.. code-block:: text

   _26499_/Y (sg13g2_a221oi_1)       4.0 fF   0.200 ns   5.990
   _26502_/Y (sg13g2_nand4_1)      248.8 fF   4.394 ns   9.496
   _26504_/Y (sg13g2_nand3_1)        3.6 fF   0.558 ns   9.999
   ...
   u_pipeline.u_store_buffer.data[226]$_DFFE_PP_/D          11.240
   slack (VIOLATED)                                         -1.048

The hook (``flow/l1d_top/antenna_repair.tcl``) now repairs design rules
and timing on the new routes, as the flow does after its first route:
``repair_design``, legalization with an incremental route, then
``repair_timing`` with the flow's margins and another incremental route.
The port nets are held from this repair as from the first one and released
again for the antenna round after detailed routing. The first two runs of
the new hook stopped in ``repair_design`` with ``[ERROR EST-0104]
inconsistent parasitics state``: the diodes, added after the flow's last
estimate, leave their nets marked for a new estimate, and neither the new
global route, its estimate nor an incremental route clears the marks. A
trial on run E's global-route database with one diode added showed the
error after an incremental route and none after an estimate from placement,
so the hook estimates from placement and then from the global routes
before the repair.

Runs F and G both started from synthesis at the committed flow, on eight
threads to the tree. Their tree database (``4_cts.odb``) is identical byte
for byte to run E's, whose stages to the tree ran in run B, so the stages
to the tree repeat exactly at eight threads. Run F keeps the flow's margins
(30% slew and capacitance, 0.2 ns setup, 0.08 ns hold). Run G, from a copy
of run F's tree on six threads, took 50% slew and capacitance margins and
0.35 ns of setup margin at global routing.

=======================================  ==================  ==================  ==================
after the hook (flow's estimate, slow)   run E               run F               run G
=======================================  ==================  ==================  ==================
worst setup slack                        -0.498 ns           +0.124 ns           +0.190 ns
worst hold slack                         -0.012 ns           +0.081 ns           +0.081 ns
buffers added by ``repair_design``       none                65 in 52 nets       82 in 81 nets
setup repair (buffers, resized)          none                2, 10               7, 10
hold buffers                             none                23                  26
largest legalization move                none                23.9 um             237.7 um
overflow after the second route          3                   3                   14
=======================================  ==================  ==================  ==================

Run G's wider margins moved a repair buffer 237.7 um and left 14 overflows,
and its detailed routing ran a pass behind run F's (16,857 violations after
pass 2, against run F's 17,499). Run G was stopped there once run F's
routing converged as run E's had, to give run F's routing and sign-off the
machine.

Run F's detailed routing on eight threads went from 36,742 violations after
pass 0 to 752 after pass 4, as run E's had, but then more slowly (294, 182,
143, 143, 118, 36, 6, 5, 5, 1, 1) and reached 0 after pass 16, in 2 h 20 min
(run E: pass 12 on six threads, 1 h 46 min). The slow passes worked on
shorts among the south port nets (``bus_vic_addr``, ``bus_snp_addr``) and
the supply straps beside the inner south tag SRAMs, where 126 of the 294
violations of pass 5 lay, and on two spots in the spine. The antenna round
after it found 135 nets and put in 173 diodes (run E: 140 and 191), and its
routing went 6,911, 711, 646, 155, 79, 49 and 49 in its first seven passes,
slower than run E's (0 after pass 10). Its pass 7 had run for more than
five minutes on the 49 shorts (15 on Metal5, 12 on Metal2, 11 on Metal3)
when the run was stopped to close this round, so run F has no final layout
and no sign-off run yet. Its global-route database stands, and the
next run starts there with the same flow: detailed routing to the end, the
ECO stage, a whole recorded sign-off run and the own checks.

Partition sign-off
------------------

``signoff run signoff/l1d_way.toml -j 4 --record`` on the rebuilt partition
(its flow at commit 2cf30f8, bench and mutants of commit ea6dbb6) ended
SIGNOFF PASS in 61 minutes, 29 checks passed (DRC 3,630 s). The first run of
the same layout was stopped after 17 minutes, because it had read
``signoff/pending`` before the mutants row was removed.

======================  =========================  =========================
figure                  before (commit d4989a4)    after
======================  =========================  =========================
setup, slow             +0.025 ns                  +0.108 ns
hold, slow / fast       +0.032 / +0.072 ns         +0.076 / +0.142 ns
cell area               106,436 um2                110,063 um2
power (workload)        9.32 mW                    9.79 mW
IR drop (workload)      0.033%                     0.034%
shift power, IR drop    1.06 mW, 0.0073%           2.99 mW, 0.025%
mutants (all, control)  24 / 17 of 30 / 20         30 / 20
verdict                 SIGNOFF OPEN               SIGNOFF PASS
======================  =========================  =========================

The shift figures are ``-D variant=shift -D run=shift -D "period=
+period_ns=40.0" --only power,ir -j 4``. The worst setup path now runs from
the even check SRAM's read port into its pin register:

.. code-block:: text

   u_even_check.u_macro/A_CLK            0.9479 ^
   u_even_check.u_macro/A_DOUT[2]  6.6132  7.5611 ^  (RM_IHPSG13_1P_512x16_c2_bm_bist)
   wire3489/X .. wire3258/X        0.9256  8.4867 ^  (four sg13g2_buf_2)
   _10266_/Y                       0.2063  8.6931 ^  (sg13g2_nor2b_1)
   even_check_q[2]$_SDFF_PP0_/D            8.6934    required 8.8012 (setup 0.3450)
                                                      slack +0.1078

Own checks on the partition: hold buffers 1.94% of cell area (129 cells),
TM2.bR (no TopMetal2), clock-pin slew in 12 mode and corner pairs, the scan
mux check and the shift-hold proofs pass. The strict antenna deck
(``make antenna-strict-way``) finds 2 gates at a ratio of 230.8 on Metal4 to
TopMetal2, which the flow's and sign-off's antenna checks pass; they are
open (row ``antenna-strict-way``).

Clock skew of the top
---------------------

Sign-off reads 1.10 ns of clock skew on the present top, where its port
skew is 0.19 ns. ``report_clock_skew -setup`` on that layout with sign-off's
slow parasitics (func mode, OpenROAD, this round) names the pair: a top flop
(``u_pipeline.acc_odd_wdata[37]``, clock at 2.720 ns) launching into
``u_way2/clk`` (1.508 ns), less 0.074 ns of common path. The partition's
clock pin counts as its registers' pin there, but its flops sit behind its
own tree, 0.96 ns at the slow corner by its sign-off run, so they see the
clock at about 2.5 ns, level with the top's flops (mean 2.53 ns). The group
trees bring the partitions' pins in early on purpose, and the figure is that
insertion delay, not a spread between registers. Among the top's own
clocked cells the spread is 0.74 ns (rise), from a lockup latch on the
partition clock net (``scan_lockup_5``, 1.92 ns) to another
(``scan_lockup_2``, 2.66 ns).

Review of the port-buffer change
--------------------------------

The floorplan change (rows kept along the south strips, port buffers) had
a review of its own, in *Shuozhou-L1D design review*, section "Review of the
port-buffer change" (findings P1 to P6). It found the rows too short for
the south ports' buffers (P1, open), measured the Metal2 load that the rows
add where the pins' wires cross (P2, no violation there after pass 5), and
led to the typical corner's scale (P3), the ECO's stagger default (P4) and
unique message numbers. P5 (feedthrough nets released for antenna repair)
and P6 (``reg_rst_n``'s buffer in the spine) are open.

Hand-off files and pictures
---------------------------

The partition's LEF now carries antenna data (289 input gate areas, 584
diffusion areas, ``scripts/abstract_antenna.tcl``), and its LEF and Liberty
are committed in ``views/`` with ``[[rebuilt]]`` entries. ``make handoff``
collects netlists, GDS, views, SPEF per corner and SDC per mode with a
manifest (2 min 16 s on the layouts of this session's start), and
*Shuozhou-L1D integration* describes how the chip places and feeds the
block. ``runs/l1d_way_final.png`` is the rebuilt partition and
``runs/l1d_top_final.png`` the top's present layout (commit 0aab6ea), both
without fillers (``make pictures-final``).

Not done in this round
----------------------

- The top is not signed off. Run E's layout misses setup by 1.048 ns on
  18 endpoints and output setup by 0.172 ns on 2, has 12 slew pins and 7
  antenna nets over, and its 238 feedthrough ports have no buffer of the
  top's own (rows in ``signoff/pending``). The flow now repairs after the
  hook's second global route (run F above), and run F's layout still needs
  its antenna round's routing, the ECO stage and a whole sign-off run.
- No overflow before detailed routing is not met (3 overflows).
- The first attempt at the partition's strict antenna deck (2 gates at a
  ratio of 230.8) has not been made; a repair margin in its flow would
  rebuild and re-sign the partition.
- The store buffer still takes the syndrome flags into its data registers;
  in flat timing that group reads -0.281 ns at slow on run E's layout.
- The design's own bench catches 27 of 30 mutants at the top (90%) and
  20 of 30 at the partition; the upset benches count only outside a
  release (``mutants-release``).
- Release 1.0 (``signoff run --release`` and a timed ``make signoff`` from
  a clean checkout) waits for both levels to pass. The top's flow from an
  empty build now needs about 3 h 20 min to its GDS (run B's synthesis to
  tree 13 min, run E's global routing 30 min and detailed routing 2 h 37
  min on six threads), so ``make signoff`` runs the partition's
  sign-off beside it and the top's two workloads side by side.

Edge strips for the feedthrough ports' buffers (trial H)
--------------------------------------------------------

Sign-off's electrical check asks for a buffer of the block's own at each
switching port, and the 238 ``ls_`` and ``rp_`` feedthrough ports have
none, because the partitions stand at the core's west and east edges. Trial
H (branch ``edge-strips`` of the repository, commits 084ee9f to 1c3168f;
not in the flow of ``main``) moves the core's west and east edges to
0.96 um from the die's edge and the partitions 0.96 um further in, so that
a strip of rows about 7.7 um wide lies between the die's edge and each
partition column, and keeps the flow's port buffers on those ports. It
started from run F's synthesis, on six threads, and its changes were read
by a reviewer with no part in them (*Shuozhou-L1D design review*, section
"Review of the edge-strip change (trial H)", rows E1 to E10).

What the trials showed, step by step:

- The grid generator drew no supply strap pair at the east strip at first.
  It takes an offset beyond one pitch modulo the pitch, draws a repeat only
  where the whole pair fits in the core, and dropped a TopMetal1 strap
  2.7 um from a partition's obstruction (kept at 3.4 um); a strap 1.26 um
  from the die's edge failed to join the rails level with the load/store
  pins (PDN-0178 over the pins' heights). A TopMetal1 pair 2 um wide, with
  the pitch set to the core's width, then fed both strips.
- With the partitions 2.88 um further in (the first trial), a spine strap
  stood 1.68 um from a partition and was drawn only in the channel; the
  partitions now move 0.96 um and the spine's straps stay where run F has
  them.
- With the strips open during global placement, spine cells followed the
  port buffers to the east edge, and legalization failed on a register-port
  flop left over a partition (DPL-0036). The strips are now placement
  keep-outs until the port buffers are put there before legalization.
  ``make check-top``'s new feedthrough check then passes on the placed top
  (238 ports, 264 buffers in the strips, the first buffer at most 108.1 um
  from its pin) and fails on run F's (238 ports without a buffer).
- Global routing of the tree database read 13,460,420 Metal2 tracks where
  run F reads 160,911: the partitions' new place left 1.44 um of a gcell
  column free at the east partitions' spine edge, and the region reserves,
  taken from whole gcells, drove 616 gcells below zero (GRT-0114), so that
  routes crossed the partitions. With the reserves on whole gcells clear of
  the partitions the tracks read 155,630.
- The first global route still ended with 6,958 overflows (run F: 17), on
  gcells of no capacity over the south partitions, in the south margin and
  in the strips. The port buffers stand up to 108 um from their pins'
  heights, since the outer-edge pins are 0.42 um apart and a strip row holds
  four ``sg13g2_buf_1``, and the TopMetal1 pair's via stack at every rail
  leaves the strips no vertical track on Metal2 and Metal4, so those nets
  (``net3814`` from its buffer at y 326.6 um to its partition pin at
  y 242.6 um) and south port nets that followed them were sent across the
  partitions.
- A Metal2 pair joined to the rails by Via1 alone was drawn in both strips
  with no grid error, but legalization then failed on 22 ``sg13g2_buf_8``
  repair buffers of the feedthrough trees (6.24 um wide, the whole free
  span of a strip row beside the straps).

The trial is not taken into the flow, and run F keeps no buffers on those
ports. What it leaves for the next attempt: the strips need more width for
vertical wires and for the trees' repair buffers (or the trees another
driver than a repair chain of ``sg13g2_buf_8``), and the port buffers
should be placed in pin order with the load/store pins spread over their
partition's edge.

Run F to its layout
-------------------

Run F's global-route database (flow of commit 82af57d, repair after the
hook's second global route) was routed in detail again on eight threads,
with the flow's antenna round left to the ECO stage (commit eae04f3,
``SKIP_ANTENNA_REPAIR_POST_DRT``), so that the detailed routes before any
diode are saved. The routing repeated the first attempt's pass by pass
(36,742, 18,531, 17,499, 2,773, 752, 294, 182, 143, 143, 118, 36, 6, 5, 5,
1, 1 and 0 violations after pass 16) in 2 h 25 min. The ECO stage without
timing repair (``make eco-top ECO_REPAIR=0``, now with up to three antenna
rounds) then took 34 min:

=====  ==============  ======  ==============================================
round  nets over       diodes  detailed routing, violations after each pass
=====  ==============  ======  ==============================================
1      135             173     4,523, 306, 242, 42, 14, 12, 12, 0 (19 min)
2      2               17      433, 37, 31, 0 (5 min)
3      1               1       317, 37, 19, 0 (7 min)
end    0               191
=====  ==============  ======  ==============================================

Sign-off's layout checks without DRC on that layout
(``--only parasitics,slack,electrical,antenna``, not recorded, 2 min) read
setup +0.097 ns and hold +0.036 ns over every mode and corner and no
antenna net; they failed only on the rows ``l1d_top:slack`` and
``l1d_top:antenna`` that ``signoff/pending`` still held, which were then
removed. Electrical stays open: 4 slew pins over at slow in every mode on
two nets (``_24956_/Y`` to ``_24959_/B1`` at 2.634 ns and ``_24950_/Y`` to
``_24952_/B1`` at 2.525 ns, of 2.507 ns) and the 238 feedthrough ports
without a buffer of the top's own.

=====================================  ====================  ====================
figure                                 run E                 run F
=====================================  ====================  ====================
setup, worst over modes and corners    -1.048 ns             +0.097 ns
hold, worst                            +0.031 ns             +0.036 ns
slew pins over (slow)                  12                    4
nets over the antenna ratio            7                     0
feedthrough ports without a buffer     238                   238
flat timing (runs passing of 8)        5, setup -1.195 ns    5, setup -0.279 ns
=====================================  ====================  ====================

A second ECO, to mend the two slew nets on sign-off's parasitics of run F
(``ECO_REPAIR=1`` with no margins, on a copy of the layout), was stopped
before routing: its own timing read hold -0.231 ns in mode func where
sign-off reads +0.036 ns in every mode, so its hold repair added 37 buffers
that sign-off does not ask for, and ``repair_design`` found 4 fanout
violations that sign-off does not count (antenna diodes are not fanout
there). The stage's timing and sign-off's disagree on hold, which is open
(row ``eco-repair``).

Own checks on run F's layout, with the parasitics of the sign-off run
above for flat timing:

- stagger: PASS, closest rising edges 3.114 ns at fast (G1 to G2) and
  3.308 ns at slow.
- flat timing: FAIL, 5 of 8 runs pass. Setup -0.279 ns at slow in func,
  capture and mbist, 5 endpoints in the syndrome-flag group (scan group
  -0.025 ns); hold passes everywhere (worst +0.015 ns, capture and shift at
  fast); shift passes at both corners.
- scan chains (10 of 491 to 492 flops, 0.20%), scan-mux check, scan shift
  simulation at slow and fast, reset X-check: PASS.
- hold buffers 0.62% (173 cells), utilization 56.0% with channels within
  30 um, TM2.bR, clock-pin slew in 12 mode and corner pairs: PASS.
- memory BIST on the final netlists (``make bist-sim``: run F's top
  netlist with the partitions' final netlists, SDF at slow and fast): all
  20 SRAMs pass at both corners.
- scaled static IR (``make ir-scaled``, estimates at the typical corner on
  the bench's activity, 1.25 times the required rates): function VDD 1.01%
  and VSS 1.36% for both levels together (top 0.82% and 0.81%, partition
  0.19% and 0.55%), shift 0.18% and 0.29%; PASS.
- shift workload (``--only power,ir``, ``build/signoff/l1d_top-shift``):
  10.11 mW, IR 0.056% on VDD and 0.044% on VSS.
