Protocol models
===============

The collector's ordering protocol decides when a CTU is released, which CTU
owns each line-store and left-store entry, which picture a HEAD belongs to,
which HEADs are admitted and when the no-supplier error is raised. Two Murphi
models check these rules as *Collector interface* (sections *Delivery order
and admission*, *Release* and *Edge stores and stalls*) and *Collector units*
(*Latency of a release*, *dependency_tracker*) state them, and as the
``dependency_tracker`` RTL implements them:

* ``model/collector_messages.m`` is a message model. Two engines, the tracker,
  the stores and the readout exchange admission requests, grants and drops,
  store writes and their replies, arrivals, releases, read-out reports and
  queue frees over one-place channels. Every agent handles its messages in any
  order, and a message that the receiver's state does not expect is an error.
* ``model/collector_cycles.m`` is a cycle model of the ingress registers, the
  tracker and the store pipeline. One rule is one clock edge, and every
  register is updated in parallel from the values before the edge. It holds
  the scoreboard rows modulo the window, the claim bits, the per-engine queues,
  the read-out counter, the registered grant and drop pulses and the ownership
  outputs ``bot_allowed`` and ``right_allowed``. Only the stalls and bypasses
  of the two documents are modelled.

Both models place a HEAD in a picture by its parity and the engine's last
admitted CTU, hold a HEAD of the picture after next until the pointer leaves
the current picture, and let the engines send such HEADs only as the
interface allows. An engine counts as past the pointer for the no-supplier
check when it has admitted a later CTU, or when its HEAD waits at the window
or for the pointer to leave the picture.

Running the models
------------------

You need the Debian package ``rumur`` and a C compiler. From the repository
root, run::

   make model

The target runs three checks in turn (``messages``, ``cycles`` and
``cycles_deep``, the last with a two-CTU queue and a three-row window). Each
check writes its model with the selected constants, its verifier and its log
into ``build/model/``, prints a line every million states and ends with
``PASS`` or ``FAIL``. On a failure the first error is printed and the full
trace is in ``build/model/NAME.log``. The target fails if any check fails. It
is not part of CI. ``make model-wrap`` runs the same three checks with *S*
and *G* compared modulo small ranges, so that both wrap (see *Wrap of S and
G*).

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Effect
   * - ``MODEL_VARIANT``
     - 0
     - Breaks one rule on purpose, see *Broken rules*
   * - ``MODEL_MESSAGES_SCENARIO``
     - 7
     - Sum of 1 (an engine idle for a picture), 2 (engine faults) and 4 (a missing supplier behind the window)
   * - ``MODEL_CYCLES_SCENARIO``
     - 5
     - The same without engine faults
   * - ``MODEL_SEQ_RANGE``, ``MODEL_ROW_RANGE``
     - 32, 8
     - Ranges of *S* and *G* in ``make model-wrap``, see *Wrap of S and G*
   * - ``MODEL_THREADS``
     - 4
     - Verifier threads
   * - ``MODEL_DIR``
     - ``build/model``
     - Output directory

To run one configuration by hand, call ``model/check.sh NAME MODEL
CONSTANT=VALUE ...``. The liveness property of the message model is switched
on by ``CHECK_PROGRESS=1``. It is off by default because it takes more than
five minutes, and every rule except the core reset makes progress, so a model
without deadlock already reaches completion or an error flag from every state.

Size
----

Both models are scaled down until slots are reused and requests collide.

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Models
   * - Engines
     - 4
     - 2
   * - Reorder queue
     - 5 CTUs
     - 1 CTU (2 in ``cycles_deep``)
   * - Scoreboard window
     - 8 rows, from the pointer's row minus 1 to plus 6
     - 2 rows, the pointer's row and the one above (3 in ``cycles_deep``)
   * - Left store
     - 16 slots, RIGHT of *S* waits for *S* - 15
     - 2 slots, RIGHT of *S* waits for *S* - 1
   * - Line store
     - 2 buffers of 32 columns
     - 2 buffers of 4 columns
   * - Pictures
     - any size up to 32 x 64 CTUs
     - 4 x 3, 3 x 3 and 4 x 3 CTUs in a row, 33 CTUs, so left slots do not line up with pictures
   * - Beats per CTU
     - 163
     - one write each for the record, bottom row and right column (messages), 6 beats with two per edge (cycles)
   * - Readout
     - about 50 cycles per CTU
     - 2 cycles per CTU (cycles)
   * - Admission decision
     - 3 cycles
     - 1 cycle (cycles)

The stream chooses the engine assignment of each picture when an engine
first needs it:

.. list-table::
   :header-rows: 1

   * - Layout
     - Engine 0
     - Engine 1
   * - ``COLUMNS``
     - left tile column (2 columns, or 1 in a 3-wide picture)
     - right tile column
   * - ``UNEVEN``
     - all columns but the last
     - last column
   * - ``ROWS``
     - the rest
     - first tile row (1 row, or 2 in a 3 x 3 picture)
   * - ``CROSS``
     - 2 x 2 tiles, top left and bottom right tile
     - top right and bottom left tile
   * - ``SINGLE``
     - every CTU
     - idle
   * - ``GAP_FIRST`` (3 x 3 only)
     - column 1
     - column 2, so nobody supplies column 0
   * - ``GAP_LAST`` (3 x 3 only)
     - column 0
     - column 1, so nobody supplies column 2

``SINGLE`` needs scenario 1 and ``GAP_LAST`` scenario 4. ``ROWS`` followed by
``SINGLE`` leaves engine 1 with a last CTU above the last row and nothing in
the next picture, which is the case that the engine restriction is about.
Software commits each configuration set at any time once its parity is free.
Fields that carry no information (empty channels, the CTU of an idle engine,
store entries that have been read) are undefined, so states that differ only
there are one state.

Engine faults (scenario 2) are a repeated HEAD of the engine's last CTU, a
copy of the other engine's current HEAD, and a HEAD outside the picture by
one column or one row. At most one is sent per run, in the middle picture, to
bound the run time. A fault is offered only where the interface promises to
drop it: the engine still has a later CTU in that picture, so the pointer
cannot leave the picture first, and its last CTU does not place the HEAD in
the picture after next. Repeats outside these conditions are the limit of one
parity bit (M2), which variant 10 shows.

What the models check
---------------------

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Ownership
     - Every store entry (queue, line store, left store) holds the *S* of its writer and is emptied by its one reader. A write to an entry that still holds data is an error.
   * - Data
     - Each read compares the tag with the CTU that should have written it: *S* for the queue, *S* - 1 for the left store, *S* minus the picture width for the line store. A read of an empty entry is an error.
   * - Order
     - The readout expects releases in raster order across pictures.
   * - Deadlock
     - The verifier flags a state in which no rule changes anything. A core reset is possible only when every picture is read out or an error flag is set.
   * - Admission
     - A HEAD must be admitted as the CTU that the engine means, in the picture that the engine means. Error flags may be set only after an engine fault or a missing supplier, and every fault must be dropped.
   * - Window
     - An arrival must fall within the scoreboard window (pointer's row minus 1 to the last admitted row).
   * - No-supplier
     - The flag must not be set while an engine can still deliver the pointer's CTU, and a missing supplier must end in the flag rather than a deadlock.
   * - Protocol
     - Unexpected messages (messages) and a grant or drop pulse for an engine without a waiting HEAD (cycles) are errors.

Cover properties confirm that engines wait at the window, for a configuration
set, for the pointer to leave the picture and for a right-column slot, that an
engine sends a HEAD two pictures past the pointer, that two engines write one
line-store or left-store macro in one cycle, that reads hold off writes, that
two HEADs request admission in one cycle, that a fault sets the order flag,
that the no-supplier flag is reached, also with a HEAD waiting at the window,
and that every picture completes. The message model also shows waits for a
line-store entry. In the cycle model these occur only in ``cycles_deep``,
because with a two-row window the upper row is always read out before a
BOTTOM beat arrives.

Results
-------

Run on 4 threads with the default constants. A compile takes 15 to 25 s per
check and is not included, and the whole ``make model`` takes about 160 s.

.. list-table::
   :header-rows: 1

   * - Check
     - Scenario
     - States
     - Time
     - Result
   * - messages
     - 7
     - 5,186,435
     - 90 s
     - pass
   * - cycles
     - 5
     - 161,618
     - 6 s
     - pass
   * - cycles_deep
     - 5
     - 328,204
     - 11 s
     - pass

Each broken variant fails within 51 s in the checks that *Broken rules*
lists for it.

Wrap of S and G
---------------

The tracker holds *S*, its read-out count and the engines' last *S* in 16
bits and compares them by the sign of their difference. In the plain checks
the models compare them as unbounded numbers, and the 33 CTUs of the stream
never come near a wrap. ``make model-wrap`` runs the same three checks with
every such comparison made as the tracker makes it, modulo ``SEQ_RANGE`` for
*S* and ``ROW_RANGE`` for *G*. The checks are named ``messages_wrap``,
``cycles_wrap`` and ``cycles_deep_wrap``. The comparisons changed are the
order and below-pointer checks of a HEAD, the test for a HEAD of the picture
after next, the engine that is past the pointer, the two ownership rules and
the window.

A difference does not change when both numbers are shifted by the same
amount, so where the wrap falls in the stream makes no difference to any
decision. What matters is that the numbers compared stay less than half the
range apart. With ranges of 32 and 8 the stream's 33 CTUs and 9 rows pass the
wrap once, and every check passes:

.. list-table::
   :header-rows: 1

   * - Check
     - ``SEQ_RANGE``, ``ROW_RANGE``
     - States
     - Time
     - Result
   * - messages_wrap
     - 32, 8
     - 5,186,435
     - 96 s
     - pass
   * - cycles_wrap
     - 32, 8
     - 160,858
     - 5 s
     - pass
   * - cycles_deep_wrap
     - 32, 8
     - 327,401
     - 13 s
     - pass

The whole target took 2 minutes 49 seconds. The message model reaches the
same states as the plain check. The cycle model reaches fewer, because it
registers the ownership outputs of an engine in every cycle. An engine that
pauses inside the last CTU of a picture while the other engine delivers the
next one leaves those outputs comparing numbers 16 or more apart. They are
not used, because the rest of that CTU has no reader. With the ownership
rules left out, a version of ``cycles_wrap`` that stops on any comparison of
numbers half the range apart or more passes, so the admission, no-supplier
and window comparisons stay below 16 CTUs and 4 rows.

With ``MODEL_SEQ_RANGE=16`` all three checks fail, within 41 s, with a HEAD
admitted as a CTU that the engine did not mean (``messages_wrap`` and
``cycles_wrap``) or an order flag without a fault (``cycles_deep_wrap``).
With ``ROW_RANGE=4`` (and ``SEQ_RANGE=64``) the cycle model fails at once,
with an arrival outside the window. In the design the numbers compared lie at
most about two pictures of 2,048 CTUs apart, plus the offset of a HEAD outside
its picture, far less than half of 2^16.

The design keeps no 16-bit *G*. The tracker holds the global row only modulo
8, as the scoreboard row, and measures an engine's lead over the pointer from
the rows within the pictures. The window comparison of the models stands for
that measurement.

Counterexamples and their answers
---------------------------------

The first versions of the models, written before the tracker RTL, found M1 to
M3 on the rules as then written. M4 and M5 came up while the models were
brought to the rules that the RTL implements.

M1, a HEAD is taken for a CTU of another picture
   Pictures 0 and 1 are ``SINGLE``, so engine 1 is idle, and picture 2 is
   ``COLUMNS``. Engine 1's first CTU is (0, 2) of picture 2 with parity 0.
   The set of parity 0 still belongs to picture 0, so the tracker admitted it
   as CTU (0, 2) of picture 0 (*S* = 2 instead of 23), and engine 0's own
   (0, 2) was dropped as a duplicate.

   Answer: the tracker places a HEAD with the pointer's parity in the picture
   after next when the engine's last CTU lies in the next picture, or in the
   last row of the current one and the HEAD is not after it, and holds it
   until the pointer leaves the current picture. An engine may send a HEAD two
   pictures ahead only in these two cases (see M4). Both models now pass this
   layout.

   Bench cases: pictures 0 and 1 with one tile and picture 2 with two tile
   columns, engine 1 sending its first HEAD of picture 2 as soon as the
   pointer has entered picture 1, and a run of 512 x 128 pictures in four one-CTU tile columns
   with engine 3 running ahead. Both must complete with no error flag and
   strengths equal to the reference model.

M2, a late repeat is taken as a CTU of a later picture
   Engine 0 repeats the HEAD of its last CTU of picture 1, (2, 2). The HEAD
   waits for the engine's queue while the pointer leaves picture 1, and then
   has the parity of picture 3. It waited for ever for that set, engine 0
   never delivered its part of picture 2, and the block hung with no flag.

   Answer: no rule in the tracker. A repeat that reaches admission after the
   pointer has left its picture, or a repeat of a last-row CTU, looks exactly
   like a HEAD of the picture two later from an engine that is idle in the
   picture between, which is legal. Dropping it would drop legal HEADs. The
   interface states the limit instead: such a repeat is taken as the CTU with
   the same row and column two pictures later, it waits and is checked as a
   HEAD of that picture. The ``order`` flag catches a repeat only when it is
   checked while the pointer is in the picture before its own, or in its own
   picture with the repeated CTU above the last row. The models offer repeats
   only where they are caught. Variant 10 lifts that. In one of its traces
   engine 0 repeats (2, 1) of a ``CROSS`` picture 1, the repeat waits as a
   HEAD of picture 3, and the no-supplier flag is set at (2, 2), which engine
   0 still owes behind the repeat.

   Bench cases: an engine repeats the HEAD of a CTU above the last row while
   it still has later CTUs in that picture. The repeat must be dropped with
   that engine's ``order`` flag and the pictures must complete. Then, with 4
   x 3 pictures in four one-CTU tile columns, engine 3 repeats the HEAD of
   (2, 3) right after that CTU. The repeat must be admitted as (2, 3) of the
   picture two later, engine 3's HEAD of (0, 3) of the next picture must wait
   behind it, and ``ERROR.no_supplier`` must be set after 15 releases with no
   ``order`` flag.

M3, a missing supplier that is not flagged
   Picture 1 is ``GAP_LAST``, so nobody supplies column 2. The pointer waits
   at (0, 2) of picture 1, and both engines' next HEADs, (1, 0) and (1, 1),
   wait for the window. Neither engine had admitted a CTU beyond the pointer,
   so ``no_supplier`` was never set and the block hung silently.

   Answer: an engine also counts as past the pointer while its HEAD waits at
   the window or waits as a HEAD of the picture after next. The tracker uses
   the registers that already hold these HEADs back (``held`` until the next
   release, ``waiting`` until the pointer leaves the picture). A HEAD that
   waits for a queue slot or for its set is never picked and does not count.
   Variant 8 keeps the first rule and deadlocks in ``messages`` and
   ``cycles``.

   Bench cases: a 32 x 16 picture with tile rows split at row 8 and tile
   columns starting at 0, 8, 16, 24 and 28, engines 0 to 2 on the first three
   tile columns and engine 3 on the lower tile of the last column only.
   ``ERROR.no_supplier`` must be set and releasing must stop at CTU (0, 24),
   after 24 releases. Second, three 4 x 2 pictures with tile columns at 0
   and 2. Engine 0 decodes columns 0 and 1 of every picture, engine 1 columns
   2 and 3 of pictures 0 and 2 but skips (1, 3) of picture 0, and engines 2
   and 3 decode columns 2 and 3 of picture 1. Engine 1's HEAD of (0, 2) of
   picture 2 waits for the pointer, and the flag must be set after 7
   releases.

M4, the engine restriction as first written is too weak
   Picture 0 is ``ROWS``, so engine 1 ends it at (0, 3), picture 1 is
   ``SINGLE`` and picture 2 is ``COLUMNS``. The first restriction forbade a
   HEAD of picture N+2 only to an engine that had delivered nothing in N and
   N+1, so engine 1 sent (0, 2) of picture 2 while the pointer was in row 1
   of picture 0. Its last CTU is not in the last row, so the tracker placed
   the HEAD in picture 0 and dropped it as out of order. With the HEAD after
   the engine's last CTU it would have been admitted in picture 0 instead.

   Answer: the restriction now follows the tracker's rule. An engine may send
   a HEAD of picture N+2 before the pointer has left N only after a CTU of
   N+1, or from the last row of N with the HEAD not after its last CTU. An
   engine that decodes the same tile column in every picture always meets
   this. Variant 7 keeps the first form and fails in all three checks.

   Bench case: 4 x 4 pictures with tile rows at 0 and 2. Engine 0 decodes the
   upper tile of pictures 0 and 2, engine 1 the lower tiles and all of picture
   1, and engine 1's first record is late. Engine 0 must wait for ``STATUS``
   bit 4 before its first HEAD of picture 2, and the run must complete with no
   error flag.

M5, a HEAD outside its picture waits at the window
   A HEAD whose row lies outside its picture and more than 6 rows past the
   pointer's row was held at the window, possibly for ever, instead of being
   dropped. Found in the tracker RTL while the models were brought to it.

   Answer: a HEAD outside its picture no longer waits for the window, and is
   dropped with the ``order`` flag when it is picked. Variant 9 holds it
   again. In one of its traces picture 1 is ``ROWS`` and engine 1 sends
   (3, 0) before its first CTU there. The HEAD waits at the window and counts
   as past the pointer, and the no-supplier flag is set at (0, 0) of picture
   1, which engine 1 still has to deliver.

   Bench case: in a 4 x 3 picture an engine sends a HEAD of row 12. It must
   be dropped with the engine's ``order`` flag and the picture must complete.

Broken rules
------------

Each variant breaks one rule on purpose and must fail. Run it with the
default scenarios, for example ``make model MODEL_VARIANT=1``.

.. list-table::
   :header-rows: 1

   * - ``MODEL_VARIANT``
     - Broken rule
     - Fails in
     - Counterexample
   * - 1
     - Store slots are granted first come, a write waits only while the entry is unread
     - all three
     - Deadlock. CTU 2's right column takes left slot 0 before CTU 0's. CTU 0 waits for the slot, CTU 1 waits for CTU 0's column, and the slot's reader, CTU 3, comes after CTU 1.
   * - 2
     - HEADs are admitted one row further, so the window holds 3 live rows in 2
     - all three
     - The record of (1, 0) arrives while the pointer is in row 0, in the cell of row -1. In the design that cell is cleared when the pointer leaves row 0, so (1, 0) would never be released.
   * - 3
     - Edges without a reader are written
     - messages
     - CTU 5's right column overwrites slot 1, which still holds the right column of CTU 3 (last column).
   * - 4
     - RIGHT of *S* waits for *S* - 2 instead of *S* - 1 (the scaled form of *S* - 16)
     - messages
     - CTU 2 writes slot 0 before CTU 1 has read CTU 0's column.
   * - 5
     - An arrival is reported with the write request, not after the write
     - messages
     - CTU 0 is released and its queue read returns an empty entry.
   * - 6
     - The tracker does not ignore ``adm_req`` in the cycle of its own grant pulse
     - cycles, cycles_deep
     - The same HEAD is decided twice, the second time dropped as a repeat, which sets a false ``order`` flag.
   * - 7
     - The engine restriction as first written
     - all three
     - M4.
   * - 8
     - Only admitted CTUs put an engine past the pointer
     - messages, cycles
     - M3. With a three-row window both HEADs are admitted, so ``cycles_deep`` passes.
   * - 9
     - A HEAD outside its picture waits at the window
     - messages
     - M5.
   * - 10
     - Engines repeat a HEAD also where one parity bit cannot catch it
     - messages
     - M2.

Decisions the models needed
---------------------------

Writing the models forced the following choices. Each is consistent with
*Collector interface* and *Collector units*, and the tracker RTL makes the
same ones.

* A dropped HEAD does not change the engine's last *S*. Only a grant does.
* A HEAD is placed in a picture before it is checked, from the pointer's picture and the engine's last admitted CTU at that moment. The comparison with the engine's last *S* counts only while that CTU lies in the pointer's picture or the next one.
* One admission decision is taken per cycle, grant or drop, for the lowest engine whose HEAD is not held. A HEAD held for its queue, its window, its configuration set or the picture after next is not decided.
* A HEAD outside its picture is not held at the window.
* The models evaluate the holds at the window and for the picture after next in every state. The tracker registers them from its snapshot at the pick, the hold at the window only if no release came since the pick and the hold for the picture after next only if the pointer is still in the picture that the pick saw. It keeps them until the next release or until the pointer leaves that picture. The two agree because neither condition can change before that event.
* ``adm_grant`` and ``adm_drop`` are registered, so ``adm_req`` is still high in the cycle that shows them. The tracker ignores that engine's request in that cycle (variant 6).
* An arrival is reported in the cycle that the write of beat 98, 130 or 162 is granted, and the scoreboard bit is set at the end of that cycle (variant 5).
* A CTU is read out once its store reads are issued. ``read_out`` follows in the next cycle and the counter one edge later.
* ``bot_allowed`` and ``right_allowed`` are registered from the counter before the edge and the *S* of the engine's last grant. They therefore lag by one cycle and are stale for one cycle after a grant. This is safe because the first BOTTOM beat comes 99 beats after the HEAD.
* A store read blocks every write to the macros that it uses in that cycle. A left-store read uses both macros, so it blocks every left-store write.
* A cell is claimed at its grant and freed at its release. The claim gives the release its engine and queue slot, and serves the duplicate check and the no-supplier check.
* When the pointer enters a new row, the row above the old pointer row is cleared (it becomes the pointer's row plus 6). No arrival may fall outside the window, and the RTL needs an assertion for it.
* The no-supplier check waits until the set of the pointer's picture is committed.

What the models leave out
-------------------------

* Two engines instead of four, and the sizes of the table above. With four engines the no-supplier flag needs all four to be past the pointer, so an engine that stays idle keeps it from being set. The models have no permanently idle engine.
* Faults that one parity bit cannot catch (M2) are modelled only in variant 10, and only in the message model. Out-of-order delivery within an engine is covered by the repeated HEAD only.
* The output stage, the filter port and ``flt_ready`` (the readout never waits), the lanes and the edge flags.
* Beat counts, rates and latency. The message model has no time, and the cycle model has 6 beats per CTU, a registered ``ready`` (one beat every two cycles), a 1-cycle admission decision and a 2-cycle readout. A release never waits for the readout.
* Queue reads and writes in one cycle, and waits for a line-store entry, occur only in ``cycles_deep``.
* A HEAD outside its picture by more than one row or column, and the picture placement of such a HEAD.
* The 16-bit width of *S*, which ``make model-wrap`` scales to 5 bits, resets in mid-traffic, APB and the configuration crossing. Software commits sets in picture order, each in one step. Engines read the pointer's picture at once, where ``STATUS`` lags by up to 4 ``pclk`` cycles, which only makes an engine wait longer.
* The liveness property runs only with ``CHECK_PROGRESS=1``.
