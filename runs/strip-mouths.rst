Strip mouths
============

The south pins' 521 nets come north through the two strips beside the south
tag SRAMs, 92 um wide each, and turn towards the spine's centre where the
strips open: north of the inner SRAM and into the channel between the two
SRAMs. The timed ``make signoff`` of commit c855ec3 (``runs/release.rst``)
ended global routing with 27 gcell overflows and its detailed routing
stalled at 163 violations, 160 of them at exactly those places. The router's
congestion report names the nets (``congestion_reroute.rpt`` of that run):

::

    Horizontal congestion  (1555.2, 295.2)  capacity:28 usage:30 overflow:2
        bus_vic_data[97] bus_vic_data[60] bus_vic_data[50] icf_in_bus[22] icf_in_bus[12] ...
    Horizontal congestion  (1130.4, 288.0)  capacity:28 usage:29 overflow:1
        bus_vic_addr[11] bus_req_addr[26] ... bus_snp_addr[24] ... icf_in_bus[98] ...
    Horizontal congestion  (1548.0, 136.8)  capacity:23 usage:24 overflow:1
        bus_vic_data[80] bus_vic_data[79] bus_vic_data[73] ... bus_fill_data[26] ...

Every overflowed gcell lay within 25 um of an SRAM's west or east side, at
y = 122 to 172 um (the mouth of the channel between the SRAMs) or y = 273 to
324 um (the inner SRAM's north corners), and the last detailed-routing
violations stood in the 20 um squares at x = 1,140 and 1,560 um, y = 280 um.
The rows of the spine began at the strips' top and ran to the strips' outer
edges, and the channel's rows ran to the SRAMs' sides, so the placer filled
the turns with cells whose pins and rails took the same Metal2 and Metal3
tracks. A picture of the clean run's global-route database showed the rows
over the strips as full as the rest of the spine.

Three trials
------------

Each trial started from the clean run's synthesis (the same netlist, the
partition views of commit 7ea9a20 that the clean run had rebuilt byte for
byte) and ran the top's flow from its floorplan to global routing on eight
threads, as ``make signoff`` does, each in a clone of its own:

- A: the rows stop 20 um short of the south SRAMs' sides from above the
  port-buffer rows up to the sixth row above the strips' top, which leaves
  no row at x = 1,050.7 to 1,163.0 um and 1,539.4 to 1,651.2 um from y =
  301.5 to 321.3 um (the first of the six lies mostly under the inner SRAM's
  pin keep-out) and sets the channel's rows back from the SRAMs' sides.
- C: the rows as before, and the south pins placed after a global placement
  without them, in the order of their cells' mean x, instead of in name
  order (a hook after the ORFS step that places without pins).
- AC: both.

==========================  ===========  ==========  =========  ===============
run                         first route  after the   wire,      repair at
                            overflows    antenna     m          global routing
                                         diodes
==========================  ===========  ==========  =========  ===============
clean run of c855ec3        19           27          4.266      -0.043 ns
A                           0            0           4.025      +0.115 ns
C                           0            13          4.202      (stopped)
AC                          118          --          4.350      (stopped)
==========================  ===========  ==========  =========  ===============

Trial A also took half the time in global routing (20 min 43 s against 39
min), since the router's extra iterations had nothing to remove. Its repair
read -0.177 ns before it and +0.115 ns after it, with hold at +0.083 ns. Run
C's second route, after the antenna diodes, overflowed at the same corners,
and AC overflowed at its first route. In the order of cells from a
placement without pins, most buses were split over both strips (in C,
``icf_in_bus`` 67 pins west and 77 east, ``bus_fill_data`` 94 and 34,
``bus_snp_addr`` 14 and 13), where name order split only ``bus_vic_data``.
We did not look further into C and AC, and neither is in the flow. Trial A is commit
bc9b3b2 (``flow/l1d_top/floorplan.tcl``, "Strips beside the tag SRAMs").

Routing over the tag SRAMs
--------------------------

In the timed ``make signoff`` of commit bc9b3b2 (``runs/release.rst``) the
corners were clear, but detailed routing stalled over the inner south tag
SRAM on nets that its global routes carry across the SRAM on TopMetal1: the
router had left those guides for the gaps that the SRAM's abstract leaves on
Metal2 to Metal4 (about 1,600 obstruction rectangles on those layers, not
one block) and shorted there with the SRAM's Metal4 and the supply straps.
Two trials start from that run's tree database (the same as trial A's) and
change only the routing, in ``routing_regions.tcl``, each in a clone of its
own on eight threads:

- E1: Metal2 to Metal4 are closed for signals over each tag SRAM, but for
  the 1 um along its pin edge, by routing obstructions, so that signals
  cross an SRAM on Metal5 and TopMetal1 alone.
- E2: E1, and no TopMetal1 reserve over the south SRAMs (0.15 before).

=====================  ===========  ==========  ===============  ======================
run                    overflows,   wire after  repair at        detailed routing,
                       both routes  the second  global routing   violations after pass 0
=====================  ===========  ==========  ===============  ======================
clean run of bc9b3b2   0 and 0      4.025 m     +0.115 ns        35,812
E1                     0 and 0      4.019 m     +0.210 ns        36,370
E2                     0 and 0      3.969 m     +0.213 ns        35,915
=====================  ===========  ==========  ===============  ======================

Both were stopped at 01:42 in their sixth and eighth passes, to free the
cores for the landing. Detailed routing, with the clean run of bc9b3b2:

=====================  ======  ======  ======  =====  =====  ===  ===  ===
pass                   0       1       2       3      4      5    6    7
=====================  ======  ======  ======  =====  =====  ===  ===  ===
clean run of bc9b3b2   35,812  19,796  18,741  3,119  949    682  642  561
E1                     36,370  19,320  17,936  2,782  865    504  --   --
E2                     35,915  19,471  18,265  2,900  1,139  817  721  681
=====================  ======  ======  ======  =====  =====  ===  ===  ===

After pass 5, 537 of the clean run's 682 violations stood over the inner
south SRAM, 346 of E1's 504 and 645 of E2's 817. The obstructions moved
them, not away: in the clean run they were Metal4 and Metal5 shorts and
spacing, in E1 and E2 mostly TopMetal1 spacing and shorts (170 in E1, 372 in
E2) and Metal4 shorts against the new obstructions. The global routes of
the clean run carry 62 nets across the inner SRAM on TopMetal1 guides,
spread over its width, from cells in the channel between the two south
SRAMs (among them the sequencer's ``beat_data`` registers and BIST clock
nets) to the spine north of it. Global routing finds TopMetal1 tracks for
them and detailed routing does not; we take that to be the access down
through the SRAM's Metal5 straps and past the TopMetal1 supply pairs, which
we have not checked. Either way the cause lies in the cells in that channel
whose nets lead north, not in the routing layers. We have not yet tried to keep
them out of the channel, which was planned for the outer SRAM's pin
register alone; that is the next step. Neither E1 nor E2 is in the flow.
