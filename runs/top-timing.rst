Closing the top's placed timing
===============================

All runs: ``make place-top`` or the same ORFS steps on a copy of the RTL,
slow corner, flow SDC, ideal clocks, 4 threads, timed again with placement
parasitics in a fresh OpenROAD session.

The trial placement missed by 4.24 ns because the whole issue decision ran
in cycle 0 from the ports (see the trial record). Commit 2d00882 registered
the port inputs, moved the issue, drain and SRAM-pin selection into cycle 1,
and registered the partitions' flags and the fill beats before use. The
worst paths then moved into cycle 3, the tag compare and word select that
feed the response register and the store buffer's old-word merge::

    tag pin register           0.38
    compare done               3.47
    hit buffered               4.75
    way select                 5.95
    word                       7.05
    u_pipeline.u_store_buffer.data[7][30]/D   7.89

Two fixes came from reading these paths. The mapper (area script) leaves
weak cells on long placed wires, such as a ``nor4_1`` at 2.0 ns, and ORFS
repairs no setup before the clock tree, so placement now sizes cells before
legalization (``flow/common/place_repair.tcl``). On one database this took
WNS from -1.81 to 0.00 ns with 32 resized cells and one buffer, in 7 s.
Second, commit 235c41b selects each way's word from the bank it read while
the tags are compared, and builds one word for both the response and the
merge, so the hit drives a 4 x 64-bit AND-OR instead of 8 x 64.

A merge one cycle later was also tried (word registered at edge 4,
forwarded to the next load). It made the top worse (-0.91 ns against
-0.72 ns), because the select itself stayed in cycle 3, and was dropped.

==========================================  ===========  ==========  =========
RTL and flow                                WNS (ns)     TNS (ns)    failing
==========================================  ===========  ==========  =========
trial, commit 7487c32                       -4.24        -2,829
port register and cycle-1 issue (2d00882)   -0.72        -22.9       84
E-to-M bubble, first select change          -1.81        -96.1
same database, sized before legalization    0.00         0.00        0
E-to-M bubble with sizing, commit 1aed343   -0.34        -2.51
one-word select (235c41b), with sizing      -0.09        -0.79       19
==========================================  ===========  ==========  =========

Figures taken before the sizing step swung by about 1 ns between nearly
equal netlists, so a single run per change is a noisy measure of RTL
changes; the sized figures are the ones to compare. The remaining misses
are store-buffer data bits at -0.04 to -0.06 ns and ``line_tag`` in the
sequencer at -0.09 ns. Clock trees, hold repair and extracted parasitics
come with the first full pass to GDS.
