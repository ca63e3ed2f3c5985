First full pass of the top
==========================

The top was taken from the trial placement to the clock tree and global
routing at the frozen outline (2701.92 um by 1808.10 um), with the scan
chains stitched by ``flow/l1d_top/scan.tcl`` and the routed partition's
views. Five problems were found on the way. Four are fixed in the flow, one
(routing congestion) is not.

Tag SRAM clocks
---------------

The first tree gave the tag SRAMs' clock pins 34 delay buffers (3.6 ns at
the slow corner) ahead of them, so they were clocked 2.2 ns after the top's
flops::

   0.00    clkbuf_0_clk ... u_clocking.g_group[2].u_mux.u_mux/X   1.18
           delaybuf_28_clk ... delaybuf_109_clk                 4.75
           u_tag_array.g_way[1].u_sram.u_macro/A_CLK            5.15
   hold  u_tag_array.g_way[1].u_sram.u_macro/A_DIN[3]  -2.267 ns before repair

That is the tree builder matching the SRAMs' insertion delay against the
flops. With ``-no_insertion_delay`` in ``CTS_ARGS`` the SRAM clock pins sit
at 3.15 ns against the flops' 2.78 to 3.02 ns, and hold at their inputs
was -0.35 ns before repair.

Delay line removed
------------------

Measuring the stagger on that tree showed the group clocks rising within
0.1 ns of each other. The flow's buffer removal (floorplan and global
placement) had taken all 56 ``sg13g2_dlygate4sd3_1`` cells out of the line,
since they are buffers by function::

   dlygates in line: 0

They are now ``dont_touch`` from the floorplan on, released for the tree
builder (which otherwise stops with ``ODB-0370 Attempt to disconnect term A
of dont_touch instance u_clocking.g_delay[0].u_cell.u_delay``) and held
again after it. Global connection skips ``dont_touch`` cells, so the power
grid script releases them for that too.

Register-port test clock
------------------------

In test mode the register port's 66 flops take group 2 through a second
clock mux. The tree builder hung that mux on a leaf of group 2's tree, so
those flops came 1.0 ns after the group's others at the fast corner. The
mux was moved to the root of group 2's tree (``flow/l1d_top/clock.tcl``),
which overshot: the scan shift simulation then lost bits in chains 1 to 6,
and STA in shift mode at the fast corner gave -0.47 ns hold where a
register-port flop shifts into a spine flop, the register port now being
1.5 ns ahead. The chain order now puts every register-port flop at the tail
of chain 9, so that no flop clocked later follows one of them (commit
1f9047b). Rebuilt to the tree with that order, every chain shifts at both
corners::

   fast  chain 9 length 491 inverted 0 compared 516 mismatches 0 unknown 0
   fast  group clocks rise 0.91 4.77 8.18 12.09 15.78 ns after clk (G0 to G4)
   scan_shift_sim: PASS slow pass, fast pass, 10 chains, lengths 491-492

In capture mode the same
skew stands between functional paths, which only a balanced test clock
will mend.

Stagger taps
------------

Measured on a probe of the top after the tree (placement parasitics, no
OCV), 14-cell steps gave these rising-edge arrivals at the clock pins
(partitions at their clock pin, before their own 0.33 to 0.46 ns tree at
the fast corner)::

   fast   G0 0.86-0.89   G1 4.76-4.81   G2 9.12-9.69   G3 12.59-12.68   G4 15.97-16.07
   slow   G0 1.72-1.78   G1 10.75-10.83 G2 20.71-21.76 G3 28.75-28.88   G4 36.62-36.77

The top's deeper tree spreads group 2 over 0.57 ns at the fast corner, so
the steps after it fell short, and group 4 ended 2.7 ns (with OCV on the
line) before group 0's next edge at the slow corner. The taps became 0, 13,
25, 40 and 55 cells. ``scripts/stagger.tcl`` on the top after the tree
with those taps, which applies 5% to the whole arrival without removing the
common path, still gives 3.09, 2.49, 2.19 and 1.66 ns between neighbouring
groups at the fast corner, and 20.0 to 20.7 ns for two steps at the slow
corner against the 20 ns half period. The stagger is not met.

Routing congestion
------------------

Global routing with the partitions' layer adjustments (0.65 on Metal2, 0.5
on Metal3) was still reducing overflow after 19 extra rounds. A global
route of the post-tree database showed the cause::

   Metal2          139475        165134          118.40%             2 / 27 / 70587
   Metal3          221474        189392           85.51%            15 /  2 / 50495
   Total           834959        629700           75.42%            29 / 57 / 189293

Of the 3.45 m of net half-perimeter, 0.14 m came from the load/store and
register ports, whose port buffers sat in the spine, so each of those nets
crossed a partition twice where the top has no routing room. They now
reach the partitions' feedthroughs directly (``flow/l1d_top/ports.tcl``).
With that and adjustments of 0.25 and 0.2, the congestion reports of the
flow's global routing held at about 50,000 overflows in 13,000 to 17,000
gcells from round 5 to round 20, along the two spine edges where every
partition's 300 request and read pins meet the shared request buses and
the read-data buses that run 900 um north to south. The top's own logic
adds 2.0 m of wire in a spine 600 um wide.

The last run (commit 4544cc6 settings: congestion allowed, repair at global
routing skipped) took 35 minutes in global routing and ended with::

   Metal2          168077        149374           88.87%             1 /  8 / 33136
   Metal3          254316        165449           65.06%             8 /  1 / 9196
   Metal4          185469        137560           74.17%             1 / 11 / 36084
   Total           897398        535842           59.71%            17 / 26 / 81336
   [INFO GRT-0018] Total wirelength: 4891701 um

The overflow is on the vertical layers, where the request and read-data
buses run north to south. The flow then stopped in the stage's incremental
route after power recovery, which does not take ``-allow_congestion``::

   [ERROR GRT-0116] Global routing finished with congestion.

So no detailed routing and no GDS of the top exist yet, and the top has no
sign-off run. The flow's settings that let it go on with congestion are
there only so that a layout can be read; the congestion stays open. Widening the spine, or
moving the partitions' shared request pins towards the centre line, is the
next change to judge at global routing.
