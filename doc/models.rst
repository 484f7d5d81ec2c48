=================
Protocol Models
=================

The ordering and replay rules of the filter are checked by two Murphi models.
The message model
(``model/tdf_messages.m``) follows whole transfers between the host, the
ingress pipeline, the tracker, two slices and the memory fabric. The pipeline
model (``model/tdf_slice_pipeline.m``) follows one slice cycle by cycle, from
its input queue through stages 7 to 10, with its tag array, miss tracker and
the fill port. Both are checked exhaustively by Rumur, at the smallest sizes
at which requests collide on one stream, page, line, set and miss entry.

1 Runs
======

``make model`` calls ``make -C model model``, which builds both verifiers and
runs them on 4 threads. A run passes only when it ends within 300 s with no
error. Rumur comes from the Debian package ``rumur``, and its C output is
compiled with ``cc -O2 -mcx16``. ``make -C model faults`` builds each model
once for every planted fault (section 5) and passes only when the checker
reports an error in each. The results below were measured by ``make model``
on the model files of commit ``ac90312`` (Rumur 2025.02.02, 4 threads).

=========================  ===============  ==========  ========  ===============
Run                        States           Rules       Time      Result
=========================  ===============  ==========  ========  ===============
message model              3,589,685        13,120,917  40 s      no error
pipeline model             8,077,060        22,616,710  98 s      no error
=========================  ===============  ==========  ========  ===============

The message model runs Rumur's deadlock check (no enabled rule) and proves
the liveness property that every transfer can still leave on egress. The
pipeline model runs the stuttering deadlock check, because an empty cycle is
always enabled there. Its liveness proof did not finish within the time
limit, so lost verdicts are caught by the deadlock check instead (section 3.3).

2 Message model
===============

2.1 Contents
------------

The host issues requests, ``CTX_WRITE``, ``LOCK_SET`` and ``PAGE_INV`` in any
order. Before each ``PAGE_INV`` it rewrites the table entry of one page in
memory, and the invalidation then covers that page (4 KB) or every page
(large). Stage 4 reads the context, rejects a request whose stream is not in
RUN, holds a lock-state change until no older request of the stream is in the
tracker, and dispatches requests and invalidations. Each slice takes its jobs
in order, looks up its cached entries, joins or sends fills, marks fills on an
invalidation and installs completed fills. The fabric reads the table line at
any time after the request and answers in any order, with or without
``fill_rsp_error``. A reset clears the filter at any point, and every fill
still outstanding then is answered afterwards.

The sizes of the model are listed below.

====================  =======  ===========================================
Item                  Size     Note
====================  =======  ===========================================
streams               1        context is lock state and a 1-bit domain
slices                2        slice 0 holds pages 0 and 2, slice 1 page 1
table lines           1        all three pages share one line
miss entries          2        per slice
ingress depth         1        stages 1 to 3 as one register
tracker entries       3        ring with head pointer
slice job queue       2        per slice
transfers per run     4        the host stops after four
resets per run        1
table values          2        the entry's domain matches the stream or not
====================  =======  ===========================================

2.2 Checks
----------

Each transfer carries checker fields that the design never reads: the context
after every configuration packet ahead of it, the set of table values that it
may see, and the number of older transfers not yet on egress. A request may
see the table value current when it entered and every value written while it
is in flight, but never one that an invalidation ahead of it removed. The
checks are listed below.

=============  ==============================================================
Property       Check
=============  ==============================================================
ownership      a lock-state change writes the context only when no older
               request of its stream is in the tracker
ownership      a verdict uses a table value that the request may see
data           stage 4 reads exactly the context that the host had set when
               the request entered, and the verdict follows from it
order          the transfer leaving on egress has no older transfer in flight
messages       a verdict for an entry that expects none, a fill response for
               a miss entry that is not waiting, a fill request on a tag still
               outstanding, or a pre-reset response reaching a running slice
               is an error
deadlock       no reachable state without an enabled rule, and from every
               state the filter can drain (liveness)
=============  ==============================================================

2.3 Omissions
-------------

The model leaves out the context forwarding and the bubble at stages 2 and 3,
which are cycle-level hazards of the top, and ``ERR_INJECT``, reasons 1, 4, 5,
6 and 12, the requester range and the permission bits. Credits and the fill
request port are left out, egress is always ready eventually, and a
``PAGE_INV`` enters both slice queues in one step. The reset reaches every
level at once, and the 200-cycle response bound against the 256-cycle
initialization is reduced to one rule: a slice leaves initialization only when
no response to a request from before the reset is outstanding.

3 Pipeline model
================

3.1 Contents
------------

One rule is one clock cycle. In each cycle the environment may dispatch one
transfer, answer one fill and arm one error injection, and every stage then
moves together. The stages are modelled as listed below.

=======  ===================================================================
Stage    Work in the model
=======  ===================================================================
6        input queue, a credit returned when a transfer leaves for stage 7
7        one access per cycle, in this order: the write slot of the install
         or invalidation in stage 9, a re-entry, the queue head. A request
         enters only when a miss entry can be reserved for it, and no read
         enters while its set is held.
8        held set: an install or invalidation here blocks reads of its set
9        write slot: the install or invalidation writes its set back
10       verdict of a hit, a re-entry or the last set of an invalidation,
         release of a hit's reservation, miss entry allocation and join
=======  ===================================================================

An install reads its set at stage 7, chooses the way from that read in the
order of the interface (TDISP Security Filter Interface, section 5.3), and
writes the whole set back two cycles later. An invalidation reads and writes
its set in the same way, and a large one walks both sets. It marks the fills
of its line at its first read. A request that hits a way whose entry has an
uncorrectable error misses and records the way. An injection sets the tag
parity error or the double data error of the next install. The fabric answers
with or without ``fill_rsp_error``, and with the old entry of a page whose
table entry was written after the fill request.

The sizes of the model are listed below.

====================  =======  ===========================================
Item                  Size     Note
====================  =======  ===========================================
sets                  2        the two pages of a line lie in both sets
ways                  2
tags                  3        three lines in set 0, line 0 in set 1
miss entries          2
input queue           1        credit returned in the same cycle
transfers in flight   3
transfers per run     4        then the run drains and starts again
error injections      1        tag parity or double data error
table values          2        per page, flipped before each invalidation
====================  =======  ===========================================

3.2 Checks
----------

The checks are listed below.

=============  ==============================================================
Property       Check
=============  ==============================================================
tags           no set holds one tag in two valid ways with good parity
install        the set that a write slot writes back equals the set as it
               was read, so no write undoes another
ownership      a verdict uses a table value that the request may see, as in
               the message model
verdicts       a verdict for a transfer that has none outstanding is an error
reservation    reserved and used miss entries never exceed the entries
miss tracker   a waiting entry always has a fill outstanding under its leader
deadlock       no state with work left in which every cycle changes nothing
=============  ==============================================================

3.3 Omissions
-------------

The four-edge credit loop, the 4-entry queue and the fill request credits are
left out. With two miss entries the two fill credits never limit. Single-bit
errors are left out because their correction is invisible, and so are the
page size field, initialization and reset. A large invalidation is offered
only after a table write to page 3, the page that its walk reaches last. A
transfer that never gets its verdict shows as a deadlock once the run has no
transfers left, because a run starts again only after every verdict.

4 Findings
==========

4.1 Join in the cycle of the response
-------------------------------------

The interface lets a miss join a fill whose response has not yet reached the
slice (TDISP Security Filter Interface, section 5.2). It does not say what
happens when the join and the response fall in one cycle. If the join reads
the miss table before the response is taken and the response completes only
the entries that were waiting at the start of the cycle, the joining entry
waits for a response that has already gone. The trace is as follows:

#. Request A to page 0 misses and sends a fill on entry 0.
#. Request B to page 0 follows two cycles behind A and misses.
#. The response for entry 0 arrives in the cycle in which B reaches stage 10.
#. B joins entry 0's fill, entry 0 completes, and B never gets a verdict.

The model uses the rule that a fill whose response is taken in a cycle cannot
be joined in that cycle, so the miss sends a fill of its own. Fault 3 restores
the first reading and fails. The testbench case ``join_at_response`` of the
``miss_storm`` run now reproduces this trace at the ports (Verification Plan,
section 2.1).

4.2 Join in the cycle of an invalidation mark
---------------------------------------------

A fill is marked by marking its waiting entries. An entry allocated at stage
10 in the cycle in which an invalidation marks its line at stage 7 joins an
unmarked fill but misses the mark, and later installs an entry that the
invalidation removed. The trace is as follows:

#. Request A to page 3 (line 0, set 1) misses and sends a fill on entry 0.
#. Request B to page 0 (line 0, set 0) follows two cycles behind A.
#. The host writes the table entry of page 0 and sends a 4 KB ``PAGE_INV``
   of page 0.
#. The invalidation reads set 0 and marks entry 0 in the cycle in which B
   joins entry 0's fill at stage 10. B's entry is not marked.
#. The fill returns the old entry of page 0, read before the table write.
   B takes its verdict from it, which is allowed, and installs it into set 0
   after the invalidation's write.
#. Request C to page 0, sent after the invalidation, hits the old entry.

The model uses the rule that an entry allocated in the cycle in which an
invalidation marks its line is marked as well. Fault 4 restores the first
reading and fails on request C. The testbench case ``join_at_mark`` of the
``invalidate`` run now reproduces this trace at the ports, together with the
same race for a miss that allocates the fill (Verification Plan, section 2.1).

4.3 Second fill of a line
-------------------------

The plan says that a request that read its set just before an install of its
line does not allocate a second fill, while the interface gives such a miss a
fill of its own (TDISP Security Filter Interface, section 10). The model
follows the interface. The second install finds the tag already present and
writes nothing, so no set holds one tag twice.

5 Planted faults
================

Each model was run once with each fault below, to show that its checks catch
it. Faults 3 and 4 of the pipeline model are the first reading of the
interface in section 4, and faults 5 and 6 of the message model concern
refused context writes (section 7). The states are those explored before the
first error by ``make -C model faults`` on the model files of section 1, and
they vary with the thread schedule. The results are listed below.

=========  =====  ===========================================  =========  ===================================================
Model      Fault  Change                                       States     Error reported
=========  =====  ===========================================  =========  ===================================================
message    1      lock-state change does not wait              77         lock-state change made before an older request
                                                                          left
message    2      invalidation marks only fills of its own     590,093    verdict taken from an entry that an older
                  page                                                    invalidation removed
message    3      slice leaves initialization with pre-reset   14,811     fill response from before the reset reached a miss
                  fills outstanding                                       entry
message    4      miss joins a fill whose response has         15,538     miss entry waits on an outstanding fill
                  arrived
message    5      refused context write still writes           22         configuration packet left a context other than
                                                                          the host's
message    6      refused context write does not wait          158        lock-state change made before an older request
                                                                          left
pipeline   1      install and invalidation do not hold their   113,305    install or invalidation undoes another write to
                  set                                                     its set
pipeline   2      miss joins a fill whose response has         2,590      waiting entry has an outstanding fill
                  arrived
pipeline   3      join and response in one cycle, first        42,415     waiting entry has an outstanding fill
                  reading
pipeline   4      join and mark in one cycle, first reading    3,100,685  request used an entry that an older invalidation
                                                                          removed
=========  =====  ===========================================  =========  ===================================================

6 Decisions
===========

The interface leaves the points below open. The models take them as stated,
and the RTL must do the same or show that its choice is equivalent.

* The write slot of an install or invalidation comes two cycles after its
  read slot, and the set is held while the operation is in stage 8.
* An invalidation marks fills at its first stage-7 read. A large one marks
  every line at the read of its first set.
* A re-entry checks its mark at its read slot. An install already past that
  read when a mark arrives still writes, which is safe because the
  invalidation cannot read that set before the write and then removes it.
* A re-entry that installs nothing (marked, or after ``fill_rsp_error``)
  still takes a stage-7 slot and waits for a held set.
* An entry freed at stage 10 can be reserved from the next cycle.
* An invalidation clears only valid ways with good parity. A way with a tag
  parity error can never hit and is the victim of the next install.
* In victim rule 2 of the interface, the failing way "still holds the tag"
  when it is valid and its tag is equal, whatever its parity.
* An invalidation of a page in one slice marks the fills of that line in every
  slice, because the line holds the covered page.
* An error injection applies to the next install after it is armed.

7 Refused context writes
========================

The message model refuses a ``CTX_WRITE`` to a valid, readable context in
CONFIG_LOCKED or RUN (TDISP Security Filter Interface, section 4.2). Its lock
state has a third value, UNLOCKED, which stands for every word that a write
may replace (CONFIG_UNLOCKED, ERROR, invalid or read with an uncorrectable
error), and a context after reset is UNLOCKED. The host's copy of the
context follows refusals, every configuration packet carries the context
that it must leave, and stage 4 checks it. A refused write passes through
the same stage-4 rule as every lock-state change, so it waits for the older
requests of its stream, and it writes nothing. Faults 5 and 6 (section 5)
are a refused write that still writes and one that does not wait.

The model checks a refusal only through the context it leaves, not through
reason 13, and it folds ERROR, invalid and uncorrectable words into
UNLOCKED, so the refusal of a ``LOCK_SET`` with reason 6 stays out. Fault 6
is caught by the assertion inside the stage-4 rule itself. A running stream
needs two of the four transfers to be configured again, so without a reset
only two transfers remain after it. With an ingress depth of one, a
configuration packet never queues behind a waiting one.
