Clock tree: SRAM clock pins
===========================

The first clock trees were built with the 18 SRAM clock pins taken off their
nets, and each pin was hung on the tree afterwards, as is usual where a tree
builder would put macros on a tree of their own. Three variants ran on the
same placement (54,041 cells, setup slack +87.8 ps at SS).

Leaf net, buffer for far pins
-----------------------------

Each pin went on the leaf net of its unit's subtree whose driver was nearest,
with a BUFx4 beside pins more than 20 um away. Hold repair stopped at its
buffer limit::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 14647 buffers

The worst path was a line store input, clocked 195 ps after its registers at
SS::

   496.79   clock network delay (propagated)   u_ingress0.edge_pos[0]$_DFFE_PP_/CLK
   691.84   clock network delay (propagated)   u_line_store.u_bank2_buf0.u_macro/clk

The SRAM clock pin is 25 fF, and the leaves and BUFx4 (218 ps at SS with a
158 ps input slew) could not drive it, while the macros of the line store
and queue 0 lie up to 138 um from any leaf of their unit.

Own buffer from one level up
----------------------------

Each SRAM then got a BUFx8 beside its pin, fed from the net one level above
the nearest leaf. The SRAMs were still clocked 60 to 110 ps after their
registers at FF, since the subtree of a unit gate is shallow (about 60 ps from
the gate to the registers at FF) and the buffer and its wire took 65 to 83 ps.
Hold repair put six to eight buffers on the SRAM inputs, and these then set
the setup path into the line store address::

   u_line_store.u_bank1_buf0.u_macro/addr_in[0]   3.38 slack (MET)   6 hold buffers on the path

Pins left on their nets
-----------------------

With the pins left on their unit's gated net, the tree builder took each
SRAM as a sink of its unit's subtree. The SRAMs were clocked 523 to 548 ps at
SS against 496 to 524 ps for the registers, and the SRAM inputs met hold with
one to three buffers.

.. list-table::
   :header-rows: 1

   * - Variant
     - Setup (ps)
     - Hold (ps)
     - Hold buffers
     - Area (um2)
   * - Leaf net, BUFx4 for far pins
     - +1.4
     - +10.8, limit reached
     - 14,647
     - about 39,900
   * - BUFx8 from one level up
     - +3.4
     - +15.0
     - 10,142
     - 39,372
   * - Left on their nets
     - +35.5
     - +15.0
     - 9,695
     - 39,346

The flow keeps the pins on their nets. Slacks are after repair on placement
estimates, in the functional mode at SS (setup) and FF (hold).
