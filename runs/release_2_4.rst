Release 2.4
===========

Release 2.4 adds a step to the bench's ``latency`` run, with release 2.3's
RTL, layout (run 48), constraints and locked limits. The step is described
in *Verification*, section Weaknesses, under *Upper neighbour last*.

Bench change
------------

Commit ``3971b16`` adds a picture one CTU wide and nine rows tall to the
``latency`` run, with a tile row per CTU row and row *r* on engine *r* mod
4. Each CTU below row 0 is sent up to its beat 98, and the engine of the
CTU above sends beat 130, the last beat of its bottom row, 24 cycles later.
Before it, no run had a CTU whose last needed beat was its upper
neighbour's, and a tracker whose reset set the scoreboard's bottom-row
arrivals to 1 passed all fourteen runs.

``make bench`` on ``3971b16``, in Verilator:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``latency``
     - All runs
   * - Unchanged
     - passed, ``release_latency_cycles 7`` over 27 uncontended CTUs (13 on their own record, 6 on the left neighbour, 8 on the upper one), 9,519 cycles
     - 14 passed
   * - Bottom-row arrivals reset to 1, in a copy
     - failed: CTUs (1,0) to (5,0) and (8,0) of the new picture left before beat 130 of their upper neighbour
     - 13 passed, 1 failed
   * - Same copy, bench of ``29ae991``
     - passed
     - 14 passed

``make bench-4state`` gave the same verdicts for the unchanged RTL (14
passed) and for the copy (``latency`` failed). ``make bench-long`` passed
on ``3971b16`` (``sequence`` and ``wrap``, 103 s). The run's two new checks
were each seen failing on a bad copy of the bench, and the same fault in the
other three scoreboard resets fails at least 13 runs (*Verification*).

Record runs
-----------

The machine's build folders were empty at the start, so ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_CORES=10`` ran on a fresh clone of commit
``3971b16`` with an empty build folder. It synthesized the netlist and
rebuilt the layout to the DEF of run 48 (SHA-256 beginning ``dc4f0254``),
then ran both grades, in 99 minutes::

   SIGNOFF PASS collector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS collector_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: every grade's sign-off run and checks, and the floorplan check, passed for the release

The 24 figures that the runs wrote to ``runs/signoff.csv`` equal those of
release 2.3, so the file did not change; the bench's ``latency`` figure is
still 7 cycles. Coverage is 1,113 of 1,115 lines and 437 of 438 branches
(99.8% each), and the mutant check caught 28 of 30 and 19 of 20, with the
same survivors 10, 18 and 106 and mutant 1 set aside. Sign-off's mutant
draw does not hold the scoreboard reset fault. Both grades' own checks and
the floorplan check passed.

Release run and CI
------------------

On a fresh clone of commit ``56683e9`` beside the locked limits, with an
empty build folder and an empty ``HOME``, ``make signoff
SIGNOFF_ARGS=--release SIGNOFF_CORES=10`` synthesized the netlist and
rebuilt the layout to the DEF of run 48 (SHA-256 beginning ``dc4f0254``),
then ran both grades at the release bars, in 81 minutes::

   SIGNOFF PASS collector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS collector_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: every grade's sign-off run and checks, and the floorplan check, passed for the release

``.ci/run`` passed on another clean checkout of ``56683e9`` with an empty
``HOME`` in 979 s; its mutant check at 800 MHz passed as in the record run.

Not done
--------

* The DRC draws of other seeds than the default one.
* ``make views-check`` and ``make views-check-bad`` were not run on this
  release; the layout is run 48, whose views check fails in each grade on
  the setup of ``apb_psel`` (``views_release_2_3.rst``).
* ``make model``, ``make checks-bad`` and ``make reports-bad`` were last run
  on release 2.2; the RTL and the project's checks are unchanged since.
