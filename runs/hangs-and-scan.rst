Sequencer mends and scan entry stages
=====================================

Two hangs in the sequencer and a scan interface timed against internal
clocks made the top's RTL change after its recorded layout (run F, flow of
commit 79fd8eb). This record covers the RTL, bench, constraint and flow
changes, and how far the new top layout got.

Sequencer
---------

A CTRL write that starts the write-back engine (enable cleared, or a new
lockout bit) while an access waited in the replay window hung the cache.
The engine waited for an empty window, and ``seq_hold`` held the pipeline's
reissue, the only thing that empties the window, for as long as the engine
was due. A snoop held during a fill had the same effect on the access that
missed: IDLE served the snoop first, so a directory that snooped the line
away in every fill starved that access. Commit 3311cd1 splits the hold. The
pipeline reissues while a write-back waits to start, no new access is
accepted until it has ended, and after a miss the oldest access of the
window has its lookup on the filled line before a held snoop is served.

The bench of commit 65b66ad adds 27 cases to ``test=regs`` (a miss with and
without accesses behind it, a miss whose dirty victim is held, a data replay
and a tag replay, each swept over the cycles between ``rp_req`` and the
access, and a lockout bit set during a miss) and 4 to ``test=coherence``
(the line snooped away between the beats or with beat 1 of every fill, for a
store and a load).

==========================  ==================  ==================
``tb/run.sh``               sequencer d1c8e1c   sequencer 3311cd1
==========================  ==================  ==================
test=regs, new cases        26 of 27 fail       27 pass
test=coherence, new cases   4 of 4 fail         4 pass
all twelve runs             fail                pass, 4.1 s
==========================  ==================  ==================

The one regs case that passes on the old sequencer is the data replay at
``rp_req`` + 6 cycles, whose accesses behind the load are accepted only
after enable is set again.

Scan entry and exit
-------------------

The RTL joined ``scan_in[7:0]`` straight to the partitions' segments and the
shift SDC timed the scan ports against the group clocks ``clk_g1`` to
``clk_g4``, which do not exist at the block's boundary. Commit af16fcf adds
``l1d_scan_ports``: every ``scan_in`` is sampled by a G0 flop, every
``scan_out`` is driven by one, and the chains into later groups pass a lockup
latch on G0 (and, into ``u_way2`` and ``u_way3``, a G2 flop and a latch on
G2). G0 takes ``clk`` through no delay cell, so in shift it is ``clk`` itself
and the scan ports take their 50% budgets against ``clk``'s mean arrival.
Commit 4dce779 mends the scan stage, which had stopped before stitching.
Commit f67a6cc keeps the hold checks of the entry and middle flops' D pins,
which the shift SDC's hold cut from ``clk`` and ``clk_g1`` to flip-flop D
pins had taken out (``signoff run --early`` on the synthesized netlist:
constrained 33 of 33, was 32 with ``scan_in[0..9]`` named). The flow reads
the SDC in its own mode, where that cut does not exist, so the layout below
was made with the SDC before that commit.

On the tree database of this run (``make scan-chains``, ``make scan-sim``
scripts on ``4_1_cts.odb``, placement-stage delays):

::

    scan_chains: PASS 10 chains of 494 to 495 flops, 4,941 flops, balance 0.20%
    shift simulation: PASS at slow and fast, all ten chains
    group clocks after clk: 1.28, 10.31, 18.48, 26.86, 34.86 ns (slow)
                            0.67, 4.53, 8.08, 11.69, 15.13 ns (fast)
    scan_out changes 3.02 to 3.80 ns after clk (slow), 1.50 to 1.82 ns (fast)

The shift bench drives ``scan_in`` on the ``clk`` pin's falling edge and
compares ``scan_out`` at its rising edge. A lengths file with one chain one
flop off fails at both corners, and a chain rewired to skip its entry and
exit flops fails the trace. The entry and exit flops of chains 4 to 7 were
placed far from their south pins (``entry_q[4]`` at 1,064, 807 um), and the
trace does not check that chain i ends at ``scan_out[i]``.

Channel between the south tag SRAMs
-----------------------------------

The clean run of commit bc9b3b2 stalled in detailed routing over the inner
south tag SRAM, on nets from cells in the channel between the two south
SRAMs to the spine north of them (``runs/strip-mouths.rst``). Commit 8b4a238
moves, after global placement, every cell of that channel with no net to the
outer SRAM to the rows north of the inner one (``flow/l1d_top/channel_cells.tcl``).
On the global placement of commit 4dce779 the channel held 209 cells whose
nets crossed the inner SRAM 89 times; after the move 93 cells stay (the outer
SRAM's pin register and its drivers) and 29 of their nets cross.

Top layout, flow of commit 8b4a238
----------------------------------

The partition was rebuilt first (``make views-way``, 17 min); its views
equal the committed ones, and its sign-off runs in both workloads, recorded
at commit f67a6cc, end SIGNOFF PASS (29 checks each; setup +0.084 ns, hold
+0.077 ns, DRC 0, IR drop 0.034% on VSS and 0.027% on VDD at 9.78 mW, mutants 80%
and 85% by its own bench). The top then ran from synthesis on eight threads. Run B
was ended in its twentieth pass of detailed routing when the session
stopped, and run C routed again from run B's global-route database with the
same flow and thread count. Its passes repeated run B's counts exactly.

=================================  ===================  ===================
figure                             clean run, bc9b3b2   run C, 8b4a238
=================================  ===================  ===================
global-route overflows (both)      0 / 0                0 / 0
flow repair after the antenna      +0.115 ns            -0.286 ns setup,
hook                                                    +0.080 ns hold
detailed routing, pass 0           35,812               36,892
after pass 11                      462 (stopped)        565
after pass 16                      --                   403
after pass 19                      --                   334
after pass 21 (last)               --                   171
detailed routing time              1 h 55 min, stopped  3 h 40 min
=================================  ===================  ===================

Of the 171 violations left, 167 stand over the inner south tag SRAM and
just north of it (x = 1,281 to 1,450 um, y = 166 to 300 um; the SRAM spans
x = 1,142.9 to 1,559.5 um, y = 170.1 to 288.9 um), on Metal4 (50), Metal5
(64) and TopMetal1 (45), and 65 of them are shorts or spacing against VDD
and VSS. The nets named most are the address, BIST address and BIST write
enable nets that the inner and the outer south tag SRAM share, each driven
by one buffer north of the inner SRAM (``net13678``, ``A_BIST_ADDR[6]``, 22
violations; ``net14758``, ``A_ADDR[5]``, 22; ``net12584``, ``A_ADDR[6]``,
12), and the BIST nets that run from the spine to the south partitions. So
moving the channel's cells north did not clear the place: every net to the
outer SRAM still crosses the inner one, over its supply straps (the first
shorts in the report are Metal4 against VSS at x = 1,332 um, y = 175 um,
just inside the SRAM's south edge). Fewer straps over the inner SRAM, or a
path for the outer SRAM's nets round it through the strips, have not been
tried.

``runs/l1d_top_8b4a238_routed.png`` is run C's finished layout without its
fillers, drawn by the script of ``make pictures-final`` from a copy of its
database (partitions as their straps, tag SRAMs in beige at both ends of the
spine).

Sign-off's ``--only parasitics,slack,clocks,electrical`` on the finished
layout of run C (``-D layout`` on a copy, not recorded) read:

::

    fail output_setup/func/slow_1p08V_125C: -0.15063 ns, u_victim_buffer.bus_vic_beat$_DFFE_PN0P_/Q to bus_vic_poison
    fail hold/shift/fast_1p32V_m40C: -0.065592 ns, u_regs.u_port.request$_DFFE_PN0P_/Q to u_regs.u_request.stage1$_DFF_PN0_/D
    fail port_skew/func/slow_1p08V_125C/clk: 0.5882 ns (at most 0.5), u_scan_ports.scan_out[3]$_DFF_P_/CLK at 1.969, mean 2.557
    fail slew/func/typ_1p20V_25C: 155.21 ps (at most 150), scan_lockup_4/GATE_N

The same misses stand in capture and mbist. The exit flops of
``u_scan_ports`` are port registers of ``clk`` whose clock arrives about
0.6 ns before the mean (20 of 1,242 port registers over the 0.5 ns limit),
and one flow lockup latch's gate slew is 5 ps over. The hold miss is a
test-mode path: in capture and shift the register port runs on the top's
group clock, so its request flop and the first synchronizer stage share a
clock, while the flow's own mode holds the port's clock mux at ``reg_clk``,
where that path is a crossing without a hold check, so the flow's hold
repair never sees it. The setup miss is for the ECO stage's second round,
the hold miss needs a hold repair in capture mode, and the exit flops' skew
a tree that reaches them with the other port registers. The electrical
check's one failing item is the open feedthrough port-buffer row.

The ECO stage's first round (``make eco-top``: three antenna rounds, then
detailed routing of the changed nets up to pass 21) started on run C's
routed database and did not converge either: 5,486 violations after its
first pass, 401 after pass 3, 269 after pass 10, 233 after pass 16 and 878
after pass 17, and it was still in pass 18 after 20 minutes when this
record was written. No sign-off run has judged a
top layout of the present RTL, and the own checks of the final top (flat
timing, stagger, scan trace and shift on the final netlist, BIST on the
final netlists, the strict antenna deck) were not run on it.

Top layout again: the south tag SRAMs' pin grid, the scan port clock and test-mode hold
---------------------------------------------------------------------------------------

Run C's last violations stood over the inner south tag SRAM, and the north
pair, laid out the same way, routed clean. Its detailed routing log named 86
pins of each south tag SRAM, and none of a north one, that have no access
point on the routing grid (DRT-0418). The south SRAMs are mirrored (MX), so
their pin edge is their top, 118.78 um above the origin, and it fell between
two horizontal tracks (the pins are 0.26 um tall; the tracks are 0.42 um
apart). Commit f34ff0b moves the inner and the outer south SRAM up by 0.19
and 0.21 um, so that a track runs through the middle of their pins; the
detailed router then names no pin without access.

Commit f0a8c3e adds two steps around the clock tree:

- a buffer and a delay cell ahead of the scan entry and exit flops on each
  G0 leaf net that reaches them. On run D's tree database eight leaf nets
  carry the 20 flops, two or three each, 0.483 to 0.596 ns before the mean
  of the top's other flops at the slow corner, and each got a buffer and one
  delay cell (``flow/l1d_top/clock.tcl``, FLW-0918);
- a hold repair in capture mode on the tree database, in a session of its
  own (``flow/l1d_top/test_hold.tcl``, run by ``make cts-top``): on run D's
  tree database 20 hold buffers took the worst test-mode hold from
  -0.040 ns to +0.081 ns on placement parasitics, setup unchanged at
  +0.239 ns. The same repair in shift mode, tried once on a tree database
  with the flow's three corners loaded, read 1,583 hold misses down to
  -8.63 ns, since the group clocks' latencies mix the corners there; sign-off,
  one corner at a time, read -0.066 ns at worst on run C. The register port's
  paths have the same cells and group clock at both ends in shift and
  capture, so the step runs in capture only.

On run D's tree database ``scripts/scan_shift_sim.sh`` (with
``SCAN_TOP_ODB`` set to ``4_cts.odb`` and no SPEF) ends ``scan_shift_sim:
PASS slow pass, fast pass, 10 chains, lengths 494-495``.

Run D (flow of commit f0a8c3e, eight threads, from synthesis) ended global
routing with no overflow and the flow's repair at setup +0.155 ns and hold
+0.080 ns. Its detailed routing went faster than run C's but did not
converge either:

======  ======  ======  ======  ======  ======  ======  ======  ======
pass    0       3       5       10      14      15      16      17
======  ======  ======  ======  ======  ======  ======  ======  ======
run C   36,892  4,250   1,071   627     467     427     403     969
run D   39,171  3,717   777     345     316     224     214     486
======  ======  ======  ======  ======  ======  ======  ======  ======

After pass 10, 338 of its 345 violations stood over the inner south SRAM
again, now Metal4 wires on the SRAM's supply pin columns and the Metal5 jogs
between them. Run D was stopped in pass 18. On its global-route database
158 nets joined a pin north of the inner south SRAM to one in the channel
between the two south SRAMs or on the outer one, against 106 across the
inner north SRAM to the north channel. The channel, cleared after global
placement (``channel_cells.tcl``), had filled again: 25 output and 14 input
port buffers, 31 logic cells, six sequencer flops and repair and hold
buffers whose nets reached north of the inner SRAM.

Two trials from run D's tree database were stopped at global routing. The
first took the global router's Metal4 capacity over the four tag SRAMs by a
region adjustment of 1.0; a probe global route showed that the adjustment
changed no layer's resources. The second moved the channel's cells with no
net to the outer SRAM north again ahead of global routing (commit 0c26291):
74 moved, and the repair at global routing and its legalization filled the
channel again, leaving 154 crossing nets. Commit c4eb2c4 (with fbc1238)
then holds every free site of the channel with a fixed filler cell once it
is cleared, so that no later legalization puts another cell there.

Run E (flow of commit fbc1238, eight threads) starts global routing from
run D's tree database, which the flows of f0a8c3e and fbc1238 share; only
the hook ahead of global routing differs. 74 cells left the channel and
2,135 fillers hold its free sites. Global routing ended with no overflow,
the flow's repair at setup -0.008 ns and hold +0.081 ns, and 100 nets
crossing the inner south SRAM (against 158 in run D; 130 across the inner
north one). Detailed routing took 1 h 22 min:

======  ======  ======  ======  ======  ======  ======  ======  ======  ======
pass    0       3       5       10      16      17      19      20      21
======  ======  ======  ======  ======  ======  ======  ======  ======  ======
run E   39,260  4,331   728     318     158     463     155     79      42
======  ======  ======  ======  ======  ======  ======  ======  ======  ======

``runs/l1d_top_fbc1238_routed.png`` is run E's routed database (before its
antenna rounds) without fillers, drawn by the script of ``make
pictures-final`` from a DEF of ``5_route.odb``, with the partitions' straps
from run C's GDS (the partition is the same); the channel between the south
tag SRAMs holds only its own cells and the fixed fillers.

Of the 42 violations after its last pass, 40 still stand over the inner
south SRAM (shorts and spacing on Metal4 and Metal5), one over the inner
north SRAM and one beside it. The ECO stage's first round (``make eco-top``, 27 min) on run E's routed
database found 182 nets over the antenna ratio and put in 252 diodes, then
7 and 2 more in two further rounds, each followed by detailed routing up to
pass 21. It did not converge: 90 violations after the first round's last
pass, then 904 at the second round's first pass and 163 after the third
round's last, with one net still over the antenna ratio. That layout
(``build/l1d_top/final.*``) is therefore not clean, and the second ECO
round, the top's sign-off in every mode and the own checks of the final
top (flat timing, stagger, scan trace and shift on the final netlist, BIST
on the final netlists, the strict antenna deck) were not run on it.

Sign-off's ``--only parasitics,slack,clocks,electrical`` on that unclean
layout (``-j 12``, not recorded, under 13 min) read:

::

    FAIL  slack   setup -0.168 ns at slow in func, capture and mbist, u_way0/rd_odd_ue
                  to u_sequencer.line_flags[3] (1 endpoint); hold +0.046 ns
    FAIL  clocks  port_skew 0.795 ns (at most 0.5), u_scan_ports.scan_out[4]$_DFF_P_/CLK
                  at 3.489 ns, mean 2.695 ns, 20 of 1,242 port registers over;
                  clock-pin slew 204.48 ps at typ (at most 150) at the same pin, 5 of 3,385
    OPEN  electrical  the feedthrough port-buffer row, and 3 capacitance pins
                  (outer south tag SRAM A_DOUT[21] 83.22 fF of 64 at slow) and
                  one fanout of 9 (u_regs.inj_pos1[3]) at every corner

The capture-mode hold repair did its part: no hold miss is left in any mode
(run C: -0.066 ns). The scan port flops' clock delay did not: it overshoots,
and the 20 entry and exit flops now clock 0.79 ns after the mean instead of
0.59 ns before it, with a clock-pin slew over the limit. The step in
``clock.tcl`` measured the gap at the tree with placement parasitics and
took a delay cell for 0.6 ns; after routing the buffer, the delay cell and
their wires add about 1.4 ns. It is to be sized from the routed delay, or
replaced by moving the flops onto a later branch of the tree.

The global-route step of run D, as of the stopped trials, reports 336
capacity underflows (GRT-0114, a capacity of 0 reduced to 65,533). Probe
global routes of the tree database with one region adjustment over the
inner south SRAM (on Metal2, Metal4 or TopMetal1) and without the flow's
other regions and keep-outs reported none. Where the 336 stand has not been
read; they are listed as a weakness of the global-route setup.

The top closed by the ECO stage on run E
----------------------------------------

Run E's routed database (flow of commit fbc1238) is the base of the top's
final layout; nothing before its detailed routing was run again. One trial
of global routing and two changes of the ECO stage came first.

Trial F1, stopped at global routing: a reserve of 0.45 on TopMetal1 over
each of the four tag SRAMs, on the ground that TopMetal1's tracks stand
2.28 um apart while a wire and its spacing take 3.28 um, so that global
routing counts about 1.44 times the wires that fit over an SRAM, where
TopMetal1 is the only vertical layer (``git diff`` kept with the run's
files, not committed). From run E's tree database the first global route
ended with 18 overflows and the one after the diodes with 27, all at the
inner south SRAM's corners (x 1130 to 1202 um and 1504 to 1562 um, y 266 to
338 um), where the nets sent round it turn, and the flow's repair read
setup -0.843 ns and hold -0.114 ns before it ran (run E: no overflow,
-0.008 ns). It was stopped there.

The ECO stage's first round (``make eco-top``, flow of commit 43409d0,
eight threads, 1 h) ran detailed routing up to the router's default of 64
passes instead of 21. It found the same 182 nets over the antenna ratio on
run E's routed database and put in 252 diodes, then 7 and 2:

=============  ==============  ============  ==========  =======
antenna round  diodes          after pass 0  last pass   time
=============  ==============  ============  ==========  =======
1              252             6,103         3           32 min
2              7               741           4           18 min
3              2               316           6           9 min
=============  ==============  ============  ==========  =======

The 6 that stood were Metal5 shorts against the inner south tag SRAM's
topmost VDD strap (y 281.15 to 283.15 um), on two BIST nets to the
partitions, an outer tag SRAM data input and ``bus_vic_data[41]``; one net
stayed over the antenna ratio.

The second round (``make eco-slew-top``, flow of commit 43409d0, eight
threads) read sign-off's extraction of the first round's layout for the
three corners (``--only parasitics``, 6 min) and the strict antenna deck on
its GDS (850 s on eight threads: 88 items on 20 gates, mapped to 10 load
pins of the top, 25 diodes). The stage then:

- took the buffer and the delay cell out of all eight scan port clock
  groups (``eco_scan_port_clock``): on sign-off's parasitics their flops
  clocked at 3.46 to 3.73 ns, against 2.64 to 2.72 ns estimated without the
  cells and 2.870 ns for the mean of the top's other registers (the stage
  reads the latest arrival over its three corners);
- resized nothing on the worst path, and put an ``sg13g2_dlygate4sd1_1`` in
  front of the clock pin of ``u_sequencer.line_flags[3]``, the endpoint of
  the -0.168 ns flag path: +0.026 ns by the stage's timing, with 0.127 ns of
  hold at its data pins and 1.70 ns of setup on the paths it launches
  (``sg13g2_buf_1`` gave -0.062 ns, and no cell reached the stage's margin
  of 0.1 ns, so the best one stays); ``u_pipeline.rsp_data_replay`` is on a
  port path and got none;
- moved one buffer beside its driver (32.9 um), found no load slew over
  2.0 ns on 25,742 nets, and put in the 25 diodes;
- changed 53 cells, took out 16 and routed 100 nets again: detailed routing
  2,699 violations after pass 0 and 0 after pass 53 (39 min); two antenna
  rounds (3 and 1 diodes) routed to 0 after 6 and 5 passes; no net over the
  antenna ratio and no violation left, so no net was routed again.

The round's first run stopped in its antenna round with DRT-0352 ("Input
route guides are congested"), after its routing had reached 0: the
stage's own global routes carry no congestion mark (``-allow_congestion``),
but the incremental route inside ``repair_antennas`` marked the guides of
the net it changed. The stage now writes such guides again unmarked
(``eco_clear_guide_congestion``, one net in each antenna round here) and
keeps the routed database before its antenna rounds
(``5_3_eco_routed.odb``). The routing of the run that ended repeated the
first run's pass for pass.

The 168 capacity underflows that global routing reports (GRT-0114, "cap,
reducedCap: 0, 65532") are located: probe global routes of run E's tree
database gave 84 with the spine's region reserve on Metal2 alone and 84 on
Metal4 alone, none on TopMetal1, none with the south column's region, none
with the layer reserves of ``routing.tcl`` alone, 84 with only a 40 um band
of the spine's region at the die's north edge, and none with the region
ending 10 um short of that edge. They are the vertical edges above the last
row of global-route cells, which lead nowhere; the region stays as the
layout was routed with it (``flow/l1d_top/routing_regions.tcl``).

Commit 6698228 mends the shift-mode proof of the top, which had stopped at
elaboration since commit af16fcf (``l1d_scan_ports`` and
``l1d_lockup_latch`` were not in its file list, and the lockup latch cell
had no logic model); ``make formal-shift`` then passes all three proofs.

Sign-off of the final top
~~~~~~~~~~~~~~~~~~~~~~~~~

The final layout is the second round's (``build/l1d_top/final.*``, from
the variant ``eco2``). The first sign-off runs on it ended SIGNOFF FAIL
with ``crossings`` failed and ``electrical`` open: the configuration's
entry for a crossing from the register port's ``u_regs.hold_*`` flops to
``scan_out`` and the exit flops matched none, and the run's
``crossings/crossings.tsv`` lists no crossing into them in any mode (the
entry dates from the RTL before commit af16fcf, whose chain 9 ended there).
The entry is taken out of ``signoff/l1d_top.toml``. The recorded runs, ``signoff run
signoff/l1d_top.toml -j 6 --record`` and the same with ``-D variant=shift
-D run=shift -D "period= +period_ns=40.0"``, side by side, took 26 min
each and end ``SIGNOFF OPEN ... 30 passed; open: electrical``:

=======  ===============  ===============  ===============
mode     slow setup/hold  typ setup/hold   fast setup/hold
=======  ===============  ===============  ===============
func     +0.056 / +0.198  +1.686 / +0.108  +2.554 / +0.042
capture  +0.056 / +0.198  +1.682 / +0.108  +2.551 / +0.042
mbist    +0.056 / +0.198  +1.686 / +0.108  +2.554 / +0.042
shift    +1.879 / +0.279  +5.640 / +0.150  +6.703 / +0.080
=======  ===============  ===============  ===============

DRC 0, LVS, antennas, routing, grid, IR 0.353% (4.24 mV) at 86.11 mW in
the workload and 0.086% at 22.81 mW in shift, clocks (port skew 0.233 ns;
the scan port flops are no longer over, where run E's first round read
0.795 ns; clock-pin slew 139 ps, was 204 ps), crossings, equivalence,
``rtl``, gatesim, mutants (90% and 90% of the control class) and the bench
goals pass. The stage's own estimate of the flag path after its clock cell
was +0.026 ns; sign-off's extraction of the routed result reads +0.056 ns
at worst. ``electrical`` is open on the feedthrough port buffers and on
five pins at slow, which the second round does not repair:

::

    slew         u_tag_array.g_way[3].u_sram.u_macro/A_MEN      0.798 ns of 0.595 (slow)
    capacitance  u_tag_array.g_way[3].u_sram.u_macro/A_DOUT[21] 85.09 / 76.34 / 67.63 fF of 64
                 u_tag_array.g_way[3].u_sram.u_macro/A_DOUT[23] 77.53 / 69.60 fF (slow / typ)
                 one more pin at slow (the timer's own check names A_DOUT[22])
    fanout       u_regs.inj_pos1[3]$_DFFE_PN0P_/Q               9 of 8, every corner

Own checks of the final top, each by its make target on
``build/l1d_top/final.*`` and the partition's final layout: ``scan-check-top``
(3,369 flops, all scan flops on ``scan_en``), ``scan-chains`` (ten chains
of 494 to 495 flops, 0.20%), ``layout-checks-top`` (hold buffers 0.78% of
the top's cell area, 222 cells; block utilization 56.0%, channels 19.74
um; TM2.bR; clock-pin slew within Liberty's limits in every mode and
corner), ``scan-sim`` (all ten chains at slow and fast), ``reset-xcheck``
(10 control outputs known for 400 cycles), ``bist-sim`` (20 SRAMs at slow
and fast) and ``antenna-strict-top`` (0 gates, 870 s) pass. Two fail:

``make flat-timing`` (both levels flat, sign-off's SPEF of both): 0 of 8
runs pass.

=======  =====================  =====================
mode     slow setup / hold      fast setup / hold
=======  =====================  =====================
func     -0.161 (3) / +0.228    +2.541 / -0.007 (1)
capture  -0.161 (3) / +0.228    +2.538 / -0.007 (1)
mbist    -0.161 (3) / +0.228    +2.541 / -0.007 (1)
shift    +1.835 / -0.092 (3)    +6.686 / -0.146 (6)
=======  =====================  =====================

The setup miss is the flag path from ``u_way0/rd_odd_data[61]`` to
``u_sequencer.line_flags[3]``, which sign-off through the partition's views
reads as met; the fast hold miss is ``u_regs.inj_pos0[1]`` to
``u_way0/u_odd_data.u_macro/A_DIN[56]``; the shift misses are the
``scan_out`` ports, whose output delay flat timing counts from a ``u_way0``
SRAM clock pin (the register nearest the mean arrival of both levels'
port registers, at 1.570 ns at fast), while the exit flops that launch
them clock at 1.17 ns. Before the second round's scan port clock step those
flops clocked about 0.4 ns later at fast, which sign-off at the top reads
as a port skew miss at slow (0.795 ns).

``make stagger`` (flat, shift, sign-off's SPEF): FAIL at fast, where G1's
earliest rising edge (``scan_lockup_1``) comes 2.900 ns after G0's latest
(a ``u_way0`` flop) and G3's 2.954 ns after G2's, against 3 ns; G1 to G2
3.123 ns, G3 to G4 3.137 ns. The slow corner passes: closest rising edges
4.106 ns (G4 to the next period's G0), widest two-step offset 19.145 ns of
20.

``runs/l1d_top_final.png`` is the final layout without fillers (``make
pictures-final``).

``make ir-scaled`` on the final layouts (1.25 times the power at the
required rates from the bench's activity, typical corner, an estimate):
FAIL on the top's own drop in the function workload, 1.19% on VDD
(14.30 mV at 264.4 mW) and 1.01% on VSS against 1% a level; both levels
together 1.38% and 1.56% against 2%, the partition 0.19% and 0.55%, shift
0.24% and 0.32%. On the layouts of the RTL before commit 3311cd1 the top
alone read 0.82% and 0.81%.

A third ECO round for the electrical misses (``make eco-electrical-top``,
``ECO_REPAIR=electrical``, not part of ``make top-final``) ran twice on the
second round's layout with sign-off's extraction of it (``--only
parasitics``, build/signoff/top-eco2-parasitics). It put a buffer beside
the outer south tag SRAM's ``A_MEN`` and beside its ``A_DOUT[21]``,
``A_DOUT[22]`` and ``A_DOUT[23]``, a buffer on the two farthest loads of
six register-port drivers with nine load cells, and an
``sg13g2_dlygate4sd3_1`` ahead of each ``scan_out`` buffer (for the flat
shift hold): 20 cells. The first run took the wires off 744 nets, since
the stage takes off every net of a cell whose pins changed and a buffer at
an SRAM or partition pin changes that macro; its detailed routing stood at
13,219 violations after pass 0 and 224 after pass 10 and was stopped. With
the wires taken off only the nets of the changed pins in this round (40
nets), the second run went from 903 after pass 0 to 48 after pass 21 and
then 176 after pass 25, over the inner tag SRAMs again (Metal5 and
TopMetal1 shorts and spacing on the new buffers' nets and their
neighbours), with passes of over five minutes on one thread; it was
stopped in pass 26. The final layout stays the second round's, and the
electrical, flat-timing and stagger misses stay open.
