Shuozhou-L1D specification
==========================

Shuozhou-L1D is the level-1 data cache of one core in a radiation-tolerant
quad-core processor for spacecraft payload computers. It holds 32 KB in four
ways of 256 sets with 32-byte lines, is write-back, and keeps its lines
coherent with an L2 directory by MESI states, dropping clean lines silently.
Every 64-bit word carries 15 check bits and every tag entry 11, so two
flipped bits in a word or a tag are corrected and three are detected. The
cache takes one load or store per cycle, returns a clean hit in 4 cycles and a
corrected word in 7. It is built in IHP SG13G2 for 118 MHz (8.47 ns) at the
slow corner, as a top level with four copies of one hardened way partition,
20 SRAMs and about 73,000 cells as placed (estimate).

What the ports and registers show, cycle by cycle, is specified in
*Shuozhou-L1D interface*, and this page does not repeat its tables. Here we
describe how the cache is built and why. Nothing in this page has been
measured on a layout yet. Every rule below is a rule of the design, which the
runs listed under "Verification" are to show, and figures marked (estimate)
rest on the SRAM datasheet, typical cell delays or the estimated cell counts.
RTL freeze has not been declared, so the outline is not yet among the locked
limits.

Organisation
------------

The design has two levels. The way partition is hardened once and placed four
times.

=============  ===========  ==================  ==========  ======================================  ============
level          module       instances           own cells   SRAMs                                   cell ceiling
                                                (estimate)
=============  ===========  ==================  ==========  ======================================  ============
top            ``l1d_top``  1                   13,000      4 x 256x32 (tags)                       26,000
way partition  ``l1d_way``  ``u_way0`` to       15,000      2 x 512x64 (even and odd words),        30,000
                            ``u_way3``                      2 x 512x16 (their check bits)
=============  ===========  ==================  ==========  ======================================  ============

The top holds the tag arrays and their codecs, the tag check and way select,
snoop handling, the store buffer (``SB_DEPTH`` entries, 8 by default, 4 to 16
allowed), the fill and victim buffers, the replay control, the write-back
engine for enable and lockout, the BIST controller, the register port, the
reset synchronizers, the shift clock delay line and the instruction cache bus
register. A partition holds one way's data with its DEC-TED encoder, syndrome
units, error locator and corrector, the BIST collar of its four SRAMs, and
buffered feedthroughs for the ports of the outer edge.

The SRAMs are the kit's ``RM_IHPSG13_1P_512x64_c2_bm_bist``,
``RM_IHPSG13_1P_512x16_c2_bm_bist`` and ``RM_IHPSG13_1P_256x32_c2_bm_bist``,
each behind a wrapper (``l1d_sram_512x64``, ``l1d_sram_512x16``,
``l1d_sram_256x32``). They are single-port, so a bank is either read or
written in a cycle.

The address fields are those of the interface page (tag 31:13, set 12:5,
word 4:3). Address bit 3 chooses the bank, so a data SRAM is addressed by the
set and address bit 4 (9 bits, 512 words) and a tag SRAM by the set alone.
Four ways of two banks of 512 words of 8 bytes give the 32 KB.

Codes
~~~~~

A data word is protected by a shortened binary BCH code over GF(2^7) that
corrects two errors, extended by an overall parity bit, 79 bits in all. The
field is built on the primitive polynomial x^7 + x^3 + 1, whose root is α. The
generator is the product of the minimal polynomials of α and α^3::

    g(x) = (x^7 + x^3 + 1)(x^7 + x^3 + x^2 + x + 1)
         = x^14 + x^9 + x^8 + x^6 + x^5 + x^4 + x^2 + x + 1

The code is systematic and shortened from 127 to 78 BCH bits. The codeword
positions are the numbers used by error injection and by the corrector.

============  ==========================  ==================
position      bit                         power of x
============  ==========================  ==================
0 to 63       data bit d[i] at i          x^(14+i)
64 to 77      check bit c[j] at 64+j      x^j
78            overall parity              none
============  ==========================  ==================

The check bits are the remainder c(x) = d(x) x^14 mod g(x), and the parity
bit makes the XOR of all 79 bits zero. The data SRAM holds d[63:0] and the
check SRAM holds {0, parity, c[13:0]}. Its bit 15 is written 0 and ignored.

A tag entry uses the same construction over GF(2^5) with the primitive
polynomial x^5 + x^2 + 1 and the generator
(x^5 + x^2 + 1)(x^5 + x^4 + x^3 + x^2 + 1) = x^10 + x^9 + x^8 + x^6 + x^5 + x^3 + 1.
Its 21 data bits are the tag (address bits 31:13) at positions 0 to 18 and the
state at 19 and 20, with the powers x^(10+k). Check bit c[j] is at position
21+j with the power x^j, and position 31 is the parity. The 31 BCH bits are
the code's full length, so the tag code is not shortened, and the 32-bit entry
fills a tag SRAM word. The states are encoded I 00, S 01, E 10 and M 11. The
all-zero word is a valid codeword (state I, tag 0), so clearing the tags
writes zeros.

The decoder forms S1 = r(α) and S3 = r(α^3) over the BCH positions and the
parity p over all bits. With D = S3 + S1^3 the word falls into one of these
classes.

==============================  ===  ======================================================
syndromes                       p    outcome
==============================  ===  ======================================================
S1 = 0, S3 = 0                  0    clean
S1 = 0, S3 = 0                  1    the parity bit alone is flipped
S1 ≠ 0, D = 0                   1    one error
S1 ≠ 0, D = 0                   0    one BCH bit and the parity bit
S1 ≠ 0, D ≠ 0                   0    two errors, if the locator finds both
S1 = 0, S3 ≠ 0                  0    uncorrectable
D ≠ 0                           1    uncorrectable (three errors)
==============================  ===  ======================================================

The error locations X = α^e are the roots of S1 X^2 + S1^2 X + D, a form that
needs no inversion. The corrector tests every BCH position against it and
flips the data bits that match. A word is uncorrectable when fewer roots fall
in the used positions than the class expects (a root at x^78 to x^126 lies in
the shortened part). The check bits need no correction of their own, because a
corrected word is encoded again when it is written back. The partition's
nonzero flag is S1, S3 or p nonzero, and its early uncorrectable flag covers
the two classes that the syndromes decide alone. The corrector's final flag
adds the missing roots.

For example, the word 0x0123_4567_89AB_CDEF has c[13:0] = 0x1471 and parity 0,
so its check SRAM word is 0x1471. Elements of GF(2^7) are written below as
7-bit vectors, bit k being the coefficient of α^k.

* Flip position 5 (d[5], power x^19). Then S1 = α^19 = 0111001,
  S3 = α^57 = 0110111 = S1^3 and p = 1, so D = 0 and the one root is α^19,
  which is position 5.
* Flip positions 5 and 70 (c[6], power x^6). Then S1 = α^97 = 1111001,
  S3 = α^75 = 1101111, p = 0 and D = α^122 = 0100110. The test
  S1 X (X + S1) = D holds for X = α^6 and X = α^19 only, so positions 70 and 5
  are found and d[5] is flipped back.
* Flip position 40 as well. Then p = 1 and D ≠ 0, so the word is found
  uncorrectable in the cycle of its syndrome. The access is replayed in
  cycle 4 and its error response comes in cycle 7.

Pipeline
--------

A load reads the tag of every way and one bank (the word's) in every way in
parallel, and the tag compare picks the way. The SRAMs are slow against the
period (6.47 ns clock to output for 512x64 and 5.2 ns for 256x32 at the slow
corner), so their outputs are registered at the macro pins and nothing else is
done in that cycle. Edge N is the rising edge that ends cycle N-1.

==============  =====================  ==================================================
edge or cycle   where                  what
==============  =====================  ==================================================
cycle 0         west pins              access offered on ``ls_``
edge 1          spine                  request register
cycle 1         spine to partitions    tag and data SRAM addresses and enables driven
edge 2          SRAMs                  read
edge 2          spine                  store buffer entry allocated
edge 3          partitions, spine      SRAM outputs registered at the pins
cycle 3         partitions             data syndromes, nonzero and uncorrectable flags
cycle 3         spine                  tag syndromes, tag compare, hit, way select,
                                       buffered bytes merged over the word
edge 4          spine                  response register (partitions keep word and
                                       syndrome of the bank that was read)
cycle 4         west pins              clean hit returned, or ``replay`` set
edge 5          partitions             error-locator coefficients
edge 6          partitions             corrected word
edge 7          spine                  response register with the corrected word
cycle 7         west pins              corrected value returned
==============  =====================  ==================================================

At edge 1 the access enters the spine's request register, and at edge 2 a store
is given its store buffer entry. In cycle 1 the request register drives the tag
SRAM addresses and, through the ``acc_`` ports, the data SRAM addresses and
enables of all four partitions. No partition register lies on this path,
because the pipeline has no cycle for one (finding R1 of the design review).
A load and a partial store read their word's bank in every way. A full-word
store (all eight byte enables) reads no data, only the tags.

At edge 3 each partition registers the 79 bits of the bank that was read, and
the spine registers the four 32-bit tag entries. In cycle 3 the partition's
syndrome units compute the nonzero and uncorrectable flags of both banks and
send them to the spine straight from that logic, again without a register
(finding R2). In the same cycle the spine computes the four tag syndromes,
compares the tags, picks the hit way's word, and merges over it the bytes of
older buffered stores to the same word. A hit needs a state other than I, and
a store hit needs E or M.

At edge 4 the response register takes the result, and the response leaves in
cycle 4. A clean hit is final there. If the hit word or any tag of the set has
a nonzero syndrome, the response carries ``replay`` and the access takes the
correction path. Flags of the other ways' words are not used, and there is no
background scrub, so an error in a word is found when that word is read.

The correction path runs in every partition on every cycle. At edge 4 the
partition keeps the word and syndrome of the bank it read. At edge 5 it
registers the locator coefficients, and at edge 6 the corrected word, after
testing all 78 BCH positions. At edge 7 the spine takes the hit way's
corrected word, merges the buffered bytes over it again, and registers the
response, which leaves in cycle 7. In cycle 7 the corrected word itself
(without buffered bytes) is written back into its bank, and the cancelled
accesses enter the request register again from edge 8.

A fill beat, a victim read and a tag write each take the lookup of their
cycle, and ``ls_req_ready`` is low in that cycle. This includes the tag write
that marks an E line M at its first store.

Store buffer
------------

The store buffer holds ``SB_DEPTH`` entries in order of allocation. An entry
holds the word's address, the way, the byte enables, and a 64-bit word that
becomes complete once the store has been looked up.

Allocation and merge. A store accepted at edge 1 gets its own entry at edge 2,
from the request register, with its bytes and byte enables. The access accepted
right behind it is in the request register in cycle 2 and looks for older
entries of its word there, so it already finds the store, and so does every
later access. A cancel in cycle 1 removes the store before it takes an entry.
A store never merges into an older entry, because a replay or a miss ahead of
it must be able to cancel it without touching another store. Cancelled entries
are always the youngest, and they are removed by moving the tail back.

At the store's edge 4 the entry takes the hit way, and its unwritten bytes are
filled from the word as read, with the bytes of older entries of the same word
already merged over it. A full-word store's entry holds its whole word from
edge 2. If the store's own word had a nonzero syndrome, the unwritten bytes come
again from the corrected word at edge 7.

Bypass. A load takes buffered bytes only from entries older than itself, the
youngest such entry of its word winning. Because an older entry's word is
complete, this gives every older store's bytes in order over the array's word.
A store accepted after the load is never seen by it. If an older store is
cancelled, the load behind it is cancelled too, so a load never returns bytes
of a store that did not happen.

Drain. Entries drain oldest first, one a cycle, as whole words into their way,
where the partition encodes them. The entry to drain is chosen a cycle ahead,
the oldest entry or the one behind it when the oldest drains in that cycle, and
is registered with its address, way and word. In its own cycle the drain is
then only checked against the bank that the request register reads and against
a cancel. The oldest entry drains in a cycle where all of the following hold.

* Its entry is complete, so its store and every older access have passed the
  syndrome check at edge 4 and nothing can cancel it any more.
* No read or fill uses its bank of its way in that cycle. A lookup reads one
  bank in all four ways, so a drain normally goes to the other bank.
* No access that read its word is between that read and its syndrome check.
  If that syndrome was nonzero, the corrected word has been written back.

The last rule keeps a drain from landing between a read and the write-back of
the corrected old word, which would overwrite the store (finding S1 of the
design review). ``ls_req_ready`` is low unless free entries are left for the
store in the request register, one accepted at the next edge and one behind it.
Before a snoop or a victim read takes data from a line, the entries of that
line drain, and a fill never targets a set and way with entries pending
(finding R4).

Rates. A full-word store reads no data word, so its bank is free for the
drain of the store before it, and a stream of full-word stores to one bank
runs at one access per cycle. A partial store must read its word's bank in
every way, and its drain must write the same bank of one way. A stream of
partial stores to one bank therefore needs a read and a write of one
single-port bank per store and runs at one store in two cycles: the bench
measured 501 accepted and 499 completed per 1000 cycles to different words of
one bank, and 334 and 333 when every store goes to one word (``test=stream``).
This is a limitation of the single-port arrays, stated in the interface.

Depth. At one store a cycle, an entry lives from its allocation at edge 2 to
its drain in cycle 5 at the earliest (chosen in cycle 4, freed at edge 6), so
four entries are in use in a steady stream and two more are kept free for the
stores behind them. Eight entries leave two for drains that wait for a bank or
a fill.

Replay and correction
---------------------

Data word of an access. A nonzero syndrome on the hit word sets ``replay`` on
the cycle-4 response. Every access accepted behind it is cancelled without
leaving state, store buffer entries included, and runs again after the
write-back, so final responses stay in order. The replay control keeps every
accepted access until it has finished. At most four are unfinished at once
(three in the pipeline and the one accepted in the cycle the event is found),
so it has four slots. A load gets the corrected word with buffered bytes
merged over it in cycle 7, and a partial store is performed on the corrected
word. The write-back and the counters are those of the interface page.

Tags. A nonzero syndrome on any tag of the set also sets ``replay``, because a
flipped tag bit can hide a hit or fake one. The spine corrects the tag, writes
it back, and looks the access up again. An uncorrectable tag gives an error
response, the way is written as I, and a dirty line in it is lost and
counted.

Uncorrectable words. Three flipped bits or a pattern without enough roots give
an error response. The word is left as it is, so a later read finds it again.

Snoop and victim reads. These reads take data out of the cache, so they are
checked like a load, corrected and repeated before anything leaves the cache
(finding S3). A snoop's
tag lookup with a nonzero syndrome corrects and writes back the tag and looks
up again before the snoop acts or is acknowledged. A line read for a snoop or
an eviction reads one even and one odd word a cycle, which is one bus beat.
If either word has a nonzero syndrome, the partition corrects one word, it is
written back, and the beat is read again. A word that is still nonzero after
its write-back (a stuck bit, say) is read once more, written back once more,
and taken from the partition's corrector without a further read, so the read
always ends and a snoop is always acknowledged. An uncorrectable word is sent with
``bus_vic_poison`` set on its beat, because the victim channel carries no
check bits and the directory must not trust it. A snoop whose tag is
uncorrectable treats that way as I.

Error injection. The INJECT register of the interface page flips chosen bits
of the next word or tag written. The testbench exercises everything in this
section through it.

Coherence
---------

Lines are M, E, S or I. A clean line is dropped silently when it is replaced,
so the directory may snoop a line that is no longer here, and the cache
acknowledges it as a miss. The result of a snoop in each state is the
interface page's snoop table.

Snoops. A snoop takes the lookup ahead of new accesses from the load/store
port, once the accesses already in the pipeline have been answered, so that no
access in flight sees its line change under it. If the line is M, its entries drain first, the line is read through the checks above, and its
two beats go out on the victim channel before the acknowledge. A snoop that
arrives while a line is being filled waits until both beats are written. A
snoop to the line in the victim buffer waits for the eviction's two beats and
is then acknowledged as a miss.

Misses. One miss is outstanding at a time. When a lookup misses, the accesses
behind it are cancelled. Once the older accesses have finished, the set's tags
are read again and the victim is chosen from that fresh read (an invalid way
first, else round robin among the ways that are not locked out). Reading the
tags again lets the choice see the M state that a store just ahead of the miss
has written. A clean victim is dropped. A dirty victim's entries
drain, and the line is read into the victim buffer and sent as two beats
before the miss request goes out. The fill's two beats are written two words
a beat, the tag with the granted state goes in with the second beat, and the
missing access and those behind it run again.

Enable and lockout. Clearing enable runs the write-back engine over every set.
It writes back every M line through the victim path and invalidates every
line, and ``ls_req_ready`` stays low until enable is set again. Setting a
lockout bit does the same for that way's lines only, and the way is not
chosen as a victim while its bit is set. Snoops are served between the
engine's steps. BIST starts only with enable clear (finding R7), so no dirty
line is lost to it, and the tags are cleared again when it ends.

Model checking. The message protocol (one cache, the directory and a second
cache, one address) and the pipeline's reads and writes of the tag state and
store buffer are model-checked in Murphi by ``make model``, outside CI. What
the models found, and the decisions their writer had to make, are in the
project's model page and in the last section of *Shuozhou-L1D design review*.

Floorplan
---------

The outline is 3:2 and wide, and was fixed at RTL freeze from the first placed
run: the die is 2701.92 um by 1808.10 um (4,885,342 um2), the core 2681.76 um
by 1787.94 um, and each partition 1040.64 um by 880.74 um (derived under
"Sizes and margins"). The partitions
stand in two columns beside a north-south spine that holds the top's logic,
the tag SRAMs and the instruction cache bus.

::

   north      icf_out_bus
   +--------------------+-----------+--------------------+
   | u_way0  G0  R0     |  tags 2,0 | u_way2  G3  MY     |
   |   even SRAM row    |           |   even SRAM row    |
   |   logic band  ->   |   spine   |   <-  logic band   |
   |   odd SRAM row     |   way     |   odd SRAM row     |
   +----- <= 30 um -----+   select, +----- <= 30 um -----+
   | u_way1  G1  R0     |   store   | u_way3  G4  MY     |
   |   even SRAM row    |   buffer, |   even SRAM row    |
   |   logic band  ->   |   bus     |   <-  logic band   |
   |   odd SRAM row     |  tags 1,3 |   odd SRAM row     |
   +--------------------+-----------+--------------------+
   west ls_           south bus_, icf_in_bus, test      east rp_

Spine. The spine is 600.48 um wide and runs the full height. Two tag SRAMs
stand at each end, the ways of the north partitions at the north end, each
pair stacked with its pins facing the centre and the outer SRAM facing the
back of the inner one across a 40 um channel that holds its pin register.
A tag SRAM blocks Metal1 to Metal4 over 416.64 um of the spine's width, and
the centre is where the north and south halves meet: some 1,800 nets cross
the centre line, against about 800 vertical tracks left beside SRAMs stacked
there, so the SRAMs stay out of it. The tag check, way select, response
register, store buffer and replay control sit in the centre, the instruction
cache bus register at mid-height, and the bus interface with the fill and
victim buffers in the south half. The clock muxes of the five stagger groups,
the shift clock gate and the register-port clock mux stand together at the
spine's centre, so that all groups share the clock's path from the south edge
and the delay line.

Partitions. A partition is 1040.64 um by 880.74 um. Its even row
(512x64 data and 512x16 check SRAMs) faces south and its odd row is flipped to
face north, so both rows face the logic band between them, which opens onto
the spine-side edge. The east column is mirrored (MY) so that every
partition's pin edge faces the spine. The syndrome flag pins sit in the middle
of the spine edge, so no copy needs to be flipped north to south. Channels
between partitions, and between a partition and the spine, are at most 30 um.

Pins. The top's pins stand on the edges of their interfaces.

=======  ===============================================  =====
edge     ports                                            pins
=======  ===============================================  =====
west     ``ls_`` (106 in, 68 out)                         174
south    ``bus_`` (161 in, 192 out), ``icf_in_bus``,      521
         test ports, ``clk``, ``rst_n``
north    ``icf_out_bus``                                  144
east     ``rp_`` (38 in, 33 out), ``reg_clk``,            73
         ``reg_rst_n``
=======  ===============================================  =====

The south pins stand in the two strips beside the south tag SRAMs, 170 um
in all, alternating between Metal2 and Metal4, with each layer's pins spread
over the 0.48 um tracks. Above the two rows along the core's edge the strips
hold no rows, since every rail's via stack up to a TopMetal1 strap would block
Metal2 to Metal5 tracks there, so they carry only wires past the SRAMs. The
two edge rows (348 um in all) hold port buffers, room for about 180 of the
south pins' 500, so the others stand in the spine beyond the strips (an open
item). Where the strips open into the spine, north of the inner SRAM and
into the channel between the two SRAMs, the nets of the south pins turn
towards the centre, so the rows there stop 20 um short of the SRAMs' sides,
up to six rows above the strips (run record "Strip mouths"). The north pins stand in
the east strip beside the north tag SRAMs. The north strips keep their rows,
because the spine needs their area: with them empty its cells filled 62% of
the free rows, and detailed routing stalled on Metal2 shorts all over the
spine (run record "Top routing", section "Routing the spine"). With them,
and with flops that have no reset sharing one tie cell among up to eight,
the spine is at 56%.

Routing is kept out of the die's margins and the channel between the
partition rows outside the spine, on every signal layer but Metal3 east of
the spine, where the register port's channel pins are. Each partition's
abstract leaves a 3.56 um band free along its north and south edges, and
without the keep-outs global routing sent spine nets round the partitions
through those bands.

A partition's spine edge carries ``acc_`` (174 inputs), ``rd_`` (197
outputs), ``bist_``, the spine side of the feedthroughs and the clock, reset
and scan pins. The ``rd_`` flag pins sit at the end nearest the spine centre.
The outer edge carries only the outer side of the feedthroughs.

Feedthroughs. The load/store port has 174 signals and cannot cross a 30 um
channel, which has about 140 tracks on Metal3 and Metal5 (0.42 um pitch), so
it runs through the west partitions, and the
register port through the east ones, on ``ft_`` buffered wires with no logic
and no clock. Each partition has 56 wires from the outer edge to the spine
edge and 36 back. The west column carries the ``ls_`` inputs (53 a partition)
and outputs (34), and the east column the ``rp_`` inputs (19) and outputs (17
and 16). The top has no rows beside a partition's outer edge, so a spare
feedthrough input there takes the nearest used port instead of a tie cell, at
most two spares to a port. Spare inputs on the spine edge are tied low.
``rp_rdata[31:25]``, which no register drives, are tied in the spine, and
their pins stand on the east edge in the channel between the partition rows,
beside ``reg_clk`` and ``reg_rst_n``, so that their wires run along the
channel.

Layers. Partitions route signals on Metal1 to Metal5, with their supply grid
on Metal5 and TopMetal1 and their supply pins on TopMetal1. The SRAMs' supply
pins on Metal4 are crossed by Metal5 straps. The top routes signals up to
TopMetal1. Its grid has TopMetal2 straps over the whole die, joined by TopVia2
to the partitions' TopMetal1 pins, and TopMetal1 with Metal5 in the spine.
The spine's TopMetal1 straps stand 60 um apart, because each takes a via
stack down to every rail, which blocks the Metal2 and Metal4 tracks under it.
At 30 um they took 28% of the spine's vertical tracks. The grid generator's
extra TopMetal2 strap in the channel between the partition rows, 4.66 um from
a regular strap, is removed after the grid is built.

Supply. The grid is fed only at the chip's five taps per rail, two on the
north edge, two on the south edge and one central, which are the sign-off
feed points. TopMetal2 lines wider than 5 um keep 5 um to a neighbour where
they run side by side for over 50 um (the kit's TM2.bR), straps and rings
included, and a script of the project measures this on the layout.

Clocking and test
-----------------

``clk`` runs at 8.47 ns in functional, capture and BIST modes and at 40 ns in
shift. ``reg_clk`` runs at 40 ns and is asynchronous to ``clk``. The register
port crosses between them by a four-phase handshake through two-flop
synchronizers, so it works at any ratio of ``reg_clk`` to ``clk``. The
testbench runs it at the nominal periods only. In test mode the register-port flops are clocked from the top's
group clock through a clock mux, and the reset synchronizers are bypassed from
the reset pins.

=============  ===============  ============  ==============================
mode (SDC)     ``test_mode``    ``scan_en``   clocks
=============  ===============  ============  ==============================
``func``       0                0             ``clk`` 8.47 ns, ``reg_clk`` 40 ns
``shift``      1                1             ``clk`` 40 ns
``capture``    1                0             ``clk`` 8.47 ns (at speed)
``mbist``      0                0             ``clk`` 8.47 ns, ``reg_clk`` 40 ns,
                                              BIST running
=============  ===============  ============  ==============================

Each mode's SDC sets its test inputs by case analysis.

Stagger groups. In shift every group switches at once, so the groups' shift
edges are spread in time. Each group clock is chosen by ``scan_en`` between
``clk`` and a tap of a delay line in the top, behind a clock-mux wrapper. The
line is fed through a clock gate enabled by ``scan_en``, so it is idle in
functional mode, and outside shift every group clock is ``clk`` itself.

=====  ============  ==============
group  holds         offset (steps)
=====  ============  ==============
G0     ``u_way0``    0
G1     ``u_way1``    1
G2     top           2
G3     ``u_way2``    3
G4     ``u_way3``    4
=====  ============  ==============

The shift edges are the rising edges. The groups take the line's taps at 0,
14, 28, 42 and 56 ``sg13g2_dlygate4sd3_1`` cells (RTL parameters of
``l1d_clocking``). The clock muxes of all groups stand at the spine's centre,
so the groups share the clock's path and the line up to the earlier group's
tap, and the stagger script credits that common path's derate as reconvergence
pessimism removal does. A cell takes about 0.24 ns at the fast corner and
0.62 ns at the slow one, after the 5% derates. Three rules bind the taps. A
step must keep 3 ns at the fast corner. Group 4's latest edge must come 3 ns
ahead of group 0's next one at the slow corner, which allows about 57 cells
in all. Two steps must stay inside the 20 ns half period at the slow corner,
since a lockup latch holds a bit across at most two steps. The rules leave
almost no margin between them: with the cells at the ratio of 2.6 between the
corners, four steps of 3 ns at the fast corner take about 31 ns of the 40 ns
period at the slow one before the groups' own spreads. On the top after the
tree, with the earlier taps of 13, 25, 40 and 55 cells, the steps came to
2.77, 2.58, 3.48 and 3.33 ns at the fast corner, and group 4 ended 4.77 ns
ahead of the next period at the slow one (estimates from placement
parasitics). With even steps of 14 cells the top after the tree gives 3.07,
3.05, 3.17 and 3.12 ns at the fast corner, group 4 ends 4.10 ns ahead of the
next period and the widest two steps take 18.81 ns at the slow corner (again
from placement parasitics, commit 40808bb), so the margins are a few tens of
picoseconds at the fast corner. The stagger script judges the result on the
layout. Falling
edges are not shift edges, and their separation is only reported (finding
R13).

Chains. There are ten chains, balanced within 2%, each beginning and ending
in the top. Each partition holds two segments. Every chain begins with an
entry flop on G0 and ends with an exit flop on G0 that drives its
``scan_out`` (``l1d_scan_ports``). In shift G0 takes ``clk`` through the
line's gate and its mux and no delay cell, so the tester and the chip time
``scan_in`` and ``scan_out`` against ``clk``, with the same 50% budgets and
0 ns minimum delays as every other port, counted from ``clk``'s mean arrival
at those flops. From the entry flop, chains 0 to 7 go into their first
segment and on through top flops into the exit flop; chains 8 and 9 hold top
flops only.

=======  =========================  ============================================
chains   first segment              entry stages after the G0 entry flop
=======  =========================  ============================================
0, 1     ``u_way1`` segments 0, 1   lockup latch on G0
2, 3     ``u_way3`` segments 0, 1   lockup latch on G0, G2 flop, latch on G2
4, 5     ``u_way0`` segments 0, 1   none
6, 7     ``u_way2`` segments 0, 1   lockup latch on G0, G2 flop, latch on G2
8, 9     none (top flops only)      lockup latch on G0
=======  =========================  ============================================

A chain crosses only between groups at most two steps apart. Where the
capturing group clocks later than the launching one, a lockup latch clocked
by the launching group, transparent while that clock is low, holds the bit.
G3 and G4 follow G0 by more than the 20 ns half period at the slow corner, so
a latch on G0 alone would let ``u_way2`` and ``u_way3`` take a bit one
position early there and one position late at the fast corner; the G2 flop
and its latch split that crossing into two steps. The segments of ``u_way0``
and ``u_way1`` are followed by a latch on their own group before the top's
G2 flops, and those of ``u_way2`` and ``u_way3`` need none, since the top
clocks earlier. In shift, the functional paths between
groups end either at scan-flop D pins, which ``scan_en`` deselects, or at
SRAM pins, which are disabled. The shift SDC excludes their hold checks, and
the exclusion is proved for every such path.

SRAMs in test. Inside each partition the SRAM enables are held low while
``scan_en`` is high, and ``A_BIST_EN`` is forced low while ``test_mode`` is
high, so a shift edge can never flip it. In test mode the SRAM pin registers
load 0, so capture sees a known value where the disabled SRAMs would drive an
unknown one (finding R14). The read path from the SRAMs into those registers is
therefore tested by memory BIST, not by scan.

Tester rules. The tester changes ``scan_en`` and ``test_mode`` only while
``clk`` has been low for at least two shift periods (80 ns), so that no
delayed copy of the clock is high when its mux switches (four steps are about
34 ns at the slow corner, estimate). ``reg_clk`` need not be stopped, because
a glitch on the register-port clock as ``test_mode`` changes can only disturb
flops that the scan load or the reset after test mode overwrites.

* To enter shift, the tester stops ``clk`` low, waits 80 ns, raises
  ``test_mode`` and ``scan_en`` and then shifts at 40 ns. It holds ``rst_n``
  and ``reg_rst_n`` high.
* To capture, it stops ``clk`` low after the last shift edge, waits 80 ns,
  lowers ``scan_en``, waits 80 ns and gives the launch and capture pulses
  8.47 ns apart. It then stops ``clk`` low, waits 80 ns and raises
  ``scan_en`` again.
* To leave test mode, it stops ``clk`` low, waits 80 ns, lowers ``scan_en``
  and ``test_mode``, waits 80 ns and restarts ``clk``. It then asserts both
  resets for their minimum length, because scan leaves every flop and the tag
  arrays in an unknown state.
* BIST is not a tester mode. It is started through the register port with
  enable clear, as the interface page describes. The BIST controller holds
  every SRAM enable low for one cycle on each side of a change of
  ``A_BIST_EN``.

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk``
domain. Each is asserted asynchronously and released through a two-flop
synchronizer. What each reset clears is in the interface page's reset table.
Either can be asserted alone or both together, at any time and in any state,
and the cache comes out in its reset state. A reset of ``reg_rst_n`` alone
leaves the cache running. A reset of ``rst_n`` alone completes a register
transfer under way with read data 0 and no effect.

Minimum length. Each reset is held for at least 4 cycles of its own clock and
4 cycles of the other clock, which is 160 ns at the nominal clocks. The
asynchronous assertion clears the domain's flops at once, so the length is set
by the crossings. The register port's request and answer levels cross through
two-flop synchronizers in each direction, and the domain that stays out of
reset must see the reset value of such a level before the reset ends. That
takes two of its cycles for the synchronizer and one for the flop behind it,
which we round up to four. The reset's own release synchronizer needs two
cycles of its own clock, which four cover.

Tag clearing. After ``rst_n`` is released the cache writes zeros into all
four tag SRAMs, one set a cycle, 256 cycles in all. With the release
synchronizer and the start of the clearing this takes about 260 cycles, and
``ls_req_ready``, ``bus_snp_ready`` and ``bus_fill_ready`` stay low until it is
done. The register port works during the clearing and shows it in STATUS.

No port accepts a transfer while the logic behind it is in reset. During
``rst_n`` the ``clk`` ports hold their ready and valid outputs low, and a
register request raised meanwhile waits until the ``clk`` domain has left
reset. During ``reg_rst_n``, ``rp_ack`` is low. A write that has crossed into the ``clk``
domain is completed there or not started, never half done.

Sizes and margins
-----------------

These figures set the budgets above. Each is derived once here.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - item
     - figure
     - basis
   * - SRAM read to register
     - about 1.1 ns
     - 8.47 ns less 6.79 ns (6.47 ns read plus 5% OCV), 0.25 ns uncertainty
       and 0.3 ns setup leaves 1.13 ns for wire and skew (estimate).
   * - request register to data SRAM pins
     - about 5 ns spare
     - 8.47 ns less 0.25 ns uncertainty and up to 0.97 ns SRAM setup leaves
       7.25 ns. About 1.5 mm of buffered wire and the register's own delay
       take about 2.2 ns (estimate).
   * - instruction cache bus
     - 3.98 ns each side
     - half the period (4.235 ns) less 0.25 ns uncertainty, for about 925 um
       from each edge to the register at mid-height.
   * - static IR drop
     - 0.8% per level
     - 2% at 1.25 times the power is 1.6% at the power itself. The drops of
       the two levels add and static drop is linear in current, so each level
       gets half.
   * - outline (frozen)
     - die 2701.92 um x 1808.10 um
     - the first placed run (commit 235c41b) held 2,581,669 um2 of cells and
       SRAMs: four partitions of 97,486 um2 of cells and 390,823 um2 of SRAMs,
       the top's 430,477 um2 of cells and four tag SRAMs of 49,489 um2. At 54%
       that needs 4,780,868 um2 of core, 2678 um by 1785 um at 3:2. Rounded up
       to whole sites and rows the core is 2681.76 um by 1787.94 um
       (4,794,826 um2, 53.8%), and the die adds a 10.08 um margin all round.
   * - partition outline (frozen)
     - 1040.64 um x 880.74 um
     - the width of its SRAM row with a 9.6 um gap and 4.8 um margins, and the
       height that fills the core's height with the two rows of partitions
       and a 20 um channel between them (233 rows). Its own utilization is
       54.2%, and the spine between the columns is 600.48 um wide.
   * - shift stagger
     - at least 3 ns
     - a 13-cell step is about 3.5 ns at the fast corner (0.27 ns a cell),
       3.3 ns with 5% OCV on the step, leaving about 0.3 ns for the spread
       of the group trees, and the 15-cell steps after group 2 leave 0.8 ns
       for its wider tree. At the slow corner (0.62 ns a cell) the 55-cell
       line puts G4 34 ns after G0, about 3.4 ns with OCV before G0's next
       edge (estimate from the probe in the run records; the layout script
       judges it).
   * - lockup latch hold
     - about 2.4 ns slow
     - half the shift period less at most two steps, 20 ns less 16.8 ns, less
       5% OCV on the two steps (estimate). At the fast corner it is about
       13 ns.
   * - hold buffers
     - under 10% of cell area
     - functional hold needs little with 50 ps uncertainty, and shift hold
       across groups is met by the stagger and the lockup latches, not by
       buffers. This is a target, not yet measured.
   * - store buffer
     - 8 entries
     - about five in use in a stream of stores (see "Store buffer").
   * - feedthroughs
     - 56 and 36 a partition
     - the largest shares of one port, 53 ``ls_`` inputs and 34 outputs, with
       a few wires spare.
   * - cell ceilings
     - 30,000 and 26,000
     - twice each level's estimate, because synthesis settings alone move the
       count by half.

Power workloads
---------------

The static IR drop of each rail must stay within 2% at 1.25 times the power
of each of two workloads, which is 0.8% per level at the workload's own power
(see "Sizes and margins").

The functional workload is back-to-back loads and stores with a fill every
fourth cycle and the instruction cache bus toggling in every cycle. The cache
cannot run at that activity. A fill beat takes the lookup of its cycle, and
with one miss outstanding the next fill waits for the bus, so a fill every
fourth access brings the access rate well below one a cycle (findings R12 and
S5). Signing off IR on that run would use too low a current, so IR is signed
off at the required per-cycle rates instead. From the windows of
``test=workload`` we measure separately the energy of a hit access, of a line
fill (two array beats and the tag write), of a bus beat and of a cycle of the
instruction cache bus toggling, together with the clock and leakage energy of
an idle cycle. These are scaled to one access per cycle, one fill and two bus
beats per four cycles and the instruction cache bus in every cycle, and the
resulting power of each instance is used for the IR analysis of both levels.
The sum is more than the arrays can do in one cycle, which errs on the safe
side. ``make ir-scaled`` runs this analysis on the final layouts of both
levels (results in the run records). The sign-off command's own IR check on
the testbench's activity is run as well.

The shift workload is ``test=shift`` at 40 ns with half the scan flops
toggling, on the final netlist. The SRAMs are disabled in shift, so the drop
comes from the flops and the group clock trees.

Verification
------------

The top-level testbench is written from this page and the interface page by
someone other than the RTL's author, and checks every response against a
reference model. Its runs are named by their plus argument.

==================  ==================================================================
run                 what it shows
==================  ==================================================================
``test=workload``   back-to-back hits (``FIGURE hit_accesses_per_kcycle``, worst hit
                    latency), the rate with a fill every fourth access, and the activity
                    for power
``test=ecc``        one, two and three flipped bits in words and tags, replay, order,
                    corrected latency
``test=order``      same-word stores and loads back to back, accesses behind a replay
``test=coherence``  snoops in every state and against misses, stores, victims and errors
``test=stream``     full-word and partial store streams to one bank
``test=regs``       register port, enable and lockout write-back
``test=reset``      each reset alone and both together, mid-traffic and at minimum length
``test=bist``       refused starts, a full run over all 20 SRAMs, traffic before and after
``test=shift``      scan shift at 40 ns
``test=random``     constrained-random mix against the model
==================  ==================================================================

The project's own scripts cover the scan shift through every chain, chain
balance, the shift stagger at both corners, flat timing across the levels in
every mode, hold-buffer area, utilization and channel widths, TM2.bR, the
scaled IR analysis, the four-state reset check and the memory BIST on the
final netlists of both levels with SDF at the slow and fast corners. Their
results are in the run records.

Changes after RTL freeze
------------------------

+----------------------------------------+-----------------------------------------------------------+
| change                                 | reason                                                    |
+========================================+===========================================================+
| The partitions' scan inputs are joined | Sign-off's equiv and rtl checks of the top: the eight     |
| in the RTL, to the scan entry stages   | partition ``scan_in`` pins were tied low in the RTL and   |
| of the row below. They were tied low,  | the synthesized netlist but driven by the chains in the   |
| and the flow joined them to the        | final one, and the inserted-logic entry of the sign-off   |
| chains.                                | configuration can name only the top's own ports.          |
+----------------------------------------+-----------------------------------------------------------+
| Every ``scan_in`` enters a G0 flop and | The report "Eased: scan inputs of chains 0 to 7 are timed |
| every ``scan_out`` leaves one, with    | against internal group clocks, not against clk as the     |
| lockup latches and a G2 flop into the  | integration page promises": a chip or tester timed from   |
| later groups (``l1d_scan_ports``); the | ``clk`` missed hold by up to the G0 to G4 offset and      |
| partitions' scan pins take those       | loaded chains 2, 3, 6 and 7 one position apart at the     |
| stages.                                | slow and fast corners.                                    |
+----------------------------------------+-----------------------------------------------------------+
| A write-back that a CTRL write starts  | The report "Two hangs in the top: a write-back-starting   |
| no longer stops the accesses waiting   | CTRL write against accesses waiting to run again, and a   |
| in the replay window from running      | line snooped away during every fill": the engine waited   |
| again, and after a miss a held snoop   | for an empty replay window while holding back the         |
| waits until they have run again        | window's issue, and a snoop held during a fill took the   |
| (``l1d_sequencer``).                   | line before the access that missed had used it, for every |
|                                        | fill.                                                     |
+----------------------------------------+-----------------------------------------------------------+
| The store buffer's byte enables and    | Sign-off's rtl check of the top: synthesis packed the     |
| data are packed arrays instead of      | arrays of words as memories of its own word width         |
| arrays of words                        | (``be[0][0]`` to ``be[1][31]``), so the check paired 72   |
| (``l1d_store_buffer``).                | registers with the wrong RTL bits. Packed, they keep one  |
|                                        | flop for each RTL bit, under the same name in the RTL and |
|                                        | both netlists.                                            |
+----------------------------------------+-----------------------------------------------------------+
