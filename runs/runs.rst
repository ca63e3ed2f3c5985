Run table
=========

Runs at the slow corner unless noted. Placed rows use the flow SDC
(``test_mode`` and ``scan_en`` free), ideal clocks and placement parasitics,
and their hold is before the clock tree, so it shows only what the tree and
hold repair have to mend. Each row's record is named in the last column.

==========  =======  =========  ========  ==========  ================  ========  ======  ============  ======================
level       commit   stage      WNS (ns)  TNS (ns)    hold slow / fast  overflow  DRC     cell area     record
==========  =======  =========  ========  ==========  ================  ========  ======  ============  ======================
l1d_way     7487c32  placed     -0.17     -0.65       -0.44 / -0.015    not run   none    97,598 um2    trial-place
l1d_top     7487c32  placed     -4.13     -2,983      n/a / -0.67       not run   none    430,477 um2   trial-place
l1d_way     833bd4f  placed     -0.17     -0.65       not read          not run   none    97,598 um2    placed-supply-check
l1d_top     2d00882  placed     -0.72     -22.9       not read          not run   none    not read      top-timing
l1d_top     1aed343  placed     -0.34     -2.51       not read          not run   none    441,395 um2   top-timing
l1d_way     235c41b  placed     -0.05     -0.05       -0.44 / -0.014    not run   none    97,511 um2    top-timing
l1d_top     235c41b  placed     -0.07     -0.07       -0.28 / -0.13     not run   none    433,308 um2   top-timing
l1d_way     e3cdd6e  final      +0.13     0           0 misses (flow)   0         none    not read      partition-routed
l1d_way     d4989a4  final      +0.025    0           +0.032 / +0.072   0         0       106,436 um2   partition-routed
l1d_top     0ade1a7  tree       -0.80     -23.1       -2.27 (slow)      not run   none    not read      first-full-pass
l1d_top     0663eff  glob. rt.  not read  not read    not read          ~50,000   none    479,531 um2   first-full-pass
l1d_top     40808bb  tree       +0.022    0           +0.050 (flow)     not run   none    not read      top-routing
l1d_top     358cfba  glob. rt.  not read  not read    not read          64        none    not read      top-routing
l1d_top     a8de1a6  det. rt.   not read  not read    not read          57        26,004  not read      top-routing
l1d_top     d737287  det. rt.   -5.57     -285.6      -0.11 (slow)      76        54      434,870 um2   top-routing
l1d_top     f156190  det. rt.   -0.20     -1.45       -0.04 (slow)      103       280     not read      top-routing
l1d_top     f156190  det. rt.   -0.20     -1.45       -0.15 (fast)      103       300     not read      top-routing
l1d_top     79da2b8  det. rt.   +0.004    0           -0.069 (flow)     28        0       not read      top-routing
l1d_top     43bb12e  final      -1.403    -316.2      not read          28        0       not read      top-routing
l1d_way     d4989a4  final      +0.025    0           +0.032 / +0.072   0         0       106,436 um2   top-eco
l1d_top     de358e4  final      -1.547    -316.2      +0.137 / -0.0004  28        0       444,770 um2   top-eco
l1d_way     2cf30f8  final      +0.108    0           +0.076 / +0.142   0         0       110,063 um2   closure
l1d_top     9c20625  glob. rt.  +0.064    not read    +0.080 (flow)     17        none    not read      closure
l1d_top     9c20625  det. rt.   not read  not read    not read          17        58      not read      closure
l1d_top     6cbec8e  final      -1.048    -14.78      +0.222 / +0.031   3         0       474,152 um2   closure
l1d_top     82af57d  glob. rt.  +0.124    not read    +0.081 (flow)     3         none    not read      closure
l1d_top     82af57d  glob. rt.  +0.190    not read    +0.081 (flow)     14        none    not read      closure
l1d_top     82af57d  det. rt.   not read  not read    not read          3         49      not read      closure
l1d_top     eae04f3  final      +0.097    0           +0.242 / +0.036   3         0       475,571 um2   closure
l1d_top     24b5e4d  final      -0.123    -0.237      +0.280 / +0.036   3         0       not read      closure
l1d_top     084ee9f  glob. rt.  not read  not read    not read          6,958     none    not read      closure
l1d_top     597e6ad  glob. rt.  not read  not read    not read          5,028     none    not read      closure
l1d_top     11fccc8  glob. rt.  not read  not read    not read          4,743     none    not read      closure
l1d_top     f7ceb13  glob. rt.  not read  not read    not read          6,514     none    not read      closure
l1d_top     e816bac  glob. rt.  not read  not read    not read          6,964     none    not read      closure
l1d_top     79fd8eb  final      +0.124    0           +0.278 / +0.037   3         0       475,734 um2   closure
l1d_way     7ea9a20  final      +0.084    0           +0.077 / +0.142   0         0       110,260 um2   closure
l1d_top     8104ebe  final      +0.124    0           +0.280 / +0.037   3         0       475,734 um2   closure
l1d_way     c855ec3  final      +0.084    0           +0.077 / +0.142   0         0       110,260 um2   release
l1d_top     c855ec3  det. rt.   -0.043    not read    +0.073 (flow)     27        163     not read      release
l1d_way     bc9b3b2  final      +0.084    0           +0.077 / +0.142   0         0       110,260 um2   release
l1d_top     bc9b3b2  det. rt.   +0.115    not read    +0.083 (flow)     0         462     not read      release
l1d_way     f67a6cc  final      +0.084    0           +0.077 / +0.142   0         0       110,260 um2   hangs-and-scan
l1d_top     8b4a238  glob. rt.  -0.286    not read    +0.080 (flow)     0         none    not read      hangs-and-scan
l1d_top     8b4a238  det. rt.   -0.153    not read    -0.066 (fast)     0         171     not read      hangs-and-scan
l1d_top     f0a8c3e  glob. rt.  +0.155    not read    +0.080 (flow)     0         none    not read      hangs-and-scan
l1d_top     f0a8c3e  det. rt.   not read  not read    not read          0         486     not read      hangs-and-scan
l1d_top     fbc1238  glob. rt.  -0.008    not read    +0.081 (flow)     0         none    not read      hangs-and-scan
l1d_top     fbc1238  det. rt.   not read  not read    not read          0         42      not read      hangs-and-scan
l1d_top     43409d0  final      +0.056    0           +0.042 (fast)     0         0       478,987 um2   hangs-and-scan
l1d_top     9039e9e  glob. rt.  -0.008    not read    +0.081 (flow)     0         none    not read      top-closure
l1d_top     9039e9e  det. rt.   not read  not read    not read          0         42      not read      top-closure
==========  =======  =========  ========  ==========  ================  ========  ======  ============  ======================

From commit e3cdd6e on, partition figures are sign-off's (extracted
parasitics at maximum RC for the slow corner and minimum RC for the fast
one, 5% OCV), except where the flow is named. The top's rows are the flow's
own repair tables after the tree, and the overflow is that of the flow's
global-route congestion reports. The top's row of commit 9c20625 is the
flow's estimate after repair at global routing with the wire values that
correlate with sign-off (``runs/closure.rst``). Its detailed-routing row is
run B2 (58 violations left after the antenna round's routing stopped at pass
21); the row of commit 6cbec8e is run E's layout, read by sign-off.
The two rows of commit 82af57d are runs F and G (wider repair margins),
the flow's estimate after the repair on the hook's second global route.
Its detailed-routing row is run F's routing after the antenna round,
stopped in pass 7. The row of commit eae04f3 is run F's layout routed again
with the antenna rounds in the ECO stage, read by sign-off (recorded). The
row of commit 24b5e4d is that layout after the ECO stage's second round,
read by sign-off with the partition's views from sign-off's extraction
(recorded; with these views, the eae04f3 layout with the slew buffers and
diodes alone read -0.141 ns).
The row of commit 79fd8eb is run F's layout after the ECO stage's second
round with the path-buffer rules, read by sign-off with the views of the
partition signed at commit 7da80da (recorded); the row of commit 7ea9a20 is
the partition with the SRAM address diodes placed after detailed routing
(recorded, SIGNOFF PASS); the row of commit 8104ebe is the same top layout
with that partition merged into its GDS and its views (recorded).
The two rows of commit c855ec3 are the timed ``make signoff`` from a clean
checkout: the partition signed again (recorded in that clone, SIGNOFF PASS,
the same figures), and the top built against the partition views from
sign-off's extraction, with the flow's repair at global routing and the
detailed router's count after pass 15, when the run was stopped.
The two rows of commit bc9b3b2 are the second timed ``make signoff``, with
the rows kept clear of the strips' mouths: the partition signed again, and
the top with the router's count after pass 11 (stopped in pass 12).
The row of commit f67a6cc is the partition rebuilt from committed files and
signed in both workloads (recorded, SIGNOFF PASS). The two rows of commit
8b4a238 are the top of the present RTL: the flow's repair after the
antenna hook at global routing, and run C's finished layout after its
last pass of detailed routing, read by sign-off's slack check (worst of
every mode; not recorded) with 171 violations left
(``runs/hangs-and-scan.rst``). The rows of commits f0a8c3e and fbc1238 are
runs D and E: the flow's repair after the antenna hook at global routing,
and the detailed router's own count, after pass 17 for run D (stopped in
pass 18) and after its last pass (21) for run E, whose stages up to the
tree are run D's. The row of commit 43409d0 is the top's final layout, run
E's routed database after the ECO stage's two rounds, read by its recorded
sign-off runs (worst of every mode and corner, SIGNOFF OPEN; cell area as
sign-off counts it).
The row of commit 084ee9f is trial H (branch ``edge-strips``), the first global
route of the edge strips with the region reserves mended, before the hook. The rows of
commits 597e6ad, 11fccc8, f7ceb13 and e816bac are trials J, J2, H3 and H4
(branches ``edge-strips-wide``, ``edge-strips-j2``, ``edge-strips-h3`` and
``edge-strips-h4``), each the first global route before the hook.
The top rows from d737287 on read timing from a one-off OpenSTA report with
global-route parasitics (functional mode, slow corner, no repair in the
d737287 row), and their DRC column is the detailed router's own count:
d737287 after pass 23 (then stopped), f156190 after pass 16 (not
finished) and, in its second run, after pass 18 with the fast corner's
hold from a one-off report per corner. The 79da2b8 row is the flow's own
repair report at global routing (hold with its 0.05 ns margin), with the
router's count after pass 6 (stopped in pass 7). The cell
area is that of the database after the tree.

The last two rows were timed again in a fresh session from
``build/LEVEL/placed.odb`` and its SDC, at the slow corner
(``slow_1p08V_125C`` cells, SRAM and partition views of the same corner)
and the fast corner (``fast_1p32V_m40C`` cells, ``fast_1p32V_m55C`` SRAMs).
Setup at the fast corner is +1.15 ns (partition) and +2.34 ns (top).

At commit 235c41b the top holds 28,173 placed cells and each partition
7,356, 57,597 in all, and the synthesized netlists hold 22,224 and 5,791
standard cells. The block's cells and its 1.76 mm2 of SRAMs fill 58.4% of
the top's core of 2598.24 by 1740.06 um. At the specified 54% the same area
would need about 2.68 by 1.79 mm (estimate, from placed cell area before the
clock tree and hold repair). The partitions fill 1.33 mm of the 1.74 mm
column height, so the top's own cells spread into strips north and south of
them, as the layout picture shows; the outline is to be set from these
areas at RTL freeze.
