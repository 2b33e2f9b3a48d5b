Collector interface
===================

The collector takes CTU records and edge summaries from four entropy engines,
releases each CTU in picture raster order once its left and upper neighbours'
edge summaries are in, and sends the record with its deblocking boundary
strengths and edge flags to the filter pipeline. This page gives what you see
at the ports and the registers. It is written so that a testbench can be built
from it alone.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 800 MHz (1.25 ns). Every engine, filter, monitor and scan port is sampled and driven on its rising edge.
   * - ``pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - Core reset, active low. Must be held low for at least 6 ``clk`` cycles.
   * - ``presetn``
     - in
     - APB reset, active low. Must be held low for at least 6 ``pclk`` cycles.
   * - ``test_mode``
     - in
     - 0 in normal operation. 1 during scan test, where it bypasses the reset synchronizers.
   * - ``scan_en``
     - in
     - 0 in normal operation. 1 shifts the 8 scan chains.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - Scan chain ends. ``scan_out`` is 0 while ``scan_en`` is 0: before stitching it is tied low, and after it each chain passes an AND gate with ``scan_en``.

Both resets are asserted and released through two-flop synchronizers, so a
reset pulse shorter than the minimum above may be missed. The handshake
outputs of a domain (``eng*_ready`` and ``flt_valid`` in the core domain,
``apb_pready`` in the APB domain) are cleared in the first cycle that the
synchronized reset is seen, and the rest of that domain's logic is reset one
cycle later. ``eng*_ready`` and ``flt_valid`` are 0 from the third ``clk``
edge after ``rst_n`` falls, and ``apb_pready`` from the third ``pclk`` edge
after ``presetn`` falls. A transfer that completes on the edge at which the
outputs clear is still taken by the logic behind the port. After the
synchronized reset is released, ``eng*_ready`` rises no earlier than the
third ``clk`` edge after ``rst_n`` rises, and an access in the first cycle
that ready or ``pready`` allows is accepted normally.

Core reset alone (``rst_n`` low, ``presetn`` high):

* Every engine port holds ``ready`` low and the filter port holds ``valid`` low.
* All stored CTUs, arrivals, both configuration sets, the error flags and the release pointer are cleared. The next picture starts at parity 0, row 0, column 0.
* The APB registers keep their values. The monitor enable and threshold are sent to the core again without a write, within 40 ``pclk`` cycles of the end of the core reset.
* APB accesses to ``COMMIT`` and ``MON_CODE`` complete with ``pslverr`` high while the core is in reset (``STATUS.core_reset`` is 1). Other registers are read and written normally.
* A commit takes effect if the core sees its request after the core's own reset has ended, so a ``COMMIT`` accepted just before a core reset can still take effect after it. After a core reset, software must read ``STATUS.set_valid`` and commit each set that is not valid.

APB reset alone (``presetn`` low, ``rst_n`` high):

* ``apb_pready`` is held low.
* The APB registers return to their reset values. The core keeps its configuration sets, its monitor settings and its stored CTUs, and traffic on the engine and filter ports continues.
* The error flags of the ``ERROR`` register are held in the core domain and are not cleared by an APB reset.
* Every transfer to the core carries ``CTRL`` and ``MON_THRESHOLD``. After an APB reset alone, the next ``COMMIT``, ``ERROR`` clear or monitor write therefore sends their reset values and disables the monitor. Software must write ``CTRL`` and ``MON_THRESHOLD`` again after an APB reset, before any other write.
* A ``COMMIT`` accepted just before an APB reset may be lost. After an APB reset, software must read ``STATUS.set_valid`` and commit each set that is not valid.

Engine ports
------------

There are four engine ports, ``eng0_`` to ``eng3_``. Each has:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``engN_valid``
     - in
     - A beat is offered.
   * - ``engN_ready``
     - out
     - The collector takes the beat. A beat transfers on a rising ``clk`` edge where both are 1.
   * - ``engN_type[3:0]``
     - in
     - Beat type, see below.
   * - ``engN_data[127:0]``
     - in
     - Beat payload.

``engN_ready`` may be high while ``valid`` is low, and the engine must not
make ``valid`` wait for ``ready``. Outside a reset, ``ready`` is 1 while the
port holds at most one beat that it has not yet stored or dropped, such as a
waiting beat, and 0 while it holds three. With two it may be 0, also while
``valid`` is 0, because a cycle with ``ready`` at 1 counts as a taken beat.
Once ``valid`` is 1 it stays 1 until the beat is taken, except across a core
reset. While ``valid`` is high and ``ready`` is low, ``type`` and ``data``
must stay stable.

Beats of a CTU
~~~~~~~~~~~~~~

Every CTU is sent as exactly 163 beats in this order. Beat index *k* counts
from 0 at the first beat of the CTU.

.. list-table::
   :header-rows: 1

   * - Beats *k*
     - Type code
     - Content
   * - 0
     - ``4'h1`` HEAD
     - First record beat, with the CTU address (below)
   * - 1 to 34
     - ``4'h2`` RECORD
     - Record beats: SAO, ALF, interior strengths, QP map. Not read by the collector
   * - 35 to 66
     - ``4'h4`` TOP
     - Top-row summaries, 4x4 column 0 to 31 of the CTU, west to east
   * - 67 to 98
     - ``4'h5`` LEFT
     - Left-column summaries, 4x4 row 0 to 31, north to south
   * - 99 to 130
     - ``4'h6`` BOTTOM
     - Bottom-row summaries, 4x4 column 0 to 31
   * - 131 to 162
     - ``4'h7`` RIGHT
     - Right-column summaries, 4x4 row 0 to 31

The collector steers a beat by its index, not by its type. A beat whose type
differs from the table sets the engine's ``format`` error flag and is stored
as its index says.

A CTU's record has arrived when beat 98 is written into its queue, its bottom
row when beat 130 is written, and its right column when beat 162 is written.
Every CTU has all 163 beats, also a partial CTU at the picture's right or
bottom edge. A summary of a 4x4 block that lies outside the picture carries the
``outside`` flag.

HEAD beat fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 4:0
     - ``ctu_col``
     - CTU column, 0 to 31
   * - 13:8
     - ``ctu_row``
     - CTU row, 0 to 63
   * - 16
     - ``parity``
     - Picture parity. Pictures alternate 0, 1, 0, ... from reset
   * - 31:24
     - ``slice_idx``
     - Index of the slice that holds the CTU
   * - 32
     - ``deblock_off``
     - The slice's deblocking is disabled: every strength of the CTU is 0
   * - others
     -
     - Passed to the filter port unchanged, not read

Summary beat fields (TOP, LEFT, BOTTOM, RIGHT), for one 4x4 block:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - ``outside``
     - The block lies outside the picture
   * - 2:1
     - ``mode``
     - Prediction mode: 0 inter, 1 intra, 2 IBC, 3 palette (treated as intra)
   * - 3
     - ``bdpcm_luma``
     - intra_bdpcm_luma_flag
   * - 4
     - ``bdpcm_chroma``
     - intra_bdpcm_chroma_flag
   * - 5
     - ``ciip``
     - ciip_flag
   * - 6, 7, 8
     - ``cbf_y``, ``cbf_cb``, ``cbf_cr``
     - The transform block of the component has non-zero coefficients
   * - 9
     - ``joint_cbcr``
     - tu_joint_cbcr_residual_flag
   * - 10, 11
     - ``pred_l0``, ``pred_l1``
     - The block uses a motion vector of list 0, list 1 (inter). An IBC block carries its block vector in the list 0 fields
   * - 23:16, 31:24
     - ``ref_l0``, ``ref_l1``
     - Identity of the reference picture of each list; equal codes mean the same picture
   * - 47:32, 63:48
     - ``mv_l0_x``, ``mv_l0_y``
     - Signed, 1/16 luma sample
   * - 79:64, 95:80
     - ``mv_l1_x``, ``mv_l1_y``
     - Signed, 1/16 luma sample
   * - 101:96
     - ``qp_y``
     - Luma QP, passed on, not read
   * - 109:102
     - ``slice_idx``
     - Slice of the block's CTU
   * - others
     -
     - Not read

Delivery order and admission
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each engine must deliver its CTUs in increasing raster order over the picture.
This holds when each engine decodes the tiles of one tile column from top to
bottom, so a picture has at most four tile columns. Pictures follow each
other, and CTUs of picture N+1 come after all of picture N in this order.

The collector counts every CTU with a running sequence number *S*, which
starts at 0 after a core reset and runs on across pictures: CTU (*r*, *c*) of
a picture whose first CTU has number *B* and whose width is *W* CTUs has
*S* = *B* + *r* *W* + *c*. A global row *G* counts CTU rows across pictures in
the same way.

The parity bit of a HEAD tells only two pictures apart, so the collector also
uses the engine's last admitted CTU to place it. A HEAD is placed when
admission decides it, from the pointer and the engine's last CTU in the first
cycle of that decision. With the release pointer in picture N, a HEAD
belongs to:

* picture N+1 when its parity differs from the pointer's;
* picture N+2 when its parity is the pointer's and the engine's last CTU lies in picture N+1, or lies in the last row of picture N and the HEAD is not after it;
* picture N otherwise.

Here a HEAD (*r*, *c*) is not after a CTU (*r'*, *c'*) of picture N when
*r* *W* + *c* <= *r'* *W* + *c'*, with *W* the width of picture N.

An engine may therefore send a HEAD of picture N+2 before the pointer has left
picture N only after it has delivered a CTU of picture N+1, or from the last
row of picture N with the HEAD not after its last CTU. This always holds for
an engine that decodes the same tile column in every picture. In any other
case the engine must wait until ``STATUS`` bit 4 shows that the pointer has
left picture N, because the HEAD would be taken as a CTU of picture N. For
example, an engine that decodes only the upper tiles of picture N and nothing
of picture N+1 must wait.
An engine must never send a HEAD of picture N+3 or later while the pointer
is in picture N: it would be taken as a CTU of picture N+1 and dropped.

The HEAD beat of a CTU is taken into the engine's port buffer like any beat,
and the CTU is then admitted. Until it is admitted, the beats after the HEAD
are held. The port buffer holds the waiting beat and two more, so ``ready``
falls once two beats have been taken behind a beat that waits, whether it
waits for admission, a grant or an ownership rule.
Admission waits until all of these hold:

* the configuration set of the HEAD's picture is committed (``STATUS.set_valid``), and for a HEAD of picture N+1 both sets are;
* the HEAD does not belong to picture N+2, which waits until the pointer leaves picture N;
* the engine's queue has a free slot (each queue holds 5 CTUs);
* the CTU's global row is at most 6 rows past the release pointer's global row. A HEAD outside its picture does not wait for this.

One HEAD is admitted at a time, lowest engine first among those waiting, and
a decision takes three cycles. An engine whose HEAD waits for the window is
passed over until the next release.

At admission the HEAD is checked. It is dropped, with its 162 following beats
accepted and discarded, and the engine's ``order`` error flag set, when:

* its column or row lies outside its picture, or
* its *S* is not greater than the last *S* that the engine delivered, or
* its *S* is below the release pointer, or another engine holds an admitted, unreleased CTU with the same *S*.

When two engines deliver the same CTU, the copy admitted first is kept and
the other is dropped with its engine's ``order`` flag. Which copy is admitted
first depends on when each HEAD reaches admission, and that order is free.

The comparison with the engine's last *S* counts only while that CTU lies in
the picture at the pointer or the next one, so an engine that has been idle
for many pictures is not taken as out of order.

Note that a HEAD is placed in a picture before it is checked. A repeated HEAD,
or any other HEAD with the parity of the engine's last CTU that is not after
that CTU, is dropped only when it is checked while the pointer is in the
picture before that CTU's, or in that CTU's own picture with the CTU above the
last row. In every other case the parity bit cannot tell it from a HEAD two
pictures later. It is taken as the CTU with the same row and column two
pictures after the engine's last CTU, and it waits and is checked like any
HEAD of that picture. An engine must never send a HEAD twice, because the
``order`` flag does not catch every repeat.

Release
~~~~~~~

The release pointer steps through the CTUs in raster order, picture after
picture. The CTU at the pointer is released when its record has arrived, the
right column of its left neighbour has arrived (column > 0) and the bottom row
of its upper neighbour has arrived (row > 0). The decision takes one cycle.

When the CTU at the pointer has not been admitted and every engine is past
it, no engine can supply it. ``ERROR.no_supplier`` is set and the block stops
releasing until a core reset. The flag is set once, so after a clear it reads
0 while the block stays stopped. Engines keep delivering until their queues
are full. An engine is past the pointer when:

* it has admitted a CTU with a higher *S* in the same or the next picture, or
* its HEAD waits for the window, or
* its HEAD waits as a HEAD of picture N+2.

A HEAD that waits for a queue slot or for its configuration set is not looked
at and does not count, so the flag can wait for software to commit the next
set.

When the pointer leaves the last CTU of a picture, that picture's
configuration set is released (``STATUS.set_valid`` clears for its parity).

Edge stores and stalls
~~~~~~~~~~~~~~~~~~~~~~

Bottom rows are kept in a line store of 32 CTU columns and two buffers
(buffer = CTU row mod 2), right columns in a left store of 16 slots (slot =
*S* mod 16). Each entry is owned in raster order. An engine holds ``ready``
low on a BOTTOM or RIGHT beat until its write is allowed:

* BOTTOM of CTU (*r*, *c*), *r* > 0: CTU (*r* - 1, *c*) of the same picture has been read out.
* BOTTOM of CTU (0, *c*): every CTU of the earlier pictures has been read out.
* RIGHT of CTU *S*: CTU *S* - 15 has been read out.

A CTU has been read out once all its store reads have been issued, which is
at most 20 cycles after its release. The bottom row of a CTU in the picture's
last row and the right column of a CTU in its last column have no reader. They
are accepted at full rate and dropped.

Writes that meet on one resource:

* Two or more engines writing the same line-store macro (bank = 4x4 column mod 4, buffer) in one cycle: the lowest engine number writes, the others wait a cycle. The same holds for the two left-store macros (4x4 row mod 2).
* A read and a write on one macro in one cycle: the read goes first, the write waits. This holds for the queues too.
* The order in which engines are granted on different macros is free.

Filter port
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``flt_valid``
     - out
     - A beat is offered. Once high, it stays high with stable data until taken
   * - ``flt_ready``
     - in
     - The filter pipeline takes the beat
   * - ``flt_data[143:0]``
     - out
     - Bits 127:0 payload, bits 143:128 sideband

Each released CTU leaves as 38 beats: its 35 record beats unchanged (HEAD
first), then 3 strength beats. CTUs leave in release order, one after the
other.

Sideband bits (``flt_data[143:128]``, bit 0 below is bit 128), the same on
every beat of a CTU except bits 0 to 2:

.. list-table::
   :header-rows: 1

   * - Bit
     - Field
     - Description
   * - 0
     - ``first``
     - First beat of the CTU
   * - 1
     - ``last``
     - Last beat of the CTU
   * - 2
     - ``strength``
     - A strength beat (0 for a record beat)
   * - 3
     -
     - 0
   * - 4, 5, 6, 7
     - left ``picture``, ``tile``, ``subpic``, ``slice``
     - The CTU's left edge is a picture, tile, subpicture or slice boundary
   * - 8, 9, 10, 11
     - top ``picture``, ``tile``, ``subpic``, ``slice``
     - The same for the top edge
   * - 12, 13
     - left ``filtered``, top ``filtered``
     - The edge is deblocked
   * - 15:14
     -
     - 0

The left edge is a picture boundary when *c* = 0, a tile boundary when bit
*c* of ``TILE_COLS`` is 1, a subpicture boundary when bit *c* of
``SUBPIC_COLS`` is 1, and a slice boundary when the ``slice_idx`` of the left
neighbour's right-column summary in 4x4 row 0 differs from the HEAD's. The
top edge is the same with rows, ``TILE_ROWS``, ``SUBPIC_ROWS`` and the upper
neighbour's bottom-row summary in 4x4 column 0. At a picture boundary the
other three flags are 0. An edge is filtered unless it is a picture boundary,
or a tile boundary with ``FLAGS.across_tiles`` 0, or a subpicture boundary
with ``FLAGS.across_subpics`` 0, or a slice boundary with
``FLAGS.across_slices`` 0, or the HEAD's ``deblock_off`` is 1.

Strength beats
~~~~~~~~~~~~~~

The 64 segments of 4 samples are numbered 0 to 31 down the left edge (4x4 row
0 to 31) and 32 to 63 along the top edge (4x4 column 0 to 31). Segment *s*
occupies bits 6 *s* + 5 to 6 *s* of a 384-bit word, whose bits 127:0 are the
first strength beat, 255:128 the second and 383:256 the third. Within a
segment, bits 1:0 are the luma strength (0, 1 or 2), bits 3:2 the Cb strength
and bits 5:4 the Cr strength.

Strengths follow ITU-T H.266, clause 8.8.3.5, with P the neighbour's summary
and Q the CTU's own, for an edge that is a coding block edge and a transform
block edge. All three strengths of a segment are 0 when the edge is not
filtered or when P or Q is ``outside``. Otherwise, for each component, the
first rule that holds gives the strength:

#. Luma, P and Q both ``bdpcm_luma``; or chroma, P and Q both ``bdpcm_chroma``: 0.
#. P or Q intra (``mode`` 1 or 3): 2.
#. P or Q ``ciip``: 2.
#. Luma, P or Q ``cbf_y``: 1.
#. Chroma, P or Q ``joint_cbcr``: 1.
#. Cb, P or Q ``cbf_cb``; Cr, P or Q ``cbf_cr``: 1.
#. Chroma: 0.
#. Luma, one of P and Q IBC and the other inter: 1.
#. Luma, both IBC: 1 if the list 0 vectors differ by 8 or more in x or y, else 0.
#. Luma, both inter, by motion (below).

Motion rule. Each block uses one or two vectors (``pred_l0`` + ``pred_l1``).
Two blocks use the same reference pictures when they use the same number of
vectors and, with one vector each, the used ``ref`` codes are equal, or, with
two each, the pairs of codes are equal in either order. A difference of 8 or
more in x or y between two vectors is "far". The strength is 1 if:

* the reference pictures differ, or
* with one vector each, the two are far, or
* with two vectors each and two different reference pictures, the two vectors that refer to the same picture are far in either pair, or
* with two vectors each and one reference picture for all four, (P0, Q0 or P1, Q1 far) and (P0, Q1 or P1, Q0 far);

otherwise 0.

Timing
~~~~~~

With the filter port ready and no contention, a released CTU's first beat is
taken on the filter port at most 8 cycles after the last of its needed beats
(its own beat 98, beat 162 of its left neighbour, beat 130 of its upper
neighbour) is taken on an engine port. No contention means that the filter
port has taken every beat of the earlier CTUs and that no store read or
other engine's write delays the write of the last needed beat.

While the filter port is ready, the first beats of consecutive CTUs leave at
most 64 cycles apart when all needed beats of the later CTU were taken before
the earlier CTU's first beat.

Monitor port
------------

``mon_alert`` (out) is the monitor's alert, registered on ``clk`` and held
so that a level that hovers at the threshold gives one rising edge and not
one per crossing. The hold is part of the RTL from release 2.0 on. Release
1.3 has the same hold, added as a functional ECO on the layout of release 1.2,
and release 1.2 lacks it: there ``mon_alert`` is the monitor's alert
registered once, and it follows every crossing 2 ``clk`` cycles later.

In the rules below, the unheld alert is the monitor's alert registered once,
which is what release 1.2 shows at the port, and E is the ``clk`` edge at
which the core's monitor enable register loads 0.

* ``mon_alert`` rises at the same edge as the unheld alert, 2 ``clk`` cycles after the level reaches the threshold.
* Once high, ``mon_alert`` stays high until the unheld alert has been 0 for 16 consecutive ``clk`` cycles, and falls at the edge after that. A 1 during those cycles starts the count again. ``mon_alert`` therefore falls 16 cycles later than the unheld alert, and a single one-cycle crossing keeps it high for 17 cycles. The count is 16 ``clk`` cycles in both speed grades.
* A disable ends the hold. ``mon_alert`` is 0 at edge E+2 and for as long as the enable register stays 0, whether the unheld alert or the hold kept it high. E+2 is the edge at which release 1.2 drops a high alert at a disable. The hold is cleared while the enable register is 0, so only a load of the register from 0 to 1 starts with no hold.
* Every ``COMMIT``, ``ERROR`` clear and monitor write sends ``CTRL`` and ``MON_THRESHOLD`` to the core again. Such a load with ``mon_enable`` at 1 leaves the hold as it is, so it can neither end a hold early nor add a rising edge.
* A core reset clears ``mon_alert`` and the hold at the edge at which release 1.2 clears ``mon_alert``, and ``mon_alert`` stays 0 until the reset has ended and the monitor is enabled again.

Put another way, ``mon_alert`` after edge *t* is the OR of the unheld alert
after edges *t* - 16 to *t*, counting only the edges after the last core
reset edge and after the last edge from E+2 on at which the enable register
was still 0.

APB port
--------

APB3 on ``pclk``: ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
``apb_paddr[11:0]``, ``apb_pwdata[31:0]`` in, ``apb_prdata[31:0]``,
``apb_pready``, ``apb_pslverr`` out. Every access takes at least one wait
state. Addresses are byte addresses of 32-bit registers, and bits 1:0 are
ignored. An address not in the table completes with ``pslverr`` high, reads
0 and writes nothing. A write to a read-only register and a read of
``COMMIT`` complete without ``pslverr`` and have no effect, except where the
core-reset rule above gives ``pslverr``. Bits outside the listed fields read
0 and are ignored on writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x46504301``
     - 31:0 block identifier
   * - ``0x004``
     - ``CTRL``
     - RW
     - 0
     - 0 ``mon_enable``
   * - ``0x008``
     - ``MON_THRESHOLD``
     - RW
     - ``0xff``
     - 7:0 alert threshold
   * - ``0x00C``
     - ``MON_CODE``
     - RO
     - 0
     - 9:0 last code, 16 ``mon_alert`` as the port shows it
   * - ``0x010``
     - ``STATUS``
     - RO
     - 0
     - 0, 1 ``set_valid`` of parity 0, 1; 2 ``commit_busy``; 3 ``core_reset``; 4 parity of the picture at the release pointer
   * - ``0x014``
     - ``ERROR``
     - RW1C
     - 0
     - 3:0 ``order`` per engine, 7:4 ``format`` per engine, 8 ``no_supplier``
   * - ``0x020``
     - ``PIC_SIZE``
     - RW
     - 0
     - 5:0 width in CTUs (1 to 32), 22:16 height in CTUs (1 to 64)
   * - ``0x024``
     - ``FLAGS``
     - RW
     - 0
     - 0 ``across_tiles``, 1 ``across_subpics``, 2 ``across_slices``
   * - ``0x028``
     - ``TILE_COLS``
     - RW
     - 0
     - bit *c*: a tile starts at CTU column *c*
   * - ``0x02C``, ``0x030``
     - ``TILE_ROWS``
     - RW
     - 0
     - bit *r* (63:0 over the two words): a tile starts at CTU row *r*
   * - ``0x034``
     - ``SUBPIC_COLS``
     - RW
     - 0
     - bit *c*: a subpicture starts at CTU column *c*
   * - ``0x038``, ``0x03C``
     - ``SUBPIC_ROWS``
     - RW
     - 0
     - bit *r*: a subpicture starts at CTU row *r*
   * - ``0x040``
     - ``COMMIT``
     - WO
     -
     - 0 parity. Sends ``PIC_SIZE`` to ``SUBPIC_ROWS`` to the core as the configuration set of that parity

The configuration registers from ``PIC_SIZE`` to ``SUBPIC_ROWS`` are a
staging copy. A write to ``COMMIT`` sends all of them to the core as one set,
sets ``commit_busy`` until the core has taken it, and then ``set_valid`` of
that parity. Outside a core or APB reset, ``commit_busy`` clears only once
``set_valid`` of that parity reads 1. A write to ``COMMIT`` completes with
``pslverr`` high and does nothing when ``commit_busy`` is 1, when the set of
that parity is still valid, or during a core reset. Writes to the staging
registers during ``commit_busy`` complete with ``pslverr`` high and are
ignored, so the set that arrives is exactly the one that was staged at the
``COMMIT`` write.

Writes to ``CTRL`` and ``MON_THRESHOLD`` reach the monitor within 40
``pclk`` cycles. ``MON_CODE`` is refreshed from the core at least every 40
``pclk`` cycles while the monitor is enabled, and a read returns the last
complete transfer, never a mix of two codes. Bits 9:0 and bit 16 of one read
come from the same ``clk`` edge. While the monitor is disabled, bits 9:0
read 0 within 40 ``pclk`` cycles. Bit 16 is ``mon_alert`` with its hold, so
a read can show a code below the threshold with bit 16 still at 1, and bit 16
stays 1 for as long as the hold keeps ``mon_alert`` high.

``STATUS`` and ``ERROR`` are read through synchronizers and lag the core by up
to 4 ``pclk`` cycles. A write of 1 to an ``ERROR`` bit clears it in the core
within 40 ``pclk`` cycles. A flag that the core sets in the same cycle as the
clear stays set. An ``ERROR`` write with bits 8:0 all 0 sends nothing to the
core. Any other ``ERROR`` write is an ``ERROR`` clear, which sends ``CTRL``
and ``MON_THRESHOLD`` with it, also when the flags that it names are
already 0.

Monitor model
-------------

The droop and temperature monitor (``droop_monitor``, instance
``u_monitor``) is a black box. Its pins are ``clk``, ``enable``,
``threshold[7:0]`` (inputs) and ``code[9:0]``, ``alert`` (outputs). Its
simulation model samples on each rising ``clk`` edge: ``code`` becomes
``level`` when ``enable`` is 1 and 0 otherwise, and ``alert`` becomes 1 when
``enable`` is 1 and ``level[9:2]`` is at least ``threshold``. ``level`` is a
10-bit variable in the package ``droop_monitor_env``, which a testbench sets
to stand for the measured supply.

``monitor_ctrl`` drives ``enable`` and ``threshold`` from registers loaded from
``CTRL`` and ``MON_THRESHOLD``, registers ``code`` and ``alert`` on every
``clk`` edge, and drives ``mon_alert`` from the alert register, which
includes the hold. A rise of ``level`` to the threshold is
seen at ``mon_alert`` 2 ``clk`` cycles later. A fall below it is seen 18
``clk`` cycles later, after the 16 cycles of the hold (2 cycles in release
1.2). Either is seen in ``MON_CODE`` within 40 ``pclk`` cycles of its change
at ``mon_alert``.
