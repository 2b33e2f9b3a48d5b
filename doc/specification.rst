Collector specification
=======================

The collector gathers the loop-filter parameters of one decoder core. Four
entropy engines decode tiles and subpictures out of raster order and send CTU
records and 4x4-block edge summaries, each on its own port. The collector
stores them, releases the CTUs in picture raster order once their left and
upper neighbours' summaries are in, derives the deblocking boundary strengths
across each CTU's left and top edges, and sends the record, the strengths and
the edge flags to the filter pipeline. It is built flat in ASAP7 with 18
SRAM macros and the power team's droop and temperature monitor, in two
speed grades of one layout, 800 MHz and 900 MHz.

What you see at the ports and registers is given in the interface page. The
unit ports are given in the units page. This page gives the structure, its
sizes and rates, and the clocking, reset and test plan. The floorplan is
derived in the floorplan page.

Data flow
---------

A CTU arrives as 163 beats: 35 record beats, then 32 summaries each of its
top row, left column, bottom row and right column. The record and the top and
left summaries (99 beats) are kept in the engine's reorder queue until the
CTU is released. The bottom row goes to the line store, where the CTU below
reads it, and the right column to the left store, where the CTU to the right
reads it.

.. list-table::
   :header-rows: 1

   * - Store
     - Macros
     - Organisation
     - Capacity
   * - Reorder queue, one per engine
     - 2
     - Entry *i* in macro *i* mod 2, address *i* div 2. Slot *q* holds entries 100 *q* to 100 *q* + 98
     - 5 CTUs of 99 entries (500 of 512 entries)
   * - Line store
     - 8
     - Bank = 4x4 column *x* mod 4, address *x* div 4, buffer = CTU row mod 2, for *x* in 0 to 1023
     - One bottom row for each of 32 CTU columns and both row parities
   * - Left store
     - 2
     - Slot = *S* mod 16, 4x4 row *y* in macro *y* mod 2 at address 16 slot + *y* div 2
     - 16 right columns

The queue's slots are 100 entries long, not 99, so that entry *k* of every
slot lies in macro *k* mod 2. The readout can then read the record from one
macro while it reads summaries from the other.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Function
   * - ``engine_ingress``
     - ``u_ingress0`` to ``u_ingress3``
     - Port register and skid buffer, beat index, type check, admission request, steering to the queue and stores, arrival pulses
   * - ``reorder_queue``
     - ``u_queue0`` to ``u_queue3``
     - Two macros, read before write
   * - ``line_store``
     - ``u_line_store``
     - Eight macros, write crossbar from four engines, four-bank read
   * - ``left_store``
     - ``u_left_store``
     - Two macros, write crossbar from four engines
   * - ``dependency_tracker``
     - ``u_tracker``
     - Configuration sets, admission checks, scoreboard of 8 global rows by 32 columns, raster release, ownership rules, error flags
   * - ``ctu_readout``
     - ``u_readout``
     - Queue and store reads, operand staging, ``LANES`` strength lanes, beat assembly
   * - ``bs_lane``
     - ``LANES`` inside the readout
     - One segment a cycle, luma and both chroma strengths
   * - ``output_stage``
     - ``u_output``
     - Output buffer and the filter port registers
   * - ``apb_regs``
     - ``u_apb``
     - APB register map in the ``pclk`` domain
   * - ``cdc_config``, ``cdc_code``
     - ``u_cdc_config``, ``u_cdc_code``
     - Four-phase transfers between the domains
   * - ``monitor_ctrl``
     - ``u_monitor_ctrl``
     - Monitor inputs, code capture, alert register and alert hold count
   * - ``droop_monitor``
     - ``u_monitor``
     - The power team's monitor, a black box
   * - ``sram_256x128``, ``clock_gate``, ``sync_cell``, ``reset_sync``
     -
     - Wrappers of the library cells and macros

Release and ownership
---------------------

The tracker numbers every CTU with a running sequence number *S*, which
counts on across pictures, and every CTU row with a global row number *G*.
Both are 16 bits wide and compared modulo 2^16. Two pictures at most are in
the block at once (at most 2 x 2,048 CTUs), so the signed difference of two
numbers is never ambiguous.

The release rule, the admission checks and the ownership rules are given in
the interface page. Every wait in them is on a CTU earlier in raster order,
and releases and read-outs go in raster order, so the pointer always advances
while the engines deliver. The protocol models check this at a reduced size.

An ownership rule needs only the count of read-out CTUs, because releases
and read-outs go in raster order. The bottom row of CTU (*r*, *c*) may be
written once the count has passed the *S* of (*r* - 1, *c*), whose read-out
also means that (*r* - 2, *c*) wrote the entry before. For row 0, the count
must have passed every CTU of the earlier pictures, which is stricter than
the last reader of that entry but needs no picture history. The right column
of CTU *S* may be written once the count has passed *S* - 15.

Pipeline and latency
--------------------

A released CTU's first beat must leave within 8 cycles of its last
neighbour's arrival. The path below takes 7 edges from the engine port to the
filter port.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - The last needed beat is in the ingress port register
   * - 1
     - Its SRAM write is granted and the arrival pulse is high
   * - 2
     - The scoreboard bit is set, the release condition is true, the release register is loaded
   * - 3
     - The readout issues the queue read of the HEAD and the stores' first reads
   * - 4
     - The macro delivers
   * - 5
     - The data is in the register next to the macro
   * - 6
     - The beat is in the output register and ``flt_valid`` is high

Rates
-----

.. list-table::
   :header-rows: 1

   * - Resource, per released CTU
     - Accesses
     - Per cycle
     - Cycles
   * - Reorder queue reads
     - 99
     - 1 while the record is read, then 2
     - about 50
   * - Reorder queue writes of the engine
     - 99
     - 1, when no read is on that macro
     - shared with the reads
   * - Line store reads
     - 32
     - 4
     - 8
   * - Left store reads
     - 32
     - 2
     - 16
   * - Lanes
     - 64 segments
     - ``LANES``
     - 64 / ``LANES``
   * - Filter port
     - 38 beats
     - 1
     - 38

The queue reads set the rate at about 50 cycles a CTU, below the 64 that the
filter pipeline needs, when the output pipeline rather than the engines sets
the pace. That is the case for the workload of 1920x1080 in four tile
columns of at most 4 CTUs, one engine each.

A 4096-wide picture in four 8-CTU tile columns cannot reach 64 cycles. Each
engine's 8 CTUs of a row are released back to back, and its queue holds 5, so
the engine must refill the queue while its CTUs are read, on the same
single-port macros, where reads go first. The summary reads of a CTU that
reads ahead skip a cycle on the macro that the same engine's queue write
wants, so the refill overlaps the reads. This is a limit of the queue size of
the requirements. The bench's ``wide`` run measures it on a 4096x384 picture
(32x3 CTUs, engines at full rate, filter port always ready) as the mean
interval from the first beat of CTU (1,0) to that of CTU (2,31), 63
intervals, and prints it as ``ctu_interval_4096_cycles``: 91.4 cycles for
every ``LANES`` from 2 to 8, because the queue reads and writes set it. The
run fails above 92.7 cycles.

Monitor alert
-------------

``monitor_ctrl`` holds the alert, so that a supply that hovers at the
threshold gives the power manager one rising edge of ``mon_alert`` and not one
per crossing. A 5-bit count on the unit's gated clock is loaded with 16 at
every edge at which the monitor's alert is 1, counts down to 0 otherwise, and
is cleared by the core reset and at every edge that finds the enable register
at 0. ``mon_alert`` is registered as the monitor's alert OR a count other than
0. It rises 2 ``clk`` cycles after the level reaches the threshold and falls
18 cycles after the level drops below it. A new crossing after 16 or fewer
cycles below the threshold keeps it high, and a single one-cycle crossing
holds it for 17 cycles. The hold counts ``clk`` cycles, so it lasts 16 cycles
in both speed grades (20 ns at 800 MHz, 17.8 ns at 900 MHz).

When the enable register loads 0 at edge E, the count is cleared at E+1 and
``mon_alert`` is 0 at E+2. The unit's clock gate stays open for those two
edges, so the count is 0 before the clock stops, and the next enable starts
with no hold. Every ``COMMIT``, ``ERROR`` clear and monitor write loads the
settings again, and a load with the enable at 1 leaves the count as it is. A
core reset clears the count and ``mon_alert`` at the same edge. The rules at
the port are given in the interface page.

The hold is part of the RTL from release 2.0 on. Release 1.3 added it as a
functional ECO on the routed layout of release 1.2, with the same rule at the
port, and release 1.2 lacks it: there ``mon_alert`` is the monitor's alert
registered once, and it falls 2 cycles after the level drops below the
threshold.

Clocks, resets and test
-----------------------

``clk`` clocks the core, at 1.25 ns in the 800 MHz grade and at 1.111 ns
in the 900 MHz grade, and ``pclk`` (10 ns) the APB registers. The two are
asynchronous. Two four-phase transfers cross between them, built from
``sync_cell``: ``cdc_config`` carries the configuration set, the monitor
settings and the error clears from APB to core, and ``cdc_code`` carries the
monitor code and alert back. Status and error flags are single bits, each
through a ``sync_cell``.

Each unit's registers hang on a ``clock_gate`` at the root of the unit's
subtree, enabled while the unit has work or while its domain's reset is
asserted, and synthesis adds gates for register banks below. Synchronous
reset needs clock edges, which is why the reset enables every gate. The SRAM
clock pins hang on their unit's gated clock.

Both resets enter through ``reset_sync``, which synchronizes assertion and
release. Its first output (``rst_early``) clears the handshake registers
(``eng*_ready``, ``flt_valid``, ``apb_pready``), and its second output
(``rst``), one cycle later, resets the rest of the domain, so a transfer that
completes at the edge where the handshake clears is still taken. A reset must
last at least 6 cycles of its clock. ``test_mode`` drives both outputs
straight from the reset pin.

Scan uses 8 chains of about equal length, stitched by location after the
first global placement. The flip-flops are swapped for scan flip-flops
after the floorplan. ``scan_en`` drives every clock gate's test enable. A
lockup latch is placed wherever a chain passes between ``pclk`` and ``clk``
flops, and every chain starts and ends on a ``clk`` flop.

Sizes
-----

The plan estimates about 48,000 cells with 4 lanes. The first full
synthesis counted them for three lane counts, at the slow corner with the
functional constraints:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Standard-cell area (um2)
     - Mean CTU interval of the workload (cycles)
   * - 2
     - 52,052
     - 10,032
     - 56.6
   * - 4
     - 54,104
     - 10,240
     - 57.2
   * - 8
     - 57,172
     - 10,644
     - not run

``LANES`` is 2, the count nearest the estimate. The rate hardly moves with
it, because the queue reads, not the lanes, set it: with 2 lanes an edge takes
16 cycles, still inside the 50 cycles of queue reads. The block is 8% above
the estimate, mostly because every register is kept as written and synthesis
adds clock gates for register banks. Nothing was padded or cut to meet it.
The outline is derived from the cell area after the scan swap in the
floorplan page.

Verification
------------

The testbench is written from the interface page, with a transaction-level
reference model of the whole block. Its runs are listed in the README. Two
Murphi models check the ordering protocol before the tracker's RTL (see the
protocol models page). Sign-off runs the bench on the RTL and on the
netlists, with coverage and mutants.

RTL freeze
----------

The RTL is frozen at the commit that set ``LANES`` to 2 (``2cef32a``). From
then on an RTL change needs a reason from a report, a review or a failing
test, and coverage is checked in CI. The floorplan keeps the outline that the
54% starting utilization gave on the frozen netlist (51,954 cells, 11,580 um2
of standard cells after the scan swap and 25,421 um2 of macros):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Core
     - 206.334 x 332.100 um (68,524 um2)
   * - Die
     - 209.574 x 335.340 um (70,278 um2)
   * - Aspect, height over width
     - 1.600
