Shuozhou-L1D design review
==========================

The plan of Shuozhou-L1D was reviewed before design work by reviewers who had
no part in it, working concrete cases through it. Rows R1 to R14 are their
findings, and rows S1 to S5 are cases found later by reading the plan again
against the pipeline. Every fix is now part of *Shuozhou-L1D specification*.
The last column names the testbench run (``test=NAME``), model or script that
is to show the case, and says whether it has run. None has run yet, because
the top-level RTL was not complete. The twelve runs of the top-level
testbench were then run with ``signoff run --only bench`` on the RTL of
commit fa0880c, and all passed; the last column says so row by row. Flat
timing, the stagger script and the layout runs come with the first full
pass to GDS and have not run.

Findings of the review
----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - no.
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - serious
     - With a register on every partition input, a load offered in cycle 0
       reaches the spine at edge 1, the partition at edge 2, the SRAM at
       edge 3 and the pin register at edge 4, so a clean hit takes 5 cycles
       and a corrected one 8. The ``rp_`` feedthroughs could not be
       registered at all, since a partition has no ``reg_clk``.
     - The spine's request register drives the data SRAMs' address and
       enables through ``acc_`` without a partition register. ``ft_`` are
       buffered wires. Both paths have port budgets of their own.
     - ``test=workload`` (``FIGURE hit_latency_cycles``), ``test=ecc``
       (``FIGURE corrected_latency_cycles``), flat timing of the ``acc_``
       and ``ft_`` paths. Both runs pass with 4 and 7 cycles; flat timing
       has not run.
   * - R2
     - serious
     - With every ``rd_`` output registered, the syndrome flag of a word
       registered at edge 3 leaves the partition at edge 4, after the spine's
       edge-4 response. A word with one flipped bit is then returned in
       cycle 4 without ``replay``.
     - The nonzero and uncorrectable flags leave the partition straight from
       the syndrome logic behind its pin register, on a budgeted path.
     - ``test=ecc`` (one flipped bit, ``replay`` on the cycle-4 response),
       flat timing of the flag path. ``test=ecc`` passes; flat timing has
       not run.
   * - R3
     - serious
     - A store's merged word reached the store buffer only at edge 4. A load
       of the same word in the next two cycles returned the old word, and of
       two partial stores to one word in consecutive cycles the first one's
       bytes were lost.
     - Entries are allocated at edge 1 with their byte enables. The old word
       fills the unwritten bytes, and loads take buffered bytes over the
       array's.
     - ``make model`` (pipeline model), ``test=order`` (back-to-back
       same-word stores and loads with random byte enables),
       ``test=random``. All pass.
   * - R4
     - serious
     - A store waits in the buffer while loads keep its bank busy. A snoop to
       its M line, or an eviction, reads the line without the store and
       invalidates it. The late drain then writes the store, with fresh check
       bits, into whatever line a fill has put there.
     - Entries carry set and way. A snoop or victim read drains the line's
       entries first, and a fill never targets a set and way with entries
       pending.
     - ``make model`` (message and pipeline models), ``test=coherence``
       (snoop after store, eviction after store). All pass.
   * - R5
     - serious
     - A replay is known at edge 4, when the accesses offered in cycles 1 to
       3 are already accepted. They return before the corrected value, and
       the third needs the edge-7 response register together with it.
     - Accesses behind a replay are cancelled without leaving state and run
       again after the write-back, so responses stay in order.
     - ``test=order`` (clean hits queued behind an injected error, order and
       data). Passes.
   * - R6
     - serious
     - A load takes bytes from a buffered store over a word with one flipped
       bit. During the stall the store drains, then the corrected old word is
       returned and written back over it, so the load's value and the store
       are both lost.
     - Buffered bytes are merged over the corrected word at edge 7, and no
       store to that word drains before the write-back.
     - ``test=order`` (store, injected error on the same word, load).
       Passes.
   * - R7
     - serious
     - BIST started from the register port during traffic breaks the SRAM
       rule of no access one cycle either side of an ``A_BIST_EN`` change,
       overwrites M lines that the directory still counts here, and leaves
       March patterns in the tags. In scan, ``A_BIST_EN`` can flip on the last
       shift edge.
     - BIST starts only with the cache disabled, which writes back and
       invalidates every line. Enables are held low a cycle either side of
       the change, ``A_BIST_EN`` is forced low in test mode, and the tags are
       cleared after BIST.
     - ``test=bist`` (traffic before and after, a refused start while
       enabled), the same run on the final netlist in sign-off. Passes on
       the RTL; the final netlist does not exist yet.
   * - R8
     - serious
     - The first outline of 2.86 mm by 1.90 mm gives 50.8% utilization, not
       54%, with the partitions at 58% and the spine at 35%.
     - 54% is the block's figure over all cells and SRAMs, which gives about
       2.77 mm by 1.85 mm, the partitions denser and the spine sparser. The
       outline is fixed from the first placed area. The proposal to lower the
       cell ceilings to 1.15 times the estimate is not taken, because the
       ceiling bounds the synthesized count, which synthesis settings move by
       half, while the outline is held by its own limit from RTL freeze.
     - utilization and channel script at the first placement, outline limit
       from RTL freeze. The floorplan script ran on both placed levels
       (partition 73.7% of its core, top 75.6% with the partitions counted
       whole); the outline is not fixed, and RTL freeze is not declared.
   * - R9
     - serious
     - Twelve delay cells give 3.0 ns at the fast corner with a realistic
       load and 2.85 ns with 5% OCV, below the 3 ns stagger.
     - The step is sized from the Liberty at both corners with OCV and the
       skew between group trees, 14 cells.
     - stagger script on the final layout at both corners: fails at the
       fast corner, 2.940 ns between groups 0 and 1; 4.251 ns at the slow
       corner (run record "Top sign-off and ECO"). Open.
   * - R10
     - minor
     - The SRAM read margin of 1.4 ns left out the capturing register's
       setup, and the instruction cache bus's 4.2 ns a side left out the
       uncertainty.
     - The net figures are about 1.1 ns and 3.98 ns.
     - placed timing at the slow corner, flat timing. Placed timing of
       both levels has run (``runs/``). Flat timing on the final layouts:
       setup -1.530 ns at slow, syndrome flags -1.477 ns (run record "Top
       sign-off and ECO"). Open.
   * - R11
     - minor
     - Over the tag SRAMs only TopMetal1 is free for vertical wires. The
       144-bit bus would take 328 um of the 417 um there at a 2.28 um pitch,
       leaving little for the grid, and at the kit's TopMetal1 pitch of
       3.28 um it would need 472 um and not fit at all.
     - The bus runs on Metal2 and Metal4 in a strip beside the tag SRAMs.
     - global route of the top (congestion), placed timing of the bus. The
       bus met placed timing (1.87 ns or more into its register, and the top's
       outputs 0.82 ns or more); global
       route of the top ends with 28 overflows (run record "Top
       routing").
   * - R12
     - minor
     - A fill beat, a victim read or a tag write takes the lookup of its
       cycle, so the power workload with a fill every fourth access cannot
       run at one access per cycle.
     - The throughput goal is on back-to-back hits, and the rate with fills
       is measured and reported. IR is handled under S5.
     - ``test=workload`` (``FIGURE hit_accesses_per_kcycle`` and
       ``FIGURE fill_accesses_per_kcycle``). Passes with 999 and 151
       accesses per 1000 cycles.
   * - R13
     - minor
     - At the slow corner the rising edge of G3 comes 1.6 ns after the falling
       edge of G0.
     - The shift edges are the rising edges. The separation of falling edges
       is reported only.
     - stagger script on the final layout reports the falling edges
       (3.003 ns between groups 0 and 1 at the fast corner) and judges
       only the rising ones.
   * - R14
     - minor
     - In capture the SRAM pin registers load whatever the disabled SRAMs
       drive, which is unknown in simulation and to a pattern generator.
     - The pin registers load 0 in test mode. The SRAM read path is tested by
       memory BIST instead of scan.
     - a capture cycle in the project's scan shift simulation of the final
       netlist, ``test=bist`` for the read path. The partition's own bench
       (``tests/way``) checks the zero in test mode and passes, and
       ``test=bist`` passes; the capture cycle of the scan simulation is not
       yet written.

Further cases
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - no.
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - S1
     - serious
     - A store is buffered, and a load of its word finds one flipped bit.
       The store drains while the load is corrected, and the corrected old
       word is then written back over it, so the store is lost.
     - No entry drains to a word from the read of that word until its
       syndrome is found clean or, if not, until the corrected word has been
       written back.
     - ``test=order`` (case A), ``make model`` (pipeline model). Both pass.
   * - S2
     - serious
     - A store merged into an existing entry of its word sits behind a load
       that is replayed. The store must be cancelled with the load, but its
       bytes are already mixed into the older store's entry and cannot be
       taken out.
     - Every store keeps its own entry, so it can be cancelled until the
       older accesses have passed the syndrome check. A load takes bytes only
       from stores older than itself.
     - ``test=order`` (case B, with the second store to the same and to
       another byte), ``make model`` (pipeline model). Both pass.
   * - S3
     - serious
     - Snoop and victim reads had no correction. One flipped tag bit on an M
       line makes a snoop miss it, so the dirty line is lost, and a flipped
       data bit goes out on the victim channel, which carries no check bits.
     - Snoop and victim reads check the tags and words, correct them, write
       them back and read again before acknowledging or sending. An
       uncorrectable word is sent with ``bus_vic_poison`` set on its beat.
     - ``test=coherence`` (case C, a flipped tag bit on a snooped M line, a
       corrected word on a snoop and an eviction, and three flips giving
       poison). Passes.
   * - S4
     - serious
     - Stores to words of one bank run at half rate, because each store reads
       the bank that the drain of the store before it needs.
     - A full-word store reads no data word, so a stream of them runs at one
       per cycle. Partial stores to one bank still need a read and a write of
       one single-port bank each, about half rate (estimate). This stays an
       open limitation of the design.
     - ``test=stream`` measures full-word streams to each bank and mixed with
       loads of the other bank. The rate of partial stores to one bank is to
       be added to it. The full-word streams pass at 1000 accesses per 1000
       cycles. ``test=stream`` also measures partial-store streams to one
       bank: 501 accepted and 499 completed per 1000 cycles to different
       words, 334 and 333 to one word, and fails below 495 and 330. Passes.
   * - S5
     - serious
     - With one miss outstanding and a fill taking the lookup, the power
       workload cannot reach a fill every fourth cycle at one access per
       cycle, so IR would be signed off at too low a current.
     - The energy of hits, fills and bus transfers is measured separately,
       scaled to the required rates, and used for IR at both levels.
     - ``test=workload`` (its hit and fill windows), the scaled IR analysis
       of both levels (``make ir-scaled``): every rail within 1.00% a level
       and 2% for both together, at most 1.53% (VSS, functional) on the
       layouts of this session (estimate, typical corner). Passes.

Model findings
--------------

The Murphi models (``make model``, described in *Shuozhou-L1D models*)
passed, and each of their fourteen rule switches gave a counterexample when
set false. Each counterexample is a directed case of ``test=order`` or
``test=coherence``. The rows below are what the models found beyond the
plan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - no.
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - M1
     - serious
     - A snoop can overtake a fill on its separate channel. Answered as a
       miss, it lets the directory grant the line elsewhere while the fill
       still installs it here, and the line has two owners.
     - The directory sends no snoop for the line of an outstanding miss
       between answering the request and the cache taking the first fill
       beat. This is a rule of the link, stated in the interface.
     - protocol model (switch ``DIR_SNOOP_AFTER_FILL``), ``test=coherence``
       (snoop right after fill beat 0). Both pass.
   * - M2
     - serious
     - A write-back still in the victim buffer crosses a snoop of its line.
       The snoop finds the line gone, and the directory must not wait for
       data that already left.
     - The write-back's beats go first and the snoop is acknowledged with
       dirty 0; the directory takes the write-back as the snoop's data.
     - protocol model (``SNOOP_AFTER_VICTIM``), ``test=coherence``. Both
       pass.
   * - M3
     - minor
     - A miss cancels itself and the three accesses behind it, so the replay
       control must hold four accesses, and ``ls_req_ready`` must also fall
       when no store-buffer entry is free.
     - Four replay slots, and ready reserves an entry for every store that
       can still arrive.
     - pipeline model, ``test=random``. Both pass.
   * - M4
     - minor
     - A snoop was planned to wait for an empty pipeline. The model shows
       that waiting for the line's entries to drain is enough.
     - None in this RTL, which still waits for an empty pipeline: correct,
       and slower for snoops only.
     - pipeline model with the wait removed passes.

Review of the spine floorplan change
------------------------------------

Global routing of the first full pass ended with 81,336 overflows, because the
tag SRAMs stacked about the centre line left about 800 vertical tracks where
some 1,800 nets cross between the north and south halves. The SRAMs moved to
the spine's ends, the clock muxes to the centre, and spare outer-edge
feedthrough inputs to used ports. That change was reviewed in the same way
as the plan, by reviewers with no part in it, on the placed database and the
database after the tree.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - no.
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - F1
     - serious
     - The strips beside the south SRAMs have 381 tracks a layer on Metal2
       and Metal4, but the TopMetal1 straps' via stacks down to the rails
       block 105 of them, and the router keeps 442 of the rest. Beside the
       inner SRAM 621 nets need them: 521 pins, the outer SRAM's 30 output
       bits and 146 port-buffer and repair nets. Global routing overflowed
       1,271 gcells there.
     - The strips keep no rows, so no rails, via stacks or cells, and the
       top has no port buffers (``DONT_BUFFER_PORTS``). Since they hold no
       rows, global routing keeps no reserve on the vertical layers there
       (commit 79da2b8).
     - global route of the top, commit 358cfba: 64 overflows in all, at the
       inner south SRAM's corners where the strips meet its pins; 57 with
       the lower layer reserves of commit ea2b408. At commit f156190, 103
       before repair, 83 of them in the strips; 28 on the same tree
       database with the reserves of commit 79da2b8 (run record "Top
       routing").
   * - F2
     - serious
     - After the move 1,508 nets still cross the centre line, and TopMetal1
       straps at a 30 um pitch take 28% of the spine's Metal2 and Metal4
       tracks. Cells packed into the open north strips added 407 of the 490
       nets crossing y = 1560 um.
     - TopMetal1 at a 60 um pitch, and a soft keep-out over the north strips.
       The keep-out was later taken off, since detailed routing needed
       the room (commit d737287, run record "Top routing").
     - global route of the top, commit 358cfba: vertical resources up 15%,
       64 overflows in all (81,336 on the first floorplan), then 57 and
       4.09 m of wire at commit ea2b408; with the north strips open, 76
       overflows and 4.43 m at commit d737287.
   * - F3
     - serious
     - ``rp_wdata[10]`` and ``rp_wdata[29]`` each drove six feedthrough pins,
       0.600 pF, so repair gave them buffers in the spine, and their nets
       crossed a partition where the top has no routing layer.
     - At most two spares a port, the feedthrough ports' nets held from
       repair, and the flow stops if such a port reaches any cell of the top
       (FLW-0948).
     - the flow's own check; runs with every top build.
   * - F4
     - serious
     - The stagger script did not check the last group's edge against the
       first group's next one. With 55 cells group 4 ends about 4.8 ns ahead
       of group 0's next edge at the slow corner, and every further cell
       costs about 0.63 ns, while a 3 ns step at the fast corner needs about
       14 cells.
     - The script judges that gap too. The taps are even, 14 cells a step
       (56 in all). Taking groups 3 and 4 from the falling edge was weighed
       and not taken: a lockup latch from the top into those groups would
       then need their line shorter than the top's at every corner, under
       1 ns of margin at the fast corner, and the two steps from group 0 to
       the top still bind at the slow corner.
     - ``scripts/stagger.tcl`` on the top after the tree (placement
       parasitics): passes, 3.051 ns closest at the fast corner and 4.10 ns
       to the next period at the slow one. On the final top 2.940 ns at
       the fast corner (fails) and 4.251 ns at the slow one; one more delay
       cell after group 0's tap is in the ECO stage, not in the layout.
   * - F5
     - minor
     - The clocks of ``u_way2`` and ``u_way3`` have one sink each, so the
       tree builder skips them, and 750 um of wire from the mux gave a
       0.73 ns slew at the partition pin.
     - Two buffers on each single-sink group clock after the tree.
     - ``scripts/clock_slew.tcl`` on the final top: passes in every mode
       at slow, typical and fast.
   * - F6
     - minor
     - Trimming the channel rows did not remove the grid generator's extra
       VSS strap on TopMetal2 in the partition channel, 4.66 um from the
       regular VDD strap (TM2.bR).
     - The strap is removed after the grid is built.
     - The strap's port pin shapes stayed and failed TM2.bR, grid and LVS
       on the routed top; they are removed too (``channel_trim.tcl``).
       ``scripts/tm2_spacing.py`` on the final GDS passes, as do sign-off's
       grid and LVS.

Review of the port-buffer change
--------------------------------

Commit f9e3c84 gives every top port a buffer of the top's own
(``DONT_BUFFER_PORTS`` 0) and keeps the two rows along the core's south edge
whole in the strips beside the south tag SRAMs, so that the south pins'
buffers can stand next to their pins. It also brings the correlated
estimates, the typical corner, the repair margins, antenna repair and one
stagger delay cell before the tree. The change was reviewed on the flow's
placed top of that commit, on the placed top of the commit before it with the
same settings but no port buffers, and on a placement probe of the same
floorplan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - no.
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - P1
     - serious
     - The two rows give 348 um of row in the strips, room for about 180
       ``sg13g2_buf_1`` against about 500 buffered south ports. Global
       placement puts each port buffer anywhere between its pin and its
       loads: 163 of the 270 south port buffers stand 250 um or more from
       their pins (``rst_n`` 973 um), and the port nets reach a median
       455 um from the pin (489 um without the change). Only 94 of 520
       reach 50 um or less.
     - Not fixed in this layout. The fix is to place each port buffer at the
       nearest free site of the kept rows in pin order and fix it there, only
       as many as fit, and to stop the flow if a port buffer stands more than
       20 um from its pin; more rows would need more rail via stacks in the
       strips.
     - Open (row ``port-buffer-placement`` in ``signoff/pending``). Sign-off's
       port-buffer item counts a buffer at each switching port, not its
       distance.
   * - P2
     - minor
     - Each kept row's rails take a via stack to TopMetal1 at three columns
       a strip, and 75 south pins stand within 0.5 um of them. In the
       probe's global routing the nets with Metal2 in the kept rows rose
       from about 105 to 230 a strip, against 182 Metal2 tracks, outside the
       Metal2 reserve of ``routing_regions.tcl``. Global routing showed no
       overflow there (17 overflows on the top of commit f9e3c84, all at the
       inner south SRAM's north corners).
     - None unless detailed routing shows violations there.
     - Detailed routing of that top (report after pass 5): 344 violations,
       all at the inner south SRAM's corners and in the spine, none below
       y = 25 um in the strips.
   * - P3
     - minor
     - ``rc.tcl`` scaled only the slow and fast corners and filled in
       TopMetal1 only for them. At the typical corner, which the flow loads
       for the tag SRAMs' 0.476 ns address slew limit, the estimator read
       TopMetal1 at 0 ohm/um and Metal2 at the platform's 0.169 fF/um.
     - The typical corner takes 1.16 of the capacitance and 1.10 of the
       resistance, and TopMetal1 its LEF values, at every corner (commit
       332785c, after the layout of this review was built).
     - Layer values per corner read after ``rc.tcl``; sign-off's typical
       slew on the tag SRAMs' address pins, once the top routed with it
       reaches sign-off (not yet).
   * - P4
     - minor
     - The flow now adds one delay cell after group 0's tap, and
       ``make eco-top`` still had ``ECO_STAGGER_CELLS`` 1, so a repairing
       ECO would add a second and take the slow corner's wrap from group 4
       to group 0's next edge to about 3.0 ns (estimate).
     - ``ECO_STAGGER_CELLS`` defaults to 0 (commit 5a8c3fc).
     - ``scripts/stagger.tcl`` on the final top, once the top routed with
       the flow's cell reaches its GDS (not yet; row ``stagger``).
   * - P5
     - minor
     - ``antenna_repair.tcl`` releases every held port net (910 on the
       top), the ``ls_`` and ``rp_`` feedthrough nets included, and the
       check that those ports reach only partition pins (FLW-0948) runs only
       at placement. A repair buffer on a feedthrough net after global
       routing would cross a partition unseen.
     - None yet. After global routing only antenna diodes are added, which
       the check allows; the check is to be repeated on the routed top.
     - Open.
   * - P6
     - minor
     - ``buffer_ports`` skips clocks, held nets and constants, so
       ``reg_rst_n`` gets a buffer in the spine, 1,071 um from its east pin.
     - None yet: ``reg_rst_n``'s net is to be held with the other channel
       pins in ``floorplan.tcl``.
     - Open (with P1).

Review of the edge-strip change (trial H)
-----------------------------------------

Sign-off asks for a buffer or pad of the block's own at each switching
port, and the 238 load/store and register feedthrough ports had none: the
partitions stood at the core's west and east edges, so no row lay between
a pin and its partition. Trial H (branch ``edge-strips``, not in the flow
of ``main``) moves the top's west and east core edges to 0.96 um from the
die's edge and the partitions 0.96 um further in, so that a strip of rows
about 7.7 um wide lies between the die's edge and each partition column.
The feedthrough ports keep the flow's port buffers, which are put in the
strips at their pins' heights before legalization; a TopMetal1 pair 2 um
wide feeds each strip's rows; the spine's straps keep their places. The
die outline is unchanged. A reviewer with no part in the change read the
change and the specification before the trial was placed (the change then
had the partitions 2.88 um further in and the spine's straps moved with
them); rows E9 and E10 were found in the trial's runs.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - no.
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - E1
     - fault
     - With the port buffers kept, nothing checked any longer that each
       feedthrough port reaches one buffer of its own beside its partition
       and that the buffer drives only partition pins (the check
       FLW-0948 lived in ``ports.tcl``, which the change no longer runs).
     - ``scripts/check_floorplan.tcl`` (``make check-top``) walks each
       port's buffer tree: one buffer on the port net, every buffer of the
       tree in the port's strip, and only partition pins and antenna diodes
       at its ends.
     - Fails on run F's placed top (238 ports without a buffer) and passes
       on trial H's (238 ports, 264 buffers, the first at most 108.1 um
       from its pin).
   * - E2
     - risk
     - With the partitions 2.88 um further in, the spine's TopMetal1 strap
       at x 1642.08 um would stand 2.64 um from the east partitions, where
       the grid generator drops straps.
     - Seen in the first trial grid: a spine strap 1.68 um from a
       partition was drawn only in the channel. The partitions now move
       0.96 um and the spine's straps stay where they were (3.6 um and
       6.36 um from the partitions).
     - TopMetal1 shapes of trial H's grid read from its database: the
       straps at the spine's edges run the full height, as in run F.
       Sign-off's grid and IR checks have not run on it.
   * - E3
     - risk
     - The routing keep-outs of ``margins.tcl`` (the partitions' free bands
       and the channel between them) cover strip rows with no placement
       keep-out, where a cell could not reach its pins.
     - The strips' parts under those keep-outs stay closed to placement.
     - Trial placement h2: the seven tie cells of ``rp_rdata[31:25]``,
       which the first trial put in the east strip's channel band, stand
       beside it; no cell stands in a band.
   * - E4
     - risk
     - The Metal5 straps and the strip pair's via stacks lie on the
       feedthrough wires' layers in the strips, and the die-edge pins on
       Metal3 and Metal5 reach to the core's edge.
     - The west pair keeps 1.9 um from the die's edge (a strap 1.26 um from
       it lost its via stacks to the pins).
     - Detailed routing and DRC of the strips: not run.
   * - E5
     - risk
     - The narrower spine takes room from the strips beside the south tag
       SRAMs, where global routing overflowed before.
     - The spine loses 1.92 um, not 5.76 um.
     - Global routing of trial H (see *Shuozhou-L1D top closure*, section
       "Edge strips for the feedthrough ports' buffers").
   * - E6
     - note
     - The added buffer fits the load/store port's budgets (the budgets
       page gives the top's share a 0.25 ns port buffer with 0.42 ns
       spare); ``rp_`` has over 20 ns.
     - None needed.
     - Flat timing's feedthrough group and sign-off's port budgets on a
       routed trial: not run.
   * - E7
     - fault
     - The specification's "Floorplan" and "Sizes and margins" sections
       (core width, spine width, margins, "The top has no rows beside a
       partition's outer edge", layers), the integration page's strap and
       pin positions and several flow comments describe the old floorplan.
     - To be changed with the change, when it is taken into the flow.
     - Open.
   * - E8
     - risk
     - For the integrator: the TopMetal2 supply pins now reach 0.96 um from
       the west and east edges, cells 0.96 um, and the ``ls_`` and ``rp_``
       pins see a buffer's gate instead of a partition pin with its diode.
     - To be stated on the integration page (keep-out and antenna figures
       of the edge pins) with the change.
     - Open.
   * - E9
     - fault
     - With the strips open during global placement, spine cells followed
       the port buffers to the east edge and a register-port flop was left
       over a partition, 1,000 um from any free row (DPL-0036).
     - The strips are placement keep-outs until the port buffers are put
       there before legalization.
     - Trial H's placement legalizes; 238 port buffers and 26 tree
       buffers stand in the strips.
   * - E10
     - fault
     - With the partitions 0.96 um further in, the east partitions cover
       5.76 um of the gcell column at their spine edge, and the region
       reserves of ``routing_regions.tcl``, taken from a gcell's whole
       tracks, drove those gcells below zero: 616 of them read 65,535
       tracks (GRT-0114), and global routing sent spine nets across the
       partitions (6,294 overflows, against 17 in run F).
     - The region reserves start and end on whole gcells clear of the
       partitions.
     - A capacity probe of trial H's tree database (resources table of
       global routing): Metal2 155,630 tracks after reserves (run F
       160,911), where it read 13,460,420 before.

Review of the second ECO round and the views from sign-off's extraction
-----------------------------------------------------------------------

Two changes of the top's closure flow (commits 7bff36e and 4dc7d2a): the
partition's timing views are written from sign-off's extraction of the
final partition, one corner a session, instead of the flow's own; and the
ECO stage gains a second round (``ECO_REPAIR=slew``, ``make
eco-slew-top``) that resizes the worst path's cells, puts clock buffers in
front of capture registers for useful skew, buffers slow nets beside their
drivers and puts diodes beside the pins whose gates fail the strict antenna
deck. A reviewer with no part in the change read both commits, the ORFS
scripts they call, the dry-run log on run F's layout and the specification's
clocking section, and ran small OpenROAD probes on a five-cell netlist; no
flow or sign-off run. The fixes went into the flow before the round's run on
run F's layout (commit listed with each row).

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - no.
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - C1
     - fault
     - ``insert_buffer`` appends digits to the name it is given, so the
       clock buffer was not found by its name: a second cell went in behind
       the first instead of replacing it, and if no cell passed,
       ``remove_buffers`` would have been called with no name, which removes
       every buffer of the design.
     - The inserted cell is found by its name's prefix and must be the only
       one; it is replaced by ``replace_cell``; it is taken out by its own
       name and the stage stops if it is still there.
     - The round's log on run F's layout (FLW-0920 lines, one cell per
       register); sign-off's slack and clocks checks on the result.
   * - C2
     - fault
     - The sizing took the first path that ``find_timing_paths`` returned,
       one per path group with the asynchronous group first, so it sized
       cells of a reset path and none of the flag path.
     - Paths sorted by slack over every group; a size is kept on the worst
       slack, or at equal worst slack on the total negative slack.
     - The round's log (FLW-0917 and FLW-0918).
   * - C3
     - risk
     - A worst path ending at an output port would stop the stage on a
       null database pin; sizes were judged on setup alone and could go
       down.
     - Ports and pins without a database pin are skipped; only larger drive
       strengths are tried, and a size is kept only where the worst hold
       slack stays at the hold margin or above.
     - The round's log; sign-off's slack check in every mode and corner.
   * - C4
     - fault
     - Only signal nets lost their wires, so a leaf clock net whose register
       moved behind a new clock buffer would keep its old wire to the clock
       pin, and the new net was a signal net.
     - Clock nets that a change touches lose their wires too, and the new
       net is a clock net.
     - Sign-off's DRC, LVS and routing checks on the result.
   * - C5
     - risk
     - The useful skew is judged in func alone, on the moved register's own
       pins: paths it launches, port registers (held within 2% of the period
       of the tree's mean), the stagger and the other modes are not read.
     - Registers on a path from an input port or to an output port are left
       out; the paths a register launches must keep the margin. The other
       modes, the clocks check and the stagger are left to sign-off and
       ``make stagger``.
     - Sign-off's full run (slack, clocks) and ``make stagger`` on the
       result.
   * - C6
     - risk
     - A partition input under the margin would have put a buffer in front
       of the whole partition's clock.
     - Only standard cells of the top are taken.
     - The round's log (FLW-0924).
   * - C7
     - fault
     - ``make signoff`` never ran the second round, and the round read the
       parasitics and strict deck of whatever ``final.*`` stood in the work
       folder, so a second call would read the second round's files.
     - ``top-final`` runs ``eco-slew-top``; the round copies the first
       round's final files to ``round1/`` and reads those.
     - ``make -n top-final``.
   * - C8
     - risk
     - ``way_views`` moved only the Liberty files, so a judge with other
       views compared and read the LEF of the default folder.
     - The LEF and the ``[[rebuilt]]`` entries take the same variable.
     - ``signoff validate signoff/l1d_top.toml``.
   * - C9
     - note
     - The views come from ``6_final.sdc`` (the flow's mode, test inputs
       free, with its derates), and the top's SDC derates the partition's
       arcs again. This predates the change.
     - Not changed; flat timing of both levels, which derates every cell
       once, is the check that covers it.
     - ``make flat-timing``.
   * - C10
     - note
     - The diode master was not checked, and the round does not read the
       strict deck or the tag SRAMs' typical-corner slew limit again.
     - The master is checked; the strict deck runs again on the final GDS
       (``make antenna-strict-top``) and sign-off reads every corner's slew.
     - ``make antenna-strict-top``; sign-off's electrical check.

Review of the strip-mouth rows
------------------------------

Commit bc9b3b2 stops the top's rows 20 um short of the south tag SRAMs'
sides, from above the port-buffer rows up to the sixth row above the strips
beside those SRAMs, and lets ``make signoff`` run each level's own layout
checks beside its sign-off runs (run record "Strip mouths"). A reviewer with
no part in the change read the commit, the specification, the top's flow
scripts and the own checks, and listed the rows and their supply vias on
trial A's floorplan, tap-cell and grid databases and the cells by region on
its placed and global-route databases; no flow or sign-off run of its own.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - no.
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - M1
     - risk
     - ``routing_regions.tcl`` still starts the spine's region of vertical
       reserves at the strips' top and covers the SRAMs' width below it, so
       the rowless mouths keep Metal2, Metal4 and TopMetal1 reserves meant
       for rows.
     - Not changed: trial A and the timed run route with them as they are.
       A region that follows the rows is the next step if the mouths
       overflow again.
     - Global-route overflows of the timed ``make signoff`` of commit
       bc9b3b2.
   * - M2
     - fault
     - The README and a Makefile comment still gave the old order of
       ``make signoff``.
     - Both describe the three phases now.
     - Reading.
   * - M3
     - risk
     - The fixed thread counts add up to about 19 while the top is built
       and about 20 once it is final, on 15 cores (16 before). A check that
       runs out of time fails.
     - Not changed for this run; its own times are in the release record.
     - The timed ``make signoff`` of commit bc9b3b2.
   * - M4
     - note
     - Flat timing runs after a failed first phase too, and then reads the
       levels' ``build/`` files where a sign-off folder is missing. This
       predates the change.
     - Not changed; the target still fails.
     - Reading.
   * - M5
     - note
     - ``OWN_CHECKS`` was left unused.
     - Removed.
     - Reading.
   * - M6
     - note
     - The specification did not mention the trimmed rows.
     - The floorplan section does now.
     - Reading.
   * - M7
     - note
     - The rowless band north of the strips is 19.8 um (y = 301.5 to 321.3
       um), since the first of the six trimmed rows lies mostly under the
       inner SRAM's pin keep-out.
     - Wording in the record.
     - Row list of trial A's floorplan.
   * - M8
     - note
     - A VSS TopMetal1 strap at x = 1,160.28 to 1,163.88 um stands 2.76 um
       inside the west mouth, with its via stacks to the trimmed rows. They
       stood there before the change.
     - Not changed.
     - Trial A's grid database.
   * - M9
     - note
     - Trial A has no cell in the strips and mouths (87 and 85 before),
       the channel's rows at 41.9% instead of 51.5%, and the south port
       buffers a median 421 um from their pins instead of 376 um.
     - None needed; sign-off's port and slew checks judge those nets.
     - Sign-off of the timed run.
   * - M10
     - note
     - The kit has no tap or end-cap cells, so row ends need none; the
       branch for a row with no site left is not taken, and the loop does
       not reach the port rows or the channel between the partition rows.
     - None.
     - Row lists above.
   * - M11
     - fault
     - ``make check-top`` fails its scan item on the placed top ("2 of 10
       chains stitched", lengths 0 for the eight chains through the
       partitions) on the clean run of c855ec3 as on trial A, since it
       traces only the top's own flops. This predates the change and was
       not recorded.
     - The trace now follows each partition's segments, read from the
       partition's database (``CHECK_WAY_ODB``, which ``make check-top``
       passes). On the clean run's placed top the check passes (24 items,
       ten chains of 491 to 492 flops, 4,916 in all); with one scan flop's
       SCD pin disconnected it fails (9 of 10 chains), and without the
       partition's database it stops with an error.
     - ``make check-top``.
