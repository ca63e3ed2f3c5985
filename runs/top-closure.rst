The top's closure round
=======================

The top's layout of the present RTL missed four targets that the layout
before it had met: the shift stagger at the fast corner, slew, load and
fanout at three pins and six drivers, flat timing of both levels (setup
-0.161 ns at slow, hold -0.007 ns at fast), and the top's own scaled IR
drop (1.19% on VDD and 1.01% on VSS in the function workload). This record
holds the rebuild of the top from committed files on a new machine and the
ECO round that takes on those misses.

Rebuild from committed files
----------------------------

The machine was new, with an empty ``build/``. Everything was rebuilt at
commit df65794 plus the comment changes of 9039e9e, partition first.

==========================================  ==================  ==========================================
stage                                       time (2026-12-30)   result
==========================================  ==================  ==========================================
partition, synthesis to GDS and views       01:02 to 01:27      LEF and Liberty equal to ``views/`` after the header line
partition sign-off, workload and shift      01:30 to 02:20      SIGNOFF PASS both, 29 checks each, figures equal to the record
top, synthesis to the tree (8 threads)      01:30 to 01:45      2,135 channel fillers, as in run E
top, global routing                         01:45 to 02:20      flow's repair setup -0.008 ns, hold +0.081 ns, as in run E
top, detailed routing (8 threads)           02:20 to 04:05      42 violations after pass 21, as in run E
top, finishing steps (base variant)         04:07 to 04:12
first ECO round (``make eco-top``)          from 04:07          6,103 after pass 0 and 3 after the first antenna round, as before
==========================================  ==================  ==========================================

Detailed routing repeated run E pass for pass (39,260, 21,784, 21,366,
4,331, 1,395, 728, ... 158, 463, 191, 155, 79, 42). The partition sign-off
runs rewrote ``runs/signoff.csv`` with the same figures.

The repair round
----------------

``make eco-closure-top`` runs one ECO round (``ECO_REPAIR="slew closure"``,
variant eco3, seven threads) directly on the base flow's routed database,
so that the top needs one routing round after the base flow instead of
three. Its inputs come from a copy of the base variant's final files
(``make eco-inputs ECO_FROM=base``, three jobs side by side, 15 minutes):
sign-off's extraction at every corner (``--only parasitics``, 180 s),
the strict antenna deck on the GDS (486 gates on 198 top-level load pins)
and ``make ir-scaled``'s power table and feed points of the function
workload.

The round first makes the edits of the slew repair (the scan port flops
back on their leaf nets in all eight groups, a delay cell on
``u_sequencer.line_flags[3]``'s clock, one buffer moved beside its driver,
two buffers on nets whose load slew exceeds 2 ns, 224 diodes for the strict
deck), then those of the closure repair. From the round's log:

::

    ECO: slew 0.644 ns at u_tag_array.g_way[3].u_sram.u_macro/A_MEN: driver place12219 from sg13g2_buf_1 to sg13g2_buf_2, 0.334 ns
    ECO: slew 0.570 ns at u_tag_array.g_way[1].u_sram.u_macro/A_DIN[24]: buffer eco_elec_buffer_0 beside it
    ECO: load at u_tag_array.g_way[3].u_sram.u_macro/A_DOUT[21]: buffer eco_elec_buffer_1 beside it drives its 1 loads
    ECO: fanout 9 cells at u_regs.inj_pos1[3]$_DFFE_PN0P_/Q: buffer eco_elec_buffer_5 drives its 2 farthest load pins
    ECO: 10 buffers for slew, load and fanout, 0 violations left
    ECO: eco_lockup_delay_0 (sg13g2_dlygate4sd3_1) ahead of 2 lockup latch clock pins on clknet_1_0__leaf_u_clocking.g_group\[1\].u_mux.clk_out
    ECO: eco_line_delay_0 (sg13g2_dlygate4sd3_1) ahead of u_clocking.g_delay[28].u_cell.u_delay
    ECO: _29463_/Y drove a slew of 1.182 ns: eco_wire_buffer_0 (sg13g2_buf_8) beside it drives its 1 loads
    ECO: u_pipeline.rsp_data_replay$_DFF_PN0_ behind sg13g2_buf_1, the best of the cells: setup 0.183 ns (was 0.074 ns), under the margin of 0.300 ns
    ECO: 5 clock buffers for useful skew
    ECO: 12 delay cells ahead of partition inputs under 0.1 ns of hold, 0 left
    ECO: IR round 0: worst drop VDD 14.40 mV, VSS 12.09 mV, 17 cells moved
    ECO: IR round 5: worst drop VDD 11.92 mV, VSS 11.07 mV, 0 cells moved
    ECO: 486 cells added, resized or moved, 16 removed, 320 nets to route again

The causes behind each edit:

- The outer south tag SRAM's ``A_MEN`` was driven by an ``sg13g2_buf_1``
  north of the inner SRAM across it, and three of its outputs drove single
  gates north of the inner SRAM over a wire of 65 to 85 fF. The driver is
  resized and each output gets a buffer beside its pin. The check takes
  every macro pin within 10% of its limit at any corner, so an input of the
  inner north SRAM (``A_DIN[24]``, 0.570 ns) gets one too.
- The fanout misses are six register-port flops (``inj_pos1`` and
  ``inj_pos2``, bits 2 to 4) with nine load cells each.
- At the fast corner G1's earliest rising edge was the top's lockup latches
  behind ``u_way0``'s and ``u_way1``'s segments, on G1's clock, 0.3 ns
  before ``u_way1``'s own registers. A delay cell on their clock net moves
  them after those registers. Between G2 and G3 the delay line's step is
  short, and a delay cell ahead of cell 28 moves G3 and G4 later; the wrap
  from G4 to the next G0 (4.106 ns at slow) pays for it.
- Flat timing reads the paths from a partition about 0.2 ns worse in setup
  and up to 0.06 ns worse in hold than sign-off through the partition's
  views, so the round keeps those paths 0.3 ns clear in setup and the
  partitions' inputs 0.1 ns clear in hold. The flag path's loss came from an
  ``sg13g2_nand2_2`` beside ``u_way0`` driving 0.2 pF and 657 um of wire
  (1.16 ns slew), now behind an ``sg13g2_buf_8``.
- The top's IR peaks stood where the Metal1 rails end between the last
  VDD TopMetal1 stripe and ``u_way2``'s edge, and beside clusters of
  strong buffers between two stripes. Moving 32 cells out of them lowered
  the round's own solve (the grid script of ``make ir-scaled``, same taps
  and powers) from 14.40 to 11.92 mV on VDD and from 12.09 to 11.07 mV on
  VSS, against 12 mV for 1% of 1.2 V.

Four attempts of the round stopped before routing, each on a fault of the
new script fixed before the next: the strict deck's list named a pin that
the slew buffers had moved to a new net and a scan port clock cell that
the round had taken out; report_check_types lists a port, which has no
instance; moving a buffer after the new buffers' nets stopped the
incremental global route (GRT-0703), so the closure repair moves no buffer;
and the grid solve found the new cells off the rails until they were
legalized.

Notes taken out of the flow's comments
--------------------------------------

The flow scripts' comments now say what each step does and why. The run
history that they told is kept here, by script.


``flow/l1d_top/eco.tcl``

- Parasitics for every corner: with the typical corner left without parasitics, the stage read hold -0.231 ns at a tag SRAM's data pin on run F's layout, where sign-off's worst hold at that corner in func was +0.183 ns, and its hold repair added 37 buffers that sign-off did not ask for.
- Snapshot with pin connections: in a round on run F's layout a pin swap left two nets' wires on each other's pins.
- Congestion marks on guides: in the second round on run E's layout (flow of commit fbc1238) the antenna round's incremental routing stopped with DRT-0352 after the stage's own routing had reached 0 violations.
- Rerouting nets in violation: on run E's layout (flow of commit fbc1238) the antenna rounds with 64 passes each ended at 4 violations, Metal5 shorts of BIST and outer tag SRAM nets against the inner south tag SRAM's topmost supply strap, which stood from the 40th pass on.
- Resizing the worst path: repair_timing, with sign-off's parasitics read and none estimated, swapped one cell's pins on run F's layout and resized none, which left the flag path at -0.020 ns.
- Useful skew: on run F's layout the flag paths from u_way1 to u_pipeline.any_event, rsp_data_replay and data_error stayed 0.020 ns short after resizing, while those registers' data pins held at least 0.178 ns of hold at the fast corner (sign-off's parasitics, func, capture and shift alike) and the paths they launch had 1.76 ns of setup slack. Port registers are held by sign-off within 2% of the period of the tree's mean.
- Port path test: a path search from every input port took over 20 minutes on the top.
- Launched paths: find_timing_paths -from an output pin returned none in this stage, so the earlier check read 1.0 whatever the paths.
- Best cell below the margin: on run E's layout the flag register u_sequencer.line_flags[3] went from -0.168 ns to +0.026 ns behind an sg13g2_dlygate4sd1_1 with 0.127 ns of hold, and no cell gave 0.1 ns.
- Path buffers: on run F's layout after the second round, sign-off read the flag path from u_way1/rd_odd_nz to u_pipeline.any_event at -0.123 ns (and to rsp_data_replay at -0.114 ns) through three buffers left by the flow's placement and repair: an sg13g2_buf_8 standing 50 um from the sg13g2_a22oi_1 that drives it, so that the a22oi_1 drove 25 fF at a slew of 0.374 ns (0.341 ns); an sg13g2_buf_4 (0.221 ns) and an sg13g2_buf_1 (0.134 ns), each beside its loads, each adding a stage. The placement estimate of the same layout read +0.137 ns from the move and +0.073 and +0.128 ns from the two removals (notes in the run record).
- Slew buffers: on run F's layout repair_design in this stage took the antenna diodes for fanout, split four slow nets with sg13g2_buf_1 chosen against unannotated new nets (one drove 302 fF at 1.91 ns after routing) and left the two slow nets as they were; sign-off then read setup -0.769 ns.
- Strict deck diodes: on run F's layout a diode beside u_way1's pin alone left u_way3's pin on the same net at a ratio of 299.7. The strict deck is scripts/antenna_strict.sh.
- Scan port flops' clock: on run E's layout (flow of commit fbc1238) sign-off read the scan entry and exit flops 0.79 ns after the mean of the port registers at the slow corner (limit 0.5 ns), with 204 ps of clock slew at the typical corner (limit 150 ps) behind buffers that drive flops up to 300 um apart, while the leaf nets feeding the cells arrived within 0.13 ns of that mean.
- Electrical round: on the second round's layout sign-off read four pins over their limits that the second round did not repair: the slew at the outer south tag SRAM's A_MEN (0.798 ns of 0.595 ns at slow, from an sg13g2_buf_1 across the inner SRAM), the load on A_DOUT[21] and A_DOUT[23] (85.09 and 77.53 fF of 64 fF at slow) and a fanout of 9 at u_regs.inj_pos1[3].
- scan_out delay: flat timing reads scan_out from a u_way0 SRAM clock pin that u_way0's tree puts 0.4 ns after the top's G0 flops; in shift, hold was -0.146 ns at fast and -0.092 ns at slow on the second round's layout. Setup budget 20 ns in shift and 4.235 ns in the other modes, against a launch about 1 ns after the clock at slow.
- Port buffers: the feedthrough ports (load/store and register, west and east edges) without a port buffer of the top were listed as an open item.
- Shift stagger: on the routed top the shift stagger script read group 1's rising edge only 2.940 ns after group 0's at the fast corner (3.0 ns needed), with groups 1 to 4 each about 3.0 to 3.1 ns apart; the wrap from group 4 to the next group 0 was 4.251 ns at slow.
- Tag SRAM slew limit: 0.476 ns at the typical corner.
- No pin swap: on run F's layout the stage read a swap at +0.001 ns that sign-off read at -0.123 ns.
- Wires off by pin in the electrical round: before this rule a buffer at one pin of an SRAM or partition took the wires off every net of that macro (744 nets in the electrical round's first run, against 20 new cells); the other rounds kept the rule they were run with.
- Closing timing report: on run F's layout the closing report read setup +0.097 ns where sign-off read -0.769 ns.

``flow/l1d_top/eco_closure.tcl``

- The round ran on the second round's routed database with sign-off's extraction of that layout for every corner. Its header listed the edits (electrical, shift stagger, flat margins, IR drop) and named ECO_WIRE_MARGIN and ECO_SKEW_MARGIN, which the code no longer uses (it uses ECO_FLAT_MARGIN).
- Flat timing read paths between a partition's registers and the top about 0.2 ns worse in setup and up to 0.06 ns worse in hold than the partition's timing views; the margins were set from that.
- Lockup latches: at the fast corner on the second round's layout the G1 edge at the lockup latches came 2.900 ns after G0's latest, and u_way1's earliest register 0.296 ns after them.
- Weak drivers of long wires: on the second round's layout an sg13g2_nand2_2 beside u_way0 drove 0.2 pF, 657 um of wire to the flag register's logic, at a slew of 1.16 ns.

``flow/l1d_top/clock.tcl``

- Register port test clock: with the mux hung on a leaf of the group's tree, its flops came 1 ns after the group's others at the fast corner.
- Single-sink group clocks: with no tree, 750 um of wire from the mux gave a 0.73 ns slew at the partition's clock pin.
- Scan port flops: on run C's layout sign-off read their clock 0.59 ns before the mean of the port registers at the slow corner (limit 0.5 ns). The sizing then overshot: on run E's routed layout (flow of commit fbc1238) sign-off read the flops 0.79 ns after the mean, with 204 ps of clock-pin slew at the typical corner. With sign-off's parasitics the leaf nets reached the cells within 0.13 ns of the port registers' mean, the delay cell took 0.6 to 0.7 ns and the buffer, which drives flops up to 300 um apart, 0.15 to 0.4 ns. The ECO stage's second round (eco_scan_port_clock) was added for it.

``flow/l1d_top/channel_cells.tcl``

- In the flow of commit 4dce779 global placement put 208 cells in the south tag channel whose nets reached north of the inner SRAM 136 times; only 42 touched an outer SRAM pin. In the clean build of commit bc9b3b2 detailed routing stalled over the inner SRAM (465 of 474 violations after pass 10).
- On the tree database of the flow of commit f0a8c3e (run D) the channel held 25 output and 14 input port buffers, 31 logic cells and six sequencer flops whose nets reached north of the inner SRAM: 158 nets crossed it, against 106 across the inner north SRAM, and 338 of detailed routing's 345 violations after pass 10 stood over it. Hence the second pass of the script ahead of global routing.

``flow/l1d_top/floorplan.tcl``

- Mirrored tag SRAM pins off the track grid: detailed routing of run C found no on-grid access for 86 pins of each south SRAM (DRT-0418), none missing at the north ones (R0, pin edge on a row line); its last 167 violations stood over the inner south SRAM. The track pitch is set in flow/common/tracks.tcl.
- North strips' rows: detailed routing of the spine failed at 62% cell density with them empty (Metal2 shorts all over the spine).
- Strip mouths: a clean build of commit c855ec3 ended global routing with 27 overflows there and its detailed routing stalled at 163 violations, 160 of them at the inner SRAM's north corners.

``flow/l1d_top/test_hold.tcl``

- On run C's layout sign-off read hold -0.066 ns at the fast corner in shift and capture on a register port path (u_regs.u_port.request to u_regs.u_request.stage1), which the flow's hold repair had never seen.
- A trial of the script in shift mode on a tree database read 1,583 hold misses down to -8.63 ns, where sign-off, one corner at a time, read -0.066 ns on run C at worst.
- The header also described the session's steps (reads TEST_HOLD_IN, repairs hold with HOLD_SLACK_MARGIN on placement parasitics, keeps setup, legalizes only changed cells, writes TEST_HOLD_OUT); dropped as a summary of the code.

``flow/l1d_top/routing_regions.tcl``

- With the vertical reserves everywhere, 83 of the 103 overflows of commit f156190 stood in the strips beside the south tag SRAMs; without them global routing of that tree database ended with 28.
- Region reserves on the horizontal layers made the router read Metal3 at 58 times its tracks (GRT-0114 underflows).
- North-edge underflows: 84 edges each on Metal2 and Metal4 give the router's 168 capacity underflows (GRT-0114, "cap, reducedCap: 0, 65532"). Probe global routes of run E's tree database gave 84 each with this region on Metal2 or Metal4 alone, 84 with only a 40 um band at the die's north edge, none with the region ending 10 um short of that edge, none on TopMetal1, none with the south column's region and none with routing.tcl alone (runs/hangs-and-scan.rst). The region was left as the signed layout was routed with it.

``flow/l1d_top/antenna_repair.tcl``

- The flow's repair_antennas at global routing did not end over the remaining overflows (three runs, 20 to 25 minutes each); after detailed routing each round routed the whole top again (13,029 violations after its first pass, an hour in all).
- Repair on the new routes: in run E, without it, a nand4_1 at the head of the store buffer's data path drove 170 fF at global routing and 249 fF once routed (4.39 ns slew at sign-off, worst setup path -1.048 ns); the estimate read -0.498 ns after the new route where the repair had left +0.064 ns.

``flow/l1d_top/antenna.tcl``

- Clock nets' non-default rules: the router's one-net-at-a-time removal did not end within 20 minutes with 700 clock nets.
- -allow_congestion on every incremental route was described as standing while the overflows remained an open item.
- Legalization reach: DPL-0036 on 15 and then 8 wire buffers that repair at global routing put on nets routed through the die's margins; the margins were then kept out.

``flow/l1d_top/routing.tcl``

- Reserves of 0.15 on Metal2 and Metal3 left 27,106 violations after the router's second pass; 0.3 left 17,485 on the same placement, for 166 global overflows instead of 57. Higher reserves (0.45 on Metal2) overflowed by over a thousand gcells.

``flow/l1d_top/clock_place.tcl``

- Placed freely, the group 2 mux followed a partition pin and its tree reached 1.3 mm south with 2 ns of insertion, against 1 ns for a partition's.

``flow/l1d_top/clock_prepare.tcl``

- On the routed top group 1 rose only 2.940 ns after group 0 at the fast corner, where the other steps were 3.03 to 3.14 ns; the wrap from group 4 to the next shift edge of group 0 was 4.251 ns at the slow corner.

``flow/l1d_top/channel_trim.tcl``

- The routed databases that still hold the channel strap's pins were made before the pins were taken too.

``flow/l1d_top/scan.tcl``

- The register port flops' own test clock tree came 1.5 ns ahead of the rest of group 2 at the fast corner.

``flow/l1d_top/ties.tcl``

- Synthesis gave 2,902 tie cells in the spine, one per flop without a reset.


``flow/common/rc.tcl``

- Nets estimated at 100 fF or more came out of extraction 1.23 to 1.33 times as large. On the top's global-route database of commit 0aab6ea the estimate read worst setup +0.004 ns at slow with the platform's values and -1.380 ns with 1.30 of its capacitance and 1.10 of its resistance, where sign-off read -1.403 ns on the same design routed.
- The typical corner keeps the platform's values because the top's layout of run E was built so; a typical scale of 1.16 was written after its tree and never run.

``flow/common/place_repair.tcl``

- On the top's trial a nor4_1 stood at 2.0 ns on a long placed wire.

``flow/l1d_way/sram_diodes.tcl``

- The kit's deck, the flow's check and sign-off's antenna check passed the partition, but the strict copy of the kit's deck (scripts/antenna_strict.sh) read a ratio of 230.8 on Metal4 to TopMetal2 at two gates of the odd check SRAM's A_ADDR[6], inside the macro about 40 um from its pin, against 220 allowed.
- Placed before global routing (a trial), the diodes led the flow's routing and repair to a result whose slow clock-to-rd_odd_nz arc was 0.19 ns longer.

Routing of the repair round
---------------------------

The round's detailed routing (seven threads, from 05:20) went down slowly,
about three minutes a pass. Beside it, the two rounds of the previous final
layout ran again on the rebuilt base (``make eco-top``, then ``make
eco-slew-top``, eight threads) as the fallback. Violations after each pass
at 06:40:

=============================  ======  =====  =====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
pass                           0       1      2      3    4    5    6    7    8    9    10   11   12   13   14   15   16   17
=============================  ======  =====  =====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
repair round (eco3)            10,763  1,831  1,650  657  570  509  501  415  378  263  240  214  199  196  179  168  100  295
slew round again (eco2)        2,699   636    582    285  248  239  236  235  207  207  198  163  158  142  109  105  91   203
=============================  ======  =====  =====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

After pass 5 of the repair round, 420 violations stood, all shorts (192 on
Metal4, 169 on Metal5), 175 of them over the inner south tag SRAM (x 1,400
to 1,500 um, y 200 to 300 um) and about 100 over the north tag SRAMs (x
1,200 to 1,400 um, y 1,500 to 1,700 um), mostly against the SRAMs' supply
straps. The nets in most of them are the new buffers' nets that cross the
inner SRAM (``eco_elec_net_1`` to ``_3``, the outer SRAM's outputs) or
reach the north SRAMs (``eco_elec_net_7`` and ``_9``, two of the fanout
buffers), the slew buffer's net and a few of their neighbours
(``net12093``, ``net12805``, ``net12091``). The buffers beside the outer
SRAM's pins move the crossing from the SRAM's own net to theirs, so the
crossing has to be routed again over the inner SRAM, where only the gaps
between the straps are free; that is where the electrical round of commit
69bab95 stalled too. The antenna rounds follow the routing.

Both routings went on. The repair round reached 0 violations after pass 48
of its first routing (07:00). Its antenna check then found 20 nets over the
ratio and put in 28 diodes; the routing after them went from 1,188
violations after pass 0 to 11 after pass 64 (07:50), and the stage went on
to its next antenna round and the rounds that route the nets of the
violations left again. It had not written its routed database when the
session's last run record was written, so the round has no finished
layout, no sign-off run and no own-check figures yet; ``make
eco-closure-top`` is to be run to its end, and then the top's sign-off in
both workloads and the own checks.

The fallback's second round (``make eco-slew-top``) repeated the previous
final layout's second round: 0 violations after pass 53, as recorded for
it, and then its antenna rounds to 0 (2,699 after its first pass; the
stage ended with exit status 0). Its final files are in
``build/l1d_top/final.*`` of this machine; they were not signed again, so
the recorded sign-off of that layout stands.
