Port buffers
============

The first routed ``sch_channel`` passed the flow's own post-route report
(51.5 ps of setup slack at SS, 7.6 ps of hold slack at FF), but the quick
sign-off run of slack and electrical failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 99 s
           fail port_buffers: 25 ports meet logic with no buffer or pad between:
           cfg_t_ccds[0], cfg_t_ccds[2], cfg_t_rfcpb[0], cfg_t_rfcpb[1], cfg_t_rfcpb[2] and 20 more
   PASS  slack        36 of 36 items passed, 99 s
   figures: period_ns=1.1765 setup_slack_ns=0.078749 hold_slack_ns=0.013344

Cause and fix
-------------

Sign-off wants a buffer between every switching port and the logic behind
it. The netlist has one on most ports, but the register fields and a few
others fed logic directly. The detailed placement stage now runs
``buffer_ports -inputs -outputs`` before its first repair, which added 170
input and 84 output buffers in the channel.

.. list-table::
   :header-rows: 1

   * - Run
     - electrical
     - Sign-off setup (ns)
     - Sign-off hold (ns)
   * - before
     - 12 of 13
     - 0.0787
     - 0.0133
   * - after
     - 13 of 13
     - 0.0267
     - 0.0135

Most of the setup change is not from the buffers. Between the two runs the
channel's constraints moved the ``cfg_*`` inputs from 40% to 65% of the
period, and the worst path is now ``cfg_t_refi[0]`` to ``refi_hold[6]``
through the new input buffer. The netlist was also synthesized again in
between, so the two runs are not a controlled comparison.
