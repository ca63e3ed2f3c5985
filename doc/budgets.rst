Shuozhou-L1D timing budgets
===========================

Every port of both levels is timed against the mean clock arrival at the
registers of its level, so clock latency drops out of the budgets below. The
top's port budgets are the specification's shares of the period. The way
partition's are ours, derived here from the floorplan, because the
partition's ports face the spine and not the chip's boundary. Flat timing
across both levels checks the sum of each pair of shares.

Constraints
-----------

Each level has one SDC, ``flow/sdc/l1d_top.sdc`` and ``flow/sdc/l1d_way.sdc``.
Sign-off reads it once for each mode and sets ``SIGNOFF_MODE``. The flow's own
runs set no mode and get the functional clocks with ``test_mode`` and
``scan_en`` free, so that placement and repair also see the scan paths. At the
top the flow then holds the clock muxes at their functional inputs, since
otherwise every group clock would carry both ``clk`` and its delay-line tap.

=======  ===============  =============  =======  ==============================================
mode     ``test_mode``    ``scan_en``    ``clk``  other clocks
=======  ===============  =============  =======  ==============================================
func     0                0              8.47 ns  ``reg_clk`` 40 ns
shift    1                1              40 ns    ``clk_g1`` to ``clk_g4`` on the group muxes
capture  1                0              8.47 ns  none, the register port runs on ``clk``
mbist    0                0              8.47 ns  ``reg_clk`` 40 ns
=======  ===============  =============  =======  ==============================================

Every mode has 0.25 ns setup and 0.05 ns hold uncertainty and 5% early and
late derates on cells and nets. Inputs are driven by ``sg13g2_buf_4`` and
outputs carry 20 fF, which is a buffer's input (3.5 fF) and about 100 um of
wire at 0.173 fF/um. The partition's outputs that the top routes across the
spine carry what the top's extracted wires showed at the slow corner, the
worst of the four partitions rounded up (sign-off's parasitics of the top
at commit 0aab6ea):

=============================================  ============  ==========
partition outputs                              top's worst   load set
=============================================  ============  ==========
``rd_*_nz``, ``rd_*_ue``, ``rd_corr_ue``       220 fF        0.25 pF
``bist_fail``, ``scan_out``                    250 fF        0.25 pF
``rd_even_data``, ``rd_odd_data``,             420 fF        0.45 pF
``rd_corr_data``
``ft_o2s_out``, ``ft_s2o_out``                 290 fF        0.30 pF
=============================================  ============  ==========

With 20 fF the partition had left single-strength drivers on these pins, and
``rd_corr_ue`` reached the top at 1.36 ns slew.

The exceptions are few. Both resets are bounded to 8.47 ns from their pins
with no hold check, and so is every path between ``reg_clk`` and ``clk``,
whose register port levels cross through two-flop synchronizers. In shift,
hold is not checked on functional paths into a later group, which end at
flip-flop D pins that ``scan_en`` deselects or at the request and BIST pins of
a partition whose SRAMs are disabled. Scan paths between groups keep their
hold checks. Group G0 takes ``clk`` through the line's gate and its mux and
no delay cell, so in shift G0 is ``clk`` itself and only the later groups
have generated clocks. Those are created only once the clock tree is built,
because the tree builder stops on a mux that carries generated clocks.

Basis
-----

The delays below were measured in OpenSTA on a short chain of cells with the
wire resistance and capacitance of the platform (2.07 ohm/um, 0.173 fF/um),
with a ``sg13g2_buf_4`` every 250 um.

===================================================  ============  ============
item                                                 slow corner   fast corner
===================================================  ============  ============
register clock-to-output (``sg13g2_dfrbp_1``)        0.32 ns       0.12 ns
buffered wire                                        0.90 ns/mm    0.39 ns/mm
two-input XOR level                                  0.22 ns       --
register setup                                       0.21 ns       --
SRAM enable setup, worst of the Liberty table        0.97 ns       --
===================================================  ============  ============

The spine's request register sits near the centre of the die. From there to
a partition's spine edge is about 0.7 mm (0.25 mm across half the spine and
up to 0.46 mm along it), and the data SRAM pins lie about 0.8 mm further
inside the partition, which makes the 1.5 mm of the specification.

Partition ports
---------------

A path that crosses the partition's edge is split so that the side whose
part is short and fixed gets what it needs with some margin, and the other
side gets the rest of the period.

=====================================  ==========  ================  =======================
ports                                  direction   delay outside     left inside (setup)
=====================================  ==========  ================  =======================
``acc_``, ``bist_`` requests           in          0.30 to 1.70 ns   5.55 ns to SRAM pins
``rd_even_nz/ue``, ``rd_odd_nz/ue``    out         0 to 2.12 ns      6.10 ns
other ``rd_``, ``bist_fail``           out         0 to 6.35 ns      1.87 ns
``rst_n``                              in          0.30 to 2.12 ns   6.10 ns less recovery
``ft_`` each direction                 through     --                1.90 ns port to port
``scan_in``, ``scan_out``              both        0 to half period  half period
=====================================  ==========  ================  =======================

Requests. ``acc_`` reaches the SRAM pins without a register in the partition.
The spine's part is the register's 0.32 ns and 0.7 mm of wire (0.63 ns), and
one buffer stage (0.25 ns) that splits it to the four partitions, 1.20 ns in
all. We give it 1.70 ns, which keeps 0.5 ns for detours around the tag SRAMs.
The partition then has 8.47 ns less 1.70 ns, 0.25 ns uncertainty and 0.97 ns
SRAM setup, 5.55 ns, for its 0.8 mm of wire (0.72 ns) and the encoder of the
write word (about 1.3 ns), so about 3.5 ns are spare. The earliest arrival is
the fast corner's 0.12 ns and 0.27 ns of wire, which we round down to 0.30 ns.
The ``bist_`` inputs come from the BIST controller's registers in the spine
and take the same budget.

Syndrome flags. The nonzero and uncorrectable flags leave the logic behind
the pin registers without a register, because the spine's response register
needs them at edge 4. The spine's part is 0.7 mm of wire (0.63 ns), about four
gate levels of way select and replay decision (1.0 ns) and the register's
setup (0.21 ns), 1.84 ns. We give it 2.12 ns, a quarter of the period. The
partition keeps 6.10 ns for the register, the syndrome and the flags. The
first synthesized netlist took 3.94 ns from the pin register's clock pin to
``rd_even_nz``, without wires.

Registered read data. ``rd_even_data``, ``rd_odd_data``, ``rd_corr_data``,
``rd_corr_ue`` and ``bist_fail`` come straight from registers. Inside the
partition that is 0.32 ns and at most 0.6 mm to the spine edge (0.54 ns) with
an edge buffer (0.25 ns), 1.11 ns. We keep 1.87 ns for it and give the rest,
6.35 ns, to the spine's cycle of tag check, way select and byte merge, which
is the top's longest stage.

Reset. ``rst_n`` comes from the top's reset synchronizer, which releases it
on a ``clk`` edge, so its recovery and removal are timed. The top's part is
the register's 0.32 ns, 0.7 mm of wire and two stages of its reset tree,
about 1.45 ns, and we give it 2.12 ns.

Feedthroughs. An ``ls_`` input has 55% of the period, less uncertainty,
4.41 ns, from the west pin to the request register. The top's part of that is
0.7 mm of wire (0.63 ns), the port buffer (0.25 ns), about four gate levels
into the request register (1.0 ns) and setup (0.21 ns), 2.09 ns. Of the
2.32 ns that remain, the partition gets 1.90 ns for its 1.11 mm (1.0 ns of
wire and 0.3 ns of edge buffers), and 0.42 ns stay with the top. An ``ls_``
output then takes 0.32 ns, 0.63 ns, 0.25 ns and 1.90 ns, 3.10 ns of the
4.83 ns that its 60% leaves. The ``rp_`` ports run at 40 ns and have over
20 ns, so the ``ls_`` input sets the budget of both directions. The
feedthrough ports carry zero port delays only so that they are seen, and
their bound is a maximum delay from port to port.

Scan and test. The scan ports take half the period each way, which is 20 ns
in shift, against ``clk`` in every mode: every ``scan_in`` is sampled first
by a G0 flop and every ``scan_out`` is driven by one, so in shift they count
from ``clk``'s mean arrival at those flops. ``test_mode`` and ``scan_en`` are held by case analysis in every
sign-off mode. In the flow's runs, where they are free, they take 20% of the
period as inputs (1.69 ns at 8.47 ns). They come from the chip's test
controller, which registers them next to the block, and the tester changes
them only while the clocks are stopped or low, so the placer should not
spend effort on them as late data. With half the period they made
``test_mode`` to the reset bypass and the tag pin registers the worst paths of
the top's trial placement (-2.00 and -2.27 ns).
