Shuozhou-L1D results
====================

This page gives the timing and power-grid results of both levels in every
mode and corner. The tables are not written by hand. ``make results`` runs
``scripts/results_tables.py``, which reads the files that the runs below left
in ``build/`` and writes ``doc/results_tables.rst``. Each table names the run
that made it, the folder it came from and the commit of that run's sources,
so a table is only as new as its run. The script stops with the file's name
when a file, a figure or a line it expects is missing or not understood, and
then writes nothing.

The design is not signed off. Every miss in these tables stands in
``signoff/pending`` with its cause, and the README's status follows that
list.

Tables
------

The first two tables are sign-off's own timing of each level
(``signoff run signoff/l1d_way.toml`` and ``signoff run
signoff/l1d_top.toml``), on the flat layout of the level with extracted
parasitics and 5% OCV, in one session for each mode and corner. The setup and
hold columns are the worst slack over every endpoint of that mode and corner,
outputs included. The output columns are the worst at the level's own output
ports. The top times its four partitions by their Liberty views, so paths
that cross a partition's ports are judged by flat timing instead.

Flat timing (``scripts/flat_timing.sh``) reads the final netlists of both
levels and sign-off's SPEF of each, and times the whole block at the slow and
fast corners. The second flat table breaks the worst slack down by the
partition's ports: the access inputs (``acc_*``), the syndrome flags, the
read data into the way select, the feedthroughs (``ft_*``) and the scan
crossings. Shift has no paths through the access inputs.

The stagger table comes from ``make stagger`` (``scripts/stagger.tcl``) on
the same netlists and parasitics, with its output kept in a log. For each
pair of the five shift clock groups it gives the separation of their rising
edges within a period (rise), from the later group's latest edge to the
earlier group's next one (wrap), and of the falling edges (fall), in ns.
Rise and wrap must keep 3 ns at both corners. Falling edges are reported
only. The offset over two groups must stay inside the 20 ns half period,
since a lockup latch holds a bit across at most two steps (specification,
"Stagger groups").

The static IR drop is given twice. Sign-off's own analysis runs at the power
of each workload at the typical corner: the functional run of each level and
the shift variant (``-D variant=shift``), held to 0.8% a level. ``make
ir-scaled`` then solves the same grids at 1.25 times the power at the
required rates (specification, "Power workloads"), held to 1% a level and 2%
for both levels together. Its power rests on the bench's activity, so those
figures are estimates.

Open items
----------

Typical corner figures are given for sign-off's timing only. Flat timing and
the stagger run at slow and fast, which are the corners that bind. Where a sign-off folder has been
run again after a flat timing or stagger log was written, the table says so
and names no commit, because the layout that the log read is gone. Those
tables stand until ``make flat-timing`` and ``make stagger`` run on the new
layouts.

.. include:: results_tables.rst
