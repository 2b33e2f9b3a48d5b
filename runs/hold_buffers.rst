Hold buffers: causes and fixes
==============================

Run 15, the layout signed off from commit ``a9d3903``, held 13,518 hold
buffers among its 74,739 cells, and 10,582 of them came from the clock tree
stage. ``make hold-breakdown`` traces every hold buffer of a layout forward to
the endpoints that it delays, times those in both modes at SS and FF on the
extracted wires, and classes each buffer by the worst hold path of its
endpoints. It also lists, for the tree stage's database before any repair
(``4_cts_tree.odb``), every endpoint under the hold margin in each mode and
corner, which shows who asked for the buffers.

Run 15
------

.. list-table:: Hold buffers of run 15 by endpoint class and stage
   :header-rows: 1

   * - Class
     - Clock tree
     - Routing
     - ECO
     - Total
   * - Scan links (a flop's output to the next scan input)
     - 5,683
     - 1,517
     - 163
     - 7,363
   * - Input ports to their first registers
     - 1,909
     - 763
     - 7
     - 2,679
   * - Crossings from ``pclk`` to ``clk``, shift mode
     - 1,595
     - 14
     - 0
     - 1,609
   * - SRAM inputs
     - 1,098
     - 237
     - 70
     - 1,405
   * - Register to register
     - 237
     - 128
     - 7
     - 372
   * - Register and scan link behind one buffer
     - 56
     - 22
     - 2
     - 80
   * - Monitor inputs
     - 4
     - 6
     - 0
     - 10
   * - Total
     - 10,582
     - 2,687
     - 249
     - 13,518

No hold buffer served a lockup latch or an output port. Every class but the
crossings was asked for at FF in the functional mode (the scan inputs are
checked in both modes alike), and the crossings only in shift mode, where
the tester drives ``clk`` and ``pclk`` from one edge.

.. list-table:: Endpoints under the 15 ps margin after the tree of run 15, before repair
   :header-rows: 1

   * - Class
     - func FF
     - func SS
     - shift FF
     - shift SS
     - Median slack at FF (ps)
   * - Scan links
     - 5,178
     - 272
     - 5,178
     - 272
     - +10.3
   * - Input ports
     - 548
     - 545
     - 548
     - 545
     - -27.1 (-38.7 at SS)
   * - Register to register
     - 445
     - 0
     - 445
     - 0
     - +11.5
   * - SRAM inputs
     - 648
     - 0
     - 648
     - 0
     - -1.4
   * - Crossings
     - 0
     - 0
     - 230
     - 230
     - -65.8 (-88.9 at SS)

Causes
------

Scan links
   Stitching cut the chains by place, so neighbours sat on different leaves
   and often behind different unit clock gates. Their clock paths part near
   the root, and the 5% derates then count on some 250 ps of unshared path
   at FF, on top of the skew between the leaves. A flop's clock-to-output
   (about 36 ps at FF) nearly covers the 10 ps uncertainty and the scan
   input's 6 ps hold, so most links missed only the 15 ps margin.
Crossings
   ``pclk``'s tree of 585 sinks reached its registers about 140 ps (SS)
   before ``clk``'s, and the handshakes' payload runs from ``pclk`` registers
   into ``clk`` registers through one gate.
Input ports
   The specification lets an input change at the mean clock arrival
   (minimum input delay 0), while its first register sits behind a unit
   clock gate, later than the mean, and the derates count on the whole of
   both clock paths. Each input needs about 40 ps at FF. The budget is the
   specification's and stays.
SRAM inputs
   The SRAM view asks for 50 ps of hold, the macro derate adds 10% to it, and
   the write data comes from registers behind another unit's gate.
Margin
   Hold was repaired to 15 ps above the uncertainty. Between the tree stage
   and the extracted layout, hold slack moved by up to 14.2 ps (1st
   percentile) for register endpoints and 21.0 ps for SRAM inputs, but only
   3.6 ps for scan links. The estimates were the cause: the platform's layer
   values put ``clk``'s tree 15 ps (placement) and 36 ps (global routes)
   later at FF than extraction does, and ``pclk``'s by less, so the routing
   stage repaired misses that the final layout never has.

Fixes
-----

Each fix was judged at the clock tree stage, on the same placement, before
any layout was routed.

* The tree stage orders each chain by the tree once it is built
  (``flow/scan_reorder.tcl``). It keeps each chain's flops, lockup latch,
  first flop and last flop, groups the others by their path from the clock
  port, walks each leaf from the flop nearest the last one, and takes the
  branches with the latest clock first, so that a link between two leaves
  runs from a later clock to an earlier one. 17,237 of the 21,137 links share
  a leaf in run 21.
* ``pclk`` gets a chain of ``BUFx4`` at its root until its mean arrival at SS
  reaches ``clk``'s (``flow/clock_balance.tcl``). Run 20 took 8 buffers
  (511.7 ps against 481.5 ps), run 21 took 6 (428.4 ps against 425.0 ps). In
  functional use the clocks are unrelated.
* The tree and routing stages estimate wires from the extraction rules.
* Hold repair may use the kit's delay cells (``HB1xp67`` to ``HB4xp67``),
  which the general bar on ``*xp*`` cells kept out, and one of which does the
  work of several buffers.
* The hold margin is the largest 1st-percentile move of hold slack from the
  tree stage to the extracted layout, taken per class on run 18, whose
  estimates come from the extraction rules: SRAM inputs 7.0 ps, crossings
  4.3, register to register 3.7, input ports 2.7, scan links 1.4. It is now
  7 ps in place of 15. The ECO stage still repairs to 5 ps, and adds its own
  padding where coupling may take hold away.

.. list-table:: Trials at the clock tree stage
   :header-rows: 1

   * - Trial
     - Hold buffers of the stage
     - Note
   * - Run 15 as it was
     - 10,582
     - 6,853 endpoints under the margin at FF
   * - Chains ordered by tree path alone
     - 5,227
     - 1,946 endpoints under the margin
   * - and ``pclk`` delayed (5 buffers)
     - 4,251
     - crossings from 230 endpoints at -65.8 ps to 187 at +10.8 ps
   * - Branches taken nearest first
     - 4,618
     - 407 scan links under the margin against 228
   * - Branches taken latest first, SRAM clocks one level up
     - 5,524
     - SRAM inputs worse: 859 under the margin at a median of -23.4 ps
   * - The same with delay cells
     - 2,535
     - 
   * - Latest first, no SRAM change, delay cells (run 16)
     - 2,384
     - 

Hanging each SRAM's clock pin on the net above its leaf buffer was meant to
clock the SRAMs one buffer earlier. It clocked them later: the upper nets are
trunks that end far from the SRAMs, so each pin added a long wire and its
25 fF to a net that also drives other leaves. It was dropped.

The routed trials (runs 16 to 20 of the run table) then settled the
estimates and the margins.

.. list-table:: Routed trials
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers (tree, routing, ECO)
     - Flow WNS at SS (ps)
     - Flow hold at FF (ps)
   * - 16
     - order, ``pclk`` delay, delay cells
     - 4,279 (2,384, 1,677, 218)
     - +102.0
     - +14.0
   * - 17
     - hold margin 4 ps on the platform's estimates
     - 4,259
     - +106.0
     - +7.5
   * - 18
     - estimates from the extraction rules
     - 3,111 (2,114, 806, 191)
     - +47.2
     - +13.2
   * - 19
     - as 18, setup repaired to 50 ps
     - 2,939
     - +52.5
     - +13.7
   * - 20
     - as 18, hold margin 7 ps
     - 2,872 (1,897, 877, 98)
     - +37.7
     - +7.4
   * - 21
     - as 20, chain 7 starting on a ``clk`` flop, flop ahead of each lockup kept
     - 3,550 (1,940, 1,463, 147)
     - +81.3
     - +7.7

Run 17 shows that a lower margin on the old estimates gains nothing, since
the routing stage then repairs the same endpoints on pessimistic clock wires.
On run 16 the mean ``clk`` arrival at FF was 266.9 ps after the tree,
288.8 ps on the global routes and 252.3 ps extracted. With the extraction
rules the setup repair also stops adding slack that only the old estimates
asked for, so the flow's setup slack at SS fell from +102 to +47 ps. Its
worst path in run 18 and run 20 is ``scan_in[7]`` to the first ``pclk`` flop
of chain 7 in the functional mode, which carries four hold cells for the
scan input's zero minimum delay, so a setup margin in repair (run 19) only
moved other paths and was not kept.

A whole sign-off run of run 20 from a clean checkout passed every check but
crossings: the reorder had put a synchronizer's first stage ahead of chain
7's lockup latch, which it then drove. Its worst setup path at SS, +26.9 ps
in sign-off's timing, was the ``scan_in[7]`` path above. Run 21 keeps the
flop ahead of each lockup latch in place, and its stitching starts chain 7 on
a ``clk`` flop with a lockup latch into the ``pclk`` flops and another out,
so no scan input enters a ``pclk`` flop. The moved flop and the second latch
changed the placement and the tree (``clk`` latency 426 to 454 ps at SS
against 480 to 508), and run 21 ended with 3,550 hold cells, 701 of them
added by the routing stage at input ports against 23 in run 20. That
difference has not been traced further. Run 21 is the layout that went to
sign-off.

Run 21
------

.. list-table:: Hold cells of run 21 by endpoint class and stage
   :header-rows: 1

   * - Class
     - Clock tree
     - Routing
     - ECO
     - Total
   * - Input ports
     - 998
     - 701
     - 3
     - 1,702
   * - SRAM inputs
     - 471
     - 523
     - 74
     - 1,068
   * - Register to register
     - 204
     - 90
     - 33
     - 327
   * - Crossings, shift mode
     - 238
     - 63
     - 0
     - 301
   * - Scan links
     - 29
     - 86
     - 37
     - 152
   * - Total
     - 1,940
     - 1,463
     - 147
     - 3,550

They are 2,051 ``HB1xp67``, 494 ``HB2xp67``, 575 ``HB3xp67``, 71
``HB4xp67`` and 359 buffers. Every one is asked for at FF, the crossings in
shift mode and the rest in the functional mode.

.. list-table:: Endpoints under the 7 ps margin after the tree of run 21, before repair
   :header-rows: 1

   * - Class
     - func FF
     - func SS
     - shift FF
     - shift SS
   * - Input ports
     - 534
     - 526
     - 534
     - 526
   * - SRAM inputs
     - 561
     - 0
     - 561
     - 0
   * - Scan links
     - 23
     - 8
     - 23
     - 8
   * - Crossings
     - 0
     - 0
     - 20
     - 2
   * - Register to register
     - 5
     - 0
     - 5
     - 0

What is left, and why:

* Input ports (1,702) keep the specification's zero minimum input delay, now
  with one or two delay cells per input where run 15 had three or four
  buffers.
* SRAM inputs (1,068) keep the 50 ps hold of the view. A leaf buffer of the
  SRAM's own, placed at its pins and fed from higher up the tree, is the
  next step and has not been tried.
* Register to register (327): in run 20, 264 of these endpoints were the
  configuration registers of the ``clk`` side of the crossing
  (``u_cdc_config.cfg``) feeding the tracker's configuration sets with no
  logic between, whose gate branch the tree clocked earlier than the
  tracker's. Run 21's tree left 5 such endpoints under the margin.
* Crossings (301) are paths from ``pclk`` to ``clk`` whose clock paths share
  nothing, so the derates count on both trees. The ``pclk`` delay now ends
  3 ps after ``clk``'s mean, where run 20's ended 30 ps after it.
* Scan links (152) are the links between leaves that an order cannot avoid.

Before and after
----------------

Sign-off figures are from the whole runs of ``signoff_3.rst`` (run 15) and
``signoff_4.rst`` (run 21).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 21
   * - Hold cells
     - 13,518
     - 3,550
   * - Cells, fill and taps aside
     - 74,739
     - 65,741
   * - Standard-cell area (um2)
     - 13,948
     - 13,083
   * - Utilization of the core, cells and macros
     - 57.5%
     - 56.2%
   * - Setup slack at SS, func (sign-off, ps)
     - +128.6
     - +91.5
   * - Hold slack at FF (sign-off, ps)
     - +12.9
     - +7.7
   * - Power at SS on the workload (sign-off, mW)
     - 74.6
     - 74.2
   * - Standard cells, busy and idle (``make idle-power``, mW)
     - 16.16, 0.698
     - 15.86, 0.628
   * - Idle against full load
     - 4.3%
     - 3.96%

The hold buffers' classes come from ``make hold-breakdown`` on each layout.
For run 15 the endpoint list before repair was taken on a copy of its
placement with the tree stage of that commit, whose estimates used the
platform's layer values.

Run 27
------

``make hold-breakdown`` on run 27, the layout of both speed grades, counts
2,979 hold cells. The classes and their causes are those of run 21 above.

.. list-table:: Hold buffers of run 27 by endpoint class and stage
   :header-rows: 1

   * - Class
     - Tree stage
     - Routing
     - ECO
     - Total
   * - Input port
     - 968
     - 347
     - 16
     - 1,331
   * - SRAM input
     - 506
     - 403
     - 45
     - 954
   * - Register
     - 252
     - 171
     - 9
     - 432
   * - Scan link
     - 41
     - 91
     - 28
     - 160
   * - Crossing
     - 45
     - 46
     - 9
     - 100
   * - Monitor
     - 2
     - 0
     - 0
     - 2

All but 4 of the cells outside the crossings serve endpoints whose worst
hold is in the functional mode at FF, and the crossings' 100 serve the shift
mode at FF. After the tree, before
repair, 2,198 endpoint checks behind input ports and 1,000 on SRAM inputs
were under the margin, over both modes and both corners.


Run 27 counted by cause
-----------------------

The counts above go by instance name (``hold`` and a number). A buffer or
delay cell that serves hold under another name is missed, and a cell that
another step placed under that name is counted as hold repair's. ``make
hold-breakdown`` now counts by cause, and keeps the count by name as one
column.

It takes every buffer and delay cell of the layout, whatever its name or the
step that placed it. A cell whose input lies on the clock network in either
mode, or is held at one value in both modes (the scan enable tree and
tie-offs), is set apart. Every other cell is on a data path. In each mode at
SS and FF the breakdown finds the worst hold path through the cell's output
and takes the delay of every buffer and delay cell on that path out of its
slack. The cell is a hold cell when it is a delay cell, which no step but
hold repair may use, or when that reduced slack is under the hold margin
(7 ps) in at least one mode and corner. Its class is that of the path with
the least reduced slack, and its area is the library's. A cell on no timed
path and on no clock or constant net, an endpoint of no known kind, or a line
that the tables cannot read stops the breakdown with an error. It was seen to
stop on a copy of run 27's tree stage with one buffer added that drives
nothing, and on tables with an unknown class and with a slack of ``n/a``.

The recount ran on run 27's final database (``7_eco.odb``, checksum
``ee33986b88121781``, rebuilt from commit ``978be8e``) with its extracted
parasitics, at commit ``c24f814``. The breakdown before this change, run on
the same copy, gave exactly the figures of the section above (2,979 cells,
1,331, 954, 432, 160, 100 and 2 by class).

.. list-table:: Hold cells of run 27, by name and by cause
   :header-rows: 1

   * - Class
     - By name
     - Area (um2)
     - By cause
     - Area (um2)
     - Not named hold
   * - Input ports
     - 1,331
     - 103.6
     - 1,899
     - 152.0
     - 568
   * - SRAM inputs
     - 954
     - 62.9
     - 999
     - 66.8
     - 45
   * - Register to register
     - 432
     - 26.1
     - 444
     - 26.9
     - 0
   * - Scan links
     - 160
     - 9.7
     - 173
     - 10.8
     - 13
   * - Crossings, shift mode
     - 100
     - 6.3
     - 88
     - 5.6
     - 0
   * - Monitor inputs
     - 2
     - 0.1
     - 2
     - 0.1
     - 0
   * - Total
     - 2,979
     - 208.7
     - 3,605
     - 262.1
     - 626

Every cell named hold is a hold cell by cause too. Twelve of them move from
the crossings to register to register: delay cells before nine code capture
registers of ``u_cdc_code`` and three registers of the tracker and the
output stage, which lie on a crossing path and on a register to register
path at once. No mode needs them now, and the least reduced slack is the
register path's in the functional mode.

The 626 cells under other names were missing from the count by name:

* 568 are the input stage's: 542 input buffers that placement puts on every
  input port (534 before registers, 8 on ``scan_in``), and 26 port buffers
  that ``flow/port_buffers.tcl`` places at the pins.
* 48 are buffers of the timing repairs (``rebuffer``), 47 of them placed
  during placement, on input, SRAM and scan paths.
* 10 are design repair's buffers (``load_slew``) on SRAM and scan paths.

Hold repair sized 298 of these into delay cells and kept their names: 8 in
the tree stage, 278 on the global routes and 12 in the ECO stage. Those
delay cells were counted nowhere before.

357 of the delay cells (21.5 um2) are counted although no mode needs them
now: with every buffer and delay cell of their worst path taken out, that
path would still keep the margin at both corners. They are 116 on SRAM
inputs, 118 register to register, 89 scan links, 32 crossings and the 2 at
the monitor.

Set apart are 914 cells of the clock network (160.6 um2) and 1,222 on
constant nets (124.3 um2): the scan enable tree's 1,206 buffers, 8 buffers
that the routing stage's design repair put on ``scan_en``, and 8 buffers of
the synthesized netlist behind a tie cell. The other 3,986 buffers on data
paths (376.7 um2) are no hold cells.

The endpoints under the margin after the tree, before repair, are those of
the earlier count:

.. list-table:: Endpoints under the 7 ps margin after the tree of run 27, before repair
   :header-rows: 1

   * - Class
     - func FF
     - func SS
     - shift FF
     - shift SS
   * - Input ports
     - 550
     - 549
     - 550
     - 549
   * - SRAM inputs
     - 500
     - 0
     - 500
     - 0
   * - Register to register
     - 304
     - 0
     - 304
     - 0
   * - Scan links
     - 29
     - 8
     - 29
     - 8
   * - Crossings
     - 0
     - 0
     - 16
     - 11

The 31 cells that the repair messages miss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold repair's own messages in run 27's stage logs add up to 1,790 cells in
the tree stage, 1,051 on the global routes and 107 in the ECO stage, 2,948
in all, while the DEFs hold 2,979 cells named hold. The 31 others were placed
by the design repair (``repair_design``), which every stage from the tree on
runs before setup and hold repair. In the ECO stage it added none. Where its
own sizing and buffering make hold worse on a path, it mends that path with
buffers under hold repair's names. Its log then has one line saying that a
mode it had met misses now and is repaired, with no count, and the stage
summary that make prints shows only hold repair's counts.

To see which command placed them, synthesis, floorplan and placement of
commit ``978be8e`` were rebuilt in a separate folder (the placement DEF has
the same cells), and the tree stage was run again with each repair command
wrapped to list the cells that it adds. Its DEF is byte for byte run 27's.
The routing stage was run the same way on run 27's tree database, up to
detailed routing.

.. list-table:: Cells added by each repair command, run 27
   :header-rows: 1

   * - Stage
     - Command
     - Named hold
     - Other names
     - In hold repair's messages
   * - Tree
     - design repair
     - 24
     - 88
     - no
   * - Tree
     - setup repair
     - 23
     - 0
     - yes
   * - Tree
     - hold repair
     - 1,767
     - 0
     - yes
   * - Routing
     - design repair
     - 7
     - 8
     - no
   * - Routing
     - setup repair
     - 16
     - 48
     - yes
   * - Routing
     - hold repair
     - 1,035
     - 0
     - yes

The tree stage's 24 (``hold12848`` to ``hold12871``) are 20 cells in pairs
on write data inputs of the queue SRAMs, 2 between ``u_tracker.error_flags[0]``
and its APB synchronizer and 1 between ``presetn`` and the APB reset
synchronizer (both in shift mode), and 1 on the scan link into
``u_readout.top_q[22][47]``. The design repair had sized
``u_readout.feed_select[9]`` from ``SDFHx1`` to ``SDFHx4``, which took 7 ps
off its clock to output and left that link under the margin, and the two
inverters on the ``presetn`` path from ``INVx2`` to ``INVx5``. The write data
paths were already under 0 (``u_queue1.u_ram1`` ``wd_in[15]`` at -0.7 ps at
FF) and lost about 2 ps more to the changed loads.

The routing stage's 7 (``hold14988`` to ``hold14994``) sit on three write
data inputs of queue 1 (``wd_in[126]`` and ``wd_in[123]`` of ``u_ram1``,
``wd_in[123]`` of ``u_ram0``). The design repair mended 207 slew violations on
the global routes by sizing, and sized the delay cells ``hold13492`` and
``hold13510`` (``HB1xp67``) down to buffers. That took 50 to 56 ps off each
path (the output of ``hold13492`` at 344.5 ps before and 288.6 ps after, at
FF), and the repair put two or three buffers behind each. Slack at those
inputs went from about +42 to about +32 ps at FF.

The flow is unchanged. A count taken from the repair messages misses the
design repair's cells, so the breakdown counts from the database.

A quick report for clock tree trials
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make hold-trial TRIAL_DIR=folder`` reads the trial's ``4_cts_tree.odb`` and
``4_cts.odb`` and prints the endpoints under the margin before repair, by
class at SS and FF in each mode, and the hold cells of the repaired tree stage
by class, counted by cause with their area and beside the count by name. It
times the tree stage on estimated wires, as the stage does, and writes its
tables to ``hold_trial`` in that folder. On run 27's tree stage it took
38 s with 4 threads and gave 2,439 hold cells (199.2 um2), 1,814 of them by
name.

What the count leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Only the worst hold path through a cell in each mode and corner is judged,
  so a buffer that a second path needs more may be missed. Delay cells are
  counted in any case.
* A buffer placed for slew or setup counts as a hold cell when hold needs the
  path's delay, because the count charges the whole path's buffers and delay
  cells together.
* Pairs of inverters are not counted.
* The release 2.0 layout has not been recounted yet.
