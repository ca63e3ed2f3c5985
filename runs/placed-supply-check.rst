Open supply pins after placement repair
=======================================

Run: ``make place-way check-placed-way`` on the flow of commit 7487c32 (the
partition's first placed database).

The placed-database check read every instance's supply pins and found
3,028 of them open::

    open supply pin place3047/VDD
    open supply pin place3047/VSS
    ...
    FAIL  unconnected supply pins: 3028

All were on ``place*`` buffers, which the resizer adds after the grid has
been built and connected. ``global_connect`` on the same database left none
open. The flow now runs ``global_connect`` ahead of detailed placement at
both levels (``flow/common/connect.tcl``).

========================  =============  =============
figure                    before         after
========================  =============  =============
open supply pins          3,028          0
check_placed verdict      1 failed       0 failed
========================  =============  =============

The after figures come from the same flow run again with the fix (commit
833bd4f, 3 min 18 s from RTL to the placed partition on 4 threads). This is
also the run in which the check was seen to fail on a bad input.
