Release 1.0
===========

This record holds the two steps that the release asks for: ``signoff run
--release`` on both levels, and one timed ``make signoff`` from a clean
checkout. Every figure names its run and the commit of the files it ran on.

Release bars on the recorded layouts
------------------------------------

Both runs were made on 2026-12-27 in the working checkout at commit
c855ec3, whose design, constraints and configuration are those of commit
ac07235, on the layouts that the README's targets table quotes: the
partition of commit 7ea9a20 and the top of run F after the ECO stage's
second round (flow of commit 79fd8eb), with that partition merged. Each run
had a folder of its own (``--out``) and did not record.

``signoff run signoff/l1d_way.toml --release -j 3 --out build/signoff/l1d_way-release``
(about 70 minutes; mutants 2,473 s):

::

    FAIL  mutants      1 of 2 items passed, 2473 s
            fail all: 66.667 % (at least 85), 20 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL l1d_way-func (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Every other check passes, as in the partition's recorded run. At a release
the extra benches (``[[extra_bench]]``: the SRAM upset and stuck-cell
benches of ``tests/inject``) do not count, and the bar on all modules is
85% in place of 26 of 30. The control draw passes (16 of 20 caught). Of the
ten survivors on all modules, eight are in the data code's syndrome,
locator and corrector, one is a BIST collar's fail register held at 0
and one the test-mode select of the odd check register. The design's
bench drives only the partition's ports; the recorded run's 30 of 30 comes
with the SRAM benches, which write upsets and stuck cells into the models
by physical row.

The bench of commit 89f4888 adds three double flips to ``test=ecc``, chosen
for the corrector's root count and root test, and a BIST run in
``test=bist`` with ``test_mode`` raised twice, in which every data SRAM must
fail and every tag SRAM pass. ``signoff run signoff/l1d_way.toml --release
-j 3 --out build/signoff/l1d_way-release2`` at that commit, on the same
partition layout (61 minutes, DRC 3,648 s), ends SIGNOFF FAIL on mutants
alone again, now 80% on all modules (24 of 30; 85% needed) while the
control draw passes (17 of 20):

::

    FAIL  mutants      1 of 2 items passed, 2359 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL l1d_way-func (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The six left on all modules (4, 11, 12, 20, 25 and 27) and the control
draw's three (102, 105 and 107) are all in the data decoder and change its
outcome only for words with four or more bad bits, which no port can write
(``signoff/pending``, row ``mutants-release``). The top's own
bench still catches 25 of 30 (``signoff run signoff/l1d_top.toml --only
design,bench,coverage,mutants`` at that commit: 83.3%).

``signoff run signoff/l1d_top.toml --release -j 6 --out build/signoff/l1d_top-release``
(26 minutes; DRC 1,448 s):

::

    FAIL  electrical   36 of 37 items passed, 905 s
            fail port_buffers: 238 ports meet logic with no buffer or pad between: ls_req_addr[0], ...
    FAIL  mutants      1 of 2 items passed, 1550 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL l1d_top-func (not signed off): 30 passed; failed: mutants, electrical; not applicable: frozen, faults

The other 30 checks pass, ``rebuilt`` (the committed partition views
against a fresh build) and ``levels`` (the partition's run passes) among
them. The five survivors on all modules: a delay-line cell stuck at 0 and
the shift clock gate's input stuck at 1 (both act only in scan shift; in the RTL the partitions'
``scan_out`` pins are open and the top's ``scan_out`` is tied, since the
flow stitches the chains, so no port shows the shift clocks), a tag SRAM's
``A_BIST_MEN`` stuck at 1 (the kit's model ignores the pin), one SRAM
address bit inverted at every access and one BIST address bit inverted
(both seen only by the stuck-cell and upset benches, which write by
physical row). The control draw passes (17 of 20). Both failures were open
before these runs (rows ``l1d_top:electrical`` and ``mutants-release`` in
``signoff/pending``); at a release an open item fails.

Timed ``make signoff`` from a clean checkout
--------------------------------------------

A clean clone of commit c855ec3 (the working checkout's ``build/`` not
linked, so every stage started empty) ran ``make signoff`` under
``/usr/bin/time`` from 15:18 on 2026-12-27. A first clone, of commit
0a7e022, stopped at once in the partition's floorplan: under the target's
``-j 4`` the ORFS floorplan rule asked for ``2_1_floorplan.sdc``, a side
file of ``2_1_floorplan.odb`` with no rule of its own, before the step that
writes it ("No rule to make target"), and every later step failed with it.
Commit c855ec3 runs ORFS serially (``-j 1``) inside the parallel target;
commit 0a7e022 had made the top's sign-off runs wait for the partition's
run of the same workload, whose folder they read, where only run time had
kept that order.

Stages of the second run, from the logs' times:

==========================================  ==================  ==========================================
stage                                       time                result
==========================================  ==================  ==========================================
partition, synthesis to GDS (4 threads)     15:18 to 15:31      the layout of commit 7ea9a20 again
partition views, one corner a session       15:31 to 15:33      identical to the committed ``views/``
partition sign-off, workload (3 threads)    15:33 to 16:33      SIGNOFF PASS, 29 checks (DRC 3,607 s)
partition sign-off, shift (3 threads)       15:33 to 16:37      SIGNOFF PASS, 29 checks (DRC 3,845 s)
top, synthesis to the tree (8 threads)      15:33 to 15:46
top, global routing                         15:46 to 16:25      27 overflows; flow's repair -0.043 ns
top, detailed routing                       from 16:25          see below
==========================================  ==================  ==========================================

The partition is the recorded one to the figure: setup +0.084271 ns and
hold +0.077491 ns at slow, 7,902 placed cells, 9.78 mW and IR 0.034% for the
workload, 2.99 mW and 0.025% for shift. Its LEF and its Liberty at slow,
typical and fast equal the committed views byte for byte (after the
generator's header line).

The top is a new layout. Run F was built (flow of commit eae04f3) against
the views of the partition flow's own extraction, whose slow view had the
clock to ``rd_odd_nz`` 0.22 ns short (commit 7bff36e); this run built it
against the views from sign-off's extraction of the partition of commit
7ea9a20. Up to detailed routing, the top's flow files and the Makefile's
targets differ from run F's only in a name lookup in ``clock.tcl`` and in
running ORFS serially (the ECO script and targets changed too, but this run
did not reach them). With those inputs: global routing ended with 27 gcell
overflows (run F: 3), in the same passages beside the south tag SRAMs
(``congestion_reroute.rpt``: the ``bus_vic_data``, ``bus_fill_data`` and
``bus_req_addr`` nets between x = 1,130 and 1,560 um, y = 120 to 320 um), and
the flow's repair at global routing read setup -0.043 ns where run F's read
+0.124 ns. Detailed routing, against run F's:

==========  ======  ======  ======  =====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
pass        0       1       2       3      4    5    6    7    8    9    10   11   12   13   14   15
==========  ======  ======  ======  =====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
this run    37,811  17,970  18,177  2,323  774  610  425  363  309  306  239  171  170  163  163  163
run F       36,742  18,531  17,499  2,773  752  294  182  143  143  118  36   6    5    5    1    1
==========  ======  ======  ======  =====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

Run F reached 0 after pass 16 in 2 h 25 min. This run's passes 8 and 10
took 22 and 45 minutes on eight threads (about 1.2 cores busy), and passes
13 to 15 each ended at 163 violations (139 shorts and 24 spacing, on Metal2
to Metal5), after 3 h 40 min of detailed routing (16:25 to 20:05). Of those
163, 160 stand in the two passages beside the south tag SRAMs (x = 1,000 to
1,200 um and 1,400 to 1,600 um, y = 200 to 400 um; the router's report after
pass 15), the 27 overflows' place. The run had stopped converging, and what
was left of it could not have ended before the session's landing time: the
ECO stage's two rounds, the top's two sign-off runs (the top's release run
above took 26 minutes alone) and the own checks, about two hours together
by estimate. It was stopped in pass 16.
``make signoff`` from a clean checkout therefore
has no end-to-end figure yet: its time is over six hours as the top routes
now, and the release waits for a top that routes in fewer passes.

Second timed ``make signoff`` (commit bc9b3b2)
----------------------------------------------

Commit bc9b3b2 keeps the rows clear of the strips' mouths beside the south
tag SRAMs (run record "Strip mouths") and runs each level's own layout
checks beside its sign-off runs. A clean clone of it ran ``make signoff``
under ``/usr/bin/time`` from 21:30 on 2026-12-27, with no ``build/`` of its
own before.

==========================================  ==================  ==========================================
stage                                       time                result
==========================================  ==================  ==========================================
partition, synthesis to GDS (4 threads)     21:30 to 21:45      the layout of commit 7ea9a20 again
partition views, one corner a session       21:45 to 21:47      equal to the committed ``views/``
partition sign-off, workload (3 threads)    21:47 to 22:55      SIGNOFF PASS, 29 checks
partition sign-off, shift (3 threads)       21:47 to 22:53      SIGNOFF PASS, 29 checks
shift-hold proofs                           21:30 to 21:32      3 of 3 pass
partition's own layout checks               21:47 to 21:55      scan mux, hold buffers, TM2.bR, clock slew, strict antennas: pass
top, synthesis to the tree (8 threads)      21:47 to 22:02
top, global routing                         22:02 to 22:23      0 overflows; flow's repair +0.115 ns
top, detailed routing                       from 22:23          see below
==========================================  ==================  ==========================================

The partition's figures are the recorded ones again (setup +0.084271 ns,
hold +0.077491 ns, 9.78 mW and IR 0.034% for the workload, 2.99 mW and
0.025% for shift), and its LEF and Liberty equal the committed views after
the generator's header line. The top repeated trial A of the strip-mouth
record to the figure: 0 overflows after both global routes, and 35,812
violations after the first detailed-routing pass, as in the trial's own
routing. Detailed routing then went down more slowly than run F's:

==========  ======  ======  ======  =====  ===  ===  ===  ===  ===  ===  ===  ===
pass        0       1       2       3      4    5    6    7    8    9    10   11
==========  ======  ======  ======  =====  ===  ===  ===  ===  ===  ===  ===  ===
this run    35,812  19,796  18,741  3,119  949  682  642  561  496  484  474  462
run F       36,742  18,531  17,499  2,773  752  294  182  143  143  118  36   6
==========  ======  ======  ======  =====  ===  ===  ===  ===  ===  ===  ===  ===

The corners of the strips, where the clean run of c855ec3 had stalled, were
clear: of the 474 violations after pass 10 none stood at x = 1,140 or 1,560
um, y = 280 um. 465 of them stood over the inner south tag SRAM itself
(x = 1,143 to 1,560 um, y = 170 to 289 um), 431 between x = 1,200 and 1,400
um: Metal4 and Metal5 shorts and
spacing against the supply straps (274 with VSS or VDD) and the SRAM's own
Metal4 (50), on a few nets from the channel between the two south SRAMs to
the spine north of them (``u_sequencer.beat_data[115]`` alone in 73). Their
global routes cross the SRAM on TopMetal1 (``beat_data[115]``: TopMetal1
from y = 158 to 331 um at x = 1,354 um), but detailed routing had left the
guides for the gaps that the SRAM's abstract leaves open on Metal2 to Metal4,
and passes 9 to 12 took off about ten violations each, 1 to 10 minutes a
pass. The run was stopped at 00:18 in pass 12 (460 violations at 90% of
it), after 1 h 55 min of detailed routing, to free the cores for the trials
below; its ECO stage, the top's sign-off and the top's own checks did not
run. This ``make signoff`` therefore has no end-to-end figure either.
