Protocol and pipeline models
============================

Two Murphi models were checked before the coherence and pipeline RTL was
written. ``model/l1d_protocol.m`` holds the messages of the bus link between
two L1D caches and the L2 directory. ``model/l1d_pipeline.m`` holds one cache's
load/store pipeline edge by edge, with the tag state, the store buffer and the
data array that it reads and writes. Both are built with Rumur and run by
``make -C model`` (the top-level ``make model``), which fails on any error, a
verifier crash or a run past five minutes. They are not part of CI.
``make -C model switches`` repeats the counterexamples described below.

Every model was run at the smallest size at which requests collide. Idle
fields are left undefined, so that states differ only in what matters.

============  ===================================  ==========  ============  =========
model         size                                 states      rules fired   run time
============  ===================================  ==========  ============  =========
protocol      2 caches, 1 line, 1 data bit         3,342       7,810         under 1 s
pipeline      1 set, 1 way, 2 lines, 2 words in    4,789,120   21,484,608    183 s
              2 banks, 2 byte lanes, 2 store
              entries, 1 upset
============  ===================================  ==========  ============  =========

Run times are for 4 threads. Generating and compiling the C code takes about
40 s more, so ``make -C model`` takes about 3 minutes 45 seconds.

Bus link protocol
-----------------

The model holds two caches, each with one line of one data bit, a load/store
port that offers loads and stores, one outstanding miss, the victim buffer and
the snoop handling of the snoop table in the interface page. The directory
takes one request at a time, snoops every cache that conflicts with it, and
sends the two fill beats after the last acknowledge. Each channel of the link
(request, fill, victim, snoop, acknowledge) is a one-place buffer, and the
fill channel holds both beats. A message that its receiver does not expect in
its state is an assertion failure.

The model checks that one cache at most holds the line in E or M, that every
valid copy holds the last value stored, that memory is current whenever no
dirty copy or write-back exists, that the directory knows every owner, and
that every access can complete (a Rumur liveness property).

It leaves out more than one line, so conflicts between the victim and the
missing line of one cache are only seen as eviction followed by a miss. Beats
carry the same data bit, so beat order within a line is checked by the
directory's assertions rather than by data. Errors, poison, flushes, way
lockout and BIST are left out.

Each rule below was set false once in a copy of the model, and each gave the
counterexample shown.

=========================  ================================================  ========================================================
rule                       meaning                                           counterexample with the rule false
=========================  ================================================  ========================================================
VICTIM_BEFORE_REQUEST      the miss request is sent only after both beats    Cache 0 evicts its M line, and its store miss request
                           of a dirty victim have been taken                 reaches the directory between the two victim beats. The
                                                                             fill makes cache 0 the owner, then victim beat 1 arrives
                                                                             and the directory records the line as written back.
SNOOP_AFTER_VICTIM         a snoop waits until the victim buffer's beats     Cache 0 evicts its M line and sends beat 0. A snoop for
                           have been taken                                   cache 1's miss finds the line I and is acknowledged
                                                                             clean, then the write-back arrives from a cache the
                                                                             directory no longer counts as owner.
ACK_AFTER_DATA             the dirty acknowledge follows both snoop beats    A snoop hits cache 0's M line and the acknowledge with
                                                                             dirty 1 is taken before the snoop data.
SNOOP_HELD_IN_FILL         no snoop is taken between the two fill beats      Cache 1 takes fill beat 0, takes a snoop and answers it
                                                                             from state I, then installs the line as E after the
                                                                             directory has recorded it as gone.
DIR_SNOOP_AFTER_FILL       the directory sends no snoop to a cache before    The directory sends the fill and then a snoop for the
                           that cache has taken its fill's first beat        other cache's request. Cache 0 takes the snoop first,
                                                                             answers it from I and then installs the line as E.
=========================  ================================================  ========================================================

The directory is the other party of these rules, and the cache relies on it
for the following.

* The directory takes victim beats at any time, also while it waits for an
  acknowledge from the same cache. A write-back that crosses a snoop is taken
  as the line's data, and the acknowledge that follows it says dirty 0,
  because the cache answers the snoop only after its victim beats are taken.
* A write-back ends the cache's ownership when its second beat is taken.
* The directory sends a cache no snoop for a line between sending its fill and
  seeing its first fill beat taken. After that the cache holds the snoop until
  the second beat is written and answers from the new state.
* Both fill beats carry the same grant.

Load/store pipeline
-------------------

The model advances the whole pipeline at each rising edge of ``clk``, as in
the pipeline table of the architecture. A store gets a buffer entry at edge 1,
tags and data are read at edge 2, the tag compare, the syndrome check and the
merge of buffered bytes happen in cycle 3, and the response is registered at
edge 4. A word with a nonzero syndrome goes to the corrector and is answered
at edge 7, when the corrected word is written back. At every edge the model
may also write one store-buffer entry into the array, and the checker tries
every choice that the rules below allow.

The sizes are one set and one way, so a miss always replaces the resident
line, two lines (line 0 is loaded, stored and snooped, line 1 is only loaded),
two words in the two banks, two byte lanes of one bit, a store buffer of two
entries and one flipped bit at any time in the even word. Each store changes
every byte it writes, which keeps two data values per lane enough to tell the
latest store from an older one. Stores write lane 0 or the full word.

An entry holds set, way, word, byte enables and data. A later access matches
it on set, way and word. A store is answered at edge 4 (edge 7 when corrected).
Its unwritten bytes are then filled from the word it read, with the older
entries of that word merged over it, or, when an older entry of the same word
is still waiting, its bytes are merged into that entry and its own entry is
freed. Only answered entries drain, and entries of one word drain in age
order.

The checks are the following. Every load returns the bytes of the latest older
store over the array's word. Final responses come in the order of acceptance.
A store is answered only on an E or M line, and a drain writes only into the
line its store was for. The resident line with its answered entries, and
memory for a line not held dirty, hold every answered store. Snoop data,
write-backs and fills hold every answered store. A fill never targets a way
with entries pending. For deadlock, every state is run forward with the port
idle, the oldest ready entry drained at each edge and the fill granted at
once, and it must come to rest (nothing outstanding, the buffer empty, no
miss) within 40 edges. Rumur's own liveness search was too slow at this size.
With drains disabled in a copy, this check failed on the first store.

Each rule below is a constant, true in the design, and was set false once in
a copy of the model. The switch runs turn the idle check off, so that each
trace ends at the failing edge. Every trace starts with the miss that fills
line 0, which is left out here.

======================  ==============================================  ==============================================================
rule                    meaning                                         counterexample with the rule false
======================  ==============================================  ==============================================================
LOAD_OLDER_ONLY         a load takes buffered bytes only from older     Store to word 0, two loads of word 0, then another store to
                        stores                                          word 0. The second load merges in cycle 3 the entry that the
                                                                        younger store got one edge before, and returns its byte.
MERGE_AFTER_CHECK       a store merges into an older entry only when    Store, load, load, store, all to word 0. The second store
                        it is answered                                  merges into the first one's entry at edge 1, so the loads
                                                                        between them would see it (the line invariant fails first).
DRAIN_HOLD              no drain to a word from the edge an access      Store to word 0, two loads of word 1, then a load of word 0.
                        reads it until its syndrome is clean or its     The load reads the array at edge 2, the entry drains at edge
                        write-back is done                              3 and is gone from the merge in cycle 3, and the load returns
                                                                        the old byte.
DRAIN_OTHER_BANK        a drain never takes the bank that the access    A load of word 0 reads the even bank at the edge where the
                        in cycle 1 reads                                store entry of word 0 is written into it. The read data is
                                                                        invalid and the load returns it.
REPLAY_CANCELS_YOUNGER  accesses behind a replay are cancelled and      A load of word 0 hits the flipped bit and goes to the
                        run again in order                              corrector. The store and load behind it are answered at their
                                                                        edge 4, ahead of the load's answer at edge 7.
MERGE_AT_CORRECTION     buffered bytes are merged over the corrected    A store to word 0 is waiting in the buffer, and a load of
                        word at edge 7                                  word 0 finds the flipped bit. The corrected word is returned
                                                                        without the store's byte.
SNOOP_DRAINS_FIRST      a snoop of a line waits until the line's        A store to word 0 of the M line is waiting, and a downgrade
                        entries have drained                            snoop reads the line. The snoop data lacks the store.
VICTIM_DRAINS_FIRST     a victim read waits until the line's entries    A full-word store to word 0 is waiting, and a load of line 1
                        have drained                                    misses. The victim read writes back line 0 without the store.
CORRECT_BEFORE_SEND     snoop and victim data go through the corrector  The even word of an M line takes the upset, and a snoop sends
                                                                        it uncorrected.
======================  ==============================================  ==============================================================

The model leaves out the following, each to keep the run inside five minutes
or because another model or the testbench covers it.

* Tag upsets and their replay (the 12-cycle case), uncorrectable errors and
  poison. The single upset falls in the even word. An upset of the odd word
  is the same case with the banks exchanged.
* More than one set or way. Victim choice, way lockout, flushes and BIST are
  not modelled.
* A snoop, a victim read and a fill are each one step between two edges, taken
  at any moment their conditions hold. The cycles between a snoop's tag lookup
  and its tag write are therefore not modelled. The design must not let a
  port access read the tag in those cycles.
* A line is two words, so a fill is one beat.
* The tag write of a store to an E line takes no lookup cycle here.
* Stores to line 1, snoops of line 1, stores that write lane 1 alone, stores
  with no byte enable, and loads of word 1 of line 1.
* Throughput. The model allows every stall, and the rate is measured by the
  testbench.

What the model found and what had to be decided
-----------------------------------------------

These are the rules the RTL follows beyond the architecture's text.

* ``ls_req_ready`` is low while a miss is outstanding, while an access is in
  the corrector, while cancelled accesses wait to run again, and while no
  store-buffer entry is free. The last one also stops loads. A stream of
  partial stores to one bank leaves that bank no cycle for drains, so the
  buffer fills and the port stalls until entries drain. Only full-word stores
  keep one access per cycle in one bank.
* A replay cancels up to three accesses (those accepted at the three edges
  after the replayed one), and a miss cancels itself and three more, so the
  replay control holds four accesses in order. Cancelled accesses run again
  ahead of any new access, one per cycle.
* A store's entry drains only after the store is answered, since a cancelled
  store must leave no trace. The merge of a younger store into an older
  entry is made at the younger store's answer and never into the entry that
  drains at that edge.
* A partial store's unwritten bytes come from the word it read with the older
  entries of that word merged over it. Filling them from the array alone
  would let the younger entry undo an older one when both drain.
* The drain hold covers loads and partial stores from their read at edge 2
  until their answer at edge 4, or until the write-back at edge 7 after a
  replay. Full-word stores read no data and hold nothing.
* A snoop need not wait for the accesses in flight. A store already holds an
  entry from edge 1, so the rule that the line's entries drain first also
  waits for every store in flight. A first version let the snoop wait for an
  empty pipeline. With the snoop served at any edge instead, the model found
  no error, so that wait was dropped.
* The rule that a fill never targets a way with entries pending held in every
  state without its own stall. Answered entries exist only for the resident
  M line, and the victim read and the snoop drain them first. The RTL keeps
  the check as an assertion.
* A corrected word is written back at edge 7 even if a snoop has invalidated
  the line meanwhile. No fill can reach that way before the write-back, so it
  is harmless.

Testbench cases
---------------

Each counterexample above is a directed case in the top-level testbench.

* Evict a dirty line and miss at once; the miss request waits for both victim beats.
* Snoop a line whose write-back is in the victim buffer; beats first, then ack with dirty 0.
* Snoop an M line; both snoop beats come before the dirty acknowledge.
* Snoop between the two fill beats of the same line; answered from the new state.
* Snoop sent right after a fill to the same cache; answered after the fill is installed.
* Store then loads then a store to one word, back to back; loads see only the older store.
* Store, load, load, store to one word, back to back; loads see only the first store.
* Store then load of one word three cycles apart; load returns the store's bytes.
* Store to the even word, then back-to-back loads of the even word; load data correct while the entry drains.
* Injected error on a load followed by a store and a load; responses in order, replay set on cycle 4.
* Store, then a load of the same word with an injected error; the corrected response holds the store.
* Store, then a downgrade snoop of its line in the next cycles; snoop data holds the store.
* Store, then a miss that evicts its line; write-back holds the store.
* Injected error in an M line, then a snoop; snoop data is corrected and ``bus_vic_poison`` stays low.
