Top routing
===========

The first full pass left the top at global routing with 81,336 gcell
overflows. This record follows the floorplan changes that took it to 64 and
then into detailed routing (commits a314884, 40808bb and later), at the
frozen outline.

Cause
-----

The tag SRAMs stood in a stack about the centre line. Each is 416.64 um wide
and blocks Metal1 to Metal4, so over 635 um of the spine's height only
184 um of its 600 um width carried vertical wires, about 800 tracks with
TopMetal1. Counting the nets with pins on both sides of a horizontal cut in
the database after the tree gave::

   cut y=586  1510     cut y=904  1781     cut y=1221  1567

The overflow map matched the SRAM stack (y 540 to 1260 um) and spilled onto
the partitions, where the top has no layer below TopMetal2. Tie cells for
spare feedthrough inputs on the partitions' outer edges sat in the channel
and sent 80 more nets 600 um over the partitions.

Changes
-------

- Tag SRAMs at the spine's ends, two at each, pins facing the centre.
- South pins only in the strips beside the south SRAMs, with no rows, rails
  or port buffers there, and a soft keep-out over the north strips.
- Spare outer-edge feedthrough inputs driven by used ports, at most two
  each; the feedthrough ports' nets held from repair, and a flow error if
  one reaches a cell of the top.
- TopMetal1 straps at 60 um: each strap's via stacks to the rails blocked
  the Metal2 and Metal4 tracks under it, 28% of them at 30 um.
- All five group clock muxes, the shift gate and the register clock mux
  fixed at the spine's centre. Group 2's mux had followed a partition pin,
  and its tree reached 1.3 mm with 2 ns of insertion.

Global routing, Metal2 to TopMetal1, 30 rounds, eight threads (commit
358cfba)::

   layer      resource    demand   usage   overflow
   Metal2      195,172   132,359   67.8%        12
   Metal3      259,098   160,902   62.1%         7
   Metal4      213,359   125,867   59.0%        30
   Metal5      268,693    79,704   29.7%        11
   TopMetal1    41,012    13,418   32.7%         4
   total       977,334   512,250   52.4%        64
   wirelength 4,471,056 um, 13 minutes

The 64 overflows lay at the corners of the inner south tag SRAM, where the
strips' wires turn towards its pins, and 14 of the icache bus's input wires
ran round the east partitions in the die's 10 um margin. With the layers'
reserves lowered from 0.25 and 0.15 to 0.15 and 0.1 on Metal2 to Metal5
(commit ea2b408)::

   Metal2      213,215   130,218   61.1%         7
   Metal3      278,519   142,067   51.0%        13
   Metal4      231,705   128,186   55.3%        13
   Metal5      284,335    59,460   20.9%        23
   TopMetal1    41,012    12,370   30.2%         1
   total     1,048,786   472,301   45.0%        57
   wirelength 4,090,946 um

The detours are gone. The router's region adjustment, which would have
lowered the reserve in the strips alone, printed a capacity reduction of
-16,158% on Metal2 for a region inside the die, so it is not used.
Detailed routing goes on from the 57 overflows (``-allow_congestion``),
which stays an open item. Three tool behaviours each stalled the stage for
over ten minutes on the way and are worked round in the flow:

- with overflows left, the router took the non-default rules off the
  tree's 26 root nets one at a time, each followed by a full set of rounds;
  those nets now route without them;
- the stage's later incremental routes pass no arguments, so the router
  took 50 rounds over the whole design for each, and stopped on the
  overflows; they now take ``-allow_congestion`` and two rounds;
- the antenna repair after global routing (362 diodes) then ran its own
  incremental routes without an end; antennas are now repaired after
  detailed routing only.

Timing and stagger after the tree
---------------------------------

The tree step's repair (slow corner, flow SDC) ended at +0.022 ns setup and
+0.050 ns hold. Flat timing with the routed partition and the top after the
tree (placement parasitics for the top, so an estimate), functional mode at
the slow corner::

   all          setup      -0.087  3 failing endpoints
   all          hold        0.021  0 failing endpoints
   flags        setup      -0.087  u_way1/rd_odd_data[25] -> u_pipeline.any_event
   feedthrough  setup       0.426  ls_req_be[5] -> u_pipeline.s1[39]

On the earlier floorplan the same run gave -1.013 ns on 121 endpoints.
Group 2's tree from the centre reaches its flops at 1.66 to 2.61 ns at the
slow corner, against 1.52 to 1.79 ns at the partitions' clock pins.

The stagger script on the same tree, taps 0, 14, 28, 42 and 56::

   STAGGER fast PASS closest rising edges 3.051 ns (G1-G2)
   STAGGER slow PASS closest rising edges 4.102 ns (G4-G0+),
                widest two-step offset 18.810 ns (G0-G2) of 20.0 ns

With the earlier taps of 13, 25, 40 and 55 cells on the same floorplan the
fast corner failed at 2.58 ns (G1-G2) and group 4 came 4.77 ns ahead of the
next period at the slow corner.

Detailed routing
----------------

Detailed routing started from the 57 overflows on eight threads (commit
a8de1a6)::

   0th optimization iteration   40,647 violations   22 minutes
   1st optimization iteration   27,106 violations    7 minutes
   2nd optimization iteration   26,004 violations   17 minutes

It was stopped there, since at that rate it would not converge within the
session; the routing of the south end has to improve first.

Routing the spine
-----------------

The violations of that run lay all over the spine, not at the south end:
the router's report after its second pass (same placement, reserves of 0.3)
put 7,335 of about 15,000 entries on Metal2 shorts between signal nets,
mostly 0.2 um squares where a Metal2 jog meets another net's wire, and the
count rose evenly as the router worked through the spine's tiles. The
spine holds 452,680 um2 of cells after the tree in 727,180 um2 of free
rows (rows less SRAMs and keep-outs, soft ones included), 62%, and its
cells reach their pins on Metal2, the layer that global routing had filled
to 85% of its tracks.

Global routing of the same placement with other reserves on Metal2 and
Metal3 (Metal4 to TopMetal1 at 0.1 to 0.15), 30 rounds::

   Metal2  Metal3   overflows   wirelength
   0.15    0.15            57   4.09 m
   0.3     0.3            166   4.47 m
   0.45    0.35         1,176   not read
   0.65    0.5         11,031   after 10 rounds, stopped

With 0.3 the router's first two passes gave 34,416 and 17,485 violations,
against 40,647 and 27,106. Three changes then went into the flow (commit
d737287):

- tie cells shared: synthesis gives every flop without a reset its own
  ``tiehi`` for the reset pin (2,902 in the top); flops within a 40 um
  square now share one, up to the library's fanout of eight, which removed
  2,316 cells and their Metal2 pin accesses;
- the north strips beside the tag SRAMs keep their rows and take cells
  again, about 50,000 um2 more for the spine's logic;
- Metal2 and Metal3 reserves of 0.3, and a placement density of 0.60.

After the tree the spine then held 434,870 um2 of cells in 777,238 um2 of
free rows, 56%. Global routing ended with 76 overflows (Metal2 12, Metal3 11, Metal4
29, Metal5 13, TopMetal1 11) and 4.43 m of wire, and detailed routing on
eight threads converged::

   pass    0       1       2      3     4     5    10    15    20
   viol.  33,340  15,944  15,783  1,801  344  288   154   108    56

The first three passes took 15, 11 and 11 minutes, later ones one to three.
Passes 21 to 23 held at 55, 55 and 54 violations, at two to four minutes
each, and the run was stopped there, since at 64 passes it would not have
ended within the session. The flow now ends detailed routing after pass 20
(``DETAILED_ROUTE_END_ITERATION``), with the rest an open item.

Timing at global routing
------------------------

Without repair after global routing, the same database read -5.57 ns of
worst setup slack and -285.6 ns of TNS (global-route parasitics, slow
corner, functional mode, probe run outside the flow). The worst path ran
from ``bus_snp_valid`` through a ``nand2_1`` placed in the channel between
the two south tag SRAMs, driving 0.708 pF. Turning the flow's repair on
failed twice in legalization (DPL-0036, 15 and then 8 wire buffers). A probe
printed where they stood: at y = 1795.5 um along the die's north margin
over ``u_way0`` (x 88 to 544 um) and at y = 132.3 um over the south
partitions. Global routing had sent spine nets round the partitions, since
each partition's abstract leaves a 3.56 um band free along its top and
bottom edges, and the die's margins and the partition channel join those
bands into a ring. The flow now keeps Metal2 to TopMetal1 out of the bands
outside the spine (``flow/l1d_top/margins.tcl``), except Metal3 in the
channel east of the spine, where the register port's clock, reset and tied
read bits reach their pins. The port nets are held from repair, as they
have no port buffers.

Global routing and repair of the same placement (commit f156190)::

   repair   overflows   wirelength   WNS (ns)   TNS (ns)   hold (ns)
   none            76       4.43 m      -5.57     -285.6      -0.11
   on             103       4.12 m      -0.20      -1.45      -0.04

(probe timing with global-route parasitics at the slow corner, the
functional mode's SDC and the partition's slow view). The remaining paths
are the sequencer's ``beat_data`` and tag-correction registers.

The other modes and the fast corner on the repaired database, one OpenSTA
session each (global-route parasitics, each corner's cell, SRAM and
partition views)::

   mode      corner   setup (ns)   hold (ns)
   func      slow        -0.20       -0.04
   capture   slow        -0.20       -0.04
   mbist     slow        -0.20       -0.04
   shift     slow        +4.25       +0.10
   func      fast        +2.31       -0.15
   capture   fast        +2.30       -0.16
   shift     fast        +6.65       -0.07

Hold at the fast corner is what the ECO stage on the routed database has to
close; the flow repairs hold at global routing with both corners loaded.

Detailed routing after repair
-----------------------------

Detailed routing of the repaired database (commit f156190, eight threads)
converged more slowly than the unrepaired one, and its later passes ran
mostly on one thread, five to more than ten minutes each::

   pass    0       1       2      3      4    5    10   15   16   17
   viol.  33,747  17,357  16,166  1,999  816  694  401  299  280  592

It was still in its 18th pass when it was stopped at the end of the
session, so the top still has no GDS. A second run cut after pass 4 from the same global route was started
as a fallback and stopped with it.

The same run was started again from that global route in the next session
(``make final-top``, eight threads). It repeated the first run's counts pass
for pass, as a run at a fixed thread count should, and went on::

   pass   17    18
   viol.  592   300

Pass 18 took about 70 minutes, almost all of it on one thread, and pass 19
as long again.

Where global routing overflows
------------------------------

The congestion report of the main global route (``congestion.rpt`` of the
stage, commit f156190, 103 overflows before repair) puts every overflowed
gcell at the south end of the spine, x 1,100 to 1,650 um and y 100 to
300 um: vertical overflows (83) in the strips beside the south tag SRAMs,
where some 600 port nets run north past the SRAMs, and horizontal ones (20)
at the mouths of the 40 um channel between the two south SRAMs. The strips
hold no rows, so the Metal2 reserve that keeps room for pin access in the
spine's rows only takes tracks from them there.

Three global routes without repair from the same tree database (four
threads, 15 minutes each; the last one's capacity script is
``runs/probes/routing_region_reserves.tcl``, used in place of the flow's
``routing.tcl``; the reserve of a layer is the share of its tracks held
back)::

   reserves                                         overflows   wire
   committed (M2 0.3, M3 0.3, M4 0.1, M5 0.1,           103   4.12 m
     TM1 0.15 everywhere)
   vertical layers' reserves only in the spine's         55   4.16 m
     rows and the south tag channel
   as above, and no Metal5 reserve                       28   4.13 m

Region reserves on the horizontal layers could not be used: the router
then warned of capacity underflows (GRT-0114) and read Metal3 at 58 times
its tracks. The 28 left are horizontal gcells at the corners of the south
tag channel (Metal5 15, Metal3 8). The next floorplan round takes the
reserves of the last row and a wider south tag channel, judged again at
global routing; this database was not routed further, so the figures are
of global routing only.

Reserves only over rows
-----------------------

The flow now keeps the vertical layers' reserves only over the spine's rows
and the south tag channel (``flow/l1d_top/routing_regions.tcl``, read ahead
of global routing; commit 79da2b8). Floorplan and placement keep the
earlier reserves, so the tree database is that of commit f156190. Its
global routing with repair, on eight threads (work folder outside the main
build, then detailed routing and the finishing steps from there)::

   overflows   M3   M4   M5   TM1   wire     setup after repair   time
          28    8    4   15     1   4.13 m   +0.004 ns             11 min

Before the repair the worst setup slack was -0.498 ns on 79 endpoints
(``u_pipeline.acc_odd_wdata`` and the sequencer's ``beat_data`` and
tag-correction registers); the repair resized 17 cells and added 5 buffers.
Hold repair inserted 17 buffers and stopped at -0.069 ns with its 0.05 ns
margin at ``u_sequencer.beat_data[57]`` (RSZ-0064). All figures are the
flow's own, with global-route parasitics. The stage took 11 minutes (13 at
commit f156190).

Detailed routing of this database, on eight threads, converged much faster
than that of commit f156190 (619 after pass 6) and ended clean::

   pass    0       1       2      3     4    5    6   7   8   10  11  14  15
   viol.  34,836  17,201  16,185  2,358  492  225  78  42  12  12   3   3   0

It took 1 hour 45 minutes. Pass 7 ran about 20 minutes on one thread,
later passes one to four minutes. The router's report after pass 5 placed
198 of its 225 violations in the south strips beside the inner tag SRAM
and at their ends (x 1,000 to 1,700 um, y 200 to 400 um), where the south
port nets turn into the spine. The router's own antenna check after
routing found 350 nets and 405 pins over the limit; antennas are not
repaired at the top yet.

The final report of the flow then stopped in its drop analysis of VSS
(PSM-0069: two TopMetal2 VSS shapes along the partition channel, x 10 to
1,104 um and 1,640 to 2,692 um at y 901 to 911 um, reach nothing). The flow
now leaves the VSS analysis to sign-off (``GND_NETS_VOLTAGES`` empty; VDD
read a 0.42% worst drop in the flow's own estimate), and the top's GDS now
merges the partition's GDS, which it lacked (commit 43bb12e). The top's
final database, netlist, SDC, SPEF and GDS then came from this work
folder.

.. image:: l1d_top_routed.png
   :width: 600

First checks on the routed top
------------------------------

Run at the end of the session, on the GDS above; only these finished:

- ``scripts/scan_chains.tcl``: pass, ten chains of 491 to 492 flops
  (0.20%), 4,916 flops;
- ``scripts/scan_mux_check.tcl``: pass, 3,344 flops, all scan flops on
  ``scan_en``;
- ``scripts/reset_xcheck.sh``: pass, ten control outputs known for 400
  cycles;
- ``scripts/hold_buffers.tcl``: pass, 0.62% of the cell area (166 of 25,516
  cells); ``scripts/floorplan_metrics.tcl``: pass, 55.0%, aspect 1.494,
  channels within 30 um;
- ``scripts/tm2_spacing.py``: fail, two places where TopMetal2 wider than
  5 um runs closer than 5 um for over 50 um;
- ``scripts/scan_shift_sim.sh``: pass, all ten chains shift at the slow and
  fast corners on the routed top's final netlist;
- ``scripts/stagger.tcl``: fail at the fast corner, closest rising edges
  2.940 ns (groups 0 and 1, 3.0 ns needed); at the slow corner 4.251 ns,
  widest two steps 18.725 ns of the 20 ns half period;
- ``signoff run signoff/l1d_top.toml --only layout,lvs,timing`` and
  ``--only gatesim,logic,project``: placement, parasitics, corners, macros,
  routing, power, constrained, clocks, exceptions, sdc, lock, size and
  structure pass. Slack fails: setup -1.403 ns at the slow corner in func
  and capture (646 of 7,811 endpoints, TNS -316.2 ns, worst from
  ``u_way1/rd_corr_ue`` into the store buffer) and output setup -1.54 ns
  on 17 ``bus_vic_data`` outputs, where the flow's global-route estimate
  read +0.004 ns. Electrical fails: 76 slew and 112 capacitance misses at
  slow (worst 3.76 ns of 2.51 and 912.6 fF of 600). Grid fails on the two
  VSS shapes above; antenna on 350 nets (worst ratio 360.9 of 200, inputs
  of the tag SRAMs' pin registers on Metal4); crossings once,
  ``scan_out[9]`` taken from ``u_regs.u_port.hold_wdata``, since chain 9
  ends on register-port flops; equiv and rtl on the partitions' eight
  ``scan_in`` pins, tied in the synthesized netlist and joined to the
  chains in the final one, and rtl also on 72 registers' next states (not
  yet read); gatesim on ``test=shift`` of the final netlist, where the
  bench expects ``scan_out`` low as the RTL ties it; levels, since no run
  of the partition's own has judged its present GDS. LVS, IR, DRC and the
  shift workload had not finished when the session ended.

The gap between the flow's estimate and sign-off's setup slack, and the
slew and capacitance misses, are what the ECO stage on this database is
for; it has not run on it yet.

Not done
--------

The top's sign-off run in every mode, its DRC, the power and IR runs of
both workloads, flat timing, the stagger, the
strict antenna check and the clock-slew check on the routed top are not
finished. Global routing leaves 28 overflows and goes on with
``-allow_congestion``; antennas are not repaired; the timing ECO stage
(``make eco-top``) has run only as a dry run, on a global-route database
(333 hold buffers, 647 nets to route again). The function checks of the
sign-off command ran on the top at commit f156190 (``--only
lock,design,bench,coverage,mutants``): lock, design, bench and coverage
pass, mutants 25 of 30 as before, and the same survivors came back in a
run of this session.

The whole sign-off runs of the routed top, the ECO stage and the checks on
the final layout continue in ``runs/top-eco.rst``.
