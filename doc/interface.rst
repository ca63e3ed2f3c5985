Shuozhou-L1D interface
======================

Shuozhou-L1D is seen from outside through five port groups on the
``l1d_top`` boundary: the load/store port of the integer unit (``ls_``), the
bus interface link to the L2 directory (``bus_``), the instruction cache fill
bus that passes through (``icf_``), the register port (``rp_``) and the test
ports. This page gives what a user of each port sees, cycle by cycle, and what
happens when requests meet on one address or resource. It is written so that a
testbench can be built from it alone.

Conventions
-----------

Every port except ``rp_`` belongs to ``clk``. A transfer on a valid/ready pair
takes place at a rising edge of ``clk`` where both are high. Once valid is
raised it stays high, with its payload unchanged, until that edge. Ready may
rise and fall freely and may depend on valid.

Cycle N is the clock period that ends at rising edge N+1. "An access offered
in cycle 0" is accepted at edge 1.

A byte address is split as follows.

=============  ======  =====================================================
field          bits    use
=============  ======  =====================================================
tag            31:13   19 bits, stored in the tag array
set            12:5    256 sets
word           4:3     64-bit word within the 32-byte line
byte           2:0     ignored on ``ls_``; bytes are chosen by ``ls_req_be``
=============  ======  =====================================================

Word bit 3 chooses the bank. Even words (bit 3 = 0) are in the even bank,
odd words in the odd bank, so a 128-bit bus beat is one even and one odd word
of a line. Beat 0 carries words 0 (bits 63:0) and 1 (bits 127:64), beat 1
carries words 2 and 3.

Load/store port (west)
----------------------

==================  ====  =====  ===============================================
port                dir   width  meaning
==================  ====  =====  ===============================================
ls_req_valid        in    1      an access is offered
ls_req_ready        out   1      the cache accepts an access at the next edge
ls_req_write        in    1      1 for a store, 0 for a load
ls_req_addr         in    32     byte address (bits 2:0 ignored)
ls_req_be           in    8      byte enables of a store (bit n = byte n, bits
                                 8n+7:8n); ignored on a load
ls_req_wdata        in    64     store data, little-endian bytes
ls_rsp_valid        out   1      a response is given in this cycle (no stall)
ls_rsp_rdata        out   64     load data; zero for a store
ls_rsp_replay       out   1      the access is being corrected; its final
                                 response follows
ls_rsp_error        out   1      an uncorrectable error was found, or a miss
                                 found every way locked out
==================  ====  =====  ===============================================

Every accepted access receives exactly one final response, a response with
``ls_rsp_valid`` high and ``ls_rsp_replay`` low. Final responses come in the
order of acceptance. The integer unit must accept a response in the cycle it
is given; there is no response back-pressure.

Timing of a hit. A load or store offered and accepted in cycle 0 that hits a
line with clean check bits gets its final response in cycle 4. Back-to-back
hits are accepted one per cycle, so ``ls_req_ready`` stays high through a
stream of loads and full-word stores, including stores to words of one bank
(see "Store buffer"). Two cases cost extra cycles. The first store to an E line
writes the tag to M, which takes the tag arrays for one cycle, so
``ls_req_ready`` is low in the cycle of that store's response (cycle 4). The
accesses accepted behind the store are not delayed and still answer in cycle 4.
Partial stores to words of one bank run slower, at the rates given under
"Store buffer".

Stores. A store hit needs the line in state E or M. It writes only the bytes
whose enables are set, the line becomes M, and its final response comes in
cycle 4. A store to a line in state S is handled as a miss that asks for
ownership. A store with no byte enable set is answered in cycle 4 as a hit
whatever the line's state and syndromes, and changes nothing.

Corrected words. When the word that a load or a partial store reads, or any
tag of its set, has a nonzero syndrome, the response in cycle 4 has
``ls_rsp_replay`` high and ``ls_rsp_rdata`` undefined. When only the data
word is affected, the final response comes in cycle 7 with the corrected
value (a load) or with the store performed on the corrected word (a store).
When a tag is affected, the tag is corrected and written back and the access
is looked up again; its final response comes within 12 cycles of acceptance
when one tag of the set is affected, and one cycle later for each further one.
In both cases the corrected word or tag is written back to the array, and the
error counters of the register port count it.

Uncorrectable errors. Three flipped bits in a word, or a pattern the code
cannot locate, give a final response with ``ls_rsp_error`` high. The final
response with ``ls_rsp_error`` comes in cycle 7, after the replay in cycle 4.
A load's data is then undefined, and a store is not performed. The word is
left as it is. Three flipped bits in any tag of the set give the same
response, a store is not performed, and that way of the set is invalidated,
so a dirty line in it is lost and counted.

Accesses behind a replay. Accesses accepted after an access whose cycle-4
response carries ``ls_rsp_replay`` are cancelled without leaving state and run
again by the cache after the correction, so their final responses still follow
in order. ``ls_req_ready`` is low while the cache replays them.

Misses. A load or store that misses gets no response in cycle 4. The cache
drops ``ls_req_ready``, cancels the accesses accepted behind the miss, fetches
the line over the bus link (after writing back a dirty victim), and then runs
the missing access and those behind it again. One miss is outstanding at a
time.

Store buffer. A store is held in the store buffer from its acceptance until it
is written into the data array. Later loads of the same word return the
buffered bytes merged over the array's word, and later stores to the same word
are applied on top, byte by byte, in order. Entries are written into the
array when the array bank is free; a full-word store (all eight byte enables)
reads no data word, so a stream of full-word stores to one bank still runs at
one access per cycle. The buffer is never visible at the ports except through
this ordering and the rates below.

A partial store reads its word, and its entry is later written into the same
bank, so a stream of partial stores to one bank is limited by the single-port
arrays. Once the buffer is full, such a stream runs at the rates below. They
are measured by the testbench run ``test=stream``, which fails below the
floor in the last column.

====================================  ===========================  =====
stores to one bank, back to back      per 1000 cycles              floor
====================================  ===========================  =====
full-word stores                      1000 accepted                1000
partial stores to different words     501 accepted, 499 completed  495
partial stores to one word            334 accepted, 333 completed  330
====================================  ===========================  =====

Bus interface link (south)
--------------------------

===================  ====  =====  ==============================================
port                 dir   width  meaning
===================  ====  =====  ==============================================
bus_req_valid        out   1      miss request
bus_req_ready        in    1
bus_req_addr         out   27     line address (byte address bits 31:5)
bus_req_excl         out   1      1: read for ownership (store miss, or store to
                                  an S line); 0: read shared (load miss)
bus_fill_valid       in    1      fill beat
bus_fill_ready       out   1
bus_fill_data        in    128    beat 0 then beat 1 of the requested line
bus_fill_excl        in    1      1: the line is granted exclusive (E, or M
                                  when the request was a store); 0: shared (S).
                                  Must be equal on both beats
bus_vic_valid        out   1      victim beat: write-back or snoop data
bus_vic_ready        in    1
bus_vic_addr         out   27     line address
bus_vic_data         out   128    beat 0 then beat 1
bus_vic_beat         out   1      0 for the first beat, 1 for the second
bus_vic_snoop        out   1      1: data answering a snoop; 0: eviction or
                                  flush write-back
bus_vic_poison       out   1      a word of this beat was uncorrectable; its
                                  bits are not to be trusted
bus_snp_valid        in    1      snoop from the directory
bus_snp_ready        out   1
bus_snp_addr         in    27     line address
bus_snp_inv          in    1      1: invalidate; 0: downgrade to S
bus_ack_valid        out   1      snoop acknowledge, one cycle, always taken
bus_ack_dirty        out   1      1: the line was M and its data was sent on the
                                  victim channel ahead of this acknowledge
===================  ====  =====  ==============================================

A miss sends one request and waits for exactly two fill beats of that line.
The fill is written into the chosen way two words a beat, so a line takes two
cycles of the arrays. The directory may hold the fill as long as it likes, and
may send snoops for other lines meanwhile. The cache accepts fill beats as they
come once the request has been sent, apart from cycles where its arrays are
busy with another access or with a snoop that arrived first.

The cache requires two things of the directory, because snoops and fills travel
on separate channels. A snoop for the line of an outstanding miss is sent only
before the directory has answered that request, or after the cache has taken
the fill's first beat; otherwise a snoop could overtake the fill, be answered
as a miss, and leave two owners. A write-back (``bus_vic_snoop`` low) that
crosses a snoop of the same line is taken by the directory as the snoop's data,
and the acknowledge that follows it says dirty 0.

The victim of a miss is chosen among the ways that are not locked out: an
invalid way first, else in round-robin order with one round-robin pointer
for all sets. A clean victim is dropped
silently. A dirty (M) victim is read into the victim buffer, corrected where
needed, and sent as two beats with ``bus_vic_snoop`` low, before the miss
request is sent.

A snoop is looked up ahead of the load/store port. The result by state:

=========  ===============  =================  ==============================
state      ``bus_snp_inv``  new state          data and acknowledge
=========  ===============  =================  ==============================
I          either           I                  ack, dirty 0
S or E     1                I                  ack, dirty 0
S or E     0                S                  ack, dirty 0
M          1                I                  two victim beats (snoop 1),
                                               then ack, dirty 1
M          0                S                  two victim beats (snoop 1),
                                               then ack, dirty 1
=========  ===============  =================  ==============================

The cache acknowledges every snoop exactly once, in the order the snoops were
accepted. Snoop and eviction data are read through the same correction as
loads: a word or tag with a nonzero syndrome is corrected and written back
before the data or the acknowledge is given. An uncorrectable word is sent
with ``bus_vic_poison`` set on its beat. A fill carries no poison, so the
directory must never fill a line from a word that it received poisoned. A
line whose tag is uncorrectable is treated as I.

Instruction cache fill bus
--------------------------

``icf_in_bus[143:0]`` (south) is registered once at every rising edge of
``clk`` and driven on ``icf_out_bus[143:0]`` (north). The value on the output
in cycle N+1 is the value on the input in cycle N, in every mode except
shift. The register is not reset.

Register port (east)
--------------------

==============  ====  =====  =================================================
port            dir   width  meaning
==============  ====  =====  =================================================
rp_req          in    1      request, four-phase with ``rp_ack``
rp_ack          out   1      acknowledge
rp_write        in    1      1: write, 0: read
rp_addr         in    4      register number
rp_wdata        in    32     write data
rp_rdata        out   32     read data, valid while ``rp_ack`` is high, 0
                             from the assertion of ``rst_n``
==============  ====  =====  =================================================

All ``rp_`` ports belong to ``reg_clk``. The host raises ``rp_req`` with
``rp_write``, ``rp_addr`` and ``rp_wdata`` stable, the cache raises
``rp_ack`` once the access has been done in the ``clk`` domain, the host
drops ``rp_req``, and the cache drops ``rp_ack``. The host keeps the payload
stable while ``rp_req`` is high and starts no new request before ``rp_ack``
has fallen. A transfer takes about four ``clk`` cycles and four ``reg_clk``
cycles of synchronization.

=========  ================  ====  ======================================================
number     name              kind  fields (reset value)
=========  ================  ====  ======================================================
0          CTRL              rw    bit 0 enable (1); bits 7:4 way lockout, bit n for way n (0)
1          STATUS            ro    bit 0 ``ls_req_ready`` at the read, bit 1 busy (initialisation or write-back),
                                   bit 2 BIST running, bit 3 BIST done, bit 4 BIST passed,
                                   bit 5 last BIST start refused
2          ERR_DATA_CORR     rc    corrected data words (0)
3          ERR_DATA_UNCORR   rc    reads that found an uncorrectable data word (0)
4          ERR_TAG_CORR      rc    corrected tags (0)
5          ERR_TAG_UNCORR    rc    uncorrectable tags (0)
6          INJECT            rw    bit 0 arm data, bit 1 arm tag, bits 3:2 flips
                                   (1 to 3; 0 flips nothing), bits 10:4 position 0,
                                   bits 17:11 position 1, bits 24:18 position 2 (0)
7          BIST_CTRL         wo    bit 0 start, reads 0
8          BIST_FAIL         ro    one bit per SRAM, see below (0)
=========  ================  ====  ======================================================

"rc" registers are 16-bit counters that saturate at 0xFFFF. They read their
count, and a write of any value clears them. A word left in error counts in
ERR_DATA_UNCORR at each read that finds it.
Unused bits read 0, and reads of unused numbers return 0.

Enable and lockout. Clearing enable writes back every M line, invalidates every
line and then holds ``ls_req_ready`` low until enable is set again. Setting a
lockout bit writes back and invalidates the lines of that way, and the way is
not filled again while its bit is set. With all four bits set, a miss is
answered with ``ls_rsp_error`` and fetches nothing. Accesses already accepted, and those
waiting to run again after a miss or a replay, receive their final responses
before the write-back starts, and no new access is accepted until it has ended.
STATUS bit 1 is high while such a write-back waits to start or runs. Snoops
are served throughout, and are acknowledged as misses for lines already
invalidated.

Error injection. With arm data set, the next data word that the cache writes
into an array (a store-buffer drain, a fill word or a correction write-back)
is written with the given number of codeword bits inverted. Positions 0 to 63
are data bits and 64 to 78 the check bits; 79 to 127 are ignored. Arm tag does
the same for the next tag entry written, with positions 0 to 20 for the tag
and state bits and 21 to 31 for the check bits; 32 to 127 are ignored. The
positions used must differ. An arm bit clears itself when it has been used.
The data arm takes the even word of a fill beat. BIST's own writes take no
arm, and the tag clearing after ``rst_n`` or BIST takes the tag arm.

BIST. A start is taken only while enable is 0, no write-back is running and
BIST is idle; otherwise STATUS bit 5 is set and nothing happens. BIST runs a
March C- test over all 20 SRAMs at once, then clears every tag again. While it
runs, snoops are acknowledged as misses. While BIST runs the port stays
closed and a write-back waits, whatever is written to CTRL. BIST_FAIL bits are, for way n
(n = 0 to 3), bit 4n even data, 4n+1 odd data, 4n+2 even check bits,
4n+3 odd check bits, and bits 16 to 19 the tag SRAMs of ways 0 to 3. The SRAMs'
contents are lost.

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk``
domain. Both are asserted asynchronously and released through two-stage
synchronizers.

======================  ==================================================================
reset                   effect
======================  ==================================================================
``rst_n``               pipeline, store buffer, fill and victim buffers, registers of the
                        ``clk`` side of the register port (CTRL back to enable 1, counters
                        to 0, INJECT to 0, BIST idle). The tags are cleared after
                        release, which takes 260 cycles, and ``ls_req_ready``,
                        ``bus_snp_ready`` and ``bus_fill_ready`` stay low until then.
                        A register port transfer under way is completed with read data 0
                        and no effect. A request raised after ``rst_n`` falls waits
                        until the ``clk`` side leaves reset. Every line, dirty ones too,
                        and the bus link's transfers under way are lost, so the
                        directory's side of the link is reset with ``rst_n``.
``reg_rst_n``           the ``reg_clk`` side of the register port. ``rp_ack`` falls.
                        A write under way in the ``clk`` domain is completed there or not
                        started, never half done. The host keeps ``rp_req`` low while
                        ``reg_rst_n`` is low.
======================  ==================================================================

Each reset must be held low for at least 4 cycles of its own clock and 4 cycles
of the other clock (160 ns at the nominal clocks). The cache accepts an access
or a register request in the first cycle its ready condition allows after
release; no port takes a transfer while the logic behind it is in reset.

Test ports
----------

=============  ====  =====  ==============================================
port           dir   width  meaning
=============  ====  =====  ==============================================
test_mode      in    1      1 in shift and capture
scan_en        in    1      1 in shift
scan_in        in    10     chain inputs
scan_out       out   10     chain outputs, each from a G0 exit flop (the
                            flow stitches the chains, so in the RTL
                            chains 0 to 7 read low and chains 8 and 9
                            repeat ``scan_in`` two shift cycles later)
=============  ====  =====  ==============================================

In functional and BIST mode both test inputs are 0. The tester changes
``scan_en`` only while ``clk`` has been low for at least two shift periods.

Requests that meet
------------------

========================================  ====================================================
case                                      outcome
========================================  ====================================================
store, then load of the same word         the load returns the store's bytes over the old word
store, then store to the same word        both are applied in order; the later bytes win
load, then store to the same word         the load returns the old word
snoop and a miss of the same line         the snoop is answered from the state before the
                                          fill; the fill then installs the line with its
                                          granted state
snoop while that line is being filled     held until both beats are written and the accesses
                                          that waited for the fill have run again, the
                                          oldest on the filled line, then answered from the
                                          new state (a store's bytes are in its data)
snoop and a buffered store to its line    the store is written into the line first, so the
                                          snoop's data holds it
snoop and the line in the victim buffer   the eviction's two beats go first; the snoop is
                                          then acknowledged with dirty 0
snoop during a replay                     served between replayed accesses; the replayed
                                          accesses see the state the snoop left
fill beat and a lookup                    the fill beat takes the arrays; the lookup waits
                                          (``ls_req_ready`` low for that cycle)
enable cleared or way locked, dirty       the accesses already accepted run to their final
lines                                     responses; then lines are written back
                                          (``bus_vic_snoop`` low) and invalidated before the
                                          port is ready again
BIST start and traffic                    refused unless enable is 0 and the cache is idle
register write and an access              the new setting applies to accesses accepted after
                                          the register's acknowledge; the order within the
                                          transfer is free
========================================  ====================================================
