Trial placement of both levels
==============================

Runs: ``make place-way`` and ``make place-top`` at commit 7487c32 (RTL of
commits dd5e97a, 3703859 and 4750262), flow SDC with ``test_mode`` and
``scan_en`` free, slow and fast corners, ideal clocks, 4 threads.

Partition
---------

The outline is sized from the synthesized area and the spine-edge pin count
(492 pins), which sets its height: 1040.64 by 650.16 um instead of the
planned 1,110 by 900 um, because the partition synthesized to 5,791 cells
against the estimate of 15,000. After placement it holds 7,381 cells
(97,598 um2) and 393 scan flops in two chains of 197 and 196, at 73.7%
utilization of its core with the four SRAMs.

Setup at the slow corner misses by 0.17 ns (TNS -0.65 ns). The worst
endpoints are the unregistered ``rd_*_ue`` flags against their 2.12 ns
output budget, ``A_BIST_MEN`` of the check SRAMs, and ``rd_odd_data[63]``.
The flow repairs no setup before the clock tree, and the miss lies inside
the 0.42 ns bound of the trial. Hold with ideal clocks is -0.44 ns (slow)
and -0.015 ns (fast), which is for the clock-tree step.

Top
---

The top synthesized to 21,090 cells at ``SB_DEPTH`` 8 and placed to 27,587
(430,477 um2) in a 2598.24 by 1740.06 um outline, with 19.7 um channels
between the partitions. Setup at the slow corner missed by 4.13 ns (TNS
-2,983 ns)::

    3.81    3.81 v input external delay
    0.10    3.91 v ls_req_valid (in)
    0.51    4.80 v u_way0/ft_o2s_out[0] (l1d_way)
    ...     (14 gate levels and 10 placement buffers)
   12.08 v u_pipeline.u_store_buffer.data[7][43]$_DFFE_PP_/D
   -4.24   slack (VIOLATED)

The whole issue decision (port, re-issue, sequencer probe, drain choice and
store-buffer allocation) ran in cycle 0 from the ports. Even from registers
(``u_regs.cfg_lockout`` to the same store-buffer entry) it was -2.96 ns,
and the bus fill inputs reached the request register at -2.25 ns. A second
cause was the unregistered ``rd_odd_ue`` flag, arriving at 5.16 ns, feeding
an adder in the sequencer (-1.49 ns). No placement setting reaches either,
so the run was stopped there and the RTL restructured: the port inputs are
registered first and the issue selection moves into cycle 1, between the
request register and the SRAM pins, where the architecture leaves about
5 ns; the flags are registered before they are counted.

=====================  ==========  ============
figure                 partition   top
=====================  ==========  ============
cells placed           7,381       27,587
cell area (um2)        97,598      430,477
WNS slow (ns)          -0.17       -4.13
TNS slow (ns)          -0.65       -2,983
time, RTL to placed    3 min       8 min 48 s
=====================  ==========  ============
