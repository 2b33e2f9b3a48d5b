Worst paths and power of the signed-off layout
==============================================

The layout that passed sign-off is the ECO stage's layout of commit
``a9d3903`` (run 15, ``7_eco.odb`` and the DEF written with it), and the
clean-checkout sign-off run on it ended with ``SIGNOFF PASS``
(``signoff_3.rst``). Its worst setup paths are the dependency tracker's mark
compares, with +128.6 ps at SS. Its worst hold paths are scan links in the
readout, with +12.9 ps at FF in both modes. Of the 74.6 mW on the workload at
SS, 16.3 mW is the standard cells'. Every figure below comes from that layout
and that run.

Running the reports
-------------------

``make worst-paths`` times the final layout on the sign-off run's parasitics
in three sessions, each with one mode and one corner loaded: setup in the
functional mode at SS, and hold in the functional and shift modes at FF. A
session with several corners would mix a generated clock's latency with the
fast corner's delays. ``make power-split`` reads the sign-off run's power and
drop reports. You rerun both on a new layout after its sign-off run::

   make worst-paths power-split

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

Agreement with sign-off
-----------------------

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, this report (ps)
     - Setup, sign-off (ps)
     - Hold, this report (ps)
     - Hold, sign-off (ps)
   * - Functional, SS
     - +128.6
     - +128.6
     - +39.5
     - +39.5
   * - Functional, FF
     - +384.4
     - +384.4
     - +12.9
     - +12.9
   * - Shift, FF
     - +4,816.7
     - +4,816.7
     - +12.9
     - +12.9

Three things had to be right for the figures to agree:

* The parasitics are read before the SDC. The port budgets refer to the
  register whose clock arrives nearest the mean, and that register is chosen
  when the SDC is read. With the SDC read first, on unextracted clock wires,
  the setup slack at FF read +381.4 ps, 3.0 ps short of sign-off's. The
  worst setup path at FF starts at the ``flt_ready`` port, so it moves with
  that register. The SPEF is read once more after the SDC, so that the port
  loads are timed.
* The report runs in the open timer, as sign-off does. The router's timer, on
  the same DEF and SPEF, read 16 to 21 ps less setup slack at FF, where the
  worst path was the ``mon_alert`` output with its budget referred to another
  register, and 1.1 ps less hold slack, on a queue 1 SRAM input. The flow's
  stages time with it, so their figures at FF can be that much below
  sign-off's.
* In the shift mode the open timer takes a clock gate's output as constant
  once its test enable is held at 1, and 44,586 endpoints behind the unit and
  bank gates went unclocked. The report takes the test enables of the 3,089
  gates as unknown in that mode, which leaves the clock arcs as they are.

Setup, functional mode at SS
----------------------------

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Startpoint
     - Endpoint
     - Class
     - Limit
   * - +128.6
     - ``u_tracker.engine_seq[33]``
     - ``u_tracker.right_allowed[2]``
     - register to register
     - logic depth, 15 cells, 888 ps
   * - +129.0
     - ``u_tracker.engine_seq[16]``
     - ``u_tracker.bot_allowed[1]``
     - register to register
     - logic depth, 24 cells, 918 ps
   * - +147.5
     - ``u_tracker.check_base[0]``
     - ``u_tracker.commit_picture_base[15]``
     - register to register
     - logic depth, 22 cells, 913 ps
   * - +156.0
     - ``u_tracker.engine_seq[17]``
     - ``u_tracker.right_allowed[1]``
     - register to register
     - logic depth, 15 cells, 860 ps
   * - +158.3
     - ``u_ingress2.lw_req``
     - ``u_line_store.u_bank0_buf0`` ``wd_in[6]``
     - SRAM input
     - buffers, 6 of 14 cells, 440 ps

The tracker's marks subtract the engine's width from its sequence number, and
the compare subtracts the mark from the read-out count, so two 16-bit
subtractions stand in series ahead of ``bot_allowed`` and ``right_allowed``.
Synthesis mapped them as a ripple of MAJ cells (about 42 ps a cell at SS). The
launch registers sit behind bank clock gates and are clocked about 60 ps after
the capture registers. The common clock path gives 40 to 50 ps of that back,
so skew costs these paths 16 to 24 ps::

   488.1 ^ u_tracker.engine_seq[33]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_R)
   39.7 1677.3   clock reconvergence pessimism
   128.6   slack (MET)

The line store's write path decodes, for each macro, which engine wins the
write, and that select drives the 4:1 mux of the 128-bit write data and the
address. The repair built it as a tree of five buffers with fanouts of 40, 33,
17, 21 and 12, which takes 401 ps of the path's 840 ps of data delay.

Hold, FF
--------

The five worst hold paths are the same in both modes, with the same slacks.

.. list-table::
   :header-rows: 1

   * - Slack, functional (ps)
     - Slack, shift (ps)
     - Startpoint
     - Endpoint
     - Class
   * - +12.9
     - +12.9
     - ``u_readout.left_q[29][15]``
     - ``u_readout.left_q[31][14]`` ``SI``
     - scan link
   * - +13.2
     - +13.2
     - ``u_readout.left_p[1][19]``
     - ``u_readout.left_p[13][18]`` ``SI``
     - scan link
   * - +13.4
     - +13.4
     - ``u_readout.top_p[8][57]``
     - ``u_readout.left_p[20][54]`` ``SI``
     - scan link
   * - +13.4
     - +13.4
     - ``u_readout.top_p[14][65]``
     - ``u_readout.left_p[8][58]`` ``SI``
     - scan link
   * - +13.4
     - +13.4
     - ``u_readout.left_q[2][91]``
     - ``u_readout.top_q[16][88]`` ``SI``
     - scan link

Each is a register's output wired straight to the next register's scan input,
with no cell between. The path has 37 to 39 ps of clock-to-output against 5
to 7 ps of hold time, 10 ps of uncertainty and 7 to 11 ps of skew after the
common path credit. The scan inputs are checked for hold in both modes, and the ECO
stage repairs hold to a margin of 5 ps, so it left these alone.

Macro paths
-----------

The worst path into and out of each macro class, in the functional mode. The
shift mode at FF gave the same hold paths and slacks.

.. list-table::
   :header-rows: 1

   * - Path
     - Check
     - Slack (ps)
     - Startpoint
     - Endpoint
     - Limit
   * - Into an SRAM
     - setup, SS
     - +158.3
     - ``u_ingress2.lw_req``
     - ``u_line_store.u_bank0_buf0`` ``wd_in[6]``
     - write select buffers, 440 ps
   * - Into an SRAM
     - hold, FF
     - +16.3
     - ``u_ingress1.beat_data[2][41]``
     - ``u_queue1.u_ram0`` ``wd_in[41]``
     - SRAM hold time 50 ps, skew 38 ps
   * - Out of an SRAM
     - setup, SS
     - +669.8
     - ``u_line_store.u_bank1_buf1`` ``rd_out[87]``
     - ``u_line_store.lr_data[215]``
     - clock-to-output 240 ps
   * - Out of an SRAM
     - hold, FF
     - +164.1
     - ``u_left_store.u_ram1`` ``rd_out[2]``
     - ``u_left_store.rr_data[130]``
     - none, clock-to-output 196 ps
   * - Into the monitor
     - setup, SS
     - +792.5
     - ``u_monitor_ctrl.threshold[0]``
     - ``u_monitor`` ``threshold[0]``
     - none, a hold buffer and 94 um
   * - Into the monitor
     - hold, FF
     - +32.5
     - ``u_monitor_ctrl.threshold[5]``
     - ``u_monitor`` ``threshold[5]``
     - monitor hold time 30 ps, skew 24 ps
   * - Out of the monitor
     - setup, SS
     - +783.4
     - ``u_monitor`` ``alert``
     - ``u_monitor_ctrl.mon_alert``
     - clock-to-output 264 ps
   * - Out of the monitor
     - hold, FF
     - +195.1
     - ``u_monitor`` ``code[7]``
     - ``u_monitor_ctrl.code[7]``
     - none, clock-to-output 216 ps

The SRAM's 218 ps clock-to-output becomes 240 ps at SS with the 10% derate of
a typical-only view. The worst read path adds 154 ps of wire over 229 um,
from bank 1 of buffer 1 in the south row to the read data register at the
north row, and still has 670 ps. Into an SRAM, hold binds before setup: the
50 ps hold time and a capture clock 38 ps later than the launch (after the
common path credit) leave 16 ps with two hold buffers on the path. The
monitor's arcs are far from any limit, except its 30 ps hold time on the
threshold, which one hold buffer meets with 32 ps to spare. These paths rest
on the SRAM's typical view and the monitor's written views, so they are
estimates.

At 880 MHz
----------

At 1136 ps every path of the same clock loses 114 ps. The port budgets keep
their values in ps, so port paths lose as much, and so would the crossings if
their bound of one core period follows the clock. No setup endpoint at SS has
less than that today, so on this layout no path would fail. The paths with
the least left would be these:

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - At 1250 ps (ps)
     - At 1136 ps (ps)
   * - ``u_tracker.engine_seq[33]``
     - ``u_tracker.right_allowed[2]``
     - +128.6
     - +14.6
   * - ``u_tracker.engine_seq[16]``
     - ``u_tracker.bot_allowed[1]``
     - +129.0
     - +15.0
   * - ``u_tracker.check_base[0]``
     - ``u_tracker.commit_picture_base[15]``
     - +147.5
     - +33.5
   * - ``u_tracker.engine_seq[17]``
     - ``u_tracker.right_allowed[1]``
     - +156.0
     - +42.0
   * - ``u_ingress2.lw_req``
     - ``u_line_store.u_bank0_buf0`` ``wd_in[6]``
     - +158.3
     - +44.3
   * - ``u_tracker.engine_seq[49]``
     - ``u_tracker.right_allowed[3]``
     - +160.7
     - +46.7
   * - ``flt_ready``
     - ``u_output.ob_free[3]``
     - +169.7
     - +55.7

Of the 718 endpoints within a fifth of the period, 400 are in the tracker.
Hold and the shift mode do not depend on the core period, and the SRAM's
157 ps minimum period is far away.

That margin is thinner than the spread between the flow's stages. The clock
tree stage ended at +38 ps on placement estimates (-76 ps at 1136 ps), and
repair on the global routes gained about 80 ps in run 15. These are the
changes to make first:

* Register the bottom and right marks when the grant writes ``engine_seq``,
  so that the compare holds one subtraction instead of two. This takes one of
  the two carry chains off each of the tracker's worst paths.
* Synthesize at 1136 ps, so that synthesis can map the subtractions and the
  picture base adder to faster adders than a MAJ ripple.
* Compute each line store macro's write winner from the engines' next write
  requests and register it, or register a copy for each 32-bit quarter of
  the data, so that the select tree of five buffers shrinks to one or two.
* Let the repairs use LVT cells on those paths. The SLVT share is 1.74%
  against a limit of 25%.

Power split
-----------

``make power-split`` splits the sign-off run's power on the workload at SS
(``test=workload``, 2,010 to 10,429 ns) from its table of instances, and
holds every sum to the run's own figures within 0.01 mW.

.. list-table::
   :header-rows: 1

   * - Part
     - Instances
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - Standard cells, fill and taps included
     - 858,767
     - 8.502
     - 7.382
     - 0.409
     - 16.293
   * - SRAMs, Liberty view
     - 18
     - 21.909
     - 0.831
     - 2.320
     - 25.060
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
     - 858,786
     - 30.410
     - 8.213
     - 3.130
     - 74.553

The standard cells' 16.29 mW splits into 6.37 mW of clock network, 4.55 mW of
registers and 5.37 mW of logic. Sign-off adds each macro's stated power to
its own Liberty power, so the 58.26 mW of the macros holds 25.06 mW from the
SRAM's view, 32.4 mW stated for the SRAMs, and the monitor twice, once as the
0.4 mW of leakage that its view carries and once as the stated 0.4 mW. The
stated figures are thus 32.8 mW of the 58.3 mW, not all of it.

The drop figures (0.55% on VDD, 0.57% on VSS) are therefore conservative
against the specification's 1.8 mW per SRAM. The drop analysis of the same
run gives each instance the power of this table with the stated figure
added. Its script sets 2.969 to 3.484 mW on each SRAM and 0.8 mW on the
monitor, and its log gives a total of 7.45e-02 W on each rail, the 74.55 mW
of the power check. The SRAMs and the monitor thus draw 58.3 mW in the drop
analysis, where the specification assumes 32.8 mW. The SRAM view is
typical-only, so its share is an estimate.

What was not run
----------------

The report covers setup in the functional mode at SS and hold at FF in both
modes. It did not time the TT corner, hold at SS or setup in the shift mode,
and it judges a path's limit by a rule of thumb on its parts (clock-to-output,
skew, wire, buffers, cells), whose figures stand beside it in the summary.
The 880 MHz figures shift today's slacks by 114 ps, and no layout was built
at that period. Both reports failed, as they must, on a sign-off run without
its SPEF and on a power table without its leakage column
(``make reports-bad``), and the path summary failed on a session whose DEF
was not the one that sign-off measured. The shift-mode session changes the open timer's reading of
the clock gates as described above, and its result agrees with sign-off's
figures for that mode, which is the only check of it.
