Top sign-off and ECO
====================

This record follows the routed top from its first sign-off run to the ECO
stage on the routed database (``make eco-top``, ``flow/l1d_top/eco.tcl``)
and the sign-off runs after it. Times are wall-clock on this machine.

Inputs
------

- Routed top: the flow of commit 43bb12e, global routing from commit
  79da2b8, detailed routing to 0 violations after pass 15
  (``runs/top-routing.rst``).
- Partition: ``build/l1d_way/final.gds`` as written by ``make final-way``
  (its flow of commit d4989a4). Its own sign-off run on that GDS
  (``signoff run signoff/l1d_way.toml -j 4 --record``, this session)
  ends SIGNOFF OPEN: 27 checks pass, mutants open (``signoff/pending``),
  DRC 0 in 3,090 s. ``levels`` and the top's LVS of the partition rest on
  that run.

Sign-off of the routed top before the ECO
-----------------------------------------

``signoff run signoff/l1d_top.toml -D layout=build/l1d_top_pre -j 6
--record --out build/signoff/l1d_top-pre``, on a copy of that layout: every
check ran, in every mode, in 42 minutes (DRC 2,535 s). SIGNOFF FAIL: 20
passed; failed equiv, rtl, grid, antenna, ir, lvs, slack, electrical;
open mutants (25 of 30, listed) and levels (the partition's run is OPEN).

- Pass: lock, design, bench, coverage, gatesim (24 of 24, with the bench
  of commit 246fc37), size, structure, crossings (with the scan_out entry
  of commit ab75961), placement, macros, routing, power (80.41 mW, test=workload
  at typ), DRC (3 of 3; the partitions and SRAMs as black boxes, density
  not checked), corners, parasitics, clocks, sdc, constrained, exceptions,
  goals (999 hits per kcycle, 4 and 7 cycles).
- slack: setup -1.403 ns at slow in func, capture and mbist (646 of 7,811
  endpoints, TNS -316.2 ns), worst from ``u_way1/rd_corr_ue`` (216 fF at
  1.36 ns slew out of the partition) through single-strength gates
  driving 70 to 180 fF of routed wire into
  ``u_pipeline.u_store_buffer.data[3][27]``; output setup -1.547 ns on 17
  ``bus_vic_data`` outputs (an ``o21ai_1`` driving 245 fF at 3.6 ns slew
  towards the pins under the south tag SRAM); hold -0.0004 ns at fast in
  capture (``icf_in_bus[79]`` into its pin register). The flow's
  global-route estimate had read +0.004 ns: the detailed router's detours
  round the congested spine are not in it.
- electrical: slew 76 pins and capacitance 112 pins over at slow, tag SRAM
  address slew at typ (0.640 ns of 0.476) and fast (0.385 of 0.38), and
  497 switching ports with no port buffer.
- antenna: 350 nets, worst ratio 360.91 of 200 (Metal4, tag SRAM pin
  registers); no antenna repair at the top.
- grid, lvs, ir: the two VSS pin shapes below (LVS: VSS in three pieces;
  IR: VSS not in one piece, VDD 0.20%).
- equiv and rtl: the partitions' eight scan_in pins; rtl also 72 store
  buffer registers named in synthesis's packing (``signoff/pending``).

ECO stage
---------

What each step does and why:

- Channel supply pins. The grid generator made the TopMetal2 straps into
  port pins (``-pins TopMetal2``). The trim after the grid removed the
  extra VSS strap in the partition channel but left its pin shapes, two
  VSS pieces (x 10 to 1104 um and 1640 to 2692 um, y 901 to 911 um) with
  no metal under them. They were the two TopMetal2 shapes that sign-off's
  grid check read as cut off, the third VSS piece in LVS, the reason the
  VSS drop analysis could not run, and the two TM2.bR places (4.66 um from
  the VDD strap at y 886 to 896 um) of ``scripts/tm2_spacing.py``.
  ``flow/l1d_top/channel_trim.tcl`` now removes them too, in the flow
  (``pdn_trim.tcl``) and in the ECO on databases made before.
- Port buffers. Sign-off asks for a buffer or pad at every switching
  port, and the flow had none (``DONT_BUFFER_PORTS``; the south pins
  stand in strips without rows). The ECO puts an ``sg13g2_buf_4`` on each
  switching port that reaches logic, at the nearest row, and releases its
  nets for repair: 372 buffers. The 238 load/store and register ports on
  the west and east edges reach only partition pins (the partitions'
  feedthroughs with their own port buffers) and the partitions abut the
  core's edge there, so they keep no buffer of the top's own (open).
- Stagger. ``scripts/stagger.tcl`` on the routed top read group 1's rising
  edge 2.940 ns after group 0's at the fast corner (3.0 ns needed; groups
  1 to 4 were 3.03 to 3.14 ns apart, and the wrap from group 4 to the next
  period's group 0 4.251 ns at slow). One more ``sg13g2_dlygate4sd3_1``
  between group 0's tap and the line's first cell moves groups 1 to 4
  later together (``ECO_STAGGER_CELLS``). The cell is a buffer in function,
  so the netlist stays equivalent.
- Slew and capacitance: ``repair_design`` with 20% margins on sign-off's
  parasitics (150 slew and 247 capacitance misses found, 37 cells resized,
  85 buffers in 331 nets), then an ``sg13g2_buf_4`` beside each tag SRAM
  input slower than 0.55 ns at the slow corner (31), since their limit at
  the typical corner (0.476 ns), which the flow does not load, was missed
  by 0.64 ns.
- Timing in func mode with sign-off's parasitics of the routed top (its
  SPEF per corner: the flow's extraction with capacitance scaled by 1.12
  at slow and 0.88 at fast): setup -1.537 ns (TNS -318.8 ns) before,
  -0.634 ns (TNS -3.0 ns, 6 endpoints, worst ``bus_vic_data[42]``) after
  ``repair_timing -setup`` (85 cells upsized, 13 pin swaps; rebuffering
  failed on the partition outputs, RSZ-0075); hold: 98 endpoints, 99
  buffers, worst -0.082 to +0.050 ns with the 0.05 ns margin. New nets
  have no parasitics in that session (EST-0027), so these figures are
  estimates for the nets that the ECO made.
- 693 cells added, resized or moved (legalized with the others locked:
  average 3.4 um, at most 262 um), 1,375 nets without wires, routed again
  globally and in detail.

Detailed routing of the ECO (``make eco-top``, repair on, eight threads)
did not converge: 68,894 violations after pass 0 (20 minutes), then 33,784,
28,534 and 24,681 after pass 3, 14 minutes a pass, mostly shorts on
Metal4, Metal5 and TopMetal1 (5,072, 9,203 and 4,189 after pass 3). The
routed top's own first route had gone 34,836, 17,201, 16,185, 2,358. The
run was stopped after pass 4 began; at that rate ten passes would have
left thousands. The cause was not isolated. Two differences from the
flow's own routing are known: the ECO's global routing ran without the
flow's layer and region reserves (``routing.tcl``, ``routing_regions.tcl``
are not sourced there), and the 372 port buffers' nets run from the south
pins, under the south tag SRAM, to rows 130 to 300 um north of them. The
log is kept outside the repository; the figures above are read from it.

The layout is therefore the routed top with only the channel's pin shapes
taken off: ``make eco-top ECO_REPAIR=0`` (the default, and what ``make
signoff`` runs) keeps every cell and wire, writes the variant's
``5_route.odb`` and goes through the flow's finishing steps and GDS (about
two minutes). ``scripts/tm2_spacing.py`` on that GDS passes (60 TopMetal2
polygons wider than 5 um, none within 5 um over 50 um).

A second ECO run (the ECO stage as committed in 680e362, in its own flow
variant: global routing with the flow's reserves sourced, no port buffers,
six threads) changed 238 cells and 562 nets, with the same repair figures
(setup -0.634 ns, TNS -3.2 ns; hold +0.003 ns) and the SRAM-pin buffers.
Its detailed routing went 18,070, 1,772, 1,477, 169, 109, 98, 95 and 95
violations in passes 0 to 7, four minutes a pass from pass 3, all shorts
and spacing on Metal4 and Metal5 at x 1,524 to 1,578 um, y 170 to 285 um,
beside the pins of tag SRAM ``g_way[1]``, where the SRAM-pin buffers
stand in the two rows between that SRAM and the spine's rows. It was
stopped there. So the reserves, not the repair's size, had held the first
attempt back, and the SRAM-pin buffers hold this one. A third run without
them (``ECO_SRAM_SLEW=100``, ten threads; 206 cells and 502 nets, the
same repair figures) went 18,657, 1,626, 1,364, 145 and 50 violations in
passes 0 to 4 (31 shorts on Metal5); pass 5 reached 70% with 44 and then
ran on for over 30 minutes without finishing, on three to four threads,
and the run was stopped there. Its layout is not the one below, and no
sign-off run has judged it.

Sign-off of the final top
-------------------------

``signoff run signoff/l1d_top.toml -j 8 --record`` on the layout from
``make eco-top ECO_REPAIR=0``: every check in every mode, 50 minutes
(DRC 3,049 s). SIGNOFF FAIL: 23 passed; failed equiv, rtl, antenna, slack,
electrical (each with its row in ``signoff/pending``, which the run read
before those rows were written); open mutants and levels.

- grid passes, LVS passes (122,938 instances; the partitions through their
  own run), IR 0.304% on VDD and 0.276% on VSS (functional workload, five
  feed points a rail), DRC 0 of 862 rules.
- Timing, figures of the run: setup -1.403 ns (func, capture and mbist at
  slow), output setup -1.547 ns, hold +0.137 ns at slow, +0.002 ns at fast
  in func and -0.0004 ns in capture, shift +0.253 ns slow and +0.037 ns
  fast; clock skew 1.10 ns, port skew 0.19 ns; slew, capacitance, port
  buffers and antennas as before the trim (the wires did not change).
- Shift workload: ``signoff run signoff/l1d_top.toml -D variant=shift -D
  run=shift -D "period= +period_ns=40.0" --only power,ir -j 3 --out
  build/signoff/top-shift-power``: 12.91 mW, IR 0.062% on VDD and 0.054%
  on VSS. The partition's shift workload on its present GDS, the same way
  (``build/signoff/way-shift-power``): 1.06 mW, both checks pass.

Own checks on the final top (``make layout-checks-top scan-chains
scan-check-top reset-xcheck scan-sim``): hold buffers 0.62% of cell area,
utilization 55.0% with channels within 30 um, TM2.bR and clock-pin slew
(12 mode and corner pairs) pass; ten chains of 491 to 492 flops (0.20%);
every flop a scan flop on ``scan_en``; ten control outputs known after
reset; the scan shift simulation passes at slow and fast. ``make
antenna-strict-top`` on the GDS before the trim (same wires): 834 gates
over the strict deck's limits, 124 of them within a ratio of 220, worst
5,690.9 through TopMetal1 (1,080 s, four threads).

Flat timing (``make flat-timing``: both levels' final netlists from their
sign-off runs, sign-off's SPEF per corner, the top's SDC, every mode at
slow and fast): FAIL, 2 of 8 runs pass.

::

   mode     corner  setup_ns  failing  hold_ns  failing
   func     slow      -1.530      731    0.116        0
   func     fast       2.060        0   -0.022       32
   shift    slow       3.695        0    0.217        0
   shift    fast       6.656        0    0.016        0
   capture  slow      -1.533      731    0.116        0
   capture  fast       2.058        0   -0.024       36
   mbist    slow      -1.530      731    0.116        0
   mbist    fast       2.060        0   -0.022       32

By path group at slow in func (setup / hold, ns): ``acc_`` -0.150 / 0.547,
syndrome flags -1.477 / 1.884, way select 1.494 / 2.069, ``ft_``
feedthroughs -0.133 / 0.499, scan 1.061 / 0.684. The worst hold at fast is
``icf_in_bus[79]`` into its pin register, as in sign-off's capture mode.
In shift the first run read -15.181 ns of hold at slow on eight BIST
collar flags inside ``u_way2`` and ``u_way3``: the SDC cut functional hold
paths from the top's group into those partitions only at their macro pins,
which flat timing does not take as endpoints. The cut now names the
partitions' flop D pins as well, which ``scan_en`` deselects in shift
(commit d8123d0); shift then passes at both corners.
