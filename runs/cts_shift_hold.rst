Clock tree: hold in the shift mode
==================================

The clock tree stage first repaired the functional mode alone, at SS and FF.
Timing the same database in the shift mode as well showed hold misses there::

   == shift_FF
   u_cdc_code.u_ack_sync.u_first/D     297.94  251.82  -46.13 (VIOLATED)
   u_cdc_config.cfg[5]$_DFFE_PP_/D     296.35  253.44  -42.90 (VIOLATED)
   worst slack min -88.16

The shift mode times ``clk`` and ``pclk`` as one clock, because the tester
drives them in phase, so the crossings between the domains have hold checks
there. At FF the ``pclk`` tree reached its registers about 45 ps ahead of
``clk``, and a crossing path of a flop and a short wire missed hold by up to
88 ps. The functional mode cuts hold on these paths, so its repair never saw
them.

The layout stages now read both SDC files, each as its own mode, and time
four scenes (func and shift at SS and FF). One hold repair over the four
scenes put 527 buffers in and closed every scene to the 15 ps margin. On the
whole stage:

.. list-table::
   :header-rows: 1

   * - Repair
     - Setup (ps)
     - Hold (ps)
     - Hold buffers
     - Area (um2)
   * - Functional mode
     - +35.5
     - +15.0 in func, -88.2 in shift
     - 9,695
     - 39,346
   * - Both modes
     - +35.4
     - +15.0 in both
     - 11,206
     - 39,481

The timer also reports two notes that the flow's constraint check now passes:
the fast RVT library's extra XOR arc (STA-1122) and the first scene taken for
a command that names none (STA-1556).
