Afyon-CABAC interface
=====================

Afyon-CABAC takes beats of four inter candidates of one coding unit (CU),
codes every candidate's context-coded bins with a copy of the committed
context set of its CU, and returns the exact number of bits that CABAC would
spend on each candidate. When the mode decision has chosen a winner, it sends a
commit, and the block stores the winner's final context state for later CUs of
the same split depth and CU slot.

This document gives what is seen at the ports and in the registers. The plan,
floorplan and clocking are in the *Afyon-CABAC specification*.

Clocks and resets
-----------------

============= ====== ============================================================
Port          Dir    Description
============= ====== ============================================================
``clk``       in     core clock, 1.2 GHz (833 ps)
``clk_reg``   in     register port clock, 200 MHz, asynchronous to ``clk``
``rst_n``     in     core reset, active low, asynchronous input
``rst_reg_n`` in     register port reset, active low, asynchronous input
``scan_en``   in     scan shift enable, 0 in functional mode
============= ====== ============================================================

Every input other than the clocks and resets is sampled on the rising edge of
its clock. Every output comes straight from a flip-flop.

Port summary
------------

================ ===== ===== ========= ==========================================
Port             Dir   Width Clock     Description
================ ===== ===== ========= ==========================================
``cand_valid``   in    1     clk       a beat is offered
``cand_data``    in    384   clk       the beat (header and four candidates)
``cand_ready``   out   1     clk       the block takes the beat in this cycle
``res_valid``    out   1     clk       a result is offered
``res_data``     out   96    clk       four counts, tag and status
``res_ready``    in    1     clk       the receiver takes the result
``cmt_valid``    in    1     clk       a commit is presented (no back-pressure)
``cmt_data``     in    24    clk       tag, split depth and winner
``reg_req``      in    1     clk_reg   register request, four-phase
``reg_we``       in    1     clk_reg   1 for a write
``reg_addr``     in    12    clk_reg   byte address
``reg_wdata``    in    32    clk_reg   write data
``reg_ack``      out   1     clk_reg   register acknowledge, four-phase
``reg_rdata``    out   32    clk_reg   read data, valid while ``reg_ack`` is 1
``scan_in``      in    16    clk       scan chain inputs
``scan_out``     out   16    clk       scan chain outputs
================ ===== ===== ========= ==========================================

A transfer on the candidate port happens in a cycle with ``cand_valid`` and
``cand_ready`` both 1, and on the result port with ``res_valid`` and
``res_ready`` both 1. ``cand_data`` and ``res_data`` need to be stable only in
the cycle of the transfer. ``res_valid`` and ``res_data`` stay unchanged until
the result is taken. A sender may raise and drop ``cand_valid`` at will.

Tags
----

The 16-bit CU tag names the lane and the CU slot:

=========== ====================================================================
Bits        Field
=========== ====================================================================
``[2:0]``   lane (0 to 7)
``[5:3]``   CU slot (0 to 7)
``[15:6]``  free for the sender, echoed unchanged
=========== ====================================================================

A tag must be unique among the beats of its lane that have not yet had their
commit or release. The committed context set of a beat is addressed by
{split depth, CU slot}, which gives 64 sets in every lane.

Beat layout
-----------

``cand_data[31:0]`` is the header:

============= ======= ==========================================================
Bits          Field   Meaning
============= ======= ==========================================================
``[15:0]``    tag     CU tag
``[18:16]``   depth   split depth (0 to 7)
``[24:19]``   qp      slice QP, 0 to 63 (values are taken as the clipped QP)
``[26:25]``   init    init type: 0, 1 or 2, as VVC's initType; 3 is taken as 2
``[27]``      fresh   1: every copy starts from the initial state for ``qp`` and
                      ``init``, and no committed set is read
``[29:28]``   skipctx ctxInc of ``cu_skip_flag`` (0 to 2, from the neighbours);
                      3 is taken as 2
``[31:30]``   --      reserved, ignored
============= ======= ==========================================================

Candidate *k* (0 to 3) is ``cand_data[32+88k+87 : 32+88k]``. In the
candidate's own bit numbering:

============= ============ =====================================================
Bits          Field        Meaning
============= ============ =====================================================
``[2:0]``     kind         0 skip, 1 merge, 2 AMVP list 0, 3 AMVP list 1,
                           4 AMVP bi-predicted; 5 to 7 are taken as 4
``[5:3]``     dirctx       ctxInc of the first ``inter_pred_idc`` bin (0 to 4);
                           7 marks a CU with width plus height of 12, which
                           codes one bin with ctxInc 5. Values 5 and 6 are
                           taken as 4
``[6]``       mvp0         ``mvp_l0_flag``
``[7]``       mvp1         ``mvp_l1_flag``
``[10:8]``    ref0         ``ref_idx_l0`` (0 to 7); for skip and merge, the
                           ``merge_idx`` (0 to 5; 6 and 7 are taken as 5)
``[11]``      last0        ``ref0`` is the last index of its list
                           (NumRefIdxActive[0] − 1); for skip and merge,
                           ``merge_idx`` is MaxNumMergeCand − 1
``[14:12]``   ref1         ``ref_idx_l1``
``[15]``      last1        ``ref1`` is the last index of list 1
``[33:16]``   mvd0x        list 0 MVD, horizontal, two's complement
``[51:34]``   mvd0y        list 0 MVD, vertical
``[69:52]``   mvd1x        list 1 MVD, horizontal
``[87:70]``   mvd1y        list 1 MVD, vertical
============= ============ =====================================================

The four 18-bit MVDs take 72 bits and the control fields 16, so a
bi-predicted candidate fills the 88 bits exactly. This fixes two limits of the
block: a reference list can have at most eight active entries, and
MaxNumMergeCand is at most 6, as in VVC. The last-index flags give the
truncated codes their length, and the two context selections that depend on
the CU (``skipctx`` and ``dirctx``) come with the beat, so two beats with equal
fields always get equal counts. Fields that a candidate's kind does not use are
ignored.

Bins of a candidate
-------------------

The bins of a candidate are coded in VVC's syntax order:

#. ``cu_skip_flag``, context ``skip[skipctx]``, value 1 for skip.
#. For a non-skip candidate, ``general_merge_flag``, context ``merge_flag``,
   value 1 for merge.
#. For skip and merge, ``merge_idx`` as a truncated Rice code with cMax =
   MaxNumMergeCand − 1: ``ref0`` ones, then a zero unless ``last0`` is 1. The
   first bin uses context ``merge_idx``, the rest are bypass bins.
#. For AMVP, ``inter_pred_idc``. If ``dirctx`` is 7, one bin with context
   ``dir[5]`` (0 for list 0, 1 for list 1). Otherwise the first bin uses
   ``dir[dirctx]`` (1 for bi-prediction), and for one list a second bin with
   ``dir[5]`` follows (0 for list 0, 1 for list 1). VVC allows no
   bi-prediction in a CU with width plus height of 12. A bi-predicted
   candidate with ``dirctx`` 7 codes the one bin with value 0 and then the
   fields of both lists.
#. For each list that the candidate uses, list 0 first:
   ``ref_idx_lX`` as a truncated Rice code (``refX`` ones, then a zero unless
   ``lastX`` is 1; no bins at all when ``refX`` is 0 and ``lastX`` is 1), bins 0
   and 1 with contexts ``ref[0]`` and ``ref[1]``, later bins bypass; then the
   MVD (below); then ``mvp_lX_flag`` with context ``mvp``.

An MVD with components x and y codes ``abs_mvd_greater0_flag`` for x then y
(context ``gt0``), ``abs_mvd_greater1_flag`` for each non-zero component, x
first (context ``gt1``), and then, for x and then y, the bypass bins:
``abs_mvd_minus2`` as a first-order Exp-Golomb code where the magnitude is 2
or more, and the sign where it is not zero. A first-order Exp-Golomb code of a
value v has 2n + 2 bins, where n is the number of times that v can be reduced
by 2, 4, 8, ... in turn while staying at or above 0.

A candidate has at most 17 context-coded bins (bi-predicted AMVP with both
reference indices at 2 or more and all MVD components above 1).

Context set
-----------

A context set holds 32 contexts. Each context has two probability estimates,
a 10-bit ``p0`` and a 14-bit ``p1`` (VVC's pStateIdx0 and pStateIdx1), 24 bits
in all, stored as ``{p1, p0}`` with ``p0`` in the low bits. The set is 768
bits, context *i* in bits ``[24i+23:24i]``.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - initValue, type 0
     - initValue, type 1
     - initValue, type 2
     - shiftIdx
   * - 0 to 2
     - ``skip[0..2]``
     - 0, 26, 28
     - 57, 59, 45
     - 57, 60, 46
     - 5, 4, 8
   * - 3
     - ``merge_flag``
     - 26
     - 21
     - 6
     - 4
   * - 4
     - ``merge_idx``
     - 34
     - 20
     - 18
     - 4
   * - 5, 6
     - ``ref[0..1]``
     - 35, 35
     - 20, 35
     - 5, 35
     - 0, 4
   * - 7
     - ``mvp``
     - 42
     - 34
     - 34
     - 12
   * - 8
     - ``gt0``
     - 14
     - 44
     - 51
     - 9
   * - 9
     - ``gt1``
     - 45
     - 43
     - 36
     - 5
   * - 10 to 15
     - reserved
     - 35
     - 35
     - 35
     - 0
   * - 16 to 21
     - ``dir[0..5]``
     - 35 each
     - 7, 6, 5, 12, 4, 40
     - 14, 13, 5, 4, 3, 40
     - 0, 0, 1, 4, 4, 0
   * - 22 to 31
     - reserved
     - 35
     - 35
     - 35
     - 0

The initValues and shiftIdx values are VVC's (ITU-T H.266, clause 9.3.2.2,
tables for the syntax elements named). Reserved contexts complete the 32 of the
requirements. No bin codes them, and they are loaded, held and written back
unchanged.

A fresh start sets each context from its initValue, with slopeIdx =
initValue >> 3, offsetIdx = initValue & 7, m = slopeIdx − 4, n =
offsetIdx × 18 + 1, preCtxState = Clip3(1, 127, ((m × (qp − 16)) >> 1) + n),
``p0`` = preCtxState << 3 and ``p1`` = preCtxState << 7. The shift in
``(m × (qp − 16)) >> 1`` is arithmetic.

Coding a bin
------------

Each coder copy starts a batch with its range at 510 and its count at the
candidate's bypass bin count. A context-coded bin with value b in context c
does, as VVC's arithmetic encoder:

* pState = p1 + 16 × p0, valMps = pState >> 14,
  q = (valMps ? 32767 − pState : pState) >> 9;
* lps = ((range >> 5) × q >> 1) + 4;
* range = (b == valMps) ? range − lps : lps;
* while range < 256, double range and add 1 to the count;
* shift0 = (shiftIdx >> 2) + 2, shift1 = (shiftIdx & 3) + 3 + shift0;
  p0 = p0 − (p0 >> shift0) + ((1023 × b) >> shift0), and
  p1 = p1 − (p1 >> shift1) + ((16383 × b) >> shift1).

The count of a candidate is its bypass bins plus the doublings of all its
context-coded bins. It is at most 254 (152 bypass bins and six doublings for
each of 17 bins). The final state of its copy is the candidate's context
set after its last bin.

Result layout
-------------

=========== ============================================================
Bits        Field
=========== ============================================================
``[15:0]``  count of candidate 0
``[31:16]`` count of candidate 1
``[47:32]`` count of candidate 2
``[63:48]`` count of candidate 3
``[79:64]`` tag of the beat
``[84:80]`` context-coded bins of the beat's longest candidate (0 to 17)
``[87:85]`` lane that coded the beat
``[88]``    1 if the beat started fresh
``[95:89]`` reserved, 0
=========== ============================================================

Commit layout
-------------

=========== ========== ================================================
Bits        Field      Meaning
=========== ========== ================================================
``[15:0]``  tag        tag of the beat that held the winner
``[18:16]`` depth      split depth of the set to write
``[21:19]`` winner     index of the winning candidate in its beat (0 to
                       3); 7 releases the beat without a write; 4 to 6
                       are taken as 7
``[23:22]`` --         reserved, ignored
=========== ========== ================================================

A commit with winner 0 to 3 writes the winner's final state to the set
{``depth``, ``tag[5:3]``} of lane ``tag[2:0]``. A commit with winner 7
releases the beat. Either way the beat is finished: each beat must get exactly
one commit or release, and only after its result has left the block.

Ordering and outcomes
---------------------

Order is kept per port: results of one lane leave in the order of their beats.
Results of different lanes may leave in any order. At each hop of the return
spine, a waiting result of that lane and a waiting result from the lanes
further out take turns, and the collector takes turns between lanes 0 to 3
and lanes 4 to 7. No result waits indefinitely, and while every lane has
results waiting, lanes 3 and 4 get a quarter of the result port each, lanes
2 and 5 an eighth, and lanes 0, 1, 6 and 7 a sixteenth.

**Commit and beat on one set.** A beat sees every commit to its set that was
taken at the ports in an earlier cycle or in the same cycle as the beat. A
commit taken later, while the beat has not yet started coding, may or may not
be seen. The beat always sees a whole set: either the state before that commit
or the state after it, never a mixture.

**Two commits to one set.** The set ends with the state of the later one, and
a beat sees the state of the latest commit taken no later than itself.

**Commit for an unknown tag.** A commit whose tag no held beat of its lane has
(never sent, already committed or released, or released by the ``RELEASE``
register) is dropped. The lane counts it in ``DROPPED`` and sets its bit in
``STATUS.DROP``. A second commit for one beat is dropped in the same way.
With ``COPIES`` other than 4, a ``RELEASE`` can find a beat with one batch
held and the other still being coded. It releases the held batch only, and a
later commit of that beat is written if its winner was coded in the other
batch, and is dropped and counted otherwise. Every commit is therefore either
written or dropped and counted.

**Commit before the result.** A commit sent before its beat's result has left
the block breaks the rule above. The commit may then be dropped and counted,
and the beat then waits for a commit that never comes.

**Beat for a masked lane.** A beat whose lane has its bit of ``LANE_MASK`` at 0
is taken, counted in ``MASKED`` and discarded. No result comes back. The mask
is applied when the beat leaves the dispatcher's two-beat buffer, so a
``LANE_MASK`` write also decides beats that were taken earlier and still
wait there.

**Beat for a lane without credit.** Each lane takes up to two queued beats.
A beat for a lane whose queue is full is still taken into the dispatcher's
two-beat buffer, where it waits at the head. The port takes at most one more
beat, and ``cand_ready`` then stays low until that lane frees a place, also
for beats of other lanes. A taken beat cannot be withdrawn. Spread beats over
the lanes to avoid this.

**Held beats.** A lane holds the final states of its beats until they are
committed or released. It has room for two batches (``COPIES`` = 4), which is
one beat kept for comparison and one more being coded. The result of a beat
leaves only once all its states are held. The sender must therefore commit or
release a beat of a lane before it waits for the result of a third beat from
that lane, or for the result of any beat that it sent after that third beat.
A sender that keeps only the best candidate so far and releases the loser
after each result meets this rule.

**Commit deadline for full rate.** A lane codes one batch every 12 cycles
when the commit of each beat is taken within D cycles of that beat's
``res_valid``, with D = 17 − 2h for a lane h hops from the centre (h = 3 − n
for lane n below 4 and n − 4 above: D is 11 at lanes 0 and 7, 17 at lanes 3
and 4). A later commit costs throughput and loses nothing.

Latency and rate
----------------

A beat of candidates with at most eight context-coded bins, sent to an idle
lane, gives ``res_valid`` at most 21 cycles after it was taken (20 at lanes 0
and 7 in the plan, fewer nearer the centre), and with ``res_ready`` at 1. Each
lane takes a new batch every 12 cycles for such candidates. A batch takes one
cycle more for each bin above eight of its own longest candidate.

Register map
------------

Registers are 32 bits wide at word addresses, live in the ``clk`` domain and
are reached through the register port. ``reg_addr[1:0]`` is ignored. An access
to an unlisted address completes normally: a read returns 0 and a write does
nothing.

======= ============= ====== ========= ============================================
Address Name          Access Reset     Fields
======= ============= ====== ========= ============================================
0x000   ``CTRL``      RW     0x1       ``[0]`` ENABLE: 0 stops taking beats
                                       (``cand_ready`` low); commits and results
                                       go on
0x004   ``LANE_MASK`` RW     0xFF      ``[7:0]``: 1 lets beats reach lane n
0x008   ``RELEASE``   WO     --        ``[7:0]``: writing 1 releases every held
                                       beat of lane n, as a release commit for
                                       each would; reads 0
0x00C   ``STATUS``    RO/W1C 0         ``[23:0]`` held batches of lane n in bits
                                       ``[3n+2:3n]`` (RO); ``[31:24]`` DROP, set
                                       by a dropped commit of lane n, cleared by
                                       writing 1
0x010   ``BEATS``     RC     0         beats taken at the candidate port
0x014   ``RESULTS``   RC     0         results taken at the result port
0x018   ``COMMITS``   RC     0         commits taken at the commit port,
                                       releases included
0x01C   ``DROPPED``   RC     0         commits dropped by the lanes
0x020   ``MASKED``    RC     0         beats discarded for a masked lane
======= ============= ====== ========= ============================================

RC counters count up by one for each event (``DROPPED`` by the number of
commits that the lanes drop in a cycle, 1 to 8) and wrap at 2\ :sup:`32`.
Every access to a counter, read or write, restarts it: the access returns the
count and the counter then holds exactly the events of the ``clk`` cycle in
which the access was performed. So no event is lost between two reads, and
the sum of all reads of a counter, plus its last count, equals the events at
its port. This holds for runs in which ``rst_reg_n`` is not asserted (see
Resets). Reserved bits read 0. A register write takes effect in the ``clk``
domain before ``reg_ack`` rises. A read is never performed again after a core
reset (only a write is), so it clears once.

A commit and a ``RELEASE`` of its lane that arrive within a few cycles take
effect in either order. The commit is then either written or dropped and
counted.

Release 1.2's base and refit layouts left the counters unchanged on a read and
cleared them on a write, and its ECO revisions, which the chip took, behaved
as this table. From release 1.3 on, read-clear is the design's own behaviour.

Register port handshake
-----------------------

The register port uses a four-phase handshake on ``clk_reg``:

#. The requester sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``, and holds them until ``reg_ack`` is 1.
#. The block performs the access in the ``clk`` domain and raises ``reg_ack``,
   with ``reg_rdata`` valid for a read (0 for a write).
#. The requester drops ``reg_req``.
#. The block drops ``reg_ack``. A new request may start once ``reg_ack`` is 0.

At the rated clocks (200 MHz and 1.2 GHz), ``reg_ack`` rises at the fourth
rising edge of ``clk_reg`` after ``reg_req`` rises, at the fifth when
``reg_req`` rises in the cycle after the one in which the previous access's
``reg_ack`` fell, and at the sixth when it rises in that cycle, because that
acknowledge must first clear its synchronizer. A
synchronizer that resolves a cycle late adds one edge in each direction, so
``reg_ack`` rises at most 8 ``clk_reg`` cycles after ``reg_req``. A requester
that drops ``reg_req`` as soon as it sees ``reg_ack`` finds ``reg_ack`` at 0
one edge later, 5 to 7 cycles after it raised ``reg_req``. ``reg_rdata``
holds its value until the next access.

Resets
------

Both resets are asserted low, at any time, and are synchronized inside the
block. Each clears only its own clock domain. Neither clears the context sets,
which hold unknown values after power-up. A beat with ``fresh`` set is needed
before a set is used.

============= ==================== =========================================
Reset         Minimum low time     Effect
============= ==================== =========================================
``rst_n``     8 ``clk`` cycles     Every register in the ``clk`` domain takes
                                   its reset value: queued and held beats,
                                   credits, results and queued commits are
                                   lost, registers return to their reset
                                   values. A set write that has begun is
                                   finished, so every set keeps a whole
                                   state. ``cand_ready`` and ``res_valid``
                                   are 0 from the third rising edge of
                                   ``clk`` after ``rst_n`` falls until the
                                   reset ends; commits are ignored.
``rst_reg_n`` 4 ``clk_reg`` cycles Every control register in the
                                   ``clk_reg`` domain is cleared: ``reg_ack`` is 0 from the
                                   third ``clk_reg`` edge, and a request in
                                   progress is abandoned. A write in
                                   progress may or may not take effect, and
                                   an abandoned read of a counter may or may
                                   not have restarted it, so its count can
                                   be lost.
============= ==================== =========================================

A transfer that completes at one of the first three rising edges of ``clk``
after ``rst_n`` falls may be lost, because the synchronizer takes that long to
reach the logic.

The core reset ends at the third rising edge of ``clk`` after ``rst_n``
rises. ``cand_ready`` can be 1 from that edge on, and a commit presented for
that edge or a later one is taken.

The register port reset ends at the third rising edge of ``clk_reg`` after
``rst_reg_n`` rises. A request raised at that edge or later is served.

While ``rst_n`` is low, the register port takes no access: a request waits,
without ``reg_ack``, until the core has left reset, and is then served. A
write is in progress from ``reg_req`` rising until ``reg_ack`` has fallen. A
write that was in progress when ``rst_n`` fell is performed again after the
reset, so a write to a clear-on-write counter clears it after the reset too.
When ``rst_n`` falls within two ``clk`` cycles either side of the fall of
``reg_ack``, the write may or may not be repeated. A core reset that falls
later returns the written register to its reset value, as every other. The
repeated write takes effect at the edge that ends the core reset, so after a
repeated write of ``ENABLE`` at 0 one more beat can be taken at the next
edge.
A read that was in progress returns the value read before the reset, or, if
it had not been performed yet, the value after the reset. Both resets must be
asserted at power-up.
While ``rst_reg_n`` is low, the ``clk`` domain finishes its part of an access
in progress and then waits for the next request.

Scan
----

In functional mode ``scan_en`` is 0 and ``scan_in`` is ignored. In shift mode
(``scan_en`` at 1, both clocks at 100 MHz and in phase) chain c runs from
``scan_in[c]`` to ``scan_out[c]``. The chain order is given in the layout's
chain file. ``scan_out`` is 0 in the RTL, before the chains are stitched.
