=======================================
TDISP Security Filter Interface
=======================================

The filter checks every transfer of one x16 root-port group on its way to the
memory fabric. Each ingress transfer gives exactly one egress transfer, in
ingress order. A request leaves unchanged with a clear reject flag when its
stream and its target page allow it, and with the reject flag and a reason
otherwise. A configuration packet leaves as an acknowledgement once it has
taken effect. This document defines the ports, the header and table formats,
the ordering rules and the resets of the top level ``tdf_top`` and of the
partition ``tdf_slice``, fully enough to verify both from their ports.

All ports are synchronous to the rising edge of ``clk``. A transfer on a
valid/ready channel takes place at an edge where both are high.

1 Top-level ports
=================

1.1 Port list
-------------

The ports of ``tdf_top`` are listed below. Delays are the budgets of the
functional mode, counted from the mean clock arrival at the registers.

===================  =====  =====  ==========================================
Port                 Dir    Width  Function
===================  =====  =====  ==========================================
``clk``              in     1      clock, 1.06 GHz (941 ps)
``rst_n``            in     1      synchronous reset, active low
``ingress_valid``    in     1      ingress header valid
``ingress_header``   in     160    ingress header (section 2)
``ingress_ready``    out    1      ingress header accepted
``egress_valid``     out    1      egress header valid
``egress_header``    out    160    header, equal to the ingress header
``egress_reject``    out    32     reject report (section 2.5)
``egress_ready``     in     1      egress header taken
``fill_req_valid``   out    1      fill request valid
``fill_req_data``    out    64     fill request (section 3.1)
``fill_req_ready``   in     1      fill request taken
``fill_rsp_valid``   in     1      fill response valid, never stalled
``fill_rsp_tag``     in     7      tag of the request being answered
``fill_rsp_error``   in     1      the table line could not be read
``fill_rsp_data``    in     256    the 32-byte table line
``scan_en``          in     1      scan shift enable
``scan_in``          in     20     scan chain inputs
``scan_out``         out    20     scan chain outputs
===================  =====  =====  ==========================================

The input and output delays of each group are given below. Every input is
driven by ``BUFx4_ASAP7_75t_R`` and every output drives 3 fF.

=====================  =================  ===========
Group                  Mode               Delay (ps)
=====================  =================  ===========
``ingress_*``          func               420
``egress_*``           func               380
``fill_*``             func               470
``rst_n``              func, shift        470
``scan_*``             shift              4000
=====================  =================  ===========

1.2 Channel rules
-----------------

The ingress, egress and fill request channels use valid/ready. Once a sender
raises valid it holds valid and its data unchanged until the transfer. A
receiver may raise or lower ready in any cycle. ``ingress_ready`` and
``egress_valid`` are low in every cycle in which the logic behind them is in
reset or initializing (section 6). The filter holds at most 72 transfers that
it has taken and not delivered.

The fill response has no ready. The memory fabric may return a response in any
cycle, and the filter takes every response.

2 Header and reject report
==========================

2.1 Header fields
-----------------

The fields of the 160-bit header are listed below. The filter reads the low 80
bits and passes every bit to egress unchanged.

=============  ==========  ====================================================
Bits           Field       Meaning
=============  ==========  ====================================================
3:0            opcode      section 2.2
11:4           stream      IDE stream index, selects one of 256 contexts
27:12          requester   requester ID (bus, device, function)
79:28          address     52-bit address; the page number is bits 51:12 of it
159:80         payload     request attributes, or the configuration payload
=============  ==========  ====================================================

The page number is 40 bits wide. Its bits 1:0 select the slice, bits 9:2 the
set inside the slice and bits 39:10 the tag. The table line of a page is page
bits 39:3, so one 32-byte line holds the entries of eight consecutive pages,
two of them in each slice.

2.2 Opcodes
-----------

The opcodes are listed below. Requests carry a request type, and each type has
one bit in the context's allowed-types field and one bit in the ownership
entry's permission field, both at the position of the type.

=======  ==============  ========================================================
Code     Name            Kind
=======  ==============  ========================================================
0        ``MEM_RD``      request, type 0, memory read
1        ``MEM_WR``      request, type 1, memory write
2        ``ATOMIC``      request, type 2, atomic operation
3        ``ATS_REQ``     request, type 3, address translation request
4        ``PAGE_REQ``    request, type 4, page request message
5        ``DMWR``        request, type 5, deferrable memory write
8        ``CTX_WRITE``   configuration, write one stream context
9        ``LOCK_SET``    configuration, change the lock state of one stream
10       ``PAGE_INV``    configuration, invalidate cached ownership entries
11       ``ERR_INJECT``  configuration, arm a one-shot error injection
other    reserved        rejected with reason 1
=======  ==============  ========================================================

Configuration packets reach the ingress channel only from the host security
engine. The root ports must never forward a device's transfer with a
configuration opcode. This is a requirement on the integration.

2.3 Configuration payloads
--------------------------

The payload fields of the configuration packets are given below, in header
bits. A configuration packet uses the header's stream field where it names a
stream, and the address field where it names a page.

=============  ==========  ============================================================
Opcode         Bits        Field
=============  ==========  ============================================================
CTX_WRITE      136:80      the new 57-bit context, in the layout of section 4.1
LOCK_SET       81:80       the new lock state
PAGE_INV       81:80       page size: 0 4 KB, 1 2 MB, 2 1 GB, 3 every page
ERR_INJECT     82:80       injection kind (section 7)
=============  ==========  ============================================================

2.4 Checks and reasons
----------------------

A request passes when every check below holds. The first check that fails, in
the order of the table, gives the reason code.

======  =======================  ===========================================================
Code    Reason                   Check
======  =======================  ===========================================================
0       none                     the request passed, or the configuration packet took effect
1       bad opcode               the opcode is one of the table in section 2.2
6       context error            the stream's context word has no uncorrectable error
2       context invalid          the context's valid bit is set
3       not running              the context's lock state is RUN
4       type not allowed         the allowed-types bit of the request type is set
5       requester out of range   base <= requester ID <= limit, unsigned
7       page not assigned        the ownership entry's assigned bit is set
8       page not validated       the ownership entry's validated bit is set
9       domain mismatch          the entry's domain ID equals the context's domain ID
10      permission denied        the entry's permission bit of the request type is set
11      fill error               the table line was read without ``fill_rsp_error``
12      tracker error            the parked header had no uncorrectable error
13      context locked           a ``CTX_WRITE`` finds no readable, valid context in
                                 CONFIG_LOCKED or RUN (section 4.2)
======  =======================  ===========================================================

Checks 1 to 6 and 13 are made at the top level, 7 to 11 in the slice, and 12
at egress.
A request that fails a top-level check is never sent to a slice. Reason 12
replaces any other reason. With reason 12 the egress header is the corrupted
parked word as read, and the reject flag is set.

A ``LOCK_SET`` whose stream context has an uncorrectable error is refused with
reason 6 and writes nothing. A ``CTX_WRITE`` to a valid context in
CONFIG_LOCKED or RUN is refused with reason 13 and writes nothing (section
4.2). Every other configuration packet takes effect and is acknowledged with
reason 0, apart from a reserved ``ERR_INJECT`` kind, which is refused with
reason 1. Reason 12 changes only the acknowledgement of a configuration
packet, except for an ``ERR_INJECT`` of kind 4 to 7 (section 7).

2.5 Reject report
-----------------

The reject report accompanies every egress header. Its fields are listed below.

=======  ==============  ===================================================
Bits     Field           Meaning
=======  ==============  ===================================================
0        reject          the request is refused, or the configuration packet
                         was refused
1        acknowledge     the transfer is a configuration packet
5:2      reason          reason code of section 2.4
7:6      slice           page bits 1:0 of the header
15:8     stream          stream index of the header
31:16    requester       requester ID of the header
=======  ==============  ===================================================

Reject is set exactly when the reason is not 0.

3 Fill port
===========

3.1 Fill request
----------------

The fill request asks the memory fabric for one 32-byte line of the ownership
table. The table holds one 32-bit entry for each 4 KB page, at entry index
equal to the page number. The fabric adds the table's base address. The
request fields are listed below.

=======  ============  =======================================================
Bits     Field         Meaning
=======  ============  =======================================================
36:0     line          table line, page bits 39:3
41:37    entry         miss-tracker entry of the requesting slice
43:42    slice         requesting slice
63:44    reserved        driven 0
=======  ============  =======================================================

The tag of the request is bits 43:37, so each tag names one slice's miss
entry.

3.2 Fill response
-----------------

A response gives the line for one earlier request, named by ``fill_rsp_tag``.
Word k of ``fill_rsp_data`` (bits 32k+31 to 32k) is the entry of the page whose
low three bits are k. With ``fill_rsp_error`` high the data is ignored, every
request waiting for the line is rejected with reason 11 and nothing is cached.

The memory fabric must meet these rules:

* Every request is answered exactly once, within 200 cycles of the edge at
  which the request was taken.
* A response never carries a tag that has no request outstanding.
* Responses may return in any order.

3.3 Ownership entry
-------------------

The 32-bit table entry is laid out as below.

=======  ==============  ===================================================
Bits     Field           Meaning
=======  ==============  ===================================================
15:0     domain          trusted-domain ID that owns the page
16       assigned        the page is assigned to a trusted domain
17       validated       the assignment has been validated
19:18    page size       0 4 KB, 1 2 MB, 2 1 GB, 3 reserved
25:20    permissions     bit t permits request type t
31:26    reserved        ignored
=======  ==============  ===================================================

The page size does not change which entry is read, because the table holds an
entry for every 4 KB page of a large page. It matters only to invalidation
(section 5.4).

4 Stream contexts
=================

4.1 Context word
----------------

Each of the 256 streams has one context word of 57 bits, stored with 7 SEC-DED
check bits. Its fields are listed below.

=======  ==============  ===================================================
Bits     Field           Meaning
=======  ==============  ===================================================
0        valid           the stream is configured
2:1      lock state      0 CONFIG_UNLOCKED, 1 CONFIG_LOCKED, 2 RUN, 3 ERROR
18:3     domain          trusted-domain ID of the stream
34:19    base            lowest requester ID allowed
50:35    limit           highest requester ID allowed
56:51    allowed types   bit t allows request type t
=======  ==============  ===================================================

After reset every context is all zeros, so every stream is invalid until a
``CTX_WRITE`` gives it a context.

4.2 Context writes and lock changes
-----------------------------------

``CTX_WRITE``   replaces the whole context word, lock state included, and
``LOCK_SET`` replaces the lock state and keeps the other fields. Both are
lock-state changes for the purpose of this section, even when the new state
equals the old one. A ``LOCK_SET`` refused with reason 6 is not one and does
not wait.

A ``CTX_WRITE`` is refused when the context word that it would replace is
valid, has no uncorrectable error and is in CONFIG_LOCKED or RUN. It writes
nothing and is acknowledged with reason 13. A ``CTX_WRITE`` to a context that
is invalid, in CONFIG_UNLOCKED or ERROR, or read with an uncorrectable error
takes effect, so a write still repairs a broken context (section 7). To
configure a locked or running stream again, the host first sends ``LOCK_SET``
to CONFIG_UNLOCKED. A refused ``CTX_WRITE`` leaves an armed context injection
armed for the next ``CTX_WRITE`` or ``LOCK_SET`` that writes the context.

A lock-state change, refused ``CTX_WRITE`` included, waits until every older
request of its stream has left on egress. It is decided on the context word
that is current at that point, after single-bit correction, which is the word
that the last lock-state change of its stream ahead of it left. It then
writes the context, unless it is refused, and is acknowledged. Every transfer
that entered after it sees the word that it leaves. Transfers of other streams that entered
after it wait behind it as well, because the ingress pipeline is in order.
Older requests are checked against the word that was current when they were
checked, even if they leave after the change was made. The wait can be seen at
the fill port: no transfer that entered after a waiting lock-state change
reaches a slice, so none makes a fill request, before every older request of
the change's stream has left on egress.

5 Ownership cache
=================

5.1 Organisation
----------------

Each slice caches ownership entries of the pages whose bits 1:0 equal its
index, in 256 sets of 4 ways. A way holds a 30-bit tag, a valid bit and even
parity over tag and valid, and a 26-bit entry (bits 25:0 of the table entry)
with 6 SEC-DED check bits. The cache is not visible at the ports, apart from
the fill requests that it makes and the timing of verdicts.

5.2 Lookup and miss
-------------------

A request hits when a way of its set is valid, has good parity and holds its
tag, and the entry read from that way has no uncorrectable error. A single-bit
error in the entry is corrected and counts as a hit.

Any other request misses and takes an entry of the slice's miss tracker, of
which there are ``MISS_ENTRIES`` (24). A miss joins the outstanding fill of its
table line if there is one whose response has not yet reached the slice and
which no invalidation has marked. Otherwise it sends a fill request of its own. A fill whose response reaches
the slice in the same cycle as the miss counts as answered, so the miss sends
its own fill request. Misses to one line in consecutive cycles send one fill
request. When the
response arrives, each entry waiting for it keeps the 32-bit entry of its own
page, and the request takes its verdict from that entry.

A slice takes a new request into its lookup only when a miss entry is free for
it, so its pipeline never stalls behind a full miss tracker. More misses than
entries wait in the slice's input queue, and the requests behind them wait too.

5.3 Install
-----------

A fill that no invalidation has marked and that has no error is written into
the cache for each page that a waiting request missed on. The install reads
the set afresh and writes it back with one way changed, and no other access
reads or writes that set between the install's read and its write. The way is
chosen from the fresh read, in this order:

1. none, if a way other than the recorded failing way is valid, has good parity
   and holds the tag (the entry is already cached);
2. the way that gave an uncorrectable entry error on this miss, if it still
   holds the tag;
3. the lowest way with a tag parity error;
4. the lowest invalid way;
5. a pseudo-random way.

The other ways are written back as read, so a set never holds one tag in two
valid ways with good parity, and no install undoes another install or an
invalidation.

5.4 Invalidation
----------------

``PAGE_INV``    is sent to all four slices, in order with the requests that each
receives. It removes from every slice each cached entry whose page is covered,
and it is acknowledged once all four slices have finished. Every entry whose
page is not covered stays cached, so a later request to it hits without a fill
request. The pages covered by
each size are listed below.

=====  ==========  ===================================
Size   Covers      Page bits compared
=====  ==========  ===================================
0      4 KB        39:0
1      2 MB        39:9
2      1 GB        39:18
3      all pages   none
=====  ==========  ===================================

An invalidation also marks every fill whose table line holds a covered page,
whether its response is outstanding or has arrived and waits to be installed.
A marked fill is never installed. Requests that joined it before the
invalidation still take their verdicts from it, and no request that arrives
after the invalidation joins it. A miss that joins or allocates a fill of a
covered line in the cycle in which the invalidation marks fills is marked
with them. A fill allocated after the invalidation has marked fills is
installed, even for a miss ahead of it, so its page can be cached after the
acknowledgement, from a line read after the invalidation.

A 4 KB invalidation reads and writes its one set. The other sizes walk all 256
sets of each slice, one set at a time. A large invalidation holds stage 7 of
each slice for three cycles a set (769 cycles). A fill that returns meanwhile
is installed when it ends, ahead of any later invalidation. Like an install,
the invalidation excludes every other access to a set between its read and
its write.

5.5 Ordering inside a slice
---------------------------

Verdicts of one slice may leave in any order, because the tracker at the top
restores ingress order. Each request gets exactly one verdict. A request that
enters a slice after an install or an invalidation of its set sees that write.

6 Resets
========

6.1 Reset behaviour
-------------------

``rst_n`` is the only reset. It is synchronous and active low, and it must be
low for at least 4 cycles. The top level registers it twice and each slice once
more, so the logic enters and leaves reset 2 cycles (top) or 3 cycles (slices)
after the port.

A reset drops every transfer that the filter has taken and not yet delivered,
including transfers taken in the two cycles before the reset reaches the logic,
and every outstanding fill request. Contexts and cached entries are cleared.
A reset also disarms every error injection.

6.2 Initialization
------------------

After reset the top level writes all 256 contexts to zero, which takes 256
cycles, and each slice clears its 256 tag sets, which takes 256 cycles. The
first ingress transfer is taken no earlier than the end of both, and
``ingress_ready`` stays low until then.

A slice drops every fill response until its initialization has ended, and
sends no fill request before then. Because a slice takes more than 200 cycles
to initialize, no response to a request from before a reset can reach a miss
entry after it. The top level drops fill responses while it is in reset.

7 Error injection
=================

``ERR_INJECT``  arms a one-shot error, applied to the next write of the named
kind after the packet has been acknowledged. A write made between the packet's
arrival and its acknowledgement may take the error instead, so a test lets no
such write happen in that window. The parked header of an ``ERR_INJECT`` of
kind 6 or 7 takes a header injection that is already armed, and its own is
armed at its acknowledgement. A newer injection of the same unit replaces
one that has not been used. The feature exists for verification and field
diagnosis. The kinds are listed below. Kinds 1 to 3 go to the slice named
by page bits 1:0 of the packet's address.

======  ======================================================================
Kind    Error
======  ======================================================================
1       the next install of the slice that writes a way inverts the tag parity
2       the next install of the slice that writes a way inverts two data bits
3       the next install of the slice that writes a way inverts one data bit
4       the next context write has two bits inverted (a ``CTX_WRITE`` or
        ``LOCK_SET`` that writes the context, never a refused one)
5       the next context write has one bit inverted (as kind 4)
6       the next parked header word has two bits inverted
7       the next parked header word has one bit inverted
0       reserved, refused with reason 1
======  ======================================================================

A single-bit error is corrected where it is read, with no change at the ports.
A double-bit error in a context gives reason 6 for requests of that stream
until a ``CTX_WRITE`` replaces the word. A tag parity error or a double-bit
entry error makes the next lookup of that way miss, and its install repairs the
way (section 5.3). A double-bit error in a parked header gives reason 12 for
that one transfer. On a ``CTX_WRITE``, reason 12 hides whether the write took
effect, so the host sends ``LOCK_SET`` to CONFIG_UNLOCKED and writes the
context again. An ``ERR_INJECT`` of kind 4 to 7 that leaves with reason 12
arms nothing, so the host sends it again.

8 Partition ports
=================

8.1 Port list
-------------

The ports of ``tdf_slice`` are listed below. Every port is registered inside
the slice, and every top-level signal that drives a slice input or takes a
slice output is registered at the top as well.

=====================  =====  =====  ==========================================
Port                   Dir    Width  Function
=====================  =====  =====  ==========================================
``clk``                in     1      clock
``rst_n``              in     1      reset from the top's reset register
``dispatch_valid``     in     1      one-cycle pulse, one transfer
``dispatch_data``      in     67     dispatched transfer (section 8.2)
``dispatch_credit``    out    1      one pulse for each input-queue slot freed
``verdict_valid``      out    1      one-cycle pulse, one verdict
``verdict_data``       out    10     verdict (section 8.3)
``fill_req_valid``     out    1      one-cycle pulse, one fill request
``fill_req_data``      out    42     line (36:0) and entry (41:37)
``fill_req_credit``    in     1      one pulse for each request slot freed
``fill_rsp_valid``     in     1      response for this slice
``fill_rsp_tag``       in     5      miss entry being answered
``fill_rsp_error``     in     1      as at the top
``fill_rsp_data``      in     256    as at the top
``scan_en``            in     1      scan shift enable
``scan_in``            in     4      scan chain inputs
``scan_out``           out    4      scan chain outputs
=====================  =====  =====  ==========================================

8.2 Dispatch
------------

The top level holds 4 dispatch credits for each slice after the slice's
initialization has returned them, and sends a transfer only while it holds a
credit. A credit returned at the slice's ``dispatch_credit`` register can be
spent by the top at the second edge after it, which closes the loop in four
edges, so 4 credits keep one slice busy at one transfer per cycle. The fields of ``dispatch_data`` are listed below.

=======  ==========  ==========================================================
Bits     Field       Meaning
=======  ==========  ==========================================================
5:0      entry       tracker entry at the top
7:6      kind        0 request, 1 page invalidation, 2 error injection
10:8     argument    request type, invalidation size, or injection kind
26:11    domain      domain ID of the stream's context (requests)
66:27    page        page number
=======  ==========  ==========================================================

8.3 Verdict
-----------

``verdict_data`` bits 5:0 give the tracker entry and bits 9:6 the reason code
(0, or 7 to 11). An invalidation or an injection gets one verdict with reason
0 once it has taken effect in the slice.

8.4 Fill requests of a slice
----------------------------

The top level holds 2 fill-request credits for each slice after reset. A slice
sends a fill request only while it holds a credit, and the top returns the
credit when it has passed the request to the fill port. The top level adds the
slice index to the tag and sends each response to all four slices with
``fill_rsp_valid`` high only at the slice named by tag bits 6:5. A response
reaches the slice at least six cycles after its fill request and, because the
fill port can stall, with no upper bound.

9 Latency and throughput
========================

A request that hits, with no other traffic, is taken at the ingress port at
edge E and leaves at egress at edge E + 13, with ``egress_ready`` high. Hits
spread over the four slices flow at one header per cycle, and so does a burst
of hits to one slice. These figures are measured by the testbench as
``hit_latency_cycles`` (at most 14) and ``hit_headers_per_cycle`` (at least
1.0 in steady state).

10 Ordering rules
=================

The outcome wherever two transfers meet on one stream, page, line, set or
tracker entry is given below. Where this table says the order is free, any
outcome that the other sections allow is correct.

===========================================  ===============================================
Case                                         Outcome
===========================================  ===============================================
two transfers of any kind                    egress order equals ingress order
request behind a CTX_WRITE or LOCK_SET of    sees the new context
its stream
request ahead of a lock-state change of      checked against the old context, and leaves
its stream                                   before the change's acknowledgement
lock-state change behind a request of its    waits until that request has left on egress
stream that waits for a fill                 (a refused ``CTX_WRITE`` too, but not a
                                             ``LOCK_SET`` refused with reason 6)
request behind a refused CTX_WRITE of its    sees the unchanged context
stream
CTX_WRITE behind a CTX_WRITE or LOCK_SET of  decided on the word that the change ahead
its stream                                   leaves, an injected error included
request behind a PAGE_INV covering its page  its verdict comes from the table, read after
                                             the invalidation
request ahead of a PAGE_INV covering its     verdict from the cache or from a fill read
page                                         before or after the invalidation: order free
two misses to one page or line               one fill request while the first is
                                             outstanding; verdicts from its data
miss on a line whose response has already    a fill request of its own
reached the slice
two fills installed into one set             both take effect, in either order
fill and invalidation of one line            the fill is never installed
two verdicts of different slices             order free at the boundary, egress in order
reset during any transfer                    the transfer is dropped with no egress
===========================================  ===============================================
