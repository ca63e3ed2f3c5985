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
