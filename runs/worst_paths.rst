Worst paths and power of the signed-off layout
==============================================

The layout that passed sign-off is run 21, the ECO stage's layout of commit
``1b5d294`` (``7_eco.odb`` and the DEF written with it). The clean-checkout
run of commit ``1b5d294`` (``runs/signoff_4.rst``) ended with
``SIGNOFF PASS``. Its worst setup paths are still the dependency tracker's
mark compares, now with +91.5 ps at SS. Its worst hold paths are scan links
on a shared clock leaf, with +7.7 ps at FF in both modes. Of the 74.2 mW on
the workload at SS, 16.0 mW is the standard cells'. Every figure below comes
from run 21 and that sign-off run. The earlier version of this page gave the
same reports for run 15, the layout of commit ``a9d3903``.

Running the reports
-------------------

``make worst-paths`` times the final layout on the sign-off run's parasitics
in three sessions, each with one mode and one corner loaded: setup in the
functional mode at SS, and hold in the functional and shift modes at FF. A
session with several corners would mix a generated clock's latency with the
fast corner's delays. ``make power-split`` reads the sign-off run's power and
drop reports. You rerun both on a new layout after its sign-off run::

   make worst-paths power-split SIGNOFF_OUT=path/to/signoff/collector

The inputs can be given on the command line. The layout is the DEF of the
ECO stage, since the open timer that sign-off uses cannot read the router's
database.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``WORST_PATHS_LAYOUT``
     - ``build/flow/7_eco.def``
   * - ``WORST_PATHS_RUN``, ``POWER_SPLIT_RUN``
     - ``SIGNOFF_OUT`` (``build/signoff/collector``)

The results go to ``build/reports``: ``worst_paths/summary.tsv`` (one row a
path, with its class, its limit and the parts of its delay),
``worst_paths/compare.tsv``, ``worst_paths/near.tsv`` (setup endpoints near
the period, by unit), the full path text in ``worst_paths/SESSION/paths.rpt``
and ``power_split.tsv``. The path report stops when the sign-off run measured
another layout (by the DEF's SHA-256 in its report), when a loaded net has no
parasitics, or when a worst slack differs from sign-off's by more than 5 ps.
``make reports-bad`` shows both reports failing on a run without its SPEF and
on a power table without its leakage column.

On run 21 the three sessions and the power split took 8 minutes 27 seconds.

Agreement with sign-off
-----------------------

.. list-table:: Run 21, this report against the clean-checkout run of commit ``1b5d294``
   :header-rows: 1

   * - Mode and corner
     - Setup, this report (ps)
     - Setup, sign-off (ps)
     - Hold, this report (ps)
     - Hold, sign-off (ps)
   * - Functional, SS
     - +91.5
     - +91.5
     - +24.2
     - +24.2
   * - Functional, FF
     - +354.1
     - +354.1
     - +7.7
     - +7.7
   * - Shift, FF
     - +4,736.6
     - +4,736.6
     - +7.7
     - +7.7

Three settings make the figures agree. They were found on run 15 and are
unchanged:

* The parasitics are read before the SDC. The port budgets refer to the
  register whose clock arrives nearest the mean, and that register is chosen
  when the SDC is read. With the SDC read first, on unextracted clock wires,
  run 15's setup slack at FF read 3.0 ps short of sign-off's. The SPEF is
  read once more after the SDC, so that the port loads are timed.
* The report runs in the open timer, as sign-off does. On run 15 the
  router's timer, on the same DEF and SPEF, read 16 to 21 ps less setup slack
  at FF and 1.1 ps less hold slack. The flow's stages time with it, so their
  figures at FF can be that much below sign-off's.
* In the shift mode the open timer takes a clock gate's output as constant
  once its test enable is held at 1, which left 44,586 endpoints of run 15
  unclocked. The report takes the test enables of the 3,089 gates as unknown
  in that mode, which leaves the clock arcs as they are.

Setup, functional mode at SS
----------------------------

.. list-table:: Run 21
   :header-rows: 1

   * - Slack (ps)
     - Startpoint
     - Endpoint
     - Class
     - Limit
   * - +91.5
     - ``u_tracker.engine_seq[1]``
     - ``u_tracker.right_allowed[0]``
     - register to register
     - logic depth, 16 cells, 919 ps
   * - +92.3
     - ``u_tracker.engine_seq[49]``
     - ``u_tracker.right_allowed[3]``
     - register to register
     - logic depth, 16 cells, 910 ps
   * - +92.3
     - ``u_tracker.engine_seq[17]``
     - ``u_tracker.right_allowed[1]``
     - register to register
     - logic depth, 15 cells, 903 ps
   * - +95.8
     - ``u_tracker.engine_width[19]``
     - ``u_tracker.bot_allowed[3]``
     - register to register
     - logic depth, 23 cells, 897 ps
   * - +113.3
     - ``flt_ready``
     - ``u_output.ob_free[3]``
     - input port
     - port budget, 560 ps from a register clocked 63 ps after the capture register

The tracker's marks subtract the engine's width from its sequence number, and
the compare subtracts the mark from the read-out count, so two subtractions
stand in series ahead of ``bot_allowed`` and ``right_allowed``. Synthesis
mapped them as a ripple of full-adder carries, eleven ``FAx1`` in a row at
about 60 ps each at SS. The launch registers sit behind a bank clock gate at the
end of the tracker's branch, and the capture registers hang on a leaf of the
same branch without one. Launch is clocked 75 ps after capture, and the
common path gives back 35 ps, so skew costs these paths 40 ps (16 to 24 ps
in run 15)::

   449.5 ^ clockgate$_2525/GCLK (ICGx3_ASAP7_75t_SL)
   450.5 ^ u_tracker.engine_seq[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   1625.1 ^ u_tracker.right_allowed[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
   35.1 1620.2   clock reconvergence pessimism
   91.5   slack (MET)

The ``flt_ready`` budget counts from the register nearest the mean clock
arrival (447.1 ps), while ``ob_free[3]`` is clocked at 384.0 ps, so the path
starts 63 ps behind. Inside the block it takes 449 ps through 14 cells,
four of them inverters that the repair put in series after the input
buffer.

Hold, FF
--------

The five worst hold paths are the same in both modes, with the same slacks.

.. list-table:: Run 21
   :header-rows: 1

   * - Slack, functional (ps)
     - Slack, shift (ps)
     - Startpoint
     - Endpoint
     - Class
   * - +7.7
     - +7.7
     - ``u_readout.feed_select[0]``
     - ``u_readout.feed_select[1]`` ``SI``
     - scan link
   * - +8.1
     - +8.1
     - ``u_tracker.check_row_offset[1]``
     - ``u_tracker.check_row_offset[0]`` ``SI``
     - scan link
   * - +8.6
     - +8.6
     - ``u_readout.feed_select[24]``
     - ``u_readout.feed_select[29]`` ``SI``
     - scan link
   * - +8.8
     - +8.8
     - ``u_ingress1.edge_pos[0]``
     - ``u_ingress1.edge_pos[1]`` ``SI``
     - scan link
   * - +9.3
     - +9.3
     - ``u_readout.feed_select[14]``
     - ``u_readout.feed_select[8]`` ``SI``
     - scan link

Each is a register's output wired straight to the next register's scan
input. Since the chains are ordered by the clock tree, both ends hang on the
same leaf buffer, and the common path credit cancels the derates (0 to 2 ps
of skew left). What limits them is the launching flop's own clock-to-output,
25 to 26 ps, against 10 ps of uncertainty and 6 to 7.5 ps of hold time. They
lie above the 7 ps margin of hold repair at the tree and routing stages and
the 5 ps of the ECO stage, so no cell was added. In run 15 the worst hold
paths were links between leaves, with 7 to 11 ps of skew.

Macro paths
-----------

The worst path into and out of each macro class in the functional mode. The
shift mode at FF gave the same hold paths and slacks.

.. list-table:: Run 21
   :header-rows: 1

   * - Path
     - Check
     - Slack (ps)
     - Startpoint
     - Endpoint
     - Limit
   * - Into an SRAM
     - setup, SS
     - +127.9
     - ``u_ingress2.lw_req``
     - ``u_line_store.u_bank0_buf0`` ``wd_in[6]``
     - write select buffers, 9 of 16 cells, 547 ps
   * - Into an SRAM
     - hold, FF
     - +15.8
     - ``u_ingress1.beat_data[2][8]``
     - ``u_queue1.u_ram0`` ``wd_in[8]``
     - SRAM hold time 50 ps, skew 34 ps
   * - Out of an SRAM
     - setup, SS
     - +616.7
     - ``u_line_store.u_bank1_buf1`` ``rd_out[71]``
     - ``u_line_store.lr_data[199]``
     - clock-to-output 240 ps
   * - Out of an SRAM
     - hold, FF
     - +156.7
     - ``u_queue3.u_ram1`` ``rd_out[81]``
     - ``u_queue3.qr_data1[81]``
     - none, clock-to-output 196 ps
   * - Into the monitor
     - setup, SS
     - +861.7
     - ``u_monitor_ctrl.threshold[5]``
     - ``u_monitor`` ``threshold[5]``
     - none, one cell and 92 um
   * - Into the monitor
     - hold, FF
     - +31.1
     - ``u_monitor_ctrl.threshold[0]``
     - ``u_monitor`` ``threshold[0]``
     - monitor hold time 30 ps, skew 2 ps
   * - Out of the monitor
     - setup, SS
     - +781.4
     - ``u_monitor`` ``alert``
     - ``u_monitor_ctrl.mon_alert``
     - clock-to-output 264 ps
   * - Out of the monitor
     - hold, FF
     - +202.6
     - ``u_monitor`` ``code[5]``
     - ``u_monitor_ctrl.code[5]``
     - none, clock-to-output 216 ps

The line store's write path decodes, for each macro, which engine wins the
write, and that select drives the 4:1 mux of the 128-bit write data and the
address. The repair built it as a chain of eight ``BUFx2`` and ``BUFx3``
with fanouts of 11 to 29, which with the last buffer takes 547 ps of the
path's 861 ps of cells (five buffers and 401 ps in run 15).

The SRAM's 218 ps clock-to-output becomes 240 ps at SS with the 10% derate of
a typical-only view. The worst read path adds 163 ps of wire over 221 um,
from bank 1 of buffer 1 in the south row to the read data register, and
still has 617 ps. Into an SRAM, hold binds before setup: the 50 ps hold time
and a capture clock 34 ps later than the launch (after the common path
credit) leave 15.8 ps with one hold cell on the path. The monitor's arcs are
far from any limit, except its 30 ps hold time on the threshold, which the
register's clock-to-output and one cell meet with 31 ps to spare. These paths rest on the SRAM's typical view
and the monitor's written views, so they are estimates.

At 880 MHz
----------

At 1136.4 ps every path of the same clock loses 113.6 ps. The port budgets
keep their values in ps, so port paths lose as much, and so would the
crossings if their bound of one core period follows the clock. On run 21
five setup endpoints at SS have less than that, so the layout would fail by
up to 22 ps:

.. list-table:: Run 21, setup at SS
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - At 1250 ps (ps)
     - At 1136.4 ps (ps)
   * - ``u_tracker.engine_seq[1]``
     - ``u_tracker.right_allowed[0]``
     - +91.5
     - -22.1
   * - ``u_tracker.engine_seq[49]``
     - ``u_tracker.right_allowed[3]``
     - +92.3
     - -21.3
   * - ``u_tracker.engine_seq[17]``
     - ``u_tracker.right_allowed[1]``
     - +92.3
     - -21.3
   * - ``u_tracker.engine_width[19]``
     - ``u_tracker.bot_allowed[3]``
     - +95.8
     - -17.8
   * - ``flt_ready``
     - ``u_output.ob_free[3]``
     - +113.3
     - -0.3
   * - ``u_tracker.engine_width[12]``
     - ``u_tracker.bot_allowed[2]``
     - +121.6
     - +8.0
   * - ``u_ingress2.lw_req``
     - ``u_line_store.u_bank0_buf0`` ``wd_in[6]``
     - +127.9
     - +14.3

Of the 914 endpoints within a fifth of the period, 286 are in the tracker,
276 in the line store and 213 are enables of bank clock gates that
``flt_ready`` reaches. Hold and the shift mode do not depend on the core
period, and the SRAM view's 157 ps minimum period is far away.

The flow's stages also read less than the final layout. Run 21's tree stage
ended at +22.6 ps and the global routes at +14.5 ps before their repair,
which would be about -91 and -99 ps at 1136.4 ps. These are the changes to
make first:

* Register the bottom and right marks when the grant writes ``engine_seq``,
  so that the compare holds one subtraction instead of two. This takes one of
  the two carry chains off each of the tracker's worst paths.
* Synthesize at 1136.4 ps, so that synthesis can map the subtractions to
  faster adders than a carry ripple.
* Balance the tracker's branch so that ``right_allowed`` and
  ``bot_allowed`` are clocked no earlier than the ``engine_seq`` registers
  behind their bank gates. This gives back most of the 40 ps of skew.
* Place the ``ob_free`` registers on a leaf near the mean arrival that the
  filter port budget counts from, and keep the repair from building
  inverter chains on ``flt_ready``. This is worth up to 63 ps on that path.
* Compute each line store macro's write winner from the engines' next write
  requests and register it, or register a copy for each 32-bit quarter of
  the data, so that the select chain of eight buffers shrinks to one or two.
* Let the repairs use LVT cells on those paths. The SLVT share is 2.22%
  against the specification's 25%.

Run 27, both grades
-------------------

``make worst-paths GRADE=900`` on run 27, the layout of both grades, with
the parasitics of the 900 MHz grade's record run:

.. list-table:: Run 27, setup at SS, 1,111 ps
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack (ps)
   * - ``flt_ready``
     - ``clockgate$_15/ENA``
     - +80.2
   * - ``flt_ready``
     - ``clockgate$_14/ENA``
     - +80.5
   * - ``flt_ready``
     - ``clockgate$_18/ENA``
     - +84.4
   * - ``u_tracker.engine_seq[16]``
     - ``u_tracker.bot_allowed[1]``
     - +94.1
   * - ``u_ingress3.read_ptr[0]``
     - ``u_line_store.u_bank3_buf0`` ``wd_in[70]``
     - +122.3

The worst paths now run from ``flt_ready`` into the output stage's bank
clock gates. The filter port budget of 560 ps counts from the mean ``clk``
arrival (462 ps at SS), and the tree clocks those gates at 365 ps, so the
path has 97 ps less than a register at the mean would give it. The
tracker's compares follow at +94.1 ps and the line store's write data at
+122.3 ps. Of the 1,492 setup endpoints within a fifth of the period, 468
are in the tracker, 459 in the line store and 228 are bank clock gates (216
of them reached from ``flt_ready``). Every path of the core clock has
139 ps more in the 800 MHz grade, whose worst setup slack at SS is
+219.2 ps on the same path. Hold is the same in both grades: +7.2 ps at FF,
on a scan link in the tracker. The SRAM inputs hold by +13.4 ps at FF.

Power split
-----------

``make power-split`` splits the sign-off run's power on the workload at SS
(``test=workload``, 2,010 to 10,429 ns) from its table of instances, and
holds every sum to the run's own figures within 0.01 mW.

.. list-table:: Run 21, clean-checkout run of commit ``1b5d294``
   :header-rows: 1

   * - Part
     - Instances
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - Standard cells, fill and taps included
     - 879,228
     - 8.148
     - 7.431
     - 0.382
     - 15.962
   * - SRAMs, Liberty view
     - 18
     - 21.909
     - 0.841
     - 2.320
     - 25.069
   * - SRAMs, stated 1.8 mW each
     - 18
     -
     -
     -
     - 32.400
   * - Monitor, its view
     - 1
     - 0
     - 0
     - 0.400
     - 0.400
   * - Monitor, stated 0.4 mW
     - 1
     -
     -
     -
     - 0.400
   * - Total
     - 879,247
     - 30.057
     - 8.272
     - 3.102
     - 74.231

The standard cells' 15.96 mW splits into 6.45 mW of clock network, 4.58 mW of
registers and 4.93 mW of logic. Sign-off adds each macro's stated power to
its own Liberty power, so the 58.27 mW of the macros holds 25.07 mW from the
SRAM's view, 32.4 mW stated for the SRAMs, and the monitor twice, once as the
0.4 mW of leakage that its view carries and once as the stated 0.4 mW.

The drop figures (0.55% on ``VDD``, 0.57% on ``VSS``) are therefore
conservative against the specification's 1.8 mW per SRAM, because sign-off
adds the stated figure to each macro's own Liberty power. The drop analysis
of the same run sets 2.970 to 3.485 mW on each SRAM and 0.8 mW on the
monitor, and its log gives a total of 7.42e-02 W on each rail, the 74.2 mW
of the power check. The SRAMs and the monitor thus draw 58.3 mW in the drop
analysis, where the specification assumes 32.8 mW. The SRAM view is
typical-only, so its share is an estimate.

What was not run
----------------

The report covers setup in the functional mode at SS and hold at FF in both
modes. It did not time the TT corner, hold at SS or setup in the shift mode,
and it judges a path's limit by a rule of thumb on its parts (clock-to-output,
skew, wire, buffers, cells), whose figures stand beside it in the summary.
The 880 MHz figures shift run 21's slacks by 113.6 ps, and no layout was
built at that period, so none of the changes above has been tried.
``make reports-bad`` was run on run 15 and not again on run 21. The
shift-mode session changes the open timer's reading of the clock gates as
described above, and its result agrees with sign-off's figures for that
mode, which is the only check of it.
