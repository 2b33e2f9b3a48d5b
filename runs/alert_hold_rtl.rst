Alert hold in the RTL: bench, mutants and coverage
==================================================

Commit ``145539b`` moves the alert hold of release 1.3 into
``rtl/monitor_ctrl.sv``, with the hold count exactly as the ECO's RTL patch
gave it, and makes release 1.3's bench, with its ``alert_hold`` run, the bench
in ``tb/``. The runs below judge that RTL in both speed grades. The sign-off
runs read the RTL and bench of ``145539b`` in the checkout. The simulator runs
and the proof ran on an export of the same commit (``git archive 145539b``),
with ``BENCH_DIR`` and the proof's folder outside the build folder.

Sign-off's bench, mutants and coverage
--------------------------------------

Each grade ran ``signoff run CONFIG --only lock,design,bench,mutants,coverage
-j 4``, with its own ``--out`` folder, and ended ``SIGNOFF PARTIAL`` with all
five checks passed. From the 800 MHz run::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 33 s
   PASS  bench        16 of 16 items passed, 111 s
   PASS  coverage     3 of 3 items passed, 112 s
   PASS  mutants      2 of 2 items passed, 645 s
   SIGNOFF PARTIAL collector (not signed off): 5 passed; not run: gatesim, size, equiv, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - ``collector`` (800 MHz)
     - ``collector_900`` (900 MHz)
     - Bar
   * - Bench runs passed
     - 12 of 12 at 1.25 ns
     - 12 of 12 at 1.111 ns
     -
   * - CTU interval, release latency, 4096-wide interval
     - 56.6, 7 and 92.7 cycles
     - 56.6, 7 and 92.7 cycles
     - 64 and 8 cycles at most
   * - Lines covered
     - 1,110 of 1,112 (99.82%)
     - 1,110 of 1,112 (99.82%)
     - 90%
   * - Branches covered
     - 445 of 446 (99.78%)
     - 445 of 446 (99.78%)
     - 90%
   * - Mutants, all modules
     - 27 of 30 (90.0%), 1 proved equivalent, 1 set aside
     - the same
     - 85%
   * - Mutants, control logic
     - 19 of 20 (95.0%), 1 proved equivalent
     - the same
     - 70%

The uncovered lines and branch are the ``default`` arm of the lane phase case
in ``ctu_readout`` (lines 724 and 725), as before the change. Both grades drew
the same mutants and gave the same verdicts. Only the run that caught a
mutant first differs, for four of them.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - What shows it
   * - 1
     - The reset term of ``u_queue3``'s unit clock gate enable stuck at 0 (``rtl/reorder_queue.sv``, line 31)
     - No legal input can. Sign-off's analysis of it did not end, so it counts as a survivor. The project's proof below shows that it changes no output of the queue
   * - 10
     - Bit 5 of the reset value of the monitor threshold inverted (``rtl/monitor_ctrl.sv``, line 37)
     - The internal check of the monitor inputs after a core reset. Applied by hand on ``145539b``, it fails all twelve runs of the build with internal checks and passes all twelve of sign-off's build
   * - 18
     - Bit 14 of the engine's last *S* stuck at 0 in the admission check (``rtl/dependency_tracker.sv``, line 235)
     - The ``sequence`` run of ``make bench-long``, which needs *S* above 16,384 and is too long for sign-off's list. It was shown catching this mutant on earlier commits and was not repeated with the mutant on ``145539b``
   * - 107
     - ``eng_valid`` stuck at 1 in ``u_ingress2``'s unit clock gate enable (``rtl/engine_ingress.sv``, line 115)
     - The internal check of the idle unit gates. Applied by hand on ``145539b``, it fails ``workload`` and ``reset`` of the build with internal checks, with ``unit clock gate of u_ingress2 has enable 1 while the block is idle``, and passes all twelve of sign-off's build

Mutant 15 (a clock gate's test enable held at 0) was set aside by rule
because it shows only in scan shift. Mutants 23 and 95 were proved
equivalent. None of the survivors lies in the hold count.

Mutant 1's proof
----------------

On release 1.2 sign-off set mutant 1 aside after its analysis showed in 3.6 s
that it changes only a SRAM's idle pins. On the ECO's patched RTL and again on
``145539b`` that analysis of the whole design did not end in its time limit.
The project has no proof target of its own for it, so
``scripts/queue_gate_proof.sh`` was written. It proves the mutant on
``reorder_queue`` alone, with every input free, which covers ``u_queue3`` and
the other three queues. The miter holds the queue and a copy without the
reset term, started in one state. The macros' read data is free at every
macro edge and tied between the copies only while both copies' read-done
flags are set. By k-induction (depth 8, the clock as a free input, the
clock gate's cell model from the bench) it proves that the queue's outputs and read-done flags
stay equal, and that at every edge at which a macro works (gate open and chip
enable high) both copies have the same working edges, write enables and
addresses. Write data is the same input in both copies. A macro changes its
contents only at such edges, and the queue loads read data only at the edge
after a read, so the two copies cannot differ.

.. list-table::
   :header-rows: 1

   * - Task
     - Expected
     - Result on ``145539b``
   * - ``prove``, the mutant
     - pass
     - pass, base case and induction, 3 s
   * - ``cover``, an edge that only the unmutated gate lets through, a read of both macros, read data loaded
     - all reached
     - all three reached at step 3
   * - ``bad``, a copy without the read-done term of the enable
     - fail
     - fails the read-done equality at step 1

::

   queue gate proof: prove ended PASS as expected
   queue gate proof: cover ended PASS as expected
   queue gate proof: bad ended FAIL as expected
   queue gate proof: PASS, the mutant changes no output of reorder_queue and no working edge of its macros

The whole script takes 5 s. Its first form failed in the base case, because
the front end dropped an ``initial assume`` that started both copies in one
state. A flag that is set until the first clock edge replaced it. Sign-off's
mutant check still counts mutant 1 as a survivor, within its bars. The proof
rests on the macro's function as the kit's model gives it (an edge with chip
enable low writes nothing, and its read data is never loaded), not on a model
of its 256 words.

Rerun with the macros on a clone of the queue gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The re-spin hangs each queue's two macros on ``u_ram_gate``, a clone of
``u_clock_gate`` with the same ``unit_enable``, and keeps the read-done flags
and read data registers on ``u_clock_gate``. The miter of ``145539b`` took the
macros' working edges from ``u_clock_gate``. Because both gates share one
enable it still held, but it no longer named the gate that the macros sit
behind. Since commit ``fd6a61f`` the script reads that gate from
``rtl/reorder_queue.sv`` (the ``clock_gate`` instance that drives the clock
pins of both macros) and the miter takes the working edges and the cover of
the removed edges from it. The mutant still removes the reset term from the
shared enable, so it changes both gates.

The rerun read the working tree on top of ``294b78d``, in which the clone was
not yet committed (``rtl/reorder_queue.sv`` with blob ``1ab6552``). The
script's folder was outside the build folder.

.. list-table::
   :header-rows: 1

   * - Task
     - Expected
     - Result with ``u_ram_gate``
   * - ``prove``, the mutant
     - pass
     - pass, base case and induction, 3 s
   * - ``cover``
     - all reached
     - all three reached at step 3
   * - ``bad``, a copy without the read-done term of the enable
     - fail
     - fails the read-done equality at step 1

::

   queue gate proof: the macros are clocked by u_ram_gate
   queue gate proof: prove ended PASS as expected
   queue gate proof: cover ended PASS as expected
   queue gate proof: bad ended FAIL as expected
   queue gate proof: PASS, the mutant changes no output of reorder_queue and no working edge of its macros

The search for the gate was seen failing on two broken copies of the RTL, and
passing on the committed one:

.. list-table::
   :header-rows: 1

   * - Copy of ``rtl/reorder_queue.sv``
     - Result
   * - ``u_ram1`` moved back to ``gclk``
     - ``FAIL, the macros hang on u_ram_gate and u_clock_gate``
   * - ``u_ram0`` on ``clk``
     - ``FAIL, macro u_ram0 is clocked by clk, which no clock_gate drives``
   * - ``294b78d`` as committed, both macros on ``gclk``
     - ``the macros are clocked by u_clock_gate``, then the same three verdicts as above

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - 800 MHz (1.25 ns)
     - 900 MHz (1.111 ns)
   * - ``make bench``, with internal checks
     - 12 of 12 passed, 2.9 s
     - 12 of 12 passed, 2.8 s
   * - ``make bench-long``
     - ``sequence`` and ``wrap`` passed, 69.2 s
     - ``sequence`` and ``wrap`` passed, 69.2 s
   * - ``make bench-4state``, seeds 1, 2 and 3
     - 12 of 12 passed for each seed
     - 12 of 12 passed for each seed

The grade's clock was given as ``BENCH_PERIOD_NS=1.111`` and the seed as
``POPPY_SEED``. Every run log prints the clock it applied, for example ``run
alert_hold: clk 1.111 ns, pclk 10.0 ns``. In ``wrap`` the CTU with *S*
65,536 left at ``clk`` edge 2,854,202 at 800 MHz and 2,854,270 at 900 MHz,
and the one with *G* 65,536 at 2,890,176 and 2,890,334.

The build with internal checks is ``make bench`` itself, because
``tb/files.f`` defines ``BENCH_INTERNAL_CHECKS``. Its ``alert_hold`` run
printed, at 800 MHz::

   disable at clk edge E = 3195: mon_alert 1 at E+1 (the hold alone), 0 at E+2
   core reset: mon_alert 1 at clk edge 3899, 0 at edge 3900 where monitor_ctrl's reset acts
   chatter: mon_alert held for 277 pclk cycles, 220 crossings 2 to 15 edges apart, 64 MON_CODE reads
   alert model: mon_alert compared at 4940 clk edges (3476 of them high), left open at 0
   internal checks: mon_alert held at E+1 and 0 at E+2 after 2 disables, 0 at the first reset edge after 1 core resets that found it high, 4 settings loads while held

.. list-table::
   :header-rows: 1

   * - ``alert_hold``, edges compared with the model
     - 800 MHz
     - 900 MHz
   * - ``make bench``, internal checks
     - 4,940 (3,476 high), 0 open
     - 5,495 (3,892 high), 0 open
   * - Sign-off's bench build
     - 4,319 (3,161 high), 618 open
     - 4,793 (3,516 high), 681 open
   * - ``make bench-4state``, seeds 1 to 3
     - 4,919 to 4,945, 1 open
     - 5,488 to 5,501, 1 open

Hold counter mutants
--------------------

The 35 hand-made mutants of release 1.3 were built by hand in scratch copies,
and no script of them exists at ``d98b67c`` or in any other commit. They can
be run without editing ``tb/``, because each changes only ``monitor_ctrl``, so
a new set was built from the classes that the alert hold page of release 1.3
names. Each is one change in a copy of ``rtl/monitor_ctrl.sv`` outside the
repository, run through all twelve runs in the four-state simulator (seed 1,
1.25 ns), once with ``BENCH_INTERNAL_CHECKS`` and once without, as sign-off
builds the bench. The unchanged RTL passed all twelve runs in both builds.

.. list-table::
   :header-rows: 1

   * - Class
     - Mutants
     - Caught by both builds
     - Survive both
   * - Each bit of the loaded 16 inverted
     - 5
     - 5
     - 0
   * - Each bit of the decrement inverted
     - 5
     - 1 (by 0)
     - 4 (by 3, 5, 9 and 17)
   * - Load condition (alert) and count condition (count not 0), each stuck at 0 and at 1
     - 4
     - 4
     - 0
   * - Reset term and enable term of the clear, each stuck at 0 and at 1
     - 4
     - 3
     - 1 (reset term stuck at 0)
   * - Output OR made an AND, its count term stuck at 0 and at 1
     - 3
     - 3
     - 0
   * - Each register bit stuck at 0, stuck at 1 and inverted
     - 15
     - 15
     - 0
   * - All
     - 36
     - 31
     - 5

Every caught mutant fails ``monitor`` and ``alert_hold`` in both builds, and
11 of them fail all twelve runs. The decrements by odd numbers are
equivalent: from 16 the count first reaches 0 after 16 steps modulo 32, and
only a count other than 0 is seen. The reset term stuck at 0 needs a core
reset of one edge to show, because the reset clears the enable register at
its first edge and the enable term then clears the count, while the reset
holds ``mon_alert`` at 0. The interface requires at least 6 cycles, so no
legal input shows it. This set differs from release 1.3's at least in the
decrement, whose five bits were all inverted here, where that set's survivors
name only the decrements by 3 and 17.

A 37th change clears the count at E, one edge early, by a settings load with
the enable at 0. It fails ``alert_hold`` in the build with internal checks
and passes all twelve runs of sign-off's build::

   ERROR [3978.7 ns, clk edge 3183] mon_alert is 0 after clk edge 3183, the model expects 1 (release 1.2's mon_alert last 1 3 edges before, -1 for none in the last 16)

What failed
-----------

No run failed on the RTL of ``145539b``. A first set of the 900 MHz bench
runs and of the four-state runs read sources that differed from ``145539b``
in other units, so it was discarded and repeated on the export. The 800 MHz
``make bench`` and ``bench-long`` gave the same lines in both sets.

Not run
-------

* Gate-level simulation, equivalence and every layout and timing check: the runs above judge the RTL and the bench only.
* ``bench-long`` in the four-state simulator, and the hand-made mutants in Verilator.
* Mutant 18 with ``sequence`` on ``145539b``.
* Sign-off's mutant check with another seed.
* A proof of mutant 1 on the whole design. The proof covers the queue with free inputs, which includes every input that the rest of the design can give it.
* Sign-off's bench, mutant and coverage checks on the RTL with ``u_ram_gate`` and the clone of the ingress gate. Only the queue gate proof was run again on it.
