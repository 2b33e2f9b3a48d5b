Protocol models
===============

The collector's ordering protocol decides when a CTU is released, which CTU
owns each line-store and left-store entry, which HEADs are admitted and when
the no-supplier error is raised. Two Murphi models check these rules as
*Collector interface* (sections *Delivery order and admission*, *Release* and
*Edge stores and stalls*) and *Collector units* (*Latency of a release*,
*dependency_tracker*) state them, before the tracker RTL exists:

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
is not part of CI.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Effect
   * - ``MODEL_VARIANT``
     - 0
     - Breaks one rule on purpose, see *Broken rules*
   * - ``MODEL_FIX``
     - 0
     - Rule changes proposed below: 1 for the no-supplier change, 2 for the picture count, 3 for both
   * - ``MODEL_MESSAGES_SCENARIO``
     - 7
     - Sum of 1 (an engine idle for a picture), 2 (engine faults) and 4 (a missing supplier that the specified rule cannot see)
   * - ``MODEL_CYCLES_SCENARIO``
     - 5
     - The same without engine faults
   * - ``MODEL_THREADS``
     - 4
     - Verifier threads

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
     - first tile row (1 row, or 2 in a 3 x 3 picture)
     - the rest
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

``SINGLE`` needs scenario 1 and ``GAP_LAST`` scenario 4. Engine faults
(scenario 2) are a repeated HEAD, a copy of the other engine's current HEAD
and a HEAD outside the picture, at most one per run and only in the middle
picture to bound the run time. Software commits each configuration set at any
time once its parity is free. Fields that carry no information (empty
channels, the CTU of an idle engine, store entries that have been read) are
undefined, so states that differ only there are one state.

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
     - A HEAD must be admitted as the CTU that the engine means. Error flags may be set only after an engine fault or a missing supplier.
   * - Window
     - An arrival must fall within the scoreboard window (pointer's row minus 1 to the last admitted row).
   * - No-supplier
     - The flag must not be set while an engine can still deliver the pointer's CTU.
   * - Protocol
     - Unexpected messages (messages) and a grant or drop pulse for an engine without a waiting HEAD (cycles) are errors.

Cover properties confirm that engines wait at the window, for a configuration
set and for a right-column slot, that two engines write one line-store or
left-store macro in one cycle, that reads hold off writes, that two HEADs
request admission in one cycle, that the no-supplier flag is reached and that
every picture completes. The message model also shows waits for a line-store
entry. In the cycle model these occur only in ``cycles_deep``, because with a
two-row window the upper row is always read out before a BOTTOM beat arrives.

Results
-------

Run on 4 threads. A compile takes about 15 s per check and is not included.
A failing check stops at its first error, so its state count varies from run
to run.

.. list-table::
   :header-rows: 1

   * - Check
     - Rules
     - Scenario
     - States
     - Time
     - Result
   * - messages
     - specified
     - 0
     - 1,140,621
     - 11 s
     - pass
   * - messages
     - specified
     - 7
     - under 1,000
     - 0 s
     - fail, M1
   * - messages
     - ``MODEL_FIX=3``
     - 7
     - 6,306,807
     - 75 s
     - pass
   * - cycles
     - specified
     - 0
     - 85,091
     - 2 s
     - pass
   * - cycles
     - specified
     - 5
     - under 1,000
     - 0 s
     - fail, M1
   * - cycles
     - ``MODEL_FIX=3``
     - 5
     - 143,955
     - 5 s
     - pass
   * - cycles_deep
     - ``MODEL_FIX=3``
     - 5
     - 310,658
     - 9 s
     - pass

With the specified rules ``make model`` therefore fails. The three
counterexamples below are faults of the rules, not of the models. The changes
that remove them are proposals until *Collector interface* takes them over,
and until then the default stays on the specified rules.

Counterexamples on the specified rules
--------------------------------------

M1, a HEAD is taken for a CTU of another picture
   Scenario 1. Pictures 0 and 1 are ``SINGLE``, so engine 1 is idle, and
   picture 2 is ``COLUMNS``. Engine 1's first CTU is (0, 2) of picture 2 with
   parity 0. The set of parity 0 still belongs to picture 0, so the tracker
   admits it as CTU (0, 2) of picture 0 (*S* = 2 instead of 23). Engine 0's
   own (0, 2) is then dropped as a duplicate and its order flag is set. The
   cycle model gives the same trace. The parity bit cannot tell picture *N*
   from *N* + 2, and nothing keeps an engine from running two pictures ahead:
   an engine that is idle for a picture does so at once, and at full size an
   engine does so without idling on pictures of one CTU row (512 x 128 in four
   one-CTU tile columns, where engine 3's CTUs write no edges and never wait). The data then lands in
   the wrong picture, or a correct CTU is dropped with an order error.

   Proposed rule (``MODEL_FIX=2``): the HEAD carries a picture count modulo 8
   instead of the parity bit. A HEAD of the pointer's picture or the next one
   selects that picture's set. A HEAD 2 or 3 pictures ahead waits. A HEAD 1 to
   4 pictures behind is late, and is dropped with the engine's order flag.

   Bench cases: pictures 0 and 1 with one tile and picture 2 with two tile
   columns, engine 1 starting picture 2 at once, and a run of 512 x 128
   pictures in four one-CTU tile columns with engine 3 running ahead. Both must
   complete with no error flag and strengths equal to the reference model.

M2, a late duplicate blocks its engine
   Scenario 2. Engine 0 repeats the HEAD of its last CTU of picture 1,
   (2, 2). The HEAD waits for the engine's queue, and meanwhile the pointer
   leaves picture 1 and the set of parity 1 is released. The HEAD now waits for
   a set that only picture 3 would bring, engine 0 never delivers its part of
   picture 2, and the block hangs with no error flag. Had a set of that parity
   been committed, the duplicate would have been admitted as a CTU of that
   picture. The rule that a repeated CTU is dropped with an order error does
   not hold near the end of a picture. ``MODEL_FIX=2`` removes this case too,
   because the HEAD is then late and is dropped.

   Bench case: an engine repeats the HEAD of the last CTU of a picture while
   its queue is full. The repeated CTU must be dropped with the engine's
   ``order`` flag, and the following pictures must complete.

M3, a missing supplier that is not flagged
   Scenario 4. Picture 1 is ``GAP_LAST``: nobody supplies column 2. The
   pointer waits at (0, 2) of picture 1, and both engines' next HEADs, (1, 0)
   and (1, 1), wait for the window. Neither engine has admitted a CTU beyond
   the pointer, so ``no_supplier`` is never set and the block hangs silently.
   At full size the same happens to an engine whose next tile starts 7 or more
   rows below the pointer, for example tile rows split at row 8, five tile
   columns, engines 0 to 2 on tile columns 0 to 2 and engine 3 on the lower
   tile of column 4 only.

   Proposed rule (``MODEL_FIX=1``): an engine also counts as past the pointer
   when its HEAD waits for the window or belongs to a later picture. A HEAD
   that waits only for a free queue slot must not count, because in the model
   a faulty engine's copy of another engine's HEAD then raised the flag while
   the right engine was still on its way.

   Bench case: the full-size layout above. ``ERROR.no_supplier`` must be set,
   and releasing must stop at CTU (0, 24).

Broken rules
------------

Each model fails on a rule that is broken on purpose. Run these with scenario
0, where the specified rules pass, for example ``make model MODEL_VARIANT=1
MODEL_MESSAGES_SCENARIO=0 MODEL_CYCLES_SCENARIO=0``.

.. list-table::
   :header-rows: 1

   * - ``MODEL_VARIANT``
     - Broken rule
     - Counterexample
   * - 1
     - Store slots are granted first come, a write waits only while the entry is unread
     - Deadlock in both models. CTU 2's right column takes left slot 0 before CTU 0's. CTU 0 waits for the slot, CTU 1 waits for CTU 0's column, and the slot's reader, CTU 3, comes after CTU 1.
   * - 2
     - HEADs are admitted one row further, so the window holds 3 live rows in 2
     - Both models: the record of (1, 0) arrives while the pointer is in row 0, in the cell of row -1. In the design that cell is cleared when the pointer leaves row 0, so (1, 0) would never be released.
   * - 3
     - Edges without a reader are written
     - Messages: CTU 5's right column overwrites slot 1, which still holds the right column of CTU 3 (last column).
   * - 4
     - RIGHT of *S* waits for *S* - 2 instead of *S* - 1 (the scaled form of *S* - 16)
     - Messages: CTU 2 writes slot 0 before CTU 1 has read CTU 0's column.
   * - 5
     - An arrival is reported with the write request, not after the write
     - Messages: CTU 0 is released and its queue read returns an empty entry.
   * - 6
     - The tracker does not ignore ``adm_req`` in the cycle of its own grant pulse
     - Cycles: the same HEAD is decided twice, the second time dropped as a repeat, which sets a false ``order`` flag.

Decisions the models needed
---------------------------

Writing the models forced the following choices. Each is consistent with
*Collector interface* and *Collector units*, and the tracker RTL must make the
same ones.

* A dropped HEAD does not change the engine's last *S*. Only a grant does.
* One admission decision is taken per cycle, grant or drop, for the lowest engine whose HEAD is not held. A HEAD held for its queue, its window or its configuration set is not decided.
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

* Two engines instead of four, and the sizes of the table above. The parity fault M1 is found here only through an idle engine, and the full-size case without one is argued, not checked.
* The output stage, the filter port and ``flt_ready`` (the readout never waits), the lanes and the edge flags.
* Beat counts, rates and latency. The message model has no time, and the cycle model has 6 beats per CTU, a registered ``ready`` (one beat every two cycles) and a 2-cycle readout. A release never waits for the readout.
* Queue reads and writes in one cycle, and waits for a line-store entry, occur only in ``cycles_deep``.
* Engine faults are modelled only in the message model, once per run and in the middle picture. Out-of-order delivery within an engine is covered by the repeated HEAD only.
* The 16-bit wrap of *S* and of the read-out count, resets in mid-traffic, APB and the configuration crossing. Software commits sets in picture order, each in one step.
* The liveness property runs only with ``CHECK_PROGRESS=1``.
