Collector units
===============

The collector is built from the units below, one module per file in
``rtl/``. Shared types and constants are in ``collector_pkg``. Every unit in
the core domain takes the free-running ``clk``, the synchronous active-high
``rst`` and ``scan_en``, and clocks its registers from its own ``clock_gate``
instance, whose enable is the unit's work condition or ``rst`` and whose test
enable is ``scan_en``. Units that drive a handshake port also take
``rst_early``, which is asserted one cycle before ``rst`` and clears the
handshake register (see the interface's reset rules). No unit has an
asynchronous reset. Ports below are listed as SystemVerilog; packed arrays
``[3:0][N-1:0]`` are indexed by engine.

Data flow
---------

#. ``engine_ingress`` (one per engine) registers the port, counts the beat index, asks the tracker to admit each HEAD, and steers beats 0 to 98 to its ``reorder_queue``, BOTTOM beats to the ``line_store`` and RIGHT beats to the ``left_store``. It reports arrivals to the tracker once the write of beat 98, 130 or 162 is granted.
#. ``dependency_tracker`` holds both configuration sets, admits HEADs, keeps the arrival scoreboard (8 global rows by 32 columns), decides each release in one cycle, and tells each engine whether its current CTU may write its bottom row and right column.
#. ``ctu_readout`` takes a release, reads the neighbours' summaries from the stores and the CTU's 99 entries from its queue, stages each edge's operands for the ``bs_lane`` instances, and hands record and strength beats to ``output_stage``.
#. ``output_stage`` drives the filter port through a skid buffer.
#. ``apb_regs``, ``cdc_config``, ``cdc_code`` and ``monitor_ctrl`` form the APB side and the monitor path.

Latency of a release
--------------------

Cycle 0: the last needed beat is in the ingress port register. Cycle 1: its
SRAM write is granted and the arrival pulse is high. Cycle 2: the scoreboard
bit is set and the tracker's release condition is true; ``rel_valid`` is
registered at the end of the cycle. Cycle 3: the readout issues the queue
read of entry 0 and the store reads of the edge flags' summaries. Cycle 4:
the macro delivers. Cycle 5: the data is in the register next to the macro.
Cycle 6: the beat is in the output register with ``flt_valid`` high.

engine_ingress
--------------

.. code-block:: systemverilog

   module engine_ingress (
     input  logic clk, rst_early, rst, scan_en,
     // port
     input  logic eng_valid,
     input  logic [3:0] eng_type,
     input  logic [127:0] eng_data,
     output logic eng_ready,                // registered, cleared by rst_early or rst
     // admission: adm_req and its fields stay stable until adm_grant
     output logic adm_req,
     output logic [5:0] adm_row,
     output logic [4:0] adm_col,
     output logic adm_parity,
     output logic [2:0] adm_slot,           // queue slot that the CTU will use
     input  logic adm_grant,                // one-cycle pulse, with the fields below
     input  logic adm_drop,                 // drop this CTU's 163 beats
     input  logic adm_last_row,             // bottom row has no reader: drop it
     input  logic adm_last_col,             // right column has no reader: drop it
     input  logic [15:0] adm_seq,           // S of the CTU
     // queue write: entry = slot * 100 + beat index
     output logic qw_req,
     output logic [8:0] qw_index,
     output logic [127:0] qw_data,
     input  logic qw_grant,                 // same cycle as qw_req
     input  logic q_free,                   // pulse: the engine's oldest slot was read out
     // line store write: x = 32 * col + 4x4 column
     output logic lw_req,
     output logic lw_buffer,                // row mod 2
     output logic [9:0] lw_x,
     output logic [127:0] lw_data,
     input  logic lw_grant,
     input  logic bot_allowed,              // tracker: ownership rule met for the current CTU
     // left store write
     output logic rw_req,
     output logic [3:0] rw_slot,            // S mod 16
     output logic [4:0] rw_y,               // 4x4 row
     output logic [127:0] rw_data,
     input  logic rw_grant,
     input  logic right_allowed,
     // arrivals: one-cycle pulses, in the cycle of the grant of beat 98, 130, 162
     output logic arr_rec, arr_bot, arr_right,
     // beat type differs from the beat index's type
     output logic format_error
   );

A dropped CTU gives no arrivals and no writes, and does not use a queue slot.
Dropped bottom rows and right columns give no arrival and need no
``bot_allowed`` or ``right_allowed``. ``lw_req`` is raised only when
``bot_allowed`` is 1, ``rw_req`` only when ``right_allowed`` is 1.

reorder_queue
-------------

Two ``sram_256x128`` macros. Entry *i* lies in macro *i* mod 2 at address
*i* div 2.

.. code-block:: systemverilog

   module reorder_queue (
     input  logic clk, rst, scan_en,
     input  logic qw_req,
     input  logic [8:0] qw_index,
     input  logic [127:0] qw_data,
     output logic qw_grant,                 // qw_req and no read on that macro this cycle
     input  logic qr_en0, qr_en1,           // read macro 0, 1
     input  logic [7:0] qr_addr0, qr_addr1,
     output logic [127:0] qr_data0, qr_data1  // registered: valid two cycles after qr_en
   );

line_store
----------

Eight macros: bank *x* mod 4, buffer 0 or 1, address *x* div 4. Per macro,
a read wins over writes, and among writes the lowest engine wins.

.. code-block:: systemverilog

   module line_store (
     input  logic clk, rst, scan_en,
     input  logic [3:0] lw_req,
     input  logic [3:0] lw_buffer,
     input  logic [3:0][9:0] lw_x,
     input  logic [3:0][127:0] lw_data,
     output logic [3:0] lw_grant,
     input  logic lr_en,
     input  logic lr_buffer,
     input  logic [4:0] lr_col,
     input  logic [2:0] lr_step,            // reads address 8 * col + step of all banks
     output logic [3:0][127:0] lr_data      // bank b: 4x4 column 4 * step + b; two cycles after lr_en
   );

left_store
----------

Two macros: macro *y* mod 2, address 16 * slot + *y* div 2.

.. code-block:: systemverilog

   module left_store (
     input  logic clk, rst, scan_en,
     input  logic [3:0] rw_req,
     input  logic [3:0][3:0] rw_slot,
     input  logic [3:0][4:0] rw_y,
     input  logic [3:0][127:0] rw_data,
     output logic [3:0] rw_grant,
     input  logic rr_en,
     input  logic [3:0] rr_slot,
     input  logic [3:0] rr_step,            // reads address 16 * slot + step of both macros
     output logic [1:0][127:0] rr_data      // macro m: 4x4 row 2 * step + m; two cycles after rr_en
   );

dependency_tracker
------------------

.. code-block:: systemverilog

   module dependency_tracker (
     input  logic clk, rst, scan_en,
     // configuration
     input  logic cfg_load,                 // pulse from cdc_config
     input  collector_pkg::config_transfer_t cfg,
     output logic [1:0] set_valid,
     output logic ptr_parity,
     // admission
     input  logic [3:0] adm_req,
     input  logic [3:0][5:0] adm_row,
     input  logic [3:0][4:0] adm_col,
     input  logic [3:0] adm_parity,
     input  logic [3:0][2:0] adm_slot,
     output logic [3:0] adm_grant, adm_drop, adm_last_row, adm_last_col,
     output logic [3:0][15:0] adm_seq,
     // arrivals and ownership
     input  logic [3:0] arr_rec, arr_bot, arr_right,
     output logic [3:0] bot_allowed, right_allowed,
     // release
     output logic rel_valid,
     input  logic rel_ready,
     output collector_pkg::release_t rel,
     input  logic read_out,                 // pulse: oldest released CTU's store reads all issued
     // errors
     input  logic [3:0] format_error,
     output logic [8:0] error_flags         // 3:0 order, 7:4 format, 8 no_supplier
   );

The tracker applies ``cfg.set`` to set ``cfg.parity`` when ``cfg_load`` and
``cfg.commit`` are 1, and clears the flags in ``cfg.error_clear`` on every
``cfg_load``. ``read_out`` advances a count of read-out CTUs that starts at
0, which the ownership rules compare with *S* (16-bit, modular).

ctu_readout
-----------

.. code-block:: systemverilog

   module ctu_readout #(parameter int LANES = 4) (
     input  logic clk, rst, scan_en,
     input  logic rel_valid,
     output logic rel_ready,
     input  collector_pkg::release_t rel,
     output logic read_out,
     output logic [3:0] q_free,
     output logic [3:0] qr_en0, qr_en1,
     output logic [3:0][7:0] qr_addr0, qr_addr1,
     input  logic [3:0][127:0] qr_data0, qr_data1,
     output logic lr_en, lr_buffer,
     output logic [4:0] lr_col,
     output logic [2:0] lr_step,
     input  logic [3:0][127:0] lr_data,
     output logic rr_en,
     output logic [3:0] rr_slot, rr_step,
     input  logic [1:0][127:0] rr_data,
     // to output_stage
     output logic ob_valid,
     output logic [143:0] ob_data,
     input  logic [3:0] ob_free            // free entries in the output buffer
   );

output_stage
------------

.. code-block:: systemverilog

   module output_stage (
     input  logic clk, rst_early, rst, scan_en,
     input  logic ob_valid,
     input  logic [143:0] ob_data,
     output logic [3:0] ob_free,
     output logic flt_valid,
     input  logic flt_ready,
     output logic [143:0] flt_data
   );

bs_lane
-------

.. code-block:: systemverilog

   module bs_lane (
     input  logic clk, rst, scan_en,
     input  logic valid,
     input  logic [127:0] p_summary, q_summary,
     input  logic filtered,                 // the edge is deblocked
     output logic out_valid,
     output logic [5:0] strength            // 1:0 luma, 3:2 Cb, 5:4 Cr
   );

APB side and wrappers
---------------------

.. code-block:: systemverilog

   module apb_regs (...);                    // pclk domain, register map of the interface
   module cdc_config (...);                  // four-phase transfer of config_transfer_t, pclk to clk
   module cdc_code (...);                    // four-phase transfer of the code and alert, clk to pclk
   module monitor_ctrl (...);                // clk registers for enable, threshold, code and alert, alert hold count
   module sram_256x128 (input clk, ce, we, input [7:0] addr, input [127:0] wdata, output [127:0] rdata);
   module clock_gate (input clk, enable, test_enable, output gclk);
   module sync_cell (input clk, d, output q);   // two flops
   module reset_sync (input clk, rst_in_n, test_mode, output rst_early, rst);

``monitor_ctrl`` holds the alert with a 5-bit count on the unit's gated clock
(*Collector specification*, section Monitor alert). The unit's gate
enable is ``rst``, a settings load, the enable register or either of the two
draining cycles after a disable, so the count always gets the edge that clears
it after a disable. The count is part of the RTL from release 2.0 on. Release
1.3 added the same five registers and 18 gates as a functional ECO on the
layout of release 1.2, and release 1.2 has no count.
