Cell counts at the first synthesis, and the store-buffer depth
===============================================================

Runs: Yosys with the kit's slow Liberty, SRAMs and the partition as black
boxes, at commits dd5e97a (partition) and 3703859 (top), before scan and
placement. The partition figure is the flow's own synthesis (``make
synth-way``); the top's three depths come from a plain ``synth -flatten`` with
``abc -D 8470`` at each depth, since the flow builds only the default.

==========================  ==========  ==========  =========
level                       estimate    ceiling     measured
==========================  ==========  ==========  =========
``l1d_way`` (each)          15,000      30,000      5,791
``l1d_top``, SB_DEPTH 4     13,000      26,000      13,381
``l1d_top``, SB_DEPTH 8     13,000      26,000      15,938
``l1d_top``, SB_DEPTH 16    13,000      26,000      20,825
all, SB_DEPTH 8             73,000                  39,102
==========================  ==========  ==========  =========

The partition came out at 39% of its estimate. Its DEC-TED datapath is XOR
trees and constant multipliers with 393 flip-flops, and no part of it was
left out (the unit bench corrects every single and double error). No logic
is added to reach a size, so the block stays far below the 73,000 cells of
the estimate.

The two targets for the depth pull apart. The top's own count is nearest
13,000 at a depth of 4, and the total nearest 73,000 at 16. At a depth of 4
a stream of full-word stores to one bank took 95 cycles for 64 stores in
the smoke test (674 per 1000 cycles), because an entry lives about four
cycles from allocation to drain, which breaks the one-access-per-cycle
requirement. We keep the default depth of 8, the smallest power of two that
sustains that stream (65 cycles for 64 stores, and 1000 per 1000 cycles in
the bench's ``test=stream``). After the front end was restructured for
timing, the flow's synthesis of the top at depth 8 gives 21,661 cells,
eight of them macros.
