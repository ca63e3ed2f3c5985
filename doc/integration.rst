Shuozhou-L1D integration
========================

The chip places Shuozhou-L1D as one hard block, ``l1d_top``, with a die of
2701.92 um by 1808.10 um. Its GDS holds the four way partitions, so the chip
sees a single cell. This page gives what the chip needs to place the block,
feed it and time it. The ports and registers themselves are specified in
*Shuozhou-L1D interface*, and the budgets behind the constraints in
*Shuozhou-L1D timing budgets*.

The block is not signed off (see the README's status and
``signoff/pending``). Figures on this page come from the top's final layout
(run E with the ECO stage's two rounds, flow of commit 43409d0, with the
partition's final layout recorded at commit f67a6cc) and its recorded
sign-off runs in both power workloads (``signoff run
signoff/l1d_top.toml -j 6 --record`` and its shift workload, SIGNOFF OPEN,
in the run record *Sequencer mends and scan entry stages*, section "Sign-off
of the final top"), unless the text names another run.

Hand-off files
--------------

``make handoff`` collects the files below into ``build/handoff/`` with a
``MANIFEST`` that gives each file's size, SHA-256 and source. It copies and
converts what the levels' flows and sign-off runs have written and runs no
flow, so it stops when a source is missing. None of these files is committed
except the partition's views, which stand in ``views/``.

============================  ==============================================  =====================================
file                          content                                         source
============================  ==============================================  =====================================
``netlist/l1d_top.v``         top netlist, partitions as ``l1d_way`` cells    ``build/l1d_top/final.v``
``netlist/l1d_way.v``         partition netlist                               ``build/l1d_way/final.v``
``netlist/l1d_*.pg.v``        the same with supply pins and every physical    ``write_verilog -include_pwr_gnd`` on
                              cell (fillers, antenna diodes), for LVS         the level's ``final.odb``
``gds/l1d_top.gds``           top GDS with the partitions' GDS merged         ``build/l1d_top/final.gds``
``views/l1d_way.lef``         partition abstract with antenna areas           ``views/`` (``make views-copy``)
``views/l1d_way_*.lib``       partition timing models, slow, typ and fast     ``views/`` (``make views-copy``)
``spef/l1d_*_CORNER.spef``    parasitics of each level at each corner         the level's last sign-off run
``sdc/l1d_*_MODE.sdc``        constraints of each level in each mode          ``flow/sdc/``, resolved on the layout
============================  ==============================================  =====================================

The parasitics are the ones that sign-off timed with. They come from one
OpenRCX extraction of the final layout with the kit's rules, written once for
each corner with the capacitance scaled (``slow_1p08V_125C`` with maximum RC,
``typ_1p20V_25C``, ``fast_1p32V_m40C`` with minimum RC). They are taken from
``build/signoff/l1d_way-func/parasitics`` and
``build/signoff/l1d_top-func/parasitics``, and ``make handoff`` refuses a SPEF
that is older than its level's ``final.odb``. So the hand-off follows a
sign-off run of both levels. The SPEF names the physical cells as well. The
top's 2,480 antenna diodes and the partition's 290 are in the ``.pg.v``
netlists but not in the logical ones, so a timer that reads the logical
netlist warns about their pins and leaves out their capacitance.

The project's SDC measures every port budget from the mean clock arrival at
the level's registers, with a helper of the sign-off command, and takes the
mode from ``SIGNOFF_MODE``. ``scripts/handoff_sdc.tcl`` sources it once for
each mode on the final layout with the slow corner's parasitics and writes it
out with ``write_sdc``, so each file holds plain constraints whose reference
register (``-reference_pin``) is the one nearest the mean arrival at the slow
corner. Sign-off picks that register at each corner, so its choice can differ
by a register within the port skew below.

The GDS has filler cells in every row and no metal density fill, because the
flow's fill stage only copies the database for this platform.

Placement and pins
------------------

The figures are for the block as built (R0). Every signal pin is a
rectangle on the die's edge. The table is the output of
``scripts/pin_sides.tcl`` on ``build/l1d_top/final.odb``, with positions in
um from the die's south-west corner along the edge.

=====  =================================  =============  ====  ===================================
edge   ports                              layers         pins  position along the edge (um)
=====  =================================  =============  ====  ===================================
west   ``ls_`` inputs (106)               Metal3/Metal5   106  y 601.29 to 644.97,
                                                               1501.77 to 1545.45
west   ``ls_`` outputs (68)               Metal3/Metal5    68  y 236.73 to 264.45,
                                                               1137.21 to 1164.93
south  ``bus_`` (161 in, 192 out)         Metal2/Metal4   353  x 1057.82 to 1140.38,
                                                               1561.82 to 1590.62
south  ``clk``, ``rst_n``, ``test_mode``  Metal2/Metal4    24  x 1590.62 to 1598.30
       ``scan_en``, ``scan_in[9:0]``,
       ``scan_out[9:0]``
south  ``icf_in_bus``                     Metal2/Metal4   144  x 1598.30 to 1643.90
north  ``icf_out_bus``                    Metal2/Metal4   144  x 1575.26 to 1643.90
east   ``rp_`` inputs (38)                Metal3/Metal5    38  y 601.29 to 616.41,
                                                               1501.77 to 1516.89
east   ``rp_`` outputs (33)               Metal3/Metal5    33  y 257.73 to 264.45, 899.91 to 909.99,
                                                               1151.49 to 1164.93
east   ``reg_clk``, ``reg_rst_n``         Metal3            2  y 896.55 and 898.23
=====  =================================  =============  ====  ===================================

Neighbouring pins alternate between the two layers of their edge. The west
and east pins face the outer edges of the partitions, whose feedthroughs
carry them to the spine. The south pins stand in the two strips beside the
south tag SRAMs, the north pins in the strip east of the north tag SRAMs,
and the east pins at 896.55 um to 909.99 um in the channel between the
partition rows.

Supply
------

The block's supply pins are its TopMetal2 straps, 30 for VDD and 30 for VSS,
each 10 um wide and running east to west across the core (x 10.08 um to
2691.84 um), 60 um apart within a rail. VSS straps begin at y 16.34 um and
VDD straps at y 46.34 um. Sign-off fed each rail only at the five points
below, the chip's taps, so the chip's TopMetal2 grid must join the straps at
these points. The drop figures hold for that feed and no other.

The currents were summed by ``scripts/tap_currents.tcl`` from the grid
currents of sign-off's IR runs at the typical corner (1.20 V), for the
functional workload (86.11 mW, drop 0.353% on VDD and 0.293% on VSS) and
for the shift workload (22.81 mW, drop 0.086% and 0.080%).
The specification's limit is 0.8% a level.

====  ==========  ==================  ===============  ==========
rail  tap         position (um)       functional (mA)  shift (mA)
====  ==========  ==================  ===============  ==========
VDD   north-west  675.48, 1791.34     13.323           3.536
VDD   north-east  2026.44, 1791.34    13.353           3.541
VDD   south-west  675.48, 51.34       12.408           3.296
VDD   south-east  2026.44, 51.34      12.164           3.250
VDD   centre      1350.96, 891.34     20.510           5.385
VDD   total                           71.758           19.008
VSS   north-west  675.48, 1761.34     13.369           3.549
VSS   north-east  2026.44, 1761.34    13.459           3.577
VSS   south-west  675.48, 21.34       12.657           3.361
VSS   south-east  2026.44, 21.34      12.531           3.347
VSS   centre      1350.96, 921.34     19.739           5.174
VSS   total                           71.755           19.008
====  ==========  ==================  ===============  ==========

The functional power is the sign-off bench's workload at its own access
rate, not the scaled rate that the specification's "Power workloads"
describes. ``make ir-scaled`` runs that scaled case on the final layouts
(an estimate at the typical corner from the bench's activity): 1.38% on VDD
and 1.56% on VSS for both levels together, against 2%, with the top's own
drop 1.19% and 1.01%, over the 1% a level (row ``ir-scaled`` of
``signoff/pending``).

Keep-outs
---------

The block's wiring covers its whole die on every metal layer. Its signals
are routed on Metal1 to TopMetal1, the partitions' grids are on Metal5 and
TopMetal1, and the top's grid adds the TopMetal2 straps above. The chip
therefore routes nothing of its own over the block, and its TopMetal2 meets
the block only where it joins the straps at the taps. Its wires reach the signal pins
at the die's edge on each pin's own layer. The block's TopMetal2 keeps
5 um to any neighbouring line wider than 5 um over 50 um of parallel run
(the kit's TM2.bR), which a chip strap beside the block's edge must keep as
well.

Clocks and resets
-----------------

``clk`` enters on the south edge and ``reg_clk`` on the east edge. Each
reaches the block's port registers through the block's own tree, and every
port budget below counts from the mean arrival at those registers. The chip
must therefore clock its side of each interface at about that time, which
sign-off's clock check measured in the functional mode.

=============  ==============================  =========  =========  =========
clock          period                          slow (ns)  typ (ns)   fast (ns)
=============  ==============================  =========  =========  =========
``clk``        8.47 ns, 40 ns in shift         2.699      1.729      1.187
``reg_clk``    40 ns (``func`` and ``mbist``)  1.559      0.950      0.605
=============  ==============================  =========  =========  =========

The farthest port register stood 0.225 ns from the mean arrival for ``clk``
(a scan exit flop) and 0.006 ns for ``reg_clk`` in the functional mode at
the slow corner. In shift the only port registers on ``clk`` are the 20
scan entry and exit flops, whose mean arrival is 2.952, 1.868 and 1.257 ns
at slow, typical and fast. In test
mode the register port takes the top's group clock, and ``reg_clk`` need not
stop. ``rst_n`` (south) and ``reg_rst_n`` (east) are asserted asynchronously
and bounded to 8.47 ns from their pins, with no hold check. Their minimum
lengths and effects are in the interface page, section "Resets".

What the chip drives and loads
------------------------------

``flow/sdc/l1d_top.sdc`` drives every input with ``sg13g2_buf_4`` and loads
every output with 20 fF. The chip's drivers must be at least that strong and
its loads at most that large, or it must time the interface again with the
hand-off files. The input delay is the chip's share of the period before the
pin and the output delay its share after the pin, so the block meets its
part only if the chip meets these.

====================================  ===========  ====================  ====================
ports                                 clock        input delay (max)     output delay (max)
====================================  ===========  ====================  ====================
``ls_``                               ``clk``      45%, 3.81 ns          40%, 3.39 ns
``bus_``                              ``clk``      50%, 4.235 ns         50%, 4.235 ns
``icf_in_bus``, ``icf_out_bus``       ``clk``      50%, 4.235 ns         50%, 4.235 ns
``rp_``                               ``reg_clk``  40%, 16 ns            40%, 16 ns
``test_mode``, ``scan_en``            ``clk``      20%                   none
``scan_in``, ``scan_out``             ``clk``      50%, 20 ns in shift   50%, 20 ns in shift
====================================  ===========  ====================  ====================

Every minimum delay is 0 ns, so the chip's paths must hold their data until
the block's mean clock arrival.

Test
----

The chip's test controller drives ``test_mode`` and ``scan_en`` for the four
modes as the specification's "Clocking and test" gives (``func`` 0 and 0,
``shift`` 1 and 1, ``capture`` 1 and 0, ``mbist`` 0 and 0), and changes them
only under the tester rules of that section.

Scan. There are ten chains. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``, shifted on the rising edge of ``clk`` at 40 ns. Every chain
begins with an entry flop and ends with an exit flop in stagger group G0,
which in shift takes ``clk`` through the stagger line's gate and its mux and
no delay cell. So ``scan_in`` and ``scan_out`` keep the budgets of the table
above against ``clk``: the chip or tester drives ``scan_in`` at most 20 ns
after ``clk``'s mean arrival at those flops and holds it until that arrival,
and ``scan_out`` is launched by the exit flops at that arrival. Timed flat
with both levels (``make flat-timing``), the reference of the port budgets
is the register nearest the mean of both levels' port registers, a
``u_way0`` SRAM clock pin that ``u_way0``'s tree puts 0.4 ns after the top's
G0 flops: against it ``scan_out`` changes 0.146 ns before the hold bound at
the fast corner and 0.092 ns at the slow one in shift, so the chip's
capture of ``scan_out`` must allow that much (row ``flat-timing`` of
``signoff/pending``). The later
groups (G1 ``u_way1``, G2 the top's own flops, G3 ``u_way2``, G4 ``u_way3``)
shift one delay step apart from taps of a delay line inside the block, so
the chip gives one ``clk`` and the block spreads it.

Between the entry flop and the first segment a chain crosses into a later
group only through a lockup latch of the launching group, and never by more
than two steps at once: G3 and G4 follow G0 by more than half the shift
period at the slow corner, so those chains pass through a G2 flop and a
latch on G2 first. Behind the segments of ``u_way0`` and ``u_way1`` a latch
on their own group leads into the top's flops. The table is the output of
``scripts/scan_chains.tcl`` (``make scan-chains``) on the final layouts of
both levels.

======  ========================  ================  =========  ===============
chains  partition segment         groups in order   flops      lockup latches
======  ========================  ================  =========  ===============
0, 1    ``u_way1`` (197 and 196)  G0, G1, G2, G0    494        2 each
2, 3    ``u_way3``                G0, G2, G4, G2,   494        2 each
                                  G0
4, 5    ``u_way0``                G0, G2, G0        494        1 each
6, 7    ``u_way2``                G0, G2, G3, G2,   494        2 each
                                  G0
8, 9    none                      G0, G2, G0        495, 494   1 each
======  ========================  ================  =========  ===============

The chains hold all 4,941 flops of both levels, and their lengths differ by
0.20%. The shift simulation (``make scan-sim``, ``scripts/scan_shift_sim.sh``)
runs the final netlists of both levels with delays from the flow's
extraction of the final layouts, drives every ``scan_in`` on ``clk``'s
falling edge at the pin and compares ``scan_out`` at its rising edge: all
ten chains shift at the slow and the fast corner. The group clocks rose
1.46, 10.58, 18.70, 27.03 and 35.08 ns after the ``clk`` pin at the slow
corner and 0.72, 4.62, 8.14, 11.72 and 15.19 ns at the fast one (G0 to G4),
and ``scan_out`` changed 3.15 to 4.37 ns and 1.46 to 2.23 ns after it.
The stagger between the closest rising edges, which the specification
bounds to 3 ns at both corners, is ``scripts/stagger.tcl``'s (``make
stagger``) on sign-off's parasitics of the final top: at the slow corner
the closest rising edges are 4.106 ns apart (G4 to the next period's G0)
and the widest two-step offset is 19.145 ns of the 20 ns half period; at
the fast corner G1's earliest rising edge comes 2.900 ns after G0's latest
and G3's 2.954 ns after G2's, short of 3 ns (row ``stagger`` of
``signoff/pending``).

Memory BIST. BIST is run through the register port in the ``mbist`` mode
(``test_mode`` and ``scan_en`` low, both clocks running). The host clears
enable in CTRL and waits for STATUS bit 1 (busy) to fall, writes 1 to
BIST_CTRL, and polls STATUS until bit 3 (done) is set. Bit 4 then says
whether all 20 SRAMs passed, and BIST_FAIL gives one bit per SRAM. A start
with enable set is refused and sets STATUS bit 5. The registers and the
order of the BIST_FAIL bits are in the interface page, section "Register
port (east)". The run takes 5,440 ``clk`` cycles in the sign-off bench
(``test=bist`` on the RTL), leaves the SRAMs' contents lost and the tags
cleared, and the host sets enable again afterwards.

Partition views
---------------

``views/`` holds the partition's abstract and its timing models as
``make views-way`` writes them, each with a first line naming its generator.
``make views-copy`` copies them there, and sign-off's ``rebuilt`` check
compares the committed files with the build, so after each new build of the
partition the views are copied and committed again. The chip needs them only to time
the top with the partitions as cells, as sign-off does at the top.

The timing models come from OpenROAD's ``write_timing_model`` on the routed
partition with its extracted parasitics, one corner a session:
``l1d_way_slow.lib`` at 1.08 V and 125 C, ``l1d_way_typ.lib`` at 1.20 V and
25 C, and ``l1d_way_fast.lib`` at 1.32 V and -40 C. Each holds setup and hold
on 195 inputs and clock-to-output on 203 outputs against ``clk``, and 92
combinational arcs through the feedthroughs.

The abstract comes from ``write_abstract_lef``, which gives the pins no
antenna data. ``scripts/abstract_antenna.tcl`` adds them from the
partition's database and the kit's LEF, so that the top's antenna check sees
the gates and diodes behind each partition pin. Each input gets the gate
area of the cells it reaches (0.11 um2 to 2.90 um2) and the diffusion area of
its antenna diode (2.02 um2), and each output the diffusion area of its
driver (0.71 um2 to 2.83 um2).
