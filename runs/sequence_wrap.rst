Bench: the wrap of the sequence numbers
=======================================

The tracker numbers CTUs with *S* and rows with *G*, both 16 bits and
compared modulo 2^16. No run of the bench went past about 16,500 CTUs after a
reset, so the upper bits of *S* and the wrap of either number had never been
exercised, although a core that decodes for hours without a reset passes the
wrap of *S* every 65,536 CTUs. The ``wrap`` run was added to
``make bench-long`` beside ``sequence`` to cover it. The RTL was not changed.
The eleven runs of ``design.json`` are unchanged and give the same cycle
counts as before.

The run first sends 1,030 CTUs in pictures four and three CTUs wide, then
pictures one CTU wide with a tile row per CTU row and row *r* on engine *r* mod
4, so that rows pass at the CTU rate. *S* wraps in a 4x4 picture in four tile
columns and *G* in a narrow picture 806 CTUs later. Copies of CTUs before each
wrap are sent after CTUs past it, one CTU is sent by two engines at each wrap,
two engines send HEADs two pictures ahead whose numbering crosses the wrap of
*S*, two HEADs wait at the window at the wrap of *G*, and a HEAD outside the
picture is sent there. *Verification* (*Wrap of S and G*) lists the faults.

Results
-------

``make bench-long`` on commit ``7488c80`` with this change::

   bench-long: sequence passed (cycles 939455)
   bench-long: wrap passed (ctus 66430,rows 65612,seq_wrap_edge 2854202,row_wrap_edge 2890176,cycles 2894479)
   bench-long: all runs took 99268 ms
   2 passed, 0 failed

From the log of ``wrap``::

   S wrap: CTU (1,1) of the picture 4036 (512x512, parity 0) has S 65535 and (1,2) has S 65536 (0 mod 2^16), at G 64741
   CTU (2,3) of picture 4036: engine 3's copy is kept, engine 2's is dropped
   G wrap: row 7 of the picture 4088 (128x2048, parity 0) has G 65535 and row 8 has G 65536 (0 mod 2^16), at S 66342 (806 mod 2^16)
   CTU (8,0) of picture 4088: engine 2's copy is kept, engine 3's is dropped
   wrap: the CTU with S 65536 left at clk edge 2854202, the one with G 65536 (S 66342) at clk edge 2890176
   internal checks: S of 66430 releases compared with the bench, S 0 after 65535 handed to the readout at clk edge 2854175
   Verilator: $finish at 4ms; walltime 76.486 s; speed 47.307 us/s
   Verilator: cpu 76.480 s on 1 threads; allocated 258 MB

Runs while the machine was busier took up to 95 s.

.. list-table::
   :header-rows: 1

   * - Run
     - CTUs after the reset
     - CTU rows
     - Highest *S* bit set
     - Wraps
     - Cycles
     - Time
   * - ``sequence`` (before)
     - 16,523
     - 1,115
     - 14
     - none
     - 939,455
     - 32 s
   * - ``wrap`` (added)
     - 66,430
     - 65,612
     - 15
     - *S* at CTU 65,536, *G* at row 65,536
     - 2,894,479
     - 76 to 95 s

The design passed. The tracker compares *S* by the sign of its difference
everywhere (admission order, below-pointer and picture-after-next checks, the
no-supplier check and the ownership rules), so no fix was needed.

Seen to fail
------------

Three scratch builds outside the repository made the run fail on purpose.
Each replaced one file by an edited copy and was built and run like
``make bench``.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Copy
     - Other runs
     - ``wrap``
   * - Tracker with the order, below-pointer and past-pointer comparisons of *S* unsigned
     - the eleven runs and ``sequence`` pass
     - fails at the wrap of *S*, 14 errors
   * - Tracker with the ownership comparison unsigned
     - ``monitor`` and ``workload`` stall at the first right column
     - not run
   * - Bench with the release's *S* compared with the unreduced count
     - not run
     - fails the internal check at release 65,537

First lines of the first and third::

   ERROR [3567430.0 ns, clk edge 2853944] CTU (1,0) of picture 4036 left before its beat 98 was taken
   ERROR [3567430.0 ns, clk edge 2853944] CTU (1,0) of picture 4036 beat 0: expected 2811cedf94f1fb8aeda0d6a6236c4eba81e0, seen 2811aaef7f21eab1c8db1fd4fd404eba81e0; the data is beat 0 of the CTU (1,0) of picture 4036, to be dropped sent on engine 3
   ERROR [3688662.8 ns, clk edge 2950931] picture 4038 (512x128, parity 0): fewer than 4 CTUs out after 100000 cycles
   BENCH FAIL (14 errors in run wrap)

   ERROR [3567717.5 ns, clk edge 2854174] release 65537: tracker gives S 0 row 1 column 2, expected CTU (1,2) of picture 4036 (512x512, parity 0) with S 65536 (65536 mod 2^16) (later cases of this kind are counted, not listed)
   ERROR 893 more cases: release S differs

In the first, the copies of (1,0) and (1,1) that engines 3 and 2 send after
their first CTU past the wrap are admitted, because 65,534 and 65,535 are
above 0 and 1 as unsigned numbers, and their data leaves in place of the
CTUs that engines 0 and 1 held back. A fourth copy, with the tracker's
pointer saturating at 65,535, stopped at the same CTU (no release after
65,535) and was caught by the stall check, not by the internal check.

A probe build, also outside the repository, counted the admission waits of
the tracker in the run: two HEADs held for the picture after next within
3,000 cycles of the wrap of *S*, eight window holds within 3,000 cycles of the
wrap of *G* and none elsewhere.

Protocol models
---------------

The two Murphi models now take a range for *S* and *G* (``make model-wrap``,
see *Protocol models*, *Wrap of S and G*). With the defaults both numbers
wrap within the 33 CTUs and 9 rows of the stream::

   messages_wrap: PASS, 5186435 states (96 s)
   cycles_wrap: PASS, 160858 states (5 s)
   cycles_deep_wrap: PASS, 327401 states (13 s)
   model-wrap: PASS

With ``MODEL_SEQ_RANGE=16`` every check fails::

   messages_wrap: error: HEAD admitted as a CTU that the engine did not mean
   messages_wrap: FAIL, 2011795 states (41 s), trace in build/model-narrow/messages_wrap.log
   cycles_wrap: FAIL, 113292 states (4 s), trace in build/model-narrow/cycles_wrap.log
   cycles_deep_wrap: error: invariant "error flags only for a missing supplier" failed

``make model`` gave the state counts of the plain checks unchanged
(5,186,435, 161,618 and 328,204).

Not checked
-----------

* The design keeps *G* only modulo 8, so its wrap has no counterpart in the RTL, and the faults there test the ordinary rules.
* No ownership comparison that is right after a reset and wrong only at the wrap was tried.
* One seed, one wrap of each and no core reset during the run. The run was not tried in the four-state simulator.
* The run is not in sign-off's list, because it takes more than twice the 40 s that all its runs may take together.
